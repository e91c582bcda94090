# PARSLEY-UBA

PARSLEY-UBA is the upstream burst QAM analyzer of a cable headend monitoring
receiver, built as one flat block in IHP SG13G2 at 115 MHz. It watches eight
interleaved 5.12 Msym/s upstream channels on an AXI4-Stream, captures each
burst that a MAP descriptor names into one of two burst buffers, fits a
24-tap T-spaced equalizer over the burst's preamble by least squares on
three complex MAC lanes, and reports the taps, the MER of the equalized
burst and the group delay at 16 frequencies over an AHB-Lite slave. It also
passes the front end's 97-bit sample bus through two pipeline stages. The
design holds seven SRAMs and about 93,000 logic cells.

![Routed design, run E](runs/routed_x8c.png)

The picture is run E's final layout, which is byte for byte probe X8c's
(the file keeps X8c's name): SRAMs
dark grey, flops coloured by unit (capture green, lanes blue, measurement
purple, sequencer orange, sample window teal) and the routed clock wires
black. `runs/README.rst` explains the colours.

## State

RTL freeze is declared at commit 2f8f8e6. The flow runs from synthesis to
GDS (`make gds`), and `make signoff` runs the signoff command with every
check and the project's own checks on the result.

Run E, `make signoff SIGNOFF_ARGS=--record` at commit 5cd11db from a fresh
clone with an empty build folder, ended in

    SIGNOFF PASS parsley_uba: 30 passed; not applicable: frozen, levels, faults, record

with setup +0.029 ns, hold 0.047 ns, no pin over a slew, load or clock-path
slew limit, 0 open nets, LVS 13 of 13 and 0 DRC markers (density not
checked). `record` is not applicable because the run wrote
`runs/signoff.csv` (`--record`), which now holds its figures;
`runs/run_e.rst` records it. Every view that it rebuilt is byte for byte
the one in `views/`, and its databases from the tree to the last ECO round
are byte for byte those of runs D and X8c.

The block is not free of open items: the project's clock tree check fails
(clk_cmp insertion 3.629 ns against 2.7 ns, skews over 0.6 ns) and the lane
cells lie outside their bands; both stand in `signoff/pending` with their
figures and are own checks, not items of the signoff command. Every other
own check passes on run E (scan shift, four-state reset, both clock
controllers on the RTL and on the routed cut, bus latency, stand-alone
constraints, starting utilization).

The flow at the head of the branch has moved on from run E in one place:
clk_cmp and clk_cap now run on designed trunks with leaf buffers of their
own, and the ECO balances and splits them without adding levels (record
"Trunks with their own leaves"). Probe X9c, that flow from the tree on
over a copy of run D's build folder, took clk_cmp's insertion and skew
from 3.629 and 0.870 ns to 2.761 and 0.756 ns and clk_cap's from 2.516
and 0.709 ns to 1.747 and 0.391 ns (slow corner), but misses the signoff
command's slack (-0.058 ns at one endpoint) and clocks (one clock pin at
160.36 ps, one port register at 0.502 ns of skew). These stand in
`signoff/pending`, as does `rebuilt`: `views/` keep run E's views until a
run from an empty build folder renews them. The table below is run E's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute cycles, 512-symbol burst, 128-symbol preamble, 3 lanes | at most 10,000 | 7,678 | bench `test=workload` |
| Cells | about 32,000 planned; size check ceiling 96,000 logic cells | 93,198 logic cells (buffers and ties aside) | E signoff `size` |
| Outline | 1.6:1, long side east-west, 52% start | die 2,657.28 x 1,659.42 um, core 2,637.12 x 1,636.74 um, 52.1% start, 12,634 scan flops | P14 |
| Setup, func and capture, slow corner | met | +0.029 ns (run E; 19 endpoints under 0.1 ns, `u_scalar.root_rest`); run C -0.105 ns, 18 endpoints | E signoff `slack` |
| Hold, every mode | met | met in every mode at every corner, worst 0.047 ns (capture, fast corner) | E signoff `slack` |
| Slew, load and fanout | Liberty's limits | no pin over a slew, load or fanout limit | E signoff `electrical` |
| Clock insertion clk_cmp, clk_cap | 2.7 ns from the pin | extracted, slow corner: clk_cmp 3.629 ns at `bank_din[84]` (**open**; X8a 3.387 ns, C 4.160 ns at `u_bank0`'s clock pin; P15 2.998 ns), clk_cap 2.516 ns; fast corner 1.933 and 1.214 ns | E, `scripts/check_clock_tree.sh` |
| Clock skew clk_cmp, clk_cap | 0.6 ns | extracted, slow corner: clk_cmp 0.870 ns and clk_cap 0.709 ns (**open**; X8a 0.617 and 0.700 ns, C 1.392 and 0.697 ns; P15 0.420 and 0.594 ns, before the useful skew and the leaf splits); fast corner 0.671 and 0.399 ns | E, `scripts/check_clock_tree.sh` |
| Port skew and clock slew | signoff `clocks` | every port clock within its limit (clk_cap 0.477 ns against 0.5, at `bus_out[15]`); no clock pin over the clock-path slew limit, worst 147.96 ps against 150 ps at the typical corner (`u_cmp.total_carry_q[13]`); run C had `bus_out[14]` at 166.93 ps | E signoff `clocks` |
| Routing, DRC, LVS, antennas | none | 0 open nets and 0 router violations; 0 DRC markers (density not checked); LVS with the SRAMs as black boxes; 0 antenna violations | E signoff `routing`, `drc`, `lvs`, `antenna` |
| Static IR drop | 3% a rail | 0.17% (2.07 mV) on VSS, 0.17% on VDD, at 176.9 mW | E signoff `ir`, `power` |
| Bench | twelve runs under 40 s | 12 of 12 pass | signoff `bench` |
| Gate-level bench | every run on both netlists | 24 of 24 pass | E signoff `gatesim` |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 15 of 20 with the capture testbench, 27 and 14 with the top-level bench alone, which is what a release counts (run M4 in tb/README.rst, commit 53c2d9b). The review draw with `--seed 2` gives 26 and 19, and 23 and 19 with the top-level bench alone, which misses the all-modules bar at a release (run M3). | signoff `mutants` (`--only bench,mutants,coverage`) |
| Coverage | 90% lines and branches | 98.6% lines, 97.0% branches (98.5% and 96.8% by the top-level bench alone), run M4 at commit 53c2d9b | signoff `coverage` (`--only bench,mutants,coverage`) |
| Equivalence with synthesis and with the RTL | proved | 6 of 6 and 7 of 7; 428 of the RTL comparison's 40,011 compare points rest on 20,000 random cycles, not on a proof | E signoff `equiv`, `rtl` |
| Crossings | every crossing listed with its scheme | 14 of 14 | E signoff `crossings` |
| Scan shift | a pattern through every chain | 16 of 16 chains on the final netlist | E, `scripts/scan_shift_sim.sh` |
| Clock controllers | two pulses per capture, none in shift | 0 misses on the RTL and on run E's routed cut at both corners, with the bad inputs failing | `scripts/occ_sim.sh`, E `--routed` |
| Four-state reset | no control output unknown after reset | 0 unknown samples | `scripts/fourstate_sim.sh` |
| Bus latency | exactly two clk_cap cycles | RTL and final netlist pass | E, `scripts/bus_latency_sim.sh` |

Open items are the rows of `signoff/pending`. The cell count is 2.9 times
the planned 32,000 and 3% under the size check's ceiling (run C). The bench's
survivors and what it does not check are listed in `tb/README.rst`.

## Release 1.0

Release 1.0 is **not signed off**. `signoff run signoff/parsley_uba.toml
--release` on P14's build at commit d5b7a2d ended in

    SIGNOFF FAIL parsley_uba (not signed off): 28 passed; failed: slack, clocks, electrical; not applicable: frozen, levels, faults

because the release bars allow no open row: setup at -0.961 ns, one clock
pin over the clock-path slew limit and one pin over the load limit. The
same run at commit 3258063 also failed `record`, since `runs/signoff.csv`
still held P11's figures there.

The release is made from run P14's database (commit bb3d870), and its
views are committed at commit 3258063. The views now in `views/` are run
E's (byte for byte probe X8c's), which is not a release. `make handoff` builds every view from
`build/flow/final.odb` into `build/flow/handoff/`, and `make views` copies
the small ones into `views/`. The sign-off's `rebuilt` check compares the
committed views with the rebuilt ones.

