.. ============================================================================
.. r19_derivative_16k.rst
.. The 16,384-sample derivative from first synthesis to its RTL freeze
.. ============================================================================

=====================================================================
R19: The 16,384-Sample Derivative, First Synthesis to the RTL Freeze
=====================================================================

This record follows ``acqmem_16k`` (specification, section 20) from its first
synthesis through its first full pass to the RTL freeze and a second full
pass on the frozen outline, and the 8k part laid out and signed off again on
the same sources. The runs are named below and listed in ``runs/runs.csv``:

.. table:: Runs of this record

   =======  ===================================================  ================
   Run      What it is                                           Sources
   =======  ===================================================  ================
   R19.p1   first full pass, outline derived with a placed-to-   up to ``b293bfb``
            synthesized area ratio of 1.136
   R19.f    freeze pass on the frozen outline 2502 x 1798 um     ``03c0e22``
   R19.n    the frozen outline with the ring banks 1.8 um        ``74818e3``
            apart (section 5)
   R19.8k   the six 8k levels, ``make signoff`` on a clean       ``74818e3``
            clone
   =======  ===================================================  ================

Each pass ran ``make PART=16k THREADS=8 gds views`` in its own build folder,
synthesis included, and each ECO trial ``make PART=16k ECO_THREADS=4
eco2-gds`` on that pass's routed database.

1. One RTL for both parts
=========================

``RING_LINES`` (256 or 512) is a parameter of the ring, its SRAM wrapper
``sram_sp_ring``, the segment manager, the burst scheduler, the register file
and the link transmitter, and every width of section 20.2 follows from it.
Both top modules include one body, ``rtl/acqmem_body.svh``: ``acqmem`` sets
256 and ``acqmem_16k`` 512, each with its own file list and design
description. The wrapper picks the macro in a generate branch of its own, so
the ring macro's instance becomes ``u_ring.g_bank[k].u_sram.g_macro.u_macro``
and every other instance name of the 8k part stays (DR-47).

The ECO patches were re-based on these sources with their function unchanged:
ECO 1's RTL patch now edits the shared body and the widths by ring depth, the
design faults under ``tests/faults/`` follow it, and the bench and model
patches of both ECOs apply to the bench and model of both parts. ECO 2's RTL
patch applied unchanged. The design and bench checks of both ECO revisions
pass 12 of 12 at both grades (``make eco1-bench eco2-bench``), and both ECOs
and the base are proved equivalent to their RTL (equivalence exit 0 for the
8k base, ECO 1, ECO 2 and ``acqmem_16k``).

The 8k part's three synthesized netlists were compared with release 1.3's,
line by line, in section 8.

2. First synthesis
==================

Synthesis of ``acqmem_16k`` at 7.1428 ns, with the 8k part's script and
register policy, gives 19,083 cells, 6,936 of them registers, and an area of
1,601,149 um2 with the nine macros (1,143,637 um2). By unit, the ring has 442
cells, the segment manager 3,153, the burst scheduler 1,364, the register file
1,060 and the link transmitter 570; the line buffers (6,179), the trigger
(3,385) and the packer (1,300) are the 8k part's. The 8k part synthesizes to
18,976 cells, so the wider fields cost about 110 cells. Against the plan's
33,500 placed cells, the first pass placed 30,832 instances at detailed
placement and ended with 33,597 cells, spares and hold cells included.

Synthesis's own estimate misses 7.1428 ns only on the ring read: the 512x64
macro's clock to ``A_DOUT`` is 6.80 ns in the slow library with the read
capture registers as load, and the estimate ends 0.021 ns short with ideal
clocks. Every wider path of the new fields (the 14-bit PRETRIG bound, the
21-bit trigger count in header word 1, the 12-bit VALID and LENGTH) keeps
positive slack there, so no RTL change was made for timing. The ring read is
met in the layout by the branch lead of the ring banks' clock (sections 3
and 6).

3. First full pass (R19.p1)
===========================

Outline
-------

The floorplan script derived the box from the synthesized netlist: the
height from a hub band of about 397 um above the notch under the taller ring
columns, the width from 46% utilization over the L core of the cells as the
flow would place them (synthesized cell area with the scan flops, 558,311 um2
at the floorplan, times an assumed growth of 1.136) plus the nine macros. The
notch keeps its absolute size, 828.48 x 631.26 um (DR-49). This gave a box of
2491 x 1798 um.

Placement and timing
--------------------

Detailed placement held 30,832 instances with 643,972 um2 of cells, 46.24%
over the L core. The placed timing at the slow corner, with scan flops, clock
gates, 5% OCV, uncertainty and ideal clocks, was -0.174 ns, on the ring read,
within 5% of the period (0.357 ns).

