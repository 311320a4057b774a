Astilbe-FDTS plan
=================

Astilbe-FDTS is the read detector of a 32-track linear tape drive. Four
identical lane partitions (``fdts_lane``, instances ``u_lane0`` to ``u_lane3``)
each equalize, detect and decode eight tracks. The top level (``fdts_top``)
deskews the 32 decoded byte streams in eight SRAMs and sends aligned 64-bit
words to the C1 decoder. The design is built in ASAP7 with
OpenROAD-flow-scripts at 1.0 GHz (SS, 0.63 V, 100 C). Ports and registers are
in the Astilbe-FDTS interfaces document. This plan is the specification: the
reference model in ``model/`` follows it bit for bit, and so must the RTL.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - domain
     - period (``func``)
     - source
     - logic
   * - ``clk_core``
     - 1.0 ns
     - northwest corner pin
     - lane datapath, lane registers, top deskew and read chain, register
       block core side, SRAMs
   * - ``lane_clkN`` (``lane_clk`` in a lane)
     - 8.29 ns
     - south pin of lane N
     - capture, elastic buffer write side, error FIFO read side and output
   * - ``reg_clk``
     - 10 ns
     - west pin
     - register handshake and holding registers

In ``shift`` mode every clock runs at 10 ns. The lane clock limit is 8.29 ns
so that the sustained run, 0.5% above 120 MHz, is also the timed frequency.

Every reset pin is active low and asynchronous. Each one reaches only a
reset synchronizer, whose two flops are the only ones with an asynchronous
reset; every other register has a synchronous reset, except the FIFO
storage words and pointers. The storage words are written before they are
read and need none, and a reset on them would let a core side that has not
yet seen a write-side reset pop a cleared word that was never written. The
pointers are cleared through the round trip below. In ``shift`` mode
(``scan_mode`` = 1) each reset pin bypasses its synchronizer; the register
stages after it are scan flops, which the chains control. The
synchronized core reset passes through two register stages on its way to
every ``clk_core`` register: the top's output register and the lane's input
register for the lanes, and two matching stages for the top's own logic. So
every ``clk_core`` register leaves reset in the same cycle.

