Capture
=======

The capture domain runs on clk_cap (81.92 MHz). It takes the eight
interleaved channels from the sample stream, keeps a queue of up to four
burst descriptors from the MAP parser, and writes each scheduled burst into
one of the two burst buffers. There the compute domain finds it with a burst
record. A descriptor whose burst cannot be captured is retired with a status
and reaches the report writer over its own crossing. Every accepted
descriptor therefore leaves the domain exactly once, either as a burst
record or as a retirement, unless a capture reset discards it.

The domain is the module ``cap_core``. It contains the input register and
channel filter (``cap_stream``), the descriptor queue with the time counter
(``cap_desc_queue``), the preamble correlator (``cap_correlator``), and one
writer per buffer (``cap_writer``). It also holds the synchronizers of its
incoming crossing levels, the capture registers, and the arbiter of the
preamble store ``u_pre``. The spectrum-analyzer bus pipeline (``bus_pipe``)
shares the clock but is otherwise independent.

Normal operation
----------------

Sample stream
~~~~~~~~~~~~~

A sample is taken in every cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tready`` is high whenever the
capture domain is out of reset, so the stream is never stalled.

=========  ==========================================================
Bits       Field
=========  ==========================================================
[11:0]     I, signed
[23:12]    Q, signed
[26:24]    channel
[27]       burst-start flag
[31:28]    reserved, ignored
=========  ==========================================================

Each channel is expected to deliver one sample every 16 cycles on average.
The capture logic accepts any pattern, including samples of one channel in
consecutive cycles. The pre-roll needs the regularity stated under
`Sizes and margins`_.

Time counter
~~~~~~~~~~~~

The time counter counts symbol periods of 16 clk_cap cycles in 16 bits. A
pulse on ``desc_time_sync`` clears it and marks the time valid. A sample or a
descriptor taken k cycles after the cycle of the pulse (k = 0 in that cycle)
has the time floor(k / 16) mod 65,536. Every rule below on a time compares
the 16-bit difference of that time and the descriptor's start time S, read
as a signed number, with a constant. A time later than S + 8, for example,
is one whose difference from S is over +8.

Descriptors
~~~~~~~~~~~

``desc_data`` is taken in a cycle in which ``desc_valid`` and ``desc_ready``
are both high.

=========  ==========================================================
Bits       Field
=========  ==========================================================
[15:0]     start time, in symbols of the time counter
[23:16]    tag
[26:24]    channel
[27]       power level
[30:28]    modulation: 0 QPSK, 1 8-QAM, 2 16-QAM, 3 32-QAM, 4 64-QAM,
           5 128-QAM
[31]       reserved, ignored
[41:32]    length, in symbols
[50:42]    preamble length, in symbols
[61:51]    preamble offset, symbol index into the preamble store
[63:62]    reserved, ignored
=========  ==========================================================

``desc_ready`` is a register. It is low while the domain is in reset, while
capture is disabled in CAP_CTRL, until the first ``desc_time_sync`` pulse
after a reset, and while all four queue entries are occupied. It follows a
change of CAP_CTRL one cycle late and never accepts a descriptor into a full
queue.

Capture of a burst
~~~~~~~~~~~~~~~~~~

A burst goes through these steps. S is the descriptor's start time, T the
time of the matching flag, and P the first preamble sample.

1. When the time reaches S - 18, the pre-roll opens. The entry claims a
   buffer and its writer. It gets a buffer that is free when its writer
   starts (see `Sizes and margins`_), also one that a retirement freed
   earlier in that symbol period. The writer writes every sample of the
   entry's channel into the buffer as a 512-word ring. The ring starts at
   address 0 and advances by one for every sample.
2. A burst-start flag on the channel at a time T with \|T - S\| <= 8 matches
   the entry. The correlator starts with the eight samples before the flag,
   which the writer keeps as sign pairs, and the flag sample itself.
