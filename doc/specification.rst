.. ============================================================================
.. specification.rst
.. Design specification, floorplan and clocking of acqmem
.. ============================================================================

=============================
acqmem Design Specification
=============================

1. Design
=========

``acqmem`` is the acquisition memory of one channel of a four-channel
oscilloscope, built in IHP SG13G2 as one flat block of about 31,000 standard
cells and nine SRAM macros. Sixteen interleaved 12-bit ADC lanes arrive on every
cycle of the lane clock, 140 MHz (2.24 GS/s) or 160 MHz (2.56 GS/s) by speed
grade (section 18). The block finds level
crossings, keeps 16, 8, 4, 2 or 1 samples per cycle, stores them in a ring of
8,192 samples split into 1 to 64 segments, and returns each finished segment as
a frame of 64-bit words on the upstream stream of the 100 MHz host link.
Register packets on the 32-bit downstream stream configure it. A derivative
with a ring of 16,384 samples, ``acqmem_16k``, is the same design and is
described in section 20.

Ports, registers, packets, frame fields and the outcome of conflicting requests
are given in the interface specification and are not repeated here.

1.1 Data flow
-------------

The block contains the units listed below, one module each. Every unit except
the clock-crossing FIFO lies in one clock domain.

.. table:: Units

   ===================  ======  ==================================================================
   Unit                 Domain  Contents
   ===================  ======  ==================================================================
   ``lane_input``       lane    192 input registers at the notch pins (T0)
   ``trigger``          lane    32 comparators, hysteresis prefix, first-crossing select,
                                ``trig_out``, 32-entry crossing history
   ``trigger_interp``   lane    pair select, restoring divider in three stages, result stage
   ``decimator``        lane    keeps lanes ``0, d, 2d, ...``
   ``packer``           lane    rotates kept samples into a 384-bit line register in two halves
   ``ring``             lane    six ``sram_sp_ring`` banks (256 x 64, or 512 x 64 in the 16k
                                part), write/read slot arbiter, capture registers
   ``segment_manager``  lane    segment table, pre-trigger fill, post-trigger count, time base,
                                trigger acceptance, re-arm, descriptor write
   ``u_desc``           lane    ``sram_sp_64x64``, one descriptor per segment
   ``burst_scheduler``  lane    oldest finished segment, header words, line reads, trailer, frame
                                count
   ``line_buffers``     lane    ``LINE_BUFFERS`` lines of 384 bits, 6:1 word serializer
   ``cdc_fifo``         both    two ``sram_tp_256x32`` as one 256 x 64 FIFO, Gray pointers
   ``link_rx``          link    downstream packet parser
   ``reg_file``         both    registers, configuration and status handshakes
   ``link_tx``          link    merge of frames and read responses, ``link_up_last``
   ===================  ======  ==================================================================

The trigger and the sample path run side by side from the lane registers. The
trigger reports every lane cycle with a crossing on ``trig_out`` and records the
first crossing of each cycle with its fine position in a short history. The
chip's trigger combiner answers on ``trig_in``, and the segment manager dates
that answer back to the crossing, counts the pre-trigger and post-trigger
samples, writes the segment's descriptor and arms the next segment. The burst
scheduler reads finished segments in order, header first, through the line
buffers into the FIFO, and the link transmitter sends them upstream.

The time tag, the trigger count used as an event number and the programmable
pre-samples follow MEC3, a pipelined zero suppression and trigger matching chip,
section 2 (Architecture) and section 2.2 (Trigger matching). The ring follows
the rotating buffer of CMS HCAL readout electronics, section 11.3.3 (Pipeline
ASIC), and the header in the first word of every frame follows section 11.2.5
(Second-level trigger data and event data) of the same document.

1.2 Memories
------------

All nine macros are the kit's own. Their BIST pins are tied inactive,
``A_DLY`` and ``B_DLY`` are tied to 1, and the bit masks are tied to 1, because
lines, descriptors and FIFO words are always written whole. The instances are listed below.

.. table:: Macros

   ==============================  ====================================  ==========================================
   Instance                        Macro                                 Use and clocks
   ==============================  ====================================  ==========================================
   ``u_ring.g_bank[0..5].u_sram``  ``RM_IHPSG13_1P_256x64_c2_bm_bist``   ring, word ``b`` of every line in bank
                                                                         ``b``, lane clock
   ``u_desc``                      ``RM_IHPSG13_1P_64x64_c2_bm_bist``    descriptors, lane clock
   ``u_fifo.g_half[0..1].u_sram``  ``RM_IHPSG13_2P_256x32_c2_bm_bist``   FIFO low and high halves, port A written
                                                                         on the lane clock, port B read on the
                                                                         link clock
   ==============================  ====================================  ==========================================

Every SRAM read output goes straight into a capture register placed at its pin,
with no logic between.

2. Clocks, resets and modes
===========================

The two clocks are asynchronous to each other. Their figures are listed below.

.. table:: Clocks

   ============  ===================  ===========  =================  ============================
   Clock         Functional period    Shift        Uncertainty        Source
                                      period       (setup / hold)
   ============  ===================  ===========  =================  ============================
   ``lane_clk``  7.1428 ns (140 MHz)  40 ns        0.21 / 0.05 ns     lane clock generator in the
                 6.25 ns (160 MHz)                                    notch
   ``link_clk``  10.0 ns (100 MHz)    40 ns        0.30 / 0.05 ns     host link controller
   ============  ===================  ===========  =================  ============================

Setup is met at the slow corner (1.08 V, 125 C) with 5% OCV, and hold at both
the slow and the fast corner.

Each domain has its own active-low reset, ``lane_rst_n`` and ``link_rst_n``. It
is asserted asynchronously, released through a two-stage reset synchronizer
(``reset_sync``) in its own domain, and resets the flip-flops of that domain
only. The other domain sees it as a synchronous level, ``lane_link_reset`` in
the lane domain and ``link_lane_reset`` in the link domain (section 10.1).
Section 9 gives what a reset of one domain alone does.

Two modes are timed, and the names below are used in every constraint file and
in the limits:

- ``func``. ``test_mode`` and ``scan_en`` are held at 0, the lane clock runs at
  the grade's 140 or 160 MHz and the link clock at 100 MHz.
- ``shift``. ``test_mode`` and ``scan_en`` are held at 1, and both clocks run at
  40 ns (25 MHz). The reset synchronizers are bypassed by ``test_mode``, and every
  clock gate is enabled through its test input.

Scan capture uses the functional clocks and is not a separate timed mode.

3. Acquisition pipeline
=======================

The trigger path is pipelined over five registers, T0 to T4. Samples of lane
cycle ``c`` are captured at rising edge ``c`` into T0, and stage ``Tn`` is
loaded at edge ``c + n``. The operations of every stage are listed below.

.. table:: Trigger pipeline for the samples of cycle c

   =====  ==========  ==================================================================
   Stage  Edge        Operation
   =====  ==========  ==================================================================
   T0     c           ``adc_data`` captured into the 192 lane registers
   T1     c + 1       slope transform and the high and low comparison of all 16 samples
                      (32 comparators), decimator selects the kept lanes
   T2     c + 2       group generate and keep of lanes 0 to n for every n (prefix of four
                      AO21 levels), candidate crossing pairs, packer rotation
   T3     c + 3       previous cycle's state applied, crossing vector, its OR and the
                      first-crossing select, hysteresis state register ``armed``
   T4     c + 4       ``trig_out`` register near its top-edge pin
   =====  ==========  ==================================================================

A crossing on ``adc_data`` ahead of edge ``c`` is therefore on ``trig_out`` after
edge ``c + 4``, which is five lane cycles counting the capturing edge and meets
the required latency of at most five. ``trig_out`` gets a stage of its own
because its pin is on the top edge, more than 500 um above the hub band.

The slope transform is a bitwise inversion, because ``4095 - x`` equals ``x``
with its twelve bits inverted. The high threshold and the low threshold
(``LEVEL - HYST``, held in 13 bits so that a negative value never matches) are
formed from the active set, which is loaded on the edge that raises
``acq_start`` and held for the whole acquisition, so the comparators in T1 see
constants. The cycle in T0 during that pulse is the first one written, and it
is the first one compared with the new set and the first one that the restart
disarms.

The interpolator runs beside the trigger for the first crossing of the cycle.
The state before lane 0 is known only in T3, so T2 prepares the sample pair for
both states, and T3 picks one. Its stages are listed below.

.. table:: Interpolator stages

   ==========  ==================================================================
   Edge        Operation
   ==========  ==================================================================
   c + 2       pairs ``a`` and ``b`` around the first crossing, one for each state
   c + 3       pair chosen by the state, ``LEVEL - a`` and ``b - a`` registered
   c + 4       restoring division, quotient bits 5 and 4
   c + 5       restoring division, quotient bits 3 and 2
   c + 6       restoring division, quotient bits 1 and 0
   c + 7       result stage (output register only)
   c + 8       history entry written
   ==========  ==================================================================

Because the sample before a crossing is never high, ``LEVEL - a`` is at most
``b - a``. Six restoring steps therefore give the required
``min(63, floor(64 * (LEVEL - a) / (b - a)))`` with no separate saturation, as a
quotient of exactly 1 yields 63. The result stage also receives the remainder
and the divisor, which it does not use in this revision (section 16).

The history holds one entry per lane cycle, indexed by the cycle number modulo
32, with the crossing flag, the crossing lane and the fine position. The entry of
cycle ``c`` is written at edge ``c + 8`` and stays readable until edge ``c + 40``.

4. Single-cycle loops
=====================

Two loops carry state from one lane cycle to the next. Each must close in one
lane cycle, so each is built with its wide logic outside the loop.

4.1 Hysteresis state
--------------------

The state after sample ``i`` is armed when sample ``i`` is low, or when it is
neither high nor low and the state before it was armed. Per sample this is
``armed_i = g_i | (k_i & armed_(i-1))`` with ``g_i`` the low flag and ``k_i`` the
inverse of the high flag, which has the form of a carry chain. T2 computes the
group terms ``G(0..n)`` and ``K(0..n)`` for all sixteen prefixes in four AO21
levels and registers them. In T3 the state entering lane ``n`` is
``G(0..n-1) | (K(0..n-1) & armed)``, one AO21 per lane off the register
``armed``, and ``armed`` itself takes ``G(0..15) | (K(0..15) & armed)``.

The loop is therefore one AO21 between two flip-flops, plus one gate for the
clear at an accepted START. The prefix depth grows with the lane count, and it
lies ahead of the loop in T2.

4.2 Re-arm
----------

At the end of a segment the manager must write the descriptor, test whether the
next segment is free, and either load the next segment's index and base line or
stop, all within the cycle that writes the terminal line. No sample is lost,
because the next kept sample goes into the first line of the next segment.

The manager keeps the terms of that decision registered ahead of time:

- ``next_index``, equal to ``(m + 1) mod NSEG``, and ``next_base``, equal to
  ``next_index * S``.
- ``next_free``, the inverse of ``seg_full[next_index]``, renewed every cycle.
- ``last_line_next``, set one line before the terminal line.

At the terminal line the loop only selects between these registers and the
current ones, which is one multiplexer level. A segment that the scheduler frees
in the same cycle (``seg_free`` with ``seg_free_id`` equal to ``next_index``) is
bypassed into the free test by one 6-bit comparator, because ``next_free`` is
one cycle old. No other bypass is used.

With one segment the next segment is the one that is ending, and its full bit is
set at the very edge that the test uses. ``next_free`` is therefore forced low
when ``NSEG`` is 1, and acquisition stops after every segment.

5. Decimation and packing
=========================

The decimator keeps lanes ``0, d, 2d, ...`` with ``d = 1 << DECIM``, so
``k = 16 >> DECIM`` samples are kept in every lane cycle. The trigger always
compares all sixteen lanes, whatever the decimation.

The packer places the ``k`` kept samples of a cycle into slots ``p`` to
``p + k - 1`` of the 384-bit line register and advances ``p`` by ``k`` modulo 32.
Because ``k`` divides 32, a line always holds whole lane cycles and a cycle never
straddles two lines. Sample ``j`` of a line occupies bits ``12j+11..12j``, and
bank ``b`` of the ring takes bits ``64b+63..64b``. The line register is built in
two halves of 16 slots, each behind its own clock gate, so at full rate each
half is loaded on alternate cycles and at lower rates each half is clocked only
when a slot in it is filled.

A complete line is written into all six banks at one address in one cycle. The
table below gives the write rate for every decimation code.

.. table:: Line write rate

   =====  ==============  ======================  ==========================
   DECIM  k (per cycle)   Lane cycles per line    Ring time of 8,192 samples
   =====  ==============  ======================  ==========================
   0      16              2                       3.66 us
   1      8               4                       7.31 us
   2      4               8                       14.6 us
   3      2               16                      29.3 us
   4      1               32                      58.5 us
   =====  ==============  ======================  ==========================

6. Segments and triggers
========================

6.1 Segments
------------

With ``N`` segments (``NSEG``, 1 to 64) each segment holds
``S = floor(256 / N)`` whole lines and segment ``m`` starts at line ``m*S``.
Lines above ``N*S - 1`` are unused, for example line 255 when ``N`` is 3. The
armed segment is written circularly from its first line until it ends.

6.2 Pre-trigger fill
--------------------

After arming, the manager counts the kept samples written into the segment. A
trigger is accepted only when at least ``P`` samples (``PRETRIG``) written since
arming precede the trigger sample. Until then, and after the segment has been
triggered, ``trig_in`` is ignored and not counted.

6.3 Trigger dating
------------------

``trig_out`` leaves after edge ``c + 4``, and the combiner returns its decision on
``trig_in`` a fixed number of lane cycles ``R`` after the crossing's capture,
which the register ``TRIG_DELAY`` holds. With one register in the combiner, and
the 3.2 ns port budgets at both ends, the earliest answer is sampled at edge
``c + 6``, so ``R`` is 6 in that case.

``trig_in`` sampled high at edge ``e`` dates the trigger to lane cycle
``t = e - R``, whose samples were captured from ``adc_data`` at edge ``t``. ``R``
therefore includes the four registers from T0 to ``trig_out`` as well as the
combiner's round trip, and this one cycle number serves the history lookup,
the time tag, EXTERNAL and the legal range of PRETRIG (section 6.5). A trigger
from another channel in the same cycle gets the time tag ``16*t``, so the
channels' traces are aligned to within the crossing lane. The manager reads the history entry of cycle ``t``. For the
smallest legal ``R`` of 5 that entry is written at edge ``e + 3``, and for the
largest ``R`` of 31 it stays readable until edge ``e + 9``, so the manager reads
the history at edge ``e + 3`` for every ``R``. When the entry holds a crossing at
lane ``n``, the trigger sample is the last kept sample at or before it (lane
``d * floor(n / d)``). Otherwise the trigger came from another channel, the
trigger sample is lane 0 of cycle ``t`` and the descriptor's EXTERNAL flag is set.

