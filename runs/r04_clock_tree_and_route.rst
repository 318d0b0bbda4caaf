.. ============================================================================
.. r04_clock_tree_and_route.rst
.. Clock trees, detailed route and GDS, before and after
.. ============================================================================

====================================
R04: Clock Trees, Route and GDS
====================================

1. Flow
=======

The layout is taken from the global route of run R02.11 (20,580 cells,
slow-corner slack +0.946 ns on the lane clock and +2.746 ns on the link clock
with ideal clocks) to a routed database and a GDS. Four stages follow global
route, and a KLayout script streams the GDS. From the clock tree on, every
stage reads the slow and the fast corner (``CORNERS``) and reads the
constraints again against the built tree, once parasitics of the current
wires exist. The stages and their run times on 8 threads are listed below.

.. table:: Stages after global route

   ==============  ==========================================================  ========
   Stage           Work                                                        Time
   ==============  ==========================================================  ========
   ``7_cts``       reset nets rebuffered, port buffers, clock trees, early     36 s
                   SRAM branches, repair at both corners
   ``8_grt``       global route with the trees, repair on routed wires,        18 s
                   port buffers, antenna diodes, guides
   ``9_route``     fill cells, detailed route on Metal1 to Metal5, antennas    23 s
   ``10_final``    ``final.odb``, ``final.def``, ``final.v``, extraction,      7 s
                   reports at both corners
   GDS             ``flow/gds_merge.py``, DEF with the kit's cell and SRAM     9 s
                   layouts
   ==============  ==========================================================  ========

They run as ``make gds RESULTS=DIR`` (or ``cts``, ``route``, ``final``). A
whole run from the netlist to the GDS takes about 2 minutes. Each stage
writes its database and DEF, and ``*_clocks.txt`` and ``*_timing.txt``
beside its log.

2. Clock trees
==============

The tree builder runs with leaves of at most six sinks and a
``sg13g2_buf_16`` root buffer at each clock port. The SRAM clock pins are
taken off their nets before the trees are built. Afterwards each gets a
``sg13g2_buf_8`` of its own in the capture fence in front of the pin, fed
from the strong (``buf_8`` or ``buf_16``) ungated tree net that brings the
pin closest to 0.7 ns ahead of the mean register arrival at the slow corner.
A few rounds correct the estimate of the branch delay. The FIFO's port B is
hung on the link tree in the same way. ``flow/clock_report.tcl`` measures the
result from the timer's clock arrivals (late at the slow corner, early at the
fast corner, both with OCV). It fails on a clock without a tree, a leaf over
six loads, a tree net over eight, an unclocked SRAM pin and a ``scan_en``
without buffers. Run on the global-route database, which has no tree, it
failed as it should (28 faults, for example ``link_clk: the port net drives
526 sinks directly, without a tree``).

2.1 Fences and leaf buffers
---------------------------

In the first tree (R04.0) the capture registers in column A's channel were
clocked 1 ns late, at a slew of 0.92 ns. The tree builder keeps its buffers
out of every region, so the leaf buffers of the fenced registers stood below
bank 0 and at the die's left edge, and their wires ran round the macros.

.. code-block:: text

   2.639 0.916 u_ring.line_rd_data[160]$_DFF_P_/CLK at (443.0, 1391.0)
               driver clkbuf_leaf_152_lane_clk sg13g2_buf_16 at (13.9, 1005.5), 7 loads

Moving each far leaf buffer to its sinks afterwards (R04.1) mended the slew
(0.108 ns) but left 0.4 to 0.6 ns of skew, since the tree above had been
balanced for the wrong places. The fences are now taken off for the tree
build and put back with the same cells after it (R04.2). The leaf buffers then
stand in the channels, and the tree builder reports 85 ps of skew on the lane
clock. Repair and the SRAM branches raise it to about 0.25 ns.

.. code-block:: text

   [INFO CTS-0901]  Latency 1512.0 - 1596.9 ps, skew 84.9 ps, largest slew at a register 101.5 ps
   [INFO CTS-0901]  Latency 975.8 - 994.0 ps, skew 18.2 ps, largest slew at a register 48.5 ps

2.2 Early SRAM branches
-----------------------

