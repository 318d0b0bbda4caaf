.. ============================================================================
.. r03_placed_timing.rst
.. Placed timing at the slow corner, before and after
.. ============================================================================

===============================
R03: Placed Timing and Lanes
===============================

1. Conditions
=============

Timing is taken at the slow corner (1.08 V, 125 C) with the functional
constraints, scan flops, stitched chains and clock gates, 5% OCV and the
setup uncertainty of 0.21 ns (lane) and 0.30 ns (link). Clocks are ideal, as
no clock tree is built yet. The target before the RTL is frozen is a worst
slack no worse than 5% of the period, -0.36 ns on the lane clock and -0.50 ns
on the link clock, after global placement and after detailed placement.
Global route is read with the parasitics of its guides.

The figures below come from the stage reports ``4_gpl.txt``, ``5_dpl.txt``
and ``6_grt.txt``, and the paths from ``*_paths.txt`` beside them. Before is
run R02.0 (the planned floorplan and flow, 20,177 cells). After is run R02.11
(the flow of run R02, 20,580 cells).

.. table:: Worst slack, slow corner (ns)

   ===========  ===============  ===============  ===============  ===============
   Stage        lane_clk before  lane_clk after   link_clk before  link_clk after
   ===========  ===============  ===============  ===============  ===============
   4_gpl        -0.111           0.966            2.999            2.782
   5_dpl        0.478            0.969            2.776            2.762
   6_grt        -1.590           0.946            1.194            2.746
   ===========  ===============  ===============  ===============  ===============

2. Worst paths before
=====================

At 4_gpl the worst lane path ran from ``u_line_buffers.word_index[1]`` through
the word select of the serializer to ``u_line_buffers.fifo_wr_data[55]``. No
repair followed global placement, so the register drove 0.239 pF at a slew
of 1.2 ns. Detailed placement repaired the design, and the worst path at
5_dpl was the interpolator's restoring divider (from ``g_divide[1].divisor[1]``
to ``g_divide[2].remainder[1]``, about 30 gates), which met with 0.478 ns.

The -1.59 ns at global route, -1.84 ns in the run at LINE_BUFFERS = 4, came
from neither logic depth nor a missing repair alone. The path was a ring read
into its capture register, with the register placed 412 um straight below
its pin, behind two macros.

.. code-block:: text

   5.455  u_ring.g_bank[2].u_sram.u_macro/A_DOUT[15]
   6.960  max_cap10897/X (sg13g2_buf_1)        0.384 pF  slew 2.411
   8.167  rebuffer4806/X (sg13g2_buf_2)
   8.167  u_ring.line_rd_data[143]$_DFF_P_/D   placed at (197, 1002)
  -1.590  slack (VIOLATED)

Bank 2 faces column A's channel at y 1414, and the register stood in the hub
below bank 0, so the net ran about 600 um along the channel to the gap, down
the congested gap and about 600 um back. The placement estimate hid most of
that detour, and no repair ran on the routed wires. The
link clock's worst path was the same pattern on the FIFO's read port.

3. Fixes
========

The capture registers of every SRAM, the gates between their pins and those
registers, and the ties of the macro pins now stand in exclusive fences on
the pin side (run R02), so that the read wire is short. Global placement is
followed by design repair and setup repair, and global route by design and
setup repair on the routed parasitics and an incremental reroute. Every SRAM
input driven from outside gets a buffer at its pin, because the drivers sit
in the hub and repair could not keep the routed inputs within the macros'
0.595 ns slew limit. The intermediate runs showed each of these causes alone.

.. table:: Failing paths of intermediate runs

   ======  =====  ========  ===============================================================
   Run     Stage  Slack     Path and cause
   ======  =====  ========  ===============================================================
   R02.1   6_grt  -2.022    ``line_rd_data[89]`` to a line buffer, an inv_1 driving
                            0.537 pF, no repair after routing
   R02.1   6_grt  -1.922    FIFO ``B_DOUT[16]`` to ``rd_data[48]``, the read mux gate
                            left outside the fence and driving 0.38 pF
   R02.2   5_dpl  -0.823    serializer select to ``fifo_wr_data[42]``, no setup repair
   R02.3   6_grt  -1.363    ``A_WEN`` of bank 4 at 2.54 ns slew, SRAM setup 2.65 ns
   ======  =====  ========  ===============================================================

4. Worst paths after
====================

The worst lane path at every stage is now a ring read into its capture
register, as the plan's read budget expects. At global route it reads as
below, with the register beside its pin.

.. code-block:: text

   5.500  u_ring.g_bank[0].u_sram.u_macro/A_DOUT[58]   clock to output
   5.656  u_ring.line_rd_data[58]$_DFF_P_/D           after one buf_1
   6.602  data required time (setup 0.331)
   0.946  slack (MET)

The early SRAM clock branch of the plan will add about 0.7 ns to this path.
The worst path into an SRAM input at global route, from ``u_fifo.wr_full``
to bank 1, has 1.384 ns of slack, and the early branch will take about
0.7 ns of it. The worst link path runs from the port ``link_up_ready`` to
``u_link_tx.skid_data[12]`` with 2.746 ns.

5. Lane registers
=================

The input and compare registers of each ADC lane are fenced in a strip
26.5 um deep beside the lane's own pins, lanes 0 to 7 along the notch's top
edge and lanes 8 to 15 along its right edge. The floorplan check fails a
lane whose worst bit lies more than 100 um from its pin. The worst-bit
distances, Manhattan from pin to register centre, are listed below.

.. table:: Lane register distance from its pin (um)

   ======  ======  =====  ======  ======  =====
   Lane    Before  After  Lane    Before  After
   ======  ======  =====  ======  ======  =====
   0       397     56     8       56      46
   1       385     40     9       90      45
   2       198     38     10      97      39
   3       178     40     11      124     46
   4       80      52     12      129     42
   5       67      54     13      136     44
   6       136     40     14      171     39
   7       218     42     15      294     54
   ======  ======  =====  ======  ======  =====

6. Not done or not checked
==========================

Hold was not judged, since the clocks are ideal and the SRAM inputs meet hold
through the clock tree's early branch. The repair steps still add a few delay
cells on hold paths, mostly into SRAM inputs (10 at placement, 32 at global
route), which the tree will make needless. Only the slow corner was run, and
no parasitics were extracted. The placed netlist of R02.11 was proved equal
to the RTL, and the early sign-off run on its placed DEF passed (lock, sdc,
constrained, exceptions).