The time base is a 36-bit count of lane cycles since the lane reset, so the
time tag ``16*t + n`` is 40 bits wide and wraps after 2^40 samples, about 491 s
at 2.24 GS/s and 429.5 s at 2.56 GS/s.

Post-trigger samples count from the trigger sample, not from ``trig_in``. When
``trig_in`` is sampled, up to ``R*k`` kept samples at or after the trigger sample
have already been written or are in the sample pipeline.

6.4 Terminal line
-----------------

With ``Q = 32*S - P - 31``, the segment ends on the first line boundary at which
at least ``Q`` samples, the trigger sample included, lie at or after the trigger
sample. The samples at or after the trigger sample then number between ``Q`` and
``Q + 31``, so the frame holds between ``P`` and ``P + 31`` samples before it.
The difference is the descriptor's OFFSET (0 to 31).

Every sample of the frame was written after arming. At least ``P`` samples
preceded the trigger, and at least ``Q`` follow it, so at least ``32*S - 31``
samples were written since arming, and as that count is a whole number of lines
it is at least ``32*S``.

The registered ``last_line_next`` serves every terminal line that begins after
the trigger has been accepted. When the terminal line is the line that receives
the samples captured with ``trig_in``, the flag cannot have been set ahead, and
the terminal decision comes from the trigger path. The sample path from T0 to
the ring write must therefore be at least as long as the path from ``trig_in``
through the history read to that decision.

6.5 Legal pre-trigger depth
---------------------------

The segment must not have reached its end when the trigger is accepted. Up to
``R*k`` samples at or after the trigger sample precede the samples captured with
``trig_in``, so ``Q`` must be at least ``R*k + 1``. This gives the legal range
``0 <= P <= 32*S - 32 - R*k``, and a set with a negative bound is illegal. A START with a larger ``P`` is
refused with ERROR.START_ILLEGAL. Example bounds are listed below.

.. table:: Largest legal PRETRIG

   ====  =====  ================  ================  =================
   N     S      k = 16, R = 6     k = 1, R = 6      k = 16, R = 31
   ====  =====  ================  ================  =================
   1     256    8064              8154              7664
   8     32     896               986               496
   16    16     384               474               illegal
   64    4      0                 90                illegal
   ====  =====  ================  ================  =================

At full rate with 64 segments, ``R`` above 6 leaves no legal depth, and with
``R`` of 31 every ``N`` above 8 is illegal. The largest bound, 8155 at ``N`` = 1,
``k`` = 1 and ``R`` = 5, fits the 13-bit PRETRIG register, and ``P + 31`` fits the
13-bit PRE field of the header.

7. Frames and descriptors
=========================

7.1 Frames
----------

A frame is two header words, ``6*S`` data words and one trailer word, so its
length is ``6*S + 3`` words (27 to 1539). The data words carry the segment's
lines oldest first, starting with the line after the terminal line. As in the
pipeline ASIC of CMS HCAL readout electronics, section 11.2.5, the first header
word carries the time tag, the segment number and the flags. The second carries
the trigger count, PRE, S, the decimation code and the length, so neither the
scheduler nor the link transmitter uses the live segment count. The field tables
are in the interface specification, sections 7 and 8.

A cut frame keeps its full length, with filler words after the cut and the
valid-word count in the trailer, so frame boundaries never depend on the data.
The base revision cuts no frame by overwrite. A frame in flight at a lane reset
ends early on one filler word with ``link_up_last`` high. A read response is one
word with its own type code and is sent only between frames.

7.2 Descriptor bit budget
-------------------------

The descriptor is 64 bits, one SRAM word per segment. Its fields are listed
below with the reason for each width.

.. table:: Descriptor budget

   ===========  ====  ==================================================================
   Field        Bits  Reason
   ===========  ====  ==================================================================
   TIME_TAG     40    time tag of the trigger crossing, ``16*t + n``, or ``16*t`` when EXTERNAL
                      (interface specification, section 4.6)
   FINE         6     interpolated position, 0 to 63
   OFFSET       5     PRE minus PRETRIG, 0 to 31
   TERMINAL     8     terminal line address, 0 to 255
   EXTERNAL     1     no local crossing in the trigger cycle
   OVERRUN      1     0 in the base revision, set by ECO 1
   spare        3
   ===========  ====  ==================================================================

Two choices make the budget fit. The time tag counts samples rather than lane
cycles, so the crossing lane is its four low bits and needs no field of its own.
The trigger count is not stored. Every accepted trigger produces exactly one
segment, and segments end in ring order, so the finished segments form one run
in ring order that ends at the newest. The manager keeps the newest finished
segment's index and trigger number, and the scheduler gives the frame of
segment ``m`` the count ``newest_number - ((newest_index - m) mod N)``. A frame
sent again after a link reset therefore carries the same count, and a segment
that ECO 1 overwrites shows as a gap without a loss count in any descriptor. A
separate crossing lane and a stored 24-bit count would bring the descriptor to
89 bits.

8. Registers
============

The thirteen registers sit at word addresses 0x00 to 0x0C, all in the link
domain, and the interface specification gives the full map (section 5). ID,
STATUS and TRIG_COUNT are read-only, CTRL is write-only and ERROR is cleared by
writing 1. DECIM, NSEG, PRETRIG, TRIG_DELAY, LEVEL, HYST and SLOPE are the held
acquisition set. SCRATCH has no function.

The held set is written in the link domain and reaches the lane domain's
configuration shadows through the configuration handshake. A START travels with
a full transfer of the set. The link side checks the set's legality, and the
lane side accepts the START only while stopped with every finished frame taken
by the host, loading its active set from the shadows at the same
edge. The trigger, the manager and the scheduler use only the active set, so a
transfer at any other time, such as the one after a reset, never changes the
geometry of segments that wait to be read. STATUS and TRIG_COUNT are a snapshot
of the lane domain renewed continuously through the status handshake.

9. Reset of one domain
======================

A reset of either domain stops acquisition and clears both FIFO pointers. The
other domain keeps running, and its side of the FIFO stays cleared until the
reset has ended and both sides have been seen cleared (section 10.1). No port
accepts a transfer while the logic behind it is in reset.

A lane reset loses every segment. The link side sees it two to three link
cycles after ``lane_rst_n`` falls. The link transmitter then sends at most two
more words, counting the one it presents, and the second can be header word 0
of the next frame. These are words that the transmitter has already taken from
the FIFO, so a frame can still end whole after ``lane_rst_n`` has fallen. A
frame that these words leave open ends with one filler word with
``link_up_last`` high, also where that word falls on the trailer's position. Its trailer marks are cleared while it sees
the reset, so a trailer that the host takes after the fall confirms no segment.
A CTRL write is taken, and the commands after it wait with ``link_dn_ready``
low until the lane reset has ended and the configuration has been transferred
again. The first frame written after the reset carries the RESTART flag.

A link reset returns every register to its reset value, holds
``link_dn_ready`` and ``link_up_valid`` low, and stops acquisition as a STOP
does. It loses no frame. A segment is freed only when the host has taken its
frame's trailer (section 15), so every frame that the host had not taken whole
is still in the ring. The scheduler sees the reset through
``lane_link_reset``, drops the frame it is writing, and once the reset has
ended sends every unconfirmed frame again from the oldest, each with the same
header. The confirmation of a trailer taken in the last three link cycles
before ``link_rst_n`` falls can be lost with the FIFO, and that frame is then
sent twice, with the same header. An earlier confirmed frame is not sent
again.

When either reset ends, the handshake toggles are resynchronized without a
capture, and the lane side then requests one full transfer of the held set. The
lane side therefore never runs on a set that differs from the register file's,
whatever the toggle parity was before the reset.

10. Clock-domain crossings
==========================

Every signal between the domains uses one of the schemes below.

.. table:: Crossings

   =======================================  ==================================================
   Crossing                                 Scheme
   =======================================  ==================================================
   FIFO write and read pointers             9-bit Gray code, ``sync_2ff`` and a register in
                                            the other domain
   Sent-frame count, link to lane           7-bit Gray code, ``sync_2ff`` and a register
   Configuration, link to lane              copy of the held registers, loaded with the request
                                            toggle and captured under a toggle handshake
   Status and counters, lane to link        held snapshot captured under a toggle handshake
   Each reset into the other domain         await flag and acknowledge (``reset_bridge``),
                                            each into a ``sync_2ff``
   =======================================  ==================================================

The data of each handshake is held stable from the request toggle until the
acknowledge returns, and the capture is qualified by the synchronized toggle.
Paths between the domains are bounded at 6.0 ns at both speed grades, below
either period, so the bits of a Gray pointer or a held word settle within one
capture edge of each other (section 18.4). No scan chain ends on a synchronizer's first stage.

10.1 Reset views
----------------

The reset bridge (``reset_bridge``) carries each reset into the other domain as
a level. The resetting domain sets its await flag with its own reset, and the
other domain reads the flag through a ``sync_2ff`` as ``lane_link_reset`` or
``link_lane_reset``, two to three of its cycles later. That domain answers with
an acknowledge register, which follows its hold (its own await flag or its view
of the other reset). The await flag is cleared once the acknowledge has passed
a ``sync_2ff`` and one more register. A domain's side clear is its hold,
extended by four cycles of its own clock.

While its side clear is high, a domain holds its FIFO pointers, its side of the
configuration handshake and the sent-frame count cleared, synchronously and
ahead of every other update. In the lane domain the configuration acknowledge
then follows the request, and the link side stays cleared until it has seen the
lane side's clear end, so the handshake resumes without a capture and no
request is taken up in the lane side's clear.

No reset changes the data of a handshake. The lane side captures a copy of the
held set and of the START and STOP flags that is loaded with the request toggle
and has no reset, so a link reset during the capture leaves it as it was. The
START refusal flag, read by the link side when the acknowledge returns, has no
reset either, and a transfer that ends in a side clear sets no error. The status
snapshot has no reset and changes only on the lane side's turn. While its side
clear is high the link side holds the status request and sets the STATUS fields
and TRIG_COUNT to the values of a lane domain after reset. The first turn after
a reset or a side clear can answer a request made before it, so it only renews
the request, and the link side captures the snapshot at the turn after it.

The rules below order the events safely for any ratio of the clocks:

- A pointer or toggle from the other domain passes one register more than the
  reset view before it is used, so a value cleared by the other domain's reset
  is never used ahead of the view of that reset.
- The acknowledge rises in the cycle in which the side's pointers are cleared,
  and the resetting side resumes three stages after it sees the acknowledge, so
  it resumes with the other side's pointers seen at zero.
- A side that follows the other domain's reset drops its acknowledge three
  cycles before it resumes, and in those cycles it reads the await flag as it
  stood after the acknowledge fell. An acknowledge that a domain sees just
  after a second reset of its own therefore never lets the other side resume
  before that domain's await flag has fallen.
- An await flag stays set until it is answered, so a reset shorter than a
  cycle of either clock is still seen by the other domain.

The project's reset-domain check (``make reset-check``) reads the synthesized
netlist and fails when a flip-flop is reset asynchronously from the other
domain (rule R1), samples a signal that asserts asynchronously to its clock
(R2), or samples a register of the other domain that that domain's reset clears
asynchronously (R3), anywhere but in a synchronizer's first stage. A flip-flop
whose one load is another flip-flop of its domain counts as a first stage.

11. Scan and clock gating
=========================

11.1 Scan
---------

Every flip-flop is a scan flip-flop. The eight chains are stitched by location
after the first global placement, and cut again by location and stitched
again once the final global placement has placed every flip-flop. That
placement moves registers up to about 900 um from their first places, and a
hop of that length loads the output of the register before it. Chains 0 to 6
hold the lane domain and are balanced in length, and chain 7 holds the link
domain. ``scan_en`` is
distributed by a buffer tree. The chain lengths, and with them the shift time at
25 MHz, are taken from the run record of scan insertion.

Scan capture is launched off the last shift edge with at least one dead cycle.
``scan_en`` falls one shift period (40 ns) or more before the capture edge, so
that it has settled at every ``SE`` pin and at every clock gate's ``SCE`` pin
before the gate's latch closes. Both modes hold ``scan_en`` constant, so this
path is not timed by sign-off. The flow reports its slowest arrival at those
pins instead, which must stay below the 40 ns.

11.2 Clock gates
----------------

Clock gates use ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, written in
the RTL of the unit whose registers they drive. The cell latches its enable
while the clock is low and passes the next rising edge only if the latched
enable or its test input ``SCE`` is high. ``SCE`` is tied to ``scan_en`` on
every gate, so every gate is open while the chains shift and every chain
flushes through its gated registers.

A bank is a set of registers that load under one common condition. The gate
takes that condition as its enable, and a register of the bank that loads under
a further condition keeps its own hold multiplexer behind the gate. A register
behind a gate therefore loads at exactly the edges at which the ungated
register loaded, and no register's value changes in any cycle. The one
exception is the ring's read capture, which loaded the held macro outputs on
every edge and now loads only on the edge that returns a read. Its value after
each read is unchanged, and nothing reads it in between.

A bank must hold at least eight register bits, the sink limit of a clock-tree
leaf. The gate takes the area of three hold multiplexers and draws about the
clock power of one register, and a smaller bank would need a leaf of its own
for a few sinks. Enable registers in smaller sets keep their multiplexers.

The gate of a bank with an asynchronous clear is also enabled while its
domain is in reset. The clear acts without a clock in silicon, but a reset
that is asserted from time zero has no edge in simulation, and the registers
are then cleared at clock edges only.

The banks are listed below. ``reg_file`` spans both domains, and each of its
banks is listed with the clock that drives it.

.. table:: Clock-gated banks

   ===================  ====================================  ======  ======  =======================================
   Unit                 Registers                             Gates   Bits    Enable
   ===================  ====================================  ======  ======  =======================================
   ``line_buffers``     each line buffer                      8       3,072   line buffer written
   ``line_buffers``     ``fifo_wr_data``                      1       64      control or data word taken
   ``packer``           each half of the line register        2       384     a slot of the half loaded
   ``ring``             read capture                          1       384     read returns
   ``trigger``          each history entry (flag, lane,       32      352     ``write_index`` at the entry
                        fine position)
   ``reg_file`` (link)  configuration registers               1       85      register write command
   ``reg_file`` (link)  ``carry_*``                           1       64      configuration request toggles
   ``reg_file`` (link)  ``resp_data``                         1       64      register read command
   ``reg_file`` (link)  ``status_*``                          1       33      status captured, or side clear
   ``reg_file`` (lane)  ``shadow_*``                          1       62      configuration transfer captured
   ``reg_file`` (lane)  ``cfg_*``                             1       62      accepted START
   ``reg_file`` (lane)  ``snapshot_*``                        1       33      status request seen
   ``link_tx``          ``link_up_data``                      1       64      output register loads
   ``link_tx``          ``skid_data``                         1       64      word taken while output is held
   ``link_rx``          ``cmd_data``                          1       32      data word taken
   ``link_rx``          ``cmd_tag``, ``cmd_addr``,            1       17      command word taken
                        ``cmd_write``
   ``cdc_fifo``         ``rd_data``                           1       64      SRAM word captured
   ``segment_manager``  descriptor staging register           1       64      descriptor written
   ===================  ====================================  ======  ======  =======================================

