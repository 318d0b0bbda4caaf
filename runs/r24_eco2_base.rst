.. ============================================================================
.. r24_eco2_base.rst
.. A new 8k base for ECO 2, the route and hold figures, and the release run
.. ============================================================================

===================================================================
R24: A New 8k Base for ECO 2, and the Release Run of Release 1.6
===================================================================

In the release run of run record R23 the 8k part's ECO 2 missed setup at both
grades, every level failed ``record`` for want of rows, and the global-route
overflow of both bases stood above its figure before the RTL repairs. This
record gives the new 8k base on which ECO 2 closes, the attempts on the
overflow and the hold cells of both parts, the ``--record`` runs and the
release run. The runs are named below and listed in ``runs/runs.csv``.

.. table:: Runs of this record

   =======  ======================================================  ================
   Run      What it is                                              Sources
   =======  ======================================================  ================
   R24.a    8k result-stage cluster sized from the 8k ECO 2         work tree
            mapping
   R24.b    R24.a, scan chains cut again after the final global     work tree
            placement
   R24.c    R24.b, a soft blockage beside the notch's inner corner  work tree
   R24.d    result-stage registers kept together on their chain,    work tree
            with and without R24.b and R24.c
   R24.e    R24.d with R24.b and R24.c, leaves of ADC capture       work tree
            registers alone fed one level earlier
   R24.f    R24.c with those early leaves, with SRAM leads of 0.85  work tree
            and 0.95 ns, and R24.c with a lead of 0.95 ns alone
   R24.g    R24.c, leaves of mostly ADC capture registers fed one   ``f1430ee``
            level earlier
   R24.h    R24.g, delay cells at six endpoints that sign-off       ``b0fad2d``
            flags
   R24.i    16k ECO 1 repaired to 0.5 ns past zero                  ``af97efc``
   R24.j    ``--record`` runs of the nine levels                    ``b0fad2d``,
                                                                    ``af97efc``
   R24.k    the release run                                         ``c3e5524``
   R24.l    free sites beside the route repair's delay cells        ``11d005f``
            filled again, and the ECO levels' spent cells recorded  ``0e2ae45``
   =======  ======================================================  ================

Every run used 8 threads for the layout flow and 4 for the ECO stages, and
each stage repeats exactly at those counts: the final DEF of every level of a
clean clone equals that of the trial of the same sources, byte for byte.
R24.a to R24.g were judged by the flow's final stage. Their overflow is the
global router's own count at the end of its pass in the clock-tree stage's
global route. For the layouts of R24.g on, the figure is also given as the
congestion report counts it at the end of that stage, after the repair's
incremental routes, which is the figure of ``signoff/pending`` and of run
record R23.

1. ECO 2 on the 8k base
=======================

The 8k result-stage cluster is now sized from the 8k part's own ECO 2 mapping,
as the 16k part's is (design specification, section 19.4): 58 gates, inv_1 14,
o21ai 12, a21oi 10, nand2 9, nor2 5, or2 4, and2 3 and xor2 1. Each of those
types holds the mapping's count plus a quarter, rounded up, and no fewer than
before, which gives inv_1 18, o21ai 15, a21oi 13, or2 5 and and2 4. On R24.a
ECO 2 took all 58 gates from the cluster, and still missed 6.25 ns by 0.198
ns at the final stage. The path starts at ``g_divide[3].remainder[1]``,
whose output drove 0.200 pF:

.. code-block:: text

   2.748 ^ u_trigger.u_interp.g_divide[3].remainder[1]$_DFF_PP0_/Q  (0.200 pF, 1.236 ns)
   3.124 v spare_rs_g16/Y (sg13g2_inv_1)
   ...
   7.232 ^ spare_rs_g72/X (sg13g2_xor2_1)
   -0.198 slack (VIOLATED)                       final stage, 6.25 ns

In the base that register's output drives only the scan input of the next
flop on its chain, ``g_divide[2].remainder[2]``, 0.139 pF of wire away. The
chains were cut by the places of the plain first placement, where the two
registers stood side by side, and the final global placement then took
``g_divide[2]`` to (259, 684) um, about 900 um from ``g_divide[3]``. Such a
hop costs nothing in the base, where the output has no other load, and
loads ECO 2's first gate. The same had held in R23: its path began with 0.128
pF on the same register.

