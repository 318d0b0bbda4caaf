.. ============================================================================
.. interface.rst
.. Ports, registers, packets and frames of acqmem
.. ============================================================================

=====================================
acqmem: Interface Specification
=====================================

1. Overview
===========

``acqmem`` is the acquisition memory of one digitizer channel. It takes sixteen
interleaved 12-bit ADC lanes on every cycle of the lane clock, detects
level crossings, stores decimated samples in a ring of 256 lines of 32 samples
that is split into 1 to 64 segments, and returns each finished segment as a
frame of 64-bit words on the upstream stream of the 100 MHz host link. It is
configured by register packets on the 32-bit downstream stream of the same link.

The block comes in two speed grades of one die, which differ only in the lane
clock, as listed below. The ID register is the same in both, so the host
learns the grade from the part, not from the block.

.. table:: Speed grades

   =======  ==========  ===========  ============  ===================  ==============
   Grade    Lane clock  Sample rate  Sample        Time-tag wrap        FINE step
                                     period        (2^40 samples)       (1/64 sample)
   =======  ==========  ===========  ============  ===================  ==============
   140 MHz  7.1428 ns   2.24 GS/s    446.4 ps      about 491 s          7.0 ps
   160 MHz  6.25 ns     2.56 GS/s    390.6 ps      about 429.5 s        6.1 ps
   =======  ==========  ===========  ============  ===================  ==============

A 16,384-sample part, ``acqmem_16k``, has a ring of 512 lines, the 140 MHz
grade only and its own ID, and its fields that differ are given in section 12.

This document gives every port, register, packet and frame field, and the
outcome wherever two requests can meet on one address or resource. It is the
reference for the testbench. The plan, the pipeline and the derivation of sizes
and margins are in the design specification.

Sample numbering is used throughout. Sample ``i = 16*c + n`` is lane ``n`` of
the lane cycle ``c`` in which it is captured from ``adc_data``. Cycle 0 is
captured on the second rising edge of ``lane_clk`` after ``lane_rst_n`` rises,
or on the third when the rise falls within the setup window of the first.

2. Ports
========

All ports are listed below. Every input is sampled on the rising edge of its
clock, and every output changes only after the rising edge of its clock.

.. table:: Ports

   =================  ===  =====  ==========  ==================================================
   Port               Dir  Width  Clock       Function
   =================  ===  =====  ==========  ==================================================
   ``lane_clk``       in   1      -           lane clock, 140 or 160 MHz by grade
   ``lane_rst_n``     in   1      async       lane domain reset, active low
   ``adc_data``       in   192    lane_clk    lane n in bits 12n+11..12n, unsigned offset binary
   ``trig_out``       out  1      lane_clk    one-cycle pulse for each lane cycle with a crossing
   ``trig_in``        in   1      lane_clk    segment trigger from the trigger combiner
   ``link_clk``       in   1      -           link clock, 100 MHz, asynchronous to lane_clk
   ``link_rst_n``     in   1      async       link domain reset, active low
   ``link_dn_valid``  in   1      link_clk    downstream word valid
   ``link_dn_ready``  out  1      link_clk    downstream word accepted when valid and ready
   ``link_dn_data``   in   32     link_clk    downstream word
   ``link_up_valid``  out  1      link_clk    upstream word valid
   ``link_up_ready``  in   1      link_clk    upstream word accepted when valid and ready
   ``link_up_data``   out  64     link_clk    upstream word
   ``link_up_last``   out  1      link_clk    last word of a frame or of a read response
   ``test_mode``      in   1      static      0 in operation, 1 in scan test
   ``scan_en``        in   1      static      scan shift enable, 0 in operation
   ``scan_in``        in   8      per chain   scan chain inputs (chain 7 on link_clk)
   ``scan_out``       out  8      per chain   scan chain outputs
   =================  ===  =====  ==========  ==================================================

Both streams follow the usual valid/ready rules. A word is transferred on a
rising edge at which valid and ready are both high. Once ``link_up_valid`` is
asserted, ``link_up_data`` and ``link_up_last`` stay stable and valid stays high
until the word is transferred. ``link_dn_ready`` is registered and may be low at
any time. ``link_dn_valid`` must not depend on ``link_dn_ready``.

3. Clocks and resets
====================

