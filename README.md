<!-- ======================================================================= -->
<!-- README.md                                                               -->
<!-- The acquisition memory block, its targets and status                    -->
<!-- ======================================================================= -->

# acqmem

`acqmem` is the segmented acquisition memory of one channel of a four-channel
oscilloscope, in IHP SG13G2. It takes sixteen interleaved 12-bit ADC lanes at
140 MHz (2.24 GS/s) or, in the faster speed grade, 160 MHz (2.56 GS/s),
detects level crossings with hysteresis and reports them on `trig_out` within
five lane cycles, stores decimated samples in a ring of six 256x64 SRAMs split
into 1 to 64 segments, and returns each triggered segment as a framed burst of
64-bit words on the 100 MHz host link, through a clock-crossing FIFO of two
256x32 two-port SRAMs. Register packets on the link's downstream stream
configure it. The block is one flat level of about 33,100 cells as placed and
routed, 563 of them spares for metal-only changes, and nine SRAM macros on an
L-shaped outline whose notch holds the ADC's clock generator and deserializer.

![Routed layout](doc/images/acqmem_routed.png)

The picture shows the routed base revision of release 1.3 by unit, drawn by
`flow/placement_map.py` from the final DEF of run record R18. The notch is the
dark lower-left corner, the nine SRAMs are the brown blocks, and the spare
pool's 18 clusters are the green blocks, the largest of them beside the
interpolator's result stage at the bottom. The two small dark squares are the
cell keep-outs at the notch's inner corner and beside the descriptor SRAM.

The block comes in three revisions, which share the outline, the pins and the
SRAM placement. `acqmem` is the base. `acqmem_eco1` overwrites the oldest
unread segment on an overrun instead of stopping, and `acqmem_eco2` rounds the
fine trigger position to nearest. Each ECO is a scripted stage on the base's
routed database, with its RTL, bench and model changes as patches in `eco/`,
and is proved equivalent to its patched RTL. ECO 2 is a metal-only change: it
wires spare gates of the base's pool and changes the Metal1 to Metal5 and
Via1 to Via4 masks alone, so it can be a new stepping of the same base layers.
ECO 1 changes all layers and leaves the pool as the base has it.

Each revision has one layout, closed at 6.25 ns and signed off at both speed
grades, which makes six sign-off levels (specification, section 18). All six,
`acqmem`, `acqmem_eco1` and `acqmem_eco2` at 140 MHz and `acqmem_160`,
`acqmem_eco1_160` and `acqmem_eco2_160` at 160 MHz, end SIGNOFF PASS under
the release bars (run record R18). The runs are recorded in
`runs/signoff.csv`.

## Releases

| Release | Commit | Contents |
|---|---|---|
| 1.3 | `e988594` | a new base of all three revisions with a spare pool of 563 cells, ECO 2 as a metal-only change on it, ECO 1 leaving the pool as it is, the descriptor's input registers above it and keep-outs at the crowded corners, SRAM branches at 0.85 ns (run record R18) |
| 1.2.1 | `6658601` | the 160 MHz grade signed off: the bench's release and lane reset sweeps reach their scenarios at any lane period, faults that the sweeps catch, the synchronizers' MTBF from a simulated tau; RTL, constraints, floorplan, flow and layouts of 1.2 (run record R17) |
| 1.2 | `406fe0a` | the 160 MHz speed grade: every layout closed at 6.25 ns and signed off at both grades, one root buffer at each clock port, hold margin set from the flow-to-sign-off difference, both ECOs rebuilt (run record R16) |
| 1.1 | `ce7752f` | clock gates on 44 more banks, leaves sized by slew and skew, repair and hold cells cut, both ECOs rebuilt on the new base (run records R14 and R15) |
| 1.0 | `5b7c258` | first signed-off release of the three revisions (run record R13) |

The repository carries no tags. A release is rebuilt from a clean clone at its
commit, for example `git checkout ce7752f` and then `make signoff`, which
builds all three revisions to GDS and views and runs their sign-off with the
release bars. From release 1.2 on, `make signoff` signs off each revision at
both grades, and from 1.3 on it also runs the pool check of ECO 1 and the
layer comparison of ECO 2. The runs of the clean `make signoff` of each
release are given in its run record (R18 section 7 for 1.3, R17 section 8 for
1.2.1, R16 section 8 for 1.2).