With a reach of 500 um the FIFO SRAMs found no early enough net near them,
and half 0 was clocked 0.14 ns after the register mean (R04.3). At 900 um
the search took a ``sg13g2_buf_1`` leaf net, whose long new wire slowed its
own 63 registers by 1 ns (skew 1.2 ns, R04.4). Only strong tree buffers feed
a branch now. The leads at the slow corner are 0.43 to 0.83 ns on the lane
clock and 0.64 ns on the link clock, as listed below.

.. code-block:: text

   clock lane_clk: 6236 registers, port drives sg13g2_buf_16
     slow late   insertion min 1.506 mean 1.608 max 1.752 ns, skew 0.246 ns
     fast early  insertion min 0.594 mean 0.631 max 0.699 ns, skew 0.104 ns
     worst register clock slew 0.115 ns at u_packer.g_half[0].half_data[111]$_DFFE_PP_/CLK
     macro u_desc.u_macro                        A_CLK lead slow 0.825 fast 0.319 ns
     macro u_fifo.g_half\[0\].u_sram.u_macro     A_CLK lead slow 0.434 fast 0.164 ns
     macro u_ring.g_bank\[0\].u_sram.u_macro     A_CLK lead slow 0.734 fast 0.290 ns
     leaf nets 1094, widest 6 loads, loads:nets 1:9 2:1 3:14 4:60 5:108 6:902
   clock link_clk: 524 registers, port drives sg13g2_buf_16
     slow late   insertion min 1.221 mean 1.241 max 1.255 ns, skew 0.035 ns
     fast early  insertion min 0.470 mean 0.477 max 0.486 ns, skew 0.015 ns
     macro u_fifo.g_half\[0\].u_sram.u_macro     B_CLK lead slow 0.639 fast 0.212 ns
   scan_en: 1769 buffers and inverters, widest net 8 loads

The lines are from ``final_clocks.txt``, on extracted parasitics.

3. Repair and hold
==================

Setup and hold are repaired after the tree (placement estimates) and after
global route (routed estimates). The SRAMs' hold need is met by the early
branches, with a 0.1 ns margin set as a pin uncertainty on the macro clock
pins for the repair alone. Without a global hold margin one scan input ended
at -0.002 ns at the fast corner after extraction (R04.3), so the repair aims
at 0.03 ns. The repair adds about 1,560 hold cells (183 after the tree and
1,368 on routed wires), most of them on scan paths (``SCD``) and lane inputs.

4. Sign-off findings
====================

The sign-off run on R04.6 (``--only slack,electrical,clocks``) passed every
func check and the clock checks, and failed two items.

.. code-block:: text

   fail recovery/shift/slow_1p08V_125C: -0.17562 ns (at least 0), lane_rst_n to
        u_trigger.u_interp.pair_if_armed[4]$_DFF_PP0_/RESET_B; 28 of 1497 endpoints miss
   fail port_buffers: 107 ports meet logic with no buffer or pad between: link_dn_data[0], ...

Repeated slew repair since placement had strung the reset nets into chains
of up to 40 buffers, 6.9 ns from ``lane_rst_n`` through the test bypass to the
clear pins, against the 7.0 ns bound. The flow did not see these paths,
because it holds ``test_mode`` low. Setting the SDC's free test inputs was
not enough (R04.7), since a second read of the SDC keeps the first read's
case analysis. The repair now lifts it first and times the shift paths
(R04.9), and ``7_cts`` removes the buffers between each clear pin and its
driver and buffers those nets afresh (R04.8).

Sign-off accepts a port only where it meets buffers alone, so a register, a
gate, a delay cell or a diode on the port net counts. Every such port gets a
``sg13g2_buf_2``, and an output's other loads are moved ahead of it, so that
it drives the port alone (R04.10, R04.11). The step runs after the tree and
again after hold repair, which puts delay cells at input ports. The last run
(R04.11) passed all three checks.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 107 s
   PASS  slack        39 of 39 items passed, 108 s
   PASS  clocks       16 of 16 items passed, 263 s
   figures: period_ns=7.1428 setup_slack_ns=1.0227 hold_slack_ns=0.06056

