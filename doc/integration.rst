.. ============================================================================
.. integration.rst
.. Outline, pins, supplies and timing for the chip
.. ============================================================================

==============================
acqmem: Integration Notes
==============================

1. Block
========

``acqmem`` is the acquisition memory of one oscilloscope channel, delivered to
the chip as one hardened block in IHP SG13G2 with nine SRAM macros, 34,073
placed cells, 525 of them spares, and an L-shaped outline. It comes in two
speed grades, bins of one die: the lane clock runs at 140 MHz (7.1428 ns) or
160 MHz (6.25 ns), and everything else, the layout and the views but the
functional SDC included, is the same. The notch of the L is left free for the
ADC's lane clock generator and deserializer, which drive ``lane_clk`` and the
192 ``adc_data`` pins along the notch's two inner edges.

The figures below are those of the release 1.6 layouts, measured on them,
their views, the sign-off runs of their release run and their record runs at
both grades (run record R24). Release 1.6 is not yet released. Its release
run of run record R23 failed the record check at every level and ECO 2's
timing in the 8k part, so both bases were laid out again, and on the new
layouts the 8k part's ECO 2 meets both grades. The release run of run record
R24 failed the record check at the ECO levels and one well-spacing rule in
the 8k base, both since mended, and a release run of the mended sources is
still to be made. The 8k layouts of the mended sources differ from those
below by 16 fill cells. Release
1.6 carries four repairs of the RTL in every revision (design review, section
10) and lays out every level of both parts anew. The base holds a pool of
spare cells, and ECO 2 changes the metal and via masks alone (section 11). The
outline, the pins, the pin order and the SRAM placement are those of releases
1.0 to 1.5, and the ports and modes are unchanged. The placement, clock trees,
scan order and routing are new, so the timing views, insertion delays, clock
pin loads and power differ from those of the earlier releases. Ports,
registers and frames are given in the interface specification, and the
derivations of sizes and budgets in the design specification.

The 16,384-sample part ``acqmem_16k``, delivered from release 1.4 on, is
described in section 13.

2. Views
========

``make views`` writes the views of a routed revision into ``views/`` beside its
final layout and checks them, and ``make eco1-views`` and ``make eco2-views`` do
the same for the ECO revisions. The views are listed below.

.. table:: Hand-off views

   =========================  ====================================================================
   File                       Contents
   =========================  ====================================================================
   ``acqmem.gds``             final layout, a copy of the sign-off GDS
   ``acqmem.lef``             abstract: outline, obstructions, signal pins, TopMetal1 supply pins
   ``acqmem.v``               final netlist, as routed
   ``acqmem_slow.lib``        timing model at 1.08 V and 125 C
   ``acqmem_fast.lib``        timing model at 1.32 V and -40 C
   ``acqmem_slow.spef``       parasitics for the slow corner
   ``acqmem_fast.spef``       parasitics for the fast corner
   ``acqmem_func_140.sdc``    constraints of the functional mode at 140 MHz against the built trees
   ``acqmem_func_160.sdc``    constraints of the functional mode at 160 MHz against the built trees
   ``acqmem_shift.sdc``       constraints of the scan shift mode, the same at both grades
   =========================  ====================================================================

Each timing model is written with only its own corner's libraries loaded,
from the 160 MHz functional constraints without driving cells, so that the fast model
carries fast delays and no driver delay is counted into its arcs. The models
leave out the clock-crossing bounds, which lie inside the block. The kit's
flow has one set of extraction rules, so both SPEF files carry the same
nominal parasitics and the corners differ by their libraries alone. The SDC
files name the input driver (``sg13g2_buf_4``) without a library, so that each
corner takes its own. The two speed grades share one layout, so the models,
the parasitics and the abstract serve both, and only the functional SDC
differs, in the lane clock's period.

The check fails when the abstract's obstructions reach into the notch or leave
part of the L uncovered, when a port is missing from the abstract or a model,
when a pin is off its planned layer or place, when the fast model's
clock-to-output, insertion or minimum period is not below nine tenths of the
slow model's, or when the functional SDC, read back on the layout, gives other
worst slacks than the final stage.

3. Outline
==========

The block's origin is the lower-left corner of its bounding box, which is also
the lower-left corner of the notch. The outline is listed below.

.. table:: Outline

   ============================  ======================================
   Quantity                      Value
   ============================  ======================================
   bounding box                  2367.000 x 1578.000 um
   notch                         0 to 828.480 um in x, 0 to 631.260 um in y
   L-shaped die area             3.212 mm2
   signal layers                 Metal1 to Metal5
   supply pins                   TopMetal1
   free over the whole block     TopMetal2
   ============================  ======================================