Release 1.3 keeps the RTL, the constraints, the bench, the outline, the pins,
their order and the SRAM placement of 1.2.1, and its abstract equals 1.2.1's
(`scripts/compare_abstract.py`). Its figures against 1.2.1 are listed below
at each grade, from the whole sign-off run of each level (`runs/signoff.csv`
at each commit) and the final stage's reports.

| Figure | acqmem 1.2.1 | acqmem 1.3 | eco1 1.2.1 | eco1 1.3 | eco2 1.2.1 | eco2 1.3 |
|---|---|---|---|---|---|---|
| Power at 140 MHz, workload (mW) | 44.1 | 44.4 | 48.1 | 48.5 | 44.1 | 44.4 |
| Power at 160 MHz, workload (mW) | 48.4 | 48.7 | 53.4 | 53.7 | 48.4 | 48.7 |
| of it spare pool at 140 / 160 MHz (mW) | | 0.10 / 0.11 | | | | |
| Placed cells (of them spares) | 32,506 | 33,083 (563) | 32,584 | 33,165 (563) | 32,558 | 33,083 (563) |
| Utilization over the L core, routed | 47.44% | 47.63% (47.45% without the pool) | 47.48% | 47.67% | 47.45% | 47.63% |
| Lane setup at 140 MHz, slow (ns) | +1.553 | +1.306 | +1.097 | +0.988 | +1.553 | +1.226 |
| Lane setup at 160 MHz, slow (ns) | +0.660 | +0.414 | +0.204 | +0.096 | +0.660 | +0.333 |
| Link setup, slow (ns) | +3.106 | +3.075 | +3.106 | +3.075 | +3.106 | +3.075 |
| Hold, fast / slow (ns), both grades | +0.042 / +0.190 | +0.046 / +0.155 | +0.042 / +0.190 | +0.046 / +0.155 | +0.042 / +0.190 | +0.044 / +0.142 |
| Hold and delay cells | 363 | 278 | | | | |
| Clock skew (ns) | 0.306 | 0.248 | 0.306 | 0.248 | 0.306 | 0.256 |
| Global route after the tree, over the adjusted capacity | 16 tracks on 14 edges | 3 on 2 | | | | |
| ECO cells added or resized, moved | | | 232, 18 | 234, 16 | 52, 0 | 0, 0 (58 spares wired, 117 nets rerouted) |

The base lost 0.25 ns of lane setup at 160 MHz against 1.2.1. Its worst path
now runs from the interpolator divider's first stage into its second, which
stretch towards the last stage that the result-stage fence holds beside the
spare cluster (run record R18, section 2). ECO 1 at 160 MHz keeps +0.096 ns at
sign-off on a scheduler path, where the ECO stage's own extraction read
+0.347 ns, since that extraction reads the patched paths early (as in 1.2).
ECO 2 spends no cell. Its worst path is the base's, 0.08 ns slower from the
coupling of the new wires beside it, and its patch paths keep more than 1 ns
at the slow corner.

## The 16,384-sample part

`acqmem_16k` keeps 16,384 samples per channel in a ring of six 512x64 SRAMs,
on an outline of its own, and is signed off at 140 MHz alone as the level
`acqmem_16k` (specification, section 20; interface, section 12). One RTL
serves both parts: `RING_LINES` sets the ring depth and every width that
follows from it, and the top modules `acqmem` and `acqmem_16k` share one
body. `make PART=16k ...` builds the derivative in `build/16k` with its own
design description (`design_16k.json`), layout settings
(`flow/settings_16k.tcl`) and pin order (`doc/pin_order_16k.csv`).

Its RTL and outline are frozen (specification, section 20.10): a box of
2502 x 1798 um with the 8k part's notch, derived from its cells as placed at
46% over the L core, and a hub band of 400.7 um on which both global routes
end with no overflow. It is not yet released, since its die-area bound enters
its limits with release 1.4. Its whole sign-off on the frozen outline passes
every check but `record`, which `signoff/pending` holds open until that
closure (SIGNOFF OPEN). Its figures, from run R19.n at commit
`74818e3` (run record R19), are below.