| View | File | Size (P14) | Committed |
|---|---|---|---|
| Layout | `parsley_uba.gds` | 132.9 MB | no |
| Abstract | `parsley_uba.lef` | 831 kB | yes |
| Timing models, func at slow, typical and fast; shift and capture at slow and fast | `parsley_uba_MODE_CORNER.lib` | 299 to 315 kB each | yes |
| Standalone constraints, func, shift and capture | `parsley_uba_MODE.sdc` | 182 to 186 kB each | yes |
| Scan netlist | `parsley_uba.v` | 21.0 MB | no |
| Chain table | `parsley_uba_chains.txt` | 595 kB | yes |
| Pin order | `parsley_uba_pins.txt` | 30 kB | yes |
| Parasitics, one extraction linked under each corner's name | `parsley_uba.spef` | 123.3 MB | no |

`doc/integration.rst` tells the chip team how to use them and what is not
signed off.

## Documents

- `doc/plan.rst`, the specification: function, units, memories, clocks,
  crossings and resets, with the capture, compute, host and floorplan
  sections in `doc/plan/`
- `doc/interface.rst`: ports, descriptor, address map, report and the outcome
  wherever requests meet
- `doc/integration.rst`: the hand-off views, pin order, supply feed points,
  clocks, port budgets, timing exceptions and the test protocol
