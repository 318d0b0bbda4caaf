.. ============================================================================
.. design_review.rst
.. Faults found in the design plan and their fixes
.. ============================================================================

======================
acqmem Design Review
======================

1. Findings
===========

The plan was reviewed against the requirements alone, before any design work,
by working concrete cases through it step by step and recomputing its area,
routing, timing and pin budgets. Only faults shown by a failing case were kept,
and every one has been fixed in the design specification.

Each finding is listed below with its severity, the fix, and the test or run
that covers it. ``N`` is the segment count, ``S`` the lines per segment, ``P``
the pre-trigger depth, ``R`` the trigger delay and ``k`` the samples kept per
lane cycle.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Full rate, ``N`` = 64, ``P`` = 0. A crossing at lane 3 captured at edge 1
       leaves on ``trig_out`` after edge 5, and with one register in the
       combiner ``trig_in`` is sampled at edge 7. A trigger point taken at
       ``trig_in`` lies 93 samples after the crossing, so the 128-sample segment
       holds the crossing only when ``P`` is at least 62.
     - high
     - ``TRIG_DELAY`` holds the round trip ``R``. The trigger is dated to cycle
       ``e - R``, its sample is taken from the crossing history, EXTERNAL is set
       when that cycle has no crossing, and post-trigger samples count from the
       trigger sample.
     - ``test=trigger_align``
   * - DR-02
     - ``N`` = 4 with segments 0 and 1 unread, then NSEG = 8 written. At the
       next arming the new segment 3 starts at line 96 and overwrites the upper
       half of unread segment 1 without a flag, and a scheduler that uses the
       live ``N`` reads the wrong lines.
     - high
     - Decimation, NSEG, PRETRIG, TRIG_DELAY, LEVEL, HYST and SLOPE form one
       held set, applied only by a START accepted while stopped with every
       finished segment written whole into the FIFO. Every header carries
       ``S``, the decimation and the frame length.
     - ``test=held_set``
   * - DR-03
     - ECO 1, ``N`` = 2, full rate, host ready. Segment 1 ends 1.83 us after
       segment 0's frame starts, when the scheduler, at one word per lane
       cycle, has read about 42 of its 128 lines. The overwrite re-arms segment
       0, and the writer at half a line per cycle overtakes the reader at a
       sixth, so the frame mixes two acquisitions under a clean header and the
       scheduler then frees a segment that the manager has taken back.
     - high
     - The base design has a frame cut, with filler words to the full length
       and the status and valid-word count in the trailer. In ECO 1 the
       scheduler cuts the frame in flight and never frees a segment that the
       manager has taken back.
     - Murphi model of segment ownership with the ECO 1 overwrite, and
       ECO 1's ``test=backpressure`` with ``N`` = 2 at full rate (run record
       R11)
   * - DR-04
     - ``N`` = 4, frames of 387 words. 150 words of a frame are sent and 200
       written when ``link_rst_n`` pulses alone. Both FIFO pointers clear, the
       scheduler carries on at word 200, and the link transmitter takes packed
       samples for a header, so every later frame and read response is
       misaligned.
     - high
     - A reset of either domain cuts the frame at both ends. The scheduler
       drops the rest of its frame, so the FIFO restarts at a header, and after
       a link reset the cut segment is sent again whole. After a lane reset the
       transmitter ends its frame on one filler word.
     - ``test=link_reset``, ``test=lane_reset``
   * - DR-05
     - ``N`` = 64 and ``P`` = 100 give ``32*S - P - 31`` = -3 post-trigger
       samples, which wraps in an unsigned count. Any ``P`` of 65 or more is
       capped, because the registered ``last_line_next`` is decided before the
       trigger exists.
     - high
     - ``P`` is at most ``32*S - 32 - R*k``, and a START with a larger ``P`` is
       refused with START_ILLEGAL. When the terminal line takes the samples
       captured with ``trig_in``, the terminal decision comes from the trigger
       path. The count includes the trigger sample.
     - ``test=segments``, ``test=start_refused``
   * - DR-06
     - Time tag (40), fine position (6), terminal line (8), offset (5),
       crossing lane (4) and overrun (1) fill the 64-bit descriptor, leaving
       no bit for the trigger count or the external flag.
     - medium
     - The time tag counts samples, so the crossing lane is its low four bits.
       The scheduler derives the trigger count from frame order. The budget
       uses 61 bits.
     - ``test=trigger_count``, and with ECO 1 over overruns
   * - DR-07
     - Two configuration transfers leave the request toggle at 0. A lane reset
       then clears the lane shadows and toggles, nothing is captured, and the
       lane domain runs on defaults while the registers read back ``N`` = 8
       and ``P`` = 200. With odd parity the same reset captures again.
     - medium
     - A reset of either domain stops acquisition. At release the toggles are
       resynchronized without a capture, and the lane side requests one full
       transfer of the held set. CTRL writes wait while the lane domain is in
       reset.
     - ``test=reset_parity``
   * - DR-08
     - A 100 um gap between the ring columns gives 418 vertical tracks on
       Metal2 and Metal4, about 251 after the global router's adjustments.
       Column A's channel and the top-edge pins need about 293 nets there, and
       column B's channel adds about 273.
     - medium
     - The gap carries a placement blockage and the test pins move to the
       right edge. The gap was planned at 200 um with column B's channel
       traffic leaving to its right. The first global route overflowed that
       gap by 275 tracks and the router crossed a wall closing column B's
       channel, so the gap is 300 um, column B's channel opens both ways with
       a cell-free corridor on its right, and the capture registers are
       fenced at their banks.
     - R02, the first global route, with its congestion map and no
       overflow in the gap (run R02.11)
   * - DR-09
     - With three divider stages of two steps, ECO 2 adds the seventh step, a
       6-bit increment and the saturation to stage 3, about 28 gate levels
       against about 20, roughly 2 ns short at the slow corner.
     - medium
     - The divider has a result stage that holds only its output register,
       with the remainder and divisor registered into it, and the manager takes
       the fine position under its valid flag.
     - Routed timing of the ECO 2 revision at the slow corner, whose worst
       path ends in the result stage (run record R12)
   * - DR-10
     - In ``func``, with ``scan_en`` at 0, the last flip-flop of each chain
       still drives ``scan_out``, which had no output delay, so the check for
       unconstrained endpoints fails.
     - low
     - The scan ports have a 3.2 ns budget in ``func``, as the limits give.
     - Early sign-off run in ``func``, with no unconstrained endpoint
   * - DR-11
     - Lanes 8 to 15 enter on the notch's right edge, up to about 600 um below
       the hub band where all lane registers were planned, and the lower-right
       part's area did not count them.
     - low
     - Their registers and comparators sit in a strip along the notch's right
       edge, counted in the lower-right part.
     - Floorplan check, which reports each lane register's distance from its
       pin

