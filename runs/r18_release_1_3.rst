.. ============================================================================
.. r18_release_1_3.rst
.. Release 1.3: spare-pool base, metal-only ECO 2
.. ============================================================================

========================================================
R18: Release 1.3, a Spare-Pool Base and a Metal-Only ECO
========================================================

1. New base and spare pool
==========================

Release 1.3 lays out all three revisions again from the RTL, constraints and
bench of release 1.2.1, on a base that holds a pool of spare cells
(specification, section 19). The outline, the pins, their order and the SRAM
placement are those of 1.2. ``scripts/compare_abstract.py`` reads the new
base's abstract equal to that of release 1.2.1 (outline 2367 x 1578 um, 319
pins, 33 obstruction lines).

The pool goes in right after the first global placement (``flow/spares.tcl``,
stage 4_1_gpl). Clusters of the plain recipe stand at the points of a 400 um
grid that clear the macros, fences, blockages and the crowded corners by the
distances of section 19.4, one more stands among the cells of each of the
segment manager, the burst scheduler and the register file, and the 121-cell
result-stage cluster stands beside the interpolator's result registers. The
final stage's pool report of the base reads as below.

.. code-block:: text

   spare cells          563 of 33083 placed cells (1.70 %)
   spare area           5770 um2, 0.185 % of the L core
   widest tie net       6 loads (spare_rs_tielo0)
   spare flop, clock net, its loads, reset net, chain/place, scan input net, scan output net
     spare_c00_f0  clknet_leaf_107_lane_clk_split_0  4  net14163  2/269  u_burst_scheduler.descriptor\[11\]  scan_q_6
     spare_c01_f0  clknet_leaf_130_lane_clk  6  net14167  2/49  u_burst_scheduler.frame_words\[6\]  scan_q_3

The pool holds 17 clusters of 26 cells and one of 121: 50 ``inv_1``, 48
``nand2_1``, 46 ``nor2_1``, 29 each of ``a21oi_1`` and ``o21ai_1``, 17 to 21
of each other gate type, 17 scan flops, 40 antenna diodes and 131 tie cells.
Every tie net carries six loads at most. A pitch of 450 um left 8 grid
clusters and 1.24% of the placed cells (candidate bases cand1 and cand2 of
section 2), so the pitch is 400 um, which gives 14 grid clusters and 1.70%.

Each spare flop's clock pin is on an ungated leaf of the domain of the flop
nearest to it (15 on ``lane_clk``, 2 on ``link_clk``), its reset is that
flop's synchronized reset, and the chains take it in by location. The flops
count among the ECO units of the tree builder, so their leaves hold six sinks
at most.

2. Global route on the new base
===============================

Each candidate base was built whole from the same netlist in about 2 minutes
on 8 threads, and judged by the overflow of the global route after the tree
(``8_grt``) and by the lane setup slack at 6.25 ns. The router stops its extra
rounds once every edge over its adjusted capacity still has free tracks, so
the figures below are those at its end. The slack is the final stage's where
the candidate was built to the end, else the tree stage's.

.. table:: Candidate bases, global route after the tree

   =========  ==============================================  ==============  ======================
   Base       Change                                          Overflow        Lane setup, slow
   =========  ==============================================  ==============  ======================
   1.2.1      none                                            16 on 14 edges  +0.660 ns (sign-off)
   v1         the pool, on a 400 x 320 um grid                7 on 6          +0.576 ns
   A          v1 and 40 um keep-outs at both corners          6 on 6          +0.161 ns (tree)
   B          A and a 20% density cap 240 um wide beside      4 on 4          +0.622 ns (tree)
              the descriptor
   C          A and the descriptor's input registers above    3 on 3          +0.326 ns (tree)
              its capture fence
   D          C and B's density cap                           4 on 4          +0.244 ns (tree)
   E          C with 60 um keep-outs, which reach into lane   none            none
              8's fence, where detailed placement failed
   cand1      A on a 450 um grid                              4 on 4          +0.296 ns
   cand2      C on a 450 um grid                              4 on 3          +0.695 ns
   F          cand2 and the FIFO's write registers at its     3 on 3          +0.052 ns
              channel's mouth
   G          cand2 with the SRAM branches at 0.85 ns         4 on 4          +0.690 ns
   H          G on a 400 um grid                              4 on 4          +0.617 ns
   H2         H and the result-stage fence (section 5)        3 on 2          +0.513 ns
   =========  ==============================================  ==============  ======================

