Astilbe-FDTS interfaces
=======================

This document gives every port and register of ``fdts_top`` and of the lane
partition ``fdts_lane``, and what you see at them. The datapath arithmetic
behind the status fields is in the plan (Astilbe-FDTS plan, section
"Lane datapath").

Top-level ports
---------------

All inputs are driven by ``BUFx4_ASAP7_75t_R`` and every output loads 10 fF.
Resets are active low and asynchronous at the pin.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_core``
     - in
     - 1
     - 
     - northwest corner
     - core clock, 1.0 GHz
   * - ``rst_core_n``
     - in
     - 1
     - 
     - west
     - core reset
   * - ``reg_clk``
     - in
     - 1
     - 
     - west
     - register port clock, 100 MHz
   * - ``rst_reg_n``
     - in
     - 1
     - 
     - west
     - register port reset
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - west
     - word address, stable while ``reg_req`` is high
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - west
     - write data, stable while ``reg_req`` is high
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - west
     - 1 for a write, 0 for a read
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - west
     - request level
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - west
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - west
     - read data, valid while ``reg_ack`` is high
   * - ``lane_clkN`` (N = 0 to 3)
     - in
     - 1
     - 
     - south, lane N
     - forwarded sample clock, up to 120.6 MHz
   * - ``rst_laneN_n``
     - in
     - 1
     - 
     - south, lane N
     - lane N front-end reset
   * - ``laneN_sample``
     - in
     - 64
     - ``lane_clkN``
     - south, lane N
     - eight 8-bit samples, track 0 in bits 7:0
   * - ``laneN_valid``
     - in
     - 1
     - ``lane_clkN``
     - south, lane N
     - the word carries samples
   * - ``laneN_frame``
     - in
     - 1
     - ``lane_clkN``
     - south, lane N
     - read gate: sync search and decoding are enabled
   * - ``laneN_error``
     - out
     - 32
     - ``lane_clkN``
     - south, lane N
     - loop error word
   * - ``c1_data``
     - out
     - 64
     - ``clk_core``
     - east
     - deskewed word of one track
   * - ``c1_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - beat valid
   * - ``c1_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - C1 decoder takes the beat
   * - ``scan_en``
     - in
     - 1
     - 
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - 
     - west
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 23
     - see below
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 23
     - see below
     - west
     - scan chain outputs, tied low before scan insertion

Scan chains: chains ``5N`` to ``5N+3`` are the ``clk_core`` chains of lane N,
chain ``5N+4`` is its ``lane_clkN`` chain, chains 20 and 21 are the top's
``clk_core`` chains and chain 22 is the top's ``reg_clk`` chain. In shift mode
every clock runs at 100 MHz and the scan ports have 4.0 ns of input and
output delay against their chain's clock.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget
     - reference
   * - ``laneN_sample``, ``laneN_valid``, ``laneN_frame``
     - ``func``
     - valid from 1.5 ns before to 1.5 ns after the rising edge of ``lane_clkN``
       (input delay 1.5 ns minimum, 6.79 ns maximum)
     - clock pin
   * - ``laneN_error``
     - ``func``
     - output delay 4.6 ns maximum, 0 ns minimum
     - clock pin
   * - ``c1_data``, ``c1_valid``, ``c1_ready``
     - ``func``
     - 450 ps input and output delay
     - mean clock arrival at the port registers
   * - ``reg_*``
     - ``func``
     - 4.0 ns input and output delay
     - ``reg_clk``
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - 4.0 ns input and output delay
     - the chain's clock

Register port
-------------

The register port is a four-phase level handshake on ``reg_clk``. You raise
``reg_req`` with ``reg_addr``, ``reg_write`` and ``reg_wdata`` stable, wait for
``reg_ack``, take ``reg_rdata`` for a read, lower ``reg_req`` and wait for
``reg_ack`` to fall before the next request. Request and acknowledge cross
between ``reg_clk`` and ``clk_core`` as levels, each through a two-flop
synchronizer, so an access takes about 8 ``reg_clk`` cycles plus the core's
access time. An access to an address that holds no register completes with
read data 0 and no effect.

