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

![Routed design, run F](runs/routed_f.png)

The picture is run F's final layout: SRAMs dark grey, flops coloured by
unit (capture green, lanes blue, measurement purple, sequencer orange,
sample window teal) and the routed clock wires black. `runs/README.rst`
explains the colours.

## State

RTL freeze is declared at commit 2f8f8e6. The flow runs from synthesis to
GDS (`make gds`), and `make signoff` runs the signoff command with every
check and the project's own checks on the result.

The block is **not signed off**. The last run from an empty build folder is
run F, `make signoff SIGNOFF_ARGS=--record` at commit a767f04 in a fresh
clone, pinned to eight cores. Its flow took 2 h 6 min, the hand-off views
9 min, the signoff command 67 min (66 of them in drc) and the own checks
about 15 min. It ended in

    SIGNOFF FAIL parsley_uba (not signed off): 28 passed; failed: slack, rebuilt; not applicable: frozen, levels, faults, record

Setup misses by 0.138 ns at three endpoints of the square root's remainder
loop (`u_cmp.u_scalar.root_rest`, from `radicand[30]`), in func and capture
at the slow corner. `rebuilt` fails because `views/` still hold run E's
views and run F built another clock tree. Both stand in `signoff/pending`
under the command's own keys. An earlier version of that file gave them
without the design's name, which the command does not read, so the verdict
is FAIL and not OPEN. Every other check of the command passed, and so did
every own check except the lane bands, which stay open: the clock trees now
meet the specification's insertion and skew targets (record "Trunks round
the SRAM rows").

The flow at the head differs from run F's in two places, both aimed at the
remainder loop: the repair after the tree keeps a 0.4 ns setup margin, and
the loop's registers share one tap. On copies of run F's build folder they
took the loop's worst path from -0.13 to +0.01 ns at global route and from
-0.04 to +0.08 ns on the route extraction before the ECO rounds (probes Z2
and Z3), where run F then lost another 0.1 ns. No run from an empty build
folder has this flow yet.

Run E, at commit 5cd11db, is the last run that the signoff command passed
(`SIGNOFF PASS`, 30 passed). Its views are the ones in `views/`, but its
clock trees missed the project's own clock tree check (clk_cmp 3.629 ns of
insertion against 2.7 ns).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute cycles, 512-symbol burst, 128-symbol preamble, 3 lanes | at most 10,000 | 7,678 | bench `test=workload` |
| Cells | about 32,000 planned; size check ceiling 96,000 logic cells | 93,198 logic cells (buffers and ties aside), 12,642 registers | F signoff `size` |
| Outline | 1.6:1, long side east-west, 52% start | die 2,657.28 x 1,659.42 um, core 2,637.12 x 1,636.74 um, 52.1% start, 57.7% placed, 12,634 scan flops | F signoff `placement`, P14 |
| Setup, func and capture, slow corner | met | **-0.138 ns** at 3 endpoints of `u_scalar.root_rest` (TNS -0.17 ns, open); run E +0.029 ns | F signoff `slack` |
| Hold, every mode | met | met in every mode at every corner, worst 0.072 ns | F signoff `slack` |
| Slew, load and fanout | Liberty's limits | no pin over a slew, load or fanout limit | F signoff `electrical` |
| Clock insertion clk_cmp, clk_cap | 2.7 ns from the pin | extracted, slow corner: clk_cmp 2.560 ns, clk_cap 1.427 ns; fast corner 1.134 and 0.637 ns (run E 3.629 and 2.516 ns) | F, `scripts/check_clock_tree.sh` |
| Clock skew clk_cmp, clk_cap | 0.6 ns | extracted, slow corner: clk_cmp 0.516 ns, clk_cap 0.182 ns; fast corner 0.253 and 0.095 ns (run E 0.870 and 0.709 ns) | F, `scripts/check_clock_tree.sh` |
| Port skew and clock slew | signoff `clocks` | every port clock within its limit (clk_cmp 0.084 ns and clk_cap 0.070 ns against 0.5 ns); no clock pin over the clock-path slew limit, worst 72.27 ps against 150 ps at the typical corner | F signoff `clocks` |
| Routing, DRC, LVS, antennas | none | 0 open nets and 0 router violations; 0 DRC markers (density not checked); LVS with the SRAMs as black boxes; 0 antenna violations | F signoff `routing`, `drc`, `lvs`, `antenna` |
| Static IR drop | 3% a rail | 0.19% (2.31 mV) on VDD, 0.12% on VSS, at 118.5 mW | F signoff `ir`, `power` |
| Power, workload at the typical corner | none given | 118.5 mW: clock network 44.2 mW, registers and clock gates 59.0, combinational 12.7, SRAMs 2.6 (run E 176.9 mW, of which the clock network 102.3) | F signoff `power`, `make power-units` |
| Bench | twelve runs under 40 s | 12 of 12 pass | signoff `bench` |
| Gate-level bench | every run on both netlists | 24 of 24 pass | F signoff `gatesim` |
| Mutants | 26 of 30 and 14 of 20 | top-level bench alone, which is what a release counts: default draw 28 of 30 and 16 of 20, review draw (`--seed 2`) 26 of 30 and 19 of 20 (runs M7 to M9 in `tb/README.rst`, with the test-mode step of a6dcfa8) | signoff `mutants` |
| Coverage | 90% lines and branches | 98.6% lines, 97.0% branches | F signoff `coverage` |
| Equivalence with synthesis and with the RTL | proved | 6 of 6 and 7 of 7; 428 of the RTL comparison's 12,863 register next states rest on 64 random runs of 20,000 cycles, not on a proof | F signoff `equiv`, `rtl` |
| Crossings | every crossing listed with its scheme | 14 of 14 | F signoff `crossings` |
| Scan shift | a pattern through every chain | 16 of 16 chains on the final netlist | F, `scripts/scan_shift_sim.sh` |
| Clock controllers | two pulses per capture, none in shift | 0 misses on the RTL and on run F's routed cut at both corners, with the bad inputs failing | `scripts/occ_sim.sh`, F `--routed` |
| Four-state reset | no control output unknown after reset | 0 unknown samples | `scripts/fourstate_sim.sh` |
| Bus latency | exactly two clk_cap cycles | RTL and final netlist pass | F, `scripts/bus_latency_sim.sh` |

