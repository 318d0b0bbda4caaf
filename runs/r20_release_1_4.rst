.. ============================================================================
.. r20_release_1_4.rst
.. Release 1.4: the 16k part signed off beside the six 8k levels
.. ============================================================================

=====================================================================
R20: Release 1.4, the 16k Part Signed Off Beside the Six 8k Levels
=====================================================================

Release 1.4 closes the 16,384-sample part ``acqmem_16k`` and signs it off in
one ``make signoff`` with the six levels of the 8k part. The 16k part keeps
its frozen RTL and outline (specification, section 20.10), and its locked
limits now hold the die-area bound of that outline, 4,498,596 um2. The only
layout change is the size of its result-stage spare cluster. The 8k part's
RTL, constraints, outline, pins, pool and layouts are those of release 1.3.
The runs are named below and listed in ``runs/runs.csv``.

.. table:: Runs of this record

   =======  ===================================================  ================
   Run      What it is                                           Sources
   =======  ===================================================  ================
   R20.p    the 16k part with the sized spare cluster, in the    ``99675d3``
            work build; its record run and ECO 2 trial
   R20.a    R20.p with the cell density beside the descriptor    ``99675d3`` and
            at 20%, to 8_grt                                     one setting
   R20.b    R20.p with a keep-out at the descriptor's            ``99675d3`` and
            lower-left corner, to 8_grt                          one setting
   R20      the release run: ``make signoff`` of all seven       ``8154806``
            levels on a clean clone
   =======  ===================================================  ================

R20.p ran ``make PART=16k THREADS=8 gds views`` and its ECO trial ``make
PART=16k ECO_THREADS=4 eco2-gds``. Its flow inputs are those of the release
commit, whose later changes touch only the whole-run rules of the Makefile,
the records and the pending list.

1. Spare pool of the 16k part
=============================

The ECO 2 trial of run record R19 mapped the patch onto 57 gates of the pool's
types, among them four ``or2`` and five ``and2``. The result-stage cluster,
sized for the 8k part's mapping of release 1.2, holds three ``or2`` and two
``and2``, so four gates took spares in grid clusters c03, c04 and c08, the
farthest 450 um from its anchor. The 16k part's own layout settings
(``flow/settings_16k.tcl``) now size that cluster from the 16k mapping: each
type that the mapping uses holds its count plus a quarter, rounded up, and no
fewer than the 8k cluster (specification, section 20.8). That adds two
``a21oi``, two ``o21ai``, two ``or2`` and five ``and2`` and, by the tie-net
rule, five tie cells: 137 cells against 121. The 8k settings are unchanged.

The cluster stands where it stood, beside the result stage, and grows by
about one row. Global placement then moves every cell a little, so the pass
differs from R19.n throughout. Its figures are compared below.

.. table:: The 16k base before and after the pool change

   ==================================  ======================  ======================
   Figure                              R19.n                   R20.p
   ==================================  ======================  ======================
   spares, result-stage cluster        589, 121                605, 137
   utilization at placement (L core)   46.03%                  46.00%
   placed WNS / TNS, ideal clocks      -0.172 / -59.6 ns       -0.176 / -59.7 ns
   6_grt overflow, hub band            0, 0                    0, 0
   8_grt overflow, hub band            0, 0                    2 tracks on 2 edges, 0
   placed cells at the end             33,547                  33,506
   hold and delay cells                249                     340
   ring clock leads, slow              0.851 to 1.148 ns       0.605 to 1.069 ns
   final setup, slow                   +0.480 ns (divider)     +0.383 ns (ring read
                                                               and divider)
   final hold, fast                    +0.040 ns               +0.057 ns
   sign-off setup / hold               +0.427 / +0.044 ns      +0.343 / +0.054 ns
   power, IR drop                      54.3 mW, 0.081%         54.2 mW, 0.141%
   ECO 2 trial: spares outside rs      4, up to 450 um         0, up to 71 um
   ECO 2 trial: nets rerouted          114                     112
   ECO 2 trial: patch paths, slow      +1.213 ns               +2.904 ns
   ==================================  ======================  ======================

The tree builder met the ring floor of 0.60 ns on every bank, with banks 0
and 4 at 0.605 and 0.661 ns, so the ring read from bank 0 now sets the
worst path together with the interpolator divider. More SRAM inputs then need
hold delay at the fast corner (131 hold cells against 57). The IR drop's
worst node moved to a clock buffer above the notch's inner corner, on VSS.

2. Overflow after the tree
==========================

