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

![Routed design, run G](runs/routed_g.png)

The picture is run G's final layout, the release's: SRAMs dark grey, flops coloured by
unit (capture green, lanes blue, measurement purple, sequencer orange,
sample window teal) and the routed clock wires black. `runs/README.rst`
explains the colours.

## State

Release 1.0 (commit 42d18dc) is signed off on run G's build, and release
1.0.1 (commit 9f04902, branch `release-1.0.1`), release 1.0 with the bridge
mend below, on run Tb's build. The main line holds release 1.1's clock
gates on clk_cmp, which are not released, and the same mend of both
bridges for a host reset that meets a transfer that a far half has taken. Before it, the far half finished that transfer with the address
and data of the first access after the reset and answered that access with
it, so a read returned the wrong word and a write was lost. Now the host
half raises no request until the far half's `far_busy` level shows that the
old transfer has ended, and the held fields change only as a request rises.
The last step of the bench's `test=reset_bridge` fails on release 1.0's
bridge and passes on the mended one, at three, four and five lanes
(`make lanes`). Release 1.1 stays cycle-exact to release 1.0 with the
mended bridge (`make lockstep`), and differs from release 1.0 itself only
after such a reset.

Run W1 laid the mended RTL out with release 1.1's flow as it stood (commit
7c401d2), from an empty build folder, and went through the whole
sign-off, the signoff command and the own checks (`scripts/signoff.sh`),
at commit 9ffafcd, whose RTL, bench and constraints it was built from.
Later commits changed the flow, as run R's commit did for release 1.0. The
signoff command ended in

    SIGNOFF FAIL parsley_uba (not signed off): 26 passed; failed: clocks, rebuilt, goals, record; open: mutants; not applicable: frozen, levels, faults

and of the own checks all but the clock tree check passed.

Setup (+0.052 ns) and hold (+0.022 ns) are met in every mode at every
corner, and the crossings check takes the bridges' new level (14 of 14).
The bench passes 18 of 18 items, the gate-level bench 24 of 24, DRC shows 0
markers, and LVS (13 of 13), IR drop (0.207%), equivalence and the RTL
comparison pass, at 93,952 logic cells. Workload power is 75.17 mW at the
typical corner, against release 1.0's 118.2 mW, of which the clock network
takes 27.6 mW (clk_cmp 23.3). It meets the 85 mW goal, and `goals` failed
only because its pending row had nothing left under it, which is now
dropped. `mutants` is open on its pending row (13 of 20 in control logic,
as before). W1 is not a release candidate. Its clk_cmp tree
misses both targets at the slow corner (own check on sign-off's
extraction: 3.025 ns insertion against 2.7, 0.949 ns skew against 0.6,
with clk_cap at 1.401 and 0.169 ns), and `clocks` fails on 10 clock pins of
SRAM read registers at 214.5 ps against the 150 ps clock-path slew limit
at the typical corner and on scan_clk's port skew in shift (1.827 ns
against 1.2). `rebuilt` fails because `views/` holds release 1.0's views,
and `record` because `runs/signoff.csv` holds run G's figures; neither was
renewed for a build that is not a release. Run W2, with the leaves
balanced after the trunk and the routed balancing trimmed (commits dd2d2f4
to 9ffafcd), met setup at its third ECO (+0.049 ns on its extraction) and
missed the tree targets the same way at its hold ECO (3.362 ns and 1.248
ns on the flow's extraction of that stage).
In both, the latest sinks are SRAM read registers that the first ECO hung
on leaf copies up to 453 um away (record "Runs W1 and W2").

Run T built the mended bridges on release 1.0's RTL and flow (branch
`release-1.0.1`) from an empty build folder, and its whole sign-off failed
`slack` alone: one endpoint of the square root's remainder loop at -0.189
ns at the slow corner. The scripted ECO stage `eco_loop` on run T's routed
database (commit 28a12e9 on that branch) copies the loop's last carry gate
for its critical load and resizes six gates. The result, run Tb, is
release 1.0.1: `make signoff SIGNOFF_ARGS=--record` at commit 83988a4
ended in `SIGNOFF PASS parsley_uba: 30 passed; not applicable: frozen,
levels, faults, record`, with setup +0.075 ns, hold +0.062 ns, 118.39 mW,
clk_cmp 2.587 ns insertion and 0.527 ns skew and every own check passed,
and the release run on its build at the release commit 9f04902 (run Rb)
in `SIGNOFF PASS parsley_uba: 31 passed; not applicable: frozen, levels,
faults` (record `runs/run_t.rst`). The stage names run T's cells and does
not apply to this line's layouts; a copy of it and of its probe stays in
`eco/release-1.0.1/`, outside the build and CI (`eco/README.rst`).

The tree stage of commit 4d8d466 cuts no leaf across a bank and feeds
scan_clk to the controllers' muxes through its own repeaters. On W2's
placement (probe X14) its routed tree before the ECOs read clk_cmp at 2.629
ns insertion and 0.541 ns skew with no clock-path slew over the limit,
against 2.645, 0.588 and u_bank0's clock pin at 0.877 ns for W2, and in
shift the hclk tree came to 1.807 ns against clk_cap's 1.644 (W2: 2.989
and 1.919). Its first ECO balanced to 2.423 ns (W2 2.525). It was not
taken to sign-off.

