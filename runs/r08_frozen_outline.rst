.. ============================================================================
.. r08_frozen_outline.rst
.. The flow on the outline derived from the frozen netlist
.. ============================================================================

=================================
R08: Flow on the Frozen Outline
=================================

1. Outline
==========

At the RTL freeze the outline is derived from the netlist as placed. Run
R02.11 placed 633,599 um2 of cells at detailed placement against 557,763 um2
synthesized, a growth of 1.136 for scan flops and repair. The floorplan script
sizes the outline from the synthesized area times that growth, at 46% over the
L-shaped core inset 10 um from the die edge, and gives 2367 x 1578 um with a
notch of 828.5 x 631.3 um. The trial floorplan was 2356 x 1571 um.

.. code-block:: text

   floorplan: die 2367.0 x 1578.0 um (derived), notch 828.5 x 631.3 um
   floorplan: cells 633619 um2, macros 802106 um2, L core 3122831 um2, utilization 46.0 %

2. Run
======

R08 is ``make gds`` with the committed flow on that outline, from the netlist
of the frozen RTL, in under two minutes. The stage reports give the figures
below (slow corner for setup, fast corner for hold, extracted parasitics at the
end).

.. table:: Stages on the frozen outline

   ===========  ============  ============  ===========  ========  ===========
   Stage        lane_clk WNS  link_clk WNS  Hold (fast)  Overflow  Utilization
   ===========  ============  ============  ===========  ========  ===========
   4_gpl        +0.981 ns     +2.832 ns     -            -         45.9 %
   6_grt        +0.748 ns     +2.660 ns     -            34        46.1 %
   final        +1.135 ns     +2.673 ns     +0.078 ns    34        47.5 %
   ===========  ============  ============  ===========  ========  ===========

The router's log gives the lines below. The overflow is against the adjusted
capacity only, and none lies in the column gap.

.. code-block:: text

   [INFO GRT-9010] 30 gcell edges exceed the adjusted capacity by 34 tracks; all have free tracks.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DRT-0199]   Number of violations = 194.

The 194 router markers are the notch-edge pins against the outside of the L,
as in R07. The lane clock tree reaches 6,236 registers with a mean insertion of
1.496 ns and a skew of 0.283 ns at the slow corner (0.109 ns fast), and the
link tree 524 registers with 1.214 ns and 0.105 ns. Eight of the nine SRAM
clock pins lead the register mean by 0.50 to 0.68 ns at the slow corner. Bank 2
leads by 0.28 ns, and its inputs meet hold through repair.

3. Not checked here
===================

The whole sign-off run on this layout is recorded in ``runs/signoff.csv`` and
in the README.