The last global route of R20.p ends 1 track over the adjusted capacity on
each of 2 gcell edges, where R19.n had none. Both are vertical edges at the
descriptor SRAM's left side, one beside its lower-left corner (x 1685 to
1692 um, y 439 to 446 um) and one beside its upper-left corner (x 1692 to
1699 um, y 497 to 504 um). The nets on them are the line buffers' FIFO write
data and the segment manager's ``trig_cycle``, which run down the
descriptor's left edge to the FIFO's pins in the channel below and to the
descriptor's input registers. The router reports free tracks on both edges,
the hub band and the column gap have none over, and detailed routing ends
with 0 violations.

Two changes aimed at that edge were tried to 8_grt (section 0 table, R20.a and
R20.b). A lower cell density beside the descriptor (20% against 30%) cleared
it, but the route then ended 4 tracks over on 3 edges at the notch's inner
corner and the column gap, one of them in the hub band. A second 40 um
keep-out at the descriptor's lower-left corner cleared that corner, but the
upper-left edge then ended 2 tracks over. Both were set aside. The overflow
moves with the placement and lies within a track of the adjusted capacity,
as in the 8k part. It is listed in ``signoff/pending`` as
``flow:global-route-overflow-16k``, beside the 8k part's row, which stays as
it was.

The congestion of R20.p's last global route is
``runs/images/r20_acqmem_16k_8_grt_congestion.png`` (``flow/congestion_map.py``,
copied from its reports), and its routed layout by unit
``runs/images/r20_acqmem_16k_routed.png`` (``flow/placement_map.py`` on its
final DEF).

3. Record of the 16k part
=========================

With the die-area goal in its locked limits, ``acqmem_16k`` was run whole
with ``--record`` on R20.p (``signoff run signoff/acqmem_16k.toml --record
-j 6``). The pending row ``acqmem_16k:record`` was removed before the run,
which ended SIGNOFF PASS and wrote 17 rows to ``runs/signoff.csv``
(commit ``9801b97``).

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acqmem_16k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The die-area goal reads 4.4986e+06 against at most 4.4986e+06 um2, the box
being the bound. The other figures are those of section 1's table. The
equivalence checker proved R20.p's final netlist equal to the RTL (``make
PART=16k equivalence NETLIST=build/16k/flow/final.v``, exit 0).

4. ECO 2 trial on the release base
==================================

The metal-only ECO 2 stage ran on R20.p's routed database as a trial, timed
at 7.1428 ns at both corners. The patch maps to the same 57 gates as in R19,
and each takes a spare of the result-stage cluster, 71.4 um from its anchor at
most (29.2 um on average). No cell is added, removed, moved or resized, 112
nets are rerouted, and the router and the antenna check end with no
violation. The spares by cluster and type:

.. table:: Spares of the ECO 2 trial on R20.p

   ========  ==================  ====  =================
   Cluster   Type                Used  Free before
   ========  ==================  ====  =================
   rs        ``inv_1``           12    16
   rs        ``a21oi_1``         11    14
   rs        ``o21ai_1``         11    14
   rs        ``nor2_1``          8     12
   rs        ``nand2_1``         5     14
   rs        ``and2_1``          5     7
   rs        ``or2_1``           4     5
   rs        ``xor2_1``          1     3
   ========  ==================  ====  =================

At the slow corner the patch's paths (class ``interpolator result stage``)
keep +2.904 ns and the worst path of the layout +0.383 ns, the base's. At the
fast corner lane setup keeps +2.839 ns and hold +0.057 ns. The trial was not
signed off and is no revision of the 16k part.

5. Extra checks on the 16k GDS
==============================

Sign-off leaves out the kit's extra DRC rules above 10,000 cells, so they were
run once on R20.p's GDS as in run record R19: sign-off's drc check alone
(``--only drc``) with ``extra_rules`` on in an uncommitted copy of the
configuration, on four cores, beside the record run. The main rules and the
maximal rule set found no marker in 3,008 s.

.. code-block:: text

   Number of DRC errors for maximum rule set: 0     (each of the six parts of the deck)
   PASS  drc          3 of 3 items passed, 3008 s

The release run's GDS of the 16k part equals R20.p's (section 6), so this
result holds for the release layout.

``make PART=16k mtbf MTBF_LEVELS=acqmem_16k`` ran on the record run's outputs
in 1,280 s. The first-stage cell is ``sg13g2_sdfrbpq_1``, with tau 105.75 ps
at the slow corner as before, and the block's MTBF at 140 MHz is 4.6e11 years
at the slow corner (1.2e36 at typical) against 1,000 years. The FIFO's two
pointer synchronizers into the link domain have the lowest MTBF, 1.5e12 years
each, and the status request synchronizer the least settling time, 6.158 ns.
Section 18.4's estimate gives 1.0e11 years. The script's own timing
agrees with sign-off's within 0.001 ps over 108 paths.

