.. ============================================================================
.. r14_power_recovery.rst
.. Clock power recovery of the base revision for release 1.1
.. ============================================================================

=========================================
R14: Clock Power Recovery of the Base
=========================================

1. Baseline
===========

The power of release 1.0 was split by cell class from sign-off's power
instance table and the final netlist of the 1.0 layout (clean ``make signoff``
of ``5b7c258``), with ``scripts/power_split.py``. Every later figure in this
record is split by the same script. Sign-off's ``power_mw`` was 51.9 mW at the
workload's activity.

.. code-block:: text

   scripts/power_split.py build/signoff/acqmem/power/instances.tsv build/flow/final.v

.. table:: Power of release 1.0 by class

   ===============  ======  =======  =======
   Class            Cells   mW       Share
   ===============  ======  =======  =======
   macro            9       17.649   34.0 %
   gated register   3,612   1.862    3.6 %
   enable register  1,441   8.067    15.5 %
   plain register   1,853   11.637   22.4 %
   clock gate       12      0.035    0.1 %
   clock tree       1,753   9.786    18.8 %
   hold buffer      1,050   0.134    0.3 %
   repair buffer    5,047   1.460    2.8 %
   logic            13,557  1.293    2.5 %
   total                    51.924
   ===============  ======  =======  =======

A register counts as gated when its clock pin traces back to a clock gate,
and as an enable register when synthesis gave it an enable. The 384 registers
of the packer's line register are both. Counted with the enable registers,
as sign-off's own figures suggest, they make 1,825 enable registers, 1,373 of
them outside the segment manager and the scheduler (7.0 mW) and 452 inside
(2.5 mW). The 3,072 line-buffer registers behind their gates drew 0.14 uW
each, and the other registers 4 to 10 uW, since their clock ran on every
cycle. The ring's read capture (384 plain registers) drew 2.0 mW and the
trigger's crossing history 2.1 mW.

2. Clock gates
==============

Synthesis was first asked to infer gates on ``sg13g2_slgcp_1``. With the
register policy that sign-off's RTL comparison needs, it found 264 candidate
bits, and every gate it built kept its hold multiplexer, so nothing was saved.
The gates are therefore written in the RTL behind the ``clock_gate`` wrapper,
on 44 new banks chosen by the minimum bank width of eight bits
(specification, section 11.2). The plan was reviewed before it was built
(design review, DR-20 to DR-26). The review changed it in three places: the
ring's read capture is gated on the returning read, the packer keeps its two
half gates, since at DECIM 0 every slot of a half loads together, and
``words_left`` stays ungated.

Cleared banks keep their gate open while their domain is in reset. The first
version without that failed ``test=registers`` and ``test=reset_parity`` in
the bench's simulator: the reset is asserted from time zero, has no edge
there, and the closed gate gave the registers no clock edge to clear them at.
The event-driven simulator passed the same runs.

.. code-block:: text

   fail run/test=registers: BENCH FAIL 605 ns lane 85 link 61: read of address 05
     returned 00000000, expected 00000001

Synthesis now gives 18,912 cells (20,857 in 1.0) and 56 clock gates (12), with
the same 6,906 registers. The bench passes 16 of 16 runs, line coverage is
99.5% and branch coverage 98.7%, and the mutants pass at 28 of 30 and 17 of
20. The netlist is proved equal to the RTL, and sign-off's ``rtl``,
``crossings`` and ``structure`` checks pass.

The enables meet their clock-gating checks at the slow corner with room to
spare. The latest lane enable is the accepted START of the register file's
set bank, from the scheduler's state, at +1.45 ns, and the latest link enable
is that of the transmitter's skid bank, from ``link_up_ready``, at +2.66 ns
(a timing run on sign-off's slow-corner parasitics of this layout, with 5%
OCV). The lane gate's clock pin sees the edge 0.89 ns before the register that
launches the enable, which is more than the specification's first estimate
and within its restated budget (DR-22).

One new mutant survives: the reset term of the status bank's gate enable
forced on. The status registers then copy the snapshot on every link cycle
instead of at each handshake turn. The snapshot changes only at a turn, so
the values at the ports are the same, and the bench, which this release does
not change, cannot see it.

3. Clock tree
=============

Leaves had been built with at most six sinks everywhere, to keep slots for
ECO flops. They now fill up to the fanout limit of eight, with the builder's
sink slew bounded at 0.15 ns and its skew at 0.20 ns, and only the leaves that
reach a sink of the segment manager, the scheduler or the interpolator's
result stage are split down to six. The gated branches are balanced by the
builder against the free ones, and without the skew bound the lane skew rose
to 0.50 ns in a first run. The figures below are the flow's final report at
the slow corner and sign-off's.

.. table:: Clock trees before and after

   ======================================  ==============  ==============
   Figure                                  1.0             1.1
   ======================================  ==============  ==============
   tree cells (power split)                1,753           1,366
   clock gates                             12              56
   tree power (sign-off)                   9.82 mW         7.68 mW
   lane leaf nets                          1,309           985
   lane insertion, mean (flow, slow)       1.615 ns        1.563 ns
   lane skew (flow, slow)                  0.215 ns        0.251 ns
   link insertion, mean (flow, slow)       1.022 ns        1.322 ns
   link skew (flow, slow)                  0.046 ns        0.087 ns
   clock skew (sign-off)                   0.218 ns        0.247 ns
   worst register clock slew (flow)        0.121 ns        0.077 ns
   ======================================  ==============  ==============

