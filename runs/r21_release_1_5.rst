.. ============================================================================
.. r21_release_1_5.rst
.. Release 1.5: both ECOs on the 16k base, nine levels signed off
.. ============================================================================

=====================================================================
R21: Release 1.5, ECO 1 and ECO 2 on the 16k Base
=====================================================================

Release 1.5 delivers the 16k part's two late changes as the levels
``acqmem_16k_eco1`` and ``acqmem_16k_eco2``, each made on the 16k base's
routed database of release 1.4 and signed off at 7.1428 ns beside the seven
levels of that release. The sources, layouts and figures of those seven are
unchanged. The runs are named below and listed in ``runs/runs.csv``.

.. table:: Runs of this record

   =======  ===================================================  ================
   Run      What it is                                           Sources
   =======  ===================================================  ================
   R21.a    ECO 1 on the 16k base, the 8k part's stage with a    ``bf25c60`` and
            setup margin of 0.35 ns                              the margin
   R21.b    R21.a with setup repair held to the patched paths    work tree
   R21.c    R21.b repairing the new cells first                  ``90353d9``
   R21.d    R21.c with every base net of a function offered to   ``2236c5a``
            a new pin; the accepted ECO 1 layout
   R21.e    ECO 2 on the 16k base, the metal-only stage          ``2236c5a``
   R21.r    the ``--record`` runs of both levels on R21.d and    ``9a16cb1``
            R21.e, rebuilt from the final patches
   R21      the release run: ``make signoff`` of all nine        ``9a16cb1``
            levels on a clean clone
   =======  ===================================================  ================

The work runs R21.a to R21.r started from a copy of release 1.4's build,
whose 16k base is the release base (run record R20), and the release run from
an empty folder. ``make PART=16k ECO_THREADS=8 eco1-gds`` made
each ECO 1 layout and ``make PART=16k ECO_THREADS=4 eco2-gds`` the ECO 2 one.

1. ECO 1's testbench at the 16k depth
======================================

Before any layout work the 16k ECO benches ran as they stood (``make
PART=16k eco1-bench-140 eco2-bench-140``). ECO 2 passed 16 of 16 items. ECO 1
failed 13 of 16, because its testbench patch waited fixed lane-cycle counts
taken from the 8k part's segments (design review DR-52):

.. code-block:: text

   test=workload       only 4 of 8 frames arrived
                       eight back-to-back segments: 4 frames, 0 with OVERRUN, expected 8 and none
                       samples_per_cycle 0.00 below 16.0
   test=backpressure   overwrite in readout: 2 frames, last TRIG_COUNT 2, expected 3 and 3
                       watchdog at 3200000 ns in test backpressure: frame open 0 at word 1539
   test=trigger_count  twelve triggers on four segments with the host stalled: 4 frames,
                       last TRIG_COUNT 6, expected 4 and 12

``test=link_reset`` passed, but its first pass of link resets during overruns
overwrote nothing at the 16k depth, which a single check after all four
passes hid. The waits and trigger spacings of the workload run, the overwrite
in readout, the release sweeps at the frame end and the terminal line, the
count run and the link resets in overruns are now taken from the part's
segment length. Each gives the 8k value unchanged (for example
``7 * 2 * lines_per_segment(8) + 40``, 488 lane cycles in the 8k part and 936
in the 16k part), and the overrun check of the link-reset run is made after
each pass.

Three runs were missing at the 16k depth and are added under a guard on the
ring depth, so that the 8k bench runs as before:

- N = 64 with the host stalled over 67 and 104 segments, with the whole, cut
  and passed-over triggers and the OVERRUN of every refilled segment checked
  exactly (``test=backpressure``).
- Frames cut right after the header, after one data word and after the last
  data word, each at a measured host stop, and a frame passed over
  (``test=backpressure``).
- A sweep of the host release across a frame's start in single lane cycles
  (``test=trigger_count``). With the scheduler's frame skip at a take-back
  between two frames forced off, the 16k bench had still passed, since only
  the 8k run reached that case. The sweep catches it at all three periods.

