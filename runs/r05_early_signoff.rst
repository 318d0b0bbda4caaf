.. ============================================================================
.. r05_early_signoff.rst
.. Early sign-off of the constraints on the placed design
.. ============================================================================

===================================
R05: Early Sign-off of Constraints
===================================

1. Run
======

The sign-off command's early run (``make early``) reads both SDCs on the
placed and stitched design ``build/flow/4_gpl.def`` of the flow of R02, in
every mode and corner, with ideal clocks and no parasitics. CI repeats it on
every landing. The run that covers review finding DR-10 printed the lines
below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  exceptions   3 of 3 items passed, 41 s
   PASS  constrained  19 of 19 items passed, 41 s
           note: timed by set_max_delay alone, with no port budget: lane_rst_n, link_rst_n
   PASS  sdc          23 of 23 items passed, 42 s
   figures: timed_endpoints=31452 exceptions=10 excepted_endpoints=4256 max_delays_ns=7

2. Findings
===========

The items ``endpoints/func`` and ``output_delay/func`` pass with the eight
chains stitched, so every ``scan_out`` is timed in the functional mode against
its 3.2 ns budget, which closes DR-10. The items for ``shift`` pass with every
port at 10 ns. The two resets are asynchronous inputs, bounded by
``set_max_delay`` only, as the note says. The sdc items hold the periods,
uncertainty, 5% derates, drivers and loads to the specification's limits, and
``unmatched`` shows that no constraint names an object that is missing.

3. Not checked here
===================

An early run does not judge slack, legal placement, clock latencies or what a
port delay counts from. Those come with the clock tree and the whole sign-off
run.