The abstract gives ``SIZE 2367 BY 1578``. Its obstructions cover the L alone,
as two rectangles on every layer from Metal1 to TopMetal1 and on the
masterslice layers, and the same L is drawn on the OVERLAP layer. Nothing of
the block lies in the notch on any layer of the GDS. A router uses the notch
and reaches the notch-edge pins from inside it. A placer must read the OVERLAP
outline to place cells in the notch, because one that takes the block as its
``SIZE`` box keeps the whole notch empty. OpenROAD's detailed placer places
cells in the notch with this abstract, and moves them out of it when the
OVERLAP outline is removed.

4. Pins
=======

The pins are grouped by edge as listed below. Every pin is 0.2 um wide along
its edge and 1.0 um deep. The pins of the outer edges start at the edge. The
pins of the two notch edges start 0.21 um inside theirs and reach from 0.21 to
1.21 um into the block. The inset keeps the 0.21 um spacing of Metal2 and
Metal3 between each pin and the notch, which the block's router takes as an
obstruction (run record R07).

.. table:: Pins by edge

   ============================  ========  ======  ===========================  ==================
   Edge                          Layer     Count   Pins, in order               Span along edge
   ============================  ========  ======  ===========================  ==================
   notch top, y = 631.26 um      Metal2    97      ``adc_data[0]`` to           x 34.08 to 818.40
                                                   ``adc_data[95]``, then
                                                   ``lane_clk``
   notch right, x = 828.48 um    Metal3    97      ``adc_data[191]`` to         y 33.18 to 621.18
                                                   ``adc_data[96]``, then
                                                   ``lane_rst_n``
   top, y = 1578 um              Metal2    2       ``trig_out``, ``trig_in``    x 949.92 to 960.00
   right, x = 2367 um            Metal3    103     ``link_clk``,                y 600.18 to 1114.26
                                                   ``link_rst_n``, link
                                                   streams
   right, x = 2367 um            Metal3    18      ``test_mode``, ``scan_en``,  y 1159.20 to
                                                   ``scan_in``, ``scan_out``    1330.56
   ============================  ========  ======  ===========================  ==================

Lanes 0 to 7 (``adc_data[95:0]``) lie along the notch's top edge with lane 0
farthest from the inner corner, and lanes 8 to 15 down its right edge with
lane 8 nearest the corner. The lane pins stand at 7.68 to 8.16 um on the top
edge and 5.88 to 6.30 um on the right edge, and the link and test pins at
5.04 um and 10.08 um.

The pin-order table ``doc/pin_order.csv`` gives every pin with its edge, its
order along the edge, its layer, the centre of its shape from the block's
origin, and its width and depth. The order counts from left to right along
horizontal edges and from bottom to top along vertical edges. The table is
written by the floorplan script from the same data as the layout. ``make
pin-order`` writes it again and ``make pin-order-check`` fails when the
committed table differs from the floorplan.

5. Power
========

The block's grid ends in vertical TopMetal1 straps, which are its supply pins
in the abstract. They are listed below.

.. table:: Supply pins

   ======  ==========  =====================  ======  ========================================
   Net     Straps      x of the left edge     Width   y span
   ======  ==========  =====================  ======  ========================================
   VDD     31          60.38 + 75.6 k um      2.2 um  11.12 to 1565.55 um beside the notch,
                                                      632.35 to 1565.55 um above it
   VSS     31          22.58 + 75.6 k um      2.2 um  11.12 to 1565.14 um beside the notch,
                                                      632.90 to 1565.14 um above it
   ======  ==========  =====================  ======  ========================================

Here ``k`` runs from 0 to 30. The chip's grid joins the block from TopMetal2,
whose straps run horizontally across the block, with a TopVia2 array at every
crossing with a strap of its net. In OpenROAD this is a macro grid on the
block's instance that holds only an ``add_pdn_connect`` between TopMetal1 and
TopMetal2. The block draws nothing on TopMetal2.

The supply figures are listed below for each grade. Power and drop are those
of the sign-off runs of the release run of run record R24, and the current
follows from the power at the typical supply of 1.20 V. The power is taken at
the typical corner with the activity of the workload run of the testbench,
with the lane clock at the grade's period, and the drop is the static drop
inside the block with every TopMetal1 strap held at the supply.

.. table:: Supply figures

   ==============================  ==================  ==================
   Quantity                        140 MHz             160 MHz
   ==============================  ==================  ==================
   power                           44.0 mW             48.2 mW
   current on each rail            36.7 mA at 1.20 V   40.2 mA at 1.20 V
   static drop inside the block    1.32 mV, 0.110 %    1.36 mV, 0.113 %
   share of the 3 % budget         3.7 %               3.8 %
   left for the chip's grid        2.89 % of supply    2.89 % of supply
   ==============================  ==================  ==================

The worst drop lies on VSS, beside the right edge at 140 MHz and at a clock
buffer of the lane tree at 160 MHz, and on VDD it is 1.15 mV at 140 MHz and
1.16 mV at 160 MHz, at a port buffer on the right edge. The spare pool draws 0.09 mW at 140 MHz and 0.10 mW at 160 MHz,
almost all in its 15 flops' clock pins.

