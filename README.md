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

![Placed design, run P6](runs/placed.png)

The picture is the detailed placement of run P6: SRAMs dark grey, flops
coloured by unit (capture green, lanes blue, measurement purple, sequencer
orange, sample window teal). `runs/README.rst` explains the colours.

## State

At commit c46f010 the RTL, the reference model, the self-checking testbench
and the flow through detailed placement are complete, and placed timing is
within the specification's allowance in func and capture mode. The clock
tree is a first unrepaired build; routing, fill, GDS, the hand-off views and
`make signoff` do not exist yet, so the design is **not signed off** and no
whole `signoff run` has been made. RTL freeze is not declared.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute cycles, 512-symbol burst, 128-symbol preamble, 3 lanes | at most 10,000 | 7,678 | bench `test=workload` (`FIGURE cycles 7678`) |
| LANES | 3 to 5, nearest 32,000 cells | 3 | P1 |
| Cells | about 32,000 planned; size check ceiling 96,000 logic cells | 90,171 logic cells (105,162 with buffers and ties), 12,507 scan flops | P6 |
| Outline | 1.6:1, long side east-west, 52% start | die 2,650.08 x 1,655.64 um, core 2,629.92 x 1,632.96 um, 52.0% start | P6 |
| Placed slack clk_cmp, func and capture | no worse than -0.43 ns | -0.283 ns | P6 |
| Placed slack clk_cap, func and capture | no worse than -0.61 ns | +0.03 ns | P6 |
| Placed slack hclk | | +4.87 ns | P6 |
| Global-route overflow | none | 0 | G1 (on P4) |
| Bench | twelve runs under 40 s | 12 of 12 pass, 12.3 s | signoff `bench` |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 14 of 20 | signoff `mutants` |
| Coverage | 90% lines and branches | 98.3% lines, 96.6% branches | signoff `coverage` |
| Crossings | every crossing listed with its scheme | 14 of 14 items pass | signoff `crossings` on P2's placement |
| Clock controllers | two pulses per capture, none in shift | 95 and 131 captures, 0 misses | `scripts/occ_sim.sh` |
| Four-state reset | no control output unknown after reset | 0 unknown samples on 6 outputs | `scripts/fourstate_sim.sh` |
| Scan shift | a pattern through every chain | 16 of 16 chains at their lengths | `scripts/scan_shift_sim.sh` on the placement of 04:07 |
| Constraints before routing | | lock, sdc, constrained, exceptions pass | `signoff run --early` in CI |
| Clock insertion clk_cmp, clk_cap | 2.7 ns from the pin | 2.841 and 2.967 ns (**open**), slow corner, estimated wires | C1 |
| Clock skew clk_cmp, clk_cap | 0.6 ns | 0.222 and 0.504 ns, slow corner, estimated wires | C1 |
| Routed timing, hold, fast corner, IR drop, DRC, LVS | see the plan | not measured | |

The bench figures are from `signoff run --only lock,design,bench,coverage,mutants`
on commit 135251f. The control-logic mutants sit exactly on their bar.

Open items: the cell count, which is 2.8 times the planned 32,000 and 6%
under the size check's ceiling; hold at the SRAM pins (-0.655 ns with ideal
clocks, for the repair after the tree); the clock trees' insertion delay, 141 ps over
2.7 ns on clk_cmp and 267 ps over on clk_cap in a first unrepaired tree on
P6 (run C1, skew 0.22 and 0.50 ns against 0.6 ns); routing, fill, GDS, the hand-off views, the IR analysis and
`make signoff`. The bench's survivors and what it does not check are listed
in `tb/README.rst`.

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
pulse simulation and the four-state reset simulation with their bad inputs,
runs `signoff run
signoff/parsley_uba.toml --only lock,design,bench,mutants`, builds the flow
through detailed placement with its checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies,
floorplan and scan targets), shows that each own check fails on its bad
input, runs the scan shift simulation on the placed netlist with its bad
input, and runs `signoff run --early` on the placed database. It ends with a
line `N passed, N failed` and took about 20 minutes here.

Other targets: `make place` (synthesis to detailed placement with timing
reports in `build/flow/reports`), `make cts` (a first clock tree), `make fourstate`, `make scan-shift`,
`python3 model/parsley_model.py --schedule` (cycles per compute step at 3, 4
and 5 lanes), `python3 model/make_cases.py` (regenerates `tests/cases`).
`build/` can be a link to a folder elsewhere; every result is rebuilt from
the committed files.