The lane and link clocks are asynchronous. Each domain has its own reset, which
is asserted asynchronously and released through a two-stage synchronizer in its
own domain. A reset of one domain alone has the effects below, and the other
domain keeps running.

.. table:: Reset of one domain alone

   ===================  ==============================================================================
   Reset                Effect
   ===================  ==============================================================================
   ``lane_rst_n`` low   Acquisition stops and every segment is lost. ``trig_out`` is low. Both FIFO
                        pointers are cleared. The link side sees the reset two to three link cycles
                        after ``lane_rst_n`` falls. The link transmitter then sends at most two more
                        words, counting the one it presents, and the second can be header word 0 of
                        the next frame. A frame that these words leave open ends with one filler word
                        with ``link_up_last`` high, also where that word falls on the trailer's
                        position. A trailer that the host takes after ``lane_rst_n`` has fallen
                        confirms nothing. STATUS shows LANE_RESET. A CTRL write is taken, and the
                        commands after it wait with ``link_dn_ready`` low until the lane reset has
                        ended and the configuration has been transferred again (section 6). A CTRL
                        write that the link side has not executed when it sees the reset waits and
                        acts after it. A START or STOP whose transfer is in flight at that moment
                        either acts before the reset or is lost, and acquisition is stopped after the
                        reset in both cases.
   ``link_rst_n`` low   The link domain returns to its reset state: every register of section 5 takes
                        its reset value. ``link_dn_ready`` and ``link_up_valid`` are low. Acquisition
                        stops as for a STOP command. Both FIFO pointers are cleared, but no frame is
                        lost. After the reset every frame whose trailer the host had not taken is
                        sent again whole, oldest first, with the same header. A frame whose trailer
                        was taken in the last three link cycles before ``link_rst_n`` falls can be
                        sent twice, with the same header. An earlier confirmed frame is not sent
                        again.
   ===================  ==============================================================================

The FIFO stays cleared on both sides until the reset has ended and each side
has seen the other cleared.
When a reset ends, the configuration handshake is resynchronized without a
capture, and the lane domain then receives one full transfer of the held
acquisition set. The first frame after a lane reset carries the RESTART flag,
also when a link reset makes it be sent again, and no later frame carries it.
An access presented in the first link cycle after ``link_rst_n`` rises is taken
on the fourth rising edge of ``link_clk`` after the rise, or on the fifth when
the rise falls within the setup window of the first.

4. Acquisition
==============

4.1 Acquisition set
-------------------

Decimation, segment count, pre-trigger depth, trigger delay, level, hysteresis
and slope form one acquisition set. The set is written into held registers in
the link domain and takes effect only when a START is accepted. A write to a
held register during acquisition changes nothing until the next accepted start.

The set is legal when every condition below holds. Here ``k = 16 >> DECIM`` is
the number of samples kept per lane cycle, ``S = floor(256 / NSEG)`` is the
number of lines in a segment and ``R`` is TRIG_DELAY.

- DECIM is 0 to 4.
- NSEG is 1 to 64.
- TRIG_DELAY is 5 to 31.
- PRETRIG is at most ``32*S - 32 - R*k`` (the set is illegal when that bound is negative).

4.2 Start and stop
------------------

A START is accepted only when the set is legal, acquisition is stopped and the
host has taken the trailer of every finished segment's frame. An illegal set refuses
the START with ERROR.START_ILLEGAL. Otherwise a START while acquisition runs, or
while a segment is unread, is refused with ERROR.START_BUSY. A refused START
changes nothing else.

A START or STOP takes effect in the lane domain three link cycles and four to
six lane cycles after the data word of its CTRL write is taken, or later when
the write waits behind a transfer (section 6). The conditions are judged when
the START takes effect, and a trailer counts once its confirmation has reached
the lane domain (section 4.7). A segment counts as unread from the lane cycle
in which acquisition stops at its end.

An accepted START clears the trigger count and the trigger's hysteresis state,
arms segment 0 at line 0 and begins writing. The samples captured on the lane
edge at which an accepted START takes effect are the first ones written, and
the started set judges them from the disarmed state. A STOP abandons the armed
segment if it has not been triggered. A segment that has been triggered
completes and is sent, and acquisition runs until it has completed (RUNNING 1,
``trig_out`` active). A trigger accepted in the same lane cycle as a STOP counts
as triggered. A STOP while stopped has no effect.

4.3 Decimation and packing
--------------------------

