.. ============================================================================
.. r12_eco2.rst
.. ECO 2, rounded fine position, on the base layout
.. ============================================================================

=========================================
R12: ECO 2, Rounded Fine Position
=========================================

1. Change
=========

ECO 2 rounds the fine trigger position to nearest, a half rounding up, and holds
it at 63, in the interpolator's result stage without a new pipeline stage. The
result stage runs the seventh restoring step on the last divider stage's
remainder and divisor, which the base keeps registered (run record R10), adds
the half bit to the quotient and saturates. The patches in ``eco/eco2`` change
``rtl/trigger_interp.sv``, the bench's expected FINE and the reference model.

2. Bench
========

Every run that checks FINE expects the rounded value, and
``test=trigger_align`` fails unless a frame was checked in each boundary class:
an exact half (5 frames), a value that rounds up to 64 and saturates (6) and a
value that rounds to 0 (3). The model's case files place exact boundary pairs
such as 1/128, 127/128 and 65/128. The checks were seen to fail on the base's
truncating RTL (the exact half reads 4 for 5), on rounding without saturation
(0 for 63), on ties rounded down, on rounding up on any remainder (1 for 0), and
on a half bit left set without a crossing. Sign-off's bench, coverage (lines
99.5%, branches 98.8%) and mutants (28 of 30, 18 of 20) checks pass on the
patched copy.

3. Patch and layout
===================

Six endpoints change, the D inputs of ``fine_position``. The patch builds their
new cones from the kept remainder and divisor registers.

.. table:: ECO 2 layout

   ============================  ==========
   Figure                        Value
   ============================  ==========
   Cells added                   53
   of them flops                 0
   Cells resized                 0
   Cells added and resized       53 of 250
   Cells removed                 0
   Cells moved                   0 of 150
   Router violations             0
   ============================  ==========

Before the base kept the stage's registers, the same ECO had to add the 24
flops and the stage's remainder logic behind a path with 1.2 ns of slack. It
came to 173 cells and missed setup by 1.26 ns at the slow corner.

4. Timing
=========

The timing before and after, from the final stage, is listed below.

.. table:: Timing before and after

   ==========================  ========  ========
   Slack (ns)                  Base      ECO 2
   ==========================  ========  ========
   lane_clk setup, slow        +1.261    +0.629
   link_clk setup, slow        +2.698    +2.698
   lane_clk hold, fast         +0.065    +0.063
   link_clk hold, fast         +0.134    +0.134
   ==========================  ========  ========

The worst setup path of ECO 2 at the slow corner runs from the last divider
stage's remainder register through the seventh step, the increment and the
saturation to ``u_trigger.u_interp.fine_position[1]``, which settles design
review DR-09.

5. Equivalence
==============

The project's equivalence check proves the routed ECO 2 netlist equal to the
patched RTL (``make eco2-equivalence``, exit 0, 93 s). The scan shift
simulation, the four-state reset simulation, the reset-domain check and the
floorplan check with the base's SRAM places pass.

6. Sign-off
===========

The whole sign-off run of ``signoff/acqmem_eco2.toml`` on this layout ends with
``SIGNOFF PASS acqmem_eco2: 30 passed`` and is recorded in
``runs/signoff.csv``. Its worst setup path at the slow corner is the result
stage's, +0.318 ns from ``g_divide[3].remainder[1]`` to ``fine_position[1]``,
against +0.629 ns in the flow's own final report. Hold at the fast corner is
+0.045 ns, cells added and resized are 53 and 0, and none was moved.

