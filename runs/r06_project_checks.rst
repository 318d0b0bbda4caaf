.. ============================================================================
.. r06_project_checks.rst
.. The project's own checks, each seen to fail once
.. ============================================================================

=========================================
R06: Project Checks Seen to Fail
=========================================

1. Checks
=========

The sign-off command judges the design. The project's own scripts cover only
what it does not, and each was run once on a deliberately bad input, made in a
scratch copy under ``build/`` and never committed. The runs are listed below
with the message each check gave.

.. table:: Project checks on bad inputs

   ============================  ===========================================  =========================================================
   Check                         Bad input                                    Outcome
   ============================  ===========================================  =========================================================
   ``check_floorplan.py``        a global-route DEF with one cell moved into  exit 1 with four messages, among them "is placed in the
                                 the notch, ring bank 0 turned from N to FS,  notch", "does not face down" and "trig_out is on the right
                                 and ``trig_out`` moved to the right edge     edge, not top"; a missing file also fails
   ``check_floorplan.py``        the global-placement DEF of the first        exit 1, "6 cells in the notch and 14 in the gap", which
                                 ``make check``, before legalization          moved the check to the legalized placement
   ``make equivalence``          the synthesized netlist with one gate        NOT-EQUIVALENT, exit 1, and the make target fails
                                 swapped
   ``make_cases.py --check``     a hand-edited case file                      exit 1, the file differs from the model
   layout stages                 an SDC query that matches nothing, an        each stage stops with an error naming the object; the
                                 unconstrained endpoint, a macro outside the  supply check also caught the scan-out buffers left
                                 die, off the 5 nm grid, overlapping another  without a supply connection, which the stitching step now
                                 or wrongly oriented, an unconnected supply   connects
                                 pin
   ``make model``                a model with a planted fault                 the target fails; 15 planted faults each fail one of the
                                                                              ownership, data, order, re-arm, message or deadlock
                                                                              checks
   ``scan-sim``                  the placed netlist with the scan-data pin    "scan chain 3: FAILED, 891 flops, 3612 of 3612 bits
                                 of one flop of chain 3 tied low              checked, 1806 wrong", exit 2; wrong chain lengths of -4,
                                                                              -1, +1 and +4 flops also fail
   ``reset-sim``                 the placed netlist with the reset pin of     "FAILED, 436 unknown control outputs", exit 2
                                 ``link_up_valid`` tied inactive
   ============================  ===========================================  =========================================================

2. Not demonstrated
===================

The floorplan check's branches for a chain that ends on a synchronizer's first
stage, a chain that mixes clock domains and a signal routed above Metal5 have
not been run on a bad input. The scan check does not check the order of flops
within a chain, only that each chain flushes at its length.
