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

![Routed design, run P12](runs/routed_p12.png)

The picture is run P11's final layout: SRAMs dark grey, flops coloured by
unit (capture green, lanes blue, measurement purple, sequencer orange,
sample window teal) and the routed clock wires black. `runs/README.rst`
explains the colours.

## State

RTL freeze is declared at commit 2f8f8e6. The flow runs from synthesis to
GDS (`make gds`), and `make signoff` runs the signoff command with every
check and the project's own checks on the result. The design is **not
signed off**. Run R1 ran `make signoff` at commit eb9ebf2 in a fresh clone
with an empty build folder: every stage from synthesis to GDS, then the
sign-off, ended in SIGNOFF OPEN with 27 checks passed and slack, clocks and
electrical open on their `signoff/pending` rows (`runs/first_full_run.rst`).
The last whole run, P11 (commit 40c04ee: repair on the global route's
guides, scan_clk delayed into the hclk tree, shift hold repaired on the
routes), ended in SIGNOFF FAIL with 23 checks passed: the shift-mode port
skew now passes, but 184 nets were open (routing, lvs, parasitics), and a
first try at mending them (run P11a) left 172; see
`runs/repair_on_guides.rst`. Run P11b (commit f5222e9) repaired shift hold
inside an incremental global route and then had no open net in the routing,
LVS and parasitics checks, the only ones it ran (`runs/eco_window.rst`).
Every miss stands
in `signoff/pending` with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute cycles, 512-symbol burst, 128-symbol preamble, 3 lanes | at most 10,000 | 7,678 | bench `test=workload` |
| Cells | about 32,000 planned; size check ceiling 96,000 logic cells | 90,902 logic cells (106,093 with buffers and ties) | P10 signoff `size` |
| Outline | 1.6:1, long side east-west, 52% start | die 2,657.28 x 1,659.42 um, core 2,637.12 x 1,636.74 um, 52.1% start, 12,634 scan flops | P10 |
| Setup, func and capture, slow corner | met | -0.790 ns, 65 endpoints, -22.2 ns (**open**; P11: -2.137 ns) | P12 signoff `slack` |
| Hold, every mode | met | met in every mode at every corner | P12 signoff `slack` |
| Slew and load | Liberty's limits | 70 and 24 pins over at the slow corner (**open**; P11: 344 and 70) | P12 signoff `electrical` |
| Clock insertion clk_cmp, clk_cap | 2.7 ns from the pin | P11 extracted: 3.417 ns (**open**) and 2.366 ns; P12 at the tree stage, estimated: 2.486 and 2.404 ns (not run extracted) | P11, `scripts/check_clock_tree.sh`; P12 `make cts` |
| Clock skew clk_cmp, clk_cap | 0.6 ns | P11 extracted: 0.848 ns (**open**) and 0.579 ns; P12 at the tree stage, estimated: 0.202 and 0.541 ns (not run extracted) | P11, `scripts/check_clock_tree.sh`; P12 `make cts` |
| Port skew and clock slew | signoff `clocks` | every port clock within its limit; clock-path slew 235.75 ps against 150 ps at the typical corner at 55 pins (**open**) | P12 signoff `clocks` |
| Routing, DRC, LVS, antennas | none | P12: 1 net open and 3 minimum-area violations, all on clk_cmp's trunk net `clk_cmp_branch6` (**open**), 0 antenna violations; P11b: 0 open (P11: 184); P11: 0 DRC markers | P12 signoff `routing`, `antenna`; P11b `routing`, `lvs`; P11 `drc` |
| Static IR drop | 3% a rail | 0.189% (2.27 mV) at 133.2 mW | P11 signoff `ir`, `power` |
| Bench | twelve runs under 40 s | 12 of 12 pass | signoff `bench` |
| Gate-level bench | every run on both netlists | 24 of 24 pass | P10 signoff `gatesim` |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 15 of 20 with the capture testbench, 27 and 14 with the top-level bench alone, which is what a release counts (run M4 in tb/README.rst, commit 53c2d9b). The review draw with `--seed 2` gives 26 and 19, and 23 and 19 with the top-level bench alone, which misses the all-modules bar at a release (run M3). | signoff `mutants` (`--only bench,mutants,coverage`) |
| Coverage | 90% lines and branches | 98.6% lines, 97.0% branches (98.5% and 96.8% by the top-level bench alone), run M4 at commit 53c2d9b | signoff `coverage` (`--only bench,mutants,coverage`) |
| Equivalence with synthesis and with the RTL | proved | 6 of 6 and 7 of 7 | P10 signoff `equiv`, `rtl` |
| Crossings | every crossing listed with its scheme | 14 of 14 | P10 signoff `crossings` |
| Scan shift | a pattern through every chain | 16 of 16 chains on the final netlist | P10, `scripts/scan_shift_sim.sh` |
| Clock controllers | two pulses per capture, none in shift | 0 misses on the RTL; 0 misses on P11's routed cut at both corners, one of its nets without parasitics (open) | `scripts/occ_sim.sh`, P11 `--routed` |
| Four-state reset | no control output unknown after reset | 0 unknown samples | `scripts/fourstate_sim.sh` |
| Bus latency | exactly two clk_cap cycles | RTL and final netlist pass | P10, `scripts/bus_latency_sim.sh` |

Open items are the rows of `signoff/pending`. The cell count is 2.8 times
the planned 32,000 and 6% under the size check's ceiling. The bench's
survivors and what it does not check are listed in `tb/README.rst`.

## Documents

- `doc/plan.rst`, the specification: function, units, memories, clocks,
  crossings and resets, with the capture, compute, host and floorplan
  sections in `doc/plan/`
- `doc/interface.rst`: ports, descriptor, address map, report and the outcome
  wherever requests meet
- `doc/integration.rst`: the hand-off views, pin order, supply feed points,
  clocks, port budgets, timing exceptions and the test protocol
- `views/`: the hand-off abstract, timing models, standalone constraints,
  pin order and chain table, generated by `make handoff` from run P11's
  database (development figures: that database has open nets)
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

`make signoff` builds every stage to GDS (`make gds`: synthesis, floorplan,
scan, grid, placement, stitching, clock tree, hold and setup repair, global
and detailed route, extraction, ECO, fill, GDS), builds the hand-off views
(`make handoff`) and then runs `scripts/signoff.sh`: the signoff command
with every check, followed by the own checks (scan shift and bus latency on
the final netlist, four-state reset, clock controllers on the RTL and on the
routed netlist with its bad input, clock tree on the extracted routes,
standalone constraints against the mode files, starting utilization). An own check that fails counts as open when `signoff/pending`
has a row under its name. `BUILD=build/NAME` builds and judges another
folder; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. A whole run takes
about three hours of flow and an hour of sign-off here, most of it in drc.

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