Placement puts each clock gate among its registers, since before the tree
its output net connects them all. In the final layout a gate stands a median
of 21 um from the centre of its registers. The largest distances, 84 to 304
um, belong to banks that spread over 1.3 to 1.8 mm: the line buffers, the ring
capture across both columns, and the configuration registers that the lane
logic reads all over the hub.

The floorplan check still reports the ECO headroom: every leaf of the segment
manager and the scheduler holds six sinks or fewer, with 439 and 133 free
slots, and the three windows are 40.0%, 45.5% and 42.8% dense.

4. Repair and hold cells
========================

Each class was traced to the stage and command that adds it, by counting the
cells after every repair command of a rerun of the 1.0 stages.

- ``rebuffer`` cells (1,848 buffers, 1,640 inverters) come from the timing-driven
  global placement, which fixes nets over the library's fanout limit of
  eight, and 1,212 of them form the scan enable tree. All sit on paths with
  more than 1 ns of slack, but with placement's buffering turned off the
  electrical repair put in 3,693 buffers instead. They stay.
- ``fanout`` buffers: 300 of the 684 went into the scan enable tree at 8_grt,
  because the electrical repair ran with the test inputs free. Slew, load
  and fanout are now repaired with the test inputs held, as sign-off checks
  them.
- ``load_slew`` cells are mainly the reset nets that the tree stage strips and
  buffers again. ``max_cap`` buffers sit on SRAM outputs.
- Hold cells: 649 of the 1,050 padded scan shift paths (Q to SCD) at 8_grt,
  against a skew that only the global-route estimate shows. On the global
  routes some leaf nets are up to 0.38 ns later than in the extracted tree,
  while the placement estimate stays within 0.1 ns of it. Hold is now
  repaired on placement estimates. The setup margins were all zero already,
  and the hold margins (0.03 ns, 0.1 ns more at the SRAM inputs) cover the
  difference between the flow's extraction and sign-off.

The ECO stage judges hold on placement estimates too. On the global routes the
ECO 2 stage read -0.039 ns and put in 132 hold cells that sign-off does not
need.

.. table:: Repair and hold cells before and after

   ===============  ======  ======
   Class            1.0     1.1
   ===============  ======  ======
   rebuffer         3,488   3,510
   fanout           684     392
   load_slew        513     465
   max_cap          64      33
   hold buffers     838     152
   delay cells      212     53
   repair power     1.46    1.35 mW
   hold power       0.134   0.046 mW
   ===============  ======  ======

5. Global-route overflow
========================

8_grt ends with 15 tracks over the adjusted capacity on 14 gcell edges, at
the same two places as in 1.0: the descriptor's upper-left corner (x 1548 to
1577 um, y 497 to 540 um) and the notch's inner corner (x 828 to 864 um). 6_grt
ends with 2 tracks on 2 edges. The staging register of the segment manager
lies below the descriptor SRAM, whose pins face up, and the line buffers'
``fifo_wr_data`` lie above the FIFO, whose pins face down, so both buses turn
round the SRAM's left end. The gated ``fifo_wr_data`` bank now spreads across
that corner, and its gated leaves cross it too. Detailed routing ends with no
violation. The item stays in ``signoff/pending`` with the new figure.

6. Result
=========

.. table:: Power of the base, release 1.0 and release 1.1

   ===============  =======  =======  ======  ======
   Class            1.0      1.1      Cells   Cells
                    mW       mW       1.0     1.1
   ===============  =======  =======  ======  ======
   macro            17.649   17.647   9       9
   gated register   1.862    3.380    3,612   4,932
   enable register  8.067    2.756    1,441   505
   plain register   11.637   9.579    1,853   1,469
   clock gate       0.035    0.152    12      56
   clock tree       9.786    7.523    1,753   1,366
   hold buffer      0.134    0.046    1,050   205
   repair buffer    1.460    1.349    5,047   4,701
   logic            1.293    1.366    13,557  11,700
   total            51.924   43.797
   ===============  =======  =======  ======  ======

Sign-off's ``power_mw`` fell from 51.9 mW to 43.8 mW, 15.6% below 1.0 and
under the aim of 44.1 mW. The history entries fell from 2.11 to 0.10 mW, the
ring capture from 1.98 to 0.22 mW and the register file from 1.51 to 0.25 mW.
The segment manager and the scheduler, ungated for ECO 1, still draw 4.4 mW
in registers.

Setup at the slow corner is +0.746 ns in sign-off (1.248 ns in 1.0). The
latest path is still the interpolator's third divider stage, which synthesis
built for the same clock with less to spare (0.02 ns estimated, 0.13 ns in
1.0). Hold at the fast corner is +0.018 ns, on the ADC inputs (+0.048 ns).
The scan enable reaches its last test pin after 7.5 ns at the slow corner,
well inside the 40 ns shift period. Placed cells are 32,205 (35,588), and
utilization over the L core is 46.1% at placement and 47.3% routed (46.5% and 47.9% in 1.0), against the specification's 46%.

These figures come from the layout built from the working tree of the
release-1.1 commits, with sign-off run as ``--only power,slack,clocks,electrical``.
The whole release run is run record R15.