The packer keeps one gate for each half. At DECIM 0, the workload's rate, all
sixteen slots of a half load together, so a gate for each slot would be clocked
on every cycle and save nothing.

The following registers stay ungated:

- ``lane_input``, ``decimator`` and the trigger's compare stages T0 to T4 load
  on every lane cycle, so a gate would never close.
- The interpolator's divider stages load on every cycle. Its result stage is
  where ECO 2 adds logic, and stays as it is.
- ``link_tx.words_left`` loads on every frame word, which is nearly every link
  cycle in readout, so a gate would cost as much as it saves.
- ``segment_manager`` (but its descriptor staging register, gated since 1.0),
  with the descriptor read capture, and ``burst_scheduler``. ECO 1 rewrites
  their re-arm and readout logic, and its patch of the 1.0 netlist already took
  240 of its 250 cells. Gating their enable registers would change the logic
  that the patch replaces and put the ECO past its budget, for about 2.5 mW in
  the workload.

Every gated register keeps its asynchronous clear, which acts without a clock,
except the handshake data ``carry_*``, ``snapshot_*`` and ``shadow_*``, which
have no reset (section 10.1).
While a domain is in reset its clock keeps running, and each gate's latch holds
a defined enable from the first low phase on. At the first edge after the reset
ends, a bank whose enable is high loads, as the ungated register would have.
Every enable is formed from registers and synchronized signals of its own
domain.

The enable reaches the latch, which closes at the rising edge at the gate's
clock pin. That pin stands above the leaf buffers of its bank, one or two
buffer levels at the fanout limit of eight, so the enable has one period less
the insertion below the gate, the latch setup, the uncertainty and the OCV.
At the slow corner these take about 1.94 ns, which leaves about 5.2 ns of the
lane period at 140 MHz, 4.3 ns at 160 MHz and 8.3 ns of the link period. An enable from an input port (``link_dn_valid``,
``link_up_ready``) gets about 4.0 ns after its 5.0 ns input delay. These
paths are timed as clock-gating checks in both modes.

11.3 Clock tree
---------------

The tree builder sizes leaves by slew and skew, up to the fanout limit of
eight. Inside the units that the ECOs change, every leaf keeps at most six
sinks, so that each leaf there has free slots for new flip-flops. Each clock
gate is placed within its bank's fence or region, beside the registers that it
drives, and the tree below it is built from its output. An ECO flip-flop in a
gated bank joins a leaf below that bank's gate, and any other joins an
ungated leaf of its unit.

12. Floorplan
=============

12.1 Outline and size
---------------------

The outline is an L, a bounding box ``W x H`` with ``W = 1.5 H`` and a lower-left
notch of ``0.35 W x 0.40 H``. The notch holds the ADC's lane clock generator and
deserializer and is blocked for rows, placement, routing and the grid. The core
is therefore 0.86 of the bounding box. Utilization is the cell and macro area
over the L-shaped core, with a target of 46%.

The macro area follows from the LEF sizes listed below.

.. table:: Macro area

   ====================================  =====  ===================  ===============  ============
   Macro                                 Count  Size (um)            Each (um2)       Total (um2)
   ====================================  =====  ===================  ===============  ============
   ``RM_IHPSG13_1P_256x64_c2_bm_bist``   6      784.48 x 118.78      93,181           559,083
   ``RM_IHPSG13_1P_64x64_c2_bm_bist``    1      784.48 x 64.36       50,489           50,489
   ``RM_IHPSG13_2P_256x32_c2_bm_bist``   2      702.83 x 136.97      96,267           192,533
   total                                 9                                            802,106
   ====================================  =====  ===================  ===============  ============

With the planned 0.60 mm2 of cells and 0.802 mm2 of macros, the core is
1.402 / 0.46 = 3.048 mm2 and the bounding box 3.048 / 0.86 = 3.544 mm2. This
gives a box of about 2306 x 1537 um and a notch of 807 x 615 um. Outside the
macros 2.246 mm2 of core remain for 0.60 mm2 of cells, an average density of
27%, which leaves room for the denser lower-right part and for the 50% ceiling kept
around the ECO regions (section 16).

The outline is derived again by the same rule from the frozen netlist as placed
(section 17.4). The core is inset 10 um from the die edge. At detailed
placement, with scan flops and repair, the cells cover 0.634 mm2, which is
1.136 times their synthesized area (run R02.11). With the macros that makes
1.436 mm2, so the L-shaped core must cover 1.436 / 0.46 = 3.122 mm2. The
outline that gives this core is listed below, and the floorplan follows it.

.. table:: Frozen outline

   ==========================  ===================
   Quantity                    Value
   ==========================  ===================
   bounding box W x H          2367 x 1578 um
   bounding-box die area       3.735 mm2
   notch                       828.5 x 631.3 um
   L-shaped core               3.122 mm2
   utilization at placement    45.9 % (run R08)
   ==========================  ===================

The trial floorplan used the planned 2356 x 1571 um. The first flow run on the
frozen outline is run record R08.

12.2 Regions and macros
-----------------------

The macros are placed without rotation, and mirrored about the horizontal axis
where that turns their pin side towards its channel. Their positions follow
from the data flow and are listed below, with the regions around them.

.. table:: Regions

   =====================  ============  ============  ==============================================
   Region                 x (um)        y (um)        Contents
   =====================  ============  ============  ==============================================
   ring column A          20 to 805     1028 to 1540  banks 0 to 2
   column gap             805 to 1105   1018 to 1565  placement blockage, vertical nets, trigger pins
   ring column B          1105 to 1890  1028 to 1540  banks 3 to 5
   corridor               1900 to 2000  918 to 1565   kept free of cells for column B's channel
   hub band               0 to 1890     631 to 1028   lanes 0 to 7, trigger, decimator, packer,
                                                      ring arbiter
   lower-right part       828 to 2367   0 to 631      lanes 8 to 15, FIFO, descriptor SRAM, manager,
                                                      scheduler, line buffers
   upper right            2000 to 2367  631 to 1578   link receiver, register file, transmitter
   =====================  ============  ============  ==============================================

Each ring column holds three banks. The lowest bank faces down onto the hub
band, and the upper two face each other across a 153 um channel, so a column is
512 um tall and its top lies 38 um below the top edge. The read capture
registers of each bank, with a buffer at every SRAM input, are fenced in the
channel or the band in front of its pins, so that no other logic takes the
channel's tracks. Column A's channel opens into the gap. Column B's channel
opens both into the gap and into the corridor on its right.

The hub band lies above the notch and to the right of its corner. It holds the
registers and comparators of lanes 0 to 7, in a strip along the notch's top
edge beside their pins, and the trigger, decimator, packer and ring arbiter.
The registers and comparators of lanes 8 to 15 sit in a strip along the notch's
right edge beside their pins and are counted in the lower-right part.

In the lower-right part the two FIFO SRAMs face each other across a 143 um
channel at the right edge, and the descriptor SRAM sits above them, facing up.
The segment manager, the scheduler, the line buffers and the FIFO's write side
fill the rest of the part. The scheduler's registers stand in an inclusive
fence, a square round their median place in the first placement that they
fill to 40%, pushed clear of other fences, blockages and macro halos (about
185 um a side). Left free, they spread over 600 um of the part in release 1.6
(run record R22).

12.3 Column gap
---------------

The SRAMs block Metal1 to Metal4, so signals cross them only on Metal5, which
runs horizontally. Vertical traffic past the ring therefore uses the channels,
the gap and the corridor. The vertical layers Metal2 and Metal4 both have a
pitch of 0.48 um, so a 200 um gap holds 833 vertical tracks, of which the
global router's adjustments leave about 500. The first global route of the
planned 200 um gap (run record R02) carried 482 nets across it beside the
lower banks and overflowed by 275 tracks. A wall closing column B's channel
towards the gap did not hold, because the capture registers of banks 3 to 5
feed line buffers below the left half of column B, and the detour round the
corridor is up to about 1.2 mm a net. Column B was therefore moved 100 um to the
right. The 300 um gap holds about 1,250 vertical tracks, about 750 after
adjustment. If both channels sent all their traffic through it, about 556
signal nets and 50 clock and scan leaf nets would cross it, 74% to 81% of
what remains, so the margin rests on the measured run, not on this count. The
last run of R02 has no overflow in the gap, and the corridor takes the column
B read nets whose line buffers lie to the right. The gap carries a placement
blockage so that no cell takes its tracks.

12.4 Pins
---------

The pins are grouped by edge as listed below. Pins on horizontal edges are on
Metal2 and pins on vertical edges on Metal3.

.. table:: Pins by edge

   ==================================  ================================  ================
   Pins                                Edge                              Count
   ==================================  ================================  ================
   ``adc_data`` lanes 0 to 7           notch top edge                    96
   ``adc_data`` lanes 8 to 15          notch right edge                  96
   ``lane_clk``, ``lane_rst_n``        notch inner corner                2
   ``trig_in``, ``trig_out``           top edge, in the column gap       2
   link streams, ``link_clk``,         right edge, beside the upper      103
   ``link_rst_n``                      right
   ``test_mode``, ``scan_en``,         right edge, above the link pins   18
   ``scan_in``, ``scan_out``
   ==================================  ================================  ================

The link and test pins at a pitch of 5.04 um take 610 um of the 922 um of right
edge beside the upper right. Every port goes to or from a flip-flop inside its
interface region. The lane registers sit within reach of their pins, and the
floorplan check reports each one's distance.

12.5 Power grid
---------------

The grid uses Metal1 rails along the rows, horizontal Metal5 straps and
vertical TopMetal1 straps. The Metal5 straps also cross the SRAMs' Metal4
supply pins and connect them. The block's supply pins are on TopMetal1, and
TopMetal2 is left to the chip. Signals route on Metal1 to Metal5 only. The
static IR drop must stay within 3% of the supply on each rail.

13. Throughput
==============

13.1 Ring
---------

At full rate the lanes deliver 16 x 12 bits x 140 MHz = 26.88 Gbit/s, which is
one 384-bit line every second lane cycle. A single-port ring allows one line
access per cycle, so writes take half the cycles and the scheduler's line reads
take the others. A write always takes the cycle, and a read waits at most one
cycle at full rate. The scheduler needs a line only every six lane cycles, the
time that the serializer takes to send it, so the free cycles are three times
what it uses.

13.2 Link
---------

The upstream link carries 64 bits x 100 MHz = 6.4 Gbit/s, or about 533 MS/s of
packed samples before framing. The framing overhead is three words per
``6*S`` data words, from 0.2% at ``S`` = 256 to 11% at ``S`` = 4. The table below
compares the stored rate with the link for every decimation code.

.. table:: Stored rate against the link

   =====  ===========  ========================
   DECIM  Stored rate  Stored rate / link rate
   =====  ===========  ========================
   0      26.88 Gb/s   4.2
   1      13.44 Gb/s   2.1
   2      6.72 Gb/s    1.05
   3      3.36 Gb/s    0.53
   4      1.68 Gb/s    0.26
   =====  ===========  ========================

At DECIM 0 to 2 the ring fills faster than the link can empty it, because the
link carries about a quarter of the full sample rate. At full rate the ring holds 3.66 us of
samples, while reading the whole ring takes ``1536 + 3*N`` words, 15.4 us at
``N`` = 1 and 17.3 us at ``N`` = 64. Back-to-back segments at these rates are
therefore acquired in bursts of about the ring's size, plus what readout frees
meanwhile, and acquisition then stops with STOPPED_FULL until the host restarts
it. At DECIM 3 and 4 readout keeps pace even with back-to-back triggers.

Sustained operation therefore means two things, each measured by the workload
run. While acquisition runs, every kept sample is stored, 16 per lane cycle at
full rate, including the cycles of every re-arm. While frames wait and the host
is ready, the link carries at least 0.9 words per link cycle.

13.3 FIFO depth
---------------

The FIFO is 256 words of 64 bits, the depth of the kit's two-port macro. Gray
pointer synchronization makes each side see the other's progress about three
of its own cycles late, a few words at either rate, so the depth never limits
the link rate. The depth covers 2.56 us of host stalls, and it holds a whole
frame whenever ``6*S + 3`` is at most 256, which is ``N`` of 6 or more
(255 words at ``S`` = 42). A segment is freed only when the host has taken its
frame's trailer, so frames in the FIFO keep their segments occupied. At DECIM 0
to 2 acquisition therefore stops with STOPPED_FULL up to one FIFO's worth of
frames earlier than if the FIFO took the frames over, and the link rate is the
same.

13.4 Line buffers
-----------------

The line buffers hold lines read from the ring while the serializer sends them
into the FIFO at one word per lane cycle, and let the scheduler read ahead while
the FIFO is full. Two buffers keep the serializer busy as long as a line read,
from request to buffer, completes within the six cycles that a line takes to
serialize. The link takes a word only every 1.4 lane cycles, so throughput does
not depend on ``LINE_BUFFERS`` (legal 2 to 8), while each buffer costs 384
flip-flops and a clock gate.

``LINE_BUFFERS`` was planned at 4 and is set from the measured cell count. The
first synthesis (run record R01) placed 21,034 cells with four buffers, and
each buffer adds about 1,020 placed cells. The planned 31,000 cells would need
about fourteen, so the legal maximum of 8 comes nearest and is the default. The
block then places 25,129 cells.

14. Timing budgets
==================

14.1 SRAM read
--------------

The read path from a ring or descriptor SRAM to its capture register has the
budget listed below at 140 MHz. Section 18.2 gives it at 160 MHz.

.. table:: SRAM read budget, slow corner

   ============================================  ==============
   Item                                          Time
   ============================================  ==============
   lane period                                   7.14 ns
   period less setup uncertainty                 6.93 ns
   clock to ``A_DOUT``                           5.15 to 5.3 ns
   clock to ``A_DOUT`` with 5% OCV               about 5.57 ns
   left without an early SRAM clock              about 1.36 ns
   early SRAM clock branch                       about 0.85 ns
   left for the wire and the capture setup       about 2.21 ns
   ============================================  ==============

Each capture register is therefore placed within 50 um of its pin. The FIFO's
read port runs on the 10 ns link clock, where the same read leaves about
4.1 ns.

14.2 SRAM inputs
----------------