The density rules were not run on the 16k GDS. The block carries no fill, so
they are the chip's to meet, as for the 8k part.

6. The release run
==================

Release 1.4 is commit ``8154806``. A fresh clone of it, with ``build/`` on an
empty folder and an empty environment but for the tool paths, ran ``make
signoff THREADS=8 SIGNOFF_THREADS=4``. The two parts' steps ran side by
side, the 8k part's 27 and the 16k part's 7, and all 34 passed in 5,862 s
(98 minutes) on 15 cores. For its first 20 minutes a CI run, the 16k MTBF
run, the extra DRC rules of section 5 and an equivalence run shared the
machine. The 16k part's steps ended after 2,331 s, its sign-off run taking
2,111 s of that, and the 8k part's three sign-off steps took 1,884, 1,928
and 1,500 s.

.. code-block:: text

   ==== 16k gds: passed (175 s)
   ==== 16k signoff-run: passed (2111 s)
       SIGNOFF PASS acqmem_16k: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ==== 8k signoff-run: passed (1884 s)
       SIGNOFF PASS acqmem: 30 passed; not applicable: lock, frozen, rebuilt, levels
       SIGNOFF PASS acqmem_160: 30 passed; not applicable: lock, frozen, rebuilt, levels
       SIGNOFF PASS acqmem_eco1: 31 passed; not applicable: lock, rebuilt, levels
       SIGNOFF PASS acqmem_eco1_160: 31 passed; not applicable: lock, rebuilt, levels
       SIGNOFF PASS acqmem_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
       SIGNOFF PASS acqmem_eco2_160: 30 passed; not applicable: lock, rebuilt, levels, faults
   scan shift: passed, 8 chains of 6954 flops   (16k; 6923 base, 6929 ECO 1, 6923 ECO 2)
   reset sim: passed on build/16k/flow/final.v  (and on each 8k revision)
   check_floorplan: utilization 47.2 % over the L core of 3885824 um2 ... PASS (0 failures)
   check_pool: EQUAL pool, placement, tied inputs and tie loads
   compare_gds_layers: EQUAL outside Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
   8k: 27 passed, 0 failed
   16k: 7 passed, 0 failed
   whole sign-off: 5862 s

The clone stood outside the project's parent folder, so each run's ``lock``
check found no locked copy to compare and was not applicable. ``signoff lock``
passes on a worktree of ``8154806`` beside it, with 0 of 7 locked files
missing or changed. The 16k part's ``record`` check passed 19 of 19 items
against the rows of section 3, and the six 8k levels' against those of release
1.3.

The 16k part's final DEF and netlist are byte-equal to R20.p's, and its GDS is
equal to R20.p's apart from the writer's dates (``scripts/compare_gds.py``,
5,302,409 records), as are its views. The release run's figures of the 16k
part are therefore those of sections 1 to 5. Its views check passes 33 of 33
items. ECO 1 adds 212 cells, resizes 22 and moves 16 (234 of 250 spent), and
ECO 2 spends none.

The first attempt at this run, on ``9801b97``, failed at once: the two parts'
sub-makes shared the layout paths that the top make exports, so the 16k steps
built into the 8k part's flow folder while the 8k steps ran there. It was
stopped, and ``8154806`` starts each part's sub-makes without those paths.

7. The 8k part against release 1.3
==================================

``make gds-compare-release`` compared the release run's three 8k GDS files
with the rebuild of release 1.3 at ``e988594`` that run record R19 describes.
Each is equal apart from the 406 dated records and the 3,714 property records
that hold the ring macros' instance names, which are equal once those names
are mapped (5,143,995 records for the base, 5,171,843 for ECO 1 and 5,148,250
for ECO 2). Every figure of the six 8k levels equals release 1.3's recorded
one.

.. code-block:: text

   ---- flow
   compare_gds: EQUAL apart from dates and renamed instances
   ---- eco1/flow
   compare_gds: EQUAL apart from dates and renamed instances
   ---- eco2/flow
   compare_gds: EQUAL apart from dates and renamed instances

8. Not checked
==============

* The density rules on either part's release GDS.
* The ``lock`` check inside the release run's sign-off runs, which the clone's
  place left out; ``signoff lock`` ran on the release commit instead.
* The release 1.3 files compared in section 7 are a rebuild at ``e988594``,
  not the files of the 1.3 release run itself.
* The ECO 2 trial of the 16k part was not signed off, and ECO 1 was not laid
  out on it.
* R20.a and R20.b were not kept, and only their 8_grt reports were read.
