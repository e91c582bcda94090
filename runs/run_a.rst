Run A: make signoff from an empty build folder at 839f8f6
=========================================================

Run A is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone at commit
839f8f6, with an empty build folder, the flow pinned to eleven cores and
its sessions at four threads. It is the first run from an empty folder
with everything that P15, E2 and E3 added: the trunk balance on the
extraction, three ECO rounds, two shift-mode hold rounds, the leaf splits
and the useful skew, and from commit 5d46d8b the platform's Liberty in
every flow stage and sign-off's capacitance scale on each corner's copy
of every extraction.

An earlier start at 5d46d8b stopped in the first ECO round::

    13_eco.tcl, 49 invalid command name "NULL"

The move of far clock registers had read an inverter's load through pin
X, which an inverter does not have. Commit 839f8f6 hangs a far register
only on a buffer's net, and run A started again from an empty folder.

The flow took 2 h 35 min, from synthesis to GDS: 27 minutes to global
route, 22 for the detailed route, 37 for the shift-mode hold round and
the first ECO round, and 70 for the two further ECO rounds and their
shift-mode hold rounds.

The flow's own readings
-----------------------

Slow corner, func mode. Up to the detailed route the parasitics are the
placement's or the guides' estimate. In the ECO rounds "before" is the
extraction of the round before and "after" the round's own estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold WNS
     - Notes
   * - repair on placement
     - -0.705 to -0.130 ns
     - -13.98 to -0.16 ns
     - 0.030 ns
     -
   * - clock tree
     - -0.503 ns
     -
     - -0.941 ns
     - clk_cmp 2.204 to 2.415 ns, clk_cap spread 0.673 ns (estimate)
   * - global route, repair on the guides
     - -1.860 to -0.414 ns
     - -56.36 to -8.70 ns
     - -0.020 ns
     - 0 overflow; Metal2 52.4%, Metal3 54.3%, Metal4 20.6%, Metal5 26.0%; 8,817,940 um
   * - detailed route
     -
     -
     -
     - 0 violations
   * - first ECO round
     - -0.558 to -0.190 ns
     - -8.79 to -0.93 ns
     - 0.030 ns
     - trunk groups 2.265 to 2.864 ns, then 2.751 to 2.878 ns; 11 leaves split; 583 nets buffered at their drivers; 3,588 nets rerouted
   * - second ECO round
     - -0.960 to -0.209 ns
     - -11.27 to -0.21 ns
     - -0.441 to 0.031 ns
     - 31 leaves delayed with 50 buffers; 602 nets rerouted
   * - third ECO round
     - -0.830 to -0.220 ns
     - -4.61 to -0.22 ns
     - 0.030 ns
     - 10 leaves delayed with 20 buffers; 205 nets rerouted
   * - third round's extraction
     - -0.431 ns
     - -1.82 ns
     -
     - read by a probe session on the flow's extraction

The shift-mode hold rounds took shift hold from -0.100, -0.137 and 0.019
ns to 0.100 ns.

What run A showed
-----------------

Every ECO round's estimate after its repair read about -0.2 ns, and the
extraction of its routes read 0.43 to 0.96 ns worse. The second round's
worst path on its own extraction ran through a buffer that the round had
put in, ``fanout48933`` (buf_1), driving eight loads through 0.246 pF at
a 1.558 ns transition, 1.24 ns of the path; the round had read that net
from the cells' places. Each round thus repairs what the round before
left and leaves nets of its own.

After the third round the worst path, at ``u_cmp.gd_n_q[37]``, is a chain
of about 30 nand3_1 through a 40-bit addition, with the launch clock
0.36 ns later than the capture clock. Probe S3 (``adder_mapping.rst``)
maps those additions apart, and run B takes it from an empty folder.

Sign-off
--------

