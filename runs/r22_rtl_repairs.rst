.. ============================================================================
.. r22_rtl_repairs.rst
.. Four RTL repairs, every level laid out and signed off again
.. ============================================================================

=====================================================================
R22: Four RTL Repairs and a New Layout of Every Level
=====================================================================

Four faults of the base RTL, found at the block's ports, were repaired in the
sources that every revision of both parts shares (design review DR-56 to
DR-59). Each has a testbench case that failed before its repair and passes
after it. Because the repairs change the netlist of every level, both parts'
bases were laid out anew from an empty build folder, both ECOs were made
again on each new base, and all nine levels were signed off with
``--record``. Seven levels end SIGNOFF PASS. ``acqmem_eco1_160`` misses setup
by 0.352 ns, and ``acqmem_16k_eco1``'s ECO stage spends 279 cells against its
budget of 250. No release run was made. The runs are named below and listed in
``runs/runs.csv``.

.. table:: Runs of this record

   =======  ===================================================  ================
   Run      What it is                                           Sources
   =======  ===================================================  ================
   R22.a    both bases from RTL to GDS and views, from an        ``ae0baab``
            empty build folder, and their ``--record`` runs
   R22.b    8k ECO 1 with the released ECO stage                 ``ae0baab``
   R22.c    8k ECO 1 with the 16k part's stage settings          work tree
   R22.d    R22.c with the scan link chosen by both neighbours   ``d755c35``
   R22.e    three variants of R22.d, each set aside              work tree
   R22.f    both ECOs of both parts on R22.a, and their          ``db33f14``
            ``--record`` runs
   =======  ===================================================  ================

All runs used 8 threads for the flow, 4 for the ECO stages of R22.f and 4 for
each sign-off run. Runs of R22.f shared the machine with up to five other
sign-off runs.

1. The repairs and their tests
==============================

Each repair is a commit of its own, whose message tells the fault, and the
testbench cases are in the three commits after them.

.. table:: Repairs and the cases that show them

   ======  ============================================  ============  ==========================================
   Fault   Repair                                        Commit        Case, and what it read before the repair
   ======  ============================================  ============  ==========================================
   DR-56   trailer marks cleared while the link side     ``8fd9ece``   ``test=lane_reset``: STATUS 00007f00 after
           sees the lane reset                                         the late trailer, then START_BUSY
   DR-57   comparators and interpolator on the active    ``d552a5d``   ``test=trigger_align``: EXTERNAL 0 FINE 32
           set, restart from ``acq_start``                             where the started set gives EXTERNAL 1
   DR-58   the descriptor write counts as unread in the  ``06d52eb``   ``test=start_refused``: START accepted at
           START check and the snapshot                                offsets 5 to 7, ERROR 00000000
   DR-59   handshake data without reset, the first       ``ae0baab``   ``make status-monitor``: a capture of a
           status turn after a clear skipped, rule R3                  snapshot that changed after its
                                                                       acknowledge; ``make reset-check``: 37 R3
   ======  ============================================  ============  ==========================================

The three bench cases failed in the 8k part at 7.1428 and 6.25 ns and in the
16k part, in the base and both ECO revisions, on the RTL of ``f787691``, and
pass on the repaired RTL. The START sweep takes the START's command word at
every lane cycle from 12 before to 2 after the segment's last sample, since
whether a START meets the gap depends on the link clock's phase: 1 to 4 of
about 22 runs were accepted in each configuration. The STATUS read of that
case caught the gap once or twice in each configuration but ECO 1 of the 8k
part at 6.25 ns, where it caught nothing.

The status monitor reads the register file's own signals, which sign-off's
design check refuses in its bench (``bench/inside``), so it is built only
with the define ``ACQMEM_STATUS_MONITOR`` and runs in ``make status-monitor``
(8k) and ``make status-monitor-16k``, which the test command includes. With
the register file of ``06d52eb`` it fails:

.. code-block:: text

   BENCH FAIL 29265 ns lane 4098 link 2927: status capture at link edge 2927 of a
     snapshot that changed after its acknowledge
   BENCH FAIL 8715 ns lane 1220 link 872: status capture at link edge 872 while the
     link side is cleared took RUNNING 1 ... TRIG_COUNT 4, expected the reset values

On the repaired RTL it checks 800, 531 and 813 captures in the 8k part's
``reset_parity``, ``lane_reset`` and ``link_reset`` runs and 1235, 656 and
959 in the 16k part's. RTL simulation resolves every crossing cleanly, so the
monitor shows the protocol, not a metastable capture.

