.. ============================================================================
.. r23_eco_provisions.rst
.. ECO provisions in both bases, and their release run
.. ============================================================================

===================================================================
R23: ECO Provisions in Both Bases, and Their Release Run
===================================================================

The layouts of run record R22 left ECO 1 open on both parts: the 8k part's
patched scheduler paths missed 6.25 ns by 0.352 ns at sign-off, and the 16k
part's ECO stage spent 279 cells against 250. Both bases were laid out again
with the provisions of design specification section 16, and the 8k base's
global-route overflow and hold cells were taken up in the same pass. The
release run of commit ``a7aa16f`` then rebuilt all nine levels from a clean
clone. The runs are named below and listed in ``runs/runs.csv``.

.. table:: Runs of this record

   =======  ======================================================  ================
   Run      What it is                                              Sources
   =======  ======================================================  ================
   R23.a    clear decoder kept whole, scheduler fence, new gates    ``da27734``
            of an ECO placed before their nets are chosen
   R23.b    SRAM clock branches from up to 1,400 um                 ``2c97eee``
   R23.c    routability-driven placement                            ``ecbf57d``
   R23.d    metal-only ECO with given-up spares kept out            ``8af42b4``
   R23.e    metal-only ECO swapping the used spare nearest a        work tree
            violation
   R23.f    spare clusters 60 um clear of the lane strips           ``8f74f3e``
   R23.g    R23.f with an ECO repair margin of 0.5 ns               work tree
   R23.h    R23.f with the scheduler fence filled to 30%            work tree
   R23.i    R23.f with a placement density of 42%                   work tree
   R23.j    the release run                                         ``a7aa16f``
   =======  ======================================================  ================

Every run used 8 threads for the layout flow and 4 for the ECO stages, but
R23.a's 16k base, which used 6, and each stage repeats exactly at those
counts: the release run's 8k levels equal those of R23.f, and its 16k levels
those of R23.c, stage for stage. R23.a to R23.i were judged by the flow's
final stage and, where a figure is given, by sign-off's timing checks alone
(``--only timing``).

1. ECO 1: the clear decoder and the scheduler
=============================================

On the 16k base of R22 the cone comparison had left 12 of the 64 ``seg_full``
bits to copies of their cones, because synthesis had folded the free strobe
into each flag's next-state logic in several forms. The clear is now decoded
in a unit of its own (``slot_decoder``, ``bcd1762``), which synthesis keeps
whole (``c261b55``). ECO 1's RTL patch feeds the take-back into the decoder's
enable. The cone comparison first re-drives every net of the same name whose
function changed, and so rebuilt each of the decoder's 64 outputs with 1 to 12
gates (285 gates in all). With those outputs left to the substitution
(``0529509``), one OR gate at the enable mends them all:

.. code-block:: text

   16k ECO 1            R22       R23.a, outputs re-driven   R23.a
   gates mapped         243       285                        186
   left to cone copies  24        12                         12 (the six new registers)

On the 8k base the patched paths of R22 began at ``pending`` and ``stale``,
which stood 350 um above the scheduler's state registers, and one new gate
read a leaf of a buffered base net 870 um away at the line buffers' centre, so
the path to ``state[0]`` ran there and back. The ECO stage had placed each new
gate with its first candidate net connected, which pulled it towards that net,
and then chose the candidate nearest to it. A new gate is now placed without
its candidate pins before the choice (``da27734``). The scheduler's registers
stand in an inclusive fence round their median place of the first placement,
filled to 40% by their area and pushed clear of other fences, blockages and
macro halos (``a671ce6``).

The new netlist moved the result-stage cluster 49 um from the notch, and its
fence reached over the strips of lanes 10 to 12. Detailed placement then
stopped 50 sites short (``DPL-0036``), also without the scheduler fence, and
passed with the result-stage fence alone taken out. The fence is now cut back
where it overlaps another fence or a full blockage (``bc9dfd3``).

In R23.a ECO 1 spent 193 cells on the 8k base and 198 on the 16k base. The 8k
part's ECO 1 at 6.25 ns read -0.057 ns at sign-off on ``pending[1]`` to
``data_count[10]``, and the 16k part's passed.

2. The SRAM clock branches
==========================