The timing models carry no power data, so the chip's power budget takes the
figures above.

The chip's grid must therefore deliver the supply to the straps within 2.89%
on each rail. Fed only where the TopMetal2 straps cross them, the TopMetal1
straps add some drop along their length, which the chip's analysis of its grid
must include.

6. Clocks
=========

Each clock port drives one ``sg13g2_buf_16`` placed beside the port, which
starts the whole tree of its clock. The chip's tree balances each clock port
against its other sinks by the insertion delays listed below, which are the
late arrivals at the slow corner and the early arrivals at the fast corner at
the block's registers, with the 5% OCV derates. Both speed grades time the
same layout, so these figures hold at 140 MHz and at 160 MHz.

.. table:: Insertion delay from the clock port, both grades

   ============  =========  ======  =========  =========  =========  =========
   Clock         Registers  Corner  Minimum    Mean       Maximum    Skew
   ============  =========  ======  =========  =========  =========  =========
   ``lane_clk``  6,326      slow    1.348 ns   1.605 ns   1.751 ns   0.403 ns
   ``lane_clk``  6,326      fast    0.546 ns   0.640 ns   0.700 ns   0.154 ns
   ``link_clk``  620        slow    1.256 ns   1.316 ns   1.360 ns   0.104 ns
   ``link_clk``  620        fast    0.500 ns   0.522 ns   0.560 ns   0.059 ns
   ============  =========  ======  =========  =========  =========  =========

The registers include the pool's 15 spare flops, 12 on ``lane_clk`` and 3 on
``link_clk``. Of the registers, 4,996 stand behind the block's 57 clock
gates, whose insertion is included above. The SRAM clock pins hang on early
branches of each tree. On the lane tree they lead the mean register arrival
by 0.65 to 0.87 ns at the slow corner and 0.25 to 0.34 ns at the fast corner.
On the link tree the FIFO's read ports lead by 0.68 and 0.69 ns at the slow
corner and by 0.24 ns at the fast corner.

These delays are taken with ``sg13g2_buf_4`` driving each clock port, as the
constraints assume. The timing models count from the port with a sharp edge
and give the load of each clock pin, which the chip's driver must take. Their
clock-tree paths at a sharp edge are listed below, the same at both grades.

.. table:: Clock pins in the timing models, both grades

   ============  ======  =========  ====================  ====================
   Clock         Corner  Pin load   Shortest tree path    Longest tree path
   ============  ======  =========  ====================  ====================
   ``lane_clk``  slow    0.020 pF   0.640 ns              1.611 ns
   ``lane_clk``  fast    0.022 pF   0.296 ns              0.715 ns
   ``link_clk``  slow    0.018 pF   0.544 ns              1.242 ns
   ``link_clk``  fast    0.020 pF   0.272 ns              0.569 ns
   ============  ======  =========  ====================  ====================

The shortest paths end at the SRAM clock pins. Each clock pin loads the chip's
driver with its root buffer's input and the wire to it, about 0.02 pF on each
clock. The chip's tree must be balanced again for release 1.6, whose
insertion delays differ from those of releases 1.3 to 1.5 by up to 0.20 ns,
with the link tree later and the lane tree earlier. At the slow corner
the latest register arrivals of the first table exceed the longest tree paths
by 0.14 ns (lane) and 0.12 ns (link), the share of the ``sg13g2_buf_4``
assumed at the port.

7. Port timing
==============

Every port budget counts from the clock edge as it reaches the block's
registers on average, which follows the clock port by the mean insertion delay
of section 6. The share that the chip may use outside the block is the same
at both speed grades, and what is left inside the block shrinks with the lane
period, as listed below for the functional mode. All minimum delays are 0, so
a chip input must not change before that edge and a block output may change
right after it.

.. table:: Port budgets, func

   ====================================  ==========  ====  ===========  ==========  ==========
   Ports                                 Clock       Dir   Outside      Inside,     Inside,
                                                                        140 MHz     160 MHz
   ====================================  ==========  ====  ===========  ==========  ==========
   ``adc_data``                          lane_clk    in    2.9 ns       4.03 ns     3.14 ns
   ``trig_in``                           lane_clk    in    3.2 ns       3.73 ns     2.84 ns
   ``trig_out``                          lane_clk    out   3.2 ns       3.73 ns     2.84 ns
   ``link_dn_valid``,                    link_clk    in    5.0 ns       4.70 ns     4.70 ns
   ``link_dn_data``,
   ``link_up_ready``
   ``link_dn_ready``,                    link_clk    out   5.0 ns       4.70 ns     4.70 ns
   ``link_up_valid``,
   ``link_up_data``, ``link_up_last``
   ``scan_in``, ``scan_out`` 0 to 6      lane_clk    both  3.2 ns       3.73 ns     2.84 ns
   ``scan_in``, ``scan_out`` 7           link_clk    both  3.2 ns       6.50 ns     6.50 ns
   ====================================  ==========  ====  ===========  ==========  ==========