The overwrite at N = 1, which still stops with STOPPED_FULL, runs in
``test=segments``. ECO 2's testbench and model patches needed no change, and
``test=trigger_align`` reads 5 halves, 6 saturated and 3 zero crossings in
both parts. The ECO 1 model patch gained self-checks of 16k frames cut after
the header and after the last data word.

.. table:: Bench of the ECO revisions after the change

   ===============================  ======  ======================================
   Run                              Result  bench_cycles
   ===============================  ======  ======================================
   16k ECO 1, 7.13 / 7.1428 / 7.15  PASS    17942 / 17929 / 17924
   16k ECO 2, 7.13 / 7.1428 / 7.15  PASS    18017 / 18006 / 18000
   8k ECO 1, 140 / 160 MHz          PASS    12438 / 13414, as recorded
   8k ECO 2, 140 / 160 MHz          PASS    12543 / 13493, as recorded
   8k sweep, 18 runs                PASS    ECO 1 13420 / 13414 / 13407 /
                                            12446 / 12438 / 12438
   ===============================  ======  ======================================

Every 16k run keeps 16 samples and 1.000 link words per cycle and a trigger
latency of 5. The 8k fault patches name the 8k source copy, so the 16k ECO 1
level plants the same three faults from copies that name the 16k one
(``tests/faults/eco1_16k_*.patch``). Each fails its named test, and
sign-off's ``faults`` check passes 3 of 3 on both parts. Coverage of the 16k
ECO 1 level is 99.5% of lines and 98.8% of branches, and its mutants are
caught 27 of 30 and 17 of 20. The survivor in control logic, ``state == DESC``
held at 0 in the scheduler's open-frame test, moves the point where a frame is
passed over rather than cut by about two lane cycles, which the bench cannot
see without a cycle-exact reference.

2. ECO 1 on the 16k base
========================

The patch maps onto 218 gates and 6 registers, against 199 gates on the 8k
base, since the line and segment fields are one bit wider, and the stage adds
5 fanout buffers. Its cone comparison changes 387 endpoints. The first stage
(R21.a) ran the 8k part's ECO stage with the 16k part's repair margin of
0.35 ns. The patched paths started at -1.189 ns on global routes, from the
scheduler's ``pending`` registers through the new cut logic to ``state`` and
the FIFO write data, over the scheduler's 440 um spread. The repair resized
38 base cells and stopped over the budget:

.. code-block:: text

   eco: worst setup -1.189 ns on global routes, hold 0.051 ns on placement estimates
   Error: 11_eco.tcl, 245 eco: 267 cells added or resized and 20 moved, over the budget of 250 and 150

Three of the 38 were downsized, and several lay on the interpolator
divider's paths, which the patch does not touch. Those read +0.19 ns on
global routes and +0.343 ns at sign-off, so the repair to 0.35 ns spent
budget on paths whose sign-off slack the ECO cannot change. R21.b held every
cell outside the fan-in and fan-out cones of the new cells and the
reconnected pins by ``dont_touch`` during the repair (2,445 cells were free),
and spent 253. R21.c repaired the new cells first, whose sizes cost nothing
of the budget, and the cones only where that fell short: 243.

R21.c's ``signoff run --only timing,frozen`` of ``acqmem_16k_eco1`` then
showed a second cause. Its changed endpoints kept +0.350 ns, but the
shift-mode reset path from ``lane_rst_n`` to the segment manager's
``post_count`` fell from the base's +0.496 ns to +0.108 ns. The stage offers a
new pin the first twelve base nets of its function, and the first twelve
nets of the lane reset lie 500 um from the scheduler, so the six new
registers hung on the reset tree's root multiplexer, which then drove 150 fF
instead of 5 fF. The flow's repair does not time the shift mode, where the
reset runs under a maximum delay. R21.d offers every base net of a function
(``ECO_CANDIDATES`` in the 16k part of the Makefile). The new registers then
took reset nets beside the units and were placed there, 12 to 26 um from
their clock leaves' drivers against 98 to 128 um before.