The sign-off took 58 minutes for the signoff command, most of it in drc,
and 12 for the own checks::

    signoff: SIGNOFF FAIL parsley_uba (not signed off): 27 passed; failed: clocks, rebuilt, record; open: slack; not applicable: frozen, levels, faults
    fail setup/func/slow_1p08V_125C: -0.43095 ns (at least 0), u_cmp.weighted_carry_q[2]$_DFF_P_/Q to u_cmp.gd_n_q[37]$_DFF_P_/D; 28 of 25715 endpoints miss, by 1.817 ns in all
    fail slew/func/typ_1p20V_25C: 263.04 ps (at most 150), u_cmp.g_lane[0].u_lane.base_q[28]$_DFF_PN0_/CLK; 4 of 12642 pins over
    fail pending/*: nothing fails under the pending row parsley_uba:record: remove the row
    signoff: own: occ_routed FAIL 68 s
    signoff: own: clock_tree open (pending) 105 s

Sign-off read the same setup figure as the flow's probe session on the
third round's extraction, so the flow's timer now agrees with sign-off's
where X1 found them 0.24 ns apart. Hold is met in every mode at every
corner (worst 0.025 ns, shift mode at the fast corner), and no pin is over
a slew, load or fanout limit. rebuilt failed against E2's committed views.
record failed only because its pending row had nothing left under it: the
figures on file were P15's, and this run's ``--record`` renewed them.

occ_routed failed because Icarus rejected the cut's SDF: the platform's
Liberty joins COND terms with a single ``&``. Commit 3ddeaca writes them
as ``&&``, and on run A's final database the routed pulse simulation then
passed at both corners and its bad inputs failed as they should.

The clock tree check on the extraction::

    func     slow_1p08V_125C  clk_cmp   11246      3.684    1.106    0.131  FAIL
    func     slow_1p08V_125C  clk_cap    1245      2.540    0.719    0.139  FAIL
    func     fast_1p32V_m40C  clk_cmp   11246      1.867    0.642    0.060  FAIL
    func     fast_1p32V_m40C  clk_cap    1245      1.239    0.417    0.046  PASS

clk_cmp's latest pin is ``u_bank0``'s A_CLK at 3.684 ns; its registers
alone lie between 2.578 and 3.474 ns. The lane cells outside their own
band were 44.3% at detailed placement, and 7.7% had a macro between them
and their bank's pins.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (sign-off)
     - E2
     - Run A
   * - Setup WNS, endpoints, TNS (slow corner)
     - -0.140 ns, 34, -2.10 ns
     - -0.431 ns, 28, -1.82 ns
   * - Hold
     - met
     - met, 0.025 ns
   * - Pins over slew / load / fanout
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - Clock pins over the clock-path slew limit (typical)
     - 0
     - 4, worst 263 ps
   * - clk_cmp insertion / skew, extracted, slow
     - 3.315 / 0.721 ns
     - 3.684 / 1.106 ns
   * - clk_cap skew, extracted, slow
     - 0.675 ns
     - 0.719 ns
   * - Power, static IR drop
     - 176.3 mW, 0.129%
     - 176.9 mW, 0.24% (2.88 mV on VDD)
   * - DRC, LVS, antennas, routing
     - pass
     - pass

X2: the ECO's changed nets from global routes (not kept)
--------------------------------------------------------

X2 repeated run A's third round on its ``eco_hold`` database with the
round's estimate taken from global routes (``estimate_parasitics
-global_routing`` before the extraction is read), so that a net which the
round changes would be estimated along a routed path round the banks.
The first try stopped in the first ``insert_buffer`` of the leaf delays::

    Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
    4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin

With the placer's grid built first (``check_placement``), the leaf splits,
the leaf delays and the driver buffers went in, and the slew repair
stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_109873_/Y' and net '_032270_' at grid (687600, 1227600): found route to 2 pins, expected 3

The routed database keeps the guides of the first global route, and the
ECO rounds changed the net since. A third try called ``global_route`` on
the routed design before the estimate: it printed no GRT line, the same
EST-0026 warnings about pins without a route came up, and the repair
stopped with the same RSZ-0074 on the same net. An estimate from global
routes thus needs guides that follow the ECO rounds' changes, which none
of the three tries gave.
