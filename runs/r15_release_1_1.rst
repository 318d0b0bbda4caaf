.. ============================================================================
.. r15_release_1_1.rst
.. Both ECO revisions on the 1.1 base, and release 1.1
.. ============================================================================

=========================================
R15: ECO Revisions on 1.1 and Release 1.1
=========================================

1. ECO 1
========

The ECO stage and the patches are those of release 1.0. The RTL patch was
brought onto the 1.1 RTL, which moved three hunks by one line and changed
nothing else. The segment manager and the scheduler are ungated in 1.1, as in
1.0, so the patch replaces the same logic.

The first run on the 1.1 base added 280 cells, over the budget of 250. The
patch script mended 363 changed endpoints by 54 substitutions and copied the
cones of 12, for 260 gates, with 14 fanout buffers and 6 flops (212 gates and
236 cells in 1.0). The substitutions for the scheduler's ``segment_base`` bits
cost 7 to 19 gates each where 1.0 needed about 8, because synthesis built the
patched counter differently. ECO synthesis at high effort gave 243 gates and
with an area goal 258, still over the budget.

.. code-block:: text

   Error: 11_eco.tcl, 237 eco: 280 cells added or resized and 0 moved, over the budget of 250 and 150

The copied cones keep the structure that synthesis chose for timing, with 58
inverters among the 260 gates. The patch script now hands its gates, as one
block of logic between the layout nets it reads and the nets that re-driven
pins and new registers read, to synthesis with an area goal, and keeps the
result where it has fewer cells. The block mapped to 197 gates.

.. code-block:: text

   gates copied             260
   gates mapped for area    197, used
   cells added                     210
   cells resized                     4
   cells moved                       0

The area mapping is slower: the global routes read -0.646 ns before the ECO
stage's setup repair, which resized 4 cells. The final stage reads +0.348 ns
at the slow corner (+0.363 ns in 1.0). The six new flops joined existing lane
leaves of the scheduler and the manager (4 to 8 loads after joining) and their
chains. The layout is proved equal to the patched RTL (exit 0), and the ECO 1
bench passes.

2. ECO 2
========

The first run on the 1.1 base added 52 cells for the rounding, then read
-0.039 ns of hold on the global routes and put in 132 hold cells, and six of
them failed the region check of the detailed placement.

.. code-block:: text

   eco: worst setup 0.666 ns, hold -0.039 ns on global routes
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The base now repairs hold on placement estimates, because the global routes
time some leaf nets up to 0.38 ns late (run record R14), and the hold that
the ECO stage read was the same error. The stage now judges hold on placement
estimates too, read +0.031 ns, and added no hold cell. ECO 2 adds 52 cells,
which the area mapping could not reduce, moves none and adds no flop. Its
final stage reads +0.742 ns at the slow corner, where the latest path is the
base's divider stage, not the result stage. The layout is proved equal to the
patched RTL (exit 0), and the ECO 2 bench passes.

3. Abstracts
============

``scripts/compare_abstract.py`` compared the base LEF of release 1.1 with that
of release 1.0, from the clean ``make signoff`` build of ``5b7c258``. The
outline (2367 x 1578 um), the 319 pins with their shapes, layers, directions
and uses, and the 33 obstruction lines are equal. Only the antenna figures
of the pins differ, which follow the routing. The pin order table is
unchanged.

.. code-block:: text

   compare_abstract: outline 2367 x 1578 um, 319 pins, 33 obstruction lines
   compare_abstract: PASS

4. Sign-off
===========

Each revision was run through sign-off with ``--record`` on the layouts above,
and each passed. The figures below are from those runs. The workload power of
ECO 1 fell from 55.97 mW in 1.0 to 47.84 mW (14.5% less), and that of ECO 2
from 51.93 to 43.80 mW (15.7% less).

.. table:: Sign-off of release 1.1

   ===========================  ==========  ===========  ===========
   Figure                       acqmem      acqmem_eco1  acqmem_eco2
   ===========================  ==========  ===========  ===========
   verdict                      PASS, 29    PASS, 30     PASS, 30
   power                        43.80 mW    47.84 mW     43.80 mW
   setup, slow                  +0.746 ns   +0.161 ns    +0.735 ns
   hold, fast                   +0.018 ns   +0.018 ns    +0.017 ns
   placed cells                 32,200      32,276       32,252
   ECO cells spent, moved                   214, 0       52, 0
   ===========================  ==========  ===========  ===========

5. Release run
==============

Release 1.1 is commit ``ce7752f``. ``make signoff THREADS=8`` ran on a fresh
clone of it with an empty build folder, as for release 1.0 (run record R13):
the base from synthesis to GDS and views, its sign-off run with the release
bars and the project's checks, and then each ECO revision from its patched
source copy through the ECO stage on the base's routed database to its
sign-off run and checks. The 23 steps took 70 minutes and all passed.

.. code-block:: text

   views: 33 passed, 0 failed
   SIGNOFF PASS acqmem: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS acqmem_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS acqmem_eco2: 31 passed; not applicable: rebuilt, levels, faults
   23 passed, 0 failed

.. table:: Project checks of the release run

   ===========================  ===================  ===================  ===================
   Check                        acqmem               acqmem_eco1          acqmem_eco2
   ===========================  ===================  ===================  ===================
   Views                        33 passed            33 passed            33 passed
   Scan shift                   8 chains, 6,906      8 chains, 6,912      8 chains, 6,906
                                flops flushed        flops flushed        flops flushed
   Four-state reset simulation  passed               passed               passed
   Reset domains                0 R1, 0 R2           0 R1, 0 R2           0 R1, 0 R2
   Floorplan                    passed               passed, SRAMs at     passed, SRAMs at
                                                     the base's places    the base's places
   Equivalence with the RTL     sign-off ``rtl``     exit 0, patched RTL  exit 0, patched RTL
   ===========================  ===================  ===================  ===================

The ECO stages added and resized the same cells as in sections 1 and 2 (210
and 4 for ECO 1, 52 and 0 for ECO 2, none moved), and ECO 1's final stage read
the same +0.348 ns at the slow corner. Each sign-off run's ``record`` check
held its figures within 2% of ``runs/signoff.csv``.

The views of release 1.0 were written again from a fresh clone of
``5b7c258`` (``make views``, ``eco1-views`` and ``eco2-views``), and
``scripts/compare_abstract.py`` compared each revision's LEF with the
release run's. All three pairs have equal outlines (2367 x 1578 um), 319
pins with equal shapes, layers, directions and uses, and 33 equal obstruction
lines; only the pins' antenna figures differ.

.. code-block:: text

   compare_abstract: outline 2367 x 1578 um, 319 pins, 33 obstruction lines
   compare_abstract: PASS                                    (each of the three)

6. Extra DRC rules, and what is not covered
===========================================

The release bars leave out the kit's extra DRC rules at this size, as in 1.0.
They were run on the GDS of each revision from the release run of section 5,
by sign-off's drc check alone (``--only drc``) with ``extra_rules`` on in an
uncommitted copy of each configuration, on four cores each. The main rules and
all six parts of the extra rules found no marker in any of the three layouts
(59, 58 and 60 minutes).

.. code-block:: text

   Number of DRC errors for maximum rule set: 0     (each of the six parts, each revision)
   PASS  drc          3 of 3 items passed, 3554 s   (acqmem; 3491 s eco1, 3575 s eco2)

Density was not checked. It fails without metal fill, which is left to the
chip. The bench is unchanged, so the new mutant survivor of run record R14
stays listed in the README.