| Figure | acqmem_16k |
|---|---|
| Lane setup at 140 MHz, slow | +0.427 ns at sign-off (+0.480 ns at the final stage) |
| Ring read at 140 MHz, slow | +0.574 ns at the final stage, branch leads 0.851 to 1.148 ns against a floor of 0.60 ns |
| Hold, fast | +0.044 ns |
| Power, workload | 54.3 mW |
| Cells | 19,083 synthesized, 33,547 placed with 589 spares and 249 hold and delay cells |
| Utilization over the L core | 46.03% at placement, 47.23% routed |
| Global routes, overflow | none, hub band included |
| DRC | sign-off's main rules pass; the kit's extra rules, run once, 0 markers |
| Bench | 12 of 12 runs (16 items) |
| Coverage, lines and branches | 99.5%, 99.0% |
| Mutants, all and control | 28 of 30, 17 of 20 |
| Bench at 7.13, 7.1428 and 7.15 ns | 3 of 3 (`make PART=16k bench-periods`) |
| Synchronizer MTBF, block, slow | 3.7e11 years (`make PART=16k mtbf MTBF_LEVELS=acqmem_16k`) |
| ECO 2 trial, metal only | 57 spares (53 in the result-stage cluster), no cell added or moved, patch paths +1.213 ns |

![Routed layout of acqmem_16k](runs/images/r19_acqmem_16k_routed.png)

## Targets

Each target of the requirements is listed below with its measured figure for
each revision and grade of release 1.3 and the run that gave it. "Sign-off"
is the whole run of each level recorded in `runs/signoff.csv`, and the run
records R01 to R19 are in `runs/`. Timing is from extracted parasitics with
propagated clocks and 5% OCV. The block is one flat level, so the sign-off
timing is its flat timing. Where the grades share a figure, the 160 MHz column
says "same".

| Target | Required | acqmem 140 | acqmem 160 | eco1 140 | eco1 160 | eco2 140 | eco2 160 | Run |
|---|---|---|---|---|---|---|---|---|
| Lane clock, setup | 140 or 160 MHz at slow, 1.08 V, 125 C | +1.306 ns | +0.414 ns | +0.988 ns | +0.096 ns | +1.226 ns | +0.333 ns | sign-off |
| Link clock, setup | 100 MHz | +3.075 ns | same | +3.075 ns | same | +3.075 ns | same | sign-off |
| Hold | >= 0 at fast and slow | +0.046 / +0.155 ns | same | +0.046 / +0.155 ns | same | +0.044 / +0.142 ns | same | sign-off |
| Scan shift | 25 MHz | +28.00 ns setup | same | +27.97 ns | same | +28.00 ns | same | sign-off |
| Crossings and reset assertion | at most 6.0 ns | +3.517 ns, shift reset +0.867 ns | same | +3.516 ns, +0.679 ns | same | +3.517 ns, +0.867 ns | same | sign-off |
| Uncertainty | 0.21 / 0.30 ns setup, 50 ps hold | in every SDC | same | same | same | same | same | sign-off |
| Port budgets | ADC 2.9 ns, trigger 3.2 ns, link 5.0 ns | port skew 0.110 ns | same | 0.109 ns | same | 0.115 ns | same | sign-off |
| Modes | func and shift, full scan, clock gating | 8 chains, 6,923 flops with 17 spares, all flush; 56 clock gates | same | 6,929 flops, all flush | same | 6,923 flops, all flush | same | scan shift check |
| Outline | L, 1.5:1 box, notch 35% x 40% | 2367 x 1578 um, notch 828.5 x 631.3 um | same | same | same | same | same | R08, floorplan check |
| Utilization | 46% | 46.2% at placement, 47.6% routed, over the L core (pool 0.18%) | same | 47.7% | same | 47.6% | same | R18 |
| Pin edges | lanes at the notch, trigger top, link right | floorplan check passes | same | same | same | same | same | make signoff |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no signal wire above Metal5 | same | same | same | same | same | sign-off |
| Static IR drop | at most 3% per rail | 0.082% at 44.4 mW | 0.094% at 48.7 mW | 0.082% at 48.5 mW | 0.094% at 53.7 mW | 0.082% at 44.4 mW | 0.094% at 48.7 mW | sign-off |
| Lane input to `trig_out` | at most 5 lane cycles | 5 | 5 | 5 | 5 | 5 | 5 | bench, test=workload |
| Sample throughput | 16 samples per lane cycle | 16.0 | 16.0 | 16.0 | 16.0 | 16.0 | 16.0 | bench, test=workload |
| Link throughput | 0.9 words per link cycle | 0.999 | 0.999 | 0.999 | 0.999 | 0.999 | 0.999 | bench, test=workload |
| Bench | every run passes | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | sign-off |
| Bench at 6.24 to 6.26 and 7.13 to 7.15 ns | every run passes | 12 of 12 at each | | 12 of 12 at each | | 12 of 12 at each | | `make bench-periods`, R17 |
| Coverage, lines and branches | 90% each | 99.5%, 98.7% | 99.9%, 99.7% | 99.3%, 98.5% | 99.7%, 99.3% | 99.5%, 98.7% | 99.9%, 99.7% | sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28, 17 | 28, 17 | 27, 17 | 27, 17 | 28, 17 | 28, 17 | sign-off |
| Synchronizer MTBF, block | 1000 years at slow | 1.3e10 years | 2.4e6 years | 1.3e10 years | 2.4e6 years | 1.3e10 years | 2.4e6 years | `make mtbf`, R18 |
| Size | about 31,000 cells, nine SRAMs | 33,083 placed with 563 spares (18,976 synthesized) | same | 33,165 placed | same | 33,083 placed | same | sign-off |
| ECO budget | 250 added or resized, 150 moved | | | 234 and 16 | same | 0 and 0, metal and vias only | same | sign-off goals, frozen |
| Equivalence | each ECO to its patched RTL | register by register | same | proved | same | proved | same | sign-off, R16 |
| Verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS | sign-off, release bars |