A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n``
     - Resets all ``clk_core`` logic: track state, lane and top registers,
       deskew state, the core sides of both FIFOs of every lane and the core
       side of the register handshake. The FIFO round trip then resets the
       lane-clock sides as well. ``c1_valid`` stays low, and ``reg_ack``
       shows only an acknowledge that the core gave before the pin fell
       (see "Resets and the register port" in the interfaces document). The
       ``reg_clk`` holding registers keep their values.
   * - ``rst_laneN_n``
     - Resets lane N's capture registers and the lane-clock sides of its
       FIFOs, and through the round trip their core sides. Track state and
       coefficients are kept. Samples that arrive meanwhile are dropped and
       the error port sends zero words. The next word the core takes raises
       ``dsk_lost``, so the top makes the lane's eight tracks absent until
       their next sync marks. If any track was locked, that word also sets
       ``LOCK_LOST`` (see "Lock status").
   * - ``rst_reg_n``
     - Resets the register side of the handshake (see "Resets and the
       register port" in the interfaces document).

No port accepts a transfer while the logic behind it is in reset.

Asynchronous FIFOs and their reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane holds two asynchronous FIFOs: the elastic buffer (8 entries of 66
bits from ``lane_clk`` to ``clk_core``) and the error return (8 entries of 32
bits from ``clk_core`` to ``lane_clk``). Both use 4-bit binary pointers with
Gray copies, and each Gray pointer crosses through a two-flop synchronizer.
These four Gray buses per lane (16 in all) and the register handshake are the
only multi-bit crossings.

Because resets are synchronous, a side whose clock is stopped cannot clear its
pointers. Each FIFO therefore leaves reset through a round trip. Each side X
has a request flag ``hold_X``, set while its own reset is asserted and
cleared once its reset has ended and it sees the other side's
acknowledge. The other side's acknowledge is its synchronized copy of
``hold_X``. A side is held in reset, with ``full`` or ``empty`` forced,
while its own request, its synchronized copy of the other side's request
or its acknowledge is high.

A Gray pointer may change by one bit per edge only, so a side whose own
reset has begun keeps its pointers until it sees the other side's
acknowledge, which shows that side already held. It clears them in that
edge and lowers its request at a later edge, never in the same one. The
other side stays held for two of its own edges after it sees the request
fall, by which time the cleared Gray pointer has crossed. A side that sees
the other side's request clears its pointers at once, since that side is
held by its own request until the acknowledge returns. The pointers have
no other reset. A side whose clock stops
after at least six edges in its reset therefore holds the other side in
reset, and the pointers never restart on one side alone. The flag's reset is
synchronous too, so a lane clock that has not run in its reset since
power-up leaves the flag at its power-up value, and the elastic buffer's
core side may then take words that were never sent. Every lane clock must
therefore have six edges within the power-up reset. The round trip takes
about three cycles of each clock.

Lane partition
--------------

Data flow
~~~~~~~~~

The capture registers take ``sample``, ``sample_valid`` and
``sample_frame`` at the south pins. A valid word is written into the elastic
buffer as 66 bits: the 64 sample bits, the frame bit and a lost bit. The
lost bit is set on the first word written after a sample was dropped at a
full buffer or after a reset of the write side. A word that finds the buffer
full, or the write side in reset, is dropped.

The datapath processes one track per core cycle. A frame of eight slots
starts when the buffer holds a word: slot s carries track s and its sample
byte ``sample[8s+7:8s]``. Frames run back to back while words are available,
and an empty buffer idles whole frames. At 1.0 GHz a frame takes 8 ns, so a
lane takes up to 125 M words/s against 120.6 M words/s in the sustained run,
a headroom of 3.5%.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 0
     - select the slot's sample byte, read the track's state entry
   * - 1
     - Booth partial products of the forward taps, compressed to about six rows
   * - 2
     - remaining compression and the final adder of the equalizer output
   * - 3
     - subtract the feedback filter's sum of past decisions
   * - 4
     - form the discriminant terms and both candidate errors
   * - 5
     - final discriminant add, sign compare, decision and error select
   * - 6
     - loop errors, code bit, sync search and decoder step
   * - 7
     - LMS update and write-back of the whole entry, deskew event and error
       word out

A track's decision leaves stage 5 and is written back at stage 7, so the same
track's next sample reads it at stage 0, eight cycles after it was made. The
pipeline never grows past eight stages between read and write-back.

The state file holds one entry per track in flops, with one clock gate per
entry. An entry is clocked only when it is written: at its track's
write-back, or by a register write.

Track state
~~~~~~~~~~~

The equalizer, detector, adaptation and loop errors run on every word that
the datapath takes, whatever its frame bit; the frame bit only enables the
sync search and decoding. Below, k is the index of the sample being
processed and T is ``FFE_TAPS`` (8, set from the first cell count; 8 to 14
are accepted). Decisions are written â with values +1 and
-1 and are stored as one bit (1 for +1).

.. list-table::
   :header-rows: 1

   * - field
     - width
     - holds at the read of sample k
     - reset
   * - ``delay``
     - 8 T
     - x(k-1) to x(k-T), 8-bit signed
     - 0
   * - ``ffe_c``
     - 16 T
     - forward coefficients c(0) to c(T-1), 16-bit signed
     - c(2) = 4096, others 0
   * - ``fb_d``
     - 3 x 14
     - feedback coefficients d(1) to d(3), 14-bit signed
     - 0
   * - ``history``
     - 4
     - â(k-2), â(k-3), â(k-4), â(k-5)
     - all -1
   * - ``u_last``
     - 13
     - u(k-1), signed
     - 0
   * - ``v_last``
     - 14
     - v(k-2), signed
     - 0
   * - ``timing_acc``, ``gain_acc``, ``offset_acc``
     - 3 x 18
     - loop error accumulators, signed
     - 0
   * - ``sync_shift``
     - 24
     - the last 24 code bits, newest in bit 0
     - 0
   * - ``mode``
     - 2
     - 0 idle, 1 hunting, 2 locked
     - 0
   * - ``phase``
     - 2
     - code bits received of the current code word (0 to 2)
     - 0
   * - ``have_word``
     - 1
     - a complete code word is waiting for its successor
     - 0
   * - ``byte_bits``
     - 6
     - decoded bits of the byte in assembly
     - 0
   * - ``pairs``
     - 2
     - decoded bit pairs in ``byte_bits``
     - 0
   * - ``first``
     - 1
     - the next byte is the first of a frame
     - 0

At T = 8 an entry holds 357 bits and a lane 2,856 bits of track state. The
per-track ``TRACK_CONFIG`` fields are kept in lane registers outside the
state file.

Datapath arithmetic
~~~~~~~~~~~~~~~~~~~

Shifts written ``>>>`` are arithmetic (rounding toward minus infinity), and
``sat_n`` clamps to the range of an n-bit signed number. Every sum is exact
unless a ``sat`` is shown.

Equalizer (stages 1 and 2). With h(i) = c(i) >>> 6, a 10-bit signed
multiplier, and x(k) the new sample::

    S(k) = sum over i = 0 .. T-1 of x(k-i) * h(i)
    y(k) = sat_12(S(k) >>> 6)

Feedback filter (stage 3). With g(j) = d(j) >>> 4, a 10-bit signed value::

    u(k) = y(k) - ( g(1)*â(k-2) + g(2)*â(k-3) + g(3)*â(k-4) )

u(k) fits 13 bits.

Detector (stages 4 and 5). The depth-two search decides â(k-1) with sample k.
Following Kenney, Carley and Wood (Multi-level decision feedback
equalization for saturation recording, section V), the tree search on a
(1,7) coded channel reduces to one linear discriminant. T1 and W are the
``DETECTOR`` register fields::

    v(k-1) = u(k-1) - T1*â(k-2)
    L(k)   = u(k) + ((W * v(k-1)) >>> 5)
    â(k-1) = +1 if L(k) >= 0, else -1
    e(k-1) = v(k-1) - 64*â(k-1)

The ideal equalized signal is 64 â(k) + T1 â(k-1) plus the postcursors that
the feedback filter cancels. Stage 4 computes v(k-1), the product term and
both candidate errors v(k-1) - 64 and v(k-1) + 64; stage 5 adds, compares
and selects.

Adaptation (stage 7). Sign-error LMS updates both filters from e(k-1) with
the step exponents of ``TRACK_CONFIG``, when its adaptation bit is set. With
s = +1 if e(k-1) >= 0 and -1 otherwise::

    c(i) <- sat_16( c(i) - s * (x(k-1-i) >>> mu) )         i = 0 .. T-1
    d(j) <- sat_14( d(j) + s * â(k-2-j) * 2^dstep )        j = 1 .. 3

The update computed with sample k comes from the error of sample k-1 and is
used from sample k+1 on. The delay line holds x(k-1) to x(k-T), exactly the
samples the gradient reaches. If a register write and an update meet on one
coefficient in one write-back, the register write wins.

Loop errors (stage 6). Timing uses the Mueller and Muller detector on
decisions, gain and offset use the decision error::

    timing(k) = â(k-2)*v(k-1) - â(k-1)*v(k-2)
    gain(k)   = â(k-1)*e(k-1)
    offset(k) = e(k-1)

Each term is added into its 18-bit accumulator with saturation. The frame
whose index (the count of words taken before it since the core reset, lost
and gated words included) is f sends the error word
of track f mod 8: after that track's addition, the word takes
``sat_10(timing_acc >>> 5)``, ``sat_9(gain_acc >>> 6)`` and
``sat_9(offset_acc >>> 6)``, and the three accumulators are cleared. The word
is written into the error FIFO, or discarded if the FIFO is full.

Write-back (stage 7). The entry receives the delay line shifted by one (x(k)
in front), the updated coefficients, the history {â(k-1), â(k-2), â(k-3),
â(k-4)}, u_last = u(k), v_last = v(k-1) and the new loop, sync and decoder
fields.

Sync mark and decoding
~~~~~~~~~~~~~~~~~~~~~~

Data are written with the rate 2/3 (1,7) code in NRZI, so a code bit is 1
where the magnetization changes. The code bit of sample k is
b = â(k-1) xor â(k-2). Each sample of a track performs these steps in order,
with f the frame bit and lost the lost bit of the word:

1. Shift b into ``sync_shift``.
2. If lost is set, clear ``sync_shift``, set ``mode`` to hunting if f = 1,
   else idle, and stop. The equalizer's delay line still holds samples from
   before the gap, and their decisions could otherwise complete a sync mark
   cut by the gap at a wrong bit position.
3. If f = 0, send an end event if ``mode`` is locked, set ``mode`` to idle,
   and stop.
4. If ``mode`` is not locked, compare ``sync_shift`` with ``SYNC_PATTERN``.
   On a match set ``mode`` to locked and clear ``phase``, ``have_word``,
   ``pairs`` and ``byte_bits``, and set ``first``. Otherwise set ``mode`` to
   hunting. Stop.
5. If the newest nine code bits are all 0, send an end event, set ``mode`` to
   hunting and stop. No (1,7) sequence holds more than seven zeros in a row,
   so this run marks the end of the data.
6. If ``phase`` is 2, a code word is complete: set ``phase`` to 0, and if
   ``have_word`` is 0 set it, else decode. Otherwise add 1 to ``phase``.

Decoding takes the code word w = ``sync_shift[5:3]`` with its predecessor
p = ``sync_shift[8:6]`` and successor n = ``sync_shift[2:0]`` (bits written
oldest first) and gives two data bits:

.. list-table::
   :header-rows: 1

   * - condition
     - data bits
   * - w = 000
     - 00 if the newest bit of p is 1, else 01
   * - w != 000, n = 000
     - 00 if the oldest bit of w is 1, else 10
   * - w = 101, 100, 001, 010
     - 00, 01, 10, 11
   * - w = 011, 110, 111
     - 00

The encoder maps data pairs 00, 01, 10 and 11 to 101, 100, 001 and 010, and
replaces the pairs 00 00, 00 01, 10 00 and 10 01 with 101 000, 100 000, 001
000 and 010 000, so that no two ones meet. Pairs are taken most significant
first. When ``pairs`` is 3, the new pair completes the byte
{``byte_bits``, pair}, which is sent as a byte event with its sync flag equal
to ``first``; then ``first`` and ``pairs`` are cleared. Otherwise the pair is
shifted into ``byte_bits`` and ``pairs`` is incremented.

A frame on tape is a preamble of alternating code bits (1010...), the 24-bit
sync mark, the coded data and the postamble 010 000 000 000. The sync mark
0x802004 holds two runs of nine zeros, which no data sequence holds. After
the last data word, the postamble decodes to two pairs and its zero run then
ends the frame, so the partial byte is dropped. Between frames the tape
carries coded data, and a preamble or an erased stretch is at most 1,000
code bits long. The adaptation runs through such a stretch as well, and with
the reset ``TRACK_CONFIG`` a longer one lets the sign-error LMS drift until
frames decode with wrong bytes or their sync mark is missed.

Lock status
~~~~~~~~~~~

``LANE_STATUS`` bits 15:8 show which tracks are locked at the moment of the
read, and ``TRACK_STATUS`` shows one track's mode. Neither keeps a record, so
a track whose frame is cut short leaves no trace once it is idle or hunting
again. ``DROP_COUNT`` does not give one either, because it counts every word
with the lost bit whether or not a track is locked, and a read gate that
closes early drops no word at all. From release 1.2 each lane therefore holds the flag
``LOCK_LOST`` in ``LANE_STATUS`` bit 1.

The flag is set when a locked track leaves lock before its end-of-data mark.
That is a sample that finds ``mode`` locked in a word with the lost bit set
(step 2 above) or with f = 0 (step 3). The end-of-data mark (step 5) does
not set it, and neither does any word while the track is hunting or idle.
Stage 6 makes the comparison with the track's old mode, and a register
beside the stage-7 registers passes the result to the lane registers. They
set the flag at the edge at which the state file takes the sample's new
mode, so a read of ``LANE_STATUS`` that shows the track no longer locked
also shows ``LOCK_LOST``.

A write to ``LANE_STATUS`` with bit 1 high clears the flag, and a core reset
clears it too. A loss in the same cycle as the clearing write leaves the
flag set, so that no loss goes unseen. Bits 0 and 15:8 stay read-only. The
interfaces document gives the latency that the lane must meet.

Register access to track state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register write to a coefficient of track t never takes a slot from a
sample. It waits in a pending register until stage 7 either carries a sample
of track t, in which case it replaces the field in that write-back, or
carries no sample while no sample of track t is in stages 0 to 6, in which
case it writes the field alone. The second condition counts the sample that
stage 0 reads in the same cycle. Otherwise a sample that had read the entry
before the write would later write the old value back. A read of a track
field returns the stored value directly. The interfaces document gives the
latency bound.

Error return and deskew events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The error FIFO receives one word per frame. Its lane-clock side reads one word
per ``lane_clk`` cycle into the ``error`` output register, or sends 0 when
the FIFO is empty or either side is in reset. Each word names its track, so
the front end never depends on the rotation.

Stage 7 registers at most one deskew event per cycle onto the ``dsk_``
port, since each track makes at most one event per sample. ``dsk_lost``
pulses at the start of a frame whose word carries the lost bit.

Top level
---------

Deskew writes
~~~~~~~~~~~~~

The deskew buffer holds 256 bytes per track in a ring of 32 words. SRAM 2p
holds tracks 0 to 3 of lane p and SRAM 2p+1 holds tracks 4 to 7, at word
address 32 (t mod 4) + (w mod 32) for ring word w. No SRAM is written by two
lanes, and each takes at most one byte write per cycle with its byte mask.

Each track has a free-running byte write pointer. At a sync byte the pointer
first moves to the next word boundary, and stays where it is if it already
sits on one. Each byte of a frame is written at the pointer, which then
advances. Track t is numbered 8 x lane + ``dsk_track``.

Frames
~~~~~~

The top assigns frames from the sync marks it receives, so that a track which
missed a frame cannot carry a stale tag. At most two frames are in flight:
the frame being read (A) and the next one (B). Each has, per track, a joined
flag, an absent flag, an ended flag, its start word and its byte count.

* A sync byte from an enabled track joins it to the newest open frame if that
  frame's join window is still running and the track has not joined it yet.
  Otherwise the sync byte opens a new frame, whose window starts, and the
  track joins it. A sync byte that would open a third frame is dropped and the
  track is absent until its next sync mark.
* Joining a frame ends the track's previous frame, if any.
* An end event ends the track's current frame. Later bytes without a sync
  flag are dropped until the next sync byte.
* The join window runs ``SYNC_WINDOW`` x 64 core cycles from the opening of
  its frame. It must be longer than the largest skew between tracks and
  shorter than the time between two sync marks of one track, or a track
  that missed one sync mark joins the older frame with its next one. The
  default of 25.6 us suits 200 bytes of skew (19.9 us at 120.6 MS/s) and
  frames of 264 bytes or more.

A track is absent in a frame when it is disabled, did not join the frame
before its window expired, overflowed its ring, was in a lane that raised
``dsk_lost`` after it had joined the frame, or was dropped by the read side
for lateness (below). An absent track is sent as zero words, sets its
``ABSENT`` bit, is not waited for, and comes back at its next sync mark.

Read side
~~~~~~~~~

No words are sent while no frame is open. Once frame A is open, the read
side waits until every enabled track has joined it or its window has
expired. Then it sends the frame word by word. For word g, a track is:

* ready, if it joined A, is not absent, and holds bytes 8g to 8g+7 of A, or
  its frame has ended after byte 8g;
* done, if it is absent in A or its frame ended at or before byte 8g;
* waiting, otherwise, and an enabled track that has not joined A is waiting
  while A's window runs.

When every track is done, frame A is complete: ``FRAME_COUNT`` increments and
B, if open, becomes A. When no track is waiting, word g of tracks 0 to 31 is
sent as 32 beats, byte 8g + j of a track's frame in bits 8j+7:8j of its beat: a ready track's ring word, with the bytes after the end of
its frame set to 0, and a zero word for a done track. While some track is
waiting and any track's ring holds ``RING_HIGH`` or more unread words, every
waiting track becomes absent in A. Then one stopped lane, or one short track,
delays the others by at most the time to fill ``RING_HIGH`` words.

A track's unread words run from the oldest word that the read side still
needs from it to its write pointer. The word at a track's write pointer
counts once it holds a byte. A word of group g counts as unread until
the whole group has been read from the SRAMs, and a track that becomes
absent in A while its group is being read keeps its words of A counted
until then. A byte that would land on an
unread word is dropped, and the track overflows: it is absent for the rest of
that frame and sets its ``OVERFLOW`` bit. With the rule above this happens
only when C1 back-pressure holds the read side.

Read chain and C1 output
~~~~~~~~~~~~~~~~~~~~~~~~

A read request starts at the west end and travels east with the data, one
register stage per SRAM pair. Track t's SRAM is read when the request passes
its pair, and every beat reaches the 8-entry C1 buffer at the east edge with
the same latency. Reads are issued only against free buffer credit, and a
credit returns when its beat leaves the buffer for the output register, 9
cycles after its read was issued, so with ``c1_ready`` high 8 beats leave in
every 9 cycles and a group's 32 beats within 35 cycles. That
register loads when ``c1_ready`` is high or ``c1_valid`` is low, so a beat
and ``c1_valid`` hold until the C1 decoder takes it. After the 32 reads of a
group the read side waits for them to complete and settles before the next
group, so with words waiting a word of 32 beats takes 45 cycles
(711 M beats/s), nearly eighteen times the 40.2 M beats/s that 32 tracks
need at 120.6 Msamples/s (the testbench's ``backpressure`` run).
``c1_valid`` falls without a transfer only when the core enters reset, so
the C1 decoder must be reset with ``rst_core_n``. By
the ready rule a read never targets a word in the cycle in which that word
is written.

Register block and configuration bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register block sits at the west end. ``reg_req`` and the core's
acknowledge cross as levels, each through a two-flop synchronizer, and
address and data are sampled only while the synchronized request is high. A
lane access travels on the pipelined ``cfg_`` bus to the lane's north pins
and its ``cfg_ack`` returns on a matching pipeline.

Sizes and floorplan
-------------------

The first synthesis replaced the plan's estimates. At ``FFE_TAPS`` = 8 a
lane holds 35,157 cells (4,326 um2, 5,109 flops), of which the state file
takes 6,158 cells and 2,864 flops and the Booth equalizer 4,897 cells. The
top's own logic holds about 32,400 cells with about 4,700 flops after the flow's
synthesis, most of it the per-track frame state of the deskew. Both are far
above the 24,000 and 12,000 cells first planned, and the planned sizes are
corrected to these figures (``runs/lane_ffe_taps.rst``).

The SRAM (8.36 x 33.6 um) stands upright, in orientation R0 or MY, because a
FinFET process keeps fins and gates in one direction across the die and does
not allow a 90-degree rotation. Its pins are on its west edge. The SRAMs
stand in pairs above their lane, back to back over the lane's ``clk_core``
pin, the west one in R0 and the east one in MY, so that their pin edges face
the open fields of top logic on either side. The 4.32 um gap between the
backs holds the trunk's leaf buffer for the lane. The four lanes abut along
the south edge in lane order from west to east, above a 2.16 um strip of 8
row heights, and each south port is drawn at its lane pin's position and
layer. The register block sits at the west end of the north region and the
C1 output stage at the east end.

Every south port but the four lane clocks has a buffer of the top's own in
the strip, so that no port goes straight into a lane. The strip holds two
rows in its middle, from 0.81 to 1.35 um, which keep a row height from the
die edge and from the lanes because a cell's rails reach 9 nm past its
row. The core starts at 0.81 um, so these rows take the same rails, M5
straps, taps every 25 um and M7 straps as the north region, and one M6
strap pair runs along the strip. Each buffer is fixed at the free site of
either row nearest its port, at most 0.3 um to one side where a tap is in
the way, and it and both its nets are kept from repair. An input port
drives a ``BUFx2`` that drives the lane pin, and a lane's ``error`` pin
drives a ``BUFx4`` that drives the port's 10 fF load (RVT). The lane
clocks go straight to their lane pins, where each lane's own clock tree
starts. In the first run with the strip (Top south strip buffers, in the
run records) every buffer fit in the lower row within 0.18 um of its port.

An SRAM blocks M1 to M4, so over a pair only M6 runs east to west, and
every net between the fields on either side of a pair must cross it there
or in the band between the lanes and the SRAMs. Facing pairs with an
11.664 um channel and a 2.58 um band overflowed global routing in the
channels, and back-to-back pairs with the same band overflowed under and
over the pairs (``runs/top_route.rst``). The band is therefore 11.76 um,
free of rows along the whole die, which makes the north region 45.36 um
high.

The lane outline follows its measured area: 4,326 um2 of cells plus 371 um2
of scan growth at 58% needs an 8,099 um2 core, and with four lanes under a
38 um north region a 3:1 die gives 4a = 3 (b + 38), so a lane is about
95.3 x 89.1 um. Its width is rounded up to 95.472 um, a multiple of 0.432
um (the least common multiple of the site and the M3 and M5 pitches), so
that every abutted lane starts on the top's tracks. The routed lane holds
34,973 cells (4,733 um2) at 58.75% utilization. With the 11.76 um band the
die is 381.888 x 136.62 um (52,174 um2, 2.80:1). The top's utilization,
standard cells and SRAMs over the die outside the lanes, is 36.6% at
placement: the upright SRAMs fix the north region across the full width of
the four lanes, so the 53% starting figure is not reached.

RTL freeze
~~~~~~~~~~

The RTL is frozen, and the outline below is fixed from the measured areas
of the routed lane and of the top routed with it (run E in the top's
route record). After freeze an RTL change needs a reason from a report, a
review or a failing test, and the change names it.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 381.888 x 136.62 um (52,174 um2, 2.80:1)
   * - lane partition
     - 95.472 x 89.10 um, four abutted from x = 0 at y = 2.16 um
   * - south strip
     - 2.16 um, two rows of port buffers from 0.81 to 1.35 um
   * - band between the lanes and the SRAMs
     - 11.76 um, no rows
   * - north region
     - 45.36 um, from the SRAM's 33.6 um and the band
   * - SRAM pairs
     - back to back over each lane's ``clk_core`` pin, 4.32 um apart
   * - utilization
     - 58.75% in a lane; at the top 45.9% of its rows, and 37.6% for cells
       and SRAMs over the die outside the lanes (routed, run E)

Clock trees and budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - ``clk_core`` insertion
     - 270 ps for the trunk from the northwest corner to a lane's
       ``clk_core`` pin, 230 ps inside a lane, 100 ps margin (600 ps in
       all); see the derivation below the table
   * - ``clk_core`` skew
     - 40 ps inside a lane, 30 ps between lane pins, 30 ps between top and
       lane registers (100 ps in all)
   * - lane clocks
     - 350 ps insertion and 80 ps skew, inside the partition
   * - ``clk_core`` stage
     - 1,000 ps less 30 ps uncertainty, 5% derate, clock to output and setup
       leaves about 830 ps of logic and wire
   * - lane boundary
     - 40% of the period inside the lane, 60% outside
   * - crossings
     - 1.0 ns per bit, 150 ps bit-to-bit spread on Gray buses
   * - SLVT
     - at most 35% of cells, per level and in all
   * - static IR drop
     - 1% inside a lane, 2% at the top (3% per rail in all, TT, 4 mW per SRAM)

Until release 1.3 the insertion was shared as 300 ps of trunk and 200 ps
inside a lane. From 1.3 every gated lane register has one clock-gate stage
in its clock path, and the second build of 1.3 measured the lane's own
``clk_core`` tree at 172.8 to 203.5 ps from its pin at SS (skew 30.7 ps),
while the trunk used less than its share: the arrival at the cell pins that
the four lane pins drive was 213.7 to 225.7 ps at SS (spread 12.0 ps) and
155.3 to 165.8 ps at FF, and the latest sink across the hierarchy was 448.8
ps (an SRAM clock pin), which bounds the trunk's use from above at
448.8 - 203.5 = 245.3 ps. The share therefore moves 30 ps from the trunk to
the lane: 270 ps for the trunk, 230 ps inside a lane, and the 100 ps of
margin against the 600 ps requirement stays. The skew shares do not change.
The trunk arrival is set by the top's balancing, which delays the lane
branches to meet the top registers, and not by the trunk wire alone. The
figures are those of ``make sta-checks`` on the second build, and the
release run of 1.3, which rebuilt the same databases, measured every one
of them again to the tenth of a picosecond; in it the lane's own tree in
place reads 175.9 to 206.5 ps from its pin at SS (Release 1.3 run record,
"The second build" and "The release run"). The clock check holds the lane's insertion
and skew from its pin, the trunk arrival at each lane pin and the spread
across the four, and every sink across the hierarchy, at SS and FF. The
shares bound insertion only: paths across the lane boundary are judged by
flat timing at SS and FF, which any change to either tree reruns.

``clk_core`` runs east from the northwest corner as a balanced binary trunk
to each lane's ``clk_core`` pin at the middle of its north edge: a root
buffer at the port, a repeater, a centre branch, west and east branches and
one leaf buffer per lane, all SLVT ``BUFx12`` at double width and spacing.
The top's registers hang on a register tree grown from a tap at the centre,
and delay buffers ahead of the tap bring their mean arrival to the lanes'
full latency. The SRAM clock pins join the register tree at the leaf nets of
their nearest registers. Each lane clock enters at the middle of its lane's
south edge.

Clock gating
------------

From release 1.3 every register bank that loads on an enable and repays a
gate is clocked through ``fdts_clock_gate``, an ASAP7 ICG behind a wrapper
whose test enable is ``scan_en``. A gate's enable comes from registers or a
short decode of registers, because the gate's clock arrives ahead of its
flops by the gated subtree's delay and the enable path loses that time. The
enable covers every condition under which the bank changes, the synchronous
reset included, and where the exact load condition is only known late in
the cycle the gate opens on a coarser registered condition and the bank's
own next-state logic picks the load. A checker beside each gate
(``fdts_gate_check``) asserts at every edge that a bank whose gate is closed
would not have changed.

.. list-table::
   :header-rows: 1

   * - level
     - gated banks
     - gates
     - flops behind gates
   * - lane
     - per-track state file (from 1.0), elastic-buffer and error-FIFO words,
       lane registers and their counters, the word register, the error word,
       the field read data and the read data output
     - 42
     - 3,950 of 5,063
   * - top
     - per-track frame state, window ages and per-lane counts, read control
       status and issue fields, deskew write pointers and SRAM write
       registers, read-chain slices, the C1 buffer, register block,
       configuration bus stages and the core side of the register handshake
     - 102
     - 4,353 of 4,689

Synchronizers, Gray pointers, reset synchronizers, the reset distribution,
spare flops and every SRAM and lane clock pin stay on free-running leaves.
The lane's boundary input registers, capture registers and datapath
pipeline, which load in nearly every cycle, stay free-running too.

In ``shift`` ``scan_en`` opens every gate, so the chains shift on every
edge. In capture the enables act, so their logic is tested. Before the
top's tree is built, each gate is copied until every copy drives at most
20 registers within 28 um (width plus height) and one SRAM column, and
each copy stands at the centre of its registers with the same clock,
enable and test enable. The copies are sinks of the register tree like the
free-running registers, so every gated register sits one gate below a leaf.
The gate then makes its registers later than the free-running ones, so
delay buffers go in ahead of every early group (the free-running registers
of a leaf, an SRAM's clock buffer, an early gate) until each meets the
gated registers' mean arrival, and then ahead of each lane's leaf buffer
until the lanes meet the top. A first build that gave each of the 102
gates a tree of its own left the gated registers spread over 145 ps after
the tree, since the builder does not balance such trees against each
other. The lane's tree builder balances its gates itself.

Input transition limits
-----------------------

Each level's Liberty view carries a fixed input transition limit L on
every non-clock input pin. The top's repair and sign-off, and an
integrator's tools, read it from the view, and the level is timed with an
edge of exactly L at every such input (``lane-limit`` and ``top-limit``).

.. list-table::
   :header-rows: 1

   * - level
     - L at SS
     - L at TT
     - L at FF
   * - ``fdts_lane``
     - 160 ps
     - 110 ps
     - 80 ps
   * - ``fdts_top``
     - 120 ps
     - 85 ps
     - 60 ps

The lane's L is half the kit's 320 ps data-slew limit at SS, which leaves
the pin's own port buffer well inside the Liberty tables (the release 1.0
lane, timed at 320 ps, showed 111 slew violations behind its pins). The
top's L is lower because ``c1_ready`` has only 550 ps of its cycle left
after the C1 decoder's 450 ps, and at 160 ps it missed setup into the skid
buffer by 1.1 ps on the first build of release 1.1. The TT and FF values
are about 0.7 and 0.5 of the SS value. Every value lies above release 1.0's measured limits (lane 59.3, 36.7
and 22.7 ps, top 104.0, 66.8 and 42.6 ps). L is not taken from a measured
edge, because the top repairs each lane-pin net to 75% of the lane's L, so
a limit derived from the repaired edges would loosen in every round.

Every non-clock port has one buffer placed at its pin, so the pin's load is
a single cell input or output.

Spare cells
-----------

Both levels carry clusters of spare cells for metal-only ECOs. A cluster
holds one each of ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``,
``AND2x2``, ``OR2x2``, ``XOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AO22x1`` and
the non-scan ``DFFHQNx1``, all RVT, with a ``TIELOx1`` on every input and
every output open. Every point of a level's own rows lies within 20 um of a
cluster's centre. The lane's core takes 12 clusters. At the top only the
north region outside the SRAMs and the south strip are the top's rows, and
they take 42.

Test
----

Scan flops replace every flop but the reset synchronizers' first stages
where chains would end on them, in chains that stay inside one clock domain.
Clock gates are ASAP7 ICG cells behind a wrapper whose test enable is
``scan_en``. In ``shift`` both ``scan_en`` and ``scan_mode`` are 1; in
``func`` both are 0.

Channel model and cases
-----------------------

The channel generator in ``tests/gen/`` writes random user data, codes it
with the (1,7) code above, writes NRZI transitions through a Lorentzian
transition response and adds Gaussian noise, then quantizes to 8-bit
samples. The density (PW50 over the code bit period) is 1.8, an isolated
transition peaks at 120 LSB and the noise is 3.0 LSB rms. Each track has its
own skew, and frames have unequal lengths. The
reference model in ``model/`` computes the decoded bytes, the deskew events
and the C1 stream from those samples, and the cases in ``tests/cases/`` hold
samples, register writes and the expected results for the testbench.