The overflow of 1.2 lay at the descriptor SRAM's upper-left corner and the
notch's inner corner. The congestion report named the descriptor's write data
(``desc_mem_wdata``), the FIFO's write data (``fifo_wr_data``), the scheduler's
control data and the divider's lanes among the nets on those edges. The
descriptor's pins face up, while its write registers stood below it with the
segment manager, so all 64 bits turned round its left end. Its input
registers now stand in a fence above its capture fence, which cleared that
corner in the chosen base H2. A 40 um keep-out beside each corner removes the
cells whose pins crowded the last gcells. The FIFO write registers, fenced at
the channel's mouth (F), moved the crossing to their inputs and cost the
ring's read capture 0.6 ns, so they stay free. A density cap beside the
descriptor (B, D) left edges at its corner and added two at the column gap's
foot.

A lower capacity adjustment inside the keep-outs, where no cell needs pin
access, was tried on base H: the router's region adjustment only cuts
capacity, and the route ended 42 tracks over on 27 edges. It is not used.

H2 ends 3 tracks over on 2 edges: 2 on the gcell of the core margin at the
notch's inner corner, where the lanes 8 to 15, the trigger and the
divider's lane and valid bits cross to the hub band, and 1 on the half gcell
where column B's lowest bank meets the column gap. Both have free tracks, and
the detailed route ends with 0 violations. The pending row stays with these
figures.

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   capacity:15 usage:17   (828.0, 626.4) - (835.2, 633.6)
   capacity:8  usage:9    (1101.6, 1022.4) - (1108.8, 1029.6)

3. Hold and the ADC capture registers
=====================================

Each ADC input's capture register sits in its lane's fence along the notch,
clocked from a leaf at the mean register arrival. On base H2 the 192 capture
registers arrive on average 22 ps before the mean register arrival at the slow
corner (93 ps before to 60 ps after it) and 12 ps before it at the fast corner
(40 ps before to 20 ps after), from the final stage's placement estimates.
Sign-off's clock check reads every register on a port path within 0.110 ns
of the mean (at most 0.5 ns allowed) at each corner of both modes. No early
branch feeds them.

The final stage now counts the hold repair's cells by class
(``flow/hold_cells.tcl``): each is traced along its chain of buffers and delay
cells back to an ADC data port or forward to an SRAM pin. Counted the same
way, 1.2.1 has 363 (194 on the ADC inputs, 156 on SRAM inputs, 13
elsewhere).

.. table:: Hold and delay cells by class

   =========  =====  ==========  ===========  =========
   Base       All    ADC inputs  SRAM inputs  Elsewhere
   =========  =====  ==========  ===========  =========
   1.2.1      363    194         156          13
   v1         305    148         152          5
   cand1      453    194         256          3
   cand2      334    127         204          3
   F          478    183         283          12
   G          282    147         132          3
   H          266    194         72           0
   H2         278    193         79           6
   =========  =====  ==========  ===========  =========

With the capture at the mean, each ADC input needs about one delay cell. The
data leaves the ADC at the mean arrival and passes only its port buffer, so
the fast corner's hold with the 50 ps uncertainty and the repair's margins
is short by a few tens of ps on most bits. Which bits miss depends on the
leaf, and the count moved between 127 and 194 from base to base. The SRAM
inputs were the larger class. The SRAMs hold their inputs about 1 ns at the
slow corner, and the early branches led by 0.7 ns, so the data paths had to
cover the rest. At a lead of 0.85 ns (G, H, H2) the SRAM class fell to 72 to
132. The branches take the nearest trunk whose arrival fits, and the leads as
built spread from 0.39 to 0.93 ns at the slow corner (0.12 to 0.36 ns at the
fast corner).