The decimator keeps lanes ``0, d, 2d, ...`` of every lane cycle, where
``d = 1 << DECIM``. Kept samples are packed in time order into lines of 32
samples. Sample ``j`` of a line occupies bits ``12j+11..12j`` of the 384-bit
line, and bank ``b`` of the ring holds bits ``64b+63..64b`` of every line. A
line always holds whole lane cycles, because ``k`` divides 32.

4.4 Segments
------------

Segment ``m`` consists of lines ``m*S`` to ``m*S + S - 1``. The armed segment is
written circularly from its first line. Lines above ``NSEG*S - 1`` are unused.

4.5 Trigger
-----------

The trigger compares every sample of all sixteen lanes, whatever the
decimation. For SLOPE 0 (rising) a sample is high when ``x >= LEVEL`` and low
when ``x < LEVEL - HYST`` (never, if ``HYST > LEVEL``). For SLOPE 1 (falling)
the sample ``x`` is replaced by ``4095 - x`` and LEVEL by ``4095 - LEVEL``, so a
sample is high when ``x <= LEVEL`` and low when ``x > LEVEL + HYST``.

The trigger is armed after a low sample and disarmed by a crossing. Sample ``i``
is a crossing when the trigger was armed after sample ``i-1`` and sample ``i`` is
high. The state passes from sample to sample across all sixteen lanes within a
cycle and from lane 15 to lane 0 of the next cycle. An accepted START disarms it.

``trig_out`` is high for exactly one lane cycle for each lane cycle ``c`` that
holds at least one crossing, while acquisition runs. A crossing captured on
rising edge ``c`` is on ``trig_out`` after rising edge ``c + 4``, so the latency
from ``adc_data`` to ``trig_out`` is five lane cycles, counting the capturing
edge.

The first crossing of a lane cycle (lowest lane ``n``) gets a fine position
between the sample before it (``a``, lane ``n - 1``, or lane 15 of the previous
cycle) and its own sample (``b``), after the slope transform:

``FINE = min(63, floor(64 * (LEVEL - a) / (b - a)))``

4.6 Trigger acceptance
----------------------

``trig_in`` sampled high on rising edge ``e`` dates the trigger point to lane
cycle ``t = e - R``. The trigger sample is the last kept sample at or before the
first crossing of cycle ``t`` (lane ``d * floor(n / d)``). When cycle ``t`` holds
no crossing, the trigger is external: the trigger sample is lane 0 of cycle
``t`` and the EXTERNAL flag is set.

The trigger is accepted when acquisition runs, the armed segment has not been
triggered, and at least PRETRIG samples written into the armed segment since it
was armed precede the trigger sample. Any other ``trig_in`` is ignored and not
counted. This covers ``trig_in`` during pre-fill, during post-trigger fill, and
in the cycle of a re-arm, where a trigger sample that lies in the previous
segment is ignored.

The accepted trigger's time tag is ``16*t + n`` for a crossing at lane ``n``
(``16*t`` for an external trigger), modulo ``2**40``.

4.7 Segment end and re-arm
--------------------------

With ``Q = 32*S - PRETRIG - 31``, the segment ends on the first line boundary at
which at least ``Q`` samples, the trigger sample included, have been written at
or after the trigger sample. The last line written is the terminal line. The
frame therefore holds between PRETRIG and PRETRIG + 31 samples before the
trigger sample, and every sample in it was written after the segment was armed.

When the segment ends, its descriptor is written and the next segment
(``m + 1`` modulo NSEG) is armed if it is free. The next kept sample is then the
first sample of its first line, so no sample is lost. A segment is free once the
host has taken its frame's trailer and the confirmation has reached the lane
domain, three to five lane cycles later. When the next segment is not free,
acquisition stops and STATUS.STOPPED_FULL is set. With NSEG = 1 the next
segment is the one that has just ended, so acquisition stops after every
segment.

5. Registers
============

Registers are 32 bits wide at word addresses 0x00 to 0xFF. Unused bits read as
0 and ignore writes. The registers below are in the link domain.

