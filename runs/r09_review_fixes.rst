.. ============================================================================
.. r09_review_fixes.rst
.. Link-reset resend and synchronous reset views
.. ============================================================================

==================================================
R09: Link-Reset Resend and Synchronous Reset Views
==================================================

1. Cause
========

Two findings of the second review of the plan failed on the frozen RTL
(design review DR-14 and DR-17).

A link reset cleared both FIFO pointers, and a segment had been freed as soon
as its frame was written whole into the FIFO. With ``N`` = 64 and the host
stalled, nine whole frames waited in the FIFO and were lost at a link reset of
a running lane domain. The bench's new case in ``test=link_reset`` fails on the
frozen RTL for that reason.

.. code-block:: text

   BENCH FAIL ... TRIG_COUNT 10 after 0

Each reset reached the other domain through a reset synchronizer that asserts
asynchronously. It reset the other domain's FIFO side, configuration and status
handshake registers, while the scheduler, the line buffers and the register
file sampled it as data. The project's reset-domain check reads the frozen
netlist as below.

.. code-block:: text

   asynchronous   183 flops reset other than by their own synchronizer
   R1  lane_clk  u_fifo.rd_ptr_lane[0]$_DFF_PN0_  reset from u_link_reset_lane_sync.stage1$_DFF_PN0_ (lane_clk, reset from link_rst_n)
   R2  lane_clk  u_burst_scheduler.desc_asked$_DFFE_PP0P_  samples u_link_reset_lane_sync.stage1$_DFF_PN0_ (lane_clk, reset from link_rst_n)
   reset domains: FAILED, 183 R1 and 748 R2 violations in 1.0 s

2. Fix
======

The link transmitter counts the trailers that the host takes, and the count
crosses to the lane domain in Gray code. The scheduler frees a segment only at
that confirmation, keeps the oldest unconfirmed segment, and after a link reset
writes every unconfirmed frame again from the oldest. TRIG_COUNT is computed
from the newest finished segment's number, so a resent frame keeps its count.
The count is loaded in two steps (newest number at the descriptor request, the
distance subtracted one state later), because the one-cycle version left 0.05
ns in the synthesis estimate (0.14 ns with two steps).

The reset bridge gives each domain a synchronous view of the other's reset,
with an acknowledge and a four-cycle tail (specification, section 10.1). Every
cross-domain register is reset only by its own domain's reset and cleared
synchronously under the view. The two cross-domain reset synchronizers are
gone.

3. A fault found by the bench
=============================

The first version let both sides of the configuration handshake copy each
other's toggle while they were cleared. A lane reset of about 1 ns then left
the acknowledge differing from the request when the clears ended, and the lane
side captured the held set again with the last START. ``test=reset_parity``
found it in nine of its lane-only cases (pulses of 0.48 to 7.63 ns).

.. code-block:: text

   BENCH FAIL ... trig_out high after edge 27431 for a crossing at edge 27427 while acquisition was stopped

Now only the lane side follows the request while cleared, and the link side
stays cleared until it has seen the lane side's clear end. Every run passes.

4. Outline
==========

The floorplan derived the outline from the synthesized area on every run, so
the first layout of the changed RTL came out at 2375 x 1583 um and moved every
pin. The flow now takes the outline of the RTL freeze (R08, 2367 x 1578 um)
from the settings, as the pins and the SRAM placement are frozen with it.

5. Figures
==========

The flow on the frozen outline, from the netlist of commit ``e0857db``, gives
the figures below against R08.

.. table:: Before and after

   ===========================  ===========  ===========
   Figure                       R08          R09
   ===========================  ===========  ===========
   Synthesized cells            20,571       20,683
   Registers                    6,760        6,879
   Utilization at placement     45.9 %       46.3 %
   Utilization, routed          47.5 %       47.7 %
   lane_clk WNS at 4_gpl        +0.981 ns    +1.077 ns
   lane_clk WNS at 6_grt        +0.748 ns    +1.030 ns
   lane_clk WNS, final          +1.135 ns    +1.175 ns
   link_clk WNS, final          +2.673 ns    +2.550 ns
   Hold, fast, final            +0.078 ns    +0.026 ns
   Overflow at 6_grt (tracks)   34           5
   Overflow at 8_grt (tracks)   34           22
   Router markers               194          194
   ===========================  ===========  ===========

The lane tree was built anew for the changed netlist. The final report gives
6,327 registers, a mean insertion of 1.717 ns and a skew of 0.357 ns at the slow
corner (0.121 ns fast), and the nine SRAM clock pins lead the register mean by
0.66 to 0.79 ns, near the planned 0.7 ns (R08: 0.28 to 0.68 ns). The router
markers are the notch-edge pins of R07. The reset-domain check passes on the
synthesized and the final netlist.

6. Routing repair
=================

The first whole sign-off run on this layout failed one routing item, which the
router's own checker had passed:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 664 s
         fail rules/Metal_Spacing/Metal1: 1 in .../routing/violations.txt: u_line_buffers.g_buffer[3].line[102] at 2041.238 1446.900 um

It is a notch in one net's own Metal1 wire (a spacing and a minimum-width
marker in the same spot). A new stage, 9_1_fix, removes the wires of the nets
listed in the settings on the routed database, routes them again
incrementally and passes the database to the final stage. The stage took a
few seconds, and the worst slacks of its report equal those of 9_route.

7. Sign-off
===========

The whole sign-off run on the repaired layout ends with
``SIGNOFF PASS acqmem: 29 passed`` and is recorded in ``runs/signoff.csv``.
Its main figures are listed below.

.. table:: Sign-off figures

   ==============================  ===================================
   Figure                          Value
   ==============================  ===================================
   Setup, func, slow               +1.165 ns
   Hold, func, fast and slow       +0.017 ns and +0.096 ns
   Setup and hold, shift           +1.332 ns (slow), +0.017 ns (fast)
   Static IR drop                  0.078 % (0.93 mV) at 51.1 mW
   Placed cells                    35,387
   Coverage                        99.2 % of lines, 98.3 % of branches
   Mutants caught                  27 of 30, and 18 of 20 in control
   ==============================  ===================================
