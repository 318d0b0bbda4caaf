.. ============================================================================
.. r02_first_global_route.rst
.. First global route of the ring floorplan
.. ============================================================================

=========================================
R02: First Global Route of the Floorplan
=========================================

1. Starting point
=================

The first global route of the real netlist (LINE_BUFFERS = 8, 20,177
synthesized cells) used the planned floorplan: the 2356 x 1571 um outline with
its notch, ring columns A and B at x 20 and 1005 with a 200 um gap, and a
density cap of 30% over the SRAM channels. Run R02.0 is ``make grt`` on that
floorplan. The global router reported the lines below.

.. code-block:: text

   [INFO GRT-9010] 1236 gcell edges exceed the adjusted capacity by 1427 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (633.6, 676.8) (662.4, 705.6) um: 96% of what detailed routing can fill
   overflow tracks in the gap  275
   peak demand in the gap      1.34 of capacity

The 482 nets that crossed the gap beside the lower banks were sorted by what
they connect. Column B added only 19 of them. The bulk came from logic that
had no business in column A's channel: the density cap let the placer fill
the channel with decimator and packer gates (93 nets), the capture and packer
registers of bank 1 stood in the hub, so its pin nets crossed the gap (87
nets), and the capture registers of bank 2 sent their outputs the same way
(86 nets). The same run at LINE_BUFFERS = 4 had given 595 tracks of
overflow in the gap.

2. Causes and fixes
===================

Each run below went through global route with every fix that the previous
congestion map and layout picture justified. Overflow is the sum of usage
over adjusted capacity in the router's final congestion report (for R02.0 the
router's log counts 1,427 tracks over gcell edges), and the gap count is the
part whose gcell lies in the column gap. Timing is the worst
slack at global route.

.. table:: Global route runs

   ======  ==================================================  ========  ======  ========  ========
   Run     Settings changed                                    Overflow  In gap  lane_clk  link_clk
   ======  ==================================================  ========  ======  ========  ========
   R02.0   planned floorplan                                   1,016     275     -1.590    1.194
   R02.1   capture fences, wall on Metal3 and Metal5 closing   5,832     29      -2.022    -1.922
           column B's channel, lane strips, density 0.45
   R02.2   empty rows above the columns, ties and gates of     3,054     16      0.212     -0.586
           the read path in the fences, repair after gpl
   R02.3   corridor right of column B kept free of cells       2,825     1       -1.363    1.427
   R02.4   repair on global-route parasitics, rerouted         1,084     19      0.948     1.117
   R02.5   column B's drivers at the corridor's foot           611       140     0.595     1.012
   R02.6   column A's drivers at the gap's foot                3,112     18      0.670     1.053
   R02.7   line buffers fenced right of the gap                20,380    492     -0.416    0.473
   R02.8   wall flush, fences inset, channel ends empty,       1,269     9       0.807     0.810
           route without timing weights (seed 1)
   R02.9   gap 300 um without the wall, corridor 100 um        100       9       0.337     1.222
           (seed 1)
   R02.10  buffer at every SRAM input in its fence, repair     1         0       1.003     1.491
           cells joining the fence they stand in (seed 1)
   R02.11  R02.10 on the netlist after the register file       2         0       0.946     2.746
           change (20,580 cells)
   ======  ==================================================  ========  ======  ========  ========

R02.1 emptied the channels of foreign logic with exclusive fences for the read
capture registers, one tie cell per SRAM pin and the capture registers' own
ties, and closed column B's channel towards the gap. Its map then showed the
packer registers of banks 2 and 5 placed in the 25 um of rows above the
columns, pulled towards their pins straight through the macros, and the reset
ties of the capture registers placed in the hub, 128 more nets through the
gap. R02.2 and R02.3 blocked those rows, fenced the ties, and gave column B's
traffic a corridor free of cells. R02.4 added repair on the routed wires.

The walled runs R02.4 to R02.8 left between 600 and 3,000 tracks of overflow
and moved it about from run to run and seed to seed (R02.8 gave 1,269, 345
and 471 for seeds 1, 2 and 3). Two causes were read from the maps and the
guides. First, the router kept each net near the box spanned by its pins, so
the wires of a channel hugged the macro edge of the gap or the corridor
instead of spreading over its width. Second, the wall did not hold: the
capture registers of banks 4 and 5 feed line buffers below the left half of
column B, and for those nets the router took the closed gcells (capacity 0,
usage 2 to 4, 79 tracks in one seed) rather than a detour of about 1.5 mm by
the corridor. Fencing the line buffers to the right (R02.7) made the hub
unroutable, and its first attempt stopped in detailed placement (DPL-0036)
because the line buffers' region enclosed the FIFO's exclusive fence. R02.9 therefore widened the gap to 300 um by moving column B
100 um right, removed the wall and let column B's channel leave both ways,
with the corridor cut to 100 um. That gave 9 to 16 tracks in the gap over
three seeds.

