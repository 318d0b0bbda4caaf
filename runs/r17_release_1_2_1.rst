.. ============================================================================
.. r17_release_1_2_1.rst
.. Release 1.2.1: bench sweeps, synchronizer MTBF, sign-off
.. ============================================================================

====================================================
R17: Release 1.2.1, the 160 MHz Grade Signed Off
====================================================

1. Bench sweeps for any lane period
===================================

Release 1.2 closed every layout at 6.25 ns, but two sweeps of the bench were
set for the 7.1428 ns lane period, and the 160 MHz levels ended SIGNOFF OPEN on
them (run record R16, section 7). This release changes the bench's stimulus
alone. The RTL, the constraints, the floorplan and the flow are those of
release 1.2.

The release sweep of ``test=backpressure`` stalls the host on frame 0 and
releases it later in each run, so that the trailer is taken at the port in
successive lane cycles around segment 1's terminal line. Its trigger for
segment 1 was fixed at 1158 lane cycles and its release at 236 to 245 link
cycles, so at 6.25 ns the trailer left the port about 200 lane cycles after
the line in every run. The sweep now works as follows.

- Segment 1's trigger is set in time, 8271 ns after segment 0's (1158 lane
  cycles at 7.1428 ns, 1323 at 6.25 ns).
- A probe run at a release of 240 link cycles measures the trailer's distance
  from the line, and the sweep takes the release that brings it there and one
  either side.
- Each release is taken at five offsets of the link clock against the
  trigger, about a fifth of a lane cycle apart, chosen by the link lag of the
  trigger's lane edge. The release counts link edges from that edge, so the
  offsets follow in time.
- The terminal line moves with the line grid against the trigger, so runs
  half-way between the offsets, at the line's release and one either side,
  are added until every lane cycle from two after the line to one before it
  has been seen.
- The trailer's lane cycle is read at the link edge that accepts it. The old
  reading, at the next falling link edge, carried up to one cycle of phase
  noise, which steps a fifth of a cycle apart would show as two runs at one
  distance with different outcomes.

Every check stays: each run ends RUNNING or STOPPED_FULL, every run that goes
on precedes every run that stops, the closest two are one lane cycle apart,
and a sweep that does not cross the line fails. One check is added: the sweep
fails unless every lane cycle from two after the line to one before it has a
run, so that the case of decision D2 (a segment freed in the cycle before the
terminal line, through the registered free flag) is always reached, and a
line moved by one cycle shows as a gap.

ECO 1's form of the sweep judges each run by the OVERRUN flag of a third
frame and follows the same scheme. Its overwrite sweep, which writes frame
0's trailer into the FIFO around the take-back, takes its releases from the
release of the measured line, 260 link cycles later and one either side, each
at the five offsets, and must see frame 0 both whole and cut.

The lane reset sweep of ``test=lane_reset`` stepped 2.5 ns over the frame head
from the first run's header time. At 8 lane cycles to 5 link cycles its cut
points aliased, and ECO 1 never cut right after header word 0 at 6.25 ns. It
now runs five repeats, one for each offset of the link clock against the
trigger. Each repeat measures its own header time and keeps the link lag of
that first run, and steps 2.5 ns over the head in 32 runs. The check on a cut
right after header word 0 stays, and two are added: every word count from one
to the deepest cut must appear, and some run must reset the lane domain
before the frame head reaches the port.

2. The bench's checks before and after
======================================

Every ``fail`` call of both benches is kept. The list below is the difference
of the ``fail`` and ``note`` calls, from ``grep -o 'fail(.*\|note(.*'`` over
the base bench and over ECO 1's bench (the base with ECO 1's bench patch), at
release 1.2 and now.

