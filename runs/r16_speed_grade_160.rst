.. ============================================================================
.. r16_speed_grade_160.rst
.. The 160 MHz grade: release 1.1 timed, closure at 6.25 ns
.. ============================================================================

=====================================
R16: The 160 MHz Grade at 6.25 ns
=====================================

1. Release 1.1 at 6.25 ns
=========================

The routed layouts of the clean ``make signoff`` of release 1.1 were timed by
sign-off at the 160 MHz grade (``--only slack,sdc,constrained``), with the
lane period at 6.25 ns and the crossing and reset bound at 6.0 ns. Setup
missed in all three revisions. The worst path of each group at the slow
corner is listed below.

.. table:: Release 1.1 layouts at 6.25 ns, worst setup by group

   ==============  ============================  =========  =========  =========
   Mode, group     Worst path                    acqmem     eco1       eco2
   ==============  ============================  =========  =========  =========
   func, lane      divider stage 3 (base, ECO    −0.147 ns  −0.732 ns  −0.157 ns
                   2); ``pending`` to
                   ``reserved_count`` (ECO 1)
   func, recovery  reset synchronizer to the     +1.206 ns  +1.171 ns  +1.206 ns
                   manager's ``next_index``
   func, link      ``link_up_ready`` to          +2.443 ns  +2.444 ns  +2.443 ns
                   ``sent_gray``
   func, bounds    held ``hyst`` to its shadow   +4.160 ns  +4.159 ns  +4.160 ns
   shift, bounds   ``lane_rst_n`` to             +0.340 ns  +0.304 ns  +0.340 ns
                   ``next_index``
   ==============  ============================  =========  =========  =========

The base missed by 20 endpoints (1.03 ns in all) and ECO 1 by 87 (17.3 ns in
all). Hold was +0.018 ns at the fast corner, on the ADC inputs, as in the 1.1
sign-off.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.14729 ns (at least 0), u_trigger.u_interp.g_divide[2].divisor[1]$_DFF_PP0_/Q to u_trigger.u_interp.g_divide[3].remainder[7]$_DFF_PP0_/D; 20 of 14476 endpoints miss, by 1.032 ns in all
   fail setup/func/slow_1p08V_125C: -0.73202 ns (at least 0), u_burst_scheduler.pending[2]$_DFF_PN0_/Q to u_line_buffers.reserved_count[3]$_DFF_PP0_/D; 87 of 14489 endpoints miss, by 17.31 ns in all

The divider stage is logic depth: 28 cells in series from ``divisor`` to
``remainder``, each 0.15 to 0.3 ns, with short wires. Synthesis had built it
against 7.14 ns. ECO 1's path is also depth: the take-back test and the cut
(nine patch cells, 2.3 ns) ahead of the scheduler's line request, which then
reaches ``reserved_count`` through the line buffers' increment (about 2.6 ns).
No path showed wire or skew as its cause, so the floorplan and the SRAM
placement stay.

2. Synthesis and layout at 6.25 ns
==================================

The functional constraints now take the lane period as a variable, 6.25 ns
unless a reader sets ``LANE_PERIOD``, so synthesis and every layout stage run
at 6.25 ns. Synthesis met its estimate of the layout at 6.25 ns with 0.002 ns
to spare, with 18,985 cells (18,903 at 7.14 ns). No RTL change was needed: the
first layout read +0.354 ns of setup at sign-off, with the divider stage built
with 27 cells in series where it had 28.

The synthesis log's own line is quoted in ``tools/README.rst``, section 5.

Three flow changes followed, each judged by sign-off's timing run.

- Clock ports. The SRAM clock branches of 1.1 started at the port net, where
  the link tree's two FIFO read branches stayed, so ``link_clk`` drove three
  buffers. The branches now start below the root buffer. The tree builder
  also put ``link_clk``'s root buffer 375 um from its pin, near the middle of
  the link tree, so the root is now placed beside its port.
- Hold margin. The flow and sign-off read the closest hold paths, the ADC
  inputs at the fast corner, differently: +0.035 against +0.018 ns in 1.1, and
  +0.040 to +0.049 against +0.034 to +0.045 ns on the first 6.25 ns layout.
  The capture registers of the data inputs are now repaired to 0.02 ns over
  the 0.03 ns repair margin, the largest difference seen, so that sign-off
  keeps the margin intended. The base now has 363 hold and delay cells
  against 205 in 1.1: 186 on the ADC inputs (126), whose capture registers
  sit late in the lane tree, 155 on SRAM inputs (78) and 22 elsewhere.