R02.10 cured what remained. Slew at the SRAM inputs of the channel macros
reached 1.3 to 1.8 ns against the macros' 0.595 ns limit, because the last
driver stood in the hub and the route ran round the column, and repair could
not place a buffer inside an exclusive fence. Every SRAM input driven from
outside now gets a buffer at its pin, inside the fence, with the short net
to the pin kept from repair. Repair cells that land inside an exclusive fence
join it. The overflow fell to 1, 5 and 7 tracks for seeds 1, 2 and 3, with
none in the gap. Seed 1, the flow's default, is kept. Two other ways were
tried on the way and dropped: the packer registers inside the channels
(370 tracks, 114 in the gap, as their inputs then came through the gap from
the crossbar) and R02.10 without the fence at the gap's foot (111 tracks,
5 in the gap, lane slack -0.349 ns after detailed placement). R02.11 repeats R02.10
on the netlist synthesized after a change to the register file, with no
slew or capacitance limit broken at any SRAM pin, and reported the lines
below.

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   overflow markers in the gap 0
   check_floorplan: global-route overflow in the column gap: 0 tracks
   check_floorplan: utilization 46.5 % over the L core of 3093563 um2 (cells 637825 um2, macros 802106 um2)

The congestion map of R02.11 is ``runs/images/r02_6_grt_congestion.png``.

.. image:: images/r02_6_grt_congestion.png
   :width: 600

3. Floorplan as routed
======================

The outline and notch are unchanged. The differences from the planned
floorplan are listed below.

.. table:: Floorplan changes

   ==========================  ===============================  ===================================
   Item                        Plan                             Routed floorplan
   ==========================  ===============================  ===================================
   column B                    x 1005 to 1790                   x 1105 to 1890
   column gap                  200 um, column A's traffic       300 um, both columns' traffic
   column B's channel          leaves to the right              leaves both ways
   corridor right of column B  none                             100 um without cells
   SRAM channels               density cap 30%                  exclusive fences: capture
                                                                registers, read-path gates, ties
                                                                and input buffers only
   rows above the columns      open                             blocked
   column A's data drivers     free                             fenced at the gap's foot
   lane registers              free                             a strip beside each lane's pins
   ==========================  ===============================  ===================================

Utilization is 46.4% after placement and 46.5% after repair at global route,
against the 46% target. The lane register distances are in run R03.

4. Flow checks
==============

The flow through global placement now stops on the faults listed below. Each
was run once on a bad input made under ``build/pd/bad`` by
``build/pd/bad/run_all.sh``, and each run failed with the message shown.

.. table:: Checks and their failing inputs

   ======================  ============================  ==================================================
   Fault                   Bad input                     Message
   ======================  ============================  ==================================================
   unconstrained endpoint  SDC without the output        1 unconstrained endpoints (``trig_out``)
                           delays of ``trig_out``
   query matching nothing  SDC with a query of           constraint: get_ports {adc_dat[*]} matches nothing
                           ``adc_dat[*]``
   macro off the grid      bank 0 at x 20.162            origin (20.1620 1020.6000) is off the 0.005 um grid
   macro orientation       bank 3 in R180                is in orientation R180, not one of R0 MX
   overlapping macros      bank 1 moved onto bank 0 in   u_ring.g_bank[1] overlaps u_ring.g_bank[0]
                           a copy of 4_1_gpl.odb
   macro outside the die   bank 5 moved to x 1700 in a   u_ring.g_bank[5] leaves the die
                           copy of 4_1_gpl.odb
   unconnected supply pin  grid script without the       9 of 41169 supply pins are not connected
                           VDDARRAY! rule
   ======================  ============================  ==================================================

Place_macro itself refuses an overlapping or outside place given to the
floorplan stage, so those two faults were made in the database. The supply
check also caught a real fault on its first run: the scan-out buffers made
by the stitching step had no supply connection, which the stitching step now
makes.

5. Not done or not checked
==========================

The gap width, the removed wall and the corridor depart from the plan and its
review finding on the gap, and need the same review before the outline is
frozen. Detailed routing, the clock tree and hold were not run, so the
overflow figures stand for global route only, and hold and DRC are not
given. The congestion and timing figures differ between placement seeds
(section 2). The hub left of the gap, where the packer's crossbar sits, stays
one of the densest areas of the map, and the router puts the tightest area of
R02.11 at 88% of what detailed routing can fill.