.. code-block:: text

   base bench: 177 fail calls before, 180 after; 36 note calls before, 37 after
   137c137,138
   < note($sformatf("host released %0d link cycles after the triggers were set: frame 0 trailer at port in lane cycle %0d, segment 1 terminal capture cycle %0d, acquisition %s",
   ---
   > note($sformatf("host released %0d link cycles after the trigger at link lag %0.2f ns: frame 0 trailer at port in lane cycle %0d, segment 1 terminal capture cycle %0d, acquisition %s",
   > note($sformatf("probe: segment 1's trigger %0d lane cycles after segment 0's, releases %0d to %0d link cycles",
   141c142,143
   < note($sformatf("trailer at the port %0d lane cycles after the terminal line in the latest run that goes on, %0d in the earliest that stops",
   ---
   > fail($sformatf("no run took the trailer %0d lane cycles after the terminal line, near the latest run that goes on at %0d",
   > note($sformatf("trailer at the port %0d lane cycles after the terminal line in the latest run that goes on, %0d in the earliest that stops, %0d runs",
   152,153c154,155
   < note($sformatf("header word 0 at the port %0.1f ns after the trigger was set", lead));
   < note($sformatf("lane reset sweep, words before the filler:%s", cuts));
   ---
   > note($sformatf("header word 0 at the port %0.1f ns after the trigger edge, link lag %0.2f ns",
   > note($sformatf("lane reset sweep at link lag %0.2f ns, words before the filler:%s", link_lag(trigger), cuts));
   154a157,158
   > fail("the lane reset sweep never reset the lane domain before the frame head reached the port");
   > fail($sformatf("the lane reset sweep cut frames after up to %0d words, but never after %0d", deepest, w));

   ECO 1 bench: 198 fail calls before, 201 after; 39 note calls before, 40 after
   152c152
   < note($sformatf("host released %0d link cycles after the triggers were set, phase %0d: frame 0 came %s",
   ---
   > note($sformatf("host released %0d link cycles after the trigger at link lag %0.2f ns: frame 0 came %s",
   155c155,156
   < note($sformatf("host released %0d link cycles after the triggers were set: frame 0 trailer at port in lane cycle %0d, segment 1 terminal capture cycle %0d, segment 0 %s",
   ---
   > note($sformatf("host released %0d link cycles after the trigger at link lag %0.2f ns: frame 0 trailer at port in lane cycle %0d, segment 1 terminal capture cycle %0d, segment 0 %s",
   > note($sformatf("probe: segment 1's trigger %0d lane cycles after segment 0's, releases %0d to %0d link cycles",
   159c160,161
   < note($sformatf("trailer at the port %0d lane cycles after the terminal line in the latest run that re-arms free, %0d in the earliest that overwrites",
   ---
   > fail($sformatf("no run took the trailer %0d lane cycles after the terminal line, near the latest run that re-arms free at %0d",
   > note($sformatf("trailer at the port %0d lane cycles after the terminal line in the latest run that re-arms free, %0d in the earliest that overwrites, %0d runs",
   170,171c172,173
   < note($sformatf("header word 0 at the port %0.1f ns after the trigger was set", lead));
   < note($sformatf("lane reset sweep, words before the filler:%s", cuts));
   ---
   > note($sformatf("header word 0 at the port %0.1f ns after the trigger edge, link lag %0.2f ns",
   > note($sformatf("lane reset sweep at link lag %0.2f ns, words before the filler:%s", link_lag(trigger), cuts));
   172a175,176
   > fail("the lane reset sweep never reset the lane domain before the frame head reached the port");
   > fail($sformatf("the lane reset sweep cut frames after up to %0d words, but never after %0d", deepest, w));

3. Period sweep
===============

``make bench-periods`` runs sign-off's bench check on every revision at
6.24, 6.25, 6.26, 7.13, 7.1428 and 7.15 ns, each on a design description
written for that period. All 18 runs passed, 12 of 12 tests each, at commit
15e3b74. The table below gives, for each run, segment 1's trigger, the
releases of the first sweep, the trailer's distance after the line in the
latest run that goes on and the earliest that stops, the number of release
runs with the probe, ECO 1's overwrite outcomes (frame 0 whole or cut) and
the lane reset sweep's 160 runs: cuts, cuts right after header word 0, resets
before the frame head and the deepest cut in words.

.. table:: Period sweep, commit 15e3b74

   =================  =========  ========  ==============  ============  ===============  ===============  ============  ===========  =======
   Run                Trigger 1  Releases  On / stop       Release runs  ECO 1 whole/cut  Lane reset cuts  After word 0  Before head  Deepest
   =================  =========  ========  ==============  ============  ===============  ===============  ============  ===========  =======
   base at 6.24 ns    1325       211-213   0 / 1           16                             155              23            5            9
   base at 6.25 ns    1323       212-214   0 / 1           28                             155              15            5            9
   base at 6.26 ns    1321       211-213   0 / 1           24                             143              22            17           8
   base at 7.13 ns    1160       234-236   0 / 1           28                             152              14            8            8
   base at 7.1428 ns  1158       234-236   0 / 1           16                             148              25            12           8
   base at 7.15 ns    1157       235-237   0 / 1           16                             148              19            12           8
   eco1 at 6.24 ns    1325       211-213   0 / 1           16            11/4             154              25            6            9
   eco1 at 6.25 ns    1323       212-214   0 / 1           16            8/7              151              15            9            8
   eco1 at 6.26 ns    1321       212-214   0 / 1           16            9/6              146              21            14           8
   eco1 at 7.13 ns    1160       233-235   0 / 1           16            7/8              141              15            19           8
   eco1 at 7.1428 ns  1158       233-235   0 / 1           16            8/7              148              25            12           8
   eco1 at 7.15 ns    1157       235-237   0 / 1           17            7/8              148              19            12           8
   eco2 at 6.24 ns    1325       211-213   0 / 1           16                             155              23            5            9
   eco2 at 6.25 ns    1323       212-214   0 / 1           28                             155              15            5            9
   eco2 at 6.26 ns    1321       211-213   0 / 1           24                             143              22            17           8
   eco2 at 7.13 ns    1160       234-236   0 / 1           28                             152              14            8            8
   eco2 at 7.1428 ns  1158       234-236   0 / 1           16                             148              25            12           8
   eco2 at 7.15 ns    1157       235-237   0 / 1           16                             148              19            12           8
   =================  =========  ========  ==============  ============  ===============  ===============  ============  ===========  =======

The sweep was also run outside the make target from 6.2 to 7.3 ns in 21
periods, on each revision's bench built from the same sources. Every run
passed at every period, and ECO 1's ``test=backpressure`` ended between 1.12
and 1.16 ms, against the bench's watchdog of 1.6 ms.

The old stimulus's misses at 6.25 ns stay recorded in run record R16,
section 7.

4. Faults
=========

Each changed sweep is seen to fail on a design fault that it is there to
catch, as a ``[[fault]]`` of the sign-off configurations of both grades. The
patches are in ``tests/faults``.

.. table:: Faults of the bench's sweeps

   =============================  ==========  ============================================  ================================
   Fault                          Revision    Change                                        Caught by
   =============================  ==========  ============================================  ================================
   ``free_flag_present``          base        next segment's free flag loaded from the      release sweep's order check
                                              present full table (decision D2 undone)
   ``cut_after_header``           base        filler held back while header word 1 is       lane reset sweep, frame never
                                              due                                           ends
   ``eco1_free_flag_present``     ECO 1       as ``free_flag_present``                      release sweep, frame sent twice
   ``eco1_stale_at_take_back``    ECO 1       frame written whole in the take-back's        overwrite sweep, frame 2's data
                                              cycle left out of the stale count
   ``eco1_cut_after_header``      ECO 1       as ``cut_after_header``                       lane reset sweep
   =============================  ==========  ============================================  ================================

Sign-off's faults check passed at both grades of both revisions, in the
release run of section 8. Outside sign-off, ``free_flag_present`` failed the
base bench at every one of the 21 periods from 6.2 to 7.3 ns, by the order
check ("a run whose trailer left the
port -1 lane cycles after the terminal line stopped full, one at 0 went on"),
and ``cut_after_header`` failed ``test=lane_reset`` at each of them inside
the sweep. ``eco1_free_flag_present`` fails inside ECO 1's release sweep and
``eco1_stale_at_take_back`` inside its overwrite sweep, at 6.25 and
7.1428 ns.

5. Review
=========

The old and new sweeps were reviewed by a reviewer with no part in the
change, against the interface's sections on segment freeing, the overwrite
and the reset of one domain (design review, section 6). The first version of
the new sweeps reached the free flag's case only by chance: at 6.5 ns no run
landed on it and the base bench passed with ``free_flag_present``, and at
6.40 ns ECO 1 left a gap of two cycles. The added runs and the check of
section 1 are the fix (DR-37). ECO 1's overwrite sweep is now set from the
measured line (DR-38), its run time fell (DR-39), and the lane reset repeats
keep one link lag and must reset before the head (DR-40). A proposed check
for a frame cut after its last data word is not added, and a period whose
rising edges meet the link clock's is not covered (DR-38, DR-41).

6. Synchronizer MTBF
====================

The kit's Liberty gives no resolution time constant, so the synchronizers'
criterion of specification section 18.4 was not shown in release 1.2 (design
review, DR-35). ``make mtbf`` (``char/metastability.py``) now finds the first
stage of every synchronizer in each level's routed layout, simulates that
cell with the kit's own transistor netlist and models in ngspice, and fits
tau and the window T0. In every layout the 36 first stages are
``sg13g2_sdfrbpq_1``, the scan flop that replaced synthesis's
``sg13g2_dfrbpq_1``, so that cell alone is characterized.

Clock and data come from driving cells with the slews that sign-off reports
on those nets (about 67 ps at the slow corner), and Q drives a second flop
and 12 fF. The data-to-clock offset is bisected to 1e-19 s around the point
where the flop just fails to take the new value, clock-to-output is read at
four offsets a decade from 1e-10 to 1e-17 s, and tau is the slope where
clock-to-output is straight against the logarithm of the offset, fitted over
the longest straight run at least two tau above the normal clock-to-output.
T0 is taken from the intercept. Rising data, falling data and the reset's
release were each swept. The rising edge gives the worse MTBF at every
corner.

.. table:: First-stage flop, rising data

   ===========================  ========  =======  ==========  ===============================
   Corner                       tau       T0       Clock to Q  Fit
   ===========================  ========  =======  ==========  ===============================
   slow, mos_ss, 1.08 V, 125 C  105.7 ps  43.8 ps  366 ps      20 points, 5.6e-13 to 1e-17 s
   typ, mos_tt, 1.20 V, 25 C    56.7 ps   26.5 ps  228 ps      20 points, 5.6e-13 to 1e-17 s
   fast, mos_ff, 1.32 V, -40 C  31.9 ps   16.0 ps  151 ps      14 points, 3.2e-13 to 1.8e-16 s
   ===========================  ========  =======  ==========  ===============================

The settling time of each synchronizer is sign-off's setup slack from its
first stage to its second at the slow corner, which already takes off the
period's clock-to-output, setup, uncertainty and skew. Sign-off's reports do
not list these paths, so the script times them with OpenSTA on sign-off's
netlist, parasitics and constraints of each level, one corner a session, and
its slacks equal sign-off's own timing data within 0.001 ps over 648 paths.
At 160 MHz the read pointer's synchronizer has 5.250 ns (6.25 ns less 0.385 ns
clock-to-output, 0.357 ns setup, 0.21 ns uncertainty and 0.172 ns skew, plus
0.124 ns of pessimism removed). A Gray pointer changes at most once a source
cycle, and a handshake toggle or a reset view at most once a round trip
through both clocks (29.2 MHz at 140 MHz, 30.8 MHz at 160 MHz).

.. table:: MTBF at the slow corner, base revision

   ========================================  ==========  ==================  ===========  ===========
   Crossing                                  Data rate   Settling 140 / 160  MTBF 140     MTBF 160
   ========================================  ==========  ==================  ===========  ===========
   FIFO read pointer into lane               100 MHz     6.142 / 5.250 ns    9.0e11 yr    1.7e8 yr
   sent-frame count into lane                100 MHz     6.191 / 5.299 ns    1.4e12 yr    2.7e8 yr
   configuration request into lane           round trip  6.220 / 5.327 ns    6.4e12 yr    1.1e9 yr
   status request into lane                  round trip  6.230 / 5.337 ns    7.1e12 yr    1.3e9 yr
   lane reset synchronizer                   round trip  6.217 / 5.324 ns    6.0e12 yr    1.1e9 yr
   reset views and acknowledge into lane     round trip  5.319 to 6.225 ns   6.0e12 yr    1.1e9 yr
   FIFO write pointer into link              lane clock  8.905 ns            2.0e23 yr    1.8e23 yr
   link-domain toggles and reset views       round trip  8.89 to 9.01 ns     8e23 yr      7.6e23 yr
   Block                                                                     3.85e11 yr   7.11e7 yr
   ========================================  ==========  ==================  ===========  ===========

ECO 1 and ECO 2 are within 0.1% of the base. The block meets the 1000 years
of section 18.4 at both grades, and tau at the slow corner is 105.7 ps
against the 135 ps that the 160 MHz grade needs. Holding T0, the criterion
still holds until tau grows by 29% at 160 MHz. The full run of ``make mtbf``
(the script of 380abe5, on the sign-off outputs of the release run of section
8, three corners and six levels) took 21 minutes (1237 s) with four simulator
processes, 585 simulations, and ended as below.

.. code-block:: text

   own timing against sign-off's facts: largest slack difference 0.001 ps over 648 paths
   tau 105.7 ps at the slow corner is within section 18.4's 135 ps: met
   acqmem           140 MHz  block MTBF 3.851e+11 years at the slow corner, >= 1000 years: met
   acqmem_160       160 MHz  block MTBF 7.113e+07 years at the slow corner, >= 1000 years: met
   acqmem_eco1      140 MHz  block MTBF 3.854e+11 years at the slow corner, >= 1000 years: met
   acqmem_eco1_160  160 MHz  block MTBF 7.120e+07 years at the slow corner, >= 1000 years: met
   acqmem_eco2      140 MHz  block MTBF 3.851e+11 years at the slow corner, >= 1000 years: met
   acqmem_eco2_160  160 MHz  block MTBF 7.113e+07 years at the slow corner, >= 1000 years: met

The figures rest on the kit's pre-layout cell netlist, which carries no
extracted parasitics inside the cell, and extracted capacitance would raise
tau. No silicon figure stands behind them. The specification gives no rate
for a reset or a reset view, so the round trip is used as their ceiling. On
falling data the slow-corner curve bends between 3e-16 and 2e-15 s, where
the slave's gate drifts while the master sits near half supply, so the fit
takes the longest straight run and stops if two straight runs differ by more
than 10%. The script's 20 rejection tests (``make mtbf-selftest``, in the
test command) show it failing on a fit over too few points, on curves with
no straight run, on a buffer that never goes metastable, on a missing or
crashing simulator, a missing sign-off file and a crossing with no path.

7. Extra DRC rules and the layouts of 1.2
=========================================

The release bars leave out the kit's extra DRC rules at this size. They were
run on the GDS of each revision from the clean ``make signoff`` of release
1.2 (commit 406fe0a), by sign-off's drc check alone (``--only drc``) with
``extra_rules`` on in an uncommitted copy of each configuration, on four
cores each. The main rules and all six parts of the extra rules found no
marker in any of the three layouts (5437, 5445 and 5398 s, three runs side by
side).

.. code-block:: text

   Number of DRC errors for maximum rule set: 0     (each of the six parts, each revision)
   PASS  drc          3 of 3 items passed, 5437 s   (acqmem; 5445 s eco1, 5398 s eco2)

Those are the layouts of release 1.2.1. Each DEF of the clean ``make
signoff`` of 1.2.1 is byte-equal to release 1.2's. Each GDS differs from 1.2's
in the creation and access dates that the writer sets in BGNLIB and in every
BGNSTR record, and in nothing else: ``scripts/compare_gds.py`` reads the same
5,105,655 records in the base (5,134,187 in ECO 1, 5,112,179 in ECO 2), with equal contents once the dates of the 407
dated records are left out. The script reported a GDS with one byte flipped
as different and a cut one as unreadable.

.. table:: Layouts of 1.2.1 against 1.2

   ===========  ==========  ============================================
   Revision     DEF         GDS
   ===========  ==========  ============================================
   acqmem       byte-equal  equal apart from dates (3256 bytes of dates)
   acqmem_eco1  byte-equal  equal apart from dates (3256 bytes of dates)
   acqmem_eco2  byte-equal  equal apart from dates (3256 bytes of dates)
   ===========  ==========  ============================================

Density was not checked. It fails without metal fill, which is left to the
chip.

8. Release run
==============

Release 1.2.1 is commit 6658601. A fresh clone of it, with ``build/`` on an
empty folder, ran ``make signoff THREADS=8 SIGNOFF_THREADS=7``: 23
steps in 86 minutes (5131 s), all passed. Each of the six levels ended
SIGNOFF PASS under the release bars, with nothing open and nothing pending
but the global-route overflow row, which no check of these levels reads.
Every figure that ``runs/signoff.csv`` records lies within 2% of the recorded
one (record check, each level), so the file is not written again. The
layouts, timing, power, drop, DRC, LVS, antennas and equivalence are those of
release 1.2 (run record R16).

.. code-block:: text

   SIGNOFF PASS acqmem: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS acqmem_160: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS acqmem_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS acqmem_eco1_160: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS acqmem_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS acqmem_eco2_160: 31 passed; not applicable: rebuilt, levels, faults

The 160 MHz levels now run their bench, gate-level, coverage and mutant
checks, which release 1.2 held pending. Their figures are listed below beside
the 140 MHz ones, from the same release run. At 6.25 ns the bench reaches
more of the scheduler, since the ring fills faster against the same link.

.. table:: Coverage and mutants of the release run

   ===============  ====================  ==================  ============  ================
   Level            Lines                 Branches            Mutants, all  Mutants, control
   ===============  ====================  ==================  ============  ================
   acqmem           99.5% (1000 of 1005)  98.7% (390 of 395)  28 of 30      17 of 20
   acqmem_160       99.9% (1004 of 1005)  99.7% (394 of 395)  28 of 30      17 of 20
   acqmem_eco1      99.3% (1024 of 1031)  98.5% (403 of 409)  27 of 30      17 of 20
   acqmem_eco1_160  99.7% (1028 of 1031)  99.3% (406 of 409)  27 of 30      17 of 20
   acqmem_eco2      99.5% (1000 of 1005)  98.7% (392 of 397)  28 of 30      17 of 20
   acqmem_eco2_160  99.9% (1004 of 1005)  99.7% (396 of 397)  28 of 30      17 of 20
   ===============  ====================  ==================  ============  ================

The surviving mutants are those of release 1.2 at both grades: a
synchronizer stage and a divider flag without reset, the status bank gate's
reset term, a scheduler exit whose descriptor request always clears first,
and a held-register write that clears a flag already at 0, with ECO 1's
take-back during a descriptor read in its revision. The sign-off faults of
section 4 were caught at both grades of the base and ECO 1, and ECO 2 lists
none, since its sweeps are the base's.

9. Not checked
==============

- Density was not checked, as in every release, and the block carries no fill.
- The period sweep runs the bench on the RTL alone. The gate-level runs of
  sign-off take the grade's own period.
- The flop's tau is a simulation of the kit's pre-layout cell netlist. The
  rates of the resets and their views are bounded by the handshake round
  trip, which the specification does not state.
- No check asks for a frame cut after its last data word in ECO 1's
  overwrite sweep (DR-38), and no lane period whose rising edges meet the
  link clock's was swept (DR-41).
- ``make mtbf`` at the release commit fails to find sign-off's netlist when
  its sign-off folder is a relative path. 380abe5 takes both folders as
  absolute paths, and the figures of section 6 come from that commit's
  script on the sign-off outputs of the release run.