.. table:: Register map

   =======  ============  ======  ===========  ==================================================
   Addr     Name          Access  Reset        Fields
   =======  ============  ======  ===========  ==================================================
   0x00     ID            RO      0x41514D31   block identifier
   0x01     CTRL          WO      -            bit 0 START, bit 1 STOP (STOP wins when both are set); reads 0
   0x02     STATUS        RO      see below    bit 0 RUNNING, bit 1 STOPPED_FULL, bit 2 ALL_READ,
                                               bit 3 LANE_RESET, bit 4 BUSY, bits 14..8 UNREAD
   0x03     ERROR         RW1C    0            bit 0 START_ILLEGAL, bit 1 START_BUSY,
                                               bit 2 BAD_OPCODE, bit 3 BAD_ADDRESS
   0x04     DECIM         RW      0            bits 2..0
   0x05     NSEG          RW      1            bits 6..0
   0x06     PRETRIG       RW      0            bits 12..0
   0x07     TRIG_DELAY    RW      6            bits 4..0
   0x08     LEVEL         RW      0x800        bits 11..0
   0x09     HYST          RW      0x010        bits 11..0
   0x0A     SLOPE         RW      0            bit 0
   0x0B     TRIG_COUNT    RO      0            bits 23..0, triggers accepted since the last start
   0x0C     SCRATCH       RW      0            bits 31..0, no function
   =======  ============  ======  ===========  ==================================================

DECIM to SLOPE are the held acquisition set. STATUS and TRIG_COUNT are a
snapshot of the lane domain, renewed continuously through a handshake. STATUS
and TRIG_COUNT lag the lane domain by at most ten link cycles. During a lane
reset, from the link cycle after the first one in which LANE_RESET reads 1
until the link side's clear has ended, they read as the lane domain does after
its reset: RUNNING 0, STOPPED_FULL 0, UNREAD 0, ALL_READ 1 and TRIG_COUNT 0.
The next snapshot follows within ten link cycles of the end of the clear.
STATUS fields are defined below.

.. table:: STATUS fields

   ============  ==========================================================================
   Field         Meaning
   ============  ==========================================================================
   RUNNING       acquisition runs
   STOPPED_FULL  set when acquisition stops because the next segment is not free at re-arm,
                 and cleared by an accepted START and by a lane reset
   ALL_READ      UNREAD is 0 and the scheduler is idle
   LANE_RESET    the lane domain is in reset (from the synchronized reset)
   BUSY          a configuration transfer to the lane domain is in flight
   UNREAD        finished segments whose frames' trailers the host has not yet taken
   ============  ==========================================================================

A write of 1 to an ERROR bit clears it. A write to ID, STATUS or TRIG_COUNT,
and any access to an address above 0x0C, sets ERROR.BAD_ADDRESS and changes
nothing else.

6. Downstream packets
=====================

Each packet starts with a command word. A write command is followed by exactly
one data word, which is taken as data whatever it holds. A read command is one
word and is answered by one read response upstream.

.. table:: Command word

   ======  =====  ============================================
   Bits    Name   Meaning
   ======  =====  ============================================
   31..28  OP     0x1 write, 0x2 read; any other value is malformed
   27..16  -      ignored
   15..8   TAG    returned in the read response
   7..0    ADDR   register word address
   ======  =====  ============================================

A command word with another OP is dropped on its own and sets
ERROR.BAD_OPCODE. The word after it is taken as a command word. Commands are
executed in the order received, so a read after a write to the same register
returns the written value.

``link_dn_ready`` is low while the link domain is in reset. A write to CTRL
or to a held register starts a configuration transfer. Every later command
waits while a transfer is in flight. Its command word, and a write's data word,
can be taken, and ``link_dn_ready`` then stays low until the transfer has
completed. A transfer completes within twelve link cycles of the write that
starts it unless a reset intervenes. A read that follows a START therefore
returns ERROR with the outcome of that START. A write to CTRL also waits while
the lane domain is in reset: its words can be taken, and the command then waits
with ``link_dn_ready`` low until the lane reset has ended and the configuration
has been transferred again. During a lane reset a write to a held register
completes at once, and the set reaches the lane domain with the transfer after
the reset. A read waits while an earlier read response has not yet been
transferred.

7. Upstream words
=================

7.1 Frames
----------

A frame is two header words, ``6*S`` data words and one trailer word. Data
words carry the segment's lines, oldest first, starting with the line after the
terminal line (circularly within the segment). Word ``w`` of a line holds bits
``64w+63..64w`` of the line. Data words carry no type code.

