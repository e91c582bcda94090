First full runs (P9 and P10)
============================

P9 is the first run through every stage to GDS and the whole sign-off:
``make signoff`` on the flow of commit ff6f126 (RTL, synthesis and every
stage to detailed route) with the extraction and ECO stages of commit
0e0c693, in a build folder whose earlier stages had been made from the same
files. P10 is the same flow at commit d81210d, after RTL freeze (2f8f8e6),
with register names kept through synthesis and the ECO repairing slew and
load. Neither run was made from an empty build folder.

How the trees and the route came about
--------------------------------------

Three placements led to P9. P7 fixed the clock controllers beside their
pins (the first tree had spent 2.3 ns of clk_cmp's insertion in a gate by
the south test pins and a mux in the middle of the core). The signoff
structure check on P7 found one scan flop with an open scan input: repair
had resized it before stitching, and the stitcher picked flops by the
swapped master's name. P8 stitched by the scan pin and was routed as a
trial of the back-end stages. At P8's global route the clk_cmp branches
arrived 1.5 ns apart::

    worst slack max -1.943
    worst slack min -1.030
    tns max -411.357

The tree had been built for Metal5 wires and the router laid its trunks on
Metal3 and Metal4, with twice the capacitance per um. P9 estimates and
routes the trees on Metal4 and Metal5 alone, gives each controller's mux a
root buffer, spaces trunk repeaters up to 1,000 um apart and buffers every
branch point. Its post-tree setup repair without rebuffering removed chains
of up to 33 buffers that an earlier repair had strung on single paths
(-2.003 ns at global route before, -1.262 ns after).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Stage (P9, slow corner)
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - after repair, placement wires
     - -0.288 ns
     - -2.1 ns
     - +0.031 ns
   * - global route
     - -1.262 ns
     - -367.0 ns
     - -0.437 ns
   * - routed, extracted, before the ECO
     - -2.292 ns
     - -47.0 ns
     - -0.447 ns
   * - sign-off, func
     - -1.567 ns
     - -25.1 ns
     - +0.067 ns

Global route had no overflow (Metal2 52.5%, Metal3 53.6%, Metal4 20.2%,
Metal5 23.1% of the derated tracks). Detailed route ended with 0 violations
and 22 nets over the antenna ratio, which the ECO's antenna repair cleared.

P9's sign-off
-------------

``signoff run signoff/parsley_uba.toml`` took 62 minutes, an hour of it in
drc. The verdict::

    SIGNOFF FAIL parsley_uba (not signed off): 25 passed; failed: rtl, slack,
    clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - P9 result
   * - slack
     - Setup -1.567 ns in func and capture at the slow corner (56 endpoints,
       -25.1 ns in all), led by a lane's ``s3_a_sel`` through an
       ``sg13g2_a22oi_1`` that drives 298 fF with a 3.8 ns slew. Hold
       -0.001 ns at an SRAM address pin at the fast corner, and in shift
       mode -0.100 ns (8 endpoints) on a clk_cap to clk_cmp path that
       scan_clk times as one clock, and -0.069 ns at two ``hrdata`` outputs.
   * - electrical
     - 396 pins over the slew limit and 68 over the load limit at the slow
       corner, SRAM input pins among them (``u_bank0`` ``A_WEN`` 1.55 ns
       against 0.476 ns at the typical corner); ``clk_cmp`` and
       ``clk_cap`` meet the controllers with no buffer between.
   * - clocks
     - Each controller's four flops hang on the clock port with no tree
       between; one register clock pin at 181 ps against 150 ps at the
       typical corner; port skew of scan_clk in shift 1.232 ns against
       1.2 ns.
   * - rtl
     - 1,004 registers, 2 outputs and 3 SRAM inputs differ from the RTL,
       with 690 RTL registers unpaired: synthesis widened two register
       arrays and merged flops with equal inputs. Equivalence with the
       synthesized netlist passed.
   * - record
     - ``runs/signoff.csv`` did not exist.
   * - passed
     - lock, design, size, bench, structure, placement, antenna, grid,
       equiv, crossings, coverage, parasitics, corners, power (131.2 mW),
       constrained, exceptions, sdc, routing (0 violations), macros,
       gatesim, lvs, ir (0.138%, 1.65 mV), mutants, drc (0 markers), goals

P10
---

P10 rebuilt everything from synthesis at commit d81210d: the RTL of the
freeze, register arrays mapped before Yosys widens them, flops kept apart
until mapping, and an ECO that buffers each controller's four flops, repairs
slew and load, then setup and hold, and repairs antennas after its reroute.
It has 12,634 scan flops and a core of 2,637.12 x 1,636.74 um at 52.1%
starting utilization.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Stage (P10, slow corner)
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - after repair, placement wires
     - -0.172 ns
     - -0.4 ns
     - +0.030 ns
   * - global route
     - -1.972 ns
     - -395.9 ns
     - -0.160 ns
   * - routed, extracted, before the ECO
     - -3.013 ns
     - -164.4 ns
     - -0.328 ns
   * - sign-off, func
     - -2.118 ns
     - -64.3 ns
     - met