For an input, the outside share is the latest arrival at the pin after the
edge. For an output, it is the time before the next edge that the receiver may
take from the pin, with its wire, its setup and its clock skew against the
block included. The
trigger combiner must therefore deliver ``trig_in`` within 3.2 ns of the lane
edge and capture ``trig_out`` with 3.2 ns for its wire and setup. Its round
trip from ``trig_out`` to ``trig_in`` sets TRIG_DELAY (interface
specification, section 4.6). The link controller has 5.0 ns on each side of
the block's link pins and follows the valid/ready rules of the interface
specification, section 2. In the shift mode every port has 10 ns. The block
was timed with ``sg13g2_buf_4`` driving each input and 10 fF on each output,
and a larger load must be buffered by the chip.

8. Reset sequencing
===================

Each domain has its own active-low reset, ``lane_rst_n`` and ``link_rst_n``.
The reset bridge carries each reset to the other domain as a synchronous level
(design specification, section 10.1), and the chip must observe the rules
below:

- Either reset may be asserted at any time, for any length and in any order
  with the other. The block synchronizes the release in each domain, so the
  chip's resets need no timing against either clock.
- A reset shorter than a cycle of either clock is still seen by the other
  domain, because the bridge holds its await flag until it is answered.
- Both clocks must run during and after a reset. A domain leaves its clear
  only when the other domain has acknowledged the reset through the bridge,
  and its FIFO side and configuration handshake stay cleared until then.
- During a lane reset a CTRL write is taken, and the commands after it wait
  with ``link_dn_ready`` low until the lane reset has ended and the
  configuration has been transferred again. The first frame after the reset
  carries the RESTART flag. A link reset loses no frame, and every unconfirmed frame is
  sent again (interface specification, section 3).
- During scan shift ``test_mode`` bypasses the reset synchronizers, and both
  resets must be held high.

9. Scan
=======

Every flip-flop, the pool's spare flops included, is on one of eight chains,
each from ``scan_in[i]`` to ``scan_out[i]``. The chains are listed below, with
the shift time of one load at 25 MHz.

.. table:: Scan chains

   ======  ============  ======  ===================
   Chain   Clock         Length  Shift at 25 MHz
   ======  ============  ======  ===================
   0 to 4  ``lane_clk``  904     36.16 us each
   5, 6    ``lane_clk``  903     36.12 us each
   7       ``link_clk``  620     24.80 us
   ======  ============  ======  ===================

Both clocks run at 40 ns while the chains shift, with ``test_mode`` and
``scan_en`` high. The clock gates pass the clock through their test enable
during shift. Capture uses the functional clocks with ``scan_en`` low and
``test_mode`` high. ``test_mode`` is low in operation.

10. Revisions
=============

Three revisions share the outline, the pins, the SRAM placement and the clock
trees. Each ECO is made on the base routed database, adds or resizes at most
250 cells and moves at most 150 (design specification, section 16). The
revisions are listed below with the cells that each ECO added or resized and
the sign-off setup slack of ``lane_clk`` at the slow corner at each grade
(run record R24).

.. table:: Revisions

   ================  ============================================================  ==========  =========  =========
   Revision          Use                                                           ECO cells   140 MHz    160 MHz
   ================  ============================================================  ==========  =========  =========
   ``acqmem``        base. Acquisition stops with STOPPED_FULL when the next       none        +1.311 ns  +0.418 ns
                     segment still waits for the host, so no frame is lost to an
                     overrun.
   ``acqmem_eco1``   overwrite on overrun. Acquisition keeps running, the oldest   212 of 250  +1.083 ns  +0.191 ns
                     unconfirmed segment is overwritten, the new segment's         21 moved
                     descriptor carries OVERRUN, a frame in flight is cut with
                     filler words, and TRIG_COUNT shows the gap. CTRL.STOP is the
                     only way to end acquisition without a reset, and the host
                     must accept a second RESTART frame after a link reset
                     (design specification, section 15.2).
   ``acqmem_eco2``   rounded fine position. FINE is rounded to the nearest step    none, 58    +1.311 ns  +0.418 ns
                     and held at 63, so that its error is at most half a step      spares
                     instead of one (interface specification, section 11).         wired
   ================  ============================================================  ==========  =========  =========

The views of each revision come from the same recipe, run on that revision's
final layout, and the views of all three pass every check of section 2. The
abstract is the same for all three, while the netlist, the timing models, the
parasitics and the GDS differ. ECO 1 hangs six new registers on existing
leaves, and neither it nor ECO 2's new wires move the insertion delays of
section 6 by more than 0.001 ns. ECO 1 draws 48.0 mW at 140 MHz and
53.2 mW at 160 MHz, and ECO 2 draws what the base draws. ECO 2 meets setup
at both grades on the layouts of release 1.6. All 58 of its gates take spares
of the result-stage cluster, which is sized from the 8k part's own mapping of
ECO 2, and its final stage reads +0.439 ns at 6.25 ns and +1.332 ns at
7.1428 ns (design specification, sections 19.3 and 19.8). Its views are for
use as those of the other two revisions are.