At the slow corner the SRAMs need about 1 ns of hold on address, data and
controls. Setup is negative on address and data (−0.59 to −0.94 ns), but
positive on the enables ``A_MEN`` and ``A_WEN`` (+0.3 to +0.46 ns at sharp
slews, up to about +0.97 ns at slow ones), and about 0 on ``A_REN``. Their
clock pins hang on an early branch of the lane tree, aimed at 0.85 ns ahead of
the mean register arrival (0.7 ns up to release 1.2). Each branch starts at
the trunk within 1,400 um of its pin whose arrival fits best, and the leads as
built lie between 0.65 and 0.87 ns in the 8k base of release 1.6 (run record
R24). The hold needed after the register clock then drops to about 0.2 ns with
uncertainty, which the launching flip-flop's clock-to-output delay and the
wire cover, with hold buffers where they fall short. The read path gains the
same 0.85 ns, and the input setup loses it. The negative setup absorbs that on
address and data, and the enables' paths are timed against their positive
setup. The FIFO's port B has the same hold need on the link clock, where the
read's 4.1 ns of spare time allows an early branch of the link tree as well.
Both corners are checked.

14.3 Ports
----------

Each port budget is the period less the uncertainty and the external delay, as
listed below at 140 MHz. Section 18.1 gives both grades.

.. table:: Port budgets, func

   ====================  ========  ===========  ========  ===============
   Ports                 Period    Uncertainty  External  Inside the block
   ====================  ========  ===========  ========  ===============
   ``adc_data``          7.14 ns   0.21 ns      2.9 ns    4.0 ns
   ``trig_in``,          7.14 ns   0.21 ns      3.2 ns    3.7 ns
   ``trig_out``
   link streams          10.0 ns   0.30 ns      5.0 ns    4.7 ns
   scan, chains 0 to 6   7.14 ns   0.21 ns      3.2 ns    3.7 ns
   scan, chain 7         10.0 ns   0.30 ns      3.2 ns    6.5 ns
   ====================  ========  ===========  ========  ===============

The scan ports keep a budget in ``func`` because the last flip-flop of each
chain still drives its ``scan_out``. In ``shift`` every port has 10 ns, a quarter
of the shift period. Every input is driven by ``sg13g2_buf_4`` and every output
loads 10 fF.

14.4 Logic depth
----------------

About 20 gate levels fit a 140 MHz lane cycle at the slow corner, and
section 18.2 gives the 160 MHz figure. This assumes an
average of about 0.3 ns for a loaded gate level, after the flip-flop overhead and
5% OCV are taken from the 6.93 ns, and the first synthesis run record checks it.
The estimated depths of the deepest stages are listed below.

.. table:: Estimated gate levels

   ==========================  ====================================================  ======
   Stage                       Logic                                                 Levels
   ==========================  ====================================================  ======
   T1                          inversion and a 12-bit comparison                     about 7
   T2                          prefix of generate and keep                           4
   T3                          state applied, crossing, OR of 16, first select       about 7
   hysteresis loop             AO21 and the clear                                    2
   re-arm loop                 6-bit comparator, OR, one multiplexer level           about 5
   divider stage               two restoring steps                                   about 14
   result stage with ECO 2     seventh step, increment, saturation                   about 14
   ==========================  ====================================================  ======

Placed timing, with scan flip-flops, clock gates, OCV and uncertainty, must be
within 5% of the period before the RTL is frozen.

15. Segment ownership
=====================

Each segment is owned either by the manager, while it is armed or being filled,
or by the scheduler, from the end of the segment until its frame is confirmed.
A frame is confirmed when the host takes its trailer word. The link
transmitter counts confirmed frames in a Gray-coded sent-frame count, which
crosses to the lane domain, and each step of it is one confirmation. Two
signals pass the ownership:

- ``seg_full[m]``, set by the manager when segment ``m`` has ended and its
  descriptor is written, hands the segment to the scheduler.
- ``seg_free`` with ``seg_free_id``, a one-cycle pulse from the scheduler when the
  frame of the oldest unconfirmed segment is confirmed, clears ``seg_full[m]``
  and hands the segment back.

The scheduler serves segments in ring order, so frames leave in the order in
which their triggers were accepted. It keeps the next segment to write
(``segment``), the oldest unconfirmed segment (``oldest``) and the number of
frames written whole into the FIFO and not yet confirmed (``pending``). It
starts a frame when ``seg_full[segment]`` is set and ``pending`` is below ``N``,
so with ``N`` = 1 it never writes one segment twice.
The descriptor is written before ``seg_full`` is set, and a descriptor write
takes the cycle over a descriptor read, so the scheduler never reads a stale
descriptor. The manager re-arms only a segment whose full bit is clear, using
the same-cycle bypass of section 4.2 for a segment freed in the cycle of the
test.

At a link reset the FIFO and the sent-frame count are cleared, the scheduler
drops the frame it is writing, sets ``segment`` to ``oldest`` and ``pending`` to 0,
and after the reset writes every unconfirmed frame again from its header. A
confirmation still in the crossing is lost, and that frame is sent twice. At a
lane reset every segment is lost, the full bits are cleared, and the scheduler
returns to idle.

15.1 Protocol model
-------------------

The ownership protocol is model-checked in Murphi (``make model``), for the
base revision and for the overwrite of ECO 1, in two models under
``formal/``. Each model follows the manager and the scheduler cycle by cycle.
One rule is one lane clock edge, in which a completed line (at most one every
second cycle), a trigger and a STOP are free inputs. The link side moves in
separate asynchronous rules: the host takes a word under any stall pattern, a
taken trailer adds to the sent-frame count, and a link reset starts or ends.
The lane side takes at most one confirmation a cycle, after any delay. A lane
reset is one atomic rule. Every line,
descriptor and FIFO word carries the number of the acquisition that wrote it,
so the host side of the model checks where each word came from.

The models run at the smallest sizes at which requests collide. Their sizes and
run times are listed below (rumur with 8 threads, ``cc -O2 -mcx16``).

.. table:: Model sizes and runs

   ===========================  ==========  =========  ============  ============  ===========  ==========
   Model                        Segments    Lines      Line buffers  FIFO words    States       Time
   ===========================  ==========  =========  ============  ============  ===========  ==========
   ``segment_ownership``        1 to 3      3          2             6             1,516,308    84 s
   ``segment_ownership_eco1``   1 to 3      2          2             5             2,200,316    114 s
   ===========================  ==========  =========  ============  ============  ===========  ==========

Both models check the properties below, and each property was seen to fail on a
model with a planted fault.

- Ownership. The manager never writes a finished segment or the scheduler's
  frame, and the scheduler never reads the armed segment.
- Data. Every data word belongs to its frame's acquisition, and lines arrive
  oldest first from the line after the terminal line.
- Order. Frames reach the host in trigger order, TRIG_COUNT equals the trigger
  number, no frame is lost but by a lane reset (or an overwrite in ECO 1), a
  frame is repeated only after a link reset that lost its confirmation, and
  RESTART marks the first frame after a lane reset.
- Re-arm. The registered free flag with its bypass gives the same decision as
  the definition of a free segment.
- Messages. A message that a state does not expect, such as a free of a segment
  that is not finished, is an error.
- Deadlock. From every state, acquisition can run again, and the state stopped
  and read out can be reached.

The models leave out the real sizes (one FIFO word per line instead of six),
PRETRIG, TRIG_DELAY and decimation (a trigger is accepted once one line has
been written since arming), the synchronizer delay of the FIFO flags, the
configuration handshake and register accesses, STATUS.UNREAD, and a lane reset
that lasts more than one step. The confirmation crossing is an unbounded delay
rather than the Gray count and its three registers, and a link reset with the
lane side's view of it is one step, so the reset bridge of section 10.1 is not
modelled. The ECO 1 model was cut from three lines to two, and from five
triggers to four, to stay within five minutes (five triggers took 352 s). A
separate run of it with six triggers and only the safety properties found no
error in 20.2 million states.

15.2 Decisions from the model
-----------------------------

Writing the models forced the decisions below, which the RTL follows. The
counterexamples were found on models that follow the plan's first wording and
are listed with the testbench run that covers each.

.. table:: Protocol decisions

   ====  ==========================================================================  ==========================
   Item  Decision                                                                    Covered by
   ====  ==========================================================================  ==========================
   D1    ``seg_free`` comes with the confirmation of the oldest unconfirmed frame.    ``test=segments`` (N = 1)
         A frame starts only while ``pending`` is below N, because with N = 1 an
         idle scheduler otherwise reads the same segment again one cycle after
         its trailer (CE4).
   D2    The registered next-segment free flag is loaded from the next state of the  ``test=workload``,
         full table, not from its present value. Otherwise a segment freed in the    ``test=backpressure``
         cycle before the terminal line is missed and acquisition stops with
         STOPPED_FULL (CE1).
   D3    With N = 1 the next segment is the armed one, so the flag is forced low     ``test=segments`` (N = 1)
         and acquisition stops after every segment (CE2).
   D4    START and a lane reset set the scheduler's ``segment`` and ``oldest`` to    ``test=link_reset``,
         0. Otherwise a START after a link reset waits for ever (CE5).               ``test=reset_parity``
   D5    Descriptor and line reads return data two cycles after the grant.           unit timing
   D6    At a link reset the scheduler drops its frame, withdraws a held line        ``test=link_reset``
         request, discards reads in flight, sets ``segment`` to ``oldest`` and
         ``pending`` to 0, and writes every unconfirmed frame again, each with
         the same TRIG_COUNT.
   D7    RESTART is carried by a frame written with ``pending`` at 0 before any      ``test=lane_reset``
         confirmation since the lane reset, and is cleared by the first
         confirmation, so a RESTART frame dropped at a link reset is sent again
         with RESTART (CE6).
   D8    A STOP and an accepted trigger in the same cycle: the trigger wins and      ``test=start_refused``
         the segment completes before acquisition stops.
   ====  ==========================================================================  ==========================

The ECO 1 model adds decisions for that revision, with the counterexamples
that forced them on the protocol above.

- The take-back always hits the oldest unconfirmed segment. When its frame is
  being written, its line request is withdrawn in the cycle of the take-back
  pulse (CE3), and from then every remaining data word of the frame is filler.
- When its frame is already whole in the FIFO, the frame is still delivered
  and becomes stale. The scheduler counts stale frames among ``pending``, and a
  confirmation while the stale count is not zero decrements it and frees
  nothing. A link reset clears the stale count, so stale frames and cut frames
  are not sent again.
- A take-back and a confirmation in one cycle: the take-back is applied first,
  and the confirmation then counts against the frame it made stale. Otherwise
  the confirmation frees the segment that the manager has just re-armed (CE8).
- After a cut frame the scheduler continues at the new ``oldest``, and a frame
  not yet started moves to it too. Continuing at the next segment reads the
  re-armed segment, or sends trigger 4 before trigger 3 (CE9).
- TRIG_COUNT is fixed when the descriptor is read, not when the header is
  written. A cut frame that waits behind a full FIFO otherwise takes the count
  of the acquisition that has refilled its segment (CE10, six triggers).
- RESTART can mark two frames. A RESTART frame that is cut, taken by the host
  and then has its confirmation lost at a link reset is stale and not sent
  again, so the next frame carries RESTART too (CE11). The host must accept a
  second RESTART frame after a link reset in ECO 1.
- A segment whose confirmation arrives in the same cycle as the terminal line
  that would take it back is free, and is re-armed with no overrun (CE7).

16. ECO provisions
==================

After netlist freeze the clock tree, the SRAM placement and the pins are frozen.
Each ECO may add or resize at most 250 cells and move at most 150, and new
flip-flops join existing clock leaves and scan chains. The base revision is
prepared for both ECOs as follows:

- Clock-tree leaves in the three ECO windows have at most six sinks, below the
  fanout limit of eight, so that new flip-flops can join them (section 11.3).
- Cell density around the segment manager, the scheduler and the interpolator
  stays below 50%, which leaves room for added cells.
- The divider's result stage holds only its output register, with the remainder
  and the divisor registered into it. ECO 2 adds the seventh restoring step, the
  rounding increment and the saturation at 63 there, about 14 gate levels,
  without a new stage.
- The manager takes the fine position under its valid flag, not at a fixed
  offset from ``trig_in``, so a change in the interpolator's latency needs no
  change in the manager.
- The re-arm's stop branch is one select in the loop of section 4.2. ECO 1
  replaces it with the overwrite of the next segment, the OVERRUN bit of the new
  descriptor and an advance of the scheduler's ``oldest`` pointer. The
  overwritten segment is always the oldest unconfirmed one.
- TRIG_COUNT is derived from the newest finished segment's number (section
  7.2), so an overwritten segment shows as a gap in TRIG_COUNT and no descriptor
  stores a loss count. The ECO 1 bench run stalls the host through several
  overruns and checks every header's TRIG_COUNT.
- CTRL.STOP stays in ECO 1, where it is the only way to end acquisition without
  a reset, because the ring never fills.
- The frame cut, with filler words to the full length and the valid-word count
  in the trailer, is present in the base. In ECO 1 the scheduler cuts the frame
  in flight when the manager takes its segment back and never frees that segment.
- The finished flags are cleared through a decoder of their own
  (``slot_decoder``), whose enable is the scheduler's free strobe. ECO 1 adds
  the take-back at that enable with one gate.
- The scheduler's registers stand in a fence round their place of the first
  placement (section 12.2), so that ECO 1's paths from its counts through the
  line buffers and back stay within one part of the die.

Each ECO is a script on the base routed database, with its RTL and test changes
as patches, and is proved equivalent to its patched RTL.

Synthesis would fold three of these provisions away, so the synthesis script
holds them. The scheduler is kept whole, without the constant of its tied
frame-cut input folded into its logic, the remainder and divisor registers of
the last divider stage stay although only ECO 2 reads them, and the clear
decoder keeps its form. The three cost about 180 cells and 24 registers in
the base. Folded into the flags' logic, the clear had left 12 of the 16k
part's 64 flags to copies of their cones in ECO 1 (run record R22). The ECO 2
result stage came out at 22 gate levels in synthesis, more than the estimate
above, and meets the lane clock with the remainder and divisor read from
registers.

The ECO revisions run the twelve runs of section 17.2 on their patched bench.
ECO 1 changes the expected outcome wherever the base stops with STOPPED_FULL
(``test=workload``, ``test=backpressure``, ``test=start_refused`` and the D2
sweep), and adds host stalls through several overruns with every TRIG_COUNT
checked (``test=trigger_count``), N = 2 at full rate with the writer overtaking
the reader and a take-back swept onto the trailer's write cycle
(``test=backpressure``), and link resets during overruns (``test=link_reset``).
ECO 2 expects the rounded FINE in every run and adds an exact half, values that
round up to 64 and zero to ``test=trigger_align``.

17. Verification and sign-off
=============================

17.1 Reference model
--------------------

A Python reference model, written from the interface specification and this
document, takes lane samples, ``trig_in`` and link packets and gives the
upstream words exactly. It generates the cases of the testbench in
``tests/cases``.

17.2 Testbench runs
-------------------

The self-checking testbench drives the top level and compares every upstream
word with the model. Its runs are listed below.