2. Review of the floorplan change
=================================

The floorplan change of DR-08 (a 300 um gap, column B's channel open both
ways, a corridor right of column B and fenced capture registers) was reviewed
in the same way, against the requirements and the changed specification. The
review recomputed the right-edge pin count against its length, the area of the
upper right, the corridor and channel capacities, the trigger port budget, the
SRAM read and input paths, the line-buffer paths, the hub band and the room
for ECOs, and found no fault in the geometry or the timing. Its two findings
are listed below.

.. list-table:: Findings on the floorplan change
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - The utilization of 46.5% did not follow from the die: 2356 x 1571 um
       less the notch is 3.183 mm2, and 1.440 mm2 of cells and macros over it
       is 45.2%.
     - medium
     - The specification states that the core is inset 10 um from the die
       edge (3.094 mm2 on that outline, which gives the 46.5% that the
       floorplan check measured) and derives the frozen outline over that
       core.
     - Floorplan check in CI (utilization over the L-shaped core)
   * - DR-13
     - The capacity count for the 300 um gap (about 750 tracks) did not prove
       the margin, because the 200 um gap with about 500 tracks had
       overflowed with 482 nets crossing it.
     - low
     - The specification rests the margin on the measured global route and
       gives the worst-case crossing count (74% to 81% of capacity).
     - R02, run R02.11


3. Second review of the plan
============================

