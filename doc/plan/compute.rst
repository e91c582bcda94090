Compute
-------

The compute side takes one burst buffer at a time, fits the equalizer over
the burst's preamble, equalizes and slices the whole burst and writes a
report. Every step runs on the MAC lanes, the scalar unit and the measurement
unit under ``cmp_sequencer``. The arithmetic below is exact. The reference
model computes the same integers, and the RTL must match it bit for bit and
cycle for cycle. Throughout, ``L`` is LANES,
``G = ceil(24 / L)`` is the number of lane groups, ``Lp`` is the preamble
length and ``N`` the burst length.

Operations used in every step:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Operation
     - Definition
   * - ``rnd(x, s)``
     - Round half up by ``s`` bits: ``(x + 2^(s-1)) >> s`` (arithmetic shift)
       for ``s > 0``, and ``x << -s`` for ``s <= 0``
   * - ``sat16(x)``
     - Clamp to the signed 16-bit range
   * - ``bitlen(x)``
     - Number of bits of ``x >= 0`` (``bitlen(0) = 0``)
   * - ``floor``
     - Rounding toward minus infinity, which is what ``>>`` does

Complex values are pairs of integers, and each operation applies to the I
and Q parts separately unless a formula says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Quantity
     - Format
     - Note
   * - Sample ``y``
     - 12-bit integer
     - Sign-extended into the 16-bit lane operands
   * - Raw entries ``A'``, ``B'``
     - 32-bit integer
     - One bank word holds I in [31:0] and Q in [63:32]
   * - ``Ah``, ``Bh``, factor ``Lq``
     - Q1.15 (16 bits)
     - ``Ah[0][0]`` in ``[2^12, 2^14)``, ``|Lq| < 0.71``
   * - Accumulators
     - 40-bit integer
     - Every sum of the steps below fits, so none saturates
   * - ``R``, scalar mantissas
     - 16-bit unsigned
     - 16384 to 32767, with a signed exponent
   * - Taps ``Cq``
     - Q4.12 (16 bits)
     - True tap ``Cq 2^(-sA/2-14)``
   * - Twiddles ``W``
     - Q2.14 (16 bits)
     - 16 entries
   * - Slicer input ``x``, error ``e``
     - Q.10 level units
     - 16 and 17 bits
   * - ``MERq``, ``tau``
     - 16-bit signed
     - 1/256 dB and 1/256 symbol

Burst samples
~~~~~~~~~~~~~

Burst sample ``y[k]`` (``k = 0 .. N-1``) is the buffer word at address
``(p_addr + k) mod 512``, with I in [11:0] and Q in [23:12], both signed
12-bit. For ``k < Lp`` the word also carries the reference symbol: ``d[k] =
(1 - 2 [24]) + j (1 - 2 [25])`` and the in-preamble flag [26]. The fit and
the equalizer are pre-windowed, so ``y[k] = 0`` for ``k < 0``.

Normal equations
~~~~~~~~~~~~~~~~

The equalizer is ``z[n] = sum_{j=0}^{23} c[j] y[n-j]`` and its taps solve
``A c = b`` over the preamble with

* ``A[i][j] = sum_{n=0}^{Lp-1} conj(y[n-i]) y[n-j]``
* ``b[i] = sum_{n=0}^{Lp-1} conj(y[n-i]) d[n]``

The banks hold the lower triangle of ``A`` (rows 0 to 23, ``j <= i``) and,
as row 24, the vector ``conj(b)``. This row makes the forward substitution
part of the factorization. Because the samples before the preamble are zero,
every lower entry is a partial sum of a first-column entry:

``A[j+d][j] = S(d, Lp-1-j)``, where ``S(d, m) = sum_{n=0}^{m} y[n] conj(y[n-d])``