.. table:: Header word 0

   ======  ===========  =====================================================
   Bits    Name         Meaning
   ======  ===========  =====================================================
   63..60  TYPE         0xA
   59..54  SEGMENT      segment number m
   53..48  FINE         fine position of the trigger crossing (0 if EXTERNAL)
   47      RESTART      first frame after a lane reset
   46      OVERRUN      0 in this revision
   45      EXTERNAL     no local crossing in the trigger cycle
   44..40  -            0
   39..0   TIME_TAG     time tag of the trigger crossing, ``16*t + n``, or ``16*t``
                        when EXTERNAL (section 4.6)
   ======  ===========  =====================================================

.. table:: Header word 1

   ======  ===========  =====================================================
   Bits    Name         Meaning
   ======  ===========  =====================================================
   63..60  TYPE         0xB
   59..36  TRIG_COUNT   accepted triggers since the start, this one included
   35..23  PRE          samples in the frame before the trigger sample
   22..14  LINES        S
   13..11  DECIM        decimation code of the acquisition
   10..0   LENGTH       frame length in words, 6*S + 3
   ======  ===========  =====================================================

.. table:: Trailer word

   ======  ===========  =====================================================
   Bits    Name         Meaning
   ======  ===========  =====================================================
   63..60  TYPE         0xE
   59..58  STATUS       0 complete, 1 cut by an overwrite
   57..54  -            0
   53..48  SEGMENT      segment number m
   47..11  -            0
   10..0   VALID        data words that carry samples (6*S when complete)
   ======  ===========  =====================================================

A cut frame keeps its full length. Data words after the cut are filler words
(0xF000000000000000), so frame boundaries never depend on the data. A frame cut
by a lane reset ends early on one filler word with ``link_up_last`` high
(section 3), wherever the cut falls, including right after header word 0 and at the
trailer's position. The host therefore finds the end of every frame from
``link_up_last``, and a frame whose last word is a filler word was cut by a lane
reset. ``link_up_last`` is high on every trailer word.

7.2 Read responses
------------------

A read response is one word with ``link_up_last`` high. It is sent only between
frames. A read response goes out at the first frame boundary that the link
transmitter reaches after the read executes. A read executes in the link cycle
after its command word is taken unless it waits (section 6). The transmitter
holds up to two words that the host has not yet taken, so a read that executes
as a frame ends can follow the next frame.

.. table:: Read response word

   ======  ===========  =====================================================
   Bits    Name         Meaning
   ======  ===========  =====================================================
   63..60  TYPE         0xC
   59..56  STATUS       bit 56 BAD_ADDRESS
   55..48  TAG          TAG of the read command
   47..40  ADDR         ADDR of the read command
   39..32  -            0
   31..0   DATA         register value (0 with BAD_ADDRESS)
   ======  ===========  =====================================================

8. Descriptors
==============

Each segment has one 64-bit descriptor, written when the segment ends and read
by the burst scheduler for the frame header.

.. table:: Descriptor

   ======  ===========  =====================================================
   Bits    Name         Meaning
   ======  ===========  =====================================================
   39..0   TIME_TAG     time tag of the trigger crossing, ``16*t + n``, or ``16*t``
                        when EXTERNAL (section 4.6)
   45..40  FINE         fine position
   50..46  OFFSET       PRE - PRETRIG, 0 to 31
   58..51  TERMINAL     terminal line address
   59      EXTERNAL     external trigger
   60      OVERRUN      0 in this revision
   63..61  -            0
   ======  ===========  =====================================================

TRIG_COUNT of a frame is derived by the scheduler from the newest finished
segment's trigger number less the finished segments newer than the frame's,
because every accepted trigger produces exactly one segment in segment order.

9. Requests that meet
=====================

The outcome is fixed wherever two requests can meet on one address or resource.