11. Spare pool and metal-only changes
=====================================

The base holds 525 spare cells in 16 clusters, fixed on their sites, which a
later change of the logic can wire by metal alone (design specification,
section 19). Each plain cluster holds 17 gates, a scan flop, two antenna
diodes and six tie cells, and the result-stage cluster beside the
interpolator's result registers holds 96 gates, six diodes and 33 tie cells.
Every input of a spare gate is on a tie net of its cluster, its output is
open, and no tie net carries more than six loads. The clusters are listed
below by the lower-left corner of their block, as placed after the first
global placement.

.. table:: Spare clusters

   ==========  ============================  =====================  =====
   Cluster     Where                         Lower left (um)        Cells
   ==========  ============================  =====================  =====
   ``rs``      interpolator's result stage   937.4, 344.0           135
   ``c00``     segment manager               1737.6, 616.1          26
   ``c01``     burst scheduler               2008.3, 684.2          26
   ``c02``     register file                 2008.8, 1122.7         26
   ``c03``     grid                          1009.9, 211.7          26
   ``c04``     grid                          1410.2, 211.7          26
   ``c05``     grid                          1009.9, 612.4          26
   ``c06``     grid                          1410.2, 612.4          26
   ``c07``     grid                          1810.1, 612.4          26
   ``c08``     grid                          2209.9, 612.4          26
   ``c09``     grid                          210.2, 960.1           26
   ``c10``     grid                          610.1, 960.1           26
   ``c11``     grid                          1410.2, 960.1          26
   ``c12``     grid                          1810.1, 960.1          26
   ``c13``     grid                          2209.9, 1013.0         26
   ``c14``     grid                          2209.9, 1409.9         26
   ==========  ============================  =====================  =====

A metal-only change may alter Metal1 to Metal5 and Via1 to Via4 (GDS layers
8, 19, 10, 29, 30, 49, 50, 66 and 67). Every device layer, Cont, TopVia1,
TopMetal1, TopVia2 and TopMetal2 keep the base's masks. ECO 2 is such a
change: it wires 58 spares, all of cluster ``rs``, and reroutes 106 nets, with
no cell added, removed, moved or resized (run record R24). The next such
change is made as follows.

#. The change's RTL, bench and model patches go into a folder ``eco/NAME``,
   whose name joins ``ECO_NAMES`` (``eco/eco.mk``), with ``ECO_MODE_NAME``
   set to ``metal`` (``eco/eco_flow.mk``).
#. ``make NAME-gds`` synthesizes the patched RTL, compares it with the base
   netlist, maps the changed cones onto the pool's gate types,
   assigns each gate a free spare nearest the cones' outputs (spares that an
   earlier change took are named by ``ECO_USED_SPARES``), ties the inputs of
   freed base gates to tie nets with free loads, routes the changed nets with
   every other net held, and repairs antennas by a higher layer or a spare
   diode.
#. Its sign-off configuration keeps ``base_layers``, the pins, their order,
   the outline and the clock tree, and freezes TopVia1 to TopMetal2.
#. ``make gds-layers`` compares its GDS with the base's and fails if a layer
   other than the nine above differs.

A metal-only change cannot add a flip-flop, resize a cell or add a buffer. It
can take a spare flop, already on a leaf and a chain, a spare buffer or delay
cell for hold, and a spare diode. ECO 1 is a change of all layers, made on
the same base, and leaves every spare, tie cell and spare diode where the base
has them, so the same ECO 2 can follow it by metal alone.

12. Open items
==============

- The synchronizers' MTBF rests on the first-stage flop's resolution as
  simulated from the kit's transistor netlist (tau 105.7 ps at the slow
  corner, design specification, section 18.4). The kit's Liberty gives none,
  and no silicon figure exists. The chip's own crossings into ``lane_clk`` and
  ``link_clk`` are outside the block's figure.
- Both SPEF files carry nominal parasitics. Sign-off extracts its own for each
  corner.
- The timing models are of the functional mode alone, from the 160 MHz
  constraints, and the shift mode is given by its SDC.
- The last global route of the base ends with 2 tracks over the adjusted
  capacity on 2 gcell edges, one beside the descriptor SRAM's upper-left
  corner and one at the foot of the column gap. This is within the 3 tracks
  on 2 edges of the base before the RTL repairs. Detailed routing ends with no
  violation (run record R24).
- The kit's density rules fail on Activ, on Metal1 to Metal5 and on
  TopMetal1, because the block carries no fill, and on TopMetal2, which the
  block leaves to the chip. On a trial base of release 1.6 Activ covered
  25.5% of the die against 35%, the metals 12.6% to 21.2% against 35%, and
  TopMetal1 4.9% against 25% (run record R23). The chip's fill and grid must
  provide the density over either block.