| Release | Commit | State | Rebuild |
|---|---|---|---|
| 1.0 | 42d18dc (tag `release-1.0`) | signed off: `--release` on run G's build ended in SIGNOFF PASS (run R) | `git checkout 42d18dc`, then `make signoff`. A clean rebuild (run K) passed every check of the design and failed `rebuilt` and `record`, because that flow's cell mirroring does not repeat (section Release 1.0). `views/` at that commit holds run G's build. |
| 1.0.1 | 9f04902 (tag `release-1.0.1`, branch `release-1.0.1`) | signed off: `--release` on run Tb's build ended in SIGNOFF PASS (run Rb) | `git checkout 9f04902`, then `make signoff`: run T's stages and then the loop ECO, which stops on any other database. A clean rebuild was not run: where it does not give run T's database again, the ECO stage stops at its first check. `views/` at that commit holds run Tb's build. |
| 1.1 | not yet | in progress: clock gating on clk_cmp and the bridges' host-reset mend; no build meets the clock tree targets yet | |

The open items are the rows of `signoff/pending` and the clock tree
targets above: the lane bands. The mutants of release 1.1 meet the release
bars with the design's bench alone since two tests were added to it (runs
M13 and M14: 27 of 30 and 14 of 20 in the default draw, 27 of 30 and 16 of
20 with `--seed 2`; `tb/README.rst`), so their pending row is dropped.
`views/` still holds release 1.0's views; release 1.0.1's are at commit 9f04902.

### Release 1.0, run G

RTL freeze is declared at commit 2f8f8e6. The flow runs from synthesis to
GDS (`make gds`), and `make signoff` runs the signoff command with every
check and the project's own checks on the result.

Run G is the release run: `make signoff SIGNOFF_ARGS=--record` at commit
4661af5 in a fresh clone with an empty build folder, pinned to eight
cores. Its flow took 2 h 18 min, the hand-off views 10 min, the signoff
command 86 min (its drc alone 86 min, the other checks beside it) and the
own checks 18 min. It ended in

    SIGNOFF FAIL parsley_uba (not signed off): 28 passed; failed: slack; open: rebuilt; not applicable: frozen, levels, faults, record