Open items are the rows of `signoff/pending`. The cell count is 2.9 times
the planned 32,000 and 3% under the size check's ceiling. The bench's
survivors and what it does not check are listed in `tb/README.rst`.

## Release 1.0

**Release 1.0 is not made and not signed off.** No run of the flow at the
head has passed the signoff command, so there is no release commit, no
release run and no `--release` verdict yet. A release is made from one
`make signoff SIGNOFF_ARGS=--record` from an empty build folder that gives
SIGNOFF PASS. Its rebuilt views are then committed (`make views`), so that
`rebuilt` passes, and `signoff run signoff/parsley_uba.toml --release` runs
on the same build.

`make handoff` builds every view from `build/flow/final.odb` into
`build/flow/handoff/`, and `make views` copies the small ones into
`views/`. The views now in `views/` are run E's (commit 5cd11db). The sizes
below are those that run F rebuilt.

| View | File | Size (run F) | Committed |
|---|---|---|---|
| Layout | `parsley_uba.gds` | 132.1 MB | no |
| Abstract | `parsley_uba.lef` | 845 kB | yes |
| Timing models, func at slow, typical and fast; shift and capture at slow and fast | `parsley_uba_MODE_CORNER.lib` | 299 to 315 kB each | yes |
| Standalone constraints, func, shift and capture | `parsley_uba_MODE.sdc` | 191 to 193 kB each | yes |
| Scan netlist | `parsley_uba.v` | 21.0 MB | no |
| Chain table | `parsley_uba_chains.txt` | 595 kB | yes |
| Pin order | `parsley_uba_pins.txt` | 30 kB | yes |
| Parasitics, one extraction with a copy for each corner | `parsley_uba.spef` | 122.8 MB | no |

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
  final database (see Release 1.0)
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

CI aims at 20 minutes and takes 17 to 23, depending on the cores that it
gets. The function sign-off runs beside the flow, and the checks on the
placed design run side by side. `.ci/run` in a fresh clone with an empty
`HOME`, pinned to the cores that the table gives (four where it names
none) while flow runs used others, gave:

| Commit | Result | Wall time | Flow through placement | Function sign-off | Own checks' bad inputs | Scan shift, good and broken chain | `signoff --early` |
|---|---|---|---|---|---|---|---|
| 839f8f6 | 13 passed | 22 min 7 s | 830 s | 537 s | 399 s | 108 s, then 93 s after the rest | 198 s |
| 7e9107d | 12 passed | 22 min 20 s | 926 s | 555 s | 407 s | 193 s in turn, beside the rest | 204 s |
| f7a1249 | 12 passed | 21 min 12 s | 859 s | 546 s | 406 s | 178 s in turn, beside the rest | 186 s |
| 25dd5d7 | 12 passed | about 21 min 0 s | 840 s | 524 s | 414 s | 186 s in turn, beside the rest | 204 s |
| 48613f8 | 12 passed | about 17 min 0 s, on eight cores with no flow beside it | 584 s | 226 s | 429 s | 150 s in turn, beside the rest | 93 s |
| a6dcfa8 | 11 passed, 1 failed (the clock tree check's weak-buffer case passed on the new trees) | 22 min 48 s, on six cores beside run F's flow | 807 s | 407 s | failed after 557 s | 189 s in turn, beside the rest | 187 s |
| da09789 | 12 passed | 22 min 13 s, on six cores beside run F's sign-off and a probe | 795 s | 350 s | 533 s | 188 s in turn, beside the rest | 187 s |
| eec185b | 12 passed | 22 min 33 s, on six cores beside a probe's detailed route | 802 s | 346 s | 544 s | 180 s in turn, beside the rest | 183 s |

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

`make power-units` sums the signoff command's per-instance power by group
(clock network, registers, combinational logic, SRAMs) and by unit
(record "Power by group and by unit").

Other targets: `make place` (synthesis to detailed placement with timing
reports), `make cts`, `make clock-tree`, `make occ-routed`, `make fourstate`, `make scan-shift`,
`make bus-latency`, `make feed-points` (regenerates
`signoff/parsley_uba.power.toml` from the grid),
`python3 model/parsley_model.py --schedule` (cycles per compute step at 3, 4
and 5 lanes), `python3 model/make_cases.py` (regenerates `tests/cases`).
`build/` can be a link to a folder elsewhere; every result is rebuilt from
the committed files.