- ECO stage. ECO 1's setup repair read +0.107 ns on the global routes, where
  the final stage read −0.065 ns and sign-off less again. It now aims 0.2 ns
  past zero. Its hold repair also took in the ADC inputs, which the ECO does
  not change, and put cells into the ADC capture fence, which its legalizer
  cannot enter. Paths from data inputs are now left out of the
  ECO's repairs.

3. Path classes at 6.25 ns
==========================

``make path-classes`` times the final database of a revision at the slow
corner and lists the worst path of each class of the lane budget
(specification, section 18.2). The figures below are from the final stage's
extraction, which reads within 0.02 ns of sign-off on the base and up to
0.13 ns early on ECO 1's patched paths.

.. table:: Worst setup slack by class, slow corner, 6.25 ns

   ==========================  ========  ========  ========
   Class                       acqmem    eco1      eco2
   ==========================  ========  ========  ========
   ring read capture           +0.786    +0.786    +0.786
   descriptor read capture     +0.738    +0.735    +0.738
   ring SRAM controls          +1.331    +0.753    +1.331
   FIFO write, port A          +2.699    +2.585    +2.699
   hysteresis loop             +5.012    +5.012    +5.012
   re-arm loop                 +2.449    +2.248    +2.449
   interpolator divider        +0.725    +0.725    +0.710
   interpolator result stage   +4.437    +4.437    +1.432
   burst scheduler             +0.681    +0.414    +0.681
   line buffers                +0.950    +0.330    +0.950
   ``trig_out`` to its pin     +1.788    +1.788    +1.787
   ADC inputs                  +2.189    +2.188    +2.190
   ``trig_in``                 +1.797    +1.797    +1.798
   clock-gate enables          +1.043    +1.034    +1.042
   reset release (recovery)    +1.603    +1.589    +1.601
   ==========================  ========  ========  ========

The two single-cycle loops keep most of the cycle. ECO 1's take-back now
reaches the ring's ``A_MEN`` with +0.753 ns and the reservation count with
+0.330 ns to spare. ECO 2's result stage, with the seventh step,
rounding and saturation, keeps +1.432 ns.

4. ECO revisions on the 6.25 ns base
====================================

Both ECOs were rebuilt on the 6.25 ns base by the same stage and the same
patches, which applied without change.

- ECO 1. The patch script copied 258 gates and mapped them for area to 197.
  The global routes read −1.881 ns before repair, and the setup repair, aiming
  0.2 ns past zero, resized 23 cells. 209 cells were added (six flops among
  them) and 18 moved, so 232 of the 250 cells were spent. The six new flops
  joined lane leaves of the scheduler and the manager, with 4 to 7 loads after
  joining, and their scan chains. The final stage reads +0.330 ns and
  sign-off +0.204 ns at 6.25 ns.
- ECO 2. 52 cells were added and none resized or moved. The global routes read
  +0.604 ns, so no repair ran. The result stage keeps +1.432 ns, and the
  worst path is the base's.

The first ECO 1 run on the 6.25 ns base, with the repair aiming at zero,
read −0.065 ns in its final stage against +0.107 ns on the global routes. A
second stopped in the detailed placement check, with 19 cells outside their
fences, because its setup repair, which also mends hold, padded ADC input
paths that the ECO does not change (log lines in ``tools/README.rst``,
section 5).

5. Hold
=======

The closest hold paths at the fast corner are the ADC inputs, as in 1.1. On
the first 6.25 ns layout, with the 0.03 ns repair margin alone, the flow and
sign-off read them as listed below.

.. table:: Closest hold paths, fast corner, flow and sign-off

   ======================  ==========  ==========  ==========
   Endpoint                Flow        Sign-off    Difference
   ======================  ==========  ==========  ==========
   ``lane_samples[85]``    +0.0401 ns  +0.0346 ns  0.0055 ns
   ``lane_samples[68]``    +0.0409 ns  +0.0342 ns  0.0067 ns
   ``lane_samples[62]``    +0.0412 ns  +0.0344 ns  0.0068 ns
   ``lane_samples[159]``   +0.0488 ns  +0.0441 ns  0.0047 ns
   ``lane_samples[170]``   +0.0492 ns  +0.0447 ns  0.0045 ns
   ======================  ==========  ==========  ==========

