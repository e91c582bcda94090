Gated clk_cmp tree: X10 and X11
===============================

Release 1.1 puts 104 functional clock gates on clk_cmp: seven domain gates
(three lanes of 1,480 to 1,499 registers, the measurement unit 1,116, the
sample window 578, the scalar unit 316, the report writer 95) and 97
register-file gates of 21 to 32 registers each. About 2,000 of the tree's
11,334 registers stay ungated. Release 1.0's trunk split all 11,240 sinks
into 8 regions of 8 parts of 4 groups.

Both probes ran the flow through the tree stage (``make cts``) in clones,
pinned to four cores, and read the tree stage's own figures, which are
timed on the placement's wire estimate at the slow corner. Run G read
1.82 to 1.98 ns there with release 1.0's trunk and 2.514 ns insertion on
its routed extraction, so these figures are about 0.5 ns under what a
routed run reads.

X10: release 1.0's RTL with the reset trees
-------------------------------------------

X10 is release 1.0's RTL on the flow of the release 1.1 work before the
gated trunk: the reset trees in the placement stage and the square root's
loop mapped for delay (synthesis 2,110,260 um2, probe H's figure). Its
tree stage read clk_cmp at 1.820 to 1.978 ns (spread 0.158 ns) on 8 to 10
buffer levels, as release 1.0's flow did.

The reset trees replaced the placer's buffering of the two synchronized
resets, 3,066 loads on clk_cmp's and 191 on clk_cap's, with trees of 457
and 33 buffers in place of 503 and 31. On run G's placement
(``global.odb``), with ideal clocks, clk_cmp's reset reached lane 2's
``accb_i[15]`` at 2.598 ns after the synchronizer's clock edge, against
4.511 ns through the placer's two ``buf_8`` and seven ``buf_1``
(recovery slack 5.592 ns against 3.571 ns)::

    0.290    0.640 ^ _132089_/Y (sg13g2_o21ai_1)
    0.364    1.004 ^ u_rst_cmp_reset_root/X (sg13g2_buf_16)
    0.416    1.420 ^ u_rst_cmp_reset_7_rep1/X (sg13g2_buf_16)
    ...
    0.240    2.596 ^ u_rst_cmp_reset_7_5_buf4/X (sg13g2_buf_4)

X11: the gated trunk
--------------------

X11 is the gated RTL of the working tree at 13:50 on the machine's clock
(before the corner entry's gate, 103 gates), with each trunk version of
``flow/lib/clock.tcl`` in turn on one placement. The figures are the tree
stage's latest register of the latest group before balancing, and the
insertion and spread over all clk_cmp registers after it:

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Trunk
     - Latest group before balancing (ns)
     - Insertion after balancing (ns)
     - What decided the next try
   * - ungated sinks on 3 x 4 x 4; register-file gates driving their
       leaves themselves
     - 3.226
     - 1.761 to 3.226
     - a gate drove four leaves of a word at a 0.79 ns slew
       (``g_factor[9]``, 0.126 pF, 0.645 ns)
   * - 3 x 6 x 3; each register-file gate drives one ``buf_16`` and that
       its leaves; gates weigh 8 sinks in the cuts
     - 2.474
     - 1.849 to 2.528
     - 26 gates left over for the taps, below a leaf buffer or beside
       the tap's leaves
   * - 3 x 6 x 4, trunk legs up to 900 um between repeaters (600 before)
     - 2.318
     - 1.621 to 2.371
     - taps holding registers and gates: their registers 0.4 to 0.5 ns
       apart
   * - 3 x 7 x 3, gates weigh the registers that they clock (32), the
       last level takes the taps that its sinks need
     - 2.093
     - 1.664 to 2.140
     - two taps still mixed (0.40 and 0.37 ns); domain groups of 47 sinks
       spread 0.2 to 0.3 ns over repeated leaf legs
   * - the same with domain taps filled to half (commit ae969f1)
     - 2.093
     - 1.664 to 2.167
     - N1's routed ECO gave each domain gate, hung 300 to 750 um from the
       root buffer, a clock buffer of its own in front of it
   * - every gate beside its driver, its ``buf_16`` driving the legs; the
       ECO gives a gate no buffer of its own
     - 2.212 (after balancing)
     - 1.775 to 2.212
     -

Release 1.1's first clean runs, N1A and N1B, use the third version of the
trunk (commit a978b59: 3 x 6 x 4, legs up to 900 um, gates weighing 8),
on the final RTL with the corner entry's gate: their tree stage read 1.615
to 2.224 ns.

The latest group of every version is near 2.1 ns against 1.98 ns with
release 1.0's trunk, and the spread stays near 0.5 ns against 0.16 ns.
Two causes remain. A domain gate and its ``buf_16`` add a stage to every
gated path, and the balancing only delays the early groups, so the
target rises with the latest. The lanes' registers lie over most of the
core (42% of lane cells outside their band, ``signoff/pending``), so a
lane's taps are fed over legs with repeaters and their groups spread.
Neither has been fixed; at about 0.5 ns from this stage to the routed
extraction, insertion would reach about 2.6 to 2.7 ns against the limit
of 2.7 ns, and the skew is at risk against 0.6 ns.