Global routes and the hub band
------------------------------

The first global route (``6_grt``) ended with one gcell edge over by one
track, at the notch's inner corner near (871, 583) um, and with no overflow
in the hub band. The global route after the clock tree (``8_grt``) ended with
no overflow anywhere. The congestion summary counts the hub band's overflow
beside the column gap's (``flow/congestion_map.py``), and the map is written
with each global route (``6_grt_congestion.png``, ``8_grt_congestion.png``).

Clock tree, route and views
---------------------------

The ring banks' branch leads came out 0.698 to 0.940 ns at the slow corner,
above the 0.60 ns floor that the read budget sets, and the clock report reads
each bank's built lead against the floor. The final stage read lane setup
+0.430 ns at the slow corner and hold +0.084 ns slow and +0.018 ns fast, with
33,597 placed cells, 589 spares and 310 hold and delay cells. Detailed routing
ended with 0 violations and 0 antenna violations, and the views check passed
33 of 33 on the views named ``acqmem_16k``.

First sign-off
--------------

``signoff run signoff/acqmem_16k.toml`` ran whole on R19.p1 and ended SIGNOFF
FAIL with 28 checks passed. Two failed:

* ``drc``: 520 markers of rule NW.b1, all in the gap between the two banks
  of a ring column that stand back to back, at about y = 1224 um
  (section 5).
* ``record``: ``runs/signoff.csv`` had no row of ``acqmem_16k``, which a run
  with ``--record`` writes; none had run.

Its figures: lane setup +0.383 ns, hold +0.026 ns, power 53.2 mW.

4. RTL freeze (R19.f)
=====================

The first pass's cells as placed came to 643,972 um2, 1.153 times the
558,311 um2 at the floorplan, against the 1.136 assumed. With that ratio the
script derives a box of 2502 x 1798 um (about 1.39:1, 4.499 mm2), a die of
3.976 mm2 and an L core of 3.886 mm2, which ``flow/settings_16k.tcl`` now
holds as the frozen outline (commit ``fa1b081``), with the pin order table
written again along the right edge. The hub band from the notch's top to the
lowest ring banks is 400.7 um.

On the frozen outline, R19.f placed the cells at 45.99% over the L core, and
both global routes, before and after the clock tree, ended with no overflow
anywhere, the hub band included. The RTL was frozen at ``0128612`` and the
freeze declared in the specification, section 20.10. The final stage read
lane setup +0.439 ns (the ring read of bank 3, whose lead was 0.765 ns) and
hold +0.137 ns slow and +0.033 ns fast, with 33,551 placed cells, 301 hold
and delay cells and no routing violation.

The locked limits of ``acqmem_16k`` hold no die-area bound yet. Section
20.10 gives the frozen box, 4.499 mm2, as the bound to enter with release 1.4,
as DR-49 asks; the plan's earlier 4.54 mm2 would have left the cells about 1%.
The locked limits are not edited here.

5. NW.b1 between back-to-back ring banks
========================================

The lower two banks of each ring column stand back to back, mirrored, with their
NWell edges facing. The 256x64 banks of the 8k part came out 2.18 um apart on
the row grid, the taller 512x64 banks only 1.44 um, which is less than the
kit's minimum PWell width between NWells (1.8 um, NW.b1). The floorplan's
gap between the banks of a pair (``fp_ring_pair_gap`` in
``flow/settings.tcl``) was raised from 1.26 to 1.8 um before the row grid
rounds it (commit ``74818e3``). The 8k banks' places do not change, since
their grid-rounded gap was already 2.18 um, and the 8k layouts are equal to
release 1.3's apart from instance names (section 8).

6. Frozen outline with the NW.b1 fix (R19.n)
============================================

R19.n is the pass of record for the derivative: ``make PART=16k THREADS=8
gds views`` in a new build folder on commit ``74818e3``, then ``signoff run
signoff/acqmem_16k.toml`` whole. Its figures are listed below; the stage
figures are the flow's reports, the sign-off figures that run's.