.. table:: ECO 1 on the 16k base

   =================================  =======  =======  =======  =======
   Figure                             R21.a    R21.b    R21.c    R21.d
   =================================  =======  =======  =======  =======
   cells added                        229      229      229      229
   base cells resized                 38       24       14       12
   cells spent, of 250                267      253      243      241
   cells moved, of 150                20       11       6        5
   new registers to leaf driver, um   98-128   98-128   98-128   12-26
   changed endpoints, slow setup,     -        -        +0.567   +0.655
   final stage (ns)
   changed endpoints, slow setup,     -        -        +0.350   +0.479
   sign-off (ns)
   shift-mode reset path, sign-off    -        -        +0.108   +0.496
   (ns)
   =================================  =======  =======  =======  =======

R21.d is the accepted layout. It adds 229 cells, resizes 12 and moves 5, and
leaves every spare, tie cell and spare diode as the base has them (``make
PART=16k pool-check``: EQUAL pool, placement, tied inputs and tie loads), so
the spare fallback was not needed. The edit touched 431 nets and the repair
76 more, and the router ends with 0 violations and no antenna violation.
Sign-off's timing of the changed endpoints was read from its per-endpoint
facts by ``make PART=16k eco1-patched-signoff``:

.. code-block:: text

   corner             side      slack  endpoint <- start (check)
   fast_1p32V_m40C    setup    +4.488  u_ring.g_bank[5].u_sram.g_macro.u_macro/A_MEN <- u_burst_scheduler.pending[1]$_DFF_PN0_/Q (setup)
   fast_1p32V_m40C    hold     +0.204  u_burst_scheduler.trig_count[0]$_DFFE_PN1P_/D <- u_segment_manager.stage_number[0]$_DFF_P_/Q (hold)
   slow_1p08V_125C    setup    +0.479  u_segment_manager.unread[6]$_DFF_PP0_/D <- u_fifo.confirmed[0]$_DFF_PP0_/Q (setup)
   slow_1p08V_125C    hold     +0.594  u_burst_scheduler.trig_count[0]$_DFFE_PN1P_/D <- u_segment_manager.stage_number[0]$_DFF_P_/Q (hold)
   387 patched endpoints, 3 corners: met

The stage read +0.655 ns on the same endpoints, 0.18 ns above sign-off,
within the margin of 0.35 ns. The level's worst setup path at sign-off is the
base's divider path at +0.343 ns, and its worst hold +0.054 ns. The routed
layout with the cells that ECO 1 added or resized marked is
``runs/images/r21_acqmem_16k_eco1_routed.png`` (``flow/placement_map.py
--base``). They lie in the scheduler and segment manager above the
descriptor SRAM.

The 8k part's ECO stage is unchanged by these settings: ``make eco1-gds`` and
``make eco2-gds`` with the new scripts wrote patches and final DEF files
byte-equal to release 1.4's.

3. ECO 2 on the 16k base
========================

The metal-only stage of the 1.4 trial became the level ``acqmem_16k_eco2``
(R21.e). Its patch maps onto 57 gates of the pool's types, and each takes a
spare of the result-stage cluster, at most 71.4 um from its anchor (mean
29.2 um). No cell is added, moved, resized or removed, 6 base pins are
reconnected and 112 nets rerouted, and no antenna repair was needed. With
every base net of a function offered (section 2) the gate count, the spare
types and the rerouted nets are those of the 1.4 trial.

.. table:: Spares of ECO 2 on the 16k base, cluster rs

   ========================  ====  ===========
   Type                      Used  Free before
   ========================  ====  ===========
   ``sg13g2_inv_1``          12    16
   ``sg13g2_a21oi_1``        11    14
   ``sg13g2_o21ai_1``        11    14
   ``sg13g2_nor2_1``         8     12
   ``sg13g2_nand2_1``        5     14
   ``sg13g2_and2_1``         5     7
   ``sg13g2_or2_1``          4     5
   ``sg13g2_xor2_1``         1     3
   ========================  ====  ===========

The six changed endpoints are the fine-position register's bits. They keep
+2.904 ns of setup at the slow corner at the final stage and +2.829 ns at
sign-off, and +0.280 and +0.272 ns of hold at the fast corner, with no sizing
and no buffer. The level's worst paths are the base's. ``make PART=16k
gds-layers`` compares the base's GDS with ECO 2's layer by layer:

.. code-block:: text

   Metal1           8  0,2,25,29  differs, allowed  0                 140       107.543       0
   Via1            19  0          differs, allowed  0                 287         8.804       0
   Metal2          10  0,2,25,29  differs, allowed  0                 447       482.579       0
   Metal3          30  0,2,25,29  differs, allowed  0                 252       549.641       0
   Metal5          67  0          differs, allowed  0                   9        30.152       0
   compare_gds_layers: EQUAL outside Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5,
   allowed differences on Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5

All nine signal masks from Metal1 to Metal5 differ, and every other layer,
TopMetal1 and the front end included, is equal. The same comparison against
a copy of the base with one Activ shape moved fails, as does the pool check
against a copy of ECO 1's layout with one spare moved.

4. Records of the two levels
============================

Both levels were run whole with ``--record`` on the work build (R21.r), each
after its pending row was removed, with the final testbench patches. Both
ended SIGNOFF PASS and wrote 18 rows each to ``runs/signoff.csv``
(``7691827`` and ``9a16cb1``):

.. code-block:: text

   SIGNOFF PASS acqmem_16k_eco1: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS acqmem_16k_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

ECO 1 keeps the base's worst setup and hold (+0.343 and +0.054 ns), draws
60.1 mW in its own workload against the base's 54.2 mW, and holds 6,960
flops in its scan chains.

5. Extra checks on the new GDS files
====================================

Sign-off leaves out the kit's extra DRC rules above 10,000 cells, so they
were run once on each new GDS of the work build as in run record R20: the
``drc`` check alone (``--only drc``) with ``extra_rules`` on in an
uncommitted copy of the configuration, on four cores. Each of the six parts
of the deck reports 0 errors for the maximal rule set on both layouts, in
2,648 s for ECO 1 and 2,676 s for ECO 2. The release run's GDS files of both
revisions equal those of the work build apart from dates (section 6), so the
result holds for them.

.. code-block:: text

   Number of DRC errors for maximum rule set: 0     (six parts, each layout)
   PASS  drc          3 of 3 items passed, 2648 s   (acqmem_16k_eco1)
   PASS  drc          3 of 3 items passed, 2676 s   (acqmem_16k_eco2)

``make PART=16k mtbf MTBF_LEVELS="acqmem_16k_eco1 acqmem_16k_eco2"`` ran on
the record runs' outputs in 1,434 s. The first-stage cell is
``sg13g2_sdfrbpq_1`` in 36 places, with tau 105.75 ps at the slow corner as
before, and the block's MTBF at 140 MHz is 4.6e11 years at the slow corner
for both revisions (4.592e11 and 4.614e11) against 1,000 years. The status
request synchronizer keeps the least settling time, 6.154 ns in ECO 1 and
6.158 ns in ECO 2.

The density rules were not run on the new GDS files. The block carries no
fill, so they are the chip's to meet, as for the other levels.

6. The release run
==================

Release 1.5 is commit ``9a16cb1``. A fresh clone of it beside the project,
where its sign-off runs find the locked limits, with ``build/`` on an empty
folder and an empty environment but for the tool paths, ran ``make signoff
THREADS=8 SIGNOFF_THREADS=4``. The two parts' steps ran side by side, the 8k
part's 27 and the 16k part's 31, and all 58 passed in 7,194 s (120
minutes) on 15 cores. For its first 20 minutes a CI run of the same commit
shared the machine, and the MTBF run of section 5 the next 24. The 16k part's
steps ended after 7,194 s, its three sign-off runs taking 2,184, 2,520 and
1,875 s, and the 8k part's after 6,335 s, its three sign-off steps taking
2,044, 2,074 and 1,705 s.