The 8k base of R23.a had 353 hold and delay cells, 157 of them at SRAM inputs,
and a lane-tree skew of 0.37 ns. The SRAM branch rounds had moved eight
branches and left ring banks 0 to 2 and FIFO half 0 with leads of 0.33 to 0.58
ns against 0.85 ns: on the new tree no trunk within the branch reach of 900 um
arrived early enough. With a reach of 1,400 um (``2c97eee``) the leads came to
0.82 to 1.05 ns:

.. table:: 8k base before and after the branch reach

   ==========================  ==============  ==============
   Figure                      R23.a           R23.b
   ==========================  ==============  ==============
   Hold and delay cells        353             281
   of them at SRAM inputs      157             87
   Lane setup, final stage     +0.436 ns       +0.488 ns
   8_grt overflow              6 on 5 edges    5 on 5 edges
   ECO 1 at 6.25 ns, sign-off  -0.057 ns       passes
   ==========================  ==============  ==============

3. Overflow, hold cells and ECO 2
=================================

Before the RTL repairs the 8k base ended its global route 3 tracks over on 2
gcell edges with 278 hold and delay cells. R23.b ended 5 over on 5 edges,
above the notch's inner corner, in the hub band and beside the descriptor.
Routability-driven placement (R23.c, ``ecbf57d``) spreads the cells where the
router overflows and ended 2 over on 1 edge with 278 cells, for 0.08 ns of
final setup (+0.412 ns). Both ECO 1 levels passed sign-off's timing on that
base: +0.273 ns at 6.25 ns on the 8k part and +0.427 ns at 7.1428 ns on the
16k part. But ECO 2's metal-only route on the 8k base ended with three Metal1
violations and an unrouted net. The result-stage cluster stood 12 um from the
strips of lanes 10 to 12, and the violations sat at the same two pins of the
cluster's second row in every round of the stage's repair. The first of them
in each round, from the stage's violation reports:

.. code-block:: text

   fix0  net:spare_rs_tiehi6 net:u_trigger.u_interp.g_divide\[3\].remainder\[6\]  (897.795, 349.755) Metal1
   fix1  net:VSS net:spare_rs_tiehi6                                            (897.795, 350.595) Metal1
   fix2  net:VSS net:eco2_net_71                                                (897.795, 350.220) Metal1
   Error: 11_eco_metal.tcl, 371 eco: 1 nets left without wire and 3 router violations

Two changes of the metal-only stage were tried on that base. Keeping a spare
that was given up out of later rounds (R23.d, ``8af42b4``) left two
violations. Giving up the used spare nearest to a violation whatever its nets
(R23.e) left one unrouted net and two violations, and was set aside. Spare
clusters now keep 60 um clear of the lane strips, which the ADC nets cross
(R23.f, ``8f74f3e``). The result-stage cluster moved 60 um to the right, and
ECO 2 routed clean with one swap. The overflow rose again to 6 tracks on 5
edges, and the hold cells fell to 248.

.. table:: 8k base and ECO 2 of each attempt

   ========================================  ============  ==========  ==========  ==================
   Run                                       Overflow      Hold cells  Lane setup  ECO 2 route
   ========================================  ============  ==========  ==========  ==================
   R23.b, timing-driven placement alone      5 on 5        281         +0.488 ns   not run
   R23.c, routability-driven placement       2 on 1        278         +0.412 ns   3 violations, 1 net
   R23.f, clusters clear of the lane strips  6 on 5        248         +0.378 ns   clean
   R23.h, R23.f, scheduler fence at 30%      5 on 4        437         +0.552 ns   not run
   R23.i, R23.f, placement density 42%       stopped       stopped     stopped     not run
   ========================================  ============  ==========  ==========  ==================

R23.h filled the scheduler fence to 30% instead of 40%, since one overflowed
edge of R23.f lies on the fence's top edge. It ended 5 over on 4 edges and
took 437 hold and delay cells. R23.i placed at 42% density to spread the hub
band, and stopped in the first placement, where the result-stage cluster found
no room within 200 um of its registers' centre. Both were set aside. Of the 6
tracks of R23.f, 3 on 2 edges lie in the notch's inner corner, where the lane
clock, the lane reset and the sample nets of lanes 8 to 15 turn into the hub
band, and that corner was over in each of R23.a to R23.f. The overflow stays
listed in ``signoff/pending`` with this figure. Detailed routing ends with no
violation.