3. The correlator scores every lag L from -8 to +8 against the first 32
   reference symbols at the descriptor's offset. The score of a lag is the
   number of agreements between the sign bits of I and Q of sample
   flag + L + k and those of reference symbol k, for k from 0 to 31
   (0 to 64). P is flag + L for the lag with the highest score, and the
   lowest such lag when several tie. The result is ready 10 cycles after the
   39th sample after the flag, so within flag + 40 symbols.
4. The writer then knows the ring address of P. It writes samples until the
   last one, sample k = length - 1 counted from P, and stops. If the burst is
   shorter than the samples already written, the extra samples lie outside
   the burst and are left in the buffer.
5. From the same cycle the writer back-fills bits [26:24] of every burst word
   with bit-masked writes, one word in every cycle in which its buffer port
   is not taking a sample. The back-fill reads the reference symbols from the
   preamble store, one store word for eight symbols.
6. When both the samples and the back-fill are complete, the writer raises
   ``buf_full`` for its buffer.

The ring is started at the pre-roll instead of keeping a history of eight
samples for each channel, which would take 1,536 flip-flops. The ring
overwrites the pre-roll with the tail of a long burst, and the pre-roll is no
longer needed by then. The price is that a buffer is tied up from S - 18,
and that a descriptor must arrive in time (see `Busy`_).

Buffer contents
~~~~~~~~~~~~~~~

Sample k of the burst (k from 0 to length - 1) is at ring address
(P address + k) mod 512.

=========  ==========================================================
Bits       Content
=========  ==========================================================
[23:0]     the sample as received, I in [11:0] and Q in [23:12]
[24]       sign of I of reference symbol offset + k (1 = negative)
[25]       sign of Q of reference symbol offset + k (1 = negative)
[26]       1 for k < preamble length, else 0
[31:27]    never written, undefined
=========  ==========================================================

Bits [26:24] are 0 for every burst word after the preamble. Sample writes
take bits [23:0] only and back-fill writes bits [26:24] only, so the two
kinds of write can reach a word in either order. Words outside the burst are
undefined. In a reference symbol, bit 0 of the store's pair is the I sign and
bit 1 the Q sign.

Burst record and handoff
~~~~~~~~~~~~~~~~~~~~~~~~

``buf_record[b]`` is held in the writer's own registers, which have no reset.
It is loaded only while the capture domain owns the buffer and before
``buf_full[b]`` rises, and it does not change while ``buf_full[b]`` is high.

=========  ==========================================================
Bits       Field
=========  ==========================================================
[8:0]      ring address of P
[18:9]     length
[27:19]    preamble length
[30:28]    modulation
[31]       power level
[39:32]    tag
[42:40]    channel
[49:43]    correlation peak (0 to 64)
[54:50]    lag, P minus flag in symbols, signed
[63:55]    zero
=========  ==========================================================

The handoff of each buffer is four-phase. The capture side raises
``buf_full[b]`` only after its last write has been performed.
It lowers ``buf_full[b]`` when it sees ``buf_held[b]`` high, and it treats the
buffer as free again when ``buf_full[b]`` is low and ``buf_held[b]`` reads low.
``buf_held[b]`` passes through a ``sync_2ff`` that resets to 1, so after a
capture reset a buffer counts as held until its synchronized level has been
read low. No write reaches a buffer while its ``buf_full`` is high.

Special cases
-------------

Matching
~~~~~~~~

Only an entry whose pre-roll has opened can match. A flag matches only
entries whose descriptors were taken in an earlier cycle than its sample.
Of two entries of the same channel that both match a flag, the older one
takes it and the younger one stays queued. A flag that matches no entry is
ignored. A flag on a channel whose burst is already being captured is
compared with the queue only and does not disturb the capture.

No-show
~~~~~~~

An entry whose time passes S + 8 without a matching flag is retired with
status 2 (no-show). Its writer, if it had one, is released at the same time.
A descriptor taken at a time later than S + 8 is retired as a no-show at
once.

Busy
~~~~

A matched burst is not captured, and its entry is retired with status 1
(busy), in two cases:

- no buffer was free when its pre-roll opened, or
- the correlator was still working on an earlier burst when the flag
  matched.

