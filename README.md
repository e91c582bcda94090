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

![Routed design, run Tb](runs/routed_tb.png)

The picture is run Tb's final layout, release 1.0.1's: SRAMs dark grey,
flops coloured by unit (capture green, lanes blue, measurement purple,
sequencer orange, sample window teal) and the routed clock wires black.
`runs/README.rst` explains the colours.

## State

RTL freeze is declared at commit 2f8f8e6. The flow runs from synthesis to
GDS (`make gds`), and `make signoff` runs the signoff command with every
check and the project's own checks on the result.

This branch is release 1.0.1: release 1.0's RTL, constraints and flow with
both register bridges mended for a host reset that meets a transfer that a
far half has taken (section Release 1.0.1). Run T built it from an empty
build folder and missed setup on one path by 0.189 ns; the ECO stage
`eco_loop` (`flow/13_eco_loop.tcl`) on run T's routed database mended that
path, and the result, run Tb, is signed off, and the release run on it
(run Rb, section Release 1.0.1) ended in SIGNOFF PASS.
Run Tb's sign-off:
`make signoff SIGNOFF_ARGS=--record` at commit 83988a4, on cores 0 to 7,
ended in

    SIGNOFF PASS parsley_uba: 30 passed; not applicable: frozen, levels, faults, record