4. The 16k part
===============

With the lane clearance, the 16k base's grid clusters moved (its result-stage
cluster stands 150 um from the strips), and its ECO 1 then read +0.178 ns in
the flow and -0.051 ns at sign-off at 7.1428 ns, on ``pending[2]`` to
``filled_count[3]``. Two base drivers on that path, an ``inv_2`` and an
``and2_2`` on nets of 130 and 160 fF, were left as they were by the stage's
repair on global routes, which ended with +0.311 ns on them or better. A
repair margin of 0.5 ns (R23.g) gained 0.04 ns in the flow and was set aside.
The 16k part keeps its pool where it stands without the clearance
(``b6c7287``), as laid out in R23.c, where ECO 1 reads +0.427 ns at sign-off.

5. The release run
==================

The release run is the clean clone of ``a7aa16f`` beside the project, with
``build/`` on an empty folder and an empty environment but for the tool paths,
running ``make signoff THREADS=8 SIGNOFF_THREADS=4``. A first start of it at
``8a6d2bf``, with each revision's rules on three cores, ran out of the
machine's 47 GB while six rules runs and three sign-off runs went side by
side, and a sign-off run was stopped. ``make rules`` now runs each revision's
rules on one core (``a7aa16f``), and the run was started again from an empty
folder. A swap file of 16 GB was added to the machine 30 minutes into that
run, which used up to 10 GB of it. The verdicts are below, without their lists
of checks that do not apply.

Every level's sign-off run failed on ``record``, and the 8k part's ECO 2 also
on setup:

.. code-block:: text

   SIGNOFF FAIL acqmem (not signed off): 30 passed; failed: record
   SIGNOFF FAIL acqmem_160 (not signed off): 30 passed; failed: record
   SIGNOFF FAIL acqmem_eco1 (not signed off): 31 passed; failed: record
   SIGNOFF FAIL acqmem_eco1_160 (not signed off): 31 passed; failed: record
   SIGNOFF FAIL acqmem_eco2 (not signed off): 29 passed; failed: slack, record
   SIGNOFF FAIL acqmem_eco2_160 (not signed off): 29 passed; failed: slack, record
   SIGNOFF FAIL acqmem_16k (not signed off): 29 passed; failed: record
   SIGNOFF FAIL acqmem_16k_eco1 (not signed off): 31 passed; failed: record
   SIGNOFF FAIL acqmem_16k_eco2 (not signed off): 30 passed; failed: record

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for acqmem: run once with --record, and commit it

The rows of R22 were taken out of ``runs/signoff.csv`` before the run
(``8a6d2bf``), because they hold the figures of the R22 layouts, and no
``--record`` run of the new layouts was made ahead of the release run.

The ECO levels' figures at sign-off are below, with the base's at each grade.

.. table:: Sign-off figures of the release run

   ====================  ==========  ==========  ==========  ==========  ==========
   Level                 Lane setup  Hold, fast  ECO cells   Power       Checks
   ====================  ==========  ==========  ==========  ==========  ==========
   acqmem                +1.219 ns   +0.042 ns               44.4 mW     30 of 31
   acqmem_160            +0.326 ns   +0.042 ns               48.7 mW     30 of 31
   acqmem_eco1           +1.095 ns   +0.042 ns   199 / 12    48.4 mW     31 of 32
   acqmem_eco1_160       +0.202 ns   +0.042 ns   199 / 12    53.6 mW     31 of 32
   acqmem_eco2           -0.220 ns   +0.035 ns   0 / 0       44.4 mW     29 of 31
   acqmem_eco2_160       -1.113 ns   +0.035 ns   0 / 0       48.7 mW     29 of 31
   acqmem_16k            +0.428 ns   +0.047 ns               52.5 mW     29 of 30
   acqmem_16k_eco1       +0.427 ns   +0.048 ns   208 / 6     58.5 mW     31 of 32
   acqmem_16k_eco2       +0.428 ns   +0.047 ns   0 / 0       52.5 mW     30 of 31
   ====================  ==========  ==========  ==========  ==========  ==========

ECO 1's worst path at 6.25 ns is its patched scheduler path, ``pending[5]`` to
``desc_rd_addr[5]``. On the 16k part its 387 changed endpoints keep +0.458 ns
of setup at sign-off, against +0.634 ns at the final stage.