The correlator is busy from a match until it has reported P, about 40
symbols later. A buffer that becomes free after the entry's writer would
have started is not given to that entry, because its pre-roll would be
incomplete. A descriptor taken at a time later than S - 19 is too late for
the pre-roll (see `Sizes and margins`_). It gets no buffer, and it is
retired as busy if its flag comes and as a no-show if not.

Bad fields
~~~~~~~~~~

A descriptor is checked when it is taken. It is retired with status 3 (bad
field) if any of these holds:

- length is 0 or over 512,
- preamble length is under 32 or over the length,
- offset plus preamble length is over 2,048,
- modulation is 6 or 7.

A descriptor with a bad field gets status 3 whatever its start time. It
occupies a queue entry until its retirement is sent.

Retirements
~~~~~~~~~~~

Retirements leave one at a time, oldest entry first. A retiring entry keeps
its queue slot until the crossing is idle, meaning ``retire_req`` is low and
the synchronized ``retire_ack`` is low. Its record is then copied into the
retire register, ``retire_req`` rises and the slot is freed. ``retire_req``
falls when the synchronized ``retire_ack`` is seen high. ``retire_ack``
passes through a ``sync_2ff`` that resets to 1, so after a capture reset no
retirement is sent until the acknowledge has been read low. The report
writer acknowledges a retirement once its report is written, so while every
report slot is full one retirement waits in the retire register. A slow
report writer therefore holds the later retirements back in the queue, and a
full queue lowers ``desc_ready``, but no retirement is lost.

=========  ==========================================================
Bits       ``retire_record`` field
=========  ==========================================================
[7:0]      tag
[10:8]     channel
[13:11]    modulation
[14]       power level
[17:15]    status: 1 busy, 2 no-show, 3 bad field
[23:18]    zero
=========  ==========================================================

Overlapping bursts
~~~~~~~~~~~~~~~~~~

Each buffer has its own writer, and both writers take the shared input
register, so two bursts can be written at the same time. A burst on one
channel that follows another closely opens its pre-roll while the earlier
burst is still being written. This overlap lasts up to 34 symbols (see
`Sizes and margins`_). A burst on another channel can be captured at the
same time if its flag does not match while the correlator is busy. A third
burst that finds both buffers in use is retired as busy.

Full queue
~~~~~~~~~~

The queue has four entries. An entry is occupied from the cycle its
descriptor is taken until the burst's flag matches with a buffer and an idle
correlator, or until its retirement has been handed to the crossing. While
all four are occupied, ``desc_ready`` is low and the MAP parser must wait. A
descriptor that waits long enough to become late is handled as a late
descriptor.

Time counter and ``desc_time_sync``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After every capture reset the time is not valid and ``desc_ready`` stays low
until a ``desc_time_sync`` pulse arrives, so the MAP parser must send one
after each capture reset. A pulse during the reset is lost. A later pulse
clears the counter again. Queued descriptors keep their start times, so such
a pulse should only come where the MAP parser's own timebase reads zero.