A second review worked six cases through the plan and the requirements, and
each held for the plan as written. Each case was then run on the design as it
stood, as a directed test or a structural check. Two failed there and were
fixed at the cause (DR-14, DR-17), three were already settled by the
specification and are now covered by directed tests (DR-15, DR-16, DR-18), and
one concerns the first ECO (DR-19), which is now built (run record R11).

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - ``N`` = 64 (27-word frames), the host holds ``link_up_ready`` low, and
       nine whole frames and part of a tenth wait in the FIFO. A link reset
       clears both pointers and only the frame being written is sent again, so
       nine frames of a running lane domain are lost, shown only by a gap in
       TRIG_COUNT. The design failed this case.
     - high
     - A segment is freed only when the host has taken its frame's trailer,
       reported by a Gray-coded sent-frame count. After a link reset every
       unconfirmed frame is sent again from the oldest, with the same header.
     - ``test=link_reset``, protocol model ``segment_ownership``
   * - DR-15
     - The level is set above the signal's peak and no trigger comes. The plan
       stops acquisition only at a full ring or a reset, so a new level never
       takes effect, and with ECO 1 the ring never fills.
     - medium
     - Already in the specification: CTRL.STOP ends acquisition, abandons an
       untriggered segment and keeps finished ones for readout. ECO 1 keeps it.
     - ``test=start_refused``
   * - DR-16
     - A crossing captured at edge 1 leaves on ``trig_out`` after edge 5. A
       trigger point dated ``R`` cycles before ``trig_in`` with ``R`` taken
       from ``trig_out`` lies 64 samples late at full rate, for the local and
       for another channel's trigger alike.
     - medium
     - Already in the specification: ``R`` counts from the edge that captures
       the trigger cycle's samples, so it includes the four registers up to
       ``trig_out``. The wording now says so, and one cycle number serves the
       history, the time tag, EXTERNAL and the legal PRETRIG range.
     - ``test=trigger_align``
   * - DR-17
     - Each reset reached the other domain through a reset synchronizer that
       asserts asynchronously, and reset that domain's FIFO side and handshake
       registers while the scheduler and the link transmitter sampled them.
       Static timing and RTL simulation cannot show the resulting split
       decisions. The design failed this case.
     - high
     - Each domain's flip-flops are reset only by its own synchronized reset.
       The other domain sees the reset as a synchronous level with an
       acknowledge, and clears its side synchronously. Pointers and toggles
       from the other domain pass one register more than the reset view.
     - Reset-domain check (``make reset-check``), ``test=reset_parity``
   * - DR-18
     - The plan's frame section sends a frame cut by a reset at full length with
       a trailer, its reset section ends it early on a filler word. A host
       written from one misreads frames that follow the other.
     - medium
     - Already in the specification: a frame cut by a lane reset ends on one
       filler word with ``link_up_last`` high, wherever the cut falls, and the
       transmitter needs no frame length for it. The next frame carries RESTART.
     - ``test=lane_reset``
   * - DR-19
     - ECO 1, ``N`` = 4, triggers 1 to 12 while the host stalls in frame 1. A
       loss count stored in each descriptor cannot record segments overwritten
       after it was written, so the next frame's TRIG_COUNT reads 7 for 10.
     - medium
     - No loss count is stored. The manager keeps the newest finished segment's
       trigger number, and the scheduler subtracts the number of newer finished
       segments. The base revision already computes TRIG_COUNT this way.
     - ECO 1 protocol model, and ECO 1's ``test=trigger_count`` with the host
       stalled through several overruns (run record R11)

4. Review of the clock-gating plan
==================================

The clock gates and leaf sizes of release 1.1 change the clock structure, so
their plan (specification, section 11) was reviewed before it was built,
against the requirements and the specification alone. The review worked
through a register loaded in the first cycle after reset, the scan shift and
capture with gates in every chain, a link or lane reset alone, the ECO flops
and the ECO 2 result stage on gated leaves, and the enables' setup at the slow
corner. It found no case in which a gated register loads at another edge than
before. Its findings are listed below.

.. list-table:: Findings of the clock-gating review
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - Both modes hold ``scan_en`` constant, so its fall before the capture
       edge is timed nowhere. A gate far from the pin whose ``SCE`` still reads
       1 when its latch closes opens for one capture edge, and that history
       entry loads out of turn on a good die.
     - medium
     - Capture is launched off the last shift edge with a dead cycle, so
       ``scan_en`` has one 40 ns shift period to settle. The flow reports its
       slowest arrival at every ``SE`` and ``SCE`` pin and fails above 40 ns.
     - Final stage report of the scan enable arrival (run record R14)
   * - DR-21
     - The ring's read capture (384 bits) loads the held macro outputs on every
       edge, and reads return in about one cycle in eight of the workload. It
       draws more clock power than the trigger history that the plan gated.
     - medium
     - The ring's capture is gated on the returning read. The descriptor
       capture stays ungated with the segment manager (ECO 1).
     - Bench, equivalence and sign-off power (run record R14)
   * - DR-22
     - The plan gave the enable one period less about 0.3 ns. The gate's own
       arc, up to two buffer levels below it, the latch setup, the uncertainty
       and the OCV leave about 5.2 ns of the lane period, and an enable from a
       link input port about 4.0 ns.
     - low
     - The budget is restated in the specification, section 11.2. No enable is
       near it.
     - Sign-off clock-gating checks in both modes (run record R14)
   * - DR-23
     - At DECIM 0, the workload's rate, the sixteen slot enables of a packer
       half are equal, so a gate for each slot is clocked on every cycle and
       saves nothing.
     - low
     - The packer keeps one gate per half, as in 1.0.
     - Sign-off power by class (run record R14)
   * - DR-24
     - ``link_tx.words_left`` loads on nearly every link cycle in readout, so its
       gate costs about as much as it saves.
     - low
     - ``words_left`` stays ungated.
     - Specification, section 11.2
   * - DR-25
     - ECO 1's cell count was measured on the 1.0 netlist with 10 cells to
       spare, and the plan did not say which leaf the new OVERRUN flop joins.
     - low
     - The segment manager and the scheduler stay ungated but for the
       descriptor staging register, gated since 1.0. ECO 1 is measured again
       on the 1.1 base, and its flops join leaves found by query, below the
       staging gate for a staging bit.
     - ECO 1 rebuild on 1.1 (run record R15)
   * - DR-26
     - The unit table gave ``reg_file`` to the link domain, while the gate
       table gave it lane banks.
     - low
     - The unit table says that ``reg_file`` spans both domains, and the gate
       table names each bank's clock.
     - Specification, sections 1.1 and 11.2