.. table:: Conflicts and their outcome

   ========================================  =====================================================================
   Requests                                  Outcome
   ========================================  =====================================================================
   Ring line write and line read in a cycle  The write takes the cycle. The read waits for the next cycle without a
                                             write. At full rate every second cycle is free, so reads keep pace.
   Descriptor write and descriptor read      The manager's write takes the cycle and the scheduler's read waits one
                                             cycle. A descriptor is written before its segment is marked finished,
                                             so the scheduler never reads a stale one.
   Write to a held register during           Stored and read back at once, applied at the next accepted START.
   acquisition
   START during acquisition or with unread   Refused, ERROR.START_BUSY. Nothing else changes.
   segments
   START with an illegal set                 Refused, ERROR.START_ILLEGAL. Nothing else changes.
   STOP and START in one CTRL write          STOP.
   ``trig_in`` during pre-fill               Ignored unless PRETRIG samples of the armed segment precede the
                                             trigger sample.
   ``trig_in`` during post-trigger fill      Ignored and not counted.
   ``trig_in`` in the cycle of a re-arm      Judged against the newly armed segment, whose pre-fill is empty.
   Several crossings in one lane cycle       One ``trig_out`` pulse. The lowest lane is the trigger crossing.
   Read and write to one register            Executed in arrival order.
   Read response and frame                   The response waits until the frame's trailer has been sent.
   Lane reset in mid-frame                   See section 3. The link side ends the frame with a filler word.
   Link reset in mid-frame                   See section 3. Every frame not yet taken whole is sent again after the
                                             reset.
   Trailer taken just before a link reset    The frame may be sent again after the reset, with the same header.
   STOP and a full ring at one re-arm        A STOP that takes effect after the segment's trigger and no later than
                                             its re-arm counts, so acquisition stops with STOPPED_FULL 0.
   ========================================  =====================================================================

10. ECO 1 revision
==================

ECO 1 is made on the base revision and overwrites unread segments instead of
stopping. With two or more segments acquisition never stops for a full ring.
When a segment ends and the next segment (``m + 1`` modulo NSEG) still holds
a frame that the host has not confirmed, the next segment is armed all the
same. The frame that it held is dropped or cut, or is still delivered when it
was already whole in the FIFO (section 10.2). The overwritten
segment is always the oldest unconfirmed one. The ports, the register map
with the ID value, the packets, the START and STOP rules and the layouts of
the frame, the descriptor and the read response are those of the base
revision. CTRL.STOP is the only way to end acquisition without a reset.

10.1 Differences from the base revision
---------------------------------------

The differences that software sees are listed below.

.. table:: Base and ECO 1 revisions

   ============================  ==================================  ============================================
   Item                          Base revision                       ECO 1 revision
   ============================  ==================================  ============================================
   Next segment not free at      acquisition stops, STOPPED_FULL     next segment armed, its frame dropped or
   re-arm, NSEG >= 2                                                 cut, OVERRUN set in the new descriptor
   NSEG = 1                      stops after every segment,          unchanged
                                 STOPPED_FULL set
   STATUS.RUNNING                falls at a full ring                stays 1 until STOP or a reset (NSEG >= 2)
   STATUS.STOPPED_FULL           set at a full ring                  set only with NSEG = 1
   STATUS.UNREAD                 falls when a trailer is taken       also falls when a segment is overwritten
   OVERRUN (header word 0        0                                   1 when the segment was overwritten at its
   bit 46, descriptor bit 60)                                        arming
   Trailer STATUS (bits          0                                   1 for a frame cut by an overwrite
   59..58)
   TRIG_COUNT in header word 1   consecutive                         gaps where segments were overwritten
   TRIG_COUNT register           accepted triggers                   unchanged, overwritten ones included
   RESTART                       one frame after a lane reset        up to two frames, see section 10.4
   Link reset                    every unconfirmed frame sent again  frames of overwritten segments are not
                                                                     sent again
   ============================  ==================================  ============================================

10.2 Overwrite
--------------

The overwrite takes place when the next segment is armed, which is when the
ending segment's terminal line is written, whether or not a trigger follows.
A STOP during the pre-trigger fill of the new segment therefore still loses
the segment that it overwrote. A frame whose confirmation reaches the lane
domain no later than the lane cycle of the re-arm frees its segment in time,
and the segment is then armed with OVERRUN clear. The confirmation arrives three
to five lane cycles after the host takes the trailer (section 4.7), so a
trailer taken just before a segment ends can still leave that segment unread.

What becomes of the frame of the overwritten segment depends on how far its
readout has gone, as listed below.

.. table:: Frame of an overwritten segment

   ============================================  ===========================================================
   Readout when the segment is overwritten       Frame as the host receives it
   ============================================  ===========================================================
   not begun                                     not sent, TRIG_COUNT skips it
   in progress                                   cut: full length, filler data words from the cut on,
                                                 trailer STATUS 1 with VALID the data words before the cut
   written whole into the FIFO                   sent complete with STATUS 0, its data valid, and the
                                                 trailer's confirmation frees no segment
   ============================================  ===========================================================