.. table:: R19.n, the 16k part on its frozen outline

   ====================================  ====================================
   Figure                                Value
   ====================================  ====================================
   cells at synthesis                    19,083 (sign-off counts 19,074)
   cell area at the floorplan            558,311 um2 (scan flops swapped in)
   detailed placement                    30,968 instances, 644,847 um2,
                                         46.03% over the L core
   placed timing, slow, ideal clocks     -0.172 ns (TNS -59.6 ns), the ring
                                         read; link +3.343 ns
   first global route (``6_grt``)        no overflow; hub band 0; peak
                                         demand in the column gap 1.07
   global route after the tree           no overflow; hub band 0; peak
   (``8_grt``)                           demand in the column gap 0.92
   ring banks' branch lead, slow         0.851 to 1.148 ns, floor 0.60 ns
                                         met at each bank
   routed                                33,547 placed cells, 589 spares,
                                         249 hold and delay cells, 47.23%
                                         over the L core, 0 router
                                         violations, 0 antenna violations
   final stage, slow                     lane setup +0.480 ns (interpolator
                                         divider), link +3.152 ns, hold
                                         +0.166 ns
   final stage, fast                     lane setup +2.813 ns, hold
                                         +0.040 ns
   views                                 33 of 33 checks pass
   sign-off, setup / hold                +0.427 ns / +0.044 ns
   sign-off, power at 7.1428 ns          54.3 mW on the workload run
   sign-off, coverage                    lines 99.5%, branches 99.0%
   sign-off, mutants                     28 of 30, control 17 of 20
   sign-off verdict                      SIGNOFF FAIL: 29 checks pass,
                                         ``record`` fails; SIGNOFF OPEN with
                                         the pending row
   ====================================  ====================================

The placed ring read misses by 0.172 ns with ideal clocks: the 512x64
macro's clock to ``A_DOUT`` is 6.768 ns at the slow corner, and the capture
flop's setup (0.336 ns) and the uncertainty (0.21 ns) leave 6.597 ns. The
clock tree gives the ring banks their lead, and from the tree on the ring read
is positive (+0.574 ns at the final stage, ring bank 3). The slowest lane path
at sign-off is then the interpolator divider's second stage, as in the 8k
part.

The only failing check, ``record``, fails because ``runs/signoff.csv`` has no
row of ``acqmem_16k``. That row is written by a run with ``--record`` at the
part's closure, once the freeze's die-area bound is in its locked limits, and
``signoff/pending`` holds it open until then. The whole run, repeated on the
same layout with that row, ends SIGNOFF OPEN with 29 checks passed and the
same figures. An excerpt of that run's output:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  slack        39 of 39 items passed, 165 s
   PASS  coverage     3 of 3 items passed, 290 s
   PASS  routing      6 of 6 items passed, 699 s
   PASS  power        4 of 4 items passed, 789 s
   PASS  gatesim      24 of 24 items passed, 834 s
   PASS  lvs          12 of 12 items passed, 1187 s
   PASS  drc          3 of 3 items passed, 1217 s
   PASS  mutants      2 of 2 items passed, 1228 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN acqmem_16k (not signed off): 29 passed; open: record;
     not applicable: frozen, rebuilt, levels, faults

The five surviving mutants are those of the 8k part, at the same lines: a
synchronizer's first stage and the divider's second-stage flag without reset,
the status gate's reset term, the scheduler's descriptor-request exit and the
register file's resynchronization flag.

DRC passes, the NW.b1 markers of R19.p1 gone. Sign-off leaves out the kit's
extra DRC rules above 10,000 cells, so they were run once on R19.n's GDS as
for the 8k part in release 1.3: sign-off's drc check alone (``--only drc``)
with ``extra_rules`` on in an uncommitted copy of the configuration, on two
cores. The main rules and the maximal rule set found no marker (6,995 s):

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   PASS  drc          3 of 3 items passed, 6995 s