The reset-domain check's new rule R3 failed the synthesized netlist of the
RTL before the repair with 37 violations: the status fields from the
snapshot, ``error[1]`` from the START refusal flag, and ``command_start``
and ``command_stop`` from the transfer flags. The first two were the fault;
the last two were the same cause in the other direction, which the carried
set now removes. Both parts pass with none. A flip-flop whose one load is
another flip-flop of its domain counts as a synchronizer's first stage, so
R3 cannot see a qualified capture into a single register (the shadow set
was one before the carried set).

The bench figures of the sign-off runs are unchanged: ``bench_cycles``
12543 and 13493 for the 8k base, 12438 and 13414 for 8k ECO 1, 18006 for the
16k base. The new cases add 0.1 to 1 ms of simulated time to their runs,
the most to the 16k part's ``start_refused`` (0.79 to 1.70 ms of a 3.2 ms
watchdog).

2. The new bases
================

The repairs add 64 flip-flops of the carried set (66 in the 16k part) and
remove the trigger's 39 threshold registers. Synthesis gives 19,112 cells
in the 8k part and 19,380 in the 16k part, and meets 6.25 ns by its own
estimate with 0.02 ns to spare, on the interpolator's divider as before.
``make signoff`` ran from an empty build folder on a clean clone of
``ae0baab`` (R22.a). The flow's final stage reads:

.. table:: Final stage of the new bases

   ====================  ==================  ==================  =================================
   Part                  Lane setup, slow    Link setup, slow    8_grt overflow
   ====================  ==================  ==================  =================================
   8k, at 6.25 ns        +0.575 ns           +3.074 ns           13 tracks on 13 edges, 11 in the
                                                                 hub band and 1 in the column gap
   16k, at 7.1428 ns     +0.361 ns           +2.997 ns           1 track on 1 edge
   ====================  ==================  ==================  =================================

Detailed routing ends with no violation in both parts. The overflow of the
8k base is larger than the 1.3 base's (3 tracks on 2 edges), and no attempt
was made on it. The pending rows of both parts give the new figures. The
routed pictures are ``doc/images/acqmem_routed.png`` and
``runs/images/r22_acqmem_16k_routed.png``.

The three bases' ``--record`` runs end SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS acqmem: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS acqmem_160: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS acqmem_16k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The same five mutants as before survive at every level (run record R19,
section 6), among them the status gate's reset term, which the repair kept.

3. ECO 1 on the new 8k base
===========================

The released ECO stage (R22.b), with setup repair anywhere to 0.2 ns and
twelve candidate nets, spent 842 cells and moved 214:

.. code-block:: text

   slow setup lane_clk slack  -2.281 ns  u_burst_scheduler.state[0]$_DFFE_PN0P_/D
   Error: 11_eco.tcl, 260 eco: 842 cells added or resized and 214 moved, over the budget of 250 and 150

The patched path began at the new flop ``stale[1]``, whose output carried
230 fF. Its scan link had put it ahead of ``cfg_hyst[7]`` in chain 6, 1,350
um away, because the stage chose the chain member nearest to the flop and
took its successor without regard to distance. With the 16k part's settings
of release 1.5 (repair to 0.35 ns held to the patched paths, every
function-equal net offered) the stage spent 227 cells (R22.c), and sign-off
read -0.222 ns at 6.25 ns on that path. A new flop now takes the link whose
two ends are nearest in sum (R22.d), and both parts share the settings
(``d755c35``). Three more variants were run from R22.d and set aside (R22.e):

.. table:: ECO 1 on the 8k base at 6.25 ns

   =======================================  ==============  ========  ==========================
   Stage                                    Added, resized  Moved     Sign-off setup, 6.25 ns
   =======================================  ==============  ========  ==========================
   R22.b released stage                     472, 370        214       not run, over budget
   R22.c 16k settings                       199, 28         22        -0.222 ns
   R22.d and scan link by both neighbours   199, 29         21        -0.115 ns
   R22.e repair margin 0.5 ns               199, 24         18        -0.306 ns
   R22.e patched paths without few-cells    253, 34         29        over budget
   R22.e new gates sized by their loads     199, 23         16        -0.338 ns
   R22.e repair anywhere, 0.2 / 0.35 ns     460, 344        207       over budget / stopped
   R22.f the committed stage, 4 threads     199, 23         17        -0.352 ns
   =======================================  ==============  ========  ==========================

R22.d ran with 8 threads and R22.f with 4, which the stage does not repeat
exactly across. The paths that miss run from the scheduler's ``pending`` and
``stale`` registers through the take-back test and the base's buffered cut
net to ``state``, ``segment_base`` and the line buffers' reservation count,
about 30 gates against 5.6 ns. On the 1.3 base the same patch kept +0.096 ns
at sign-off. On the new base the scheduler spreads over 600 um and sits
700 um from the line buffers, and the repair, held to sizing, ends near
-0.15 ns on global routes. Section 18.3 of the design specification
names the remedy, a restructured base part of these paths, which needs a new
base layout. ``acqmem_eco1`` at 7.1428 ns passes with +0.540 ns.

