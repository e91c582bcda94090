Repeatable flow: K, M1 and M2
=============================

Run K is a clean ``make signoff CORES=0-7`` of commit eaf791a, whose RTL,
constraints and flow are those of the release commit 42d18dc and of run G
(4661af5), in a fresh clone with an empty build folder, on a machine of the
same kind (AMD EPYC, 15 cores, no AVX-512, OpenROAD 26Q2). The flow kept
its own four threads, eight in detailed routing. It took 4 h 20 min: 2 h
29 min for the flow to GDS, 9 min for the views, 85 min for the signoff
command (5,088 s of it in drc) and 17 min for the own checks. Its build
folder is not on the machine that ran M1 and M2, so K's figures below are
those of its own reports.

K's verdict
-----------

``SIGNOFF FAIL parsley_uba (not signed off): 29 passed; failed: rebuilt,
record; not applicable: frozen, levels, faults``

- ``rebuilt``: 2 of 13 items. The LEF, the three SDCs and the seven timing
  models differ from ``views/``, which holds run G's. In the func slow
  model, clk_cmp's ``cell_rise`` reads 2.35807 ns in ``views/`` and
  2.44419 ns in K's.
- ``record``: 17 of 18. ``excepted_endpoints`` reads 14,332 against run G's
  14,356.
- Every check of the design passed, and every own check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run G (4661af5)
     - Run K (eaf791a)
   * - setup, slow corner, func and capture
     - +0.043 ns (``u_meas.tail_shift[1]`` to ``gd_tau[0]``)
     - +0.0176 ns (``u_cmp.u_scalar.radicand[30]`` to ``divisor[0]``);
       ``root_rest[6]`` +0.058 ns, ``tail_shift[1]`` to ``gd_tau[0]``
       +0.022 ns
   * - hold
     - 0.054 ns
     - 0.072 ns (capture, fast corner)
   * - power, workload, typical corner
     - 118.2 mW (clock network 44.0)
     - 119.23 mW (clock network 44.89, sequential 58.94, combinational
       12.77, macros 2.63)
   * - static IR drop
     - 0.126%
     - 0.251% (3.02 mV)
   * - wire, cell area
     - 6.713 m, 1.8299 mm2
     - 6.741 m, 1.8337 mm2
   * - clk_cmp insertion / skew, slow corner
     - 2.514 / 0.518 ns
     - 2.604 / 0.506 ns
   * - clk_cap insertion / skew, slow corner
     - 1.460 / 0.197 ns
     - 1.460 / 0.210 ns
   * - clk_cmp and clk_cap, fast corner
     - 1.086 / 0.203 ns, 0.645 / 0.091 ns
     - 1.130 / 0.212 ns, 0.664 / 0.118 ns
   * - DRC, LVS, antennas, mutants
     - 0, 13 of 13, 0, 28 of 30 and 16 of 20
     - the same

Where the layouts part
----------------------

K's databases from ``synth.v`` to ``hold_shift.odb`` have the hashes of
run G's (SHA-256, first 16 hex digits: ``synth.v`` e0447316c44868d8,
``hold_shift.odb`` ddcc0f9520f1961d). From ``repair.odb`` on they differ
(K e0c7ca91d4ae55a5, G 11b65153f3a825ca). The repair's log gives the same
figures in both (WNS and TNS -0.123 ns, hold 0.031 ns), but the global
route after it read -0.577 ns WNS and -12.80 ns TNS in K against -0.365
and -1.573 ns in G, and the detailed route's extraction -1.359 ns against
-0.959 ns.

Probe M1 ran ``flow/10_repair.tcl`` of commit eaf791a twice, side by side
on cores 0 to 3 and 4 to 7, at four threads, on a copy of run G's
``hold_shift.odb``. The two results and run G's all differ, and their logs
part at one line only::

    run G   [INFO DPL-0020] Mirrored 49135 instances
    M1 a    [INFO DPL-0020] Mirrored 49133 instances
    M1 b    [INFO DPL-0020] Mirrored 49134 instances

A second pair saved the database just before ``optimize_mirroring``: both
copies were byte-identical (2e1dd04481848af0) and the mirrored ones
differed again (eae9aa49617c73c0, 17399b4370ccc565, 49134 and 49133
cells). Read afresh from that database in a session of its own,
``optimize_mirroring`` mirrored 49,135 cells and wrote one database
(583f5eacba865bac) in six of six runs: at one thread and at four, and at
one thread with address randomization off (``setarch -R``).

So the cause is ``optimize_mirroring`` run in the session that had just
repaired timing and legalized: its result depends on that session's state
beyond the database, and changes from run to run. The detailed placement
stage ran it the same way after ``detailed_placement``; there it gave one
result in runs G and K, but it is the same hazard.

Fix
---

``flow/7_detail.tcl`` and ``flow/10_repair.tcl`` save the legalized
database (``detail_legal.odb``, ``repair_legal.odb``) and no longer
mirror. ``flow/mirror.tcl`` reads that database in an OpenROAD session of
its own, mirrors, checks the placement and saves the stage's database; the
Makefile runs it as the second step of each of the two stages, and the
stages' stamps hash it.

Probe M2 ran ``make gds`` of the fixed flow (commit 723e922's repair
stage) from build folders that held copies of run G's databases up to
``hold_shift.odb`` with their stamps, at the flow's four threads (eight in
detailed routing). Two copies started side by side on cores 0 to 5 and 6
to 11. Both wrote ``repair.odb`` 11b65153f3a825ca from the same
``repair_legal.odb`` (36036103eb0b756c), and both global routes wrote
run G's ``groute.odb``; the second copy was then stopped to free its
cores, since run G's own build folder is the second run to compare with.
The first ran to the GDS, and every database that it wrote is run G's:

.. list-table::
   :header-rows: 1

   * - File
     - Probe M2 and run G (SHA-256, first 16 hex digits)
   * - ``repair.odb``
     - 11b65153f3a825ca
   * - ``groute.odb``
     - f887ed63dd3a9cb6
   * - ``route.odb``
     - 80d1ade310814a1d
   * - ``eco_shift.odb``
     - 2b9a438f33295982
   * - ``eco.odb``
     - 71477ae97dffb73b
   * - ``eco2.odb``
     - 2de8b8e3f3855cf7
   * - ``eco_hold.odb``
     - 3e8b48e67011c435
   * - ``eco3.odb``
     - dcffb13b98abe299
   * - ``eco_hold3.odb``
     - 907ad1b21451568c
   * - ``final.odb``
     - 3f219685f113039f
   * - ``final.v``
     - 30a5ef688157ecdf
   * - ``final.def``
     - 041d312525bd3ce9

The five extractions (``route``, ``eco``, ``eco2``, ``eco_hold`` and
``eco3`` SPEF) are equal too once their ``*DATE`` line, which holds the
time of day, is left out; with it every SPEF differs.

Run K's stages up to ``hold_shift.odb`` have run G's hashes, and from that
database the fixed repair and every stage after it wrote run G's files.
So a clean rebuild of release 1.0's design with the fixed flow should give
run G's final database. That is inferred from K and M2; no clean run of
release 1.0's design with the fix was made, and its views were not built.
The two clean runs of release 1.1's flow, N1A and N1B, show the repeat from
synthesis on (record "Runs N1A and N1B: release 1.1's first clean runs").