- The last global route of ``acqmem_16k`` ends with 2 tracks over the
  adjusted capacity on 2 gcell edges, one in the notch's inner corner and one
  at the foot of the column gap. This is within the 2 tracks on 2 edges of its
  base before the RTL repairs. Detailed routing ends with no violation (run
  record R24).
- Only detailed placement and routing into the notch were tried at a chip
  level. Global placement round the notch and the chip's own grid over the
  block are untried.

13. The 16,384-sample part
==========================

13.1 Block
----------

``acqmem_16k`` keeps twice the samples of ``acqmem`` in a ring of six 512x64
SRAMs (design specification, section 20; interface specification, section
12), and is delivered from release 1.4 on as a hardened block of its own. It
has the ports, the modes, the constraints and the reset sequence of
``acqmem``, and sections 7 and 8 apply to it unchanged. Its scan chains are
those of section 9 with more flops: chains 0 to 2 on ``lane_clk`` hold 909
each (36.36 us at 25 MHz), chains 3 to 6 hold 908 each (36.32 us) and chain 7
on ``link_clk`` 622 (24.88 us). It is signed off at
140 MHz alone: the 512x64 macro's clock to ``A_DOUT`` of 6.42 to 6.73 ns
leaves no room for 6.25 ns, so there is no 160 MHz grade. From release 1.5
it comes in three revisions, the base and the two ECOs (section 13.8).

The figures of this section are those of release 1.6, from its final stage's
reports, its views and its sign-off runs of the bench, size, placement,
routing, power and timing checks (run record R24). The placed netlist holds
34,090 cells, 605 of them spares and 256 hold and delay cells, and the routed
cells cover 47.29% of the L-shaped core.

13.2 Views
----------

``make PART=16k views`` writes the views into ``build/16k/flow/views/`` and
checks them by the rules of section 2, and ``make signoff`` builds them with
the release. They are listed below.

.. table:: Hand-off views of acqmem_16k

   =============================  ====================================================================
   File                           Contents
   =============================  ====================================================================
   ``acqmem_16k.gds``             final layout, a copy of the sign-off GDS
   ``acqmem_16k.lef``             abstract: outline, obstructions, signal pins, TopMetal1 supply pins
   ``acqmem_16k.v``               final netlist, as routed
   ``acqmem_16k_slow.lib``        timing model at 1.08 V and 125 C
   ``acqmem_16k_fast.lib``        timing model at 1.32 V and -40 C
   ``acqmem_16k_slow.spef``       parasitics for the slow corner
   ``acqmem_16k_fast.spef``       parasitics for the fast corner
   ``acqmem_16k_func_140.sdc``    constraints of the functional mode at 140 MHz against the built trees
   ``acqmem_16k_shift.sdc``       constraints of the scan shift mode
   =============================  ====================================================================

Each timing model is written in a session of its own with only its corner's
libraries loaded, from the 140 MHz functional constraints without driving
cells. The views check passes all 33 of its items on the base's layout.

13.3 Outline and pins
---------------------

The outline is the 8k part's L in a larger box, with the notch at the same
absolute size, as listed below.

.. table:: Outline of acqmem_16k

   ============================  ======================================
   Quantity                      Value
   ============================  ======================================
   bounding box                  2502.000 x 1798.000 um
   notch                         0 to 828.480 um in x, 0 to 631.260 um in y
   L-shaped die area             3.976 mm2
   signal layers                 Metal1 to Metal5
   supply pins                   TopMetal1
   free over the whole block     TopMetal2
   ============================  ======================================

The routed layout of release 1.6 is shown below by unit, drawn by
``flow/placement_map.py`` from the final DEF of the release run of run record
R24. The notch is the dark lower-left corner, the ring
banks stand in two columns at the top, and the descriptor and FIFO SRAMs at
the lower right.

.. figure:: ../runs/images/r24_acqmem_16k_routed.png
   :width: 600px

   Routed layout of acqmem_16k, release 1.6 (run record R24), by unit

Pin names, layers, sizes, edges and the order along each edge are those of
``acqmem`` (section 4). The lane pins stand at the 8k part's places along the
notch, and the trigger, link and test pins move with the box's top and right
edges, as listed below. ``doc/pin_order_16k.csv`` gives every pin's place, and
``make PART=16k pin-order-check`` holds it to the floorplan.

