V2: the views read back around a top level (run F)
==================================================

V1 read the hand-off views back on P11's database with the first timing
models, which counted the ports' driving cells into every arc. The models
are now written from the standalone SDCs without their
``set_driving_cell`` lines, one corner per session, and V2 repeats the
read-back with them. It ran ``scripts/read_views.sh --build <run F's build
folder> --views <run F's handoff folder>`` (``make read-views`` on that
folder) at commit a767f04, on run F's final database, its hand-off SPEF and
the seven models that run F built. The script reads the abstract, one model
and the standard cells around ``tests/cases/handoff_top.v``, with the
mode's standalone SDC less its reference pins, so that every budget counts
from the clock edge at the block's pin. It times the flat block with the
same file and compares the worst setup and hold slack of every port. The
14 sessions took 4 min 53 s on one core.

Worst slacks in ns by interface, flat / model:

func mode:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Ports
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - stream, descriptor
     - 1.885 / 2.229
     - -0.954 / -0.877
     - 4.430 / 4.436
     - -0.458 / -0.426
   * - ``bus_in``
     - 5.716 / 5.830
     - -0.961 / -0.890
     - 5.784 / 5.833
     - -0.458 / -0.428
   * - ``bus_out``
     - 1.601 / 1.623
     - 2.442 / 2.427
     - 4.096 / 4.102
     - 1.068 / 1.063
   * - AHB-Lite inputs
     - 7.722 / 7.807
     - -0.810 / -0.703
     - 8.231 / 8.272
     - -0.386 / -0.350
   * - AHB-Lite outputs, ``irq``
     - 3.719 / 3.777
     - 2.400 / 3.793
     - 7.947 / 7.959
     - 0.972 / 1.430
   * - ``scan_in``
     - 6.817 / 6.965
     - -1.335 / -1.206
     - 6.618 / 6.684
     - -0.712 / -0.650
   * - ``scan_out``
     - 2.660 / 2.682
     - 2.263 / 2.212
     - 4.715 / 4.721
     - 0.906 / 0.897

shift mode:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Ports
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - stream, descriptor
     - 24.418 / 24.702
     - -1.699 / -1.532
     - 27.138 / 27.207
     - -0.733 / -0.708
   * - ``bus_in``
     - 29.449 / 29.503
     - -1.706 / -1.545
     - 29.092 / 29.160
     - -0.732 / -0.709
   * - ``bus_out``
     - 23.915 / 24.016
     - 3.116 / 3.029
     - 26.880 / 26.873
     - 1.316 / 1.324
   * - AHB-Lite inputs
     - 28.878 / 28.928
     - -1.645 / -1.458
     - 28.910 / 28.979
     - -0.694 / -0.669
   * - AHB-Lite outputs, ``irq``
     - 21.284 / 21.402
     - 3.155 / 4.494
     - 26.039 / 26.031
     - 1.251 / 1.727
   * - ``scan_in``
     - 29.536 / 29.572
     - -2.151 / -1.913
     - 29.113 / 29.175
     - -0.996 / -0.941
   * - ``scan_out``
     - 24.383 / 24.501
     - 3.018 / 2.913
     - 26.970 / 26.962
     - 1.184 / 1.194

The reset and capture enable inputs, which the mode files bound with
``set_max_delay``, agree on their worst setup within 0.18 ns (func, slow:
7.639 / 7.817) and differ by up to 2.5 ns at single ports (shift, slow).
The capture models gave the func figures for the clk_cmp and clk_cap ports
and the shift figures for the host ports. Every timed port of the flat
block was timed in the model too (no unmatched port in any session).

What the comparison shows, against V1:

- Input setup reads better in the model by up to 0.344 ns (stream and
  descriptor inputs, func and capture, slow corner), 0.26 ns in V1. A
  derate does not reach a check arc, so keep that margin on the inputs.
- Input hold reads better in the model by up to 0.238 ns (``scan_in`` in
  shift at the slow corner) and 0.129 ns in func, about as in V1.
- Output setup agrees within 0.12 ns (0.058 ns in func).
- Output hold reads better in the model by up to 1.39 ns on the AHB-Lite
  outputs, because a clock-to-output arc holds the latest delay only. Take
  output hold from the flat block, as the integration notes say.

The same script on run E's views (commit 5cd11db, the views now in
``views/``) gave the same picture: input setup 0.181 ns, input hold
0.262 ns, output setup 0.111 ns and output hold 1.097 ns better in the
model.

What was not run or checked
---------------------------

- Run F is not signed off (see the runs table), so these are the views of
  the flow of a767f04, not of a release. ``views/`` still holds run E's.
- Nothing was placed or routed around the abstract, and the GDS was not
  read.
- The typical-corner model was compared in func only, as the script does.