VALID of a cut frame ranges from 0 to ``6*S``. It is ``6*S`` when the cut
falls after the last data word, and the data words are then all valid. Every
data word before the cut belongs to the frame's own acquisition, and the
words after it are filler words (0xF000000000000000), so a frame never mixes
two acquisitions. The header of a cut frame is that of the overwritten
acquisition. After a cut frame the next frame is that of the oldest segment
that has not been overwritten.

10.3 TRIG_COUNT and OVERRUN
---------------------------

TRIG_COUNT in header word 1 is the number of the frame's own trigger since the
start, as in the base revision. No descriptor stores a loss count. A frame
whose TRIG_COUNT exceeds that of the frame before it by ``n + 1`` follows
``n`` triggers whose segments were overwritten before their frames began.
OVERRUN of the frame with TRIG_COUNT ``t`` is set when the frame of trigger
``t - NSEG``, which held the same segment, was not sent, was cut, or was sent
complete and its confirmation reached the lane domain after the overwrite
(section 10.2). The frames of the first
NSEG triggers of a start never carry OVERRUN.

10.4 Resets
-----------

After a link reset every frame that the host has not confirmed is sent again
from the oldest, as in the base revision, except cut frames and frames whose
segments were overwritten, which are not sent again. A RESTART frame whose
segment was overwritten, taken by the host, and whose confirmation was then
lost at the link reset is not sent again, and the next frame carries RESTART
as well. Software
must therefore accept a second frame with RESTART after a link reset. A lane
reset has the effects of the base revision.

11. ECO 2 revision
==================

ECO 2 is made on the base revision and changes only the fine position, which
is rounded to the nearest step, a half rounding up, and held at 63. The ports,
the register map with the ID value, the packets, the frame and descriptor
layouts, the time tag, EXTERNAL and the ``trig_out`` latency are those of the
base revision, and OVERRUN stays 0. FINE still appears in bits 53..48 of header
word 0 and bits 45..40 of the descriptor, and it is still 0 with EXTERNAL.

With ``a`` and ``b`` as in section 4.5, the fine position of the first crossing
of a lane cycle is

``FINE = min(63, floor(64 * (LEVEL - a) / (b - a) + 1/2))``

The two revisions differ as listed below, where the position is
``64 * (LEVEL - a) / (b - a)``, between 0 and 64.

.. table:: FINE in the two revisions

   ===============  ========================  ==============================
   Item             Base revision             ECO 2 revision
   ===============  ========================  ==============================
   Rounding         toward zero               to nearest, a half rounds up
   FINE is 0        position below 1          position below 0.5
   FINE is 63       position of 63 or more    position of 62.5 or more
   ===============  ========================  ==============================

The examples below fix the rounding at its boundaries.

.. table:: FINE at the rounding boundaries

   ===============  ===========  ==============  ==============
   ``LEVEL - a``    ``b - a``    Base FINE       ECO 2 FINE
   ===============  ===========  ==============  ==============
   1                129          0               0
   1                128          0               1
   65               128          32              33
   127              128          63              63
   48               48           63              63
   ===============  ===========  ==============  ==============

12. 16,384-sample part
======================

``acqmem_16k`` is a second part with a ring of 512 lines of 32 samples (16,384
samples). Its ports, clocks, resets, packets, register map, STATUS and ERROR
fields, start and stop rules, trigger, frames and conflict outcomes are those
of sections 2 to 9, with the fields and bounds of this section in place of those
that differ. It comes in the 140 MHz grade only, with that grade's sample
period, time-tag wrap and FINE step. Besides the base revision it comes as an
ECO 1 and an ECO 2 revision, to which sections 10 and 11 apply with the fields
of section 12.5. The formats of the 8,192-sample part are unchanged bit for
bit.

12.1 Segments and the acquisition set
-------------------------------------

Each segment holds ``S = floor(512 / NSEG)`` lines, and segment ``m`` consists
of lines ``m*S`` to ``m*S + S - 1``. Lines above ``NSEG*S - 1`` are unused.
The set is legal under the conditions of section 4.1 with this ``S``, so
PRETRIG is at most ``32*S - 32 - R*k``. The bound is listed below for some
sets.

