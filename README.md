# PARSLEY-UBA

PARSLEY-UBA is the upstream burst QAM analyzer of a cable headend monitoring
receiver, built as one flat block in IHP SG13G2 at 115 MHz. It watches eight
interleaved 5.12 Msym/s upstream channels on an AXI4-Stream, captures each
burst that a MAP descriptor names into one of two burst buffers, fits a
24-tap T-spaced equalizer over the burst's preamble by least squares on
three complex MAC lanes, and reports the taps, the MER of the equalized
burst and the group delay at 16 frequencies over an AHB-Lite slave. It also
passes the front end's 97-bit sample bus through two pipeline stages. The
design holds seven SRAMs and about 90,000 logic cells.

![Placed design, run P4](runs/placed.png)

The picture is the detailed placement of run P4: SRAMs dark grey, flops
coloured by unit (capture green, lanes blue, measurement purple, sequencer
orange, sample window teal). `runs/README.rst` explains the colours.

## State

At commit 0ef6ad6 and later: the RTL, the reference model, the self-checking
testbench and the flow through detailed placement are complete. The bench
passes all twelve runs and the mutation and coverage bars. Placed timing
misses clk_cmp, routing and the hand-off views are not built yet, and the
design is **not signed off**. Nothing has been through `make signoff`, since
that target and the stages after the clock tree do not exist yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute cycles, 512-symbol burst, 128-symbol preamble, 3 lanes | at most 10,000 | 7,654 | bench `test=workload` (`FIGURE cycles 7654`) |
| LANES | 3 to 5, nearest 32,000 cells | 3 | P1 |
| Cells | about 32,000 planned, ceiling 96,000 logic cells in the size check | 89,822 logic cells (104,581 with buffers and ties) | P4 |
| Outline | 1.6:1, long side east-west, 52% start | die 2,627.04 x 1,640.52 um, core 2,606.88 x 1,617.84 um | P4 |
| Placed slack clk_cmp, func and capture | no worse than -0.43 ns | -3.73 ns (**open**) | P4 |
| Placed slack clk_cap, func and capture | no worse than -0.61 ns | +0.16 ns | P4 |
| Placed slack hclk | | +5.35 ns | P4 |
| Bench | twelve runs under 40 s | 12 of 12 pass, about 12 s | signoff `bench` |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 15 of 20 | signoff `mutants` |
| Coverage | 90% lines and branches | 98.2% lines, 96.2% branches | signoff `coverage` |
| Crossings | every crossing listed with its scheme | 14 of 14 items pass | signoff `crossings` on P2's placement |
| Clock controllers | two pulses per capture, none in shift | 95 and 131 captures, 0 misses | `scripts/occ_sim.sh` |
| Constraints before routing | | lock, sdc, constrained, exceptions pass | `signoff run --early` on P2 |
| Skew, insertion delay, IR drop, DRC, LVS, routed timing | see the plan | not measured | |

Open items: clk_cmp placed timing (the cross-lane sums of the compute core
need pipelining, see `runs/placed_timing.rst`); the cell count, which is
2.8 times the planned 32,000 and within 7% of the size check's ceiling; the
clock tree's insertion delay, 27 ps over 2.7 ns on clk_cmp in a first
unrepaired tree; routing, fill, GDS, the hand-off views and `make signoff`;
the scan shift simulation, the four-state simulation and the IR analysis.
The bench's survivors and what it does not check are listed in
`tb/README.rst`.

## Documents

- `doc/plan.rst`, the specification: function, units, memories, clocks,
  crossings and resets, with the capture, compute, host and floorplan
  sections in `doc/plan/`
- `doc/interface.rst`: ports, descriptor, address map, report and the outcome
  wherever requests meet
- `doc/integration.rst`: pin order, supply feed points, clocks and the test
  protocol
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: the runs table and the records of the runs that decided something

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog,
Python 3 with NumPy, GNU make, the IHP SG13G2 kit in `$PDK_ROOT` and
OpenROAD-flow-scripts in `$FLOW_HOME` (the flow reads the kit's platform
files from there at run time). The sign-off checks are the `signoff`
command's; the project's own scripts cover what it does not measure.

## Use

The test command, which `.ci/run` calls, is

    make ci

It checks the bench cases against the model, runs the clock controllers'
pulse simulation and its bad inputs, runs `signoff run
signoff/parsley_uba.toml --only lock,design,bench,mutants`, builds the flow
through detailed placement with its checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies,
floorplan and scan targets), shows that each own check fails on its bad
input, and runs `signoff run --early` on the placed database. It ends with a
line `N passed, N failed` and took about 15 minutes here.

Other targets: `make place` (synthesis to detailed placement with timing
reports in `build/flow/reports`), `make cts` (a first clock tree),
`python3 model/parsley_model.py --schedule` (cycles per compute step at 3, 4
and 5 lanes), `python3 model/make_cases.py` (regenerates `tests/cases`).
`build/` can be a link to a folder elsewhere; every result is rebuilt from
the committed files.