Resets and the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``rst_reg_n`` asserted, request pending or not
     - ``reg_ack`` and ``reg_rdata`` are 0 from the first ``reg_clk`` edge
       after ``rst_reg_n`` falls until the reset ends. The register
       side forwards no request until it has seen the core's acknowledge low,
       so an acknowledge that belongs to a request from before the reset is
       never shown. An access that the core had already started completes in
       the core.
   * - ``rst_core_n`` asserted, request pending
     - no request is taken while the core is in reset. An acknowledge that
       the core gave before the pin fell can still show on ``reg_ack`` up to
       the fourth ``reg_clk`` edge after the fall. That access was performed,
       and every register is at its reset value after the reset. A request
       that is still high when the core leaves reset is performed then, once,
       even if it had been performed before the reset, so a repeated write
       leaves the same state.
   * - first ``reg_clk`` cycle after ``rst_reg_n`` rises
     - a request raised in that cycle is acknowledged normally.
   * - first ``clk_core`` cycle after the core reset ends
     - a request that is high is taken in that cycle or later and
       acknowledged normally.

Register map
------------

Addresses are word addresses on ``reg_addr``. Bits 15:12 select the block:
0 is the top, 1 to 4 are lanes 0 to 3, and 5 writes to all four lanes at once
(a read of block 5 returns 0). Other blocks read 0.

Top registers (block 0)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x0000
     - ``ID``
     - RO
     - 0xFD75_0001
     - design identifier
   * - 0x0002
     - ``TRACK_ENABLE``
     - RW
     - 0xFFFF_FFFF
     - bit t enables track t (t = 8 x lane + track in lane)
   * - 0x0003
     - ``SYNC_WINDOW``
     - RW
     - 400
     - bits 15:0: join window in units of 64 ``clk_core`` cycles; set it
       above the largest track skew and below the shortest time between two
       sync marks of one track
   * - 0x0004
     - ``RING_HIGH``
     - RW
     - 28
     - bits 5:0: ring occupancy in words at which the read side stops
       waiting for late tracks (3 to 32)
   * - 0x0005
     - ``ABSENT``
     - W1C
     - 0
     - bit t set when track t is absent in a frame. The zero words after a
       short track's end do not set it.
   * - 0x0006
     - ``OVERFLOW``
     - W1C
     - 0
     - bit t set when track t's ring overflowed
   * - 0x0007
     - ``FRAME_COUNT``
     - RO
     - 0
     - bits 15:0: frames completed by the read side
   * - 0x0008
     - ``PRESENT``
     - RO
     - 0
     - bit t set while track t takes part in the frame being read
   * - 0x0009
     - ``RING_MIN_HEADROOM``
     - RW
     - 32
     - lowest free space in words seen in any present track's ring; a write
       sets it back to 32