Sign-off's own `utilisation_pct` reads 40.8% because it divides by the
rectangle around the core, notch included. The project's floorplan check
divides by the L-shaped core, as the specification defines utilization.

## Status

Closed: the specification and interface (`doc/`), with a section on each ECO
revision in the interface and one on the speed grades in the specification,
the Murphi models of segment ownership, the full RTL with all nine macros, the
self-checking bench and its reference model (base lines 99.5% and branches
98.7% at 140 MHz, 99.9% and 99.7% at 160 MHz, mutants 28 of 30 and 17 of 20
at both), the constraints of both modes at both
grades, the floorplan, power grid, scan, clock gates, clock trees, routing,
GDS, the hand-off views (`make views`), the integration notes
(`doc/integration.rst`), the pin order (`doc/pin_order.csv`), both ECO
revisions and the sign-off runs of all six levels.

Since release 1.3 (run record R19):

- One RTL serves the 8k part and the 16,384-sample part `acqmem_16k`, with
  `RING_LINES` as the ring depth and every width derived from it; the ECO
  patches, faults, bench and model are re-based on it with their function
  unchanged (specification, section 20; interface, section 12; DR-47 to
  DR-51). The bench and reference model serve both parts under a bench
  define, with the 16k cases generated into `tests/cases/`.
- The derivative's RTL and outline are frozen (specification, section
  20.10), and its whole sign-off on the frozen outline passes every check but
  the record of its figures, which waits for its closure (run R19.n at commit
  `74818e3`).
- The 8k part's six levels, laid out and signed off again from a clean clone
  of commit `74818e3` (run R19.8k), all end SIGNOFF PASS with the figures of
  release 1.3. Its synthesized netlists (`make netlist-compare-release`) and
  GDS files (`make gds-compare-release`) equal release 1.3's but for the six
  ring macros' instance names, which gained the generate scope `g_macro`.
  The figures of this README's tables above are therefore also those of the
  8k part at `74818e3`. Later commits change only documents, the project's
  comparison targets and the 16k part's gate-level benches.

Since release 1.2.1 (run record R18):

- A new base of all three revisions holds a spare pool of 563 cells (1.70%
  of the placed cells) in 18 clusters: a 400 um grid, one cluster in each of
  the segment manager, the burst scheduler and the register file, and a
  121-cell cluster beside the interpolator's result stage, all with tie nets
  of six loads at most (specification, section 19; DR-42 to DR-46). The
  outline, pins, pin order and SRAM placement, and so the abstract, are those
  of 1.2.1.
- ECO 2 is a metal-only change on it. Its 58 gates, mapped onto the pool's
  types, take spares of the result-stage cluster, only the 110 changed nets
  are routed with every other net held, no cell is added, moved, resized or
  removed, and its GDS differs from the base's on Metal1 to Metal5 and Via1 to
  Via4 alone. ECO 1 stays a change of all layers and leaves the pool as the
  base has it (`scripts/check_pool.py`).
- The descriptor SRAM's input registers stand above it, and keep-outs hold
  the crowded corners free of cells. The global route after the tree ends 3
  tracks over on 2 edges, against 16 on 14.
- The SRAM clock branches lead by 0.85 ns, and the base holds 278 hold and
  delay cells against 363.