and every own check passed. The figures below are run Tb's (record
`runs/run_t.rst`) unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute cycles, 512-symbol burst, 128-symbol preamble, 3 lanes | at most 10,000 | 7,678 | bench `test=workload` |
| Cells | about 32,000 planned; size check ceiling 96,000 logic cells | 93,335 logic cells (buffers and ties aside), 12,690 registers | Tb signoff `size` |
| Outline | 1.6:1, long side east-west, 52% start | die 2,657.28 x 1,659.42 um, core 2,637.12 x 1,636.74 um, 57.5% placed | Tb signoff `placement` |
| Setup, func and capture, slow corner | met | met, worst +0.075 ns (`u_cmp.u_scalar.radicand[31]` to `root_rest[4]`, the square root's remainder loop; run T -0.189 ns to `root_rest[0]`) | Tb signoff `slack` |
| Hold, every mode | met | met in every mode at every corner, worst 0.062 ns (func and capture, fast corner) | Tb signoff `slack` |
| Slew, load and fanout | Liberty's limits | no pin over a slew, load or fanout limit | Tb signoff `electrical` |
| Clock insertion clk_cmp, clk_cap | 2.7 ns from the pin | extracted, slow corner: clk_cmp 2.587 ns, clk_cap 1.384 ns; fast corner 1.138 and 0.614 ns | Tb, `scripts/check_clock_tree.sh` |
| Clock skew clk_cmp, clk_cap | 0.6 ns | extracted, slow corner: clk_cmp 0.527 ns, clk_cap 0.158 ns; fast corner 0.244 and 0.073 ns | Tb, `scripts/check_clock_tree.sh` |
| Port skew and clock slew | signoff `clocks` | every port clock within its limit (clk_cmp 0.077 ns and clk_cap 0.082 ns against 0.5 ns, scan_clk 0.607 ns against 1.2 ns in shift); no clock pin over the clock-path slew limit, worst 62.96 ps against 150 ps at the typical corner | Tb signoff `clocks` |
| Routing, DRC, LVS, antennas | none | 0 open nets and 0 router violations; 0 DRC markers (density not checked); LVS 13 of 13 with the SRAMs as black boxes; 0 antenna violations | Tb signoff `routing`, `drc`, `lvs`, `antenna` |
| Static IR drop | 3% a rail | 0.219% (2.63 mV) on VDD, 0.118% on VSS, at 118.4 mW | Tb signoff `ir`, `power` |
| Power, workload at the typical corner | none given | 118.4 mW: clock network 44.4 mW, registers and clock gates 59.1, combinational 12.3, SRAMs 2.6 | Tb signoff `power`, `make power-units` |
| Bench | twelve runs under 40 s | 18 of 18 items pass | Tb signoff `bench` |
| Gate-level bench | every run on both netlists | 24 of 24 pass | Tb signoff `gatesim` |
| Mutants | 26 of 30 and 14 of 20 | top-level bench alone, which is what a release counts: 28 of 30 and 15 of 20 (93.3% and 75.0%) | Tb signoff `mutants` |
| Coverage | 90% lines and branches | 98.6% lines, 97.1% branches | Tb signoff `coverage` |
| Equivalence with synthesis and with the RTL | proved | 6 of 6 and 7 of 7; 428 of the RTL comparison's 40,155 compare points rest on random runs of 20,000 cycles, not on a proof | Tb signoff `equiv`, `rtl` |
| Crossings | every crossing listed with its scheme | 14 of 14 | Tb signoff `crossings` |
| Scan shift | a pattern through every chain | 16 of 16 chains on the final netlist | Tb, `scripts/scan_shift_sim.sh` |
| Clock controllers | two pulses per capture, none in shift | 0 misses on the RTL and on run Tb's routed cut at both corners, with the bad inputs failing | `scripts/occ_sim.sh`, Tb `--routed` |
| Four-state reset | no control output unknown after reset | 0 unknown samples | `scripts/fourstate_sim.sh` |
| Bus latency | exactly two clk_cap cycles | RTL and final netlist pass | Tb, `scripts/bus_latency_sim.sh` |

Open items are the rows of `signoff/pending`: only the lane bands, a
floorplan aim that no check fails. The cell count is 2.9 times the planned
32,000 and 3% under the size check's ceiling. The bench's survivors and
what it does not check are listed in `tb/README.rst`.

Probe H ran release 1.0's flow with the square root's digit loop mapped
for delay with the additions (record "Mapping the accumulations apart
(S3)", section "The square root's digit loop (L1)"): setup +0.057 ns at
sign-off's timing, with the loop no longer among the worst paths. It is
not in either release, and its drc was not run.

## Release 1.0.1

Release 1.0.1 mends both register bridges. Before it, a host reset that
met a transfer that a bridge's far half had taken (a report window read
that waits behind the report writer's 64-cycle write, for one) let the far
half finish that transfer with the address and data of the first access
after the reset and answer that access with it, so a read returned the
wrong word and a write was lost. Now the far half raises a `far_busy`
level while it serves a request, the host half raises no request until
the synchronized `far_busy` and acknowledge are both low, and the held
fields load only as a request rises (commit 8ed8e65; the specification's
host section, "Register and configuration bridges" and "Resets"). The
bench's `test=reset_bridge` ends with the six cases of that reset, a
`CMP_STATUS` read or a `CMP_CONFIG` write and read-back in the first cycle
after it (commit 0d69710); they fail on release 1.0's bridge and pass on
the mended one. At its ports release 1.0.1 behaves as release 1.0 but for
that case: release 1.0.1 finishes the old transfer with its own fields and
holds the later access (`hreadyout` low) until then. The minimum host reset
stays 400 ns.

Run T built the release from an empty build folder at commit 0d69710,
pinned to cores 0 to 7, in 3 h from synthesis to GDS, and its whole
sign-off at commit 4c14404 failed `slack` alone: one endpoint of the square
root's remainder loop, `root_rest[0]`, at -0.18933 ns at the slow corner
(record `runs/run_t.rst`). The stage `eco_loop` (commit 28a12e9) is an ECO
on run T's routed database, scripted between the last shift-mode hold
repair and the final stage: a copy of the loop's last carry gate drives
its critical load alone, and six gates on the next worst path take the
next size up. It names run T's cells and stops on any other database;
`scripts/probe_loop_eco.tcl` is the probe on the sign-off's parasitics that
chose the changes (outside the build and CI). The stage rerouted 19 nets
with no router or antenna violation, and `make gds` and `make views` then
rebuilt the final database, the GDS and the views (commit 83988a4; the
standalone SDCs, pin order and chain table came out unchanged).

Run Tb's sign-off is in the State section above: SIGNOFF PASS with
`rebuilt` 13 of 13, and every own check passed. `runs/signoff.csv` holds
its recorded figures.

The release commit is 9f04902. It holds run Tb's views in `views/` and its
recorded figures in `runs/signoff.csv`, and its flow is that of commit
83988a4, which run Tb built. On run Tb's build folder, at the release
commit and in a fresh clone, `signoff run signoff/parsley_uba.toml
--release -D flow=build/flow` (run Rb, pinned to cores 0 to 7, 32 min)
ended in

    SIGNOFF PASS parsley_uba: 31 passed; not applicable: frozen, levels, faults

with `rebuilt` 13 of 13, `record` 18 of 18 and `mutants` at the release
bars (the design's own bench alone: 28 of 30 and 15 of 20). Its figures
equal run Tb's. What the release run did not check, in its own words:
"the kit's extra rules were not run: this is a release of over 10,000
cells" and "density was not checked" (drc; run Tb's sign-off ran the
extra rules with 0 markers, and did not check density either), the SRAMs
are black boxes in drc and LVS, 428 of the RTL comparison's 40,155 compare
points rest on 20,000 random cycles and not on a proof, and the
comparison holds scan_en at 0 and leaves the scan outputs out. No fault of
the project is listed (`faults` not applicable), and the configuration
freezes nothing (`frozen`).

A clean `make signoff` of this branch rebuilds run T's stages and then
the ECO. With the mirroring fix (723e922), probe M2 wrote one repair
database in two runs side by side (record "Repeatable flow: K, M1 and
M2"), but no run compared a whole clean rebuild with run T. Whether a
clean rebuild of release 1.0.1 gives run T's database again was not run;
where it does not, the ECO stage stops at its first check.

## Release 1.0

**Release 1.0 is signed off**: the signoff command's release run on run
G's build at the release commit ended in SIGNOFF PASS. The project's own
row for the lane bands, a floorplan aim that no check fails, stays open in
`signoff/pending`.

A clean rebuild of release 1.0 builds another layout. Run K, a clean
`make signoff CORES=0-7` of commit eaf791a (the release's RTL,
constraints and flow) in a fresh clone with an empty build folder, ended in

    SIGNOFF FAIL parsley_uba (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, levels, faults

Every check of the design passed, and every own check: setup +0.0176 ns
(run G +0.043 ns), hold 0.072 ns, 119.23 mW, IR 0.251%, clk_cmp 2.604 ns
insertion and 0.506 ns skew, DRC 0, LVS 13 of 13, mutants 28 of 30 and 16
of 20. `rebuilt` failed because K's LEF, SDCs and timing models differ
from `views/`, which holds run G's build, and `record` because K excepted
14,332 endpoints against run G's 14,356. The two layouts part at the
repair after the clock tree, whose cell mirroring gave another result in
each run (record "Repeatable flow: K, M1 and M2"). The release stands on
run G's build, whose views are in `views/` and which passes `--release`
(run R below); release 1.0's flow does not rebuild those views byte for
byte, and the fix is in the flow after it.

The release commit is 42d18dc. It holds run G's rebuilt views in `views/`
and run G's recorded figures in `runs/signoff.csv`, and its flow is that of
commit 4661af5, which run G built. On run G's build folder, at the release
commit and in a fresh clone, `signoff run signoff/parsley_uba.toml
--release -D flow=build/flow` (run R, pinned to eight cores, 32 min beside CI)
ended in

    SIGNOFF PASS parsley_uba: 31 passed; not applicable: frozen, levels, faults

with `rebuilt` 13 of 13, `record` 18 of 18 and `mutants` at the release
bars (the design's own bench alone: 28 of 30 and 16 of 20). Its figures
equal run G's. What the release run did not check, in its own words:
"the kit's extra rules were not run: this is a release of over 10,000
cells" and "density was not checked" (drc; run G's sign-off ran the extra
rules with 0 markers, and did not check density either), the SRAMs are black boxes in drc and LVS, 428 of
the RTL comparison's 40,011 compare points rest on 20,000 random cycles
and not on a proof, and the comparison holds scan_en at 0 and leaves the
scan outputs out. No fault of the project is listed (`faults` not
applicable), and the configuration freezes nothing (`frozen`).

`make handoff` builds every view from `build/flow/final.odb` into
`build/flow/handoff/`, and `make views` copies the small ones into
`views/`. The sizes are those of run Tb, whose views `views/` holds:

| View | File | Size (run Tb) | Committed |
|---|---|---|---|
| Layout | `parsley_uba.gds` | 131.2 MB | no |
| Abstract | `parsley_uba.lef` | 847 kB | yes |
| Timing models, func at slow, typical and fast; shift and capture at slow and fast | `parsley_uba_MODE_CORNER.lib` | 299 to 315 kB each | yes |
| Standalone constraints, func, shift and capture | `parsley_uba_MODE.sdc` | 178 to 192 kB each | yes |
| Scan netlist | `parsley_uba.v` | 21.0 MB | no |
| Chain table | `parsley_uba_chains.txt` | 597 kB | yes |
| Pin order | `parsley_uba_pins.txt` | 30 kB | yes |
| Parasitics, one extraction with a copy for each corner | `parsley_uba.spef` | 121.6 MB | no |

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
  pin order and chain table, generated by `make handoff` from run Tb's
  final database (see Release 1.0.1; release 1.0's, run G's, are at commit
  42d18dc)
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

CI aims at 20 minutes and takes 17 to 25, depending on the cores that it
gets; the last two runs took about 25, over the aim, and no step was cut
to bring it back. The function sign-off runs beside the flow, and the checks on the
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
| 42d18dc | 12 passed | 25 min 17 s, on six cores beside run G's own checks and run R | 922 s | 410 s | 587 s | 217 s in turn, beside the rest | 230 s |
| 76f8799 | 12 passed | 24 min 47 s, on eight cores with nothing beside it | 880 s | 316 s | 600 s | 199 s in turn, beside the rest | 123 s |

At 7e9107d the broken chain no longer waits for the own checks, which
saves its 93 s; the flow step took 96 s longer there because the flow run
beside it was in detailed routing. Synthesis (about 5 minutes) and global
placement (about 7) are most of the flow step, and the clock tree that the
clock tree check's bad inputs need (about 3.5) most of the own checks.

`make signoff` builds every stage to GDS (`make gds`: synthesis, floorplan,
scan, grid, placement, stitching, clock tree, hold and setup repair, global
and detailed route, extraction, shift-mode hold repair, the first ECO round,
and two more rounds each of an ECO round and a shift-mode hold repair on
the round before's extraction, the loop ECO `eco_loop` of release 1.0.1,
fill, GDS), builds the hand-off views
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