In 1.1 the same paths read +0.035 ns in the flow and +0.018 ns at sign-off,
0.017 ns apart. The data inputs' capture registers are now repaired to
0.02 ns over the margin. Sign-off then reads +0.042 ns of hold at the fast
corner in all three revisions, on the link's ``cmd_data`` inputs, and the ADC
inputs keep more. Hold does not depend on the period, and the 140 MHz levels
read the same figure.

6. Clocks, outline and pins
===========================

Each clock port drives one ``sg13g2_buf_16`` root buffer. The timing models
give each clock pin's load and the tree's insertion, listed below. They are
the same at both grades, since both grades time one layout.

.. table:: Clock pins in the base's timing models

   ============  ======  ========  ========  ========================
   Clock         Corner  Load 1.1  Load 1.2  Late insertion, 1.2
   ============  ======  ========  ========  ========================
   ``lane_clk``  slow    0.018 pF  0.020 pF  1.657 ns
   ``lane_clk``  fast    0.021 pF  0.022 pF  0.714 ns
   ``link_clk``  slow    0.098 pF  0.018 pF  1.059 ns
   ``link_clk``  fast    0.103 pF  0.021 pF  0.480 ns
   ============  ======  ========  ========  ========================

The outline, the pins, the pin order and the SRAM placement are unchanged.
``scripts/compare_abstract.py`` finds each revision's abstract equal to its
1.1 abstract in outline, pin shapes and obstructions. No path report showed a
need to move an SRAM. Utilization over the L-shaped core is 46.0% after
detailed placement and 47.5% routed, against the specification's 46%, with
nothing added to hold it.

The global route after the tree ends 16 tracks over the adjusted capacity on
14 gcell edges (15 on 14 in 1.1), at the descriptor's upper-left corner, the
notch's inner corner and one edge in the column gap, and detailed routing ends
with no violation. The pending row carries the new figure.

7. The locked bench at 6.25 ns
==============================

The locked bench passes every run at 7.1428 ns in all three revisions. At
6.25 ns it fails one run in each revision and a second in ECO 1.

- ``test=backpressure`` in every revision (in ECO 1 the patched sweep, which
  expects some whole and some cut frames, gets 0 whole and 15 cut). Its last
  part releases the host 236 to 245 link cycles after segment 0's trigger,
  with segment 1's trigger 1158 lane cycles later, so that frame 0's trailer
  leaves the port around
  segment 1's terminal line. Those constants hold at 7.14 ns. At 6.25 ns the
  lane cycles take 12% less time against the same link cycles, and every
  trailer leaves about 200 lane cycles after the terminal line, so every run
  stops full, as the design must, and the sweep never crosses the line.
- ``test=lane_reset`` in ECO 1. The sweep takes its start from the first run's
  header time and steps 2.5 ns over the frame head. Where the base gets a cut
  after header word 0 ("1 2 1 2 ..."), ECO 1 at 6.25 ns lands before the
  frame's first word ("none 2 none 2 ..."), so no cut after header word 0 is
  seen. Every frame read is well formed. The same bench binaries, run at
  neighboring periods, show that the outcome follows the two clocks' phase
  in each run, not the design, as listed below.

.. table:: Words before the filler in the lane reset sweep, first ten runs

   ==========  ===============================  ===============================
   Period      Base                             ECO 1
   ==========  ===============================  ===============================
   6.24 ns     1 1 1 1 2 2 2 2 2 2, pass        1 1 1 1 2 2 2 2 2 2, pass
   6.25 ns     1 2 1 2 2 1 2 2 2 2, pass        none 2 none 2 2 2 2 2 3 3, fail
   6.26 ns     none none 2 2 1 2 2 2 2 3, pass  1 none 1 2 2 2 2 2 2 3, pass
   7.1428 ns   1 2 1 2 2 1 2 2 2 3, pass        1 2 1 2 2 1 2 2 2 3, pass
   ==========  ===============================  ===============================

.. code-block:: text

   BENCH FAIL 578260 ns lane 92522 link 57826: the release sweep did not cross the terminal line of segment 1
   BENCH FAIL 90570 ns lane 14491 link 9057: the lane reset sweep never cut a frame right after header word 0

