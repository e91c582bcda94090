Run T: release 1.0 with the bridge mend, on release 1.0's flow
==============================================================

Run T is the candidate for release 1.0.1: release 1.0's RTL and constraints
with the mended register bridges (``far_busy`` and the held fields that load
only as a request rises) and the bench's host-reset window cases, on release
1.0's flow with cell mirroring in a session of its own (commit 723e922). It
was built from an empty build folder at commit 0d69710, pinned to cores 0 to
7, in 3 h from synthesis to GDS. ``make signoff SIGNOFF_ARGS=--record`` ran
at commit 4c14404, whose ``views/`` hold run T's hand-off, and took 10:18 to
about 14:15 on the machine's clock with other runs beside it.

Sign-off
--------

``SIGNOFF FAIL parsley_uba (not signed off): 29 passed; failed: slack; not
applicable: frozen, levels, faults, record``

``slack`` failed on one endpoint in func and capture at the slow corner:

``setup/func/slow_1p08V_125C: -0.18933 ns, u_cmp.u_scalar.radicand[31]$_DFFE_PP_/Q to
u_cmp.u_scalar.root_rest[0]$_SDFFCE_PN0P_/D; 1 of 25810 endpoints miss``

This is the square root's remainder loop, the path that run F missed by
0.138 ns and that release 1.0's flow holds on one tap. Run K of the same
flow met it (+0.0176 ns), so the loop has no margin on this flow. Every
other check passed: ``rebuilt`` 13 of 13 against the committed views, hold
+0.062 ns, ``clocks`` 27 of 27, DRC and LVS, IR drop, 118.39 mW, mutants at
the bars, and every own check (scan shift, four-state, controller pulses
with the bad inputs, clock tree, bus latency, standalone SDCs,
utilization).

The miss was not repaired. An ECO on run T's routed database that delays
``root_rest[0]``'s clock or resizes the loop's gates, followed by a whole
sign-off, is the next step. ``runs/signoff.csv`` was not renewed, because
run T is not signed off.

The layout picture is ``runs/routed_t.png``, drawn by
``scripts/layout_picture.py`` from run T's final database.