Both entries are rows of `signoff/pending` as it stood at 4661af5, not
misses of the design. Setup was met (+0.043 ns), and the command failed
`slack` because its pending row had nothing left under it ("remove the
row"). `rebuilt` was open because `views/` still held run E's views.
Commit 42d18dc takes run G's rebuilt views into `views/` and its recorded
figures into `runs/signoff.csv`, and drops both rows; the release run of
the signoff command on run G's build at that commit is in the Release 1.0
section. Every own check passed (record "Run G"); the lane bands, which
the floorplan check notes but does not fail, stay open in
`signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute cycles, 512-symbol burst, 128-symbol preamble, 3 lanes | at most 10,000 | 7,678 | bench `test=workload` |
| Cells | about 32,000 planned; size check ceiling 96,000 logic cells | 93,198 logic cells (buffers and ties aside), 12,642 registers | G signoff `size` |
| Outline | 1.6:1, long side east-west, 52% start | die 2,657.28 x 1,659.42 um, core 2,637.12 x 1,636.74 um, 52.1% start, 57.7% placed, 12,634 scan flops | G signoff `placement`, P14 |
| Setup, func and capture, slow corner | met | met, worst +0.043 ns (`u_meas.tail_shift[1]` to `gd_tau[0]`); the square root's remainder loop +0.057 ns (run F -0.138 ns) | G signoff `slack` |
| Hold, every mode | met | met in every mode at every corner, worst 0.054 ns (func and capture, fast corner) | G signoff `slack` |
| Slew, load and fanout | Liberty's limits | no pin over a slew, load or fanout limit | G signoff `electrical` |
| Clock insertion clk_cmp, clk_cap | 2.7 ns from the pin | extracted, slow corner: clk_cmp 2.514 ns, clk_cap 1.460 ns; fast corner 1.086 and 0.645 ns | G, `scripts/check_clock_tree.sh` |
| Clock skew clk_cmp, clk_cap | 0.6 ns | extracted, slow corner: clk_cmp 0.518 ns, clk_cap 0.197 ns; fast corner 0.203 and 0.091 ns | G, `scripts/check_clock_tree.sh` |
| Port skew and clock slew | signoff `clocks` | every port clock within its limit (clk_cmp 0.087 ns and clk_cap 0.091 ns against 0.5 ns, scan_clk 0.766 ns against 1.2 ns in shift); no clock pin over the clock-path slew limit, worst 61.88 ps against 150 ps at the typical corner | G signoff `clocks` |
| Routing, DRC, LVS, antennas | none | 0 open nets and 0 router violations; 0 DRC markers (density not checked); LVS 13 of 13 with the SRAMs as black boxes; 0 antenna violations | G signoff `routing`, `drc`, `lvs`, `antenna` |
| Static IR drop | 3% a rail | 0.126% (1.51 mV) on VDD, 0.102% on VSS, at 118.2 mW | G signoff `ir`, `power` |
| Power, workload at the typical corner | none given | 118.2 mW: clock network 44.0 mW, registers and clock gates 59.0, combinational 12.7, SRAMs 2.6 (run E 176.9 mW, of which the clock network 102.3) | G signoff `power`, `make power-units` |
| Bench | twelve runs under 40 s | 12 of 12 pass | signoff `bench` |
| Gate-level bench | every run on both netlists | 24 of 24 pass | G signoff `gatesim` |
| Mutants | 26 of 30 and 14 of 20 | top-level bench alone, which is what a release counts: default draw 28 of 30 and 16 of 20 (G signoff `mutants`), review draw (`--seed 2`) 26 of 30 and 19 of 20 (runs M7 to M9 in `tb/README.rst`) | signoff `mutants` |
| Coverage | 90% lines and branches | 98.6% lines, 97.0% branches | G signoff `coverage` |
| Equivalence with synthesis and with the RTL | proved | 6 of 6 and 7 of 7; 428 of the RTL comparison's compare points rest on random runs of 20,000 cycles, not on a proof | G signoff `equiv`, `rtl` |
| Crossings | every crossing listed with its scheme | 14 of 14 | G signoff `crossings` |
| Scan shift | a pattern through every chain | 16 of 16 chains on the final netlist | G, `scripts/scan_shift_sim.sh` |
| Clock controllers | two pulses per capture, none in shift | 0 misses on the RTL and on run G's routed cut at both corners, with the bad inputs failing | `scripts/occ_sim.sh`, G `--routed` |
| Four-state reset | no control output unknown after reset | 0 unknown samples | `scripts/fourstate_sim.sh` |
| Bus latency | exactly two clk_cap cycles | RTL and final netlist pass | G, `scripts/bus_latency_sim.sh` |

At release 1.0 the only open item was the lane bands. The cell count is
2.9 times the planned 32,000 and 3% under the size check's ceiling. The bench's survivors and what it does not check are listed in
`tb/README.rst`.

Probe H ran the same flow with the square root's digit loop mapped for
delay with the additions (record "Mapping the accumulations apart (S3)", section "The square root's digit loop (L1)"):
setup +0.057 ns at sign-off's timing, with the loop no longer among the
worst paths. It is not in release 1.0, and its drc was not run; the flow
takes it from commit a978b59 on, for release 1.1.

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
byte. The fix is in the flow after it (commit 723e922): mirroring in a
session of its own. From run G's `hold_shift.odb`, which K also built,
the fixed repair and every stage after it wrote run G's files, its final
database included (probe M2); a clean rebuild of release 1.0's design with
the fixed flow was not run.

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
`views/`. The sizes are those of run G:

| View | File | Size (run G) | Committed |
|---|---|---|---|
| Layout | `parsley_uba.gds` | 132.0 MB | no |
| Abstract | `parsley_uba.lef` | 844 kB | yes |
| Timing models, func at slow, typical and fast; shift and capture at slow and fast | `parsley_uba_MODE_CORNER.lib` | 299 to 315 kB each | yes |
| Standalone constraints, func, shift and capture | `parsley_uba_MODE.sdc` | 185 to 189 kB each | yes |
| Scan netlist | `parsley_uba.v` | 21.0 MB | no |
| Chain table | `parsley_uba_chains.txt` | 595 kB | yes |
| Pin order | `parsley_uba_pins.txt` | 30 kB | yes |
| Parasitics, one extraction with a copy for each corner | `parsley_uba.spef` | 122.5 MB | no |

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
  pin order and chain table, generated by `make handoff` from run G's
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
placed database. Beside the flow it runs the lockstep check against release
1.0 (`make lockstep`, `scripts/lockstep_sim.sh`, `tests/lockstep/README.rst`)
and shows that it fails with one gate's enable a cycle late (`make
lockstep-fails`); the lockstep check needs a clone with the history back to
commit 42d18dc. It also runs the bench at four and five lanes beside the
flow (`make lanes`, `scripts/lanes_sim.sh`, `tb/README.rst`) and shows that
it fails with release 1.0's bridge (`make lanes-fails`, which needs the same
history). It ends with a line `N passed, N failed`.

CI aims at 20 minutes and takes 17 to 25, depending on the cores that it
gets. The flow step's growth from 584 s at 48613f8 to 880 s at 76f8799
came from the load on the machine, not from the flow: probe Q1 ran both
commits' flow steps side by side under one load, and they took 1,203 s and
1,194 s (record "CI time: Q1"). From a77d45e make runs the constraint
checks beside the detailed placement and the own checks' bad inputs side by
side; no check was cut. The function sign-off runs beside the flow, and the checks on the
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
| 87d75f8 | 13 passed (the lockstep check, 461 s, beside the flow) | 34 min 21 s, on seven cores at low priority beside the ECO rounds of N1A and N1B | 1,737 s | 1,016 s | 306 s, the parts side by side | 141 s in turn, beside the rest | 96 s |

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