The bench is locked and stays as it is, so these runs are pending rows of the
160 MHz levels, together with the coverage and mutant checks, which need every
run to pass and are judged at the 140 MHz levels on the same RTL and bench.
The 160 MHz levels therefore end SIGNOFF OPEN at best.

8. Sign-off runs and release 1.2
================================

The six levels were run whole with ``--record`` on the layouts above, three
at a time on five threads each, each from its own clone of commit
``2680f6e`` with the same build folder, and each level's rows of
``runs/signoff.csv`` were taken from the clone that ran it. A release run
cannot record, since it compares its figures with the record.

.. table:: Sign-off runs of the six levels

   ===================  ===========  =====================================================
   Level                Verdict      Open
   ===================  ===========  =====================================================
   ``acqmem``           PASS         29 passed
   ``acqmem_160``       OPEN         25 passed; bench, coverage, mutants, gatesim pending
   ``acqmem_eco1``      PASS         30 passed
   ``acqmem_eco1_160``  OPEN         26 passed; bench, coverage, mutants, gatesim pending
   ``acqmem_eco2``      PASS         30 passed
   ``acqmem_eco2_160``  OPEN         26 passed; bench, coverage, mutants, gatesim pending
   ===================  ===========  =====================================================

Every open item of the 160 MHz levels is a run of the locked bench named in
section 7, or a check that needs that run to pass. Timing, clocks, crossings,
equivalence, the ECO budgets and goals, power, drop, DRC, LVS and antennas
pass at 160 MHz.

Release 1.2 is commit ``406fe0a``. Its clean ``make signoff``, from a fresh
clone with an empty build folder and an empty environment but for the tool
paths, ran 23 steps in 74 minutes (73 min 33 s), with ``THREADS=8`` and the
two grades of each revision side by side on seven threads each. 20 steps
passed. The three sign-off steps failed, each on its 160 MHz level, which the
release bars, allowing nothing open, fail on the pending runs above. The
figures of all six levels equal those of the recorded runs, and each run's
record check passed.

.. table:: Release run of 1.2

   =======================  ==================================================
   Step                     Result
   =======================  ==================================================
   base GDS and views       passed, 34 view checks
   base sign-off            ``acqmem`` PASS, 30 passed; ``acqmem_160`` FAIL:
                            bench, coverage, mutants, gatesim
   base project checks      scan shift (8 chains, 6,906 flops flushed), reset
                            simulation, reset domains, floorplan: passed
   ECO 1 GDS and views      passed, 34 view checks
   ECO 1 sign-off           ``acqmem_eco1`` PASS, 31 passed;
                            ``acqmem_eco1_160`` FAIL: bench, coverage,
                            mutants, gatesim
   ECO 1 project checks     equivalence exit 0, scan shift (6,912 flops),
                            reset simulation, reset domains, floorplan: passed
   ECO 2 GDS and views      passed, 34 view checks
   ECO 2 sign-off           ``acqmem_eco2`` PASS, 31 passed;
                            ``acqmem_eco2_160`` FAIL: bench, coverage,
                            mutants, gatesim
   ECO 2 project checks     equivalence exit 0, scan shift (6,906 flops),
                            reset simulation, reset domains, floorplan: passed
   =======================  ==================================================

The first attempt at the release run, at commit ``ede0be8``, failed the
base's floorplan check (``adc_data[100] reaches no register``) and was stopped. The global
route's antenna repair had put a diode on that input's net, which the check
took for a second buffer. The check now passes diodes by, and was seen to fail
again on a copy of the DEF with the input's buffer disconnected. The run was
started again from the fixed commit.

Each revision's abstract equals its 1.1 abstract in outline, pin shapes and
obstructions (``scripts/compare_abstract.py``: outline 2367 x 1578 um, 319
pins, 33 obstruction lines).

9. Not checked
==============

- The kit's extra DRC rules were not run on the 1.2 GDS. A release run leaves
  them out above 10,000 cells, as for 1.1, where a separate run found no
  marker.
- No tau of the kit's flip-flop was obtained, so the synchronizers' MTBF at
  160 MHz is not shown (design review, DR-35).
- The ECO benches were not changed for 6.25 ns. ECO 1's patch adapts the
  backpressure sweep to whole and cut frames, and at 6.25 ns that sweep gives
  0 whole and 15 cut frames, for the same reason as the base's.
