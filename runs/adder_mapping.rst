Mapping the accumulations apart (S3)
====================================

From P15 on, the worst setup paths of every sign-off end at the top bits
of the compute core's 40-bit accumulations (``gd_n_i[39]``,
``gd_d_q[39]``, lane 0's ``base_q[39]``, lane 1's ``sum_a[14]``). Probe S1
in the record of P15 found that ABC, which misses its 5.5 ns target on the
whole design, recovers area on every path up to its slowest one. S3 found
a second cause: the generic ABC pass in synthesis's fine step has already
turned the Han-Carlson prefix networks back into chains (71 AIG levels in
the probed cone) before the cell mapping sees them, so a tighter target on
those cones alone gains nothing. After balancing (``&if -g``) the cone has
34 levels.

Commit 5d52444 maps the logic in front of the registers that
``adder_registers`` in ``flow/config.tcl`` names (``gd_n_*``, ``gd_d_*``,
``acc0_*``, ``acc1_*`` and the lanes' ``base_*``, ``sum_*`` and ``diff_*``)
first, with a balancing script at 3.5 ns, and the rest as before. Each
name must match a register, so synthesis stops if the RTL renames one.

Measurements
------------

Arrival in ns at the slow corner in func mode, with the platform's
Liberty, the flow's func constraints, ideal clocks and no wires. "Flow"
rows are whole synthesis runs on cores 0 to 3; the other rows ran only
the final mapping from a saved copy of the design.

.. list-table::
   :header-rows: 1

   * - Variant
     - gd_n_i[39]
     - gd_d_q[39]
     - lane 0 base_q[39]
     - lane 1 sum_a[14]
     - acc1_i worst
     - Cells
     - Area (um2)
   * - flow before (main at 839f8f6)
     - 5.698
     - 5.462
     - 5.688
     - 4.319
     - 6.029
     - 106,125
     - 2,096,596
   * - flow, commit 5d52444
     - 3.538
     - 3.609
     - 3.671
     - 3.653
     - 3.807
     - 108,399
     - 2,112,044
   * - additions first, the flow's script at 3.5 ns
     - 5.741
     - 5.500
     - 5.869
     - 4.220
     - not read
     - 106,698
     - 2,097,174
   * - compute core without the measurement unit first, 5.5 ns
     - 5.904
     - 5.588
     - 5.954
     - 4.220
     - not read
     - 106,448
     - 2,098,810
   * - compute core first, balanced, 3.5 ns
     - 3.510
     - 3.677
     - 3.828
     - 3.848
     - not read
     - 118,375
     - 2,184,590

Balancing the whole compute core gave the same endpoints for 3.4% more
area than the commit. Dropping the generic ABC pass helped every addition
but kept six measurement-unit flops that the pass proves constant, so the
flop list no longer matched. With the commit, the flop list (12,642
names) is the same as before, and clk_cmp endpoints within 2.8 ns of
slack went from 515 to 374. The worst clk_cmp logic paths are now the
measurement unit's multipliers at 6.44 to 6.46 ns, and the worst clk_cmp
path stays the SRAM read from ``u_buf0`` at 6.884 ns, which mapping does
not touch.

The netlist-against-RTL check (``signoff run --only rtl`` on a floorplan
of the new netlist) passed 7 of 7 in 504 s. 428 of its 40,011 compare
points rest on random simulation, the same points as with the earlier
netlist.

What was not checked
--------------------

The figures have no wires. P15's additions grew by about 2.7 ns from
synthesis to placement, and how much of the 2 ns gained here survives
placement is measured by run B. A second mapping of a saved design moved
unchanged endpoints by up to 0.15 ns, so smaller differences between rows
mean nothing. The register list is kept by hand: a new accumulation
elsewhere in the RTL would not be covered.

Run B
-----

Run B is ``make signoff SIGNOFF_ARGS=--record`` at commit 5d52444 from an
empty build folder, with the flow on four cores. Its session was stopped
during the hand-off views, and ``make signoff SIGNOFF_ARGS=--record`` in
the same build folder went on from there; no stage before the views ran
again. In run A, a probe session on the third ECO round's extraction read
the same setup slack as sign-off to 1 ps, and the row before the last below
is that probe's reading for run B. Its readings at the slow corner in func
mode, against run A at 839f8f6 (``run_a.rst``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run A
     - Run B
   * - repair on placement, WNS before and after
     - -0.705 to -0.130 ns
     - -0.412 to -0.169 ns
   * - global route, after the repair on the guides (WNS, TNS)
     - -0.414 ns, -8.70 ns
     - -0.952 ns, -5.84 ns
   * - detailed route's extraction
     - -0.558 ns
     - -1.859 ns
   * - second ECO round, before (extraction) and after (estimate)
     - -0.960 to -0.209 ns
     - -0.445 to +0.007 ns
   * - third ECO round, before (extraction) and after (estimate)
     - -0.830 to -0.220 ns
     - -0.304 to +0.034 ns
   * - third round's extraction (WNS, TNS)
     - -0.431 ns, -1.82 ns
     - -0.330 ns, -1.69 ns
   * - sign-off (WNS, TNS, endpoints)
     - -0.4309 ns, -1.817 ns, 28
     - -0.3290 ns, -1.678 ns, 15

Run B's worst path on the detailed route's extraction ends at lane 1's
``sum_a[9]`` through an xor2_1 that drives 0.322 pF of routed wire at a
4.1 ns transition, which the first ECO round buffers at its driver; the
addition on that path takes about 2.3 ns from its operand to its sum. After
the first round the worst miss on the extraction, 0.445 ns, is half of run
A's at the same stage.

On the third round's extraction no addition is among run B's worst
endpoints. The worst path, from the sequencer's ``step[2]`` to
``recip_now[11]``, spends its time in wires that the ECO rounds buffered
with buf_1: ``fanout49217`` drives 0.211 pF at a 1.33 ns transition and
``place34227`` 0.136 pF at 0.86 ns, about 1.9 ns of the path between them.
These are the nets that the rounds read from the cells' places
(``run_a.rst``), so the mapping of the additions removed the logic limit
and left the ECO's estimate as the one that binds.

Run B's sign-off: SIGNOFF FAIL, 27 passed; open: slack (-0.329 ns in
func and capture at the slow corner, on the ``recip_now[11]`` path above);
failed: clocks (clock-path slew 165.79 ps against 150 ps at the typical
corner at ``bus_out[14]``'s clock pin, one of 12,642 pins), rebuilt (the
committed views are E2's) and record (its checkout's pending file still
held a row with nothing under it). Hold was met in every mode and corner,
worst 0.046 ns (capture, fast corner); 93,198 logic cells; IR drop 0.17%;
no DRC violation. ``bus_out[14]`` hangs on the clock tree's level-5 net,
760 um from its driver: every leaf buffer near it already has eight loads,
so the first ECO round does not move it. Own checks: scan shift, four-state
reset, controller pulses, bus latency, stand-alone constraints and
utilization pass; the clock tree misses its targets (slow corner: clk_cmp
3.810 ns insertion and 1.122 ns skew, clk_cap 2.515 and 0.705 ns; fast
corner: clk_cmp skew 0.683 ns); the routed controller simulation fails on
the SDF, since 5d52444 predates 3ddeaca. Lane cells outside their band:
42.1%, behind a macro 5.3%.

X4, a probe on run B's ``eco_hold`` database, ran the third ECO round
again with buf_1 and buf_2 barred from its slew, load and setup repair.
Its extraction read -0.353 ns (TNS -1.80 ns) against run B's -0.330 ns,
at the same ``recip_now`` endpoints, and it was not kept: the weak buffers
on the worst path came from the rounds before, and a net whose driver the
round resizes is read from the cells' places again.

The square root's digit loop (L1)
---------------------------------

Run F missed setup by 0.138 ns on the path from ``u_cmp.u_scalar.radicand[30]``
to ``root_rest[0]``, which holds 7.6 ns of logic at sign-off (slow corner,
func): the square root takes two digits a cycle, two 19-bit
compare-subtracts in series, and the generic mapping made them a chain of
about forty ``sg13g2_nand3_1`` cells (``_112363_`` to ``_112573_`` in that
run's setup report).

Probe L1 synthesized ``scalar_unit`` alone with the flow's steps up to the
final mapping (read, ``synth -booth -nofsm -run :fine``, flatten, the
Han-Carlson map, ``synth -run fine:check``, ``dfflibmap``) and then mapped
only the logic in front of the ``root_rest`` registers (264 generic gates,
45 inputs, 31 outputs), with the flow's drive and load constraints and each
script followed by ``stime -p``. Delay is ABC's, at the slow corner without
wires:

.. list-table::
   :header-rows: 1

   * - Script
     - Target (ps)
     - Gates
     - Area (um2)
     - Delay (ps)
   * - generic (``abc_script``)
     - 5,500
     - 348
     - 3,053
     - 5,671
   * - generic (``abc_script``)
     - 3,500
     - 348
     - 3,053
     - 5,671
   * - additions (``adder_abc_script``)
     - 5,500
     - 410
     - 3,369
     - 4,707
   * - additions (``adder_abc_script``)
     - 3,500
     - 459
     - 3,877
     - 3,466

The probe's Yosys script, run as ``MODE=generic|adder D=5500|3500
FILES=<design.json's files> yosys -c`` in a scratch folder::

    yosys -import
    set lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -lib $lib
    read_slang --top scalar_unit --keep-hierarchy --ignore-assertions {*}$::env(FILES)
    setattr -unset init
    hierarchy -check -top scalar_unit
    yosys proc
    memory_collect
    memory_map
    setattr -set keep 1 {t:$*dff*}
    synth -top scalar_unit -booth -nofsm -run :fine
    flatten
    techmap -map +/techmap.v -map +/choices/han-carlson.v
    synth -top scalar_unit -run fine:check
    opt -purge
    setattr -unset keep {t:$_*DFF*}
    opt_clean -purge
    splitnets
    yosys rename -wire {t:$_*DFF*}
    dfflibmap -liberty $lib
    opt
    set c [open abc.constr w]; puts $c "set_driving_cell sg13g2_buf_4"; puts $c "set_load 10.0"; close $c
    select -list c:root_rest*
    select -set f c:root_rest*
    select -set cone @f %ci1:+\[D\] %cie* t:\$_* %i
    select -count @cone
    design -save pre
    set mode $::env(MODE)
    if {$mode eq "adder"} {
      abc -script "+strash;&get,-n;&st;&if,-g,-K,6;&st;&put;ifraig;dch,-f;map,{D};cleanup;buffer,-p;upsize,{D};dnsize,{D};stime,-p" -liberty $lib -constr abc.constr -D $::env(D) @cone
    } else {
      abc -script "+strash;ifraig;dch,-f;map,{D};cleanup;buffer,-p;upsize,{D};dnsize,{D};stime,-p" -liberty $lib -constr abc.constr -D $::env(D) @cone
    }

The generic script cannot shorten the chain at any target; after balancing
(``&if -g``) the cone maps to 3.47 ns at 3.5 ns. Probe H added
``u_cmp.u_scalar.root*`` (the ``root`` and ``root_rest`` registers) to
``adder_registers``. In probe H's flat synthesis the cone mapped
apart grew from 11,661 to 11,957 gates, and the design's area fell from
2,112,044 to 2,110,260 um2 (probe H against run G, both at synthesis).

Probe H is ``make signoff SIGNOFF_ARGS=--record`` from an empty build
folder in a clone of commit 4661af5 with that one line added to
``flow/config.tcl``, on cores 8 to 14 beside run G. Its flow took
3 h 3 min (02:41 to 05:44 on the machine's clock) and its views 12 min. The signoff
command's timing, which finished before the command was stopped to free
the cores for the release run, read setup +0.057 ns in func and capture at
the slow corner, at ``u_scalar.log_value[1]`` (from ``operand_q[3]``),
hold 0.050 ns (capture, fast corner), and no ``root_rest`` endpoint among
the five worst clk_cmp paths of the setup report, the fifth at +0.090 ns; run G, without the line, read the loop at
+0.057 ns (``root_rest[6]``) and its worst path at +0.043 ns. The
command's other checks that finished before it was stopped passed (lvs,
ir, rtl, gatesim, mutants, clocks and the rest); drc was not run to its
end, so probe H is not signed off. The line is not in the flow of the
release, which keeps the generic mapping for the loop.