This is the pre-windowed shift update ``A[i+1][j+1] = A[i][j] - conj(y[Lp-1-i])
y[Lp-1-j]`` evaluated as running sums, so no product beyond the first column
is needed. In pass ``g`` (``g = 0 .. G-1``) lane ``l`` takes lag ``d = gL +
l`` (lanes with ``d > 23`` idle), and for ``n = 0 .. Lp-1`` it accumulates
``y[n] conj(y[n-d])`` on the multiplier and ``y[n-d] conj(d[n])`` on the add
path. When ``n = Lp-1-r`` for ``r = 0 .. 23-d`` the lane writes its running
sum to row ``r+d``, column ``r``.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Bank entry
     - Stored value (I in [31:0], Q in [63:32])
     - Range
   * - ``A'[i][j]``, ``i <= 23``
     - ``floor(S / 2)`` of the exact 40-bit sum, per part
     - fits 32 bits for ``Lp <= 511`` and ``|I|, |Q| <= 2048``
   * - ``B'[j]`` (row 24)
     - ``sum_n y[n-j] conj(d[n])``, not shifted
     - below ``2^21``

The shift by one bit is needed. With ``Lp = 511`` and every sample at
``-2048 - 2048j`` the sum ``A[0][0]`` is ``511 x 2^23``, which is over the
signed 32-bit range, while ``A'[0][0] = 2,143,289,344`` fits. The
off-diagonal parts are bounded by the same figure. Note that the diagonal
parts of ``A'`` are non-negative and never larger than ``A'[0][0]``.

At a given ``n`` every active lane writes the row ``Lp-1-n+d``, and these
rows lie in ``L`` different banks, so the writes never collide. The writes
of ``B'`` all go to bank ``24 mod L`` and are spread over the first ``L``
cycles of the next pass (or the tail of the last one).

Normalization and diagonal loading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One block exponent ``sA`` serves the whole matrix. It is even, so that the
factor's scale is a whole power of two:

``sA = 2 ceil((bitlen(A'[0][0]) - 14) / 2)``, clamped to ``-12 .. 18``

This puts ``A'[0][0] >> sA`` in ``[2^12, 2^14)``. The vector gets ``sB = sA/2
- 1``, which keeps every forward-substitution result below one half in the
factor's format (``|w|^2 <= 2 Lp < 2^10``). The operands are:

* ``Ah[i][j] = sat16(rnd(A'[i][j], sA))``
* ``Bh[j] = sat16(rnd(B'[j], sB))``
* loading ``delta = Ah[0][0] >> LOAD_SHIFT`` (``CMP_CONFIG.load_shift``,
  default 12), added to every diagonal ``Ah[j][j]`` before the factorization

The rounding is applied in the lanes' read path when the Cholesky step reads
a raw entry, which happens exactly once per entry. The normalization step
itself only derives ``sA``, ``sB`` and ``delta``.

Cholesky factorization
~~~~~~~~~~~~~~~~~~~~~~

The factor ``Lq`` (Q1.15, rows 0 to 24, column ``j < i``) is computed column
by column, left-looking. For column ``j``:

* pivot ``P[j] = ((Ah[j][j] + delta) << 15) - sum_{m<j} |Lq[j][m]|^2``
  (real, 40 bits)
* ``(R[j], k[j]) = RSQRT(P[j])`` in the scalar unit
* for every row ``i = j+1 .. 24``: ``acc = (Ah[i][j] << 15) - sum_{m<j}
  Lq[i][m] conj(Lq[j][m])``, with ``Bh[j]`` in place of ``Ah[24][j]`` for
  row 24
* ``Lq[i][j] = SCALE(acc, R[j], k[j])``

where ``SCALE(x, R, k) = sat16(rnd(sat16(rnd(x, k + 16)) R, 14))``. The
order of the products in a sum is free, because a 40-bit accumulator holds
every sum exactly. Row 24 ends as ``conj(w)``, the forward substitution
``L w = b``, so no separate forward step exists. ``R[j]`` and ``k[j]`` are
kept for the back substitution.

If a pivot is zero or negative, the fit has failed. RSQRT then returns ``R =
0``, ``k = 0`` and its fail flag, every later step runs with its normal
timing on whatever values follow, and the report carries status 4 (see Report
formats).

Back substitution
~~~~~~~~~~~~~~~~~

The taps ``Cq`` (Q4.12) solve ``L^H c = w`` from ``j = 23`` down to 0:

``acc = (conj(Lq[24][j]) << 12) - sum_{m=j+1}^{23} conj(Lq[m][j]) Cq[m]``,
``Cq[j] = SCALE(acc, R[j], k[j])``

The lanes take the rows of column ``j`` from their own banks, and the partial
sums of the ``L`` lanes are added before the scaling. In true units the taps
are ``c[j] = Cq[j] 2^(-sA/2 - 14)``. The taps are held in a 24-entry register
file for the equalizer, the group delay and the report.

Equalization, slicing and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For every burst sample ``n = 0 .. N-1`` (preamble included), lane ``l``
accumulates the taps ``j = mL + l`` (``m = 0 .. G-1``) and the lanes' sums are
added to ``Z[n] = sum_j Cq[j] y[n-j]`` (40 bits). The measurement unit then
works in level units with 10 fractional bits:

* ``x = sat16(rnd(a Z[n], sA/2 + 4))``
* ``D = 2 (x >> 11) + 1``, clamped to ``-Lmax .. Lmax``, per part
* cross constellations move a corner decision inward (see the table)
* ``e = x - 1024 D``, ``Psig += DI^2 + DQ^2``, ``Perr += eI^2 + eQ^2``
  (``Perr`` in 44 bits)

The scale ``a`` maps the preamble's QPSK points ``(+-1, +-1)`` onto the
constellation point ``(+-a, +-a)``.

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 10 48

   * - Code
     - Modulation
     - Levels (I, Q)
     - ``a``
     - Corner rule
   * - 0
     - QPSK
     - +-1, +-1
     - 1
     -
   * - 1
     - 8-QAM
     - +-1 +-3, +-1
     - 1
     - 4 x 2 rectangle, ``Lmax`` is 3 for I and 1 for Q
   * - 2
     - 16-QAM
     - +-1 .. +-3
     - 3
     -
   * - 3
     - 32-QAM
     - +-1 .. +-5
     - 3
     - If ``|DI| = |DQ| = 5``, the part with the smaller ``|x|`` becomes
       ``+-3`` (Q when ``|xI| > |xQ|``, else I)
   * - 4
     - 64-QAM
     - +-1 .. +-7
     - 7
     -
   * - 5
     - 128-QAM
     - +-1 .. +-11
     - 7
     - If ``|DI| >= 9`` and ``|DQ| >= 9``, the part with the smaller ``|x|``
       becomes ``+-7`` (Q when ``|xI| > |xQ|``, else I)

An input of exactly zero slices to +1.

MER
~~~

``MER = 10 log10(Psig 2^20 / Perr)`` in 1/256 dB, through two LOG2
operations of the scalar unit:

``MERq = sat16(rnd((LOG2(Psig << 20) - LOG2(Perr)) x 197283, 24))``

``197283`` is ``10 log10(2) 2^16`` rounded. If ``Perr = 0``, ``MERq`` is
32767.

Group delay
~~~~~~~~~~~

For ``k = 0 .. 15`` the lanes form ``D[k] = sum_n Cq[n] W[(kn) mod 16]`` and
``N[k] = sum_n n Cq[n] W[(kn) mod 16]`` exactly, with the twiddle table of
the measurement unit:

``W[i] = (round(16384 cos(2 pi i/16)), -round(16384 sin(2 pi i/16)))`` (Q2.14)

All lanes work on one frequency at a time and split the taps like the
equalizer. Lane ``l`` takes ``n = mL + l`` with ``m`` from ``G-1`` down to 0,
adds the previous ``acc0`` into ``acc1`` and then the product into ``acc0``.
This gives ``acc1 = sum_m m p[m]`` without a multiply by ``n``, and the sums
are ``D = sum_l acc0_l`` and ``N = sum_l (L acc1_l + l acc0_l)``. The
measurement unit then computes, per frequency:

* ``sD = max(0, bitlen(max(|DI|, |DQ|)) - 15)``, ``sN`` the same for ``N``
* ``D16 = sat16(rnd(D, sD))``, ``N16 = sat16(rnd(N, sN))``
* ``den = D16I^2 + D16Q^2``, ``num = N16I D16I + N16Q D16Q``
* ``(R, e) = RECIP(den)``, ``f = max(0, bitlen(|num|) - 15)``, ``Mn =
  sat16(rnd(num, f))``
* ``tau = sat16(rnd(Mn R, 22 + e - f - sN + sD))``, or 0 if ``den = 0``

``tau`` is the group delay ``Re(N conj(D)) / |D|^2`` in 1/256 symbol. It
comes within about one unit of the exact ratio, and less close where ``|D|``
is near zero.

Scalar unit
~~~~~~~~~~~

The scalar unit runs one operation at a time. RSQRT and RECIP produce two
result bits a cycle (the division compares against the divisor and its
double and triple at once), and LOG2 takes one step a cycle. An operation started (``start`` high) in cycle ``t`` has its result
and ``done`` in cycle ``t + T``. The result stays until the next start.

.. list-table::
   :header-rows: 1
   :widths: 14 48 30 8

   * - Operation
     - Algorithm
     - Result
     - ``T``
   * - RSQRT
     - ``k = floor((bitlen(P) - 31) / 2)``, ``M = P >> 2k`` (or ``<< -2k``)
       in ``[2^30, 2^32)``, ``S = floor(sqrt(M))`` by digit recurrence,
       ``R = floor((2^30 - 1) / S)`` by restoring division
     - ``R`` in 16384 .. 32767, ``1/sqrt(P) ~ R 2^(-30-k)``. ``P <= 0``
       gives ``R = 0``, ``k = 0`` and the fail flag
     - 20
   * - RECIP
     - ``e = bitlen(X) - 16``, ``M = X >> e`` (or ``<< -e``) in ``[2^15,
       2^16)``, ``R = floor((2^30 - 1) / M)``
     - ``1/X ~ R 2^(-30-e)``. ``X = 0`` gives 0
     - 12
   * - LOG2
     - ``E = bitlen(X) - 1``, ``M = X`` aligned to ``[2^20, 2^21)``
       (truncated), then for ``i = 1 .. 16``: if ``M + (M >> i) < 2^21``,
       ``M = M + (M >> i)`` and ``y = y + T[i]``, with ``T[i] = round(2^16
       log2(1 + 2^-i))``
     - ``(E + 1) 2^16 - y``, unsigned Q.16. ``X = 0`` gives 0
     - 20

RSQRT takes a 40-bit signed operand, RECIP up to 32 bits and LOG2 up to 48
bits, unsigned. Because ``k`` depends on ``P`` alone, the sequencer can round
the numerators of a column as soon as its pivot is known.

Schedule
~~~~~~~~

The counts use the lane pipeline below, counted from the cycle ``c`` in
which the sequencer issues a lane operation. A step that the RTL finishes
earlier waits out its count, so that every analysis takes exactly the
model's number of cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Stage
   * - ``c + 1``
     - Bank address register loaded
   * - ``c + 3``
     - Read data on ``bank_dout``, and external operands (window, register
       files, ``R``, twiddles) valid
   * - ``c + 4``
     - Operand registers
   * - ``c + 5``, ``c + 6``
     - Partial products, complex product
   * - ``c + 7``
     - Accumulator visible
   * - ``c + 8``
     - Rounded snapshot registered, write-back on the bank port. A read of the
       written word can be issued from ``c + 9``, and an operation that uses
       the snapshot from ``c + 5``. The lanes' accumulators are compressed
       into carry-save pairs
   * - ``c + 9``
     - Sum of the lanes registered (``Z[n]``, the back substitution sum, and
       ``D`` and ``N`` of the group delay)

The sum of the lanes takes two cycles, because the lanes are placed far
apart and ``N`` adds several shifted copies of every accumulator.

A buffer read issued in cycle ``c`` shifts the sample window at edge ``c +
4``, so the lane operation that uses the new sample is issued in ``c + 1``.
A bank never serves a read and a write in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Cycles
   * - Accept
     - 2
   * - Normal equations
     - ``G (Lp + 2) + L + 8``
   * - Normalization
     - 4
   * - Cholesky
     - ``C(L)``, from the recurrence below
   * - Back substitution
     - ``23 x 13 + 17 = 316``
   * - Equalization
     - ``N G + 20``
   * - MER
     - 64
   * - Group delay
     - ``15 q + G + 34``, with ``q = max(G + 2, 17)``
   * - Report
     - 68

The count of an analysis runs from the clock edge that raises ``buf_held``
to the edge that raises ``slot_ready`` and is the sum of the steps, provided
the report slot is free and the report writer is idle when the report step
starts. Any wait for either adds to the count, and the model does not
predict it.

**Normal equations.** Each pass reads ``Lp`` samples and then leaves two
idle cycles. The tail covers the last accumulation and the ``L`` writes of
``B'``.

**Cholesky.** Cycle 0 issues the load of ``Ah[0][0] + delta`` in lane 0 and
RSQRT(``P[0]``) starts in cycle 8. Column ``j`` has two phases. Let
``rows_l(j)`` be the number of rows ``i`` in ``j+1 .. 24`` with ``i mod L =
l``.

* Phase N starts at ``tF(j)`` (``tF(0) = 1``). Lane ``j mod L`` first reads
  ``Lq[j][0..j-1]`` into the broadcast register file (``j`` operations). Lane
  ``(j+1) mod L`` first forms the partial pivot of row ``j+1``, the load of
  ``Ah[j+1][j+1] + delta`` and ``j`` products ``-|Lq[j+1][m]|^2`` (``m < j``),
  which it keeps in a 40-bit pivot register (not for ``j = 23``). Then every
  lane runs its numerator rows in ascending order, each a load of the raw
  entry and ``j`` products, ``j + 1`` operations a row. A row's numerator
  ``sat16(rnd(acc, k[j] + 16))`` goes into a 16-bit register file. Lane
  ``l`` issues ``u_l(j) = (j+1) rows_l(j) + j [l = j mod L] + (j+1) [l =
  (j+1) mod L, j < 23]`` operations back to back from ``tF(j)``.
* Phase S starts at ``tS(j) = max(r(j), tF(j) + max_l u_l(j) + 8)``, where
  ``r(j)`` is the cycle in which ``R[j]`` is valid. Every lane issues one
  scale operation a row, row ``j+1`` first, each writing ``Lq[i][j]``. Lane
  ``(j+1) mod L`` issues the pivot completion in ``tS(j) + 5`` (pivot
  register minus ``|Lq[j+1][j]|^2`` from the snapshot) and skips that slot
  for its own rows. RSQRT(``P[j+1]``) starts in ``tS(j) + 13``, so ``r(j+1)
  = tS(j) + 33``.
* The next column starts at ``tF(j+1) = tS(j) + last(j) + 9``, where
  ``last(j)`` is the slot of the latest scale operation (``rows_l(j) - 1``,
  plus one in lane ``(j+1) mod L`` if it has six rows or more).

``C(L) = tF(24)``, the cycle after the last write of row 24. At three lanes
a column takes 41 to 95 cycles, and the first and last few wait for RSQRT.

**Back substitution.** The last operation of column ``j`` is the product
with ``Cq[j+1]`` (for ``j = 23`` the load of ``conj(Lq[24][23])``), issued in
cycle ``13 (23 - j)``. The other products of the column and the load fit in
the twelve cycles before it, except slot 6 of the column (counting from
0), which lane 0 keeps for the scale operation of the previous column. The lanes'
sums, the rounding, the scale operation and the tap register file write take
16 cycles after the last issue.

**Equalization.** One output every ``G`` cycles, the lanes' sums added and
handed to the measurement unit. The tail covers the last sum and the
slicer.

**MER.** The measurement unit runs its two LOG2 operations and a bit-serial
multiply by 197283 in 62 cycles from ``mer_start`` to ``mer_done``.

**Group delay.** The operations of frequency ``k`` are issued in ``k q ..
k q + G - 1``. The sums reach the measurement unit (``gd_valid``) in ``k q +
G + 8``, and its result (``gd_done``) follows 24 cycles later. The
measurement unit accepts a new frequency every 17 cycles, which RECIP and
its single multiplier bound.

Cycle counts for the workload burst (``N = 512``, ``Lp = 128``), as printed
by ``python3 model/parsley_model.py --schedule``:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Step
     - L = 3
     - L = 4
     - L = 5
   * - Accept
     - 2
     - 2
     - 2
   * - Normal equations
     - 1,051
     - 792
     - 663
   * - Normalization
     - 4
     - 4
     - 4
   * - Cholesky
     - 1,760
     - 1,531
     - 1,394
   * - Back substitution
     - 316
     - 316
     - 316
   * - Equalization
     - 4,116
     - 3,092
     - 2,580
   * - MER
     - 64
     - 64
     - 64
   * - Group delay
     - 297
     - 295
     - 294
   * - Report
     - 68
     - 68
     - 68
   * - Total
     - 7,678
     - 6,164
     - 5,385
   * - Budget (10,000 x 3 / L)
     - 10,000
     - 7,500
     - 6,000

The Cholesky and back substitution hardly shrink with more lanes, because
the pivot chain (completion, RSQRT, scale) bounds them, so the margin falls
from 2,322 cycles at three lanes to 615 at five.

Measurement unit interface
~~~~~~~~~~~~~~~~~~~~~~~~~~

The measurement unit takes the lanes' sums and returns the report's
measured words. It drives the scalar unit through its own request port during
the MER and group delay steps, and the sequencer drives the scalar unit during
the Cholesky step. The two never overlap.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Port
     - Direction
     - Use
   * - ``clear``, ``modulation[2:0]``, ``block_exp[7:0]``
     - in
     - ``clear`` zeroes ``Psig`` and ``Perr`` before the equalization.
       ``block_exp`` is ``sA``, held through the burst
   * - ``z_valid``, ``z_i[39:0]``, ``z_q[39:0]``
     - in
     - One equalized sum ``Z[n]`` per pulse, at most one every two cycles.
       Its powers are complete in the ninth cycle after the pulse
   * - ``mer_start``, ``mer_done``, ``mer[15:0]``
     - in, out, out
     - ``mer_done`` and ``MERq`` 62 cycles after ``mer_start``
   * - ``psig[31:0]``, ``perr[31:0]``
     - out
     - Report words 5 and 6, valid from ``mer_start`` until the next ``clear``
   * - ``tw_index[L][3:0]``, ``tw_i[L][15:0]``, ``tw_q[L][15:0]``
     - in, out
     - Twiddle ``W[index]`` for each lane, combinational
   * - ``gd_valid``, ``gd_k[3:0]``, ``gd_d_i``, ``gd_d_q``, ``gd_n_i``,
       ``gd_n_q`` (40 bits each)
     - in
     - ``D[k]`` and ``N[k]``, sampled with ``gd_valid``, at most one every 17
       cycles
   * - ``gd_done``, ``gd_done_k[3:0]``, ``gd_tau[15:0]``
     - out
     - ``tau`` of frequency ``gd_done_k``, 24 cycles after its ``gd_valid``
   * - ``gd_read_k[3:0]``, ``gd_read_tau[15:0]``
     - in, out
     - Read port of the 16 group delays for the report writer
   * - ``sc_start``, ``sc_op[1:0]``, ``sc_operand[47:0]``
     - out
     - Requests to the scalar unit
   * - ``sc_mantissa[15:0]``, ``sc_exponent[7:0]``, ``sc_logarithm[21:0]``
     - in
     - Scalar unit results

Samples enter the lanes as 12-bit integers sign-extended into the 16-bit
operands, so ``Z[n]`` and the sums of the group delay are plain integer
sums.

Bank layout
~~~~~~~~~~~

Row ``i`` (0 to 24) lives in bank ``i mod L`` at local row ``q = i div L``,
and entry ``(i, j)`` is at word ``24 q + j``. The largest address is 215 at
three lanes. A word holds the raw entry after the normal equations and
``Lq`` (16 bits sign-extended into each 32-bit part) once its column is
scaled. The diagonal words keep their raw entries.

Report formats
~~~~~~~~~~~~~~

The report words are listed in the interface document's Report section.
The compute formats are:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Word
     - Format
   * - 3
     - [15:0] ``MERq``, [31:16] ``sA``
   * - 4
     - [15:0] cycle count of the analysis, [31:16] zero
   * - 5
     - ``Psig``, sum of ``DI^2 + DQ^2`` over the burst in level units
   * - 6
     - ``Perr >> 12``, the error power in 1/256 level^2 units
   * - 8 + j
     - ``Cq[j]``, I in [15:0] and Q in [31:16] (Q4.12, true tap ``Cq
       2^(-sA/2-14)``)
   * - 32 + k
     - [15:0] ``tau`` at ``k/16`` of the symbol rate, signed, 1/256 symbol,
       [31:16] zero

When a pivot was not positive, word 0 carries status 4. Words 1, 2 and 4
and ``sA`` in word 3 are written as usual, and words 3 [15:0], 5, 6, 8 to 31
and 32 to 47 are zero. Only the retired descriptors (status 1 to 3) have
every word but word 0 zero. The report
sequence number in word 0 counts the reports written before this one since
the compute reset, so the first report after a reset carries 0.

Compute registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Name
     - Access
     - Fields
   * - 0x100
     - ``CMP_STATUS``
     - RO
     - [0] analysis in progress, [1] buffer of the current or last analysis,
       [2] last analysis failed its fit ([2:1] reset 0), [7:4] step (0 idle,
       1 normal equations, 2 normalization, 3 Cholesky, 4 back substitution,
       5 equalization, 6 MER, 7 group delay, 8 report), [11:8]
       ``slot_ready``, [14:12] LANES
   * - 0x104
     - ``CMP_CONFIG``
     - RW
     - [3:0] ``load_shift``, reset value 12, sampled when a buffer is accepted
   * - 0x108
     - ``CMP_CYCLES``
     - RO
     - [15:0] cycle count of the last analysis, reset 0
   * - 0x10C
     - ``CMP_REPORTS``
     - RO
     - Reports written since the compute reset

Other addresses in 0x100 to 0x1FC read 0 and ignore writes. A compute reset
abandons the analysis in progress without a report and returns every
register to its reset value.

Clock gating
~~~~~~~~~~~~

From release 1.1 on, clk_cmp is gated inside ``cmp_core``, so that a unit
of the compute side is clocked only while it works. The gates change nothing
of the function. At its ports release 1.1 is cycle-exact to release 1.0
with the bridges' host-reset mend (see the host section, "Register and
configuration bridges"): every output equals that design's in every cycle
for the same inputs, so an analysis takes exactly the cycles of the schedule
above. Release 1.0 itself answers differently only after a host reset that
meets a transfer that a far half has taken.

Every gate is a ``clock_gate`` wrapper on ``sg13g2_slgcp_1``. The gate
instances are named ``u_clock_gate*`` and their enables ``*_clock_en``. The
registers behind each gate form its gating domain:

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Domain
     - Registers
     - Enable high
   * - Lane ``l``
     - ``g_lane[l]`` (the lane with its bank port registers) and the operand
       registers of ``g_operand[l]`` (``numer_word``, ``tap_word``)
     - The lane starts an operation in this cycle or still has a result in
       its pipeline
   * - Scalar unit
     - ``u_scalar``
     - An operation is started in this cycle or is running
   * - Measurement unit
     - ``u_meas``
     - The equalization, MER and group delay steps, until the last
       ``gd_done`` of the burst
   * - Sample window
     - ``u_window``
     - The steps that read a burst (normal equations and equalization)
   * - Report writer
     - ``u_report`` without the slot state and the retired record
     - A report is being written, either in the report step or for a
       retired descriptor, until its last write into ``u_rpt``
   * - Register files
     - ``factor_row``, ``numerators``, ``recips`` with ``back_amount``,
       ``taps`` and ``corner`` (2,840 flops at three lanes), one gate for
       each written word, 97 gates
     - The word's own write enable. ``factor_row`` has none, because it
       shifts in every cycle of the Cholesky step and comes to rest within
       about 25 cycles after it, so its gate is open for that time.

The enables of the table describe normal operation. Where a register of a
domain changes outside them, the first rule below decides and the enable is
widened.

The gates follow these rules:

* A gate's enable is high in every cycle at whose closing edge some register
  behind it could change. With the enable low, every register of the domain
  holds its value.
* Every register keeps its own enable of release 1.0, so a gate only removes
  edges at which nothing changes.
* The enable is a register output or at most two levels of logic after one.
  A domain gate sits near the root of the tree and gets its clock about
  1.5 ns before the register that launches its enable, which leaves about
  6 ns for the enable path at the slow corner after uncertainty, OCV and the
  gate's setup. Hold at a domain gate is met because its clock is early.
* The gate's test enable (``SCE``) is on ``scan_en``. In shift mode every
  gate is open, so every scan flop shifts. In capture mode ``scan_en`` is low
  and the functional enables decide, for both pulses.
* The gates are open while ``rst_cmp_n`` is asserted. Registers without a
  reset then load during a compute reset as they do in release 1.0, and the
  design leaves the reset in release 1.0's state.
* No gate gets a timing exception. The timer checks every enable for setup
  and hold at the gate in func and capture, at the slow and fast corners.
* Each gated unit asserts in its RTL that no register's own enable is high
  while its gate's enable is low. For a register that loads in every cycle,
  the assertion requires instead that its next value equals its value. The
  assertions run in every simulation.

These parts of the compute side stay ungated:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Registers
     - Reason
   * - ``u_sequencer``
     - It works in every step, drives the enables and must see a buffer
       handoff at any time.
   * - Synchronizers and reset synchronizers (``g_full_sync``,
       ``u_retire_sync``, ``g_release_sync``, ``u_rst_cmp``)
     - They sample an asynchronous level in every cycle.
   * - Registers loaded from a synchronizer or a bridge: the report slots'
       ready and release state, the retired record (``retire_held``), the
       far half of the register bridge
     - They change when another domain acts, whatever step the compute side
       is in. A slot released while the compute side idles must free its slot
       at once, or a report that waits for the slot never completes.
   * - The clock controller ``u_occ_cmp``
     - It makes the clock.
   * - SRAM clock pins
     - The macros have enables of their own, and the pins stay balanced with
       the registers.
   * - SRAM read registers (``bank_dout``, ``bufb_dout``, ``rpt_dout``)
     - They stay in their macro's own tap group. A read register gated apart
       from its SRAM's clock pin loses about 0.15 ns of OCV on the two-port
       read's 1.3 ns.
   * - The compute core's pipelines (lane sums, operand selection, twiddle
       index, buffer read port)
     - They take their operands from several domains and load in every
       cycle. Release 1.1 leaves them out of the domains.

The capture side, the bus stages, the AHB slave and the host halves of the
bridges run on clk_cap and hclk, which release 1.1 does not gate.

You verify the gating with the bench, its data and its twelve runs, and with
the lockstep check
(``scripts/lockstep_sim.sh``). The check runs release 1.0's RTL, with the
working tree's bridge, and release 1.1's side by side on the same inputs and
compares every output in every cycle, on the bench's cases and on cases that the bench lacks: a report slot
released while the compute side idles, a slot freed while all four are full
and a report waits, and a compute reset in each step. It must fail on a gate
whose enable is one cycle late. With ``--bad-enable`` the script delays
one gate's enable by a cycle in a copy of the RTL and passes only if the
outputs then differ from release 1.0's.