The final global placement now cuts the chains again by its own places and
stitches them again before repair (design specification, section 11.1). On
R24.b the 8k part's hops fell from 275 to 194 mm in all, and ECO 2 met both
grades. A variant kept the result stage's registers together on their chain
instead (R24.d), so that their hops stay inside the stage, but consecutive
result registers then took about 30 hold cells on their shift paths and were
set aside.

The ECO stage's trial of a candidate base now fails on timing as well as on
its route (``4f81948``): ``make eco2-gds`` times the final database again at
the lane period of each of the part's grades, at both corners, and fails on
any negative setup or hold. On the ECO 2 layout of the release run of R23 it
fails:

.. code-block:: text

     7.1428 ns  slow setup lane_clk   0.157 ns  ok     u_trigger.u_interp.fine_position[5]$_DFF_PP0_/D
     6.2500 ns  slow setup lane_clk  -0.736 ns  MISSED u_trigger.u_interp.fine_position[5]$_DFF_PP0_/D
   grade slack: FAILED

Sign-off had read that layout at -0.220 ns at 7.1428 ns, 0.377 ns below the
stage, on the same 0.128 pF wire. The stage's timing at the slower grade
would not have caught that miss alone, so a candidate base's ECO levels were
also timed by sign-off (``--only timing``) here before the base was taken.
On the new base the check passes at both grades:

.. code-block:: text

     7.1428 ns  slow setup lane_clk   1.332 ns  ok     u_trigger.u_interp.g_divide[1].remainder[1]$_DFF_PP0_/D
     6.2500 ns  slow setup lane_clk   0.439 ns  ok     u_trigger.u_interp.g_divide[1].remainder[1]$_DFF_PP0_/D
   grade slack: met at every grade and corner

2. Overflow and hold cells of the 8k base
=========================================

Before the RTL repairs the 8k base ended its global route 3 tracks over on 2
edges with 278 hold and delay cells. Each change of the base moved both
figures, and the hold cells most. Nearly all of them sit at ADC and SRAM
inputs, and the ADC inputs' share is set by where the tree puts the capture
registers: their hold budget counts from the mean register arrival, and their
data passes only a port buffer. On R24.d's variant with the chains cut again
the capture register of ``adc_data[40]`` was clocked 0.072 ns after the port
reference at the fast corner, which left +0.022 ns of hold before the repair's
margin of 0.05 ns, so it took a delay cell, as nearly all 192 inputs did:

.. code-block:: text

   0.626   input external delay (port reference)
   0.671 ^ port_buffer15326/X (sg13g2_buf_2)
   0.698   u_lane_input.lane_samples[40]$_DFF_P_/CLK, clocked 10 levels deep
   +0.022  hold slack without the delay cell, before the margin

Leaves whose sinks are registers alone, at least half of them ADC capture
registers, are now fed one level earlier, from the net that feeds their own
driver, where that net has room under the fanout limit (``f1430ee``; design
specification, section 19.7). Leaves of capture registers alone were too
few: on R24.e and R24.f five to seven leaves qualified. With the rule of half
or more, eleven leaves of the 8k base and twelve of the 16k base moved.

.. table:: 8k base of each attempt

   ============================================  ==========  ====================  ==========  ==========
   Run                                           Overflow    Hold cells, ADC/SRAM  Lane setup  ECO 2
   ============================================  ==========  ====================  ==========  ==========
   R24.a, cluster from the 8k mapping            11 on 10    276, 156/120          +0.454 ns   -0.198 ns
   R24.b, chains cut again                       5 on 4      329, 199/130          +0.611 ns   met
   R24.c, R24.b and the notch box                4 on 4      325, 193/132          +0.517 ns   not run
   R24.d, grouped registers, notch box           2 on 2      343, 210/133          +0.643 ns   not run
   R24.d, grouped registers alone                1 on 1      309, 178/130          -0.151 ns   not run
   R24.d, grouped, chains cut again, notch box   3 on 3      326, 193/103          +0.545 ns   stage failed
   R24.e, R24.d's last with early leaves         2 on 2      321, 186/103          +0.525 ns   met
   R24.f, early leaves, SRAM lead 0.85 ns        1 on 1      280, 147/133          +0.578 ns   not run
   R24.f, early leaves, SRAM lead 0.95 ns        5 on 5      271, 149/122          +0.579 ns   not run
   R24.f, SRAM lead 0.95 ns alone                2 on 2      323, 200/122          +0.463 ns   not run
   R24.g, leaves of mostly capture registers     1 on 1      264, 131/132          +0.439 ns   met
   ============================================  ==========  ====================  ==========  ==========