.. table:: Pins of acqmem_16k by edge

   ============================  ========  ======  ===========================  ==================
   Edge                          Layer     Count   Pins, in order               Span along edge
   ============================  ========  ======  ===========================  ==================
   notch top, y = 631.26 um      Metal2    97      ``adc_data[0]`` to           x 34.08 to 818.40
                                                   ``adc_data[95]``, then
                                                   ``lane_clk``
   notch right, x = 828.48 um    Metal3    97      ``adc_data[191]`` to         y 33.18 to 621.18
                                                   ``adc_data[96]``, then
                                                   ``lane_rst_n``
   top, y = 1798 um              Metal2    2       ``trig_out``, ``trig_in``    x 980.16 to 990.24
   right, x = 2502 um            Metal3    103     ``link_clk``,                y 600.18 to 1114.26
                                                   ``link_rst_n``, link
                                                   streams
   right, x = 2502 um            Metal3    18      ``test_mode``, ``scan_en``,  y 1159.20 to
                                                   ``scan_in``, ``scan_out``    1330.56
   ============================  ========  ======  ===========================  ==================

13.4 Power
----------

The grid is the 8k part's, repeated over the wider box, and ends in 33
vertical TopMetal1 straps of each net, listed below. The chip joins them from
TopMetal2 as in section 5.

.. table:: Supply pins of acqmem_16k

   ======  ==========  =====================  ======  ========================================
   Net     Straps      x of the left edge     Width   y span
   ======  ==========  =====================  ======  ========================================
   VDD     33          60.38 + 75.6 k um      2.2 um  11.12 to 1788.16 um beside the notch,
                                                      632.35 to 1788.16 um above it
   VSS     33          22.58 + 75.6 k um      2.2 um  10.71 to 1788.57 um beside the notch
                                                      (11.12 um right of x = 1764 um),
                                                      632.90 to 1788.57 um above it
   ======  ==========  =====================  ======  ========================================

Here ``k`` runs from 0 to 32. The supply figures of the sign-off run of the
release run of run record R24 are listed below, taken as in section 5.

.. table:: Supply figures of acqmem_16k

   ==============================  ====================
   Quantity                        140 MHz
   ==============================  ====================
   power                           51.9 mW
   of it in the SRAM macros        24.3 mW
   current on each rail            43.2 mA at 1.20 V
   static drop inside the block    1.24 mV, 0.103 % (VSS)
   share of the 3 % budget         3.4 %
   left for the chip's grid        2.90 % of supply
   ==============================  ====================

The worst drop lies on VSS at an SRAM clock branch buffer beside the right
edge. On VDD it is 1.06 mV.

13.5 Clocks
-----------

Each clock port drives one ``sg13g2_buf_16`` placed beside the port, which
starts the whole tree of its clock. The insertion delays of the layout are
listed below, taken as in section 6.

.. table:: Insertion delay of acqmem_16k from the clock port

   ============  =========  ======  =========  =========  =========  =========
   Clock         Registers  Corner  Minimum    Mean       Maximum    Skew
   ============  =========  ======  =========  =========  =========  =========
   ``lane_clk``  6,359      slow    1.517 ns   1.698 ns   1.889 ns   0.372 ns
   ``lane_clk``  6,359      fast    0.600 ns   0.671 ns   0.743 ns   0.143 ns
   ``link_clk``  622        slow    1.200 ns   1.269 ns   1.325 ns   0.124 ns
   ``link_clk``  622        fast    0.471 ns   0.499 ns   0.522 ns   0.052 ns
   ============  =========  ======  =========  =========  =========  =========

The lane clock's registers include all 18 of the pool's spare flops, and
5,000 registers stand behind the 57 clock gates. The chip's tree must be
balanced again for release 1.6, whose insertion delays differ from those of
releases 1.4 and 1.5 by up to 0.14 ns, both trees arriving later. The clock
pins in the timing models are listed below, at a sharp edge.

.. table:: Clock pins in the timing models of acqmem_16k

   ============  ======  =========  ====================  ====================
   Clock         Corner  Pin load   Shortest tree path    Longest tree path
   ============  ======  =========  ====================  ====================
   ``lane_clk``  slow    0.022 pF   0.488 ns              1.737 ns
   ``lane_clk``  fast    0.024 pF   0.226 ns              0.759 ns
   ``link_clk``  slow    0.018 pF   0.517 ns              1.208 ns
   ``link_clk``  fast    0.020 pF   0.252 ns              0.530 ns
   ============  ======  =========  ====================  ====================

The shortest paths end at SRAM clock pins. The ring read binds the lane clock,
because the 512x64 macro's output is late, so each ring bank's clock leads the
mean register arrival by at least 0.60 ns at the slow corner (design
specification, section 20.6). The leads of the release layout are listed
below.

.. table:: SRAM clock leads of acqmem_16k over the mean register arrival

   ====================  ===========  =========  =========
   Macro                 Clock pin    Slow       Fast
   ====================  ===========  =========  =========
   ring bank 0           ``A_CLK``    0.803 ns   0.317 ns
   ring bank 1           ``A_CLK``    0.719 ns   0.268 ns
   ring bank 2           ``A_CLK``    1.121 ns   0.434 ns
   ring bank 3           ``A_CLK``    0.859 ns   0.342 ns
   ring bank 4           ``A_CLK``    0.762 ns   0.294 ns
   ring bank 5           ``A_CLK``    0.769 ns   0.296 ns
   descriptor            ``A_CLK``    0.756 ns   0.283 ns
   FIFO half 0           ``A_CLK``    0.777 ns   0.293 ns
   FIFO half 1           ``A_CLK``    0.942 ns   0.351 ns
   FIFO half 0           ``B_CLK``    0.670 ns   0.240 ns
   FIFO half 1           ``B_CLK``    0.652 ns   0.224 ns
   ====================  ===========  =========  =========

