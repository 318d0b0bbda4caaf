.. ============================================================================
.. r07_notch_pins.rst
.. Notch pins clear of the outline, clock nets split
.. ============================================================================

=========================================
R07: Notch Pins and Clock Net Limits
=========================================

1. Notch pins
=============

The ADC lane pins, ``lane_clk`` and ``lane_rst_n`` stand on the two inner
edges of the notch: Metal2 pins on its top edge, Metal3 pins on its right
edge, each 0.2 um wide and 1 um deep. The router takes everything outside the
L die as an obstruction on every layer. A pin shape that starts on the notch
edge therefore touches it, and detailed route of R04.11 ended with one Short
per pin.

.. code-block:: text

   [WARNING DRT-9950] 194 violations lie between ports or fixed metal and a notch of the die,
                      which counts as an obstruction (first: adc_data[0]). No wire mends them.
   [INFO DRT-0199]   Number of violations = 194.
   Violations left: 97 Short on Metal2, 97 Short on Metal3.

Metal2 and Metal3 share one spacing table in the technology LEF: 0.21 um
below a parallel run of 1 um at any width, 0.24 um from 1 um for wires of
0.39 um or wider, and 0.60 um from 10 um for wires of 10 um or wider. The
notch is wide, but a pin's end faces it only over the pin's own width of
0.2 um, so 0.21 um applies. A pin 10 nm inside the edge is still 0.2 um short
of that, which is why the Shorts turned into spacing markers.

The rule was confirmed with the router's own check (``detailed_route
-check_only``) on the routed database of R04.11, with the outer end of each
notch pin cut back by the inset listed below.

.. table:: Router check against the notch pin inset

   ==========  ===============================================
   Inset (um)  Markers
   ==========  ===============================================
   0           97 Short on Metal2, 97 Short on Metal3
   0.01        194 Metal Spacing
   0.205       194 Metal Spacing
   0.21        13 Metal Spacing on Metal3
   0.30        13 Metal Spacing on Metal3
   ==========  ===============================================

The 13 markers left from 0.21 um on belong to wires of the old route that
end at the notch edge, and a new route lays none. The floorplan can start
every notch pin ``fp_notch_pin_inset`` um inside its edge, with the depth
unchanged, so that the pin still faces the notch. ``check_floorplan.py``
takes a pin's edge from its centre, which lies half the pin depth inside an
outer edge and a further 0.21 um inside a notch edge. Its tolerance was a
flat 1.5 um, and it is now these two distances plus the 0.005 um grid. Run on
the final DEF with ``adc_data[5]`` moved 0.3 um further in, it failed with
"adc_data[5] is on the inside edge, not notch_top", and the same for
``trig_in`` moved 0.3 um down from the top edge.

2. Clock nets over their limit
==============================

The same pins with a 0.5 um inset had stopped the clock tree stage in its
own check, on the tree as built.

.. code-block:: text

   fault: lane_clk: net clknet_leaf_2_lane_clk drives 11 loads, over 8

Every one of those 11 loads was a buffer or a clock gate, since the report
counted no leaf wider than six. The tree builder leaves such a net where the
placement gives it one, and the early SRAM branches join strong trunk nets,
so a net can grow after the build. ``7_cts`` now splits every tree net over
its limit (six loads on a net that reaches a register or a macro, eight on
any other): the loads are cut into groups along their wider spread, and each
group after the first gets a copy of the net's driver, fed from the same
inputs and placed at the group's centre. A copy keeps the number of levels,
and it adds a load to the net above, which is checked again in the next
pass. The split runs after the SRAM branches and again after timing repair.
The tree check is unchanged and still fails on such a net.

The stage was run again on the 0.5 um trial's global-route database, and it
split the net and passed.

.. code-block:: text

   nets: clock net clknet_leaf_2_lane_clk drove 11 loads, now 2 nets of at most 8
   nets: 1 clock drivers copied to split nets over their limit
     slow late   insertion min 1.546 mean 1.621 max 1.793 ns, skew 0.247 ns