Lane setup is the final stage's at 6.25 ns, and ECO 2 the final stage's
timing of its layout at 6.25 ns. On the grouped variant with chains cut
again, ECO 2's stage stopped before its timing, and the cause was not
examined once that variant was set aside; the 30 hold cells of its shift
paths are among the 326. With the SRAM lead of 0.95 ns, ECO 1's stage
stopped on a register of the scheduler left outside its fence by detailed
placement, and that lead was set aside with it.

The box beside the notch's inner corner (R24.c, design specification,
section 19.7) keeps the final global placement off 43 by 77 um next to the
notch's right edge, where that corner had been over in every layout of R23.
R24.c still had one edge over there, by one track, and R24.g has none. At the
end of the clock-tree stage R24.g's congestion report reads 2 tracks over on 2
edges, one beside the descriptor's upper-left corner and one at the foot of
the column gap.

3. Hold at sign-off
===================

Sign-off's timing of R24.g's ECO levels at 6.25 ns (``--only timing``) found
setup met and two endpoints short of hold at the fast corner, by 0.0001 ns:
scan hops from the line buffers into the ring's read capture registers
``line_rd_data[243]`` and ``line_rd_data[228]``, which the flow had read at
+0.050 ns. Sign-off clocks the capture register's branch behind the ring's
capture gate 0.095 ns later than the flow does, against 0.046 ns later at the
launching register. With a delay cell at ``line_rd_data[243]`` alone the next
one failed, and four more read +0.0002 to +0.0025 ns, so the route repair
stage now gives each of the six a delay cell beside its driver (``b0fad2d``;
design specification, section 19.7). ``acqmem_160``'s slack check then
passed, with the worst hold at +0.0026 ns on another of those registers.
The base has 270 hold and delay cells with them.

4. The 16k part
===============

The 16k base follows the same flow, with no box beside the notch and no
flagged endpoints. Its global route ends 2 tracks over on 2 edges, against 3
on 3 in R23, one in the notch's inner corner and one at the foot of the column
gap, and it has 256 hold and delay cells (146 at ADC inputs and 105 at SRAM
inputs). ``--record`` of ``acqmem_16k_eco1`` on it failed sign-off's setup by
0.011 ns, from ``rearm_due`` through two new gates to ``line_rd_addr[1]``:

.. code-block:: text

   2.591 ^ u_segment_manager.rearm_due$_DFF_PP0_/Q
   4.777 ^ eco1_cell_326/Y (sg13g2_nor4_1)     78.9 fF, 1.802 ns
   6.000 v eco1_cell_328/Y (sg13g2_o21ai_1)    57.0 fF, 1.224 ns
   8.325 v u_burst_scheduler.line_rd_addr[1]$_DFFE_PN0P_/D
   -0.011 slack (VIOLATED)                      sign-off, 7.1428 ns

The ECO stage repairs its patched paths to a margin past zero on global
routes, 0.35 ns in both parts. The 16k part now takes 0.5 ns (``af97efc``),
and its ECO 1 spends 215 of 250 cells and moves 4; sign-off's slack check
passed on it.

5. Record runs
==============

Each level's ``--record`` run took the checks bench, size, placement,
routing, power, slack, constrained and exceptions, and wrote 17 figures to
``runs/signoff.csv``. The 8k levels ran on a clean clone of ``b0fad2d``, the
16k base and ECO 2 on one of ``f1430ee`` and the 16k ECO 1 on one of
``af97efc``; between those commits the 16k base and ECO 2 are the same byte
for byte, and the release run's final DEF of every level equals that of its
record run. Every record run ended with each of its checks passed, and the
rows were committed in ``c3e5524``. The record of ``acqmem_16k_eco1`` at
``b0fad2d``, with a repair margin of 0.35 ns, failed on setup (section 4) and
its rows were not kept.