- `views/`: the hand-off abstract, timing models, standalone constraints,
  pin order and chain table, generated by `make handoff` from run E's
  final database (see State and Release 1.0)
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
pulse simulation, the four-state reset simulation and the bus latency
simulation with their bad inputs, runs `signoff run
signoff/parsley_uba.toml --only lock,design,bench,mutants,coverage`, builds
the flow through detailed placement with its checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected
supplies, floorplan and scan targets), builds the clock tree and shows that
each own check fails on its bad input, runs the scan shift simulation on the
placed netlist with its bad input, and runs `signoff run --early` on the
placed database. It ends with a line `N passed, N failed`.

CI aims at 20 minutes and takes 21 to 22. The function sign-off runs beside
the flow, and the checks on the placed design run side by side. `.ci/run`
in a fresh clone with an empty `HOME`, pinned to four cores while a flow
run used others, gave:

| Commit | Result | Wall time | Flow through placement | Function sign-off | Own checks' bad inputs | Scan shift, good and broken chain | `signoff --early` |
|---|---|---|---|---|---|---|---|
| 839f8f6 | 13 passed | 22 min 7 s | 830 s | 537 s | 399 s | 108 s, then 93 s after the rest | 198 s |
| 7e9107d | 12 passed | 22 min 20 s | 926 s | 555 s | 407 s | 193 s in turn, beside the rest | 204 s |
| f7a1249 | 12 passed | 21 min 12 s | 859 s | 546 s | 406 s | 178 s in turn, beside the rest | 186 s |
| 25dd5d7 | 12 passed | about 21 min 0 s | 840 s | 524 s | 414 s | 186 s in turn, beside the rest | 204 s |
| 48613f8 | 12 passed | about 17 min 0 s, on eight cores with no flow beside it | 584 s | 226 s | 429 s | 150 s in turn, beside the rest | 93 s |

At 7e9107d the broken chain no longer waits for the own checks, which
saves its 93 s; the flow step took 96 s longer there because the flow run
beside it was in detailed routing. Synthesis (about 5 minutes) and global
placement (about 7) are most of the flow step, and the clock tree that the
clock tree check's bad inputs need (about 3.5) most of the own checks.

`make signoff` builds every stage to GDS (`make gds`: synthesis, floorplan,
scan, grid, placement, stitching, clock tree, hold and setup repair, global
and detailed route, extraction, shift-mode hold repair, the first ECO round,
and two more rounds each of an ECO round and a shift-mode hold repair on
the round before's extraction, fill, GDS), builds the hand-off views
(`make handoff`) and then runs `scripts/signoff.sh`: the signoff command
with every check, followed by the own checks (scan shift and bus latency on
the final netlist, four-state reset, clock controllers on the RTL and on the
routed netlist with its bad input, clock tree on the extracted routes,
standalone constraints against the mode files, starting utilization). An own check that fails counts as open when `signoff/pending`
has a row under its name. `BUILD=build/NAME` builds and judges another
folder; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. Run A, from an
empty build folder with the flow's sessions at four threads, took 2 h 35
min of flow (27 minutes to global route, 22 for the detailed route, about
an hour and three quarters for the ECO and shift-mode hold rounds), about 13
minutes for the hand-off views and 70 for the sign-off, 58 of them in the
signoff command, most of it in drc.

`make handoff` builds the hand-off views (GDS, abstract LEF, Liberty
models, standalone SDCs, scan netlist, chain table, pin order and SPEF) from
`$BUILD/final.odb` into `$BUILD/handoff/`, without running a flow stage
again; `make views` copies the small ones into `views/` for a commit, and
`make signoff` builds them and compares them with `views/`. `make
check-standalone-sdc`, `make read-views` and `make check-handoff-fails`
check them (`runs/handoff_views.rst`). `THREADS` sets the timer's threads
of these sessions (default 1).

Other targets: `make place` (synthesis to detailed placement with timing
reports), `make cts`, `make clock-tree`, `make occ-routed`, `make fourstate`, `make scan-shift`,
`make bus-latency`, `make feed-points` (regenerates
`signoff/parsley_uba.power.toml` from the grid),
`python3 model/parsley_model.py --schedule` (cycles per compute step at 3, 4
and 5 lanes), `python3 model/make_cases.py` (regenerates `tests/cases`).
`build/` can be a link to a folder elsewhere; every result is rebuilt from
the committed files.