The 8k part's ECO 2 misses 7.1428 ns by 0.220 ns and 6.25 ns by 1.113 ns, from
the divider's last stage (``g_divide[3].remainder[1]``) to
``fine_position[5]``. Its final stage had read -0.736 ns at 6.25 ns. The 8k
result-stage cluster holds three ``or2`` and two ``and2``, so the cone takes
two gates from the grid cluster c03, about 150 um from the result-stage
cluster, and after one swap for pin access an ``or2`` of the grid cluster c05,
about 270 um away:

.. code-block:: text

   2.490 ^ u_trigger.u_interp.g_divide[3].remainder[1]$_DFF_PP0_/Q  (0.128 pF)
   3.354 v spare_c03_g11/X (sg13g2_or2_1)
   5.848 ^ spare_c03_g10/X (sg13g2_and2_1)
   7.905 ^ spare_c05_g11/X (sg13g2_or2_1)
   -0.736 slack (VIOLATED)                       final stage, 6.25 ns

On the R22 base ECO 2 took six spares of a grid cluster too, and kept +0.416
ns at 6.25 ns. The 16k part's cluster was sized from its own mapping for this
reason (design specification, section 20.8), and the 8k cluster needs the same
before its base is accepted. The ECO 2 stage's trial on each candidate base
(design specification, section 19.8) was judged by its route alone in R23.f,
not by its timing.

The 8k part's MTBF step passed at all six levels, at the slow corner:

.. code-block:: text

   acqmem           140 MHz  block MTBF 3.689e+11 years at the slow corner, >= 1000 years: met
   acqmem_160       160 MHz  block MTBF 6.819e+07 years at the slow corner, >= 1000 years: met
   acqmem_eco1_160  160 MHz  block MTBF 6.840e+07 years at the slow corner, >= 1000 years: met

The 16k part's MTBF and the kit's extra and density rules on the six
revisions' GDS (``make rules``, one core a run) had not ended when this record
was written, three hours into the run, and their results are not part of it.
The 16k part's patched endpoints are met at all three corners in both ECO
revisions, and the pool and layer comparisons of both parts passed, and
failed on their faulty copies as they must:

.. code-block:: text

   check_pool: EQUAL pool, placement, tied inputs and tie loads
   compare_gds_layers: DIFFERENT on Activ                (faulty copy)

The rules of a trial, run with three cores on the GDS of R23.b's base, passed
every main and extra rule and failed only the density rules:

.. code-block:: text

   FAIL  drc          3 of 17 items passed, 3600 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1183.50, 789.00) in acqmem
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1183.50, 789.00) in acqmem
   Activ      Density % = 25.52%  [Min = 35.00%,  Max = 55.00%]
   Metal2     Density % = 12.55%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  4.87%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The failing items are the global and window density rules of Activ, Metal1 to
Metal5, TopMetal1 and TopMetal2 (AFil.g, AFil.g2, M1.j to M5.j, M1Fil.h to
M5Fil.h, TM1.c and TM2.c). The block carries no fill, and the layer plan of
the specification leaves TopMetal2 to the chip, so the density rules stand in
``signoff/pending`` against the chip's fill.


6. Not checked
==============

* No ``--record`` run of the new layouts was made, so ``runs/signoff.csv``
  holds no rows for them and every level's ``record`` check failed in the
  release run. A release needs those runs, a commit of the file, and a
  release run of that commit.
* The density rules of the kit failed on the GDS of R23.b's base, since the
  block carries no fill and leaves TopMetal2 to the chip, and were not seen
  to end on the release run's GDS. They stand in ``signoff/pending`` for the
  chip's fill.
* The extra DRC rules were seen to pass on the GDS of R23.b's base only.
* The 16k part's MTBF and the rules had not ended in the release run when
  this record was written.
* ``make signoff``'s new steps, ``make rules`` and ``make mtbf`` at the end
  of each part, ran for the first time in the release run.
* The trials R23.a to R23.i were judged by the final stage's timing and
  sign-off's timing checks alone, not by whole sign-off runs.
* The 8k ECO 2 of R23.f was judged by its route alone before the release run.
  Its final stage's -0.736 ns at 6.25 ns was first read in the release run.