5. Review of the 160 MHz grade
==============================

The plan of the 160 MHz speed grade (specification, section 18) was reviewed
before the layouts were closed at 6.25 ns, against the requirements and that
section, by a reviewer with no part in it. The review worked through the
divider and ECO 2's seventh step with rounding and saturation, ECO 1's
overwrite path within its budget, a ring read capture at the slow corner,
crossings whose bound falls from 7.0 to 6.0 ns, and the 140 MHz levels on the
160 MHz layout at fast-corner hold. The read capture (about 0.75 ns left after
the capture's setup and the clock path's OCV), the crossings (a Gray pointer's
bits skew by at most 5.65 ns against updates 6.04 ns apart, and a held word has
over 32 ns to settle), hold at both grades (every check is on the launching
edge), ECO 2's rounding (an exact half, 127/128 saturating at 63, zero and no
crossing) and the port budgets were found correct. Its findings are listed
below.

.. list-table:: Findings of the speed-grade review
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-27
     - ECO 1's take-back passes the live-frame test, the cut and the line
       request into the line buffers' reservation count, 31 cells in series
       in release 1.1, which missed 6.25 ns by 0.73 ns. Mapping the patch for
       delay costs more cells than the budget holds, and the section gave no
       target for the base's share of the path.
     - high
     - The base is synthesized and laid out at 6.25 ns, which shortened the
       base's share of these paths. The ECO's setup repair aims 0.2 ns past
       zero, the difference measured between its global routes and sign-off
       on the patched paths, within the 250-cell budget.
     - ECO 1 rebuilt on the 6.25 ns base and sign-off of ``acqmem_eco1_160``
       (run record R16)
   * - DR-28
     - The take-back also reaches ``A_MEN`` of all six ring SRAMs, whose clock
       is 0.7 ns early and whose enable setup is positive, and the enable of
       the word register's clock gate, a gating check of about 4.3 ns.
     - medium
     - The ring controls and the clock-gate enables are path classes of the
       lane budget, reported for every revision.
     - Path classes and sign-off's setup and gating checks of
       ``acqmem_eco1_160`` (run record R16)
   * - DR-29
     - The SRAM enables have positive setup, so the early SRAM clock is not
       absorbed on them, and the ring's write controls, which the re-arm
       decision drives across the die, had no row in the budget. The FIFO
       row gave 4.5 ns where about 4.0 ns is left.
     - medium
     - Sections 14.2 and 18.2 give the enables' setup and a row for the ring
       controls, and the FIFO row is corrected.
     - Path class of the ring controls at 6.25 ns in all three revisions
       (run record R16)
   * - DR-30
     - The clock-gate enables have one period less 1.94 ns, which is 4.3 ns at
       6.25 ns, not about 5 ns.
     - low
     - Sections 11.2 and 18.2 give 4.3 ns.
     - Sign-off's clock-gating checks of the 160 MHz levels
   * - DR-31
     - The estimate of 17 gate levels at 0.3 ns predicted the divider stage to
       meet 6.25 ns by 1.0 ns, where release 1.1 missed by 0.15 ns. As mapped,
       a cell in series takes about 0.19 ns.
     - low
     - Section 18.2 counts mapped cells at about 0.19 ns, about 27 to a lane
       cycle, and gives each class its measured slack.
     - Path classes of run record R16
   * - DR-32
     - The divider's fallback, the second step computed for both outcomes of
       the first, differs from the RTL on remainders above the divisor, which
       the trigger never produces but a register-matched equivalence check
       does. It also needs 3d and four candidates, not one subtraction.
     - low
     - Not built: synthesis at 6.25 ns meets the divider. Section 18.2 states
       the correction (bit 12 of the first difference) that a later use needs.
     - Sign-off slack of all six levels (run record R16)
   * - DR-33
     - Sections 2, 10, 11.2, 13.2, 14 and 17.3 and the interface kept the
       140 MHz figures, among them the 7.0 ns crossing bound, and the
       section did not name the limits of each grade. The time-tag wrap and
       FINE's step change with the grade, and the ID register does not tell
       the grades apart.
     - medium
     - Those sections give both grades, section 18.1 names the limits, and the
       interface gives the sample period and time-tag wrap of each grade and
       says that the host learns the grade outside the block.
     - Specification and interface
   * - DR-34
     - The reset release (recovery) depends on the period and had no row, and
       the assertion figure gave no bound. In func the timer does not time a
       synchronizer's clear-to-output arc, so the assertion bound reaches only
       the synchronizers' clear pins there.
     - medium
     - Section 18.2 gives the release at 6.25 ns as sign-off's recovery check,
       and the assertion bound of 6.0 ns through the test bypass in shift,
       which carries the pin to every clear pin.
     - Sign-off's recovery checks and the shift mode's reset bound
       (run record R16)
   * - DR-35
     - The synchronizers' settling time falls by 0.9 ns in the lane domain and
       no criterion says what resolution time constant the grade needs.
     - low
     - Section 18.4 states it: with about 20 lane-domain synchronizer bits,
       data up to 50 MHz, a 0.1 ns window and 1000 years, tau must be at most
       0.135 ns at the slow corner. The kit gives no tau, so the first stage's
       flop was characterized in transient simulation of the kit's netlist:
       tau is 105.7 ps and T0 44 ps at the slow corner, and the block's MTBF
       is about 7e7 years at 160 MHz.
     - ``make mtbf`` on the sign-off runs of release 1.2.1 (run record R17)
   * - DR-36
     - The port budget table left out scan chain 7 on the link clock.
     - low
     - Section 18.1 lists it, 6.5 ns at both grades.
     - Sign-off's port checks