The routed layout by unit is ``runs/images/r19_acqmem_16k_routed.png``
(``flow/placement_map.py`` on R19.n's final DEF), and the congestion of the
first global route ``runs/images/r19_acqmem_16k_6_grt_congestion.png``
(``flow/congestion_map.py``, copied from R19.n's reports). The densest
gcells are in the trigger and decimator left of the column gap and at the
column gap's lower corners, all below capacity.

The gate-level scan shift and reset simulations ran on R19.n's final netlist
(``make PART=16k scan-sim-final reset-sim-final``): all 8 chains of 6,954
flops flush, and the control outputs are known through both resets with the
ID read back as ``41513136``. Both benches had first failed there, since
they instantiated ``acqmem`` by name; they now take ``acqmem_16k`` under the
bench define of the 16k part. The reset-domain and floorplan checks of the
final netlist and layout pass as well (``reset-check-final``,
``floorplan-check-final``).

The bench also passes at 7.13, 7.1428 and 7.15 ns (``make
PART=16k bench-periods``, 3 of 3), and its synchronizers' MTBF was computed
from R19.n's sign-off outputs as for the 8k part (``make PART=16k mtbf
MTBF_LEVELS=acqmem_16k``): tau 105.7 ps at the slow corner, and a block MTBF
of 3.7e11 years at the slow corner at 140 MHz (9.4e35 at typical), against
1,000 years; the specification's estimate of section 18.4 gives 8.7e10 years.

7. ECO 2 trial on the derivative
================================

The metal-only ECO 2 stage ran once on R19.f's and once on R19.n's routed
database as a trial (``make PART=16k ECO_THREADS=4 eco2-gds``), timed at
7.1428 ns at both corners. On R19.n its patch maps to 57 gates of the pool's
types (58 in the 8k part, whose netlist maps one gate more), and all 57 find a
spare: 53 in the result-stage cluster and four in grid clusters, an ``or2``
and an ``and2`` in c03 and an ``and2`` each in c04 and c08, since the
result-stage cluster holds only three ``or2`` and two ``and2``. The farthest
gate stands 450 um from its anchor. No cell is added, removed, moved or
resized, 114 nets are rerouted (115 on R19.f), and the router and the antenna
check end with no violation.

.. table:: ECO 2 trial on R19.n, final stage, 7.1428 ns

   ==============================  ==========================================
   Path class or check             Slack
   ==============================  ==========================================
   interpolator result stage       +1.213 ns slow (the patch's paths)
   (patch)
   ring read capture               +0.574 ns slow
   interpolator divider            +0.480 ns slow, the worst lane path
   lane setup, fast                +2.813 ns, the worst lane path at fast,
                                   so a bound for the patch's paths there
   hold, fast / slow               +0.040 ns / +0.166 ns
   ==============================  ==========================================

On R19.f the same trial read +0.845 ns on the patch's paths and +0.439 ns on
the ring read at the slow corner, +2.809 ns lane setup and +0.033 ns hold at
the fast corner. The trial was not signed off, and the grid clusters' four
gates are the first of the derivative's patches to leave the result-stage
cluster: a later patch of this size would find that cluster's ``and2`` and
``or2`` used up.

8. The 8k part on the re-based sources (R19.8k)
===============================================

``make signoff THREADS=8 SIGNOFF_THREADS=7`` ran on a clean clone of commit
``74818e3`` in an empty build folder, in 65 minutes on 15 cores with the 16k
runs beside it. All 27 steps passed, and all six levels end SIGNOFF PASS
under the release bars: ``acqmem`` and ``acqmem_160`` with 31 checks,
``acqmem_eco1`` and ``acqmem_eco1_160`` with 32, ``acqmem_eco2`` and
``acqmem_eco2_160`` with 31. The verdict lines of that run:

.. code-block:: text

   SIGNOFF PASS acqmem_160: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS acqmem: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS acqmem_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS acqmem_eco1_160: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS acqmem_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS acqmem_eco2_160: 31 passed; not applicable: rebuilt, levels, faults
   27 passed, 0 failed

Every figure that ``runs/signoff.csv`` records for the six levels of release 1.3 came out the same, the die area aside by
the file's rounding to six digits (3.73513e+06 against 3,735,126 um2).
Coverage and mutants equal release 1.3's at each level (base lines 99.5% and
99.9%, mutants 28 of 30 and 17 of 20 at both grades; ECO 1 27 of 30).

Release 1.3's build folder was not kept on this machine, so its three
revisions were built again from a clean clone at ``e988594`` with ``make gds
eco1-gds eco2-gds THREADS=8`` (each ECO stage at its own 4 threads, as in the
release run), and both comparisons read that build:

* ``make netlist-compare-release`` compares the synthesized netlists. The
  base (129,831 lines), ECO 1 (130,186) and ECO 2 (130,057) are equal byte
  for byte once the six ring instances of 1.3, ``u_ring.g_bank[k].u_sram.
  u_macro``, are given the generate scope ``g_macro``, and no other line
  differs. The check was seen to fail on a copy of the release build with one
  gate's type changed and with one netlist removed.
* ``make gds-compare-release`` compares the GDS of each revision record by
  record. Each is EQUAL apart from the 406 dated records and 3,714 property
  records, which hold instance names and are equal once the ring macro's
  names are mapped back (5,143,995 records for the base, 5,171,843 for
  ECO 1, 5,148,250 for ECO 2).

So the 8k layouts of this release run are those of release 1.3 but for the
ring macros' instance names. ``make bench-periods`` passes 18 of 18, and the
8k bench holds 182 fail calls against 1.3's 180.

9. Not checked
==============

* The 16k part has no ``--record`` run yet, so ``runs/signoff.csv`` holds no
  row of it, and its sign-off ends SIGNOFF OPEN with the pending row.
* The density rules were not run on the 16k GDS, which carries no fill.
* The ECO 2 trial was not signed off, and ECO 1 was not laid out on the 16k
  part, which has no ECO revisions.
* R19.p1 and R19.f were not kept; their figures are as their reports read
  when they ran, and only R19.n and R19.8k were built in the folders that this
  record's other figures come from.
* The release 1.3 netlists and GDS compared in section 8 are a rebuild at
  ``e988594``, not the files of the 1.3 release run itself.