4. ECO 1 on the new 16k base
============================

The patch maps onto 243 gates and 6 registers, against 218 on the 1.4 base,
and the stage adds 6 fanout buffers. Besides the six new registers, the cone
comparison left 12 of the 64 ``seg_full`` bits to cone copies: synthesis of
the new base built their clear term in a form that the substitution of
``seg_free`` by the take-back's clear does not mend, which the 8k base and
the 1.4 base did not do. With 24 base cells resized by the repair, the stage
stops over the budget:

.. code-block:: text

   eco: worst setup -1.494 ns on global routes, hold 0.045 ns on placement estimates
   Error: 11_eco.tcl, 260 eco: 279 cells added or resized and 21 moved, over the budget of 250 and 150

The added cells alone (255) exceed the budget, so no repair setting can bring
the stage within it. A base whose clear term stays whole for the ECO, a
provision of section 16, needs a new layout of both parts. The stage leaves
its database, so the later steps ran on it and its sign-off records the
failure of its budget goal.

5. ECO 2 on both bases
======================

ECO 2 stays a metal-only change. On the 8k base it wires 59 spares, 53 of
the result-stage cluster and 6 of the unit cluster c03, with no cell added,
moved or resized, and reroutes 114 nets. The pool check of 8k ECO 1 and the
layer comparison of 8k ECO 2 pass, and each fails on its copy with one known
fault:

.. code-block:: text

   check_pool: EQUAL pool, placement, tied inputs and tie loads
   check_pool: DIFFERENT, 1 difference              (one spare moved)
   compare_gds_layers: EQUAL outside Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
   compare_gds_layers: DIFFERENT on Activ           (one Activ shape moved)

The 16k part's ECO 2 wires 58 spares, all of the result-stage cluster, and
reroutes 116 nets. Its layer comparison passes, and so did the pool check of
the 16k ECO 1 layout, but the layer comparison's own fault check first passed
where it must fail: the shape that it moved, in the fill cell nearest the
die's centre, was covered by the abutting cells' Activ, so the faulty copy
compared equal. The fault now goes to the nearest instance whose moved shape
changes the merged layer (a tie cell in the 16k part, a flip-flop in the 8k
part), and both parts' fault checks fail as they must:

.. code-block:: text

   move_gds_shape: sg13g2_fill_4 at (1249.440, 895.860) um ... moved 0.1 um right
   compare_gds_layers: EQUAL on every layer              (before the change)
   move_gds_shape: sg13g2_tiehi at (1253.280, 895.860) um ... moved 0.1 um right
   compare_gds_layers: DIFFERENT on Activ                (after it)

6. Sign-off of every level
==========================

Every level's ``--record`` run wrote its figures to ``runs/signoff.csv``.
The verdicts are:

.. code-block:: text

   SIGNOFF PASS acqmem
   SIGNOFF PASS acqmem_160
   SIGNOFF PASS acqmem_eco1
   SIGNOFF FAIL acqmem_eco1_160: slack, -0.35232 ns, pending[2] to state[0]; 18 of 14557 endpoints miss
   SIGNOFF PASS acqmem_eco2
   SIGNOFF PASS acqmem_eco2_160
   SIGNOFF PASS acqmem_16k
   SIGNOFF FAIL acqmem_16k_eco1: goals, eco_cells_spent 279 (at most 250); 30 passed
   SIGNOFF PASS acqmem_16k_eco2: 30 passed

7. Not checked
==============

* No release run was made: the ECO runs ended too late to rebuild every
  level from a clean clone of the final commit in the same session. The
  figures of the README come from the runs above, at the commits named in
  the table at the top.
* The kit's extra DRC rules and the density rules were not run on the new
  layouts, nor the MTBF on ``acqmem_16k_eco2``. ``make mtbf`` gives 7.5e10
  years at 140 MHz and 1.4e7 years at 160 MHz for every 8k level, and 3.6e11
  years for ``acqmem_16k`` and ``acqmem_16k_eco1``, at the slow corner.
* The integration notes' figures of views, clock trees and power are those
  of earlier releases and were not measured again.
* The 8k ECO 1 stage at 6.25 ns was judged by sign-off's whole setup check,
  not by the changed-endpoint report, which runs for the 16k part alone.
* The monitor of the status handshake runs in the base revision of each part,
  not in the ECO revisions, whose register file is the base's.