6. Review of the bench sweeps for any lane period
=================================================

Two sweeps of the bench were tied to the 7.1428 ns lane period: the host
release that brings frame 0's trailer across segment 1's terminal line
(``test=backpressure``, with ECO 1's overwrite form), and the lane reset
stepped over the frame head (``test=lane_reset``). Their stimulus was redrawn
to reach both scenarios at any lane period. A reviewer with no part in the
change was given the old and new sweeps of both benches and the interface's
sections on segment freeing, the overwrite and the reset of one domain, and
looked for a check that no longer fires and a scenario no longer reached. The
reviewer built both benches, planted the free-flag and stale-frame faults and
ran both tests at the six periods of the period sweep and from 6.2 to 7.3 ns.
No ``fail`` call was removed or loosened, and taking the trailer's lane cycle
at the link edge that accepts it makes "one lane cycle apart" exact where the
old reading, at the next falling link edge, carried up to a cycle of phase
noise. Its findings are listed below, each with its fix.

.. list-table:: Findings of the sweep review
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-37
     - The free sweep reached a trailer one lane cycle before the latest that
       goes on, where the free reaches the re-arm through the registered flag
       (decision D2), only by chance. The terminal line follows the line grid
       against the trigger, so evenly spaced link-clock offsets can skip a
       lane cycle. At 6.5 ns no run landed there and the base bench passed
       with the free flag loaded from the present full table, and at 6.40 ns
       the correct ECO 1 left a gap of two cycles.
     - high
     - The release counts link edges from the trigger's own edge, so the
       offsets follow in time. Runs half-way between the offsets, at the
       line's release and one either side, are added until every lane cycle
       from two after the line to one before it is seen, and the sweep fails
       if one is not.
     - ``make bench-periods``, the sweep from 6.2 to 7.3 ns in 21 periods,
       where the free-flag fault fails at each, and the sign-off faults at
       both grades (run record R17)
   * - DR-38
     - ECO 1's overwrite sweep took its releases from the probe run's centre,
       which moves by a link cycle with the probe's phase, and its whole-to-cut
       boundary fell on the edge of the three releases in about half the
       periods tried.
     - medium
     - The releases are set from the release of the measured line, 260 link
       cycles later, one either side. Over 21 periods from 6.2 to 7.3 ns,
       swept four releases either side, the boundary fell within one release
       of that centre. A check for a frame cut after its last data word
       (VALID of 6*S), which the reviewer also proposed, is not added, because
       no run of ``test=backpressure`` gave one at 6.4 ns, so it stays a listed
       weakness.
     - The wide sweep at 21 periods, ``make bench-periods`` and the
       stale-frame fault at both grades (run record R17)
   * - DR-39
     - ECO 1's ``test=backpressure`` ended at 1.40 to 1.43 ms, close to the
       bench's 1.6 ms watchdog, and at 6.24 ns the bench's stimulus tables
       run out at 1.64 ms.
     - low
     - The free sweep starts with three releases and adds runs only where a
       lane cycle near the line is missing. ECO 1's run now ends at 1.12 to
       1.16 ms from 6.2 to 7.3 ns.
     - The sweep from 6.2 to 7.3 ns (run record R17)
   * - DR-40
     - At periods that are no simple ratio of the link period, each run of a
       lane reset repeat picked its own link lag, up to 0.7 ns off, while the
       header time was measured once a repeat, so the steps against the real
       header were not monotone. No check required a reset before the frame
       head.
     - low
     - Each repeat's runs keep the link lag of its first run, and the sweep
       fails if no run resets the lane domain before the frame head reaches
       the port.
     - ``make bench-periods`` and the sweep from 6.2 to 7.3 ns (run record
       R17)
   * - DR-41
     - The offsets of the link clock sit off the lags that either grade gives,
       but at a period whose rising edges meet the link clock's (6.0 ns, for
       one), the trailer's lane cycle and the design's sampling edge fall in
       one instant.
     - low
     - None. No two rising edges meet at the six periods of the sweep, on
       the simulator's 1 ps grid.
     - Listed (README)