- The kit's extra DRC rules pass on the GDS of all three revisions, and the
  synchronizers' MTBF on the new layouts is about 2.4e6 years at 160 MHz.

Open:

- Global-route overflow (`signoff/pending`), a target missed after the
  attempts of run record R18, section 2. 8_grt of the base ends 3 tracks over
  the adjusted capacity on 2 gcell edges (16 on 14 in 1.2), at the notch's
  inner corner and where the column gap meets column B's lowest bank, and
  detailed routing ends with no violation.
- Hold and delay cells: 278 against the aim of 205 or fewer (run record R18,
  section 3). With the ADC capture registers at the mean arrival (DR-43),
  each ADC input needs about one delay cell, 193 in all.
- The metal-only ECO's spare-diode repair has not yet been needed, so that
  branch of the stage has not run. No antenna violation followed ECO 2's
  route, and a reroute from Metal3 up cleared 11 on an earlier trial.
- Density rules fail for want of metal fill, which is left to the chip.
- The segment manager and the scheduler stay ungated for ECO 1 and still draw
  about 4.4 mW in registers at 140 MHz.
- Mutants that survive as unobservable at the ports: a synchronizer stage and a
  divider flag without reset, both loaded with 0 before the reset synchronizer
  releases; a scheduler exit whose descriptor request always clears first; a
  held-register write that clears a resynchronization flag that is already 0
  whenever it can run; and the reset term of the status bank's gate enable
  held on, which makes the status registers copy a snapshot that only changes
  at the handshake turn on every link cycle. In ECO 1 a take-back during a
  descriptor read, whose two outcomes the interface both allows, also
  survives. The same mutants survive at both grades (run record R18, section 7), and
  the same five in the 16k part (run record R19, section 6).
- The bench's sweeps: ECO 1's overwrite sweep takes three releases around the
  measured line, and its whole-to-cut boundary was seen within one release of
  the centre from 6.2 to 7.3 ns, with no margin proved beyond. No check asks
  for a frame cut after its last data word, which no run gave at 6.4 ns. At a
  lane period whose rising edges meet the link clock's (none of the six swept
  ones), the trailer's lane cycle and the design's sampling edge fall in one
  instant (design review, DR-38 and DR-41).
- The ECO 1 stale-frame count is four bits wide by an argument from the FIFO
  size, and the bench, which sign-off keeps at the ports, does not assert on it.
- In ECO 1 a second frame can carry RESTART after a link reset, which the host
  software must accept.
- With segments freed only at the host's confirmation, a frame waiting in the
  FIFO keeps its segment, so at DECIM 0 to 2 the base stops with STOPPED_FULL
  somewhat earlier than the frozen RTL did; the link rate is unchanged.
- ECO 1 at 160 MHz keeps +0.096 ns at sign-off (+0.204 ns in 1.2.1), and the
  ECO stage's final extraction read +0.347 ns, about 0.25 ns early on its
  patched paths.
- The metal-only ECO stage reroutes whole the base nets that a patch reads,
  rather than adding a branch to their held wires, and a change that frees
  many gates may find tie nets with free loads only in farther clusters.
- Sign-off's frozen check names the layers that must not change, so ECO 2's
  configuration freezes TopVia1 to TopMetal2, and the Metal1 to Metal5 and
  Via1 to Via4 masks are held to the change by the GDS layer comparison.
- The synchronizers' tau is a simulation of the kit's netlist, with no
  silicon figure behind it.

- `acqmem_16k` is not released. Its locked limits hold no die-area bound
  yet; the freeze's bound, 4.499 mm2, enters them with release 1.4, and its
  figures are recorded then (`signoff/pending`). Its sign-off ran whole on the
  frozen outline, and the kit's extra DRC rules found no marker there; the
  density rules were not run on it (run record R19, sections 6 and 9).
- The 16k part's metal-only ECO 2 trial takes four gates from grid clusters up
  to 450 um from their anchors, since the result-stage cluster holds only
  three `or2` and two `and2` cells; the trial was not signed off.

No locked limit was found to misstate the requirements.

## Use

The tools are listed in `tools/README.rst` with their versions and the step
each runs. The project also needs the `signoff` command, which is the
project's sign-off and is installed on the build machine.