.. table:: Testbench runs

   ======================  ==================================================================
   Run                     Checks
   ======================  ==================================================================
   ``test=workload``       sustained full-rate acquisition over consecutive segments with
                           readout, printing ``FIGURE samples_per_cycle``,
                           ``FIGURE link_words_per_cycle`` and
                           ``FIGURE trigger_latency_cycles``, and the activity for power
   ``test=decimation``     kept lanes and packing for every DECIM code
   ``test=segments``       PRETRIG at zero and at its legal maximum for N of 1, 8 and 64 at
                           every rate, terminal line, PRE and OFFSET, N = 1 stopping after
                           every segment (D1, D3), the re-arm address at the legal maximum
                           with R of 5 to 9, and with R of 5 triggers in both phases of the
                           line, so that a line is written in the re-arm cycle
   ``test=trigger_align``  crossings at every lane with a combiner of R cycles, time tag,
                           FINE, EXTERNAL and the trigger sample, and one ``trig_in`` edge
                           with and without a crossing at lane n, whose time tags differ
                           by n, and a START that changes the set over samples that cross
                           only under the old set on odd cycles and only under the new
                           one on even cycles, with the first written cycle odd and even
   ``test=held_set``       writes to the held set during acquisition change no frame until
                           the next START
   ``test=registers``      reset values, access types, BAD_ADDRESS, BAD_OPCODE, command order
                           and read tags
   ``test=backpressure``   host stalls on both streams, STOPPED_FULL, valid/ready rules, a
                           segment confirmed one lane cycle before the next terminal line
                           (D2)
   ``test=lane_reset``     lane reset alone in mid-frame, after data word 10 and after
                           header word 0 of a 27-word frame and swept over the frame head,
                           filler word, RESTART, an access in the first cycle after the
                           reset, CTRL writes taken during the reset, RESTART on a frame
                           sent again after a link reset (D7), and a trailer held at the
                           port in the output or skid register through lane resets of 3
                           to 12 cycles and taken 30 to 130 link cycles after them
   ``test=link_reset``     link reset alone in mid-frame and with nine frames whole in the
                           FIFO, every unconfirmed frame sent again once and in order, a
                           repeat only of a frame confirmed just before the reset, an
                           access in the first link cycle after the reset, START_BUSY while
                           frames wait unconfirmed, a START after frames were sent again
                           (D4), a reset shorter than a cycle
   ``test=start_refused``  START_ILLEGAL with each illegal field and PRETRIG one above its
                           maximum, START_BUSY, a STOP against a trigger swept over 24
                           lane cycles (D8), a STOP with no trigger and a STOP with finished
                           segments waiting, and a START taken at every lane cycle from 12
                           before to 2 after a single segment's last sample
   ``test=reset_parity``   a reset of either domain after an even and an odd number of
                           configuration transfers, read-back and acquisition, and lane and
                           link resets of random width and phase, alone and overlapping,
                           during readout with host stalls and register accesses, from a
                           fixed list of seeds: well-formed frames, no frame lost or
                           repeated at a link reset alone, no transfer in reset, an access
                           right after each reset, a lane reset just before a capture of
                           the status snapshot and a link reset shorter than a cycle
   ``test=trigger_count``  TRIG_COUNT of the headers without a gap over at least 200
                           segments
   ======================  ==================================================================

Built with the define ``ACQMEM_STATUS_MONITOR``, the testbench also checks
every capture of the status snapshot against the lane side's last
acknowledge: the snapshot has not changed since, the captured values equal
it, and while the link side is cleared STATUS only returns to its reset
values. The monitor reads the register file's signals, which the sign-off
bench may not, so ``make status-monitor`` runs it in ``test=reset_parity``,
``test=lane_reset`` and ``test=link_reset`` of each part.

17.3 Sign-off
-------------

The sign-off command checks the base revision and the two ECO revisions, each
at both speed grades, so six levels on three layouts (section 18.1). The levels
of a grade share its limits. These include the targets of sections 2, 12 and 14, and
the goals taken from the workload run: at least 16 samples per lane cycle, at
least 0.9 link words per link cycle and a trigger latency of at most five lane
cycles. The project's own scripts cover a scan shift simulation through every
chain, a four-state simulation in which no control output is unknown after
reset, and the floorplan check of utilization, keep-outs, pin sides, macro
orientation, chains and routing layers, which also reports each lane register's
distance from its pin, and the ECO headroom of section 16. CI runs the design
and testbench checks of all three revisions at both grades, the flow through
global placement at 6.25 ns, equivalence of its netlist with the RTL, and the
early sign-off run of the 160 MHz grade in every mode.

17.4 RTL freeze
---------------

The RTL was frozen at commit ``3c00f56``. From the freeze on, CI also runs the
coverage check, and every RTL change needs a reason from a sign-off report, a
review finding or a failing test. The floorplan outline of section 12.1 is
derived from the frozen netlist as placed and stays fixed.

The RTL changed once after the freeze, for the review findings DR-14 and DR-17
(the link-reset resend of section 9 and the reset bridge of section 10.1), at
commits ``1bbff9e`` and ``e0857db``. The bench passes every run on it, its
runs cover 99.2% of the RTL's lines and 98.3% of its branches, and the mutants
check catches 27 of 30 mutants over all modules and 18 of 20 in control logic
(run record R09).

18. Speed grades
================

18.1 Grades and levels
----------------------

The block comes in two speed grades, bins of one die: the 140 MHz grade of
the sections above and a 160 MHz grade, with the lane clock at 6.25 ns
(2.56 GS/s over 16 lanes). Function, outline, pins, pin order and SRAMs are
the same. Each revision keeps one layout, closed at 6.25 ns, and that layout is
signed off at both grades. The levels of each grade are listed below with the
limits that they include.

.. table:: Sign-off levels

   ==============  ===================  ===================  ==========================
   Revision        140 MHz (7.1428 ns)  160 MHz (6.25 ns)    Layout
   ==============  ===================  ===================  ==========================
   base            ``acqmem``           ``acqmem_160``       the base's routed database
   ECO 1           ``acqmem_eco1``      ``acqmem_eco1_160``  ECO 1's routed database
   ECO 2           ``acqmem_eco2``      ``acqmem_eco2_160``  ECO 2's routed database
   limits          ``acqmem``           ``acqmem_160``
   ==============  ===================  ===================  ==========================

Everything but the lane period is the same at both grades, in nanoseconds:
setup and hold uncertainty 0.21 / 0.05 ns on the lane clock and 0.30 / 0.05 ns on
the link clock, the ADC lanes' external 2.9 ns, the trigger ports' 3.2 ns and
the link's 5.0 ns, the 100 MHz link clock and the 25 MHz shift clock. The
neighbors' delays do not shrink with the clock, so the budgets inside the block
do, as listed below.

.. table:: Port budgets inside the block, func

   ====================  ==============  ==============
   Ports                 140 MHz grade   160 MHz grade
   ====================  ==============  ==============
   ``adc_data``          4.03 ns         3.14 ns
   ``trig_in``,          3.73 ns         2.84 ns
   ``trig_out``
   scan, chains 0 to 6   3.73 ns         2.84 ns
   link streams          4.70 ns         4.70 ns
   scan, chain 7         6.50 ns         6.50 ns
   ====================  ==============  ==============

The functional constraints take the lane period as a variable, ``LANE_PERIOD``,
which is 6.25 ns unless a reader sets it, as the 140 MHz levels do, to
7.1428 ns. Synthesis and layout read it at 6.25 ns. Crossings between the
domains and the assertion of either reset are bounded at 6.0 ns at both
grades, below the faster lane period (section 18.4). The shift mode is the
same at both grades.

The 160 MHz levels run the bench with the lane clock at 6.25 ns
(``+period_ns=6.25``), so that the workload power is taken at 160 MHz. At a
faster lane clock the ring fills faster against the same link: full rate is
30.72 Gbit/s, the ring holds 3.2 us of samples, the stored rate at DECIM 0 is
4.8 times the link's, and the link takes a word every 1.6 lane cycles.
Samples per lane cycle, link words per link cycle and the trigger latency in
lane cycles do not depend on the grade.

18.2 Lane budget at 6.25 ns
---------------------------

At the slow corner a lane cycle leaves 6.04 ns after the setup uncertainty. A
scan flip-flop's clock-to-output and setup take about 0.8 ns with OCV, so about
5.2 ns remain for logic and wire. As mapped and placed, a cell in series takes
about 0.19 ns on the long paths of release 1.1, so about 27 cells fit. Each
path class of section 14 is listed below with its budget at 6.25 ns, and run
record R16 gives the slack of each class in every revision.

.. table:: Lane paths at 6.25 ns, slow corner

   ==============================  ================================================  ================================
   Path                            Budget at 6.25 ns                                 How it is held
   ==============================  ================================================  ================================
   ring and descriptor read        6.04 + 0.85 (early SRAM branch) − 5.57 (clock to  capture register within 50 um of
   capture                         ``A_DOUT`` with OCV) = about 1.32 ns for wire     its pin; the early branch of
                                   and the capture's setup                           section 14.2 kept
   ring SRAM controls              6.04 − 0.85 (early SRAM branch) − 0.46 (enable    ``line_write`` and the bank
   (``A_MEN``, ``A_WEN``,          setup) = about 4.7 ns, clock-to-output and the    select formed beside the
   ``A_REN``, ``A_ADDR``)          wire to both ring columns included                manager; timed at both corners
   FIFO write, port A              6.04 − 0.85 − 0.46 − the launching register       inputs registered in the line
                                   (about 0.84 ns) = about 3.9 ns                    buffers
   hysteresis loop                 one AO21 and the clear, 2 levels                  unchanged (section 4.1)
   re-arm loop                     6-bit comparator, OR, one multiplexer level,      unchanged (section 4.2)
                                   about 9 cells as mapped
   interpolator divider stage      two restoring steps of 12 bits, 22 to 28 cells    synthesized at 6.25 ns
                                   in series as mapped
   result stage with ECO 2         seventh step, increment and saturation at 63,     remainder and divisor read from
                                   about 9 to 10 levels with the increment formed    registers
                                   beside the half bit's compare
   ECO 1 overwrite path            take-back, the live-frame test, the cut, the      base synthesized at 6.25 ns;
                                   line request, and from it the line buffers'       the ECO's repair aims 0.2 ns
                                   reservation count, the ring's ``A_MEN`` and       past zero (section 18.3)
                                   the word register's gate enable
   ``trig_out``                    2.84 ns from the mean register arrival: the       output register in the trigger's
                                   register's clock-to-output, its output buffer     top region, within reach of the
                                   and the wire to the top edge                      top-edge pin
   ``adc_data``                    3.14 ns to the first flip-flop                    capture registers fenced along
                                                                                     the notch (section 12.2)
   ``trig_in``                     2.84 ns to the first flip-flop                    captured in the trigger's
                                                                                     interface region
   clock-gate enables              6.25 − 1.94 ns (insertion below the gate, latch   enables registered in their
                                   setup, uncertainty, OCV) = about 4.3 ns           unit, the gate beside its bank
   reset release, func             6.04 ns less the clear pins' recovery time        sign-off's recovery check
   reset assertion, shift          6.0 ns from ``lane_rst_n`` or ``link_rst_n``      reset tree buffered from the
                                   through the test bypass to every clear pin        bypass mux
   ==============================  ================================================  ================================

In func the assertion bound reaches the reset synchronizers' clear pins only,
because the timer does not time a flip-flop's clear-to-output arc. The tree
beyond the synchronizers is the one that the shift mode times from the pins.

Should the divider stage miss, its second step can be computed for both
outcomes of the first. That needs three times the divisor and four remainder
candidates, and bit 12 of the first difference must clear the carry above
12 bits, or the stage differs from the RTL on remainders above the divisor,
which the trigger never produces but an equivalence check does.

The two single-cycle loops stay single-cycle, and ``trig_out`` stays five lane
cycles after the lane input: no stage is added to meet the grade.

18.3 ECO headroom at 6.25 ns
----------------------------

Release 1.1 timed at 6.25 ns missed on two kinds of path (run record R16): the
interpolator's third divider stage in all three revisions, by about 0.15 ns,
and ECO 1's overwrite path by 0.73 ns. ECO 1 puts the take-back test
(``frame_cut`` with every pending frame stale, and no cut yet) in front of the
scheduler's line request, which then reaches the line buffers' reservation
count, the ring's bank select and the word register's gate enable. The ECO
stage adds or resizes at most 250 cells and changes no clock, so the time for
its gates comes from the base's part of the path. Mapping the patch for delay
costs more cells than the budget holds.

The base is therefore synthesized and laid out at 6.25 ns throughout, which
shortens the base's part of these paths. The ECO's setup repair reads global
routes, which timed ECO 1's patched paths about 0.17 ns early against the
extracted layout, and sign-off has read them up to 0.25 ns below the stage,
so it aims 0.35 ns past zero (0.5 ns in the derivative, section 20.11) and
sizes only the new cells and the cells of the patched paths (section 20.12),
with the patch logic mapped for area.
Where a base path that an ECO extends still leaves less than the ECO's gates
need, the base's part is restructured, with every cell serving the base's own
function, and the change is recorded here with its report. Release 1.6 needs
no such change: with the scheduler's registers in one fence and each new gate
reading the nearest base net of its function, ECO 1 keeps +0.191 ns at
6.25 ns at sign-off (run record R24).

18.4 Crossings and synchronizers
--------------------------------

Paths between the domains are bounded at 6.0 ns at both grades
(``set_max_delay -ignore_clock_latency`` with the hold check removed), below
the lane period of 6.25 ns and the link period of 10 ns. A lane-domain Gray
pointer changes at most once a lane cycle, so its updates are at least
6.04 ns apart, and its bits skew by at most 6.0 ns less the launching
register's clock-to-output, about 5.65 ns. Two updates therefore never overlap
at the link synchronizer. A held configuration word is captured three lane
edges after its request toggle arrives, over 32 ns after it last changed. The
same 6.0 ns bound holds the assertion of ``lane_rst_n`` and ``link_rst_n``
(section 18.2).

A synchronizer's first stage has one period of its own clock to resolve, less
the second stage's setup, its own clock-to-output and the uncertainty. In the
lane domain this falls from about 6.4 ns at 140 MHz to about 5.5 ns at
160 MHz, so the mean time between failures of each lane-domain synchronizer
falls by the factor exp(0.9 ns / tau), with tau the resolution time constant of
the kit's flip-flop. With about 20 lane-domain synchronizer bits, data changing
at up to 50 MHz, a 0.1 ns window and 1000 years for the block, tau must be at
most 0.135 ns at the slow corner (0.157 ns at 140 MHz). The link domain's
settling time is unchanged. Both stages of every synchronizer are placed next
to each other.