7. Review of the spare-cell base
================================

Release 1.3 builds a new base of all three revisions with a pool of spare
cells, and makes ECO 2 a change of metal and via masks alone on it
(specification, section 19). The plan was reviewed before its flow was built.
One reader, by reading the plan, the requirements and the records of the
released layouts, looked for faults that would fail release 1.3. Every finding
is fixed in section 19 and is listed below with the test or run that covers
it.

.. list-table:: Findings of the spare-cell review
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-42
     - A cluster with one inverter and one gate of each two- and three-input
       type has 22 inputs to tie, and its spare flip-flop's ``D`` adds one.
       The kit's Liberty and sign-off's electrical check hold every net to a
       fanout of eight, so a single tie cell per cluster fails every level.
       A metal-only change cannot add a tie cell either, and would find no
       net on which to tie the gates that it frees.
     - high
     - Each cluster has enough tie-high and tie-low cells that no tie net
       carries more than six loads in the base, which leaves free loads on
       every tie net for gates freed later.
     - Sign-off's electrical check on the new base and on ECO 2's metal-only
       layout, and the largest tie-net fanout in the pool report (run record
       R18)
   * - DR-43
     - Port budgets count from the mean clock arrival, and sign-off's clock
       check holds the registers on port paths within 500 ps of it in a block
       with macros. An early branch for the ADC capture registers, built like
       that of the SRAM clock pins, leads the mean by 0.48 to 0.72 ns at the
       slow corner and fails the check at every level.
     - high
     - The ADC capture registers go on leaves at the mean arrival, inside the
       window at both corners. Hold repair adds delay cells only where hold
       at the fast corner is still short.
     - Sign-off's clock check at both corners, and the hold and delay cells
       by class against the 363 of release 1.2 (run record R18)
   * - DR-44
     - A metal-only change may not add or size a cell, so the ECO stage's
       setup and hold repair are not available. ECO 2's rounding path read
       +0.318 ns at 7.14 ns when it was first built (run record R12), about
       6.6 ns of path, some 0.5 ns more than a 6.25 ns cycle allows. It meets
       6.25 ns in 1.2 only because synthesis built it for that period beside
       the result stage. Mapped onto two-input spare types and wired between
       spread spares, it can fail ``acqmem_eco2_160`` with no repair left.
     - high
     - The whole metal-only ECO 2 is run on each candidate base before its
       base layers are accepted, and the cluster beside the result stage is
       sized from that run. The pool holds buffers and delay cells for hold.
     - The trial metal-only ECO 2 timed at 6.25 ns at both corners on each
       candidate base (run record R18), then sign-off of
       ``acqmem_eco2_160``
   * - DR-45
     - Rerouted long nets can break the antenna rule, which the ECO stage
       repairs with new diodes. With every other net held, Metal5 carrying
       the grid's straps and TopMetal1 frozen, a move to a higher layer may
       find no free track, and the antenna check then fails with no legal
       repair.
     - medium
     - Spare antenna diodes sit in every cluster, with more beside the
       result stage. A violation is repaired by a higher layer first and by
       a spare diode otherwise.
     - Sign-off's antenna check on ECO 2's metal-only layout, with the
       repairs that it needed listed (run record R18)
   * - DR-46
     - If ECO 1 is approved, ``acqmem_eco1`` is the first silicon. An ECO 1
       that used, moved or removed spares would leave no pool for a
       metal-only ECO 2 on that silicon, and ``acqmem_eco2`` would still
       pass against the base.
     - medium
     - ECO 1 leaves every spare, tie cell and spare diode, and their sites,
       as the base has them. A revision with both ECOs is not part of
       release 1.3.
     - The project's pool check, which compares ECO 1's final pool with the
       base's by masters, places and tied inputs, and must fail on a layout
       with one spare moved

8. Review of the 16,384-sample derivative
=========================================

The plan of the derivative ``acqmem_16k`` (specification, section 20) was
reviewed before its RTL was written, by a reviewer with no part in it. The
reviewer read the requirements, the plan and the released specification,
interface, RTL, testbench, ECO patches and floorplan script, with the 512x64
macro's LEF and Liberty, and looked for faults of the derivative in ordinary
operation, at the limits, at mode changes and against the budgets. Each finding
was fixed in the plan and is listed below with the test or run that covers it.

