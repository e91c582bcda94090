Trunk balance on the extraction, a second ECO round and useful skew (P15, T1, S1, E2, E3, X1)
=============================================================================================

What P14 left
-------------

P14's worst setup path ran between two of clk_cmp's trunk groups whose
clocks arrived 0.65 ns apart. A session on P14's final database with
sign-off's slow-corner extraction read the latest register of each of the
64 groups from 2.445 to 3.187 ns, while the tree stage had balanced them
from 2.285 to 2.486 ns on the placement's estimate. The estimate read the
branch nets light: the tree stage put up to four delay buffers in front of
the taps of groups whose branch net is long on the extraction, such as
group 57 (branch 7, latest register 3.187 ns). Inside a group the spread
was 0.01 to 0.03 ns in most groups and up to 0.28 ns in seven, where a
leaf's registers lie on both sides of a bank.

Each group's delay buffers sit beside its tap on short nets, and the first
one is the branch net's load, so the ECO can take delay out of a group or
put it in without touching a branch net, which keeps its extracted wire.
Commit 3579cbb adds that balance to the first ECO round
(``balance_trunk_routed`` in ``flow/lib/eco.tcl``), on the groups' mean
arrival. Balancing on the latest register instead was tried first on P14's
first-round database: one late leaf then set its whole group early, and the
worst path (into that group from a raised one) lost 0.37 ns. The same
commit hangs a register that sits over 200 um from its clock driver, on a
net that also drives buffers, on the nearest of those buffers (this moved
``bus_out[14]``'s flop from 744 um to 42 um from its driver), and adds a
second ECO round (``extract_eco``, ``eco2``) that repairs again on the
extraction of the first round's routes.

P15
---

P15 is ``make signoff SIGNOFF_ARGS=--record`` at commit 3579cbb in a fresh
clone whose build folder is a copy of P14's. Make ran the stages whose
inputs changed: the extraction (its script changed), the shift-mode hold
repair (the new extraction's file differs in its header), both ECO rounds,
fill, GDS, the hand-off views and the sign-off. Every stage up to the
detailed route is P14's. The flow part took 56 minutes and the sign-off 78.

The first round's balance, on the flow's extraction of P14's routes::

    eco: clk_cmp groups' mean arrivals 2.368 to 2.962 ns, target 2.782 ns
    eco: clk_cmp 10 trunk buffers taken out
    eco: clk_cmp 112 delay buffers put in after early taps
    eco: clk_cmp groups' mean arrivals after balancing 2.721 to 2.865 ns
    eco: bus_out\[14\]$_DFF_P_ moved from clkbuf_5_10_0_clk_cap_root (744 um) to clkbuf_leaf_158_clk_cap_root (42 um)

On the same database the ECO's estimate after repair went from -0.794 ns
(P14) to -0.425 ns. The second round read -0.513 ns on the first round's
extraction and repaired to an estimate of -0.436 ns.

Sign-off::

    signoff: SIGNOFF FAIL parsley_uba (not signed off): 26 passed; failed: rebuilt; open: slack, clocks, electrical
    fail setup/func/slow_1p08V_125C -0.55332 ns (at least 0), u_cmp.weighted_save_i[3]$_DFF_P_/Q to u_cmp.gd_n_i[39]$_DFF_P_/D; 44 of 25715 endpoints miss, by 8.721 ns in all
    fail output_hold/shift/fast_1p32V_m40C -0.070434 ns (at least 0), cfg_h_rdata[8]$_DFFE_PP_/Q to hrdata[8]; 5 of 150 endpoints miss, by 0.2733 ns in all
    fail slew/func/typ_1p20V_25C 154.65 ps (at most 150), bank_dout[85]$_DFF_P_/CLK; 3 of 12642 pins over
    fail fanout/func/slow_1p08V_125C 1 pins over; worst clkbuf_leaf_158_clk_cap_root/X 9 (at most 8)

rebuilt failed because the committed views were P14's. The clock tree
check on the extraction::

    func     slow_1p08V_125C  clk_cmp   11246      2.998    0.420    0.113  FAIL
    func     slow_1p08V_125C  clk_cap    1245      2.489    0.594    0.116  PASS
    func     fast_1p32V_m40C  clk_cmp   11246      1.496    0.214    0.049  PASS
    func     fast_1p32V_m40C  clk_cap    1245      1.216    0.355    0.051  PASS

What P15 showed
---------------

- The worst setup paths are no longer skew. They end at the top bits of
  40-bit additions (``gd_n_i``, ``gd_d_q``, ``acc0_q``, ``acc1_q``,
  ``base_q`` of lane 0), through about 40 gates, most of them nand3_1, of
  which the kit has one size. Launch and capture clocks lie within 0.03 ns.
- The paths that start at those registers have slack: 1.1 to 7.1 ns at the
  registers of the worst leaves.
- The new shift-mode output hold miss at ``hrdata[8]`` comes from the ECO
  rounds, which repair hold in func mode alone after the shift-mode hold
  repair.
- The three clock pins over the slew limit hang on one leaf,
  ``clkbuf_5_4_0_clk_cmp_group57``, which drives 207 fF to registers 160 um
  away beside a bank.
- The fanout miss is the move of ``bus_out[14]``'s flop onto a leaf that
  already had eight loads.
- The first round rerouted 8,635 nets, since its legalization moved
  unchanged cells. Among them were clk_cmp's branch nets, and their
  antenna diodes took ``clk_cmp_branch3`` to ten loads in the timer's
  count (sign-off's fanout count did not include them).

T1: a third trunk level (not kept)
----------------------------------

The tree stage alone, run on P14's detailed placement with clk_cmp's
trunk at 8 x 8 x 8 parts (512 taps of about 22 registers) in place of
8 x 8, gave on the placement's estimate::

    clock: clk_cmp  11240 registers, insertion 2.207 to 2.356 ns, mean 2.266, spread 0.149 ns
    clock: clk_cmp  8 to 11 buffer levels below the mux

against P14's 2.285 to 2.486 ns, mean 2.404, and 10 to 13 levels. The
branch points put every part's buffer where the wires of a level are
equal, so the third level's wires stay long (up to 1,676 um a part), and
the 0.13 ns it saves on the estimate did not justify a run from the tree
stage. The code was not committed.

S1: why the 40-bit additions are ripple chains
----------------------------------------------

Synthesis maps every adder through a Han-Carlson carry network, then ABC
maps the whole flattened design for a 5.5 ns target. A small case, a
registered 40-bit addition with and without a registered 32 x 32
multiplication beside it, mapped with the flow's ABC script, gave for the
sum's top bit (slow corner, no wires):

.. list-table::
   :header-rows: 1

   * - Case
     - Top bit
     - Area
   * - Addition alone, target 5.5 ns
     - 4.99 ns
     - 4,393 um2
   * - Addition alone, target 1.0 ns
     - 3.40 ns
     - 4,650 um2
   * - Addition beside the multiplication, target 5.5 or 3.0 ns
     - 6.32 ns
     - 74,721 um2
   * - The same with area recovery off (``map -r``)
     - 5.41 ns
     - 147,882 um2

ABC cannot meet the target on the whole design, and then takes its slowest
path as the required time of every output, so an addition that could map
at 3.4 ns is recovered for area up to that time. In the block the slowest
ABC path is 5.89 ns in the measurement unit, and after placement the
additions' paths take about 8.4 ns. Mapping the compute core apart from
the measurement unit would give its additions their own required time;
that is a synthesis change and a run from synthesis, which this session
did not make.

S2: mapping each module apart (not kept)
----------------------------------------

A probe of the synthesis script mapped the design with ABC module by
module, before flattening, in place of the flattened whole, so that each
module's paths take its own slowest path as their required time. Timed
without wires at the slow corner against the flow's own synthesis (P14's
``synth.v``):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Flattened (flow)
     - Module by module
   * - ``u_cmp.gd_n_i[39]``
     - 5.730 ns
     - 5.500 ns
   * - ``u_cmp.gd_d_q[39]``
     - 5.507 ns
     - 5.201 ns
   * - ``u_cmp.g_lane[0].u_lane.base_q[39]``
     - 5.747 ns
     - 5.376 ns
   * - ``u_cmp.g_lane[1].u_lane.base_i[35]``
     - 5.484 ns
     - 4.907 ns

Cells went from 106,100 to 108,589 and area by 1.3%. The compute core's
own slowest path is still about 5.5 ns, so its additions gain 0.2 to 0.6
ns, not the 2.3 ns that a mapping of their own would give (S1). The probe
renamed no flops the flow's way in two units, so it was not placed.

E2: useful skew, leaf splits and a shift-mode hold round
---------------------------------------------------------

Commit a2d8c82 adds to the second ECO round:

- ``split_clock_leaves``: a leaf clock net over 150 fF or 8 loads gives
  the half of its registers further from the driver a buffer at their own
  centroid;
- ``skew_late_leaves``: a leaf of clk_cmp whose registers miss setup gets
  delay buffers after its driver, no more than the worst miss and 0.05 ns,
  no more than the least slack of the paths from its registers less
  0.05 ns, and no more than 0.25 ns after the tree's latest register;
- a stage ``eco_hold`` after it, which repairs shift-mode hold on the second
  round's extraction and routes its changes;
- legalization with the unchanged cells held, in every ECO round, and a
  register moves only onto a clock buffer under the fanout limit.

On P15's first-round database the second round split 8 leaves and delayed
22 leaves with 41 buffers, and clk_cmp's worst setup before repair went
from -0.513 to -0.148 ns.

E2 runs the second round, ``eco_hold``, fill, GDS, the hand-off views and
the whole sign-off of commit a2d8c82 on P15's first-round database (its
``eco.odb`` and ``eco.spef``), by the stage scripts in order rather than by
make, since make would also rerun the first round with the new code.

The flow part took 46 minutes (second round 23, shift-mode hold round 21)
beside CI and the other runs, and the sign-off 76. The second round::

    eco: 8 leaf clock nets split
    eco: 22 leaf clock nets delayed with 41 buffers
    eco: legalized with 123987 cells held
    eco: after repair
    worst slack max -0.086
    eco: 430 nets rerouted

and the shift-mode hold round read -0.287 ns of shift hold before its
repair and 0.100 ns after it.

Sign-off::

    signoff: SIGNOFF FAIL parsley_uba (not signed off): 26 passed; failed: clocks, electrical, rebuilt, record; open: slack
    fail setup/func/slow_1p08V_125C -0.14046 ns (at least 0), u_cmp.a_src_pipe[22]$_DFF_PN0_/Q to u_cmp.g_lane[1].u_lane.sum_a[14]$_DFF_P_/D; 34 of 25715 endpoints miss, by 2.097 ns in all
    fail pending/* nothing fails under the pending row parsley_uba:clocks: remove the row
    fail pending/* nothing fails under the pending row parsley_uba:electrical: remove the row
    fail setup_slack_ns -0.14046, recorded as -0.96095 (within 0.174)

Clocks and electrical failed only because their pending rows had nothing
left under them: every clock pin is within the clock-path slew limit and
no pin is over a slew, load or fanout limit. Hold is met in every mode at
every corner. rebuilt failed against P14's committed views and record
against P14's figures in the clone. With E2's views committed,
``signoff run --only rebuilt`` on E2's build passed 13 of 13. The clock
tree check::

    func     slow_1p08V_125C  clk_cmp   11246      3.315    0.721    0.070  FAIL
    func     slow_1p08V_125C  clk_cap    1245      2.571    0.675    0.116  FAIL
    func     fast_1p32V_m40C  clk_cmp   11246      1.632    0.341    0.030  PASS
    func     fast_1p32V_m40C  clk_cap    1245      1.241    0.378    0.051  PASS

The delayed leaves took clk_cmp's insertion from 2.998 to 3.315 ns and its
skew from 0.420 to 0.721 ns: the bound was set on the flow's extraction,
and sign-off's reads the delayed leaves later. The split of clk_cap's
leaf ``clkbuf_leaf_158`` put ``bus_out[10]``'s flop a stage later and took
clk_cap's skew from 0.594 to 0.675 ns. Useful skew was taken before the
skew target here; a tighter bound gives back setup slack.

E3: a third round (not finished)
--------------------------------

Commit e24460d runs the further ECO round and the shift-mode hold round a
second time (``eco3``, ``eco_hold3``) and bounds a delayed leaf at 0.45 ns
after the clk_cmp tree's mean arrival. E3 runs them on E2's ``eco_hold``
database. Its third round read -0.132 ns on E2's routes and repaired to an
estimate of -0.058 ns; its shift-mode hold round read 0.046 ns before
repair. The third round's database was written as ``hclk.odb``, with its
buffers named after hclk, because the constraints' loop variables set
``to`` at the top level; commit 208c615 renames the stage variables, and
E3's later stages ran at that commit. E3's sign-off was cut off by the end
of its session before it wrote a verdict, after its timing reports were
written. They read:

- setup: -0.1403 ns in func and capture at the slow corner, from
  ``u_cmp.a_src_pipe[22]`` to ``u_cmp.g_lane[1].u_lane.sum_a[14]``, the
  same path and figure as E2;
- hold: met in every mode, worst 0.0964 ns at the fast corner;
- shift mode: setup and hold met.

So the third round, whose own estimate was -0.058 ns at ``gd_n_i[39]``
and lane 0's ``base_q[37]``, gained nothing that sign-off saw. The probe
X1 below found why.

X1: why the flow's timer read better than sign-off
--------------------------------------------------

X1 timed E3's final database in OpenROAD three ways, at the slow corner in
func mode, and read the path from ``u_cmp.a_src_pipe[21]`` to lane 1's
``sum_a[14]``:

.. list-table::
   :header-rows: 1

   * - Liberty of the standard cells, parasitics
     - Path slack
     - WNS
   * - the kit's (0.1.4), the flow's extraction (the ECO rounds' reading)
     - +0.0785 ns
     - -0.061 ns
   * - the kit's, sign-off's SPEF
     - -0.3776 ns
     - -0.378 ns (TNS -20.47 ns)
   * - the flow platform's (0.1.3), sign-off's SPEF
     - -0.1328 ns
     - -0.1403 ns, as sign-off

Two differences account for it. Sign-off extracts with the same rules as
the flow but writes each corner's SPEF with its capacitance unit scaled:
``*C_UNIT 1.12 PF`` at the slow corner, 1 at the typical and 0.88 at the
fast one. And it times the standard cells with the flow platform's
Liberty, revision 0.1.3, where the flow read the kit's 0.1.4, whose stages
read 2 to 7% slower on this path. With both, the flow's timer gives
sign-off's figure. The probe's script was not committed; its tables
above are its whole output that this record uses.

The path carries weak drivers on long nets, which the ECO rounds never
repaired since they read the path as passing: a buf_1 (``place34745``)
driving 166 fF with a 1.05 ns slew, which costs 0.574 ns of setup time at
``sum_a[14]``, a nand2_1 on 124 fF, an and3_1 on 103 fF and a nand4_1 on
51 fF, at slews near 0.9 ns.

Commit 5d46d8b times every flow stage and the hand-off views with the
platform's Liberty and writes each corner's copy of every extraction with
sign-off's scale, which the ECO rounds read. Run A takes it from an empty
build folder.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (slow corner, sign-off)
     - P14
     - P15
     - E2
   * - Setup WNS, endpoints, TNS
     - -0.961 ns, 56, -15.45 ns
     - -0.553 ns, 44, -8.72 ns
     - -0.140 ns, 34, -2.10 ns
   * - Hold
     - met, 0.006 ns
     - -0.070 ns (shift, fast, output hold)
     - met
   * - Pins over slew / load / fanout
     - 0 / 1 / 0
     - 0 / 0 / 1
     - 0 / 0 / 0
   * - Clock pins over the clock-path slew limit (typical)
     - 1
     - 3
     - 0
   * - clk_cmp insertion / skew, extracted
     - 3.187 / 0.778 ns
     - 2.998 / 0.420 ns
     - 3.315 / 0.721 ns
   * - clk_cap insertion / skew, extracted
     - 2.500 / 0.609 ns
     - 2.489 / 0.594 ns
     - 2.571 / 0.675 ns
   * - Power (typical, workload) / IR drop
     - 175.4 mW / 0.130%
     - 175.9 mW / 0.129%
     - 176.3 mW / 0.129%
   * - DRC, LVS, routing, antennas
     - pass
     - pass
     - pass
