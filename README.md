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
configure it. The block is one flat level of about 32,500 cells as placed and
routed and nine SRAM macros on an L-shaped outline whose notch holds the ADC's
clock generator and deserializer.

![Routed layout](doc/images/acqmem_routed.png)

The picture shows the routed base revision of release 1.2 by unit, drawn by
`flow/placement_map.py` from the final DEF of run R16, which is byte-equal to
the DEF of release 1.2.1. The notch is the dark
lower-left corner, and the nine SRAMs are the brown blocks.

The block comes in three revisions, which share the outline, the pins and the
SRAM placement. `acqmem` is the base. `acqmem_eco1` overwrites the oldest
unread segment on an overrun instead of stopping, and `acqmem_eco2` rounds the
fine trigger position to nearest. Each ECO is a scripted stage on the base's
routed database, with its RTL, bench and model changes as patches in `eco/`,
and is proved equivalent to its patched RTL.

Each revision has one layout, closed at 6.25 ns and signed off at both speed
grades, which makes six sign-off levels (specification, section 18). All six,
`acqmem`, `acqmem_eco1` and `acqmem_eco2` at 140 MHz and `acqmem_160`,
`acqmem_eco1_160` and `acqmem_eco2_160` at 160 MHz, end SIGNOFF PASS under
the release bars (run record R17). The runs are recorded in
`runs/signoff.csv`.

## Releases

| Release | Commit | Contents |
|---|---|---|
| 1.2.1 | `6658601` | the 160 MHz grade signed off: the bench's release and lane reset sweeps reach their scenarios at any lane period, faults that the sweeps catch, the synchronizers' MTBF from a simulated tau; RTL, constraints, floorplan, flow and layouts of 1.2 (run record R17) |
| 1.2 | `406fe0a` | the 160 MHz speed grade: every layout closed at 6.25 ns and signed off at both grades, one root buffer at each clock port, hold margin set from the flow-to-sign-off difference, both ECOs rebuilt (run record R16) |
| 1.1 | `ce7752f` | clock gates on 44 more banks, leaves sized by slew and skew, repair and hold cells cut, both ECOs rebuilt on the new base (run records R14 and R15) |
| 1.0 | `5b7c258` | first signed-off release of the three revisions (run record R13) |

The repository carries no tags. A release is rebuilt from a clean clone at its
commit, for example `git checkout ce7752f` and then `make signoff`, which
builds all three revisions to GDS and views and runs their sign-off with the
release bars. From release 1.2 on, `make signoff` signs off each revision at
both grades. The clean `make signoff` of release 1.2.1 ran its 23 steps in 86 minutes,
all passed, and each of the six levels ended SIGNOFF PASS (run record R17,
section 8). That of release 1.2 ran its 23 steps in 74 minutes,
and the sign-off step of each revision failed on its 160 MHz level alone
(run record R16, section 8).

Release 1.2.1 changes the bench's stimulus, not the design. Its layouts are
those of 1.2: each DEF is byte-equal to release 1.2's, and each GDS holds the
same records, with only the writer's dates differing
(`scripts/compare_gds.py`). Its sign-off figures are those of 1.2 listed
below, with the bench, coverage and mutant runs of the 160 MHz levels now
passing.

Release 1.2 changed neither the function nor the bench, the outline, the pins,
the pin order or the SRAM placement. Each revision's abstract has the outline,
the pin shapes and the obstructions of 1.1 (`scripts/compare_abstract.py`).
Its figures against 1.1 are listed below at each grade, from the whole
sign-off run of each level (`runs/signoff.csv` at each commit). Release 1.1
was not closed at 6.25 ns, and its 160 MHz setup slack is from timing its
layouts at 6.25 ns (run record R16, section 1).

| Figure | acqmem 1.1 | acqmem 1.2 | eco1 1.1 | eco1 1.2 | eco2 1.1 | eco2 1.2 |
|---|---|---|---|---|---|---|
| Power at 140 MHz, workload (mW) | 43.8 | 44.1 | 47.8 | 48.1 | 43.8 | 44.1 |
| Power at 160 MHz, workload (mW) | | 48.4 | | 53.4 | | 48.4 |
| of it clock tree at 140 / 160 MHz (mW) | 7.7 / | 8.0 / 8.9 | 7.8 / | 8.1 / 9.1 | 7.7 / | 8.0 / 8.9 |
| Synthesized cells | 18,903 | 18,976 | 19,049 | 19,014 | 18,921 | 19,016 |
| Placed cells | 32,200 | 32,506 | 32,276 | 32,584 | 32,252 | 32,558 |
| Lane setup at 140 MHz, slow (ns) | +0.746 | +1.553 | +0.161 | +1.097 | +0.735 | +1.553 |
| Lane setup at 160 MHz, slow (ns) | −0.147 | +0.660 | −0.732 | +0.204 | −0.157 | +0.660 |
| Link setup, slow (ns) | +2.443 | +3.106 | +2.444 | +3.106 | +2.443 | +3.106 |
| Hold, fast / slow (ns), both grades | +0.018 / +0.090 | +0.042 / +0.190 | +0.018 / +0.091 | +0.042 / +0.190 | +0.017 / +0.090 | +0.042 / +0.190 |
| Reset assertion in shift, against 6.0 ns (ns) | +0.340 | +1.201 | +0.304 | +1.186 | +0.340 | +1.201 |
| Clock skew (ns) | 0.247 | 0.306 | 0.247 | 0.306 | 0.247 | 0.306 |
| `link_clk` pin load, slow (pF) | 0.098 | 0.018 | | | | |
| ECO cells added or resized, moved | | | 214, 0 | 232, 18 | 52, 0 | 52, 0 |