The kit's views give no tau, so the first stage's cell, ``sg13g2_sdfrbpq_1``
in every routed layout, is characterized from the kit's transistor netlist
and models in transient simulation (``make mtbf``). The input-to-clock
offset is bisected to the point where the flop just fails to take the new
value, clock-to-output is read at offsets spaced by a factor of about 1.8 down
to 1e-17 s from that point, and tau and the window T0 are fitted where
clock-to-output is straight against the logarithm of the offset. The input
edge with the largest tau at each corner is listed below.

.. table:: Resolution of the first-stage flop

   ======  ========  =======  ==========  ===============================
   Corner  tau       T0       Clock to Q  Fit
   ======  ========  =======  ==========  ===============================
   slow    105.7 ps  44.1 ps  366 ps      20 points, 0.56 ps to 1e-17 s
   typ     56.7 ps   26.5 ps  228 ps      20 points, 0.56 ps to 1e-17 s
   fast    31.9 ps   16.0 ps  151 ps      14 points, 0.32 ps to 1.8e-16 s
   ======  ========  =======  ==========  ===============================

Tau at the slow corner is 105.7 ps, within the 135 ps that the grade needs.
The settling time of each synchronizer is sign-off's setup slack from its
first stage to its second at the slow corner. On the layouts of release 1.3
it is 4.68 to 5.32 ns into the lane domain at 160 MHz (5.58 to 6.21 ns at
140 MHz) and 8.96 to 9.01 ns into the link domain. With each input's change
rate from sections 10 and 15, at most once a source cycle for a Gray pointer
and once a handshake round trip for a toggle, the block's MTBF at the slow
corner is about 2e6 years at 160 MHz and 1e10 years at 140 MHz, against the
1000 years required. The lane reset synchronizer, with the least settling
time, sets it (run record R18). On the layouts of 1.2 the read pointer into
the lane domain set it, at about 7e7 and 4e11 years (run record R17).

18.5 Hold at both grades
------------------------

Hold is checked at the edge that launches the data, so it does not depend on
the period: the 140 MHz levels on the 160 MHz layout see the hold slack of the
160 MHz levels. Port hold counts from the mean register arrival, which is the
same at both grades. The SRAM inputs' early branch leads by about 0.85 ns at
the slow corner and about 0.3 ns at the fast corner (0.7 and 0.33 ns up to
release 1.2), where the inputs need about 0.13 ns after the register clock. Hold is met with the 50 ps uncertainty at
the fast and the slow corner. The flow repairs hold to 0.03 ns, and the data
inputs' capture registers to 0.02 ns more, the largest difference between the
flow's reading and sign-off's on those paths (run record R16), so that the
margin at sign-off is the one intended.

19. Spare pool and metal-only changes
=====================================

Release 1.3 lays out all three revisions again, each at both speed grades, on
a new base that holds a pool of spare cells. A later change of the logic can
then be made in the metal and via masks alone, and every mask of the base's
device layers is reused. ECO 2 is the first such change. ECO 1 adds flip-flops and
more cells than a pool should hold, so it stays a change of all layers on the
new base (section 19.9). The rules below are set before the flow that builds
the pool.

19.1 New base
-------------

The new base keeps the outline, the pins, the pin order and the SRAM placement
of release 1.2, and with them the abstract that chip integration holds. The
RTL, the constraints and the testbench are unchanged. Placement, the clock
tree, the scan order and the routing are built again. A new tree changes the
insertion delays in the timing views, so the integration notes give those of
1.3 beside those of 1.2. The provisions of section 16 apply to the new base,
and its clock tree is frozen for the ECOs as 1.2's was.

19.2 Pool cells
---------------

The pool holds the cell types that ECO 1 and ECO 2 spent on the 1.2 base:

- inverters and buffers
- delay cells, because a metal-only change cannot add cells to repair hold
- the two-input gates NAND2, NOR2, AND2, OR2, XOR2 and XNOR2
- AOI21, OAI21 and MUX2
- the design's scan flip-flop, ``sg13g2_sdfrbpq_1``
- antenna diodes, ``sg13g2_antennanp``
- tie cells, ``sg13g2_tiehi`` and ``sg13g2_tielo``, which hold every unused
  input

The gates are of the smallest drive, as the ECO patches are mapped for area
(section 18.3). Inverters and buffers of drive 2 are added for the longer
wires that run between spares.

The pool comes to about 1.5% of the placed cells, about 500 cells in a block
of 33,000. The result-stage cluster and the three unit clusters of sections
19.3 and 19.4 take 199 of them in release 1.3 and 213 from release 1.6,
which leaves room for about a dozen grid clusters.

19.3 Clusters
-------------

Spare cells sit in clusters. Grid clusters cover the core, unit clusters sit
in the units that the ECOs changed, and one larger cluster sits beside the
interpolator's result stage (section 19.4). Grid and unit clusters share the
recipe listed below.

.. table:: Grid and unit cluster

   =========================  =====  ============
   Cell                       Count  Tied inputs
   =========================  =====  ============
   ``sg13g2_inv_1``           2      2
   ``sg13g2_inv_2``           1      1
   ``sg13g2_buf_1``           1      1
   ``sg13g2_buf_2``           1      1
   ``sg13g2_dlygate4sd3_1``   1      1
   ``sg13g2_nand2_1``         2      4
   ``sg13g2_nor2_1``          2      4
   ``sg13g2_and2_1``          1      2
   ``sg13g2_or2_1``           1      2
   ``sg13g2_xor2_1``          1      2
   ``sg13g2_xnor2_1``         1      2
   ``sg13g2_a21oi_1``         1      3
   ``sg13g2_o21ai_1``         1      3
   ``sg13g2_mux2_1``          1      3
   gates                      17     31
   ``sg13g2_sdfrbpq_1``       1      1 (D)
   ``sg13g2_antennanp``       2
   ``sg13g2_tiehi``           3
   ``sg13g2_tielo``           3
   cluster                    26     32
   =========================  =====  ============

The larger cluster beside the interpolator's result stage is sized from a
trial mapping of ECO 2 onto the pool's types. Up to release 1.5 it held at
least a fifth more of every type that the patch of 1.2's ECO 2 used, mapped
onto those types alone. From release 1.6 it is sized as the derivative's is
(section 20.8), from ECO 2 mapped onto the 8k netlist of 1.6: every type that
the mapping uses holds its count plus a quarter, rounded up, and no fewer
than the cluster of 1.5, and the other types keep that cluster's counts. On
the first 8k base of 1.6 the cluster of 1.5 was too small for that mapping,
so three of its gates took spares of grid clusters 150 to 270 um away (section
19.8). The cluster has no flip-flop, because the result stage reads registers
that the base already holds (section 16). It has as many tie cells as its
inputs need under the tie-net rule of section 19.5, split between high and
low.

.. table:: Result-stage cluster against the trial mappings of ECO 2

   =========================  =======  =======  ===========  ===========  ============
   Cell                       Mapping  Mapping  Cluster,     Cluster,     Tied inputs,
                              of 1.2   of 1.6   1.2 to 1.5   1.6          1.6
   =========================  =======  =======  ===========  ===========  ============
   ``sg13g2_inv_1``           13       14       16           18           18
   ``sg13g2_nand2_1``         11       9        14           14           28
   ``sg13g2_nor2_1``          9        5        12           12           24
   ``sg13g2_a21oi_1``         10       10       12           13           39
   ``sg13g2_o21ai_1``         10       12       12           15           45
   ``sg13g2_xor2_1``          2        1        3            3            6
   ``sg13g2_xnor2_1``         0        0        2            2            4
   ``sg13g2_or2_1``           2        4        3            5            10
   ``sg13g2_and2_1``          1        3        2            4            8
   ``sg13g2_mux2_1``          0        0        2            2            6
   ``sg13g2_buf_1``           0        0        2            2            2
   ``sg13g2_buf_2``           0        0        2            2            2
   ``sg13g2_dlygate4sd3_1``   0        0        4            4            4
   gates                      58       58       86           96           196
   ``sg13g2_antennanp``                         6            6
   ``sg13g2_tiehi``                             15           16
   ``sg13g2_tielo``                             14           17
   cluster                                      121          135          196
   =========================  =======  =======  ===========  ===========  ============

19.4 Cluster placement
----------------------

Grid clusters stand at the points of a square grid over the core, so that
every cone of the design has spares within reach. The grid pitch is 400 um,
and the first point lies half a pitch inside the lower-left corner of the
core's bounding box. Ten of its 24 points fall on a macro, a fence or
a keep-out. A pitch of 450 um left 8 grid clusters and a pool of 1.2% of the
placed cells, and the pitch of 400 um gives 14 and 1.7% (run record R18). No
cluster is placed in any of the following:

- a macro or its halo
- the capture fences of the ADC inputs along the notch and of each bank's
  read capture
- the column gap or the corridor, which are kept free of cells for their
  vertical tracks (section 12.3)
- a congested corner, within 150 um of the descriptor SRAM's upper-left
  corner, the notch's inner corner or a corner at the foot of the column gap
- in the 8k part, within 60 um of the lane strips, which the ADC nets cross
  into the hub

The congested corners carry the most routing demand, and a cluster would add
its pins there and later the wires of a change. On the first 8k base of
release 1.6 the result-stage cluster stood 12 um from the strips of lanes 10
to 12, and ECO 2's metal-only route left Metal1 violations at the same pins
of the cluster in every round. With the clearance two more grid points get
no cluster, so the 8k pool of release 1.6 holds 16 clusters and 525 spare
cells with its larger result-stage cluster (section 19.3), against 18 and
563 in release 1.3. The 16k part's result-stage cluster stands
150 um from the strips, and its pool keeps the places that it has without the
clearance (run record R23). A grid point in an exclusion
moves its cluster to the nearest rows outside it when they lie within a
quarter pitch (100 um), and gets no cluster otherwise. The pool report of each layout
gives the number of clusters, the count by type and by cluster, and the pool's
share of the core area.

One unit cluster of the same recipe stands among the cells of each of the
segment manager, the burst scheduler and the register file, where the changes
of both ECOs fell on the 1.2 base. The result-stage cluster stands beside the
result registers of ``trigger_interp``, where the first global placement puts
them. ECO 2's cones run from the divider's last stage (``g_divide[3]``) to the
result registers, so both register groups stand in a fence that reaches 60 um
beyond the cluster on every side, cut back where it would overlap another
fence or a full blockage. Left free, the timing-driven placement put
them 1.2 mm apart across the notch, and the trial metal-only ECO 2 missed
6.25 ns by 2.1 ns (run record R18). The unit and result-stage clusters count
towards the density ceiling of section 16 where it applies. Each cluster is
placed as one compact block on legal row sites.

19.5 Wiring in the base
-----------------------

Pool cells and their nets are named as listed below. ``<cluster>`` is ``c00``,
``c01`` and so on for grid and unit clusters, and ``rs`` for the result-stage
cluster.

.. table:: Pool names and connections

   ===============  ==========================  ======================================
   Cell             Instance                    Connections in the base
   ===============  ==========================  ======================================
   logic gate       ``spare_<cluster>_g<n>``    every input on a tie net of its
                                                cluster, output open
   flip-flop        ``spare_<cluster>_f<n>``    D on a tie-low net, clock, reset and
                                                scan as below
   antenna diode    ``spare_<cluster>_d<n>``    pin ``A`` open
   tie-high cell    ``spare_<cluster>_hi<n>``   ``L_HI`` drives
                                                ``spare_<cluster>_tiehi<n>``
   tie-low cell     ``spare_<cluster>_lo<n>``   ``L_LO`` drives
                                                ``spare_<cluster>_tielo<n>``
   ===============  ==========================  ======================================

A tie net carries at most six loads in the base, below the kit's fanout limit
of eight, so each tie net can take two more inputs later. A change can then
tie the inputs of the gates that it frees by metal alone. A spare that a
change puts to use leaves its tie nets, which frees their loads.

A spare flip-flop's clock pin is on an ungated leaf of the domain of the
registers around its cluster. Its leaf keeps at most six sinks,
the spare included, as in the ECO units (section 11.3). Its reset is its
domain's synchronized reset, its ``SCE`` is on ``scan_en``, and it is stitched
into its domain's chains by location with the other flip-flops. A change that
needs a flip-flop therefore takes one that already has a leaf and a place in a
chain, and connects only its ``D`` and ``Q`` by metal.

19.6 Insertion and fill
-----------------------

The pool is inserted right after the first global placement, before the scan
chains are stitched, and its cells are FIXED on legal sites so that no later
step moves them. Gates, tie cells and diodes are marked dont_touch, which
keeps them from sizing, buffering and removal. Spare flip-flops are not
marked, because the tree builder must connect their clock pins. Fill goes in
after the pool, with the plain fill cells that the routed flow already uses
(``sg13g2_fill_1`` to ``sg13g2_fill_8``), since the kit's decap cells break
rule M1.b. The pool report also lists the largest tie-net fanout and each
spare flip-flop's leaf and chain.

19.7 Clock tree, hold and routing
---------------------------------

Port budgets count from the mean register arrival. Sign-off's clock check
holds the registers on port paths within 500 ps of it in a block with macros.
The ADC inputs' data leaves the ADC at the mean arrival and passes only its
port buffer, so an ADC capture register at the mean arrival needs about one
delay cell for its hold at the fast corner. The tree builder put these
registers at the late end of the tree, up to 0.07 ns after the port
reference at the fast corner, and without a change each of the 192 inputs
took a delay cell. After the tree is built, each leaf whose sinks are
registers alone and at least half of them ADC capture registers is therefore
fed one level earlier, from the net that feeds its own driver, where that net
has room under the fanout limit; a buffer left driving nothing is removed.
The other registers on such leaves are the trigger's and the decimator's,
which take the samples. They do not take an early branch like the SRAM clock
pins, and stay well inside the 500 ps window. Hold repair adds delay cells
only where fast-corner hold is still short.

