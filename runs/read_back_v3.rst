V3: the views read back around a top level (run G)
==================================================

V3 repeats V2 (record "V2: the views read back around a top level") on the
views of the release run. It ran ``scripts/read_views.sh --build <run G's
build folder> --views <run G's handoff folder> --threads 2`` (what ``make
read-views`` runs) at commit 4661af5, on run G's final database, its
hand-off SPEF and the seven models that run G built, which are the views
in ``views/`` from commit 42d18dc on. The models are written from the
standalone SDCs without their ``set_driving_cell`` lines, one corner per
session. The script reads the abstract, one model and the standard cells
around ``tests/cases/handoff_top.v``, with the mode's standalone SDC less
its reference pins, so that every budget counts from the clock edge at the
block's pin. It times the flat block with the same file and compares the
worst setup and hold slack of every port. The 14 sessions took 5 min 48 s
on two cores, beside run G's sign-off and probe H's flow.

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
     - 2.072 / 2.407
     - -0.973 / -0.896
     - 4.427 / 4.433
     - -0.466 / -0.432
   * - ``bus_in``
     - 5.706 / 5.831
     - -1.023 / -0.947
     - 5.783 / 5.835
     - -0.495 / -0.462
   * - ``bus_out``
     - 1.511 / 1.533
     - 2.146 / 2.132
     - 4.064 / 4.070
     - 0.939 / 0.935
   * - AHB-Lite inputs
     - 7.736 / 7.820
     - -0.814 / -0.707
     - 8.236 / 8.277
     - -0.388 / -0.352
   * - AHB-Lite outputs, ``irq``
     - 3.674 / 3.732
     - 2.247 / 3.291
     - 7.936 / 7.948
     - 0.904 / 1.233
   * - ``scan_in``
     - 6.752 / 6.895
     - -1.305 / -1.178
     - 6.592 / 6.655
     - -0.688 / -0.627
   * - ``scan_out``
     - 2.869 / 2.890
     - 2.418 / 2.401
     - 4.788 / 4.794
     - 0.972 / 0.963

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
     - 24.577 / 24.851
     - -1.687 / -1.521
     - 27.187 / 27.217
     - -0.728 / -0.701
   * - ``bus_in``
     - 29.411 / 29.475
     - -1.736 / -1.572
     - 29.079 / 29.150
     - -0.757 / -0.731
   * - ``bus_out``
     - 23.856 / 23.957
     - 2.792 / 2.707
     - 26.861 / 26.854
     - 1.176 / 1.184
   * - AHB-Lite inputs
     - 28.876 / 28.928
     - -1.632 / -1.447
     - 28.911 / 28.981
     - -0.693 / -0.667
   * - AHB-Lite outputs, ``irq``
     - 21.256 / 21.372
     - 2.987 / 3.952
     - 26.031 / 26.023
     - 1.180 / 1.527
   * - ``scan_in``
     - 29.519 / 29.555
     - -2.095 / -1.860
     - 29.106 / 29.167
     - -0.964 / -0.910
   * - ``scan_out``
     - 24.619 / 24.735
     - 3.120 / 3.030
     - 27.051 / 27.044
     - 1.229 / 1.236

capture mode:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Ports
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - stream, descriptor
     - 2.072 / 2.407
     - -0.973 / -0.896
     - 4.427 / 4.433
     - -0.466 / -0.432
   * - ``bus_in``
     - 5.706 / 5.831
     - -1.023 / -0.947
     - 5.783 / 5.835
     - -0.495 / -0.462
   * - ``bus_out``
     - 1.511 / 1.533
     - 2.146 / 2.132
     - 4.064 / 4.070
     - 0.939 / 0.935
   * - AHB-Lite inputs
     - 27.876 / 27.928
     - -1.632 / -1.447
     - 27.911 / 27.981
     - -0.693 / -0.667
   * - AHB-Lite outputs, ``irq``
     - 22.256 / 22.372
     - 2.987 / 3.952
     - 27.031 / 27.023
     - 1.180 / 1.527
   * - ``scan_in``
     - 6.752 / 6.895
     - -1.511 / -1.319
     - 6.592 / 6.655
     - -0.688 / -0.627
   * - ``scan_out``
     - 2.869 / 2.890
     - 2.418 / 2.401
     - 4.788 / 4.794
     - 0.992 / 0.987

The reset and capture enable inputs, which the mode files bound with
``set_max_delay``, agree on their worst setup within 0.26 ns (func, slow:
7.550 / 7.806) and differ by up to 2.43 ns at single ports (shift, slow).
The capture models gave the func figures for the clk_cmp and clk_cap ports
and the shift figures for the host ports. Every timed port of the flat
block was timed in the model too (no unmatched port in any session).

What the comparison shows, against V2:

- Input setup reads better in the model by up to 0.335 ns (stream and
  descriptor inputs, func and capture, slow corner), 0.344 ns in V2. A
  derate does not reach a check arc, so keep that margin on the inputs.
- Input hold reads better in the model by up to 0.235 ns (``scan_in`` in
  shift at the slow corner) and 0.127 ns in func, as in V2.
- Output setup agrees within 0.116 ns (0.058 ns in func).
- Output hold reads better in the model by up to 1.04 ns on the AHB-Lite
  outputs (func, slow corner), because a clock-to-output arc holds the
  latest delay only. Take output hold from the flat block, as the
  integration notes say.

What was not run or checked
---------------------------

- Nothing was placed or routed around the abstract, and the GDS was not
  read.
- The typical-corner model was compared in func only, as the script does.
- The figures come from the script's log; the per-port tables that it
  writes beside the log were not read one by one.