Reset of the capture domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` of ``cap_core`` is the synchronized capture reset, asserted
asynchronously and released on clk_cap. A capture reset alone has these
effects:

- ``s_axis_tready`` and ``desc_ready`` are low while it lasts, so no sample
  and no descriptor is taken.
- The queue, both writers, the correlator and the time counter are cleared.
  The time is not valid afterwards, and capture is disabled (CAP_CTRL reads
  0).
- Queued descriptors are discarded without a report, and a burst being
  captured is lost.
- ``buf_full`` and ``retire_req`` go low. The records and the retire register
  have no reset and keep their last values. Because the receiving
  synchronizers reset to 1, the domain takes no buffer and sends no
  retirement until it has seen ``buf_held`` and ``retire_ack`` low, so the
  reset never produces a false transfer.
- All counters in the capture registers read 0.
- The preamble store keeps its contents.
- ``bus_pipe`` has no reset, and the bus keeps running with its two-cycle
  delay.

Every capture register with a reset is cleared as soon as the reset is
asserted, so a pulse of one clk_cap cycle is enough for the capture domain.
A configuration access on the first two hclk edges after ``rst_cap_n`` rises
gets an ERROR response (see `Register and configuration bridges`_), and later
ones are served normally.

Host and hardware on the preamble store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_pre`` has one port, shared by the correlator, the two writers and the
host. In each cycle the arbiter grants one request in this order:
correlator, writer of buffer 0, writer of buffer 1, host. A host access
therefore waits until a cycle with no hardware request. Read data is on the
wrapper's output two cycles after the grant.

When a host write and a hardware read of the same word are requested in one
cycle, the hardware read goes first and returns the old contents. You should
load the store while capture is disabled and no burst is being captured
(CAP_STATUS shows the correlator idle and both buffers not capturing). A
write during a capture can change the reference of that burst partway.

Capture registers
-----------------

The host reaches the capture registers at haddr 0x200 to 0x2FC and the
preamble store at 0x400 to 0x7FC, through the configuration bridge. An
address in that range with no register reads 0 and ignores writes. A
register access completes in the cycle after it is seen, a store write in
the cycle after its grant, and a store read two cycles after its grant.

=======  ==============  ======  ==================================================
haddr    Name            Access  Fields
=======  ==============  ======  ==================================================
0x200    CAP_CTRL        RW      [0] enable, reset 0. Clearing it only stops the
                                 taking of descriptors. Queued descriptors and a
                                 capture in progress go on and get their reports.
0x204    CAP_STATUS      RO      see below
0x208    CAP_TIME        RO      [15:0] time counter
0x20C    CAP_ACCEPTED    RO      [15:0] descriptors taken
0x210    CAP_CAPTURED    RO      [15:0] bursts handed over (``buf_full`` rises)
0x214    CAP_BUSY        RO      [15:0] retirements with status 1
0x218    CAP_NO_SHOW     RO      [15:0] retirements with status 2
0x21C    CAP_BAD_FIELD   RO      [15:0] retirements with status 3
0x400    preamble store  RW      word (haddr - 0x400) / 4 in [15:0], [31:16] read 0
=======  ==============  ======  ==================================================

The counters wrap at 65,536 and are cleared by a capture reset. A
retirement is counted when its record is handed to the crossing. The unused
bits of every register read 0. In the store, symbol s is in word s / 8 at
bits [2 (s mod 8) + 1 : 2 (s mod 8)].

=======  ==================================================
Bits     CAP_STATUS field
=======  ==================================================
[0]      time valid
[1]      correlator busy
[2]      retirement pending (``retire_req``)
[6:4]    queue occupancy, 0 to 4
[8]      buffer 0 capturing (its writer is active)
[9]      buffer 0 full
[10]     buffer 0 held (synchronized ``buf_held[0]``)
[12]     buffer 1 capturing
[13]     buffer 1 full
[14]     buffer 1 held
=======  ==================================================

Sizes and margins
-----------------

The earliest matching flag comes at time S - 8, and with a lag of -8 P is the
eighth sample before it, so the ring must hold samples from S - 16 on. The
pre-roll opens at S - 18. The writer takes the channel's samples from the
third cycle of that symbol period on. It starts one cycle later for each
older entry that opens in the same period (at most three). This leaves at
least 155 cycles before the earliest flag, so every channel must deliver at
least eight samples in any 155 cycles, against 9.7 at the nominal rate.
The two symbols beyond S - 16 are the margin for this. The queue has to see
the descriptor in a symbol period before the pre-roll opens, hence the limit
of S - 19 for a descriptor's time.

The overlap of two bursts on one channel follows from the same opening. The
earlier burst ends at P + length, and the later one can open its pre-roll at
its own P - 16 - 18. With the later P right after the earlier burst's end,
both writers run together for up to 34 symbols.

The correlator needs 8 + 1 + 39 samples around the flag and reports 10
cycles after the last one (9 cycles of peak search, two lags a cycle, and one
cycle to report), which is within one symbol period at the nominal rate.

Each writer can take a back-fill word in 15 of every 16 cycles at the nominal
rate and needs one store read for eight symbols. The back-fill of a
512-symbol burst thus finishes far ahead of its last sample.
