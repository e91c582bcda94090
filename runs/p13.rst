Trunk without the wider rule, centred leaf buffers and a driver-side ECO (P13, E1, P14)
======================================================================================

Run P13 is ``make signoff SIGNOFF_ARGS=--record`` at commit 9992e5e in a
fresh clone with a new, empty build folder, on 8 cores. Against P12 it
changes four things:

- clk_cmp's trunk keeps the default width and spacing, and the tree builder
  adds no rule either (``-apply_ndr none``);
- each leaf clock buffer that lies more than 50 um from the centroid of its
  sinks is moved to it (138 of 2,246 leaf buffers);
- the routed ECO estimates the nets that it changes from the placement
  instead of reading them with no wire, keeps 20% slew and load margins in
  repair_design, and buffers at its driver every net still over a limit;
- the timing models are written without the ports' driving cells.

The flow took 96 minutes from synthesis to GDS. Synthesis, placement and
the clock tree gave exactly P12's figures, and the global route ended with
no overflow (Metal2 53.7%, Metal3 54.4%, Metal4 20.8%, Metal5 25.7%). The
detailed route and the ECO's route ended with 0 violations.

What P13 showed
---------------

Setup got worse, and the trunk's branch nets still had no parasitics::

    fail setup/func/slow_1p08V_125C: -1.3188 ns (at least 0), u_cmp.g_lane[0].u_lane.base_q[7]$_DFF_PN0_/Q to u_cmp.acc0_q[37]$_DFF_PN0_/D; 93 of 25715 endpoints miss, by 50.69 ns in all
    fail slow_1p08V_125C: 8 of 122310 loaded nets have no or partial parasitics (unrouted or open?): clk_cmp_branch0, clk_cmp_branch1, clk_cmp_branch7, clk_cmp_branch2, clk_cmp_branch6 and 3 more
    error run: yosys exited with 1: .../layout/final.v:389722: ERROR: Cannot add cell `\clk_cmp_branch0' because a signal with the same name was already created

The branch nets were named like their buffers (net ``clk_cmp_branch5``
driven by instance ``clk_cmp_branch5``). In a SPEF, the node
``clk_cmp_branch5:144`` then reads as pin 144 of that instance, so the
timer dropped the branch nets' internal nodes, and Yosys refused the final
netlist. The wider rule was not the cause of the missing parasitics, only
of P12's open net. The same clash made sign-off's rtl, structure, equiv,
crossings, gatesim, power and ir checks stop with an error, since they all
read the final netlist. Commit 238dc38 names the branch nets
``clk_cmp_region0`` to ``clk_cmp_region7``; no other net of P13 shares an
instance's name.

The worst path starts at ``base_q[7]`` of lane 0 (0.27 pF at a 0.85 ns
transition) and runs through an xnor2_1 that drives 0.18 pF at a 2.31 ns
transition, 1.79 ns of the path::

     2  181.8306    2.3142    1.7891    5.6755 ^ _120716_/Y (sg13g2_xnor2_1)

The xnor2_1 sits at y 480 um and its load at y 638 um, on the other side
of an SRAM bank, and the route runs round the bank's end. The kit has
xnor2, xor2 and o21ai in one size only, and the ECO's setup repair only
sizes, so the net stayed. The ECO's own estimate after its repair was
-0.639 ns: once a net's load is sized, the timer reads that net from the
placement alone, which hides the detour.

The leaf buffers placed at their sinks cleared the clock-path slew almost
everywhere: 1 pin over at the typical corner (``bus_out[14]$_DFF_P_/CLK``,
169.25 ps against 150 ps) against 55 in P12. That flop hangs on a net of
clk_cap's tree that also drives five leaf buffers, 750 um from its driver,
which the leaf move leaves alone because the net is not a leaf.

E1: the ECO with a wider slew margin
------------------------------------

E1 runs P13's ECO and final stages again on P13's ``eco_shift.odb`` and
``route.spef`` with the repair_design slew margin raised from 20% to 50%
(buffer every net over 1.25 ns), and the signoff command's slack and
electrical checks on the result. repair_design found 396 slew violations
and inserted 121 buffers in 181 nets, but the xnor2_1's net was not among
them: its load had been sized first, so the timer read it short.

A second probe on the same database buffered at their drivers all 1,371
pins over 1.25 ns on the extraction, before any sizing: 389 buffers, none
left over, and the ECO's estimate moved from -1.196 to -0.487 ns. Commit
f2b0a43 puts this step ahead of the ECO's repair.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (slow corner, sign-off)
     - P12
     - P13
     - E1
   * - Guides after repair, WNS / TNS
     - -0.949 / -37.5 ns
     - -1.216 / -57.2 ns
     - as P13
   * - ECO input / ECO estimate after repair
     - -0.780 / -0.165 ns
     - -1.196 / -0.639 ns
     - -1.196 / -0.639 ns
   * - Setup WNS, endpoints, TNS
     - -0.790 ns, 65, -22.2 ns
     - -1.319 ns, 93, -50.7 ns
     - -1.282 ns, 82, -47.4 ns
   * - Hold WNS
     - met
     - 0.093 ns
     - 0.023 ns
   * - Pins over the slew / load limit
     - 70 / 24
     - 18 / 4
     - 10 / 0
   * - Open nets, nets without parasitics
     - 1, 8
     - 0, 8
     - not run
   * - Clock pins over the clock slew limit (typical)
     - 55
     - 1
     - not run

The P13 figures come from ``signoff run --only
routing,parasitics,slack,clocks,electrical`` on P13's build while its whole
sign-off ran, and the whole sign-off gave the same figures.

P13's verdict
-------------

The whole sign-off ended::

    SIGNOFF FAIL parsley_uba (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure, crossings, routing, power, ir; open: parasitics, slack, clocks, electrical, rebuilt; not applicable: frozen, levels, faults, record

drc passed (3 of 3 items, 4,251 s), as did lvs (13 of 13), antenna, grid,
macros, placement, sdc, exceptions, bench, mutants and coverage. routing
passed every item but the pending row ``parsley_uba:routing``, under which
nothing failed any more. Seven checks stopped on the final netlist's name
clash, and so did three of the project's own checks: the scan shift
simulation (Verilator: "Instance has the same name as variable"), the
routed controller simulation and the bus latency simulation (Icarus: "has
already been declared in this scope"). The clock tree check stopped on the
SPEF warnings of the same nets, and the standalone constraints, four-state
reset, RTL controller simulation and starting utilization passed. Its
``--record`` wrote ``runs/signoff.csv``, which is renewed again from P14.

P14
---

Run P14 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with a
new, empty build folder, started at commit 238dc38 (the branch nets named
``clk_cmp_region0`` to ``7``, and a 50% slew margin in the ECO's
repair_design). The clone was brought to f2b0a43 while the route stage ran,
before the ECO stage began, so the ECO ran with the driver-side buffers of
E1's second probe, and to bb3d870 (pending rows only) before the sign-off
began. No stage before the ECO reads the files that these commits change,
so every stage ran from bb3d870's inputs. Synthesis to the detailed route
gave P13's figures. The ECO read -1.196 ns, buffered 389 nets over 1.25 ns
at their drivers, and ended its own estimate at -0.794 ns; its route ended
with 0 violations.

With their parasitics in place, the trunk's branch nets carry 0.52 pF each
and take about 0.4 ns, where the tree stage had estimated them lighter.
The worst setup path is now clock skew more than logic::

     8  520.4328    0.0933    0.3966    0.9425 ^ clk_cmp_branch7/X (sg13g2_buf_16)
                    0.0321    0.0016    2.9573 ^ u_cmp.total_carry_q[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     8  515.1057    0.1641    0.4368    9.9589 ^ clk_cmp_branch6/X (sg13g2_buf_16)
                    0.0318    0.0011   11.0072 ^ u_cmp.gd_d_q[39]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                       -0.9610   slack (VIOLATED)

The launching register is clocked 0.65 ns after the capturing one. The
project's clock tree check on P14's database, with the sign-off tool's
extraction, gave:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock, slow corner
     - Insertion
     - Skew
     - Target
     - Tree stage estimate
   * - clk_cmp
     - 3.187 ns
     - 0.778 ns
     - 2.7 and 0.6 ns
     - 2.285 to 2.486 ns
   * - clk_cap
     - 2.500 ns
     - 0.609 ns
     - 2.7 and 0.6 ns
     - 1.863 to 2.404 ns

At the fast corner both clocks pass (clk_cmp 1.589 and 0.424 ns, clk_cap
1.222 and 0.361 ns). The trunk is balanced on the tree stage's estimate,
which reads its long branches about 0.7 ns light, so the next fix is to
balance the trunk's groups on the routed extraction in the ECO.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (slow corner, sign-off)
     - P12
     - P13
     - P14
   * - Setup WNS, endpoints, TNS
     - -0.790 ns, 65, -22.2 ns
     - -1.319 ns, 93, -50.7 ns
     - -0.961 ns, 56, -15.5 ns
   * - Pins over the slew / load limit
     - 70 / 24
     - 18 / 4
     - 0 / 1
   * - Open nets / nets without parasitics
     - 1 / 8
     - 0 / 8
     - 0 / 0
   * - Clock pins over the clock slew limit (typical)
     - 55
     - 1
     - 1
   * - clk_cmp insertion / skew, extracted
     - not run
     - not run (SPEF warnings)
     - 3.187 / 0.778 ns

P14's verdict
-------------

The whole sign-off ended::

    SIGNOFF OPEN parsley_uba (not signed off): 26 passed; open: slack, clocks, electrical, rebuilt; not applicable: frozen, levels, faults, record

drc passed (0 markers, 4,620 s), and so did lvs, routing, parasitics,
antenna, gatesim (24 of 24), equiv, rtl, structure, crossings, power
(175.4 mW, of which 100.8 mW in the clock network; P11 133.2 mW) and ir
(0.130%, 1.56 mV). rebuilt was open because P14's clone still held older
views; the views were committed from P14's ``make handoff`` afterwards
(commit 3258063). The own checks gave::

    signoff: own: scan_shift pass 109 s
    signoff: own: fourstate pass 1 s
    signoff: own: occ_pulses pass 1 s
    signoff: own: occ_routed pass 84 s
    signoff: own: occ_routed_cases pass 86 s
    signoff: own: clock_tree open (pending) 148 s
    signoff: own: bus_latency pass 94 s
    signoff: own: standalone_sdc pass 271 s
    signoff: own: utilization pass 95 s
    signoff: command and own checks give no failure outside pending

Still open after P14, in the order of the next work:

- clk_cmp's trunk, balanced on the estimate, is 0.7 ns slower on the
  extraction and leaves 0.78 ns of skew, which sets the worst setup paths.
- Lane cells on both sides of an SRAM bank (46.0% outside their band)
  send nets round the bank's end; the driver-side buffers now carry them.
- ``bus_out[14]$_DFF_P_`` is 750 um from its clock driver (167 ps of
  clock slew at the typical corner) and drives its output pin through
  303.8 fF. The driver-side buffering skips nets that reach a port.
- The clock network draws 100.8 of the 175.4 mW, against 133.2 mW in all
  for P11, which had no designed trunk. This was read from the report and
  not examined further.

Release run
-----------

``signoff run signoff/parsley_uba.toml --release`` on P14's build, with
the views committed from it, ended at commit d5b7a2d in::

    SIGNOFF FAIL parsley_uba (not signed off): 28 passed; failed: slack, clocks, electrical; not applicable: frozen, levels, faults

rebuilt passed (13 of 13) and record passed. A first release run at commit
3258063 failed record as well, because ``runs/signoff.csv`` there still held
P11's figures, and an earlier start of it was stopped by the kernel's
out-of-memory killer while two sign-offs and CI ran side by side.