The SRAM clock pins of the new base lead the mean register arrival by 0.85 ns
at the slow corner, against 0.7 ns in 1.2 (sections 14.1 and 14.2). The SRAMs
hold their inputs about 1 ns, and the larger lead leaves less of that to the
data path, so fewer hold cells are needed at the SRAM inputs. The read capture
gains the same time, and the inputs' setup gives it up. The aim is at most 205
hold and delay cells, as in 1.1, where 1.2 has 363 (194 on the ADC inputs and
156 on SRAM inputs, as the final stage's report counts them). The 8k base of
release 1.6 has 270 (131 on the ADC inputs, 132 on SRAM inputs and 7
elsewhere, 6 of them at flagged endpoints, as below), against 278 in 1.3. The early leaves fed 11 leaves one level
earlier, and the same layout without them took 193 on the ADC inputs (run
record R24).

Hold is repaired to 0.03 ns over the clock's uncertainty on the flow's own
extraction. Sign-off extracts again, and on the 8k base it read the scan hops
from the line buffers into six of the ring's read capture registers
(``u_ring.line_rd_data``) at -0.0001 to +0.0025 ns at the fast corner, where
the flow read about +0.05 ns; the capture clock's branch behind the ring's
capture gate reads up to 0.095 ns later there. The route repair stage gives
each endpoint of a list a delay cell of its own beside its driver, placed on
free sites and routed with the nets around it held. The free sites left
beside the new cells are filled again, since a gap of one site between two
cells' wells breaks the kit's well spacing rule (NW.b). The list is a layout
setting of each part: the 8k part lists the six endpoints that sign-off read
below +0.003 ns, and the 16k part none. With them the 8k base's worst hold
at sign-off is +0.0026 ns, at another of those registers (run record R24).

The global route after the clock tree must end with no overflow, with the
SRAMs where they are. The descriptor's pins face up and its write registers
belonged to the segment manager below it, so the whole descriptor write bus
turned round its upper-left corner. The registers that drive only the
descriptor's inputs therefore stand in a fence 60 um deep and 300 um wide
above its capture fence. A keep-out of 40 um holds no cells beside the
descriptor's upper-left corner and inside the notch's inner corner, where
cells would add pin access to the wires that turn round them. In the 8k part
the final global placement also leaves a box beside the notch's inner corner
empty, 43 um along the notch's right edge and from 590 to 667 um in y, where
the nets of the notch's right-edge inputs rise past the corner. It is a soft
blockage, which detailed placement and later steps may use. No macro is
moved. The global route of the 8k base of release 1.6 ends 2 tracks over the
adjusted capacity on 2 gcell edges, one beside the descriptor's upper-left
corner and one at the foot of the column gap, against 3 on 2 in 1.3, and
detailed routing ends with no violation (run record R24). Both parts use
routability-driven placement from release 1.6.

19.8 Metal-only changes
-----------------------

A metal-only change may alter the layers listed below, with their GDS layer
numbers in the kit's layer table. Every datatype of a layer belongs to its
mask.

.. table:: Layers of a metal-only change

   ==========  =========
   Layer       GDS layer
   ==========  =========
   Metal1      8
   Via1        19
   Metal2      10
   Via2        29
   Metal3      30
   Via3        49
   Metal4      50
   Via4        66
   Metal5      67
   ==========  =========

Every other layer keeps the mask of the base. These are every front-end layer,
Cont (6), TopVia1 (125), TopMetal1 (126), TopVia2 (133) and TopMetal2 (134).
The pool cells have their pins on Metal1, so every connection to a spare is
made on the layers above. Metal5 keeps its grid straps and carries signals
around them.

A metal-only change is made in the following steps.

#. The patched RTL is synthesized, and the register cones that it changes are
   found by comparison with the base netlist.
#. The patch logic of those cones is mapped onto the pool's cell types alone.
#. Each new gate is assigned to a free spare of its type by position, nearest
   the cone's fixed ends.
#. Base gates that the change leaves unused get their inputs tied by metal to
   a tie net with free loads and their outputs freed, and they join the pool.
#. Only the changed nets are routed, and every other net is held.
#. An antenna violation is repaired by moving a wire to a higher metal layer,
   or else by connecting a spare diode of a nearby cluster. No cell is added.
#. The layout is extracted and timed at both corners and both grades.
#. The GDS is compared with the base's layer by layer, and only the layers of
   the table above may differ.
#. The changed netlist is proved equivalent to the patched RTL.

A metal-only change cannot repair timing by sizing or buffering. The whole
metal-only ECO 2, from mapping to timing, is therefore run on each candidate
base before its base layers are accepted, and the result-stage cluster is
sized from that run. The ECO stage times its final layout again at the lane
period of each of the part's grades, at both corners, and fails on any
negative setup or hold slack as well as on a route that does not end clean.
Sign-off's own timing of both grades is run on the candidate too, since it
extracts again: on the first 8k base of release 1.6 the stage read ECO 2 at
+0.157 ns at 7.1428 ns where sign-off read -0.220 ns. ECO 2's levels keep the
base layers, the pins, the pin order, the outline and the clock tree, and
ECO 2 stays within the budgets of section 16 at both grades.

The first 8k base of release 1.6 was accepted on ECO 2's routing alone. Its
result-stage cluster of 1.5 sent three of ECO 2's gates to grid clusters 150
to 270 um away, and the chains, cut by the places of the first placement,
left ``g_divide[3].remainder[1]``, whose output ECO 2's cone reads, driving a
scan hop of about 900 um. ECO 2 missed 7.1428 ns by 0.220 ns and 6.25 ns by
1.113 ns at sign-off, from that register to ``fine_position[5]`` (run record
R23). The 8k base of release 1.6 has the cluster sized from its own mapping
(section 19.3) and its chains cut again after the final global placement
(section 11.1). ECO 2 takes all 58 gates from the result-stage cluster and
keeps +1.311 ns at 7.1428 ns and +0.418 ns at 6.25 ns at sign-off (run
record R24).

19.9 ECO 1 on the new base
--------------------------

ECO 1 is made on the new base as on the old one, with all layers free. It
leaves every spare, tie cell and spare diode, and their sites, as the base
has them, so that the same metal-only ECO 2 stays possible on ECO 1's layout
if ECO 1 goes into the first silicon. The project's pool check compares the
pool of ECO 1's final layout with the base's, by masters, places and tied
inputs. A revision with both ECOs is not part of release 1.3.

20. 16,384-sample derivative
============================

``acqmem_16k`` is a second part of the family that keeps twice the samples of
a channel. It is the design of sections 1 to 19 with a ring of 512 lines
(16,384 samples) in place of 256 lines. Function, ports, clocks and their
uncertainty, port budgets, modes, the pipeline and its trigger latency of five
lane cycles, the trigger and interpolator, ``LINE_BUFFERS``, the FIFO, the
descriptor memory, the power grid, the routing layers and the IR-drop limit are
those of the 8,192-sample part. Sections 1 to 19 hold for the derivative except
where this section says otherwise.

The derivative is delivered as a base revision at the 140 MHz grade only, and
is signed off as the level ``acqmem_16k`` with limits of its own. The six
levels of release 1.3 keep their names, limits and function, and the 8k part's
formats stay bit for bit.

20.1 Memories
-------------

The ring is six ``RM_IHPSG13_1P_512x64_c2_bm_bist``, one 512 x 384 memory of
16,384 samples, in which bank ``b`` holds word ``b`` of every line as in the 8k
part. The descriptor SRAM and the two FIFO SRAMs are those of the 8k part, and
every macro is tied as in section 1.2. The macro area of the derivative is
listed below.

.. table:: Macro area of the derivative

   ====================================  =====  ===================  ===============  ============
   Macro                                 Count  Size (um)            Each (um2)       Total (um2)
   ====================================  =====  ===================  ===============  ============
   ``RM_IHPSG13_1P_512x64_c2_bm_bist``   6      784.48 x 191.34      150,102          900,614
   ``RM_IHPSG13_1P_64x64_c2_bm_bist``    1      784.48 x 64.36       50,489           50,489
   ``RM_IHPSG13_2P_256x32_c2_bm_bist``   2      702.83 x 136.97      96,267           192,533
   total                                 9                                            1,143,636
   ====================================  =====  ===================  ===============  ============

The nine macros cover 1.144 mm2, against 0.802 mm2 in the 8k part. The 512x64
macro is as wide as the 256x64, 72.56 um taller, and has a 9-bit address. Its
input setup and hold tables at the slow corner equal those of the 256x64 to
within 1 ps, so the hold of the SRAM inputs and the positive setup of the
enables follow from the clock lead as in section 14.2. Its read is about 1.3 ns
slower, which section 20.6 budgets.

20.2 Ring depth
---------------

The ring depth is the design parameter ``RING_LINES``, 256 or 512. Every width
and constant that follows from it is derived from it in the RTL and is never
written as a number. The quantities that depend on it are listed below for both
parts, with ``N`` the segment count.

.. table:: Quantities derived from the ring depth

   ===========================  ===============================  ===============  ===============
   Quantity                     Rule                             8k part          16k part
   ===========================  ===============================  ===============  ===============
   ring lines                   ``RING_LINES``                   256              512
   samples                      32 per line                      8,192            16,384
   line address, terminal line  log2(``RING_LINES``) bits        8 bits           9 bits
   segment lines ``S``          floor(``RING_LINES`` / N)        4 to 256         8 to 512
   LINES field                  holds ``RING_LINES``             9 bits           10 bits
   PRETRIG register, PRE field  hold 32 * ``RING_LINES`` - 1     13 bits          14 bits
   frame length                 ``6*S + 3`` words                27 to 1,539      51 to 3,075
   LENGTH field                 holds ``6 * RING_LINES + 3``     11 bits          12 bits
   VALID field                  holds ``6 * RING_LINES``         11 bits          12 bits
   TRIG_COUNT in header word 1  64 - 4 - PRE - LINES - 3 -       24 bits          21 bits
                                LENGTH bits
   ===========================  ===============================  ===============  ===============

The largest legal PRETRIG of section 6.5 is 16,347 in the derivative (N = 1,
``k`` = 1 and ``R`` = 5), and with ``P + 31`` it fits the 14-bit register and
PRE field. Header word 1 keeps 64 bits, so the trigger count takes what the
other fields leave, and the derivative's header carries the count modulo
2^21. The TRIG_COUNT register keeps all 24 bits in both parts. The
descriptor's terminal line takes 9 bits, so EXTERNAL and OVERRUN move up by
one bit and the descriptor uses 62 of its 64 bits. The ID register tells the
parts apart. Bit positions, the ID values and the legal PRETRIG bounds of the
derivative are given in the interface specification, section 12.

With ``N`` = 3, for example, ``S`` is 170 and lines 510 and 511 are unused. At
full rate the ring holds 7.31 us of samples, and reading the whole ring takes
``3072 + 3*N`` link words, 30.8 us at ``N`` = 1. The framing overhead runs from
0.1% at ``S`` = 512 to 6.3% at ``S`` = 8. The FIFO holds a whole frame for
``N`` of 12 or more. The rates of section 13 and the workload goals of section
17.3 are unchanged.

20.3 Top modules and instance names
-----------------------------------

The two parts have their own top modules, ``acqmem`` in ``rtl/acqmem.sv`` and
``acqmem_16k`` in ``rtl/acqmem_16k.sv``. Both declare the same ports and a
``localparam int RING_LINES`` of 256 or 512, and both include one body,
``rtl/acqmem_body.svh``. Every instance name is therefore the same in both
parts, and the 8k part's netlist stays as it was.

The ring bank wrapper ``sram_sp_ring`` takes the depth as its ``LINES``
parameter and chooses the macro in a generate branch labelled ``g_macro`` in
both branches. The wrapper instance stays ``u_ring.g_bank[k].u_sram``, and the
macro instance is ``u_ring.g_bank[k].u_sram.g_macro.u_macro`` in both parts.
This is the only intended name change of the 8k netlist against release 1.3.
The synthesized netlists of the 8k base, ECO 1 and ECO 2 are compared with
those of release 1.3 to show it, the ECO patches are re-based on the
parameterized sources with their function unchanged, and both ECOs are proved
equivalent again (review finding DR-47).

Each part has its own design description, ``design.json`` and
``design_16k.json``. The derivative's hand-off views carry its top module's
name, so that chip integration cannot mistake the views of one part for those
of the other.

20.4 Outline
------------

The notch holds the same analog block as in the 8k part, so it keeps its
absolute size of 828.48 x 631.26 um, the 8k part's notch as built. The
floorplan script takes it as a size, not as shares of the box. The lane pins
keep their places along its two inner edges, the trigger pins stay on the top
edge, and the link and test pins stay on the right edge in the 8k part's
order.

A ring column holds three 512x64 banks and the 153 um channel, about 727 um
against 512 um in the 8k part. The hub band between the notch's top and the
lowest ring banks (lanes 0 to 7, trigger, decimator, packer and ring arbiter)
keeps the 8k part's height of about 397 um, because its part left of the column
gap was the densest area of the 8k part, at about 88% of what detailed routing
can fill (run record R02). With the 38 um above the columns, the box height is
631.26 + 397 + 727 + 38, about 1,800 um.

The width follows from 46% utilization of the cells as placed and the macros
over the L-shaped core, which is inset 10 um from the die edge as in section
12.1. With about 0.65 mm2 of cells the core must cover
(0.65 + 1.144) / 0.46 = 3.90 mm2, which gives a box of about 2,510 x 1,800 um
(4.5 mm2, about 1.4:1). Every further 0.01 mm2 of cells widens the box by
about 12 um. The 8k part's cells as placed covered 0.685 mm2 in release 1.3,
and the same area here would give about 2,550 um.

The outlines that were set aside are compared below.

.. table:: Hub band of each outline

   ==================================  ================  ==========================================
   Outline                             Hub band height   Judgement
   ==================================  ================  ==========================================
   the 8k part's, 2367 x 1578 um       about 182 um      the hub in less than half its height
   a 1.5:1 box of about 4.5 mm2        about 336 um      about 103% of what detailed routing can
                                                         fill, 15% less height than in the 8k part
   about 2,510 x 1,800 um              about 397 um      chosen
   ==================================  ================  ==========================================

The outline is derived by the floorplan script from the derivative's netlist as
placed. It is frozen with the RTL (section 20.10) once a global route shows no
overflow in the hub band, and the die-area bound enters the derivative's
limits at that freeze.

20.5 Floorplan
--------------

The regions, the column gap, the corridor, the capture fences, the keep-outs at
the crowded corners, the descriptor input fence and the result-stage fence of
sections 12 and 19 are derived again by the same scripts for the new outline
and macros, by query. The added width goes to the column gap and the corridor,
which the read and vertical nets of the taller banks cross over a longer run,
and to the upper right. As in section 12.3, the margin of the gap rests on the
measured global route, not on a count of tracks.

The lower two banks of each ring column stand back to back with their NWell edges
facing, and at least the kit's minimum PWell width between NWells (1.8 um,
rule NW.b1) apart before the row grid rounds their places. The 256x64 banks of
the 8k part come out 2.18 um apart on the grid, so their places do not change.

20.6 Ring read
--------------

Across its slew and load table the 512x64 macro's clock to ``A_DOUT`` is 6.42
to 6.73 ns at the slow corner. At the flow's sink slew and load, and with 5%
OCV, it is about 6.8 ns, which leaves about 0.13 ns of the 6.93 ns without an
early SRAM clock. The read therefore depends on the lead of the ring banks'
SRAM clock branches over the register mean, which is bounded below and not
only aimed at. The budget is listed below. The capture's setup and the OCV of
the clock paths are those that sign-off measured on the 8k part's ring read
with the least lead in release 1.3 (bank 2, lead 0.45 ns, 1.46 ns of slack at
140 MHz), so the slacks are estimates until the derivative is signed off.