The lane clock skew of that tree fell from 0.338 to 0.247 ns at the slow
corner, since the overloaded net had been the slowest. A leaf with registers
was also tried: on the R07.1 tree, the six registers of one leaf were moved
onto its neighbour, the check failed on 12 loads (over 8 and over 6), and
after the split it passed.

3. Runs
=======

R07.0 is the committed flow rebuilt unchanged, and it repeats R04.11 figure
for figure. R07.1 and R07.2 are two whole runs from the netlist to the GDS
with the inset pins and the split, each in about 150 s on eight threads held
to six cores. No net was over its limit in them, so the split copied nothing.
The table below compares R07.0 with R07.1 from the ``10_final`` timing and
clock reports (extracted parasitics), the route log and the stage report.

.. table:: Committed flow against inset notch pins

   =====================================  ===============  ===============
   Figure                                 R07.0 (before)   R07.1 (after)
   =====================================  ===============  ===============
   router violations                      194              0
   antenna violations (net, pin)          0, 0             0, 0
   lane_clk setup, slow                   +1.053 ns        +1.327 ns
   link_clk setup, slow                   +2.252 ns        +1.762 ns
   lane_clk hold, slow                    +0.219 ns        +0.041 ns
   link_clk hold, slow                    +0.298 ns        +0.319 ns
   lane_clk setup, fast                   +2.932 ns        +3.010 ns
   link_clk setup, fast                   +3.687 ns        +3.842 ns
   lane_clk hold, fast                    +0.058 ns        +0.024 ns
   link_clk hold, fast                    +0.097 ns        +0.108 ns
   lane_clk skew, slow / fast             0.246 / 0.104    0.441 / 0.121
   link_clk skew, slow / fast             0.035 / 0.015    0.088 / 0.090
   electrical limits                      none missed      1 (max cap)
   global-route overflow (tracks)         16               50
   cell area                              686,854 um2      686,959 um2
   utilization                            48.13 %          48.13 %
   =====================================  ===============  ===============

The route and antenna lines of R07.1 are listed below.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   [INFO GRT-9010] 43 gcell edges exceed the adjusted capacity by 50 tracks; all have free tracks.

R07.2 gave the same reports, DEF and netlist as R07.1, byte for byte. The two
GDS files differ only in the 405 time stamps of the library and its cells,
and every other record is equal. The GDS script reported the same pin shapes
and labels as in R04, and ``check_floorplan.py`` passed on the final DEF.

4. Open items
=============

The inset moves the placement, and the new tree is worse than R04's. The lane
clock skew at the slow corner rose from 0.246 to 0.441 ns, and the fast-corner
hold on ``u_lane_input.lane_samples[49]`` is 0.024 ns, under the 0.03 ns that
the repair aims at. The final electrical report lists one fault that R07.0
does not have.

.. code-block:: text

   u_fifo.g_half[1].u_sram.u_macro/B_DOUT[15]    0.06    0.11   -0.04 (VIOLATED)

Repair on routed estimates in ``8_grt`` put the buffer of this SRAM output
(``max_cap16286``) 246 um straight above the pin, beyond the FIFO's upper
half and the descriptor. The routed net runs round both macros in 964 um of
wire, 713 um of it on Metal1, which explains the 0.11 pF. A trial (R07.3) that had repair cells in a macro halo join
the fence beside it was withdrawn. It changed the placement from the first
fence step on, and that run had neither the fault nor the 0.024 ns hold, but
the same ``8_grt`` on R07.1's tree still put the buffer in the same place, so
it did not act on the cause.

Sign-off was not run on R07.1, so whether its routing, clocks and electrical
checks pass is not known. DRC and LVS were not run on the GDS.

5. Decision
===========

The inset is set to 0 for now, so the committed flow repeats R04.11. The
whole sign-off run on R04.11 passed its routing check, whose checker does not
take the outside of the L for an obstruction, and its LVS, so the 194 markers
of the flow's own router are not counted there. The inset of 0.21 um remains
the fix for them, and it is taken once the capacitance fault and the skew of
R07.1 have a cause and a cure. The split of clock nets over their limit stays
in the flow, where it copies nothing on R04.11.