| Command | Does |
|---|---|
| `make check` | the test command: reference-model cases, the rejection tests of the MTBF script, the pool check, the layer comparison, the GDS comparison and the spare assignment, bench at both grades, coverage and mutants, reset-domain check, flow to detailed placement, equivalence of the placed netlist, early sign-off at 160 MHz, floorplan check, pin order, the design and bench checks of both ECO revisions at both grades, and of the 16k part its bench, coverage, mutants, early sign-off on its synthesized netlist and pin order |
| `make signoff` | every stage of the base to GDS and views, the sign-off runs of both grades with the release bars, scan shift, reset simulation, reset-domain and floorplan checks, then the same for each ECO revision on the base's routed database, then the pool check of ECO 1 and the layer comparison of ECO 2's GDS, each also on a copy with one known fault |
| `make synth` | synthesis to `build/synth/acqmem.v` |
| `make grt`, `make gds` | the base layout to global route, or to GDS |
| `make views` | hand-off views of the base: GDS, LEF, Liberty and SPEF per corner, functional SDC per grade and shift SDC, netlist, each checked |
| `make path-classes` | worst setup path of each class of the lane budget and the closest hold paths, on the final database (`RESULTS=build/eco1/flow` for an ECO) |
| `make eco1`, `make eco2` | the patched source copy of an ECO revision under `build/` |
| `make eco1-gds`, `make eco1-views`, `make eco1-signoff-run` | the ECO 1 layout on the base's routed database, its views, its sign-off run (likewise for `eco2`) |
| `make equivalence NETLIST=FILE` | the netlist proved equal to the RTL (`make eco1-equivalence` for an ECO) |
| `make pin-order` | the pin order table written again from the floorplan |
| `make model` | the Murphi models (needs the `rumur` package) |
| `make reset-check` | the reset-domain check on the synthesized netlist |
| `make bench` | the bench through the sign-off command at both lane periods (`bench-140`, `bench-160`) |
| `make bench-periods` | the bench of every revision at 6.24, 6.25, 6.26, 7.13, 7.1428 and 7.15 ns, through the sign-off command (with `PART=16k`, the 16k part at 7.13, 7.1428 and 7.15 ns) |
| `make mtbf` | the synchronizers' first-stage flop simulated at three corners, tau and window fitted, MTBF of each crossing and the block from the sign-off runs under `build/signoff` (`make mtbf-selftest` for its rejection tests; `make PART=16k mtbf MTBF_LEVELS=acqmem_16k` for the 16k part) |
| `scripts/power_split.py TABLE NETLIST` | sign-off power of a layout by cell class and unit, from sign-off's power instance table |
| `scripts/compare_abstract.py OLD NEW` | outline, pin shapes and obstructions of two LEF abstracts |
| `scripts/compare_gds.py OLD NEW` | two GDS files record by record, the writer's dates aside (`--rename NEW OLD` maps instance names first) |
| `make gds-compare-release GDS_RELEASE=DIR` | the GDS of the base and both ECO revisions against a release's build folder, the ring macro's instance names mapped back to those of release 1.3 |
| `make netlist-compare-release GDS_RELEASE=DIR` | the synthesized netlists of the base and both ECO revisions against a release's build folder, byte for byte once the release's six ring instance names are mapped |
| `make PART=16k TARGET` | the same targets for `acqmem_16k` in `build/16k`: `synth`, `gds`, `views`, `signoff-run`, `eco2-gds` (the metal-only ECO 2 trial), `bench-140`, `coverage`, `mutants`, `early-synth` |
| `make pool-check`, `make gds-layers` | ECO 1's spare pool against the base's, and ECO 2's GDS against the base's layer by layer (`scripts/check_pool.py`, `scripts/compare_gds_layers.py`) |

Everything is rebuilt under `build/` from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, the body that both top modules include (`acqmem_body.svh`), `files.f` and `files_16k.f` in compile order |
| `tb/`, `model/`, `tests/cases/` | bench, reference model, generated cases |
| `tests/faults/` | design faults that the sign-off configurations plant to see the bench's sweeps fail |
| `char/` | synchronizer flop characterization and MTBF |
| `formal/` | segment ownership models |
| `constraints/` | SDC by mode, with the lane period of the grade as a variable |
| `flow/`, `scripts/` | layout stages, floorplan and scan scripts, project checks |
| `tools/` | tool command lines, synthesis script, versions |
| `signoff/` | sign-off configurations of the six levels, of the 16k part and of the period sweep, their shared settings, the locked limits of both grades and of the 16k part, open items |
| `eco/` | ECO patches and the make rules of the ECO revisions |
| `doc/` | specification, interface, design review, integration notes, pin order |
| `runs/` | run table and records |