The aim of 205 cells or fewer is missed. The chosen base has 278, against 363
in 1.2.1, and the ADC inputs alone hold 193 of them. Three changes were
tried: the new placement with the pool (v1, 305), the SRAM lead (G, 282) and
the grid pitch with the lead (H, 266). What limits the count is the capture
at the mean arrival, which finding DR-43 keeps, since an earlier capture
clock would take the ADC class's cells away but lead the mean.

4. Utilization and power
========================

The cells cover 685,406 um2, of which the pool takes 5,770 um2. With the
macros that is 47.63% of the L-shaped core, and 47.45% without the pool,
against 47.44% in 1.2.1 and the 46% target with its tolerance of 3 points.
Power is sign-off's, at the typical corner on the workload run, from the
record runs of section 7.

.. table:: Power of the base at both grades

   ===================  ========  ========  ==========================
   Grade                1.2.1     1.3       Pool
   ===================  ========  ========  ==========================
   140 MHz              44.1 mW   44.4 mW   0.100 mW (0.22%)
   160 MHz              48.4 mW   48.7 mW   0.112 mW (0.23%)
   ===================  ========  ========  ==========================

The pool's power is almost all in its 17 flops' clock pins. Its 546 other
cells draw leakage alone, 0.07 uW in all at the typical corner.

5. ECO 1 on the new base
========================

ECO 1 is made on the new base as before, with all layers free. On base H2 it
adds 212 cells (6 flops, 1 repair cell) and resizes 22, 234 of the budget of
250, moves 16 of 150, removes 130 and ends with 0 router violations. Its
final stage reads lane setup of +0.347 ns at 6.25 ns. The cone comparison
leaves the pool out (``--layout-only 'spare_*'``), which is no part of the
base's synthesis.

``scripts/check_pool.py`` compares the pool of ECO 1's final DEF with the
base's: the 563 instances, their masters, places and orientation, every tied
input's tie cell, every tie cell's loads and the pins left open. It reads
them equal. On a copy of ECO 1's DEF with one spare moved one site to the
right it fails, and ``make signoff`` runs both (``pool-check`` and
``pool-check-fault``).

.. code-block:: text

   check_pool: EQUAL pool, placement, tied inputs and tie loads
     placement  spare_c00_d0 is sg13g2_antennanp FIXED (1770.720, 619.920) FS in the base,
                sg13g2_antennanp FIXED (1771.200, 619.920) FS in the layout
   check_pool: DIFFERENT, 1 difference

6. ECO 2 as a metal-only change
===============================

The patched RTL is synthesized and its changed cones found as before. The
patch logic is then mapped onto the pool's gate types alone, with every other
library cell barred, and the comparison fails on any other master. The 1.2
patch of 52 gates maps to 58: 13 ``inv_1``, 11 ``nand2_1``, 10 each of
``o21ai_1`` and ``a21oi_1``, 9 ``nor2_1``, 2 each of ``xor2_1`` and ``or2_1``
and 1 ``and2_1``. ``scripts/spare_assign.py`` gives each gate a free spare of
its type and rejects a type the pool lacks, more gates than free spares and a
spare given twice (12 tests in the check steps).

The stage (``flow/11_eco_metal.tcl``) rewires the spares, reconnects the six
result registers' data pins, ties the inputs of base gates that the change
frees to pool tie nets and opens their outputs, and checks at its end that no
cell was added, removed, moved or resized, fill included. Only the changed
nets are routed. A second session reads the patched DEF, turns every other
net into special wiring, routes the changed nets and hands their wires back.
On a copy of 1.2.1's routed base, plain incremental routing moved 2 and 13
other nets for 60 and 200 reconnections, and ``dont_touch`` on every other
net 1 and 15, while the held wiring moved none.

The whole ECO was run on two candidate bases, each timed at 6.25 ns at both
corners from the final stage's extraction.

