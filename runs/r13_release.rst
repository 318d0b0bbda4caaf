.. ============================================================================
.. r13_release.rst
.. Release 1.0: the three revisions from one clean build
.. ============================================================================

=========================================
R13: Release 1.0
=========================================

1. Run
======

Release 1.0 is commit ``5b7c258``. ``make signoff THREADS=8``
ran on a fresh clone of it with an empty build folder. It synthesized the base,
ran every layout stage to GDS and wrote the views, ran sign-off with the
release bars and the project's checks, and then did the same for each ECO
revision: the patched source copy, its synthesis, the ECO stage on the base's
routed database, its views, its sign-off run and its checks. The 23 steps took
65 minutes and all passed.

.. code-block:: text

   SIGNOFF PASS acqmem: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS acqmem_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS acqmem_eco2: 31 passed; not applicable: rebuilt, levels, faults
   23 passed, 0 failed

2. Project checks
=================

The project's checks on each revision are listed below.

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

3. Repeatability
================

The base's final DEF equals that of run record R10 byte for byte, and the ECO
stages added, resized and moved the same cells as in R11 (236, 4 and 4) and
R12 (53, 0 and 0), with the same slack in the final stage (+0.363 and +0.629
ns at the slow corner). The figures of each sign-off run lie within 2% of
``runs/signoff.csv``, which the ``record`` check holds.

4. Not covered
==============

The release bars leave out the kit's extra DRC rules at this size. They last
ran on the GDS of the R10 layout, which this run repeats (run record R10,
section 6). Density was not checked. The overflow of one track on two gcell
edges at 8_grt stands in ``signoff/pending``.