.. list-table:: Findings of the derivative's review
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-47
     - ECO 1's RTL patch carries lines such as ``logic [7:0] oldest_base;``
       and ``oldest_base + cfg_lines[7:0]``, and its bench patch edits
       ``tr[10:0]``. Once these widths are derived from ``RING_LINES`` the
       patches no longer apply, ``acqmem_eco1`` and ``acqmem_eco1_160`` have
       no RTL, and a clean ``make signoff`` fails. A generate branch that
       chooses the ring macro around the wrapper also renames the SRAM
       instances, so the 8k netlist changes.
     - high
     - The ring macro is chosen inside the existing wrapper instance, so the
       only name change is ``u_ring.g_bank[k].u_sram.g_macro.u_macro``. Every
       patch in ``eco/`` (RTL, testbench and model) is re-based with its
       function unchanged, and both ECOs are proved equivalent again. The 8k
       part's netlists are compared with those of release 1.3, and the
       release run signs off all six 8k levels again.
     - The netlist comparison with release 1.3 for the base, ECO 1 and ECO 2,
       the equivalence of both ECOs, and all six 8k levels signed off again
       in the release run
   * - DR-48
     - In the 16k part with ``N`` = 1 a complete frame holds 6 x 512 = 3,072
       data words, but the trailer's VALID was bits 10..0 (at most 2,047), and
       the plan listed only the descriptor and header word 1 as changed.
     - high
     - VALID takes bits 11..0 in the 16k part and is listed with its other
       fields (interface, section 12.3).
     - The 16k testbench's run at ``N`` = 1, which checks a complete frame's
       trailer (VALID 3,072) and header (LINES 512, LENGTH 3,075, PRE near
       its 14-bit maximum)
   * - DR-49
     - A die-area bound of 4.54 mm2, set before the derivative's netlist
       exists, leaves about 1% for the cells. The 8k part's cells as placed
       came out 5.7% above plan (0.634 against 0.60 mm2), which here gives a
       box over the bound. The floorplan script also sized the notch as
       0.35 W x 0.40 H, which on a larger box grows the notch and the die.
     - medium
     - The die-area bound enters the derivative's limits at its RTL freeze,
       from the outline that the script derives at 46%. The script takes the
       notch as an absolute size, 828.48 x 631.26 um.
     - The derived outline and the utilization at placement in the run
       record, and the bound added at the freeze
   * - DR-50
     - With the taller ring columns a 1.5:1 box of 4.52 mm2 leaves a hub band
       of about 336 um above the notch, against 397 um in the 8k part. The hub
       left of the column gap was the 8k part's densest area, at about 88% of
       what detailed routing can fill (run record R02), and the same logic in
       15% less height comes to about 103%.
     - medium
     - The hub band keeps about 397 um, which sets the box height at about
       1,800 um, and the width follows from 46% (about 2,510 um, about
       1.4:1). The outline is frozen only once a global route shows no
       overflow in the hub band.
     - The derivative's first global route, with the hub band's overflow and
       the congestion map in the run record
   * - DR-51
     - Sign-off builds the design once as ``dut`` and the testbench may not
       override its parameters, so a testbench that passes ``RING_LINES``
       fails the design check. The testbench also reads the 8k cases
       (``S = floor(256 / N)`` and the 8k header words) by a fixed path, and
       longer segments stretch the runs against the 40 s total.
     - high
     - The depth is fixed in the design, in a top module ``acqmem_16k`` with
       its own design description. The testbench define selects only that
       module, its expected constants and a 16k case set generated by the
       reference model.
     - ``signoff run --only design,bench`` of ``acqmem_16k``, with every run
       passing within the time limit

9. Review of the derivative's ECO revisions
===========================================

The plan to deliver ECO 1 and ECO 2 on the derivative's released base
(specification, section 20.11) was reviewed before any bench or layout work
of the two revisions, against the requirements, the released 16k base and
the 8k part's ECO levels. Each finding was fixed in the plan and is listed
below with the test or run that covers it.

