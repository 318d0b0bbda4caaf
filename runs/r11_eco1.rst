.. ============================================================================
.. r11_eco1.rst
.. ECO 1, overwrite on overrun, on the base layout
.. ============================================================================

=========================================
R11: ECO 1, Overwrite on Overrun
=========================================

1. Change
=========

ECO 1 replaces the re-arm's stop branch with the overwrite of the next segment
(specification, section 16). When that segment has not been read out, the
manager re-arms it, sets OVERRUN in its descriptor and raises a take-back pulse.
The pulse cuts the scheduler's frame in flight, or makes an unconfirmed frame
that is already whole in the FIFO stale, and advances the scheduler's oldest
segment. The RTL, bench and model changes are the three patches in
``eco/eco1``, which ``make eco1`` applies to a copy of the base sources. Six
flops are new: ``u_segment_manager.take_back``, ``u_segment_manager.overrun``
and the 4-bit stale-frame count ``u_burst_scheduler.stale``.

2. Bench
========

The patched bench keeps its twelve runs. Runs whose base outcome was
STOPPED_FULL now expect overwrites, and the overrun checks of specification
section 16 were added to existing runs. Each new check was seen to fail on a
faulty copy of the patched RTL, as listed below.

.. table:: ECO 1 checks against faulty copies

   ========================================  ==================================================
   Faulty copy                               Check that failed
   ========================================  ==================================================
   base RTL                                  overrun stalls, N = 2 overtake, link reset during
                                             overruns, and STOPPED_FULL with N above 1
   frame never cut                           mixed frame in the N = 2 run ("0 time tag epochs
                                             fit the frame data"), cut count
   OVERRUN never stored                      OVERRUN check and the overrun stalls
   stale count kept at a link reset          link reset during overruns (START_BUSY)
   TRIG_COUNT counting frames sent           trigger replay over the overwritten segments
   take-back select of the cut at 0          take-back swept onto the trailer's write cycle
   ========================================  ==================================================

Sign-off's bench, coverage and mutants checks pass on the patched copy: lines
99.3% and branches 98.6%, mutants 27 of 30 and 18 of 20 in control logic. Two
survivors are in the new code. A take-back while the scheduler waits on a
descriptor read either cuts the frame or drops it as not yet begun, both of
which the interface allows, within a two-cycle window that no port marks. The
abort exit's descriptor-request term cannot be high when the lane side's view of
a link reset falls, because that view lasts at least five lane cycles. The
stale count's width of four bits rests on the FIFO size (at most ten frames of
27 words or more pending). A monitor outside the project saw at most 2 over all
twelve runs. The bench cannot assert on it, since sign-off keeps benches at the
ports.

3. Patch
========

The patch was first made by copying the fan-in cone of every register whose
next-state function changed. ECO 1 changes 374 endpoints, among them the 64
``fifo_wr_data`` registers and the 64 ``seg_full`` flags, behind a few signals
that fan out widely (``line_flush``, the segment-free strobe). The cone copy
came to 1,143 gates, over the budget. Two changes brought it under:

- Synthesis keeps the scheduler whole (run record R10), so its wires keep their
  names in both netlists. A named net whose function changed is driven anew
  from its patched version, and its loads keep their logic.
- For the other endpoints, a base net is replaced by a net of the patched
  netlist where that mends every endpoint behind it. Candidates are found by
  simulation on the patterns where the net is observable, and each is proved
  with a solver before it is kept.

.. code-block:: text

   substitutions            47
   mended by substitution   362
   left to cone copies      12
   gates added              212

4. Layout
=========

The ECO stage runs on the base's routed database (``make eco1-gds``). It
applies the patch, removes the dead gates, puts the new flops on clock leaves
with free slots next to them and into the nearest scan chain, places the new
cells in free sites beside their logic with every base cell locked, splits the
patch nets over the fanout limit, and routes incrementally. The figures are
listed below.

.. table:: ECO 1 layout

   ============================  ==========
   Figure                        Value
   ============================  ==========
   Cells added                   236
   of them flops                 6
   of them fanout buffers        18
   Cells resized                 4
   Cells added and resized       240 of 250
   Cells removed                 104
   Cells moved                   4 of 150
   Router violations             0
   ============================  ==========

.. table:: Timing before and after, from the final stage

   ==========================  ========  ========
   Slack (ns)                  Base      ECO 1
   ==========================  ========  ========
   lane_clk setup, slow        +1.261    +0.363
   link_clk setup, slow        +2.698    +2.698
   lane_clk hold, fast         +0.065    +0.064
   link_clk hold, fast         +0.134    +0.123
   ==========================  ========  ========

The worst path of ECO 1 ends at ``u_line_buffers.reserved_count[3]``, behind the
re-driven line request. Setup stood at -0.367 ns on the global routes, and the
repair of the ECO stage mended it with the four resized cells.

5. Equivalence
==============

The project's equivalence check proves the routed ECO 1 netlist equal to the
patched RTL (``make eco1-equivalence``, exit 0, 98 s). The scan shift
simulation flushes all eight chains, the four-state reset simulation and the
reset-domain check pass, and the floorplan check finds the nine SRAMs where the
base has them.

6. Sign-off
===========

The whole sign-off run of ``signoff/acqmem_eco1.toml`` on this layout ends with
``SIGNOFF PASS acqmem_eco1: 30 passed`` and is recorded in
``runs/signoff.csv``. The ``frozen`` check finds the pins, their order, the
outline and the clock tree of the base unchanged but for the six new flops, and
the goals hold the ECO to its budget.

.. table:: ECO 1 sign-off figures

   ==============================  ===========================================
   Figure                          Value
   ==============================  ===========================================
   Setup, func, slow               +0.195 ns, ``u_burst_scheduler.stale[0]`` to
                                   ``u_line_buffers.reserved_count[3]``
   Hold, func, fast                +0.048 ns
   Cells added and resized         236 and 4 (``eco_cells_spent`` 240)
   Cells moved and removed         4 and 104
   Power                           56.0 mW
   Static IR drop                  0.111 %
   ==============================  ===========================================