The base's lane setup at 160 MHz rose from −0.147 to +0.660 ns because
synthesis and every layout stage now run at 6.25 ns. ECO 1 spends 18 more
cells than in 1.1 on setup repair, which now aims 0.2 ns past zero, and moves
18. Power at 140 MHz is 0.7% above 1.1, from the faster mapping and more hold
cells: 363 against 205, of them 186 on the ADC inputs (126) and 155 on SRAM
inputs (78). The link setup of 1.1 is sign-off's
reading of the 1.1 layout with the crossing bound at 6.0 ns (run record R16).

## Targets

Each target of the requirements is listed below with its measured figure for
each revision and grade of release 1.2.1 and the run that gave it. "Sign-off"
is the whole run of each level recorded in `runs/signoff.csv`, and the run
records R01 to R17 are in `runs/`. Timing is from extracted parasitics with
propagated clocks and 5% OCV. The block is one flat level, so the sign-off
timing is its flat timing. Where the grades share a figure, the 160 MHz column
says "same".

| Target | Required | acqmem 140 | acqmem 160 | eco1 140 | eco1 160 | eco2 140 | eco2 160 | Run |
|---|---|---|---|---|---|---|---|---|
| Lane clock, setup | 140 or 160 MHz at slow, 1.08 V, 125 C | +1.553 ns | +0.660 ns | +1.097 ns | +0.204 ns | +1.553 ns | +0.660 ns | sign-off |
| Link clock, setup | 100 MHz | +3.106 ns | same | +3.106 ns | same | +3.106 ns | same | sign-off |
| Hold | >= 0 at fast and slow | +0.042 / +0.190 ns | same | +0.042 / +0.190 ns | same | +0.042 / +0.190 ns | same | sign-off |
| Scan shift | 25 MHz | +28.02 ns setup | same | +28.02 ns | same | +28.02 ns | same | sign-off |
| Crossings and reset assertion | at most 6.0 ns | +3.679 ns, shift reset +1.201 ns | same | +3.678 ns, +1.186 ns | same | +3.679 ns, +1.201 ns | same | sign-off |
| Uncertainty | 0.21 / 0.30 ns setup, 50 ps hold | in every SDC | same | same | same | same | same | sign-off |
| Port budgets | ADC 2.9 ns, trigger 3.2 ns, link 5.0 ns | port skew 0.078 ns | same | 0.078 ns | same | 0.078 ns | same | sign-off |
| Modes | func and shift, full scan, clock gating | 8 chains, 6,906 flops, all flush; 56 clock gates | same | 6,912 flops, all flush | same | 6,906 flops, all flush | same | scan shift check |
| Outline | L, 1.5:1 box, notch 35% x 40% | 2367 x 1578 um, notch 828.5 x 631.3 um | same | same | same | same | same | R08, floorplan check |
| Utilization | 46% | 46.0% at placement, 47.5% routed, over the L core | same | 47.5% | same | 47.5% | same | R16 |
| Pin edges | lanes at the notch, trigger top, link right | floorplan check passes | same | same | same | same | same | make signoff |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no signal wire above Metal5 | same | same | same | same | same | sign-off |
| Static IR drop | at most 3% per rail | 0.132% at 44.1 mW | 0.133% at 48.4 mW | 0.132% at 48.1 mW | 0.133% at 53.4 mW | 0.132% at 44.1 mW | 0.133% at 48.4 mW | sign-off |
| Lane input to `trig_out` | at most 5 lane cycles | 5 | 5 | 5 | 5 | 5 | 5 | bench, test=workload |
| Sample throughput | 16 samples per lane cycle | 16.0 | 16.0 | 16.0 | 16.0 | 16.0 | 16.0 | bench, test=workload |
| Link throughput | 0.9 words per link cycle | 0.999 | 0.999 | 0.999 | 0.999 | 0.999 | 0.999 | bench, test=workload |
| Bench | every run passes | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | sign-off |
| Bench at 6.24 to 6.26 and 7.13 to 7.15 ns | every run passes | 12 of 12 at each | | 12 of 12 at each | | 12 of 12 at each | | `make bench-periods`, R17 |
| Coverage, lines and branches | 90% each | 99.5%, 98.7% | 99.9%, 99.7% | 99.3%, 98.5% | 99.7%, 99.3% | 99.5%, 98.7% | 99.9%, 99.7% | sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28, 17 | 28, 17 | 27, 17 | 27, 17 | 28, 17 | 28, 17 | sign-off |
| Synchronizer MTBF, block | 1000 years at slow | 3.9e11 years | 7.1e7 years | 3.9e11 years | 7.1e7 years | 3.9e11 years | 7.1e7 years | `make mtbf`, R17 |
| Size | about 31,000 cells, nine SRAMs | 32,506 placed (18,976 synthesized) | same | 32,584 placed | same | 32,558 placed | same | sign-off |
| ECO budget | 250 added or resized, 150 moved | | | 232 and 18 | same | 52 and 0 | same | sign-off goals |
| Equivalence | each ECO to its patched RTL | register by register | same | proved | same | proved | same | sign-off, R16 |
| Verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS | sign-off, release bars |