.. table:: Trial metal-only ECO 2 on each candidate base

   ====  =========================  ======================  ======================  ========================
   Base  Spares used                Patch setup, slow       Patch setup, fast       Lane setup, slow / fast
   ====  =========================  ======================  ======================  ========================
   H     58, of them 32 in 5 grid   −2.119 ns               not read                −2.119 / +2.134 ns
         clusters above the notch
   H2    58, all in cluster ``rs``  +1.350 ns               +4.126 ns               +0.451 / +2.126 ns
   ====  =========================  ======================  ======================  ========================

On base H the timing-driven placement had put the divider's last stage above
the notch and the result registers right of it, 1.2 mm apart, so the cones'
fixed ends lay on both sides, and weak spare gates drove the long wires
between clusters. Base H2 holds both register groups in a fence round the
result-stage cluster (``spare_result_fence``), every gate takes a spare of
that cluster within 45 um of the result registers (17.8 um on average), and
the worst patch path runs from ``g_divide[3].remainder[1]`` through 18 spare
gates (3.45 ns) to ``fine_position[3]``. The cluster holds every type the
mapping needs with room to spare (16 ``inv_1`` for 13, 14 ``nand2_1`` for 11,
12 each of the AOI, OAI and NOR2 for 9 to 10), so it stays as sized from the
1.2 trial.

.. code-block:: text

   spares used 58 (cluster rs 58)   cells added 0   removed 0   moved 0   resized 0
   pins reconnected 6   nets rerouted 110   held nets released 0   router violations 0
   antenna nets after the route 0

The router's 110 nets are the 58 new ones and 52 base nets that the patch
reads or drives or whose tie loads it took, 7 of them tie nets that lost their
last load and now carry no wire. Sign-off counts 117 nets rerouted against
the base DEF. No antenna repair was needed. A reroute from
Metal3 up cleared 11 antenna nets on an earlier trial, and no spare diode has
been used yet.

Sign-off's frozen check keeps the base layers (every cell and fill in place),
the pins, their order, the outline and the clock tree. Its ``layers`` list
names the layers that must not change: with Metal1 to Metal5 and Via1 to Via4
listed, every item failed on the patch's own wiring, so the list names
TopVia1, TopMetal1, TopVia2 and TopMetal2.

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   base_layers 0 changes   pins 0   pin_order 0   outline 0   clock_tree 0
   layer/TopVia1 0   layer/TopMetal1 0   layer/TopVia2 0   layer/TopMetal2 0
   cells_added 0   cells_removed 0   cells_resized 0   cells_moved 0   nets_rerouted 117

``scripts/compare_gds_layers.py`` compares the base's and ECO 2's GDS layer by
layer (flattened XOR in 400 um tiles, 37 s on 8 jobs). Every base layer and
TopVia1 and TopMetal1 are equal, and only Metal1 to Metal5 and Via1 to Via4
differ. TopVia2 and TopMetal2 carry no shapes in either. On a copy of the base
GDS in which one placed cell's Activ shape is moved 0.1 um, the comparison
fails on Activ alone. ``make signoff`` runs both (``gds-layers`` and
``gds-layers-fault``).

.. code-block:: text

   Activ  1  equal   GatPoly  5  equal   Cont  6  equal   NWell 31  equal   pSD 14  equal
   Metal1 8  differs, allowed (161 XOR shapes)   Via1 19  differs, allowed (293)
   Metal2 10 differs, allowed (463)   ...   Metal5 67  differs, allowed (13)
   TopVia1 125  equal   TopMetal1 126  equal
   compare_gds_layers: EQUAL outside Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

7. Sign-off runs and release 1.3
================================

The six levels were run whole with ``--record`` on the layouts above, four
at a time on four threads each (the base levels on seven), each from its own
clone with the same build folder, and each level's rows of
``runs/signoff.csv`` were taken from the clone that ran it (commit
``e988594``). All six ended SIGNOFF PASS.

.. code-block:: text

   SIGNOFF PASS acqmem: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS acqmem_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS acqmem_eco1: 30 passed; not applicable: lock, rebuilt, levels, record
   SIGNOFF PASS acqmem_eco1_160: 30 passed; not applicable: lock, rebuilt, levels, record
   SIGNOFF PASS acqmem_eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS acqmem_eco2_160: 29 passed; not applicable: lock, rebuilt, levels, faults, record

