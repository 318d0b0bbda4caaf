.. ============================================================================
.. r10_base_closure.rst
.. Closure of the base revision before the ECOs
.. ============================================================================

=========================================
R10: Closure of the Base Revision
=========================================

1. Notch pins, SRAM output load and lane skew
=============================================

The notch pins now start 0.21 um inside their edge (run record R07), and the
router ends with no violation. The inset had exposed two faults, which were
traced to their causes on this netlist.

Repair cells on the FIFO's SRAM pins were legalized 246 um away. Each repair
step put its new cells on the pin, in the gap between the SRAM and its capture
fence, and a cell that is no member of the fence was pushed to the first free
row beyond both macros. The old rule let a cell join a fence only where it
already stood. Now every free cell on an SRAM signal pin joins the exclusive
fence that faces the pin, at the point nearest to it. After the change all 254
tie cells of the FIFO's upper half stood in the channel, and neither 8_grt nor
the final report has an electrical miss.

The lane skew rose because each SRAM clock branch hung on a trunk net of the
tree with up to 900 um of branch wire. In the inset run one lane trunk carried
1204 um for the branches of ring banks 1 and 2, and every register below it
arrived last (1.82 to 1.88 ns). A second buffer beside the feeding tree buffer
now drives each branch wire and moves with the branch in each round.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
     slow late   insertion min 1.531 mean 1.615 max 1.746 ns, skew 0.215 ns
     fast early  insertion min 0.607 mean 0.640 max 0.691 ns, skew 0.084 ns

2. Global-route overflow
========================

6_grt now ends with no overflow, and 8_grt with one track over the adjusted
capacity on two gcell edges. Detailed routing ends with no violation. The
causes found and fixed are listed below.

- The tree builder's double-spacing rule sat on the port nets, and
  ``insert_buffer`` handed it on to the 22 SRAM clock branches. The lane_clk
  stub, whose pin stands in the three-track gcell row over the notch's top
  edge, ran along that row into the corner column. Port and SRAM branch nets
  are now on the plain rule.
- The setup repair of 7_cts ran on paths that all met, removed 860 buffers and
  inserted 783. The new ones could not enter the exclusive channel fences, so
  the scan enable and read data buffering of the channel registers moved to the
  hub, and about 120 more wires climbed the column gap. The repair now keeps
  the buffers of placement.
- About 100 cells stood inside the ring capture fences without serving them,
  and their nets crossed the gap twice. A cell now joins a fence only if it
  shares a net with a member or an SRAM.
- About 308 nets turn round the descriptor's upper-left corner. A 30% density
  cap beside the descriptor spreads the logic there.

The two remaining edges are the descriptor's upper-left corner (17 tracks, 18
used) and the column at x = 849.6 um right of the notch's inner corner, where a
TopMetal1 strap's via stack leaves 11 tracks. Both lie in bands that are full at
6_grt, and the clock trees add 20 to 26 nets across each. Three further
attempts were judged at 8_grt and withdrawn: removing the rail via stacks under
the straps at both corners (1 and 5 edges over), narrower via stacks everywhere
(0 and 4), and the first with a 30% density cap at the notch corner (0 and 4).
Each freed tracks at one corner and moved the overflow to the next. The item
stands in ``signoff/pending``.

.. table:: Global-route overflow, tracks over the adjusted capacity

   ===================================  =====  =====
   Run                                  6_grt  8_grt
   ===================================  =====  =====
   R09                                  5      22
   inset, fence joining, branch feeds   0      8
   new netlist (section 3)              0      30
   plain rule on ports and branches     0      22
   placement's buffers kept (R10)       0      2
   ===================================  =====  =====

3. Equivalence of the segment manager
=====================================

With the ``[[retimed]]`` entry removed, sign-off's RTL comparison failed on 82
registers: ``u_trigger.history_cross[0]`` to ``[31]`` and the 50 registers of
the segment manager that read them. Synthesis had merged none of them. Its
register record lists all 6,879 as kept. Synthesis named the bits of the
unpacked array ``history_cross`` by element, while the comparison counts over
the whole array with element 0 in bit 31, so it paired element k with element
31 - k. Synthesis now reads the RTL with ``-arrays registers`` and names the
bits as the comparison does. Cells, area and the layout estimate are unchanged
(20,683 cells, 0.14 ns spare), and sign-off proves all 6,879 registers one by
one with no ``[[retimed]]`` entry.

The ECO stage showed that synthesis also folded two provisions of the
specification (section 16) away. The frame-cut input of the scheduler is tied
low, so the cut logic was constant-folded, and ECO 1 then had to replace the
cones of 374 endpoints (about 1,270 gates). The remainder and divisor of the
last divider stage had no reader and were removed, so ECO 2 had to add 24
flops and the stage's remainder logic behind a path with 1.2 ns of slack, and
its layout missed setup by 1.26 ns. Synthesis now keeps the scheduler whole and
the 24 registers. ECO 2 then adds 53 gates and no flop.

.. table:: Synthesis before and after

   =============================  ===========  ===========
   Figure                         R09          R10
   =============================  ===========  ===========
   Cells                          20,683       20,857
   Registers                      6,879        6,906
   Spare time, layout estimate    0.14 ns      0.13 ns
   Registers proved by sign-off   (retimed)    6,906 of 6,906
   =============================  ===========  ===========

