CI time: Q1
===========

CI's flow step, the flow through detailed placement with its checks, took
584 s at commit 48613f8 and 880 s at 76f8799, both in ``.ci/run`` on eight
cores with no flow run beside it. The step's log names each command but
gives no time, and the build folders of those two CI runs were not kept.

Probe Q1 ran ``make ci-flow`` of both commits side by side in fresh
clones, on cores 0 to 3 and 8 to 11, beside other flow runs on the
remaining cores. The stage times are the gaps between the files that each
stage wrote:

.. list-table::
   :header-rows: 1

   * - Stage (s)
     - 48613f8
     - 76f8799
   * - synthesis
     - 280
     - 275
   * - floorplan, scan, grid
     - 20
     - 20
   * - global placement and its repair
     - 510
     - 536
   * - stitching
     - 4
     - 2
   * - detailed placement and the checks before it
     - 178
     - 168
   * - whole step (``time``)
     - 1,203
     - 1,194

The two commits' flows take the same time under the same load: the
growth from 584 s to 880 s came from the load on the machine during the
two CI runs, which their logs do not record, and not from the flow. The
flow files that changed between the commits (the clock trunk, the ECO,
the repair margin and the stamps) all act after the stages that CI runs.

What CI can still save lies in the steps that run one after another. The
three modes' constraint checks ran in turn after stitching, and the own
checks' bad inputs ran in turn after the clock tree that the last of them
needs. From commit a77d45e, CI runs ``make -j3 ci-flow``, which checks the
constraints beside the detailed placement, and ``make -j4 check-fails``,
whose constraint, layout and floorplan cases run while the clock tree is
built. No check was taken out. The lockstep check against release 1.0
(about two minutes on two cores) runs beside the flow step.

CI at the release 1.1 commits, each ``.ci/run`` in a fresh clone with an
empty ``HOME`` at low priority beside the N1 runs:

- a77d45e failed the flow step: ``check_layout`` found 1,136 supply pins of
  the reset trees' buffers on no net (fixed in 87d75f8).
- 87d75f8, first run, on cores 0 to 5: 12 passed, 1 failed in 67 min 46 s.
  ``signoff --early`` stopped at once, because its output folder held
  files of the a77d45e run, which had been stopped but whose background
  steps went on writing into the build folder made afresh for this run.
  The own checks' bad inputs took 1,266 s there.
- 87d75f8, second run, in another folder on cores 0 to 6: 13 passed in
  34 min 21 s (flow step 1,737 s, function sign-off 1,016 s, lockstep
  461 s, own checks' bad inputs 306 s, scan shift 141 s, ``signoff
  --early`` 96 s).

Neither run had the machine to itself, so they show that CI passes, not
how long it takes alone; that was not measured at these commits.