.. table:: Largest legal PRETRIG of the 16k part

   ====  =====  ================  ================  =================
   N     S      k = 16, R = 6     k = 1, R = 6      k = 16, R = 31
   ====  =====  ================  ================  =================
   1     512    16256             16346             15856
   8     64     1920              2010              1520
   16    32     896               986               496
   64    8      128               218               illegal
   ====  =====  ================  ================  =================

A frame is two header words, ``6*S`` data words and one trailer word, so it
is 51 to 3,075 words long. Sections 4.6 and 4.7 hold with this ``S``.

12.2 Registers
--------------

The registers that differ from section 5 are listed below. TRIG_COUNT keeps
bits 23..0.

.. table:: Registers of the 16k part that differ

   =======  ============  ======  ===========  ==================================================
   Addr     Name          Access  Reset        Fields
   =======  ============  ======  ===========  ==================================================
   0x00     ID            RO      0x41513136   block identifier of the 16k part
   0x06     PRETRIG       RW      0            bits 13..0
   =======  ============  ======  ===========  ==================================================

The host tells the parts apart by ID, which reads 0x41514D31 in the 8k part.

12.3 Frame words
----------------

Header word 0 is that of section 7.1. Header word 1 and the trailer word of the
16k part are listed below.

.. table:: Header word 1 of the 16k part

   ======  ===========  =====================================================
   Bits    Name         Meaning
   ======  ===========  =====================================================
   63..60  TYPE         0xB
   59..39  TRIG_COUNT   accepted triggers since the start, this one included,
                        modulo 2^21
   38..25  PRE          samples in the frame before the trigger sample
   24..15  LINES        S
   14..12  DECIM        decimation code of the acquisition
   11..0   LENGTH       frame length in words, 6*S + 3
   ======  ===========  =====================================================

The TRIG_COUNT register keeps all 24 bits of the count, and header word 1
carries its low 21 bits.

.. table:: Trailer word of the 16k part

   ======  ===========  =====================================================
   Bits    Name         Meaning
   ======  ===========  =====================================================
   63..60  TYPE         0xE
   59..58  STATUS       0 complete, 1 cut by an overwrite
   57..54  -            0
   53..48  SEGMENT      segment number m
   47..12  -            0
   11..0   VALID        data words that carry samples (6*S when complete,
                        at most 3,072 at N = 1)
   ======  ===========  =====================================================

12.4 Descriptors
----------------

The descriptor of the 16k part is listed below.

.. table:: Descriptor of the 16k part

   ======  ===========  =====================================================
   Bits    Name         Meaning
   ======  ===========  =====================================================
   39..0   TIME_TAG     time tag of the trigger crossing, ``16*t + n``, or ``16*t``
                        when EXTERNAL (section 4.6)
   45..40  FINE         fine position
   50..46  OFFSET       PRE - PRETRIG, 0 to 31
   59..51  TERMINAL     terminal line address
   60      EXTERNAL     external trigger
   61      OVERRUN      0 in the base and ECO 2 revisions (section 12.5)
   63..62  -            0
   ======  ===========  =====================================================

12.5 ECO revisions
------------------

Sections 10 and 11 apply to the 16k part's ECO 1 and ECO 2 revisions, with
the fields of this section in place of those that differ. ECO 2 changes only
FINE, which keeps its place and width. The fields of ECO 1 are listed below.

.. table:: Fields of the 16k part's ECO 1 revision

   ==============================  ===================================================
   Item                            ECO 1 of the 16k part
   ==============================  ===================================================
   OVERRUN                         descriptor bit 61 and header word 0 bit 46
   trailer STATUS                  bits 59..58, 1 for a frame cut by an overwrite
   VALID of a cut frame            bits 11..0, 0 to ``6*S`` with ``S`` up to 512
                                   (3,072 at N = 1)
   TRIG_COUNT in header word 1     bits 59..39, modulo 2^21
   ID                              0x41513136, as in the base revision
   ==============================  ===================================================

A gap in TRIG_COUNT between two frames is counted modulo 2^21. It is exact as
long as fewer than 2^21 triggers are accepted between the two frames. At
N = 64 and full rate a segment lasts 256 samples, about 114 ns at 2.24 GS/s,
so a host stall of about 0.24 s can wrap the header's count, against about
0.96 s for the 24-bit count of the 8k part. After a longer stall the headers
alone cannot tell a gap of ``n`` from one of ``n + 2^21``, so software must not
stall the host that long at that rate.