Lane registers (blocks 1 to 4, local address on ``cfg_addr``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane decodes ``reg_addr[9:0]``. Addresses 0x000 to 0x0FF are lane
registers, 0x200 to 0x3FF are track fields: bits 8:5 give the track (0 to 7,
and 8 to 15 write to all eight tracks, reading 0) and bits 4:0 the field.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``LANE_STATUS``
     - RO, bit 1 W1C
     - bit 1: 0
     - bit 0: elastic buffer core side in reset; bit 1: ``LOCK_LOST``, a
       locked track left lock before its end-of-data mark (from release
       1.2); bits 15:8: track t locked (in a frame)
   * - 0x001
     - ``SYNC_PATTERN``
     - RW
     - 0x80_2004
     - bits 23:0: sync mark in code bits, oldest bit in bit 23
   * - 0x002
     - ``DETECTOR``
     - RW
     - 0x0000_3020
     - bits 7:0: target postcursor T1 (unsigned), bits 15:8: discriminant
       weight W (unsigned, in 1/32). A write switches W two samples ahead of
       T1, so those two samples use the new W with the old T1.
   * - 0x003
     - ``FRAME_COUNT``
     - RO
     - 0
     - bits 31:0: sample words taken by the datapath (wraps)
   * - 0x004
     - ``DROP_COUNT``
     - RW
     - 0
     - bits 15:0: words that arrived after lost samples (saturates); a write
       clears it
   * - 0x005
     - ``EB_MIN_HEADROOM``
     - RW
     - 8
     - bits 3:0: lowest free space of the elastic buffer seen by the core
       side at a word read; a write sets it back to 8

Track fields (``0x200 + 32 x track + field``):

.. list-table::
   :header-rows: 1

   * - field
     - name
     - access
     - reset
     - function
   * - 0 to ``FFE_TAPS``-1
     - ``FFE_C[i]``
     - RW
     - 4096 for i = 2, else 0
     - forward coefficient, 16-bit signed (bits 15:0, read sign-extended)
   * - 16 to 18
     - ``FB_D[j]`` (j = 1 to 3)
     - RW
     - 0
     - feedback coefficient, 14-bit signed (read sign-extended)
   * - 20
     - ``TRACK_CONFIG``
     - RW
     - 0x24
     - bits 2:0: forward step exponent (mu), bits 4:3: feedback step
       exponent, bit 5: adaptation enable
   * - 21
     - ``TRACK_STATUS``
     - RO
     - 0
     - bits 1:0: mode (0 idle, 1 hunting, 2 locked), bit 8: the newest
       decision (1 for +1)

Fields ``FFE_C[i]`` with i at or above ``FFE_TAPS``, and unused field numbers,
read 0 and ignore writes.

Lock-loss flag
~~~~~~~~~~~~~~

You read a track's lock from ``LANE_STATUS`` bits 15:8, which show only the
present mode. A track whose frame is cut short is idle or hunting again
soon after, and ``DROP_COUNT`` counts lost words whether or not a track is
locked and misses a read gate that closes early. Release 1.2 therefore adds
``LOCK_LOST`` (``LANE_STATUS`` bit 1), which records that some track of the
lane left lock before its end-of-data mark.

.. list-table::
   :header-rows: 1

   * - event
     - ``LOCK_LOST``
   * - a word with the lost bit while the track is locked (lane reset,
       elastic buffer overflow)
     - set
   * - a word with the frame bit low while the track is locked (read gate
       closed early)
     - set
   * - the end-of-data mark (nine zero code bits, locked to hunting)
     - unchanged
   * - any word while the track is hunting or idle
     - unchanged
   * - a write to ``LANE_STATUS`` with bit 1 high, also by broadcast
       (block 5)
     - cleared
   * - a write to ``LANE_STATUS`` with bit 1 high in the cycle of a set
     - set
   * - core reset
     - cleared

The flag is set at most four core cycles after the write-back of the sample
that left lock. The lane sets it at the edge of that write-back, so a read
that shows the track no longer locked in bits 15:8 also shows the flag. A
write with bit 1 low leaves it, and writes never change bits 0 and 15:8. A
lane reset does not clear the flag, and its first word sets it if a track of
the lane was locked.

Register access to track state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``FFE_C`` or ``FB_D`` of track t waits in a pending register and
is applied in the first core cycle in which either of these holds:

* stage 7 carries a sample of track t: the write replaces that field in the
  sample's write-back, and the adaptation update of that field in the same
  write-back is lost (the register write wins);
* stage 7 carries no sample and no sample of track t is in stages 0 to 6:
  the field is written alone.

The write is acknowledged once it is applied, so a read that follows returns
the written value until the adaptation changes it. A write to all tracks
applies the rule to tracks 0 to 7 in turn. From ``cfg_req`` to ``cfg_ack`` at
the lane's pins, a write to one track takes at most 20 core cycles and a
write to all tracks at most 32, with samples flowing, stopped, or with the
lane in reset. A read of a track field returns the value stored at the cycle
of the read. Frames never wait for a register access.

Lane partition ports
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_core``
     - in
     - 1
     - 
     - north, middle
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     - north
     - synchronous core reset from the top's reset pipeline
   * - ``cfg_req``
     - in
     - 1
     - ``clk_core``
     - north
     - one-cycle register request
   * - ``cfg_write``
     - in
     - 1
     - ``clk_core``
     - north
     - 1 for a write, taken with ``cfg_req`` only
   * - ``cfg_addr``
     - in
     - 10
     - ``clk_core``
     - north
     - lane-local word address, taken with ``cfg_req`` only
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_core``
     - north
     - write data, taken with ``cfg_req`` only
   * - ``cfg_ack``
     - out
     - 1
     - ``clk_core``
     - north
     - one-cycle completion of the request
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_core``
     - north
     - read data with ``cfg_ack``
   * - ``dsk_valid``
     - out
     - 1
     - ``clk_core``
     - north
     - deskew event valid
   * - ``dsk_track``
     - out
     - 3
     - ``clk_core``
     - north
     - track of the event
   * - ``dsk_byte``
     - out
     - 8
     - ``clk_core``
     - north
     - decoded byte (0 with ``dsk_end``)
   * - ``dsk_sync``
     - out
     - 1
     - ``clk_core``
     - north
     - the byte is the first of a frame
   * - ``dsk_end``
     - out
     - 1
     - ``clk_core``
     - north
     - the track's frame ended; no byte
   * - ``dsk_lost``
     - out
     - 1
     - ``clk_core``
     - north
     - one-cycle pulse, not qualified by ``dsk_valid``: the lane lost samples
   * - ``lane_clk``
     - in
     - 1
     - 
     - south, middle
     - forwarded sample clock
   * - ``rst_lane_n``
     - in
     - 1
     - 
     - south
     - asynchronous front-end reset
   * - ``sample``
     - in
     - 64
     - ``lane_clk``
     - south
     - sample word
   * - ``sample_valid``
     - in
     - 1
     - ``lane_clk``
     - south
     - word valid
   * - ``sample_frame``
     - in
     - 1
     - ``lane_clk``
     - south
     - read gate
   * - ``error``
     - out
     - 32
     - ``lane_clk``
     - south
     - loop error word
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - 
     - north
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - chains 0 to 3 ``clk_core``, chain 4 ``lane_clk``
     - north
     - scan chains

Every lane port on ``clk_core`` is registered on both sides of the boundary.
The lane's share of a ``clk_core`` boundary path is 40% of the period: its
SDC gives these ports 600 ps of input and output delay.

Deskew events
~~~~~~~~~~~~~

A lane sends at most one event per core cycle. A byte event has
``dsk_valid`` high with the decoded byte, and ``dsk_sync`` high on the first
byte after a sync mark. An end event has ``dsk_valid`` and ``dsk_end`` high:
the track's frame ended (a run of nine code zeros or the read gate falling).
``dsk_lost`` pulses when the core side takes a word that follows lost
samples: a sample dropped at a full elastic buffer, or a reset of either
side of the buffer.

Loop error word
~~~~~~~~~~~~~~~

``laneN_error`` carries one word per ``lane_clkN`` cycle:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - valid
   * - 30:28
     - track
   * - 27:18
     - timing error, 10-bit signed
   * - 17:9
     - gain error, 9-bit signed
   * - 8:0
     - offset error, 9-bit signed

When the error FIFO is empty, or either side is in reset, the word is 0
(valid low). The front end takes each word by its track field, so a gap
never shifts the rotation.

C1 port
-------

The top sends word g of tracks 0 to 31 of a frame as 32 beats in track order,
then word g+1, with byte 8g + j of a track's frame in bits 8j+7:8j. A track
that is absent in the frame is sent as a zero word, and a track whose frame is
shorter than the frame sends zero words after its last one. Bytes after a
track's last byte in its last word are 0.

A beat moves at a rising edge of ``clk_core`` at which ``c1_valid`` and
``c1_ready`` are both high. Once ``c1_valid`` is high, it stays high and
``c1_data`` keeps its value until such an edge, so your C1 decoder may wait
for ``c1_valid`` before it raises ``c1_ready``. ``c1_valid`` and ``c1_data``
come from the output register, which loads when ``c1_ready`` is high or
``c1_valid`` is low. ``c1_ready`` reaches that load enable without a register
of its own and must meet the port's input delay (see "Port timing"). While
``c1_ready`` stays high, beats move on consecutive edges for as long as the
buffer behind the output register holds them.

That buffer has 8 entries. The read side issues the SRAM reads of a beat only
against a free entry, and the entry's credit returns when its beat leaves the
buffer for the output register, 9 cycles after the read was issued. With
``c1_ready`` high, 8 beats therefore move in every 9 cycles, and the 32 beats
of a word move within 35 cycles. After the 32 beats of a word the read side
waits for their SRAM reads and settles before it starts the next word. With
words waiting and ``c1_ready`` high, a word of 32 beats therefore takes
45 cycles (711 M beats/s), nearly eighteen times the 40.2 M beats/s that 32
tracks need at 120.6 Msamples/s. The testbench's ``backpressure`` run checks
the 45 cycles on the words that wait after it raises ``c1_ready``, and every
run checks the 35 cycles on each word whose beats all move with ``c1_ready``
high.

``c1_valid`` is low while no frame is open and while the core is in reset. It
falls without a transfer only when the core enters reset. The beat on the port
and the rest of its frame are then lost, and the stream resumes with the first
beat of the next frame, so you must reset the C1 decoder with ``rst_core_n``.