The chip's tree balances ``acqmem_16k`` on its own figures, since they differ
from the 8k part's by up to 0.17 ns.

13.6 Spare pool
---------------

The pool holds 605 spare cells in 19 clusters: 18 of 26 cells, as in section
11, and a result-stage cluster of 137 cells (97 gates, six diodes and 34 tie
cells), sized from the derivative's own mapping of ECO 2 (design
specification, section 20.8). The metal-only ECO 2 revision takes 61 of
them, all in that cluster, and ECO 1 leaves the whole pool as the base has it
(section 13.8).

13.7 Differences from the 8k part
---------------------------------

The differences that a chip sees are listed below.

.. table:: acqmem_16k against acqmem

   ==============================  ====================================  ====================================
   Item                            ``acqmem``                            ``acqmem_16k``
   ==============================  ====================================  ====================================
   ring                            six 256x64 SRAMs, 8,192 samples       six 512x64 SRAMs, 16,384 samples
   speed grades                    140 and 160 MHz                       140 MHz
   revisions                       base, ECO 1, ECO 2                    base, ECO 1, ECO 2
   bounding box                    2367 x 1578 um                        2502 x 1798 um
   notch                           828.48 x 631.26 um                    the same
   top and right pins              at y = 1578 and x = 2367 um           at y = 1798 and x = 2502 um
   TopMetal1 straps of each net    31                                    33
   power at 140 MHz                44.0 mW                               51.9 mW
   ID register                     0x41514D31                            0x41513136
   PRETRIG and frame words         interface, sections 5 and 7           interface, section 12
   ==============================  ====================================  ====================================

13.8 Revisions of the 16k part
------------------------------

From release 1.5 on, ECO 1 and ECO 2 are made on the 16k base as the
sign-off levels ``acqmem_16k_eco1`` and ``acqmem_16k_eco2`` (design
specification, section 20.11). Their function is that of the 8k revisions,
with the 16k part's fields (interface specification, section 12.5). Both are
made on the base's routed database, which stays as it is, and keep its
outline, pins, pin order, SRAM placement and clock trees. The revisions are
listed below with the sign-off figures of run record R24.

.. table:: Revisions of acqmem_16k

   ====================  ==================================  ==================  =========  =========  =======
   Level                 Use                                 ECO cells           Setup,     Hold,      Power
                                                                                 slow       fast
   ====================  ==================================  ==================  =========  =========  =======
   ``acqmem_16k``        base                                none                +0.451 ns  +0.014 ns  51.9 mW
   ``acqmem_16k_eco1``   overwrite on overrun                215 of 250, 4       +0.422 ns  +0.014 ns  57.8 mW
                                                             moved
   ``acqmem_16k_eco2``   rounded fine position, metal only   none, 61 spares     +0.451 ns  +0.014 ns  51.9 mW
                                                             wired
   ====================  ==================================  ==================  =========  =========  =======

ECO 1's power is that of its own workload run, in which the overwrites keep
the ring written while the host stalls.

Every view of a revision keeps the cell and module name ``acqmem_16k``, so
the chip swaps a revision's files without binding its instance again. ``make
PART=16k eco1-views`` and ``eco2-views`` write them into
``build/16k/eco1/flow/views/`` and ``build/16k/eco2/flow/views/``, with the
file names of section 13.2, and the views check passes 33 of 33 items on each.
What the revisions change at the block's boundary is listed below.

.. table:: The 16k revisions against the base at the boundary

   ==================  ==========================================  ==========================================
   Item                ``acqmem_16k_eco1``                         ``acqmem_16k_eco2``
   ==================  ==========================================  ==========================================
   ports               none                                        none
   abstract (LEF)      none, equal to the base's                   none, equal to the base's
   timing models       every arc within 0.004 ns of the base's     every arc within 0.005 ns of the base's
   clock trees         six new registers on existing leaves,       none
                       insertion within 0.002 ns of the base's
   masks               all layers                                  Metal1 to Metal5 and Via1 to Via4, with no
                                                                   cell added, removed, moved or resized
   ==================  ==========================================  ==========================================

The timing models were compared arc by arc with ``make liberty-compare`` and
the abstracts with ``scripts/compare_abstract.py``. The reset arcs of ECO 1
keep the base's figures within 0.002 ns. ECO 2 is the metal-only stepping:
its nine masks are the only ones that change between the base and ECO 2
silicon, and the spares that it wires are those of the result-stage cluster.