.. code-block:: text

   ==== 16k signoff-run: passed (2184 s)
   ==== 16k eco1-gds: passed (149 s)
   ==== 16k eco1-signoff-run: passed (2520 s)
   ==== 16k eco2-gds: passed (141 s)
   ==== 16k eco2-signoff-run: passed (1875 s)
   ==== 16k eco1-patched-signoff: passed (1 s)
   ==== 16k pool-check: passed (3 s)
   ==== 16k gds-layers: passed (33 s)
       SIGNOFF PASS acqmem: 31 passed; not applicable: frozen, rebuilt, levels
       SIGNOFF PASS acqmem_160: 31 passed; not applicable: frozen, rebuilt, levels
       SIGNOFF PASS acqmem_eco1: 32 passed; not applicable: rebuilt, levels
       SIGNOFF PASS acqmem_eco1_160: 32 passed; not applicable: rebuilt, levels
       SIGNOFF PASS acqmem_eco2: 31 passed; not applicable: rebuilt, levels, faults
       SIGNOFF PASS acqmem_eco2_160: 31 passed; not applicable: rebuilt, levels, faults
       SIGNOFF PASS acqmem_16k: 30 passed; not applicable: frozen, rebuilt, levels, faults
       SIGNOFF PASS acqmem_16k_eco1: 32 passed; not applicable: rebuilt, levels
       SIGNOFF PASS acqmem_16k_eco2: 31 passed; not applicable: rebuilt, levels, faults
   scan shift: passed, 8 chains of 6960 flops   (16k ECO 1; 6954 base and ECO 2)
   check_pool: EQUAL pool, placement, tied inputs and tie loads     (16k ECO 1)
   compare_gds_layers: EQUAL outside Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
   8k: 27 passed, 0 failed
   16k: 31 passed, 0 failed
   whole sign-off: 7194 s

Every sign-off run checked ``lock`` against the locked limits and passed it,
and ``signoff lock`` passes on the release clone (0 of 7 locked files missing
or changed). The two 16k ECO levels' ``record`` checks passed against the
rows of section 4, and the seven other levels' against those of release 1.4.

The 16k base's final DEF is byte-equal to release 1.4's, and both 16k ECO
layouts' final DEF and netlists are byte-equal to those of R21.d and R21.e,
whose figures sections 2 to 5 give. Their GDS files equal the work build's
apart from dates (``scripts/compare_gds.py``). The views of both revisions
pass 33 of 33 items with the cell name ``acqmem_16k``. The equivalence
checker proves both 16k ECO netlists equal to their patched RTL, ECO 1's
changed endpoints keep +0.479 ns and ECO 2's +2.829 ns at sign-off, and the
pool of ECO 1 and the layers of ECO 2 compare as in sections 2 and 3, each
comparison failing on its copy with one known fault.

7. The 8k part against release 1.4
==================================

``make netlist-compare-release`` compared the three 8k netlists of the
release run with those of release 1.4's run, and ``make gds-compare-release``
the three GDS files:

.. code-block:: text

   synth: equal, 0 ring instance names mapped, 129831 lines
   eco1/synth: equal, 0 ring instance names mapped, 130186 lines
   eco2/synth: equal, 0 ring instance names mapped, 130057 lines
   ---- flow
   compare_gds: 5143995 and 5143995 records, 406 dated records compared without their dates
   compare_gds: EQUAL apart from dates
   ---- eco1/flow
   compare_gds: EQUAL apart from dates                           (5171843 records)
   ---- eco2/flow
   compare_gds: EQUAL apart from dates                           (5148250 records)

The 16k base's GDS equals release 1.4's apart from dates as well (5,302,409
records), and the two ECO GDS files equal the work build's (5,334,151 and
5,307,092 records).

Every figure of the six 8k levels and of ``acqmem_16k`` equals release 1.4's
recorded one, and each level's ``record`` check passed.

8. Not checked
==============

* The density rules on the new GDS files.
* The extra DRC rules and the MTBF ran on the work build's layouts, which the
  release run's equal.
* The ECOs were not combined, and the 16k part has no 160 MHz grade.
* ECO 1 needed no spare, so its spare fallback, and the pool check that would
  then hold only the result-stage cluster and the diodes, have not run on a
  real change.
* R21.a to R21.c were not kept. Their figures come from their stage reports
  and, for R21.c, a ``signoff run --only timing,frozen``.
* The 16k-only testbench runs (N = 64 stalled, the measured cuts, the release
  sweep across a frame's start) pass on the 8k part too when their guard is
  lifted, at 7.1428 and 6.25 ns, but are not run there, so the 8k bench still
  has no check of a cut after the last data word.
