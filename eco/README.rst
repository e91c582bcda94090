ECO scripts of earlier layouts
==============================

The scripts here changed a layout that the current flow no longer builds.
They stay in the tree for the record, outside the build and CI: no make
target or CI step runs them, and they run only at the commit named below.

``release-1.0.1/13_eco_loop.tcl``
  The stage ``eco_loop`` of release 1.0.1, ``flow/13_eco_loop.tcl`` at
  commit 28a12e9 on the branch ``release-1.0.1``, where ``make gds`` runs
  it between the third shift-mode hold repair (``eco_hold3``) and the final
  stage. On run T's routed database it copies the square root's last carry
  gate (``_122429_``) for its critical load and resizes six gates, and
  stops on any other database. Run Tb, run T with this stage, is release
  1.0.1's signed-off build.

``release-1.0.1/probe_loop_eco.tcl``
  ``scripts/probe_loop_eco.tcl`` at the same commit: the probe on a sign-off
  run's layout, Liberty and parasitics that chose those changes.

Release 1.1's layout is built by this line's flow, which maps the square
root's loop for delay (commit a978b59). The loop ECO names cells of run T
and does not apply to it; run W1 of this line met setup (+0.052 ns)
without it.