4. ECO headroom
===============

The floorplan check now measures the density in a window over each ECO region
and counts the clock leaves with free slots there. A window spans the 5th to
95th percentile of the unit's cells, at least 60 um a side. The final layout
gives the figures below.

.. table:: ECO headroom on the final layout

   ===========================  =======  ======  ==================  ===========
   Region                       Density  Leaves  Leaves of <= 6      Free slots
   ===========================  =======  ======  ==================  ===========
   segment manager              40.3 %   214     214                 711
   burst scheduler              45.7 %   58      58                  186
   interpolator result stage    49.7 %   32      32                  89
   ===========================  =======  ======  ==================  ===========

All three stay under the ceiling of 50%. The result stage's window has the
least room, 223 um2, because its eleven registers stand beside the lane strips
of lanes 8 to 15, and ECO 2's layout (53 cells) still passes the check.

5. Worst paths
==============

The worst path of each mode and corner from the sign-off reports is listed
below (``scripts/worst_paths.py`` on the run of section 7).

.. table:: Worst setup and hold paths

   =====  ======  =====  =======  ===========================================  ======================================================
   Mode   Corner  Check  Slack    Start                                        End
   =====  ======  =====  =======  ===========================================  ======================================================
   func   slow    setup  +1.248   ``u_trigger.u_interp.g_divide[2].remainder``  ``u_trigger.u_interp.g_divide[3].remainder[9]``
   func   slow    hold   +0.211   ``adc_data[99]``                             ``u_lane_input.lane_samples[99]``
   func   typ     setup  +2.665   ``scan_in[1]``                               ``u_line_buffers.g_buffer[7].line[273]``
   func   typ     hold   +0.114   ``adc_data[99]``                             ``u_lane_input.lane_samples[99]``
   func   fast    setup  +3.083   ``scan_in[1]``                               ``u_line_buffers.g_buffer[7].line[273]``
   func   fast    hold   +0.048   ``adc_data[99]``                             ``u_lane_input.lane_samples[99]``
   shift  slow    setup  +1.564   ``lane_rst_n``                               ``u_trigger.u_interp.g_divide[1].previous_remainder[11]``
   shift  slow    hold   +0.211   ``adc_data[99]``                             ``u_lane_input.lane_samples[99]``
   shift  fast    setup  +4.829   ``lane_rst_n``                               ``u_trigger.u_interp.g_divide[1].previous_remainder[11]``
   shift  fast    hold   +0.048   ``adc_data[99]``                             ``u_lane_input.lane_samples[99]``
   =====  ======  =====  =======  ===========================================  ======================================================

At the slow corner the divider's two restoring steps of the third stage limit
the lane clock, now that its remainder is kept. The hold of every corner is set
by the ADC inputs: the lane capture register stands beside its pin, so the
data arrives after the input budget's minimum delay with little wire, while
the lane tree's insertion (0.64 ns at the fast corner) delays the capture
clock. At the fast and typical corners, the setup limit of the functional mode
is the scan input's path into a line-buffer register, which the case analysis
of ``scan_en`` does not remove. In the shift mode the limit is the reset's
``set_max_delay`` into the divider, whose budget the shift constraints keep.

6. Extra DRC rules
==================

Sign-off leaves the kit's extra rules out above 10,000 cells. They were run
twice with sign-off's drc and ``extra_rules`` on, first with density on the
GDS of the R09 layout (862 rules, 50 minutes on three cores), then on the GDS
of this record's layout (63 minutes on three cores, beside other runs). The
main and extra rules found no marker in either.

.. code-block:: text

   Number of DRC errors for maximum rule set: 0     (each of the six parts)
   PASS  drc          3 of 3 items passed, 3769 s

Density failed on every metal and on Activ in the first run, as the block
carries no metal fill.

.. code-block:: text

   Activ      Density % = 25.50%  [Min = 35.00%,  Max = 55.00%]
   Metal1     Density % = 21.07%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 12.33%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  4.87%  [Min = 25.00%,  Max = 70.00%]

The sign-off configuration leaves the extra rules out again, as the release
bars do at this size.

7. Sign-off
===========

The whole sign-off run on the layout of this record passed every check but
``record``, whose figures moved with the changes above. The figures are
listed below against R09.

.. table:: Sign-off figures

   ============================  ==============  ==============
   Figure                        R09             R10
   ============================  ==============  ==============
   Setup, func, slow             +1.165 ns       +1.248 ns
   Hold, func, fast              +0.017 ns       +0.048 ns
   Router violations (flow)      194             0
   Lane clock skew, slow         0.357 ns        0.218 ns
   Port skew                     0.178 ns        0.086 ns
   Placed cells                  35,387          35,580
   Wire length                   3.398 m         3.469 m
   Power                         51.1 mW         51.9 mW
   Static IR drop                0.078 %         0.111 %
   Coverage, lines / branches    99.2 / 98.3 %   99.5 / 98.8 %
   ============================  ==============  ==============

8. Not checked
==============

Density was run once, on the R09 layout, and fails for want of metal fill,
which is left to the chip. The overflow of section 2 is open.