6. The release run
==================

The release run is the clean clone of ``c3e5524`` beside the project, with
``build/`` on an empty folder and an empty environment but for the tool paths,
running ``make signoff THREADS=8 SIGNOFF_THREADS=4``. Its final DEF of every
level equals that of the record run of the same sources. The verdicts of the
levels that had ended when this record was written, without their lists of
checks that do not apply:

.. code-block:: text

   SIGNOFF FAIL acqmem (not signed off): 30 passed; failed: drc
   SIGNOFF FAIL acqmem_160 (not signed off): 30 passed; failed: drc
   SIGNOFF FAIL acqmem_eco1 (not signed off): 31 passed; failed: record
   SIGNOFF FAIL acqmem_eco1_160 (not signed off): 31 passed; failed: record
   SIGNOFF FAIL acqmem_eco2 (not signed off): 29 passed; failed: drc, record
   SIGNOFF FAIL acqmem_eco2_160 (not signed off): 29 passed; failed: drc, record
   SIGNOFF PASS acqmem_16k: 30 passed
   SIGNOFF FAIL acqmem_16k_eco1 (not signed off): 31 passed; failed: record
   SIGNOFF FAIL acqmem_16k_eco2 (not signed off): 30 passed; failed: record

``acqmem`` and ``acqmem_160`` failed ``drc`` on one marker:

.. code-block:: text

   fail rule/NW.b: 1 of '5.1.NW.b : Min. NWell space or notch (same net). ...' at (1598.40, 974.03) in acqmem

It lies 0.48 um left of ``hold_fix16929``, one of the six delay cells of the
route repair stage (section 3), where that stage had removed the fill cells
under the new cell and left a site of the row empty. The ECO levels' own
legalization fills such gaps, the route repair stage did not. It now places
fill cells on the free sites after its delay cells (``11d005f``), 16 of them
on the 8k base, with no other change of the layout. Sign-off's DRC of the 8k
base so repaired (``--only drc``, a trial build equal to ``11d005f``) passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1253 s

The ECO levels failed ``record`` on one item each:

.. code-block:: text

   fail listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_cells_spent

The figure comes from the goals check, which the record runs of section 5 had
left out. ``--record`` runs of the frozen and goals checks on the release
run's layouts wrote it for the six ECO levels (``0e2ae45``): 212 for the 8k
ECO 1, 215 for the 16k ECO 1 and 0 for both ECO 2 levels, the same as the
release run's own figures.

The figures of every level that ended are in the README's table. ECO 1's
changed endpoints on the 16k part, from the release run's sign-off facts,
are met at all three corners; the worst setup, +0.422 ns at the slow corner,
is the level's worst path. The 8k base's worst hold is +0.003 ns at the fast
corner, at a read capture register of the ring beside the six of section 3.

The project's own checks on the layouts of every level that had ended
passed: equivalence of each ECO netlist to its patched RTL, the scan shift
and reset simulations, the reset-domain and floorplan checks, the 16k
part's patched endpoints, and both parts' pool and layer comparisons, each of
the last two failing on its faulty copy as it must. The 8k part's MTBF step passed at all six levels,
at the slow corner: 1.0e10 years at 140 MHz and 1.9e6 years at 160 MHz for
every revision, against 1000 years. The 16k part's MTBF and the kit's extra
and density rules on the six GDS (``make rules``, one core a run) had not
ended when this record was written, 2 hours 50 minutes into the run.

7. Not checked
==============

* The release run of the current sources, ``0e2ae45`` and later, which
  differ from ``c3e5524`` by 16 fill cells in the 8k layouts and by the
  record rows of the ECO levels, was not made. Release 1.6 needs it.
* The release run's remaining steps, the 16k part's MTBF and ``make
  rules``, had not ended when this record was written, and their
  results are not part of it. The extra rules were seen to pass, and the
  density rules to fail for want of fill, only on the GDS of a trial base of
  R23.
* ECO 2's stage stopped on one variant of R24.d, and its cause was not
  examined, since the variant was set aside for its hold cells.