.. table:: Coverage and mutants of the record runs

   ===============  ====================  ==================  ============  ================
   Level            Lines                 Branches            Mutants, all  Mutants, control
   ===============  ====================  ==================  ============  ================
   acqmem           99.5% (1000 of 1005)  98.7% (390 of 395)  28 of 30      17 of 20
   acqmem_160       99.9% (1004 of 1005)  99.7% (394 of 395)  28 of 30      17 of 20
   acqmem_eco1      99.3% (1024 of 1031)  98.5% (403 of 409)  27 of 30      17 of 20
   acqmem_eco1_160  99.7% (1028 of 1031)  99.3% (406 of 409)  27 of 30      17 of 20
   acqmem_eco2      99.5% (1000 of 1005)  98.7% (392 of 397)  28 of 30      17 of 20
   acqmem_eco2_160  99.9% (1004 of 1005)  99.7% (396 of 397)  28 of 30      17 of 20
   ===============  ====================  ==================  ============  ================

Coverage and mutants equal those of release 1.2.1 at every level, as the
RTL and the bench are unchanged. The surviving mutants are the same.

8. Synchronizer MTBF on the new layouts
=======================================

``make mtbf`` ran on the sign-off outputs of the six record runs, whose
layouts are those of the release run (each final DEF byte-equal), in 2486 s on
three jobs. The first-stage cell is ``sg13g2_sdfrbpq_1`` in all 36 places of
each layout, and its tau is that of release 1.2.1 (105.7 ps at the slow
corner, within the 135 ps of specification section 18.4). The settling time of
each crossing is sign-off's setup slack from the first stage to the second,
and it changed with the new placement. The lane reset synchronizer has the
least, 4.683 ns at 160 MHz, and sets the block's figure.

.. table:: Block MTBF at the slow corner

   =========  ==================  ==================
   Grade      1.2.1               1.3
   =========  ==================  ==================
   140 MHz    3.9e11 years        1.3e10 years
   160 MHz    7.1e7 years         2.4e6 years
   =========  ==================  ==================

Every level meets the 1000 years of section 18.4 (the ECO levels lie within
0.1% of the base). Section 18.4's own estimate, 20 lane bits at 50 MHz with
the least lane settling, gives 7.7e4 years at 160 MHz.

Release 1.3 is commit ``e988594``. A fresh clone of it, with ``build/`` on an
empty folder and an empty environment but for the tool paths, ran ``make
signoff THREADS=8 SIGNOFF_THREADS=7``: 27 steps in 105 minutes (6276 s), all
passed, while the kit's extra DRC rules (section 9) and a CI run shared the
machine. Each of the six levels ended SIGNOFF PASS under the release bars,
with nothing open, and each level's record check passed against the rows
above. The release run's final DEF of each revision is byte-equal to the one
that the record runs read.

.. code-block:: text

   SIGNOFF PASS acqmem: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS acqmem_160: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS acqmem_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS acqmem_eco1_160: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS acqmem_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS acqmem_eco2_160: 31 passed; not applicable: rebuilt, levels, faults
   equivalence of build/eco1/flow/final.v: exit 0
   equivalence of build/eco2/flow/final.v: exit 0
   scan chain 0: flushed, 910 flops ... scan chain 7: flushed, 554 flops
   check_pool: EQUAL pool, placement, tied inputs and tie loads
   pool check on a layout with one spare moved: exit 1
   compare_gds_layers: EQUAL outside Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
   layer comparison with one Activ shape moved: exit 1
   27 passed, 0 failed

9. Extra DRC rules
==================

The release bars leave out the kit's extra DRC rules at this size. They were
run on the GDS of each revision from the record runs' build folder, by
sign-off's drc check alone (``--only drc``) with ``extra_rules`` on in an
uncommitted copy of the configurations, on two cores each, three runs side by
side. Each GDS is equal to the release run's apart from the writer's dates
(``scripts/compare_gds.py``, all three revisions). The main rules and the
maximal rule set, 862 rules, found no marker in any of the three layouts
(10646, 10689 and 10752 s).