Global route had no overflow, detailed route 0 violations and 12 nets over
the antenna ratio, and the ECO's reroute 0 violations and no antenna
violation after three rounds of antenna repair. The estimated tree
(placement wires, no derate) reached clk_cmp's registers in 2.330 to
2.592 ns and clk_cap's in 1.741 to 2.222 ns.

The sign-off of P10 (``scripts/signoff.sh`` with ``--record``) gave::

    FAIL  electrical   10 of 28 items passed
        fail slew/func/slow_1p08V_125C: 394 pins over; worst _106184_/A 4.618 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 60 pins over; worst bank_dout[78]$_DFF_P_/Q 420.7 fF (at most 300)
    FAIL  slack        50 of 57 items passed
        fail setup/func/slow_1p08V_125C: -2.118 ns (at least 0), u_cmp.g_lane[0].u_lane.base_q[6]$_DFF_PN0_/Q
             to u_cmp.g_lane[0].u_lane.base_q[19]$_DFF_PN0_/D; 164 of 25714 endpoints miss, by 64.28 ns in all
        fail hold/shift/fast_1p32V_m40C: -0.10928 ns (at least 0), cfg_f_addr[2]$_DFFE_PP_/Q to u_pre.u_macro/A_ADDR[2]
        fail output_hold/shift/fast_1p32V_m40C: -0.16015 ns (at least 0), reg_f_addr[5]$_DFFE_PP_/Q to scan_out[2]
    FAIL  clocks       26 of 27 items passed
        fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.36 ns (at most 1.2), cfg_h_rdata[15]$_DFFE_PP_/CLK at 1.975, mean 3.335

rtl now passes (7 of 7 items: every output, register, clock, reset and
SRAM input of the final netlist proved equal to the RTL), as do lvs, ir and
gatesim (24 of 24). The controllers' flops now hang on a clock buffer and the clock-pin slew
is within 150 ps, so clocks keeps only the shift-mode port skew of the
hclk tree's port registers against the other trees'. Setup is worse than
P9's: the ECO's repair_design left 394 slew misses, and the worst paths run
through cells that drive long wires with 4 to 5 ns slews, which sizing alone
does not mend. Hold misses remain in shift mode only, which the ECO does
not time.

P10's whole sign-off took 70 minutes (drc 4,182 s with the extra rules)
and ended::

    SIGNOFF FAIL parsley_uba (not signed off): 26 passed; failed: slack, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

drc had 0 markers. Its ``--record`` wrote ``runs/signoff.csv``. The power
was 133.2 mW and the static drop 0.192% (2.31 mV). Logic cells were 90,902
(106,093 in all), with 12,642 registers, and the cell area was
1,824,005 um2 against a core of 4,316,280 um2 (57.5% with the SRAMs).
The own checks after the command passed (scan shift on all 16 chains of the
final netlist, four-state reset, controller pulses, bus latency on the final
netlist, starting utilization) except the clock tree check, whose row is in
``signoff/pending``: clk_cmp reached 3.344 ns of insertion and 0.779 ns of
skew at the slow corner on the extracted routes, clk_cap 2.376 and
0.578 ns. Slack by mode and corner:

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - slow_1p08V_125C
     - -2.118 ns
     - +0.096 ns
   * - func
     - typ_1p20V_25C
     - +2.100 ns
     - +0.053 ns
   * - func
     - fast_1p32V_m40C
     - +4.339 ns
     - +0.013 ns
   * - capture
     - slow_1p08V_125C
     - -2.118 ns
     - +0.096 ns
   * - capture
     - typ_1p20V_25C
     - +2.100 ns
     - +0.053 ns
   * - capture
     - fast_1p32V_m40C
     - +4.339 ns
     - +0.013 ns
   * - shift
     - slow_1p08V_125C
     - +7.472 ns
     - -0.101 ns
   * - shift
     - typ_1p20V_25C
     - +7.839 ns
     - -0.103 ns
   * - shift
     - fast_1p32V_m40C
     - +8.052 ns
     - -0.160 ns

Not done in either run: the ECO in shift mode, a repair of the slew misses
by buffering on the routed design, and the fix of the shift-mode port skew.

R1: the first release run, from an empty build folder
-----------------------------------------------------

R1 ran ``make signoff`` in a fresh clone of commit eb9ebf2, whose build
folder was a link to a new, empty folder, so that every stage from
synthesis to GDS was built from the committed files. The flow took 74
minutes (synthesis 12:03, GDS 13:17 on 2026-12-24, eight cores), and the
sign-off 55 minutes (drc 3,307 s with the extra rules). It ended::

    SIGNOFF OPEN parsley_uba (not signed off): 27 passed; open: slack, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults (exit 0)
    signoff: own: scan_shift pass 94 s
    signoff: own: fourstate pass 0 s
    signoff: own: occ_pulses pass 1 s
    signoff: own: clock_tree open (pending) 105 s
    signoff: own: bus_latency pass 65 s
    signoff: own: utilization pass 5 s
    signoff: command and own checks give no failure outside pending

Every figure equals P10's (same RTL and flow; the later commits changed
records only): setup -2.118 ns at the slow corner in func and capture, hold
-0.160 ns in shift mode at the fast corner, port skew 1.36 ns, drc 0
markers, 90,902 logic cells, 133.2 mW, static drop 0.192% (2.31 mV). Its
failures are the rows of ``signoff/pending``, which now read OPEN.