.. table:: Sign-off slack of R04.11 (ns)

   ======  ================  ===============  ================  ===============
   Mode    setup, slow       hold, slow       setup, fast       hold, fast
   ======  ================  ===============  ================  ===============
   func    1.023             0.220            3.033             0.061
   shift   1.458             0.220            4.696             0.061
   ======  ================  ===============  ================  ===============

Sign-off reads a clock skew of 0.274 ns, an insertion of 1.621 ns on the lane
clock and 1.252 ns on the link clock at the slow corner, a port skew of
0.117 ns and a clock slew of 75 ps at the typical corner.

5. Route, antennas and GDS
==========================

Global route with the trees leaves no edge over its real capacity. Detailed
route closes its own violations in eight rounds. The 194 markers it keeps are
all the pins on the notch's two inner edges, whose shapes touch the area
outside the L die, which the router counts as an obstruction.

.. code-block:: text

   [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 16 tracks; all have free tracks.
   [WARNING DRT-9950] 194 violations lie between ports or fixed metal and a notch of the die,
                      which counts as an obstruction (first: adc_data[0]). No wire mends them.
   [INFO DRT-0199]   Number of violations = 194.
   [INFO GRT-0012] Found 0 antenna violations.
   [INFO ANT-0002] Found 0 net violations.

The GDS is streamed from ``final.def`` with absolute LEF paths and the kit's
layer map, and every LEF abstract is replaced by the kit's layout. The script
fails on a master without a layout and on a pin without a label.

.. code-block:: text

   gds: Metal2 pin shapes 99 on 10/2, labels 99 on 10/25
   gds: Metal3 pin shapes 218 on 30/2, labels 218 on 30/25
   gds: TopMetal1 pin shapes 62 on 126/2, labels 2 on 126/25

6. Before and after
===================

The table below compares the global route of R02.11 (ideal clocks, slow
corner, global-route estimates) with the final database (propagated clocks,
extracted parasitics, both corners, flow timer).

.. table:: Global route against final

   =====================================  ==============  ================
   Figure                                 6_grt (before)  final (after)
   =====================================  ==============  ================
   lane_clk setup, slow                   +0.946 ns       +1.053 ns
   link_clk setup, slow                   +2.746 ns       +2.252 ns
   worst hold, slow                       not timed       +0.219 ns
   worst hold, fast                       not timed       +0.058 ns
   lane_clk insertion, slow (mean)        ideal           1.608 ns
   lane_clk skew, slow / fast             ideal           0.246 / 0.104 ns
   link_clk insertion, slow (mean)        ideal           1.241 ns
   link_clk skew, slow / fast             ideal           0.035 / 0.015 ns
   SRAM clock lead, slow                  none            0.43 to 0.83 ns
   global-route overflow (tracks)         2               16
   router violations                      not routed      194
   antenna violations                     not checked     0
   cell area                              637,825 um2     686,854 um2
   utilization                            46.55 %         48.13 %
   =====================================  ==============  ================

7. Not done or not checked
==========================

Sign-off ran only slack, electrical and clocks. Runs R04.4 and R04.5 are
void: their make rules passed the tree settings on to the stages before the
tree, which then timed the untreed clocks as propagated (6_grt read
-26.19 ns). The settings now go into each recipe. The lane branch of FIFO
half 0 leads by 0.43 ns, not 0.7, because no strong tree net lies early
enough near it, and hold cells cover the rest. Global route leaves 16 tracks
over the adjusted capacity, all on edges with free tracks, and detailed
route closed them.

The 194 notch markers need a change to the pins on the notch edges
(``adc_data``, ``lane_clk``, ``lane_rst_n``) or to the outline in the
floorplan, which this run did not change. The router counts the notch as an
obstruction on every layer: with those pins moved 10 nm into the die, the
router's check still found 194 markers, now of Metal Spacing. Whether the
sign-off routing check counts them was not run.

Neither DRC nor LVS was run on the GDS, nor the stricter antenna deck on the
SRAM pins, and ``final.v`` was not checked for equivalence. The flow's slack
uses OpenRCX on the router's database, and sign-off extracts again. The
Liberty files of both corners are the platform's copies, which sign-off also
reads. Metal fill is not drawn.