.. table:: Ring read budget of the derivative, slow corner

   ==================================================  ==============
   Item                                                Time
   ==================================================  ==============
   lane period                                         7.14 ns
   period less setup uncertainty                       6.93 ns
   clock to ``A_DOUT``                                 6.42 to 6.73 ns
   clock to ``A_DOUT`` with 5% OCV, flow's slew, load  about 6.8 ns
   left without an early SRAM clock                    about 0.13 ns
   capture setup (``sg13g2_sdfrbpq_1``)                about 0.32 ns
   OCV of both clock paths less the common path        about 0.15 ns
   lead at which the slack is zero                     about 0.34 ns
   slack at a lead of 0.45 ns                          about 0.1 ns
   slack at a lead of 0.60 ns                          about 0.26 ns
   slack at a lead of 0.85 ns                          about 0.5 ns
   ==================================================  ==============

The clock pin of every ring bank therefore leads the register mean by at least
0.60 ns at the slow corner, and the branches aim at 0.85 ns as in the 8k part.
The bound keeps about 0.26 ns, as much as the macro's read grows across its
table with a slower clock edge or a heavier load (6.73 ns, 0.27 ns more with
OCV than the figure above). In release 1.3 the least ring lead as built was
0.45 ns, and the least lead of any SRAM 0.39 ns, so the tree must hold the ring
branches nearer their aim than it did there. The flow's clock report gives
each macro's lead. Each capture register stays within 50 um of its pin with no
logic between, as in section 14.1, and the descriptor and FIFO reads keep the
budgets of the 8k part.

20.7 Speed grade
----------------

At 6.25 ns the period less uncertainty is 6.04 ns, and the ring read misses by
about 0.4 ns even with the full lead of 0.85 ns. The derivative therefore has
no 160 MHz grade. Its layout is closed at 7.1428 ns in every stage, and its
sample period, time-tag wrap and FINE step are those of the 140 MHz grade. A
faster grade would need a ring read over two cycles, which is not planned.

20.8 Spare pool, ECOs and size
------------------------------

The derivative's base holds a spare pool of the recipe and rules of section 19,
with its clusters placed on the new floorplan, and keeps the provisions of
section 16. Its result-stage cluster is placed anew, so the metal-only ECO 2
stage of section 19.8 was run on the derivative's routed base as a trial,
timed at 7.1428 ns, before its base layers were accepted. Both ECOs are
delivered as revisions of the derivative from release 1.5 (section 20.11).

The 8k part's result-stage cluster of release 1.5 held three ``or2`` and two
``and2`` cells, and the first trial on the derivative (run record R19) mapped
ECO 2 onto four ``or2`` and five ``and2``, so four of its gates took spares in
grid clusters up to 450 um away. The derivative's layout settings therefore
size that cluster from its own trial mapping. Every type that the mapping uses
holds its count plus a quarter, rounded up, and no fewer than the 8k cluster
of release 1.5, and the other types keep that cluster's counts. The 8k
cluster is sized the same way from release 1.6 (section 19.3). The tie cells follow from the inputs under
the tie-net rule of section 19.5. The cluster and the mapping are compared
below.

.. table:: Derivative's result-stage cluster against its trial mapping of ECO 2

   =========================  =============  ==========  ==========
   Cell                       Trial mapping  8k cluster  16k cluster
                                             of 1.5
   =========================  =============  ==========  ==========
   ``sg13g2_inv_1``           12             16          16
   ``sg13g2_nand2_1``         5              14          14
   ``sg13g2_nor2_1``          8              12          12
   ``sg13g2_a21oi_1``         11             12          14
   ``sg13g2_o21ai_1``         11             12          14
   ``sg13g2_xor2_1``          1              3           3
   ``sg13g2_xnor2_1``         0              2           2
   ``sg13g2_or2_1``           4              3           5
   ``sg13g2_and2_1``          5              2           7
   ``sg13g2_mux2_1``          0              2           2
   ``sg13g2_buf_1``           0              2           2
   ``sg13g2_buf_2``           0              2           2
   ``sg13g2_dlygate4sd3_1``   0              4           4
   gates                      57             86          97
   cluster with diodes and                   121         137
   tie cells
   =========================  =============  ==========  ==========

The derivative's pool then holds 605 spare cells, 2.19% of the cells at global
placement.

The derivative is planned at about 33,500 cells as placed. That is the 8k
part's 33,083 with the pool, plus the wider pointers and counters and the
repair on longer wires. Its limits hold twice that, 67,000 cells, as a
ceiling.

20.9 Verification
-----------------

One testbench and one reference model serve both parts. The testbench cannot
set a parameter of the design, so a define of the testbench, ``ACQMEM_16K``,
set in the derivative's design description, selects the top module
``acqmem_16k``, the expected constants of the 16k part and its case set. The
reference model takes the ring depth and generates the derivative's cases into
``tests/cases/acqmem_16k_*.hex``, each with a header line that names its
generator. The 8k cases stay as they are, and the 8k part's testbench keeps
every check that it has in release 1.3. The derivative's runs must pass
together within sign-off's time limit of 40 s, and one of them checks a
complete frame at ``N`` = 1 (VALID 3,072, LINES 512, LENGTH 3,075 and PRE near
its 14-bit maximum).

20.10 RTL freeze
----------------

The derivative's outline is derived from its netlist as placed and is frozen
with the RTL once a global route shows no overflow in the hub band. From the
freeze on, every RTL change needs a reason from a sign-off report, a review
finding or a failing test. The first full pass (run record R19) placed
643,972 um2 of cells, 1.153 times the synthesized area, and the outline was
derived again from that figure at 46% and frozen. Both global routes of the
frozen outline, before and after the clock tree, end with no overflow
anywhere. The figures of the freeze are listed below.

.. table:: Freeze of the derivative

   ==============================  ========================================  ========================
   Quantity                        Rule or bound                             Value
   ==============================  ========================================  ========================
   RTL                             last change before the freeze             commit ``0128612``
   outline                         frozen in ``flow/settings_16k.tcl``       commit ``fa1b081``
   notch                           absolute size of the 8k part's notch      828.48 x 631.26 um
   bounding box ``W x H``          ``H`` from a hub band of about 397 um,    2502 x 1798 um (1.39:1),
                                   ``W`` from 46% utilization                4.499 mm2
   die area (L)                    box less the notch                        3.976 mm2
   L-shaped core                   (cells as placed + 1.144 mm2) / 0.46      3.886 mm2
   hub band                        notch top to the lowest ring banks        400.7 um
   utilization at placement        46%, within the floorplan check's         45.99%
                                   tolerance of 3 points
   hub band overflow, global       0 tracks                                  0 before and 0 after
   route                                                                     the clock tree
   die-area bound in the limits    the frozen bounding box                   4,498,596 um2, entered
                                                                             with release 1.4
   ==============================  ========================================  ========================

The table's figures are those of the freeze pass, run R19.f. After it, the
lower two banks of each ring column were set 1.8 um apart to meet the kit's NWell
rule NW.b1 (section 20.5; run record R19, section 5), a floorplan change that
leaves the outline, the pins and the RTL as frozen. On the frozen outline with
that change (run R19.n) the cells place at 46.03% over the L core and both
global routes again end with no overflow. The release base of 1.4, with the
larger result-stage cluster of section 20.8, places at 46.00%. Its hub band
stays free of overflow in both routes, and the route after the tree ends 2
tracks over the adjusted capacity beside the descriptor's left corners
(run record R20, section 2).

20.11 ECO revisions of the derivative
-------------------------------------

From release 1.5 the derivative is delivered with both late changes, as the
levels ``acqmem_16k_eco1`` (overwrite on overrun) and ``acqmem_16k_eco2``
(rounded and saturated fine position), at the 140 MHz grade only. A revision
with both ECOs and a 160 MHz grade of the derivative are not part of it. The
interface gives the fields of both revisions in its section 12.

Base. Both ECOs start from the derivative's routed database of the same
release, rebuilt from its sources. Its clock tree, SRAM placement, pins, pin
order and outline are frozen as section 16 rules. Each ECO is the stage of
section 16 on that database, with the settings that both parts share, and its
RTL, testbench and model changes are the patches in ``eco/``, applied to a
copy of the sources that the 16k top reads. One patch set serves both parts,
so a change that only the derivative needs is kept in its build settings
(``flow/settings_16k.tcl`` and the Makefile's 16k part) or guarded on the
ring depth in the testbench.

Budgets. Each revision may add or resize at most 250 cells and move at most
150, counted as for the 8k part. Cells of the final layout that the base does
not hold and base cells of another master count against the 250, and base
cells in another place against the 150. Fill cells count in neither. ECO 1's new
flip-flops join existing clock leaves of at most the fanout limit and existing
scan chains of their domain. ECO 2 adds, moves and resizes no cell.

Pool rule of ECO 1. ECO 1 keeps the rule of section 19.9 and leaves every
spare, tie cell and spare diode as the base has them, so that the metal-only
ECO 2 stays possible on ECO 1's layout. Its mapping fits the budget without
spares once two causes are removed (section 20.12), so the spare fallback is
not used. It would have wired spares of the unit clusters in the manager,
scheduler and register file first, then grid gates and spare flip-flops of
the lane domain, and never the result-stage cluster. The project's pool check
compares ECO 1's whole pool with the base's.

ECO 2. The metal-only stage of section 19.8 maps the patch onto the pool's
types and assigns every gate to a spare of the result-stage cluster sized in
section 20.8. The level freezes the base layers, pins, pin order, outline and
clock tree, with only Metal1 to Metal5 and Via1 to Via4 free, and the layer
comparison of the two GDS files lists the masks that differ. Antenna repair
moves a wire up or wires a spare diode. Timing at 7.1428 ns is met at both
corners without sizing or buffers.

Verification. The 16k testbench runs each revision with its patched testbench
and model and the 16k cases that the model generates, at 7.13, 7.1428 and
7.15 ns. ECO 1's testbench patch had waited fixed lane-cycle counts taken
from the 8k part's segments, so at the 16k depth its triggers fell into the
post-trigger fill and frames went missing. Its waits and trigger spacings are
now taken from the part's segment length, which leaves the 8k runs unchanged
cycle for cycle. Runs that only the 16k part needs stand under a guard on the
ring depth: the overwrite at N = 64 with the host stalled over 67 and 104
segments, frames cut right after the header, after one data word and after
the last data word at measured host stops, and a sweep of the host release
across a frame's start, which passes a segment over between two frames. The
overwrite at N = 1, which still stops with STOPPED_FULL, runs in
``test=segments``. The 8k ECO 1 faults are planted in the 16k ECO 1 copy, and
each is caught.

Setup margin. The base of release 1.6 keeps +0.451 ns of setup at sign-off
(run record R24). On the 8k part ECO 1's patched scheduler path read 0.25 ns
less at sign-off than at the ECO's final stage, against that stage's repair
margin of 0.2 ns, and the ECO stages of both parts repaired setup to 0.35 ns
on global routes. On the derivative's base of release 1.6 sign-off then read
ECO 1's path from ``rearm_due`` through two new gates, which drove 57 and
79 fF, to ``line_rd_addr[1]`` at -0.011 ns, so the derivative's ECO stages
repair setup to 0.5 ns (run record R24). An ECO layout is accepted only on
sign-off's timing of the level, read from a ``signoff run --only timing``
before the release run.

Not included. The ECOs are not combined, the 160 MHz grade is not built, and
no spare of ECO 1's layout is used, so the spare fallback and its pool check
of the result-stage cluster alone have not run on a real change.

20.12 ECO 1 on the derivative's base
------------------------------------

The first ECO 1 stage on the derivative's base mapped the patch onto 218
gates and 6 registers, with 5 fanout buffers, against 199 gates on the 8k
base, since the line and segment fields are one bit wider. The patched paths
started at -1.19 ns on global routes, and the repair to 0.35 ns resized 38
base cells, so the stage spent 267 cells and stopped over the budget (run
record R21). Two causes were found and removed in the derivative's settings:

- The repair sized any cell below the margin. Base paths that the patch does
  not touch keep their sign-off slack, and among them the interpolator's
  divider reads +0.19 ns on global routes against +0.34 ns at sign-off. The
  derivative's stage therefore repairs the new cells first, whose sizes cost
  nothing of the budget, and then only cells in the fan-in and fan-out cones
  of the new cells and the reconnected pins. Every other cell and its nets
  are held by ``dont_touch`` meanwhile.
- A new pin is offered the base nets of its function, of which the nearest
  with room under the fanout limit is taken. The 8k part's stage offered the
  first twelve. On the derivative the first twelve nets of the lane reset
  lay 500 um from the units, so the six new registers hung on the reset
  tree's root multiplexer with 150 fF and the shift-mode reset path lost
  0.39 ns at sign-off. The stage offers every net of the function.

Both settings hold for both parts from release 1.6 on. On the base of
release 1.4, ECO 1 then spent 241 of 250 cells (229 added, 12 resized) and
moved 5 (run record R21). On the base of release 1.6, repaired to 0.5 ns
(section 20.11), it spends 215 (207 added, 8 resized) and moves 4, with every
spare, tie cell and spare diode where the base has them. The patched paths
are listed below at the stage and at sign-off.

.. table:: Changed endpoints of ECO 1 on the derivative of release 1.6, worst slack

   ==========================  ==================  ==================
   Corner and check            Final ECO stage     Sign-off
   ==========================  ==================  ==================
   slow, setup                 +0.714 ns           +0.422 ns
   slow, hold                  +0.654 ns           +0.657 ns
   fast, setup                 +4.323 ns           +4.382 ns
   fast, hold                  +0.240 ns           +0.239 ns
   ==========================  ==================  ==================

The changed endpoints are the 387 register and macro pins whose logic the
patch changed, the new registers' included. Sign-off reads their setup
0.29 ns below the stage, within the margin of 0.5 ns, and the level's worst
setup path at sign-off, +0.422 ns, ends at one of them, ``A_MEN`` of ring
bank 2 (run record R24).

On the bases of release 1.6, laid out anew for the RTL repairs of design
review DR-56 to DR-59, two provisions of section 16 carry ECO 1. The
finished flags' clear decoder is kept whole, so the patch reaches all 64
flags through its enable with one gate: on the 16k base the patch maps onto
186 to 192 gates, against 243 on the first 1.6 base without the decoder,
where synthesis had folded the clear of 12 flags into their logic (run
record R22). The 8k base holds the scheduler's registers in a fence
(section 12.2), and the ECO stage places each new gate before it chooses
among the base nets of a pin's function, so that no new gate reads a far
leaf of a buffered base net. On the first 1.6 base a gate of the patched
path to ``state`` had read such a leaf 870 um away, and ECO 1 missed 6.25 ns
by 0.352 ns at sign-off (run record R22). With both, ECO 1 spends 212 cells
and moves 21 on the 8k base, and 215 and 4 on the 16k base. At sign-off
ECO 1 keeps +0.191 ns at 6.25 ns on the 8k part and +0.422 ns at 7.1428 ns
on the 16k part (run record R24).