.. list-table:: Findings of the review of the derivative's ECO revisions
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-52
     - ECO 1's testbench patch waits fixed lane-cycle counts taken from the
       8k part's segments. In the workload run ``lane_wait(7 * 64 + 40)``
       assumes 64-cycle segments at ``N`` = 8, where the 16k part's last
       128, so only 4 of 8 frames arrive and samples_per_cycle reads 0
       against 16. At ``N`` = 2 triggers 300 cycles apart fall into a
       512-cycle segment's fill, so the overwrite, frame-end and count runs
       see too few frames or no cut.
     - high
     - The tasks are timed from the part's segment length (``RING_SCALE``),
       and both 16k ECO testbenches pass before any layout work.
     - ``make PART=16k bench-periods``: each revision at 7.13, 7.1428 and
       7.15 ns, with the overwrite at ``N`` = 1, 2 and 64 and a cut in each
       part of the readout
   * - DR-53
     - The patches in ``eco/`` serve both parts. A narrowing made for the
       16k part's budget, or an unguarded re-timing of the testbench, changes
       ``acqmem_eco1``'s netlist, so its levels are laid out anew and their
       record checks fail on the released figures.
     - high
     - A change that only the 16k part needs is guarded on the ring depth or
       kept in the 16k build's own settings. Through release 1.5 the 8k
       part's three netlists stayed byte-equal to release 1.4's. The RTL
       repairs of section 10 re-lay every level, and both parts then share
       the ECO stage's settings.
     - ``make netlist-compare-release`` of the three 8k netlists against
       release 1.4 in the release run, and the six 8k levels' record checks
   * - DR-54
     - The 16k base keeps +0.343 ns of setup at sign-off, and on the 8k 1.3
       base ECO 1's patched scheduler path read +0.347 ns at the ECO's final
       stage but +0.096 ns at sign-off, 0.25 ns less than the stage's repair
       margin of 0.2 ns. A patched path left at +0.2 ns passes the stage and
       fails sign-off.
     - high
     - The 16k ECO stages repair setup to 0.35 ns, and an ECO layout is
       accepted on sign-off's timing of its changed endpoints. A spare
       fallback takes the unit clusters before the grid.
     - ``signoff run --only timing,frozen`` of ``acqmem_16k_eco1`` on each
       candidate layout, read by ``make PART=16k eco1-patched-signoff``, with
       the stage's and sign-off's figures in the run record
   * - DR-55
     - The views check requires the GDS top cell, LEF macro and SPEF design
       to carry the view's name. Views named ``acqmem_16k_eco1`` either fail
       it or rename the cell, so the chip must bind its instance again for
       each revision, even for the metal-only stepping.
     - medium
     - Every view of a 16k revision keeps the name ``acqmem_16k``, in a folder
       for each revision. The level names stand in sign-off and the
       documents.
     - The views check of both 16k revisions with the cell name
       ``acqmem_16k``

10. Faults found at the ports after release 1.5
===============================================

Four faults of the base RTL were found by driving the block at its ports and
were traced in the RTL. Each was in every revision of both parts. Each is
listed below with its fix, which every revision carries from release 1.6 on,
and the test that failed before the fix and passes after it.

.. list-table:: Faults found at the ports after release 1.5
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-56
     - ``N`` = 1 with ``trig_in`` held high. The host stops at the trailer,
       ``lane_rst_n`` is low for 3 to 12 lane cycles, and the trailer is
       taken 30 to 130 link cycles after the release. The transmitter kept
       the trailer's mark across the reset, the late trailer was counted as
       the confirmation of a lost segment, and UNREAD fell from 0 to 127, so
       every later START was refused with START_BUSY.
     - high
     - The transmitter clears the trailer marks of its output and skid
       registers while it sees the lane reset and sets none then.
     - ``test=lane_reset``: the trailer held in the output register and in
       the skid register through lane resets of 3 to 12 cycles
   * - DR-57
     - A START that changes LEVEL, HYST and SLOPE, with ``trig_in`` high.
       The first written cycle was compared, and its fine position
       computed, with the previous set and hysteresis state, because the
       thresholds were registered one edge after the set was loaded.
     - high
     - The comparators and the interpolator take the active set directly,
       and the restart that disarms the state starts at the first written
       cycle.
     - ``test=trigger_align``: a falling set, then a rising set over
       samples that cross on odd cycles under one and on even cycles under
       the other, with the first written cycle odd and even
   * - DR-58
     - ``N`` = 1 and a START whose command word is taken 3 to 9 lane cycles
       before the segment's last sample. In the lane cycle of the re-arm that
       stops acquisition the segment was neither running nor unread, so the
       START was accepted and the frame carried samples of the new
       acquisition.
     - high
     - The descriptor write counts as an unread segment in the START check
       and the STATUS snapshot.
     - ``test=start_refused``: the START's command word taken at every lane
       cycle from 12 before to 2 after the last sample
   * - DR-59
     - A lane reset that falls just before a link edge that captures the
       status snapshot, and a link reset shorter than a link cycle while the
       lane side holds its acknowledge. The snapshot was cleared by the lane
       reset, and the link side's first capture after its reset came without
       an acknowledge, so STATUS could read a value that never existed. The
       held set and the START and STOP flags crossed the same way under a
       link reset.
     - low
     - No reset changes the data of a handshake: the carried set, the
       refusal flag and the snapshot have none, and the link side captures
       the snapshot only after an acknowledge to a request made after its
       last reset or side clear. The reset-domain check's rule R3 fails on a
       register that samples one which the other domain's reset clears.
     - ``make reset-check`` (37 R3 violations before the fix, none after),
       and the status monitor of ``test=reset_parity`` with its two directed
       resets