Sign-off's own `utilisation_pct` reads 40.6% because it divides by the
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

Since release 1.2 (run record R17):

- The bench's release sweep in `test=backpressure` and its lane reset sweep
  in `test=lane_reset` reach their scenarios at any lane period. Segment 1's
  trigger is set in time, a probe run centres the host release on segment
  1's terminal line, each release is taken at five offsets of the link clock,
  and runs are added until every lane cycle from two after the line to one
  before it is seen. The lane reset sweep runs at five link-clock offsets,
  each with its own header time. Every check stays, and three were added. The
  bench passes in every revision at 6.24, 6.25, 6.26, 7.13, 7.1428 and
  7.15 ns (`make bench-periods`).
- Five design faults that the sweeps are there to catch fail them at both
  grades, as sign-off faults (`tests/faults`). An independent review of the
  sweeps found that the first version reached the registered free flag's case
  only by chance (design review, DR-37 to DR-41), which the added runs fix.
- The first-stage flop of the synchronizers was characterized from the kit's
  transistor netlist (`make mtbf`): tau is 105.7 ps at the slow corner,
  within the 135 ps that the 160 MHz grade needs, and the block's MTBF is
  about 7e7 years at 160 MHz (specification, section 18.4; DR-35 closed).
- The kit's extra DRC rules pass on the GDS of all three revisions.

Open:

- Global-route overflow (`signoff/pending`). 8_grt ends 16 tracks over the
  adjusted capacity on 14 gcell edges (15 on 14 in 1.1), at the descriptor's
  upper-left corner, the notch's inner corner and one edge in the column gap,
  and detailed routing ends with no violation (run records R10, R14 and R16).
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
  survives. The same mutants survive at both grades (run record R17, section 8).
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
- ECO 1 at 160 MHz keeps +0.204 ns at sign-off, and the ECO stage's final
  extraction reads its patched paths about 0.13 ns early.
- The synchronizers' tau is a simulation of the kit's netlist, with no
  silicon figure behind it.

No locked limit was found to misstate the requirements.

## Use

The tools are listed in `tools/README.rst` with their versions and the step
each runs. The project also needs the `signoff` command, which is the
project's sign-off and is installed on the build machine.

| Command | Does |
|---|---|
| `make check` | the test command: reference-model cases, the MTBF script's rejection tests, bench at both grades, coverage and mutants, reset-domain check, flow to detailed placement, equivalence of the placed netlist, early sign-off at 160 MHz, floorplan check, pin order, and the design and bench checks of both ECO revisions at both grades |
| `make signoff` | every stage of the base to GDS and views, the sign-off runs of both grades with the release bars, scan shift, reset simulation, reset-domain and floorplan checks, then the same for each ECO revision on the base's routed database |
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
| `make bench-periods` | the bench of every revision at 6.24, 6.25, 6.26, 7.13, 7.1428 and 7.15 ns, through the sign-off command |
| `make mtbf` | the synchronizers' first-stage flop simulated at three corners, tau and window fitted, MTBF of each crossing and the block from the sign-off runs under `build/signoff` (`make mtbf-selftest` for its rejection tests) |
| `scripts/power_split.py TABLE NETLIST` | sign-off power of a layout by cell class and unit, from sign-off's power instance table |
| `scripts/compare_abstract.py OLD NEW` | outline, pin shapes and obstructions of two LEF abstracts |
| `scripts/compare_gds.py OLD NEW` | two GDS files record by record, the writer's dates aside |

Everything is rebuilt under `build/` from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `files.f` in compile order |
| `tb/`, `model/`, `tests/cases/` | bench, reference model, generated cases |
| `tests/faults/` | design faults that the sign-off configurations plant to see the bench's sweeps fail |
| `char/` | synchronizer flop characterization and MTBF |
| `formal/` | segment ownership models |
| `constraints/` | SDC by mode, with the lane period of the grade as a variable |
| `flow/`, `scripts/` | layout stages, floorplan and scan scripts, project checks |
| `tools/` | tool command lines, synthesis script, versions |
| `signoff/` | sign-off configurations of the six levels and of the period sweep, their shared settings, the locked limits of both grades, open items |
| `eco/` | ECO patches and the make rules of the ECO revisions |
| `doc/` | specification, interface, design review, integration notes, pin order |
| `runs/` | run table and records |