.. code-block:: text

   Number of DRC errors for maximum rule set: 0     (acqmem, acqmem_eco1, acqmem_eco2)
   PASS  drc          3 of 3 items passed, 10646 s   (acqmem; 10689 s eco1, 10752 s eco2)

10. Not checked
===============

- The global route after the tree ends 3 tracks over the adjusted capacity
  on 2 edges, a target missed after the attempts of section 2.
- The hold aim of 205 cells is missed (278, section 3).
- Sign-off's ``layers`` list of ECO 2's frozen check names the four top
  layers that must not change. The layers that a metal-only change may alter
  are held to Metal1 to Metal5 and Via1 to Via4 by ``base_layers`` and by the
  GDS layer comparison, which no check of sign-off makes.
- The metal-only stage's spare-diode repair has never run, since no antenna
  violation was left after a layer change on any trial. Its freed-gate and
  constant ties ran only on a synthetic patch, not on a real change.
- The pool's spare flops, delay cells and MUX2s are untried by any change.
- Density was not checked, and the block carries no fill.
- The base's lane setup at 160 MHz fell from +0.660 to +0.414 ns, and ECO 1's
  from +0.204 to +0.096 ns. Both pass, with less margin than in 1.2.1.

11. Release 1.3 against 1.2.1
=============================

The figures of release 1.3 against those of 1.2.1 are listed below at each
grade, from the whole sign-off run of each level (``runs/signoff.csv`` at each
commit) and the final stage's reports. Empty cells were not compared.

.. table:: Release 1.3 against 1.2.1

   =======================================================  =====================  ================================  ===============  ===============  ===============  =========================================
   Figure                                                   acqmem 1.2.1           acqmem 1.3                        eco1 1.2.1       eco1 1.3         eco2 1.2.1       eco2 1.3
   =======================================================  =====================  ================================  ===============  ===============  ===============  =========================================
   Power at 140 MHz, workload (mW)                          44.1                   44.4                              48.1             48.5             44.1             44.4
   Power at 160 MHz, workload (mW)                          48.4                   48.7                              53.4             53.7             48.4             48.7
   of it spare pool at 140 / 160 MHz (mW)                                          0.10 / 0.11
   Placed cells (of them spares)                            32,506                 33,083 (563)                      32,584           33,165 (563)     32,558           33,083 (563)
   Utilization over the L core, routed                      47.44%                 47.63% (47.45% without the pool)  47.48%           47.67%           47.45%           47.63%
   Lane setup at 140 MHz, slow (ns)                         +1.553                 +1.306                            +1.097           +0.988           +1.553           +1.226
   Lane setup at 160 MHz, slow (ns)                         +0.660                 +0.414                            +0.204           +0.096           +0.660           +0.333
   Link setup, slow (ns)                                    +3.106                 +3.075                            +3.106           +3.075           +3.106           +3.075
   Hold, fast / slow (ns), both grades                      +0.042 / +0.190        +0.046 / +0.155                   +0.042 / +0.190  +0.046 / +0.155  +0.042 / +0.190  +0.044 / +0.142
   Hold and delay cells                                     363                    278
   Clock skew (ns)                                          0.306                  0.248                             0.306            0.248            0.306            0.256
   Global route after the tree, over the adjusted capacity  16 tracks on 14 edges  3 on 2
   ECO cells added or resized, moved                                                                                 232, 18          234, 16          52, 0            0, 0 (58 spares wired, 117 nets rerouted)
   =======================================================  =====================  ================================  ===============  ===============  ===============  =========================================

The base lost 0.25 ns of lane setup at 160 MHz against 1.2.1. Its worst path
now runs from the interpolator divider's first stage into its second, which
stretch towards the last stage that the result-stage fence holds beside the
spare cluster (section 2). ECO 1 at 160 MHz keeps +0.096 ns at
sign-off on a scheduler path, where the ECO stage's own extraction read
+0.347 ns, since that extraction reads the patched paths early (as in 1.2).
ECO 2 spends no cell. Its worst path is the base's, 0.08 ns slower from the
coupling of the new wires beside it, and its patch paths keep more than 1 ns
at the slow corner.
