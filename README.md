<!-- ======================================================================= -->
<!-- README.md                                                               -->
<!-- The acquisition memory block, its targets and status                    -->
<!-- ======================================================================= -->

# acqmem

`acqmem` is the segmented acquisition memory of one channel of a four-channel
oscilloscope, in IHP SG13G2. It takes sixteen interleaved 12-bit ADC lanes at
140 MHz (2.24 GS/s), detects level crossings with hysteresis and reports them
on `trig_out` within five lane cycles, stores decimated samples in a ring of
six 256x64 SRAMs split into 1 to 64 segments, and returns each triggered
segment as a framed burst of 64-bit words on the 100 MHz host link, through a
clock-crossing FIFO of two 256x32 two-port SRAMs. Register packets on the
link's downstream stream configure it. The block is one flat level of about
32,000 cells as placed and routed and nine SRAM macros on an L-shaped outline
whose notch holds the ADC's clock generator and deserializer.

![Routed layout](doc/images/acqmem_routed.png)

The picture shows the routed base revision of release 1.1 by unit, drawn by
`flow/placement_map.py` from the final DEF of run R14. The notch is the dark
lower-left corner, and the nine SRAMs are the brown blocks.

The block comes in three revisions, which share the outline, the pins and the
SRAM placement. `acqmem` is the base. `acqmem_eco1` overwrites the oldest
unread segment on an overrun instead of stopping, and `acqmem_eco2` rounds the
fine trigger position to nearest. Each ECO is a scripted stage on the base's
routed database, with its RTL, bench and model changes as patches in `eco/`,
and is proved equivalent to its patched RTL. Each revision passes its whole
sign-off run, and the runs are recorded in `runs/signoff.csv`. One item is
open (`signoff/pending`): the global route after the clock tree ends over the
adjusted capacity at two corners, although detailed routing ends clean.

## Releases

| Release | Commit | Contents |
|---|---|---|
| 1.1 | `ce7752f` | clock gates on 44 more banks, leaves sized by slew and skew, repair and hold cells cut, both ECOs rebuilt on the new base (run records R14 and R15) |
| 1.0 | `5b7c258` | first signed-off release of the three revisions (run record R13) |

The repository carries no tags. A release is rebuilt from a clean clone at its
commit, for example `git checkout 5b7c258` and then `make signoff`, which
builds all three revisions to GDS and views and runs their sign-off with the
release bars. The clean `make signoff` of release 1.1 passed its 23 steps in
70 minutes (run record R15).

Release 1.1 changes neither the function nor the bench, the outline, the pins,
the pin order or the SRAM placement. The base's abstract has the outline, the
pin shapes and the obstructions of 1.0 (`scripts/compare_abstract.py`), and
only its antenna figures follow the new routing. Its figures against 1.0 are
listed below, each from the whole sign-off run of its release
(`runs/signoff.csv` at each commit) but for the link setup, which is the
flow's final stage, and the power split, which is `scripts/power_split.py`
on the sign-off power table.

| Figure | acqmem 1.0 | acqmem 1.1 | eco1 1.0 | eco1 1.1 | eco2 1.0 | eco2 1.1 |
|---|---|---|---|---|---|---|
| Power, workload (mW) | 51.9 | 43.8 | 56.0 | 47.8 | 51.9 | 43.8 |
| of it clock tree (mW) | 9.8 | 7.7 | | 7.8 | | 7.7 |
| of it registers (mW) | 21.6 | 15.7 | | 16.0 | | 15.7 |
| Synthesized cells | 20,848 | 18,903 | 20,877 | 19,049 | 20,841 | 18,921 |
| Placed cells | 35,580 | 32,200 | 35,712 | 32,276 | 35,633 | 32,252 |
| Clock gates | 12 | 56 | 12 | 56 | 12 | 56 |
| Hold and delay cells | 1,050 | 205 | | | | |
| Lane setup, slow (ns) | +1.248 | +0.746 | +0.195 | +0.161 | +0.318 | +0.735 |
| Link setup, slow (ns) | +2.698 | +2.482 | +2.698 | +2.482 | +2.698 | +2.482 |
| Hold, fast / slow (ns) | +0.048 / +0.211 | +0.018 / +0.090 | +0.048 / +0.211 | +0.018 / +0.091 | +0.045 / +0.204 | +0.017 / +0.090 |
| Shift setup, slow (ns) | +1.564 | +1.340 | +1.170 | +1.304 | +1.564 | +1.340 |
| Clock skew (ns) | 0.218 | 0.247 | | 0.247 | | 0.247 |
| Port skew (ns) | 0.086 | 0.090 | 0.085 | 0.089 | 0.086 | 0.090 |
| ECO cells added or resized, moved | | | 240, 4 | 214, 0 | 53, 0 | 52, 0 |

The power aim of release 1.1, at least 15% below 1.0, is met: the base draws
15.6% less. The lane setup slack fell because synthesis built the
interpolator's third divider stage, the latest path in both releases, with
less to spare at the same clock. Hold at the fast corner, on the ADC inputs,
is +0.018 ns, which the flow reads as +0.035 ns against its repair margin of
0.03 ns. ECO 1 fits its budget again because its patch logic is now mapped for
area (run record R15).

## Targets

Each target of the requirements is listed below with its measured figure for
each revision of release 1.1 and the run that gave it. "Sign-off" is the
whole run of each revision recorded in `runs/signoff.csv`, and the run records
R01 to R15 are in `runs/`. Timing is from extracted parasitics with propagated
clocks and 5% OCV. The block is one flat level, so the sign-off timing is its
flat timing.

| Target | Required | acqmem | acqmem_eco1 | acqmem_eco2 | Run |
|---|---|---|---|---|---|
| Lane clock, setup | 140 MHz at slow, 1.08 V, 125 C | +0.746 ns | +0.161 ns | +0.735 ns | sign-off |
| Link clock, setup | 100 MHz | +2.482 ns | +2.482 ns | +2.482 ns | R14, R15, final stage |
| Hold | >= 0 at fast and slow | +0.018 / +0.090 ns | +0.018 / +0.091 ns | +0.017 / +0.090 ns | sign-off |
| Scan shift | 25 MHz | +1.340 ns setup | +1.304 ns setup | +1.340 ns setup | sign-off |
| Uncertainty | 0.21 / 0.30 ns setup, 50 ps hold | in both SDCs | same | same | sign-off |
| Port budgets | ADC 2.9 ns, trigger 3.2 ns, link 5.0 ns | port skew 0.090 ns | 0.089 ns | 0.090 ns | sign-off |
| Modes | func and shift, full scan, clock gating | 8 chains, 6,906 flops, all flush; 56 clock gates | 6,912 flops, all flush | 6,906 flops, all flush | scan shift check |
| Outline | L, 1.5:1 box, notch 35% x 40% | 2367 x 1578 um, notch 828.5 x 631.3 um | same | same | R08, floorplan check |
| Utilization | 46% | 46.1% at placement, 47.3% routed, over the L core | 47.3% | 47.3% | R14, R15 |
| Pin edges | lanes at the notch, trigger top, link right | floorplan check passes | same, SRAMs where the base has them | same | make signoff |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no signal wire above Metal5 | same | same | sign-off |
| Static IR drop | at most 3% per rail | 0.133% at 43.8 mW | 0.133% at 47.8 mW | 0.133% at 43.8 mW | sign-off |
| Lane input to `trig_out` | at most 5 lane cycles | 5 | 5 | 5 | bench, test=workload |
| Sample throughput | 16 samples per lane cycle | 16.0 | 16.0 | 16.0 | bench, test=workload |
| Link throughput | 0.9 words per link cycle | 0.999 | 0.999 | 0.999 | bench, test=workload |
| Size | about 31,000 cells, nine SRAMs | 32,200 placed (18,903 synthesized) | 32,276 placed | 32,252 placed | sign-off |
| ECO budget | 250 added or resized, 150 moved | | 214 and 0 | 52 and 0 | sign-off goals |
| Equivalence | each ECO to its patched RTL | register by register | proved | proved | sign-off, R15 |

Sign-off's own `utilisation_pct` reads 40.5% because it divides by the
rectangle around the core, notch included. The project's floorplan check
divides by the L-shaped core, as the specification defines utilization.

## Status

Closed: the specification and interface (`doc/`), with a section on each ECO
revision in the interface, the Murphi models of segment ownership, the full
RTL with all nine macros, the self-checking bench and its reference model
(base lines 99.5%, branches 98.7%, mutants 28 of 30 and 17 of 20), both
constraint sets, the floorplan, power grid, scan, clock gates, clock trees,
routing, GDS, the hand-off views (`make views`), the integration notes
(`doc/integration.rst`), the pin order (`doc/pin_order.csv`), both ECO
revisions and the sign-off run of each.

Since release 1.0 (run records R14 and R15):

- 44 more banks of enable registers and the ring's read capture are behind
  clock gates written in the RTL (specification, section 11.2). The plan was
  reviewed before it was built (design review, DR-20 to DR-26).
- Clock leaves fill up to the fanout limit under a slew and a skew bound, and
  keep six sinks or fewer only in the units that the ECOs change.
- Slew, load and fanout are repaired with the test inputs held, and hold is
  repaired on placement estimates, which removed 845 hold and delay cells and
  about 300 scan enable buffers.
- The ECO stage maps its patch logic again for area, and judges hold on
  placement estimates as the base does.
- The kit's extra DRC rules, which the release bars leave out at this size,
  found no marker on the release run's GDS of any of the three revisions
  (run record R15).

Open:

- Global-route overflow (`signoff/pending`). 8_grt ends 15 tracks over the
  adjusted capacity on 14 gcell edges (2 on 2 in 1.0), at the descriptor's
  upper-left corner and the notch's inner corner, and detailed routing ends
  with no violation. The descriptor's and the FIFO's write buses both turn
  round the descriptor SRAM's left end, and the gated FIFO write bank now
  spans that corner (run records R10 and R14).
- Density rules fail for want of metal fill, which is left to the chip.
- The segment manager and the scheduler stay ungated for ECO 1 and still draw
  4.4 mW in registers.
- Mutants that survive as unobservable at the ports: a synchronizer stage and a
  divider flag without reset, both loaded with 0 before the reset synchronizer
  releases; a scheduler exit whose descriptor request always clears first; a
  held-register write that clears a resynchronization flag that is already 0
  whenever it can run; and, new in 1.1, the reset term of the status bank's
  gate enable held on, which makes the status registers copy a snapshot that
  only changes at the handshake turn on every link cycle. In ECO 1 a take-back
  during a descriptor read, whose two outcomes the interface both allows, also
  survives. The bench is unchanged in release 1.1.
- The ECO 1 stale-frame count is four bits wide by an argument from the FIFO
  size, and the bench, which sign-off keeps at the ports, does not assert on it.
- In ECO 1 a second frame can carry RESTART after a link reset, which the host
  software must accept.
- With segments freed only at the host's confirmation, a frame waiting in the
  FIFO keeps its segment, so at DECIM 0 to 2 the base stops with STOPPED_FULL
  somewhat earlier than the frozen RTL did; the link rate is unchanged.

No locked limit was found to misstate the requirements.

## Use

The tools are listed in `tools/README.rst` with their versions and the step
each runs. The project also needs the `signoff` command, which is the
project's sign-off and is installed on the build machine.

| Command | Does |
|---|---|
| `make check` | the test command: reference-model cases, bench, coverage and mutants, reset-domain check, flow to detailed placement, equivalence of the placed netlist, early sign-off, floorplan check, pin order, and the design and bench checks of both ECO revisions |
| `make signoff` | every stage of the base to GDS and views, the sign-off run with the release bars, scan shift, reset simulation, reset-domain and floorplan checks, then the same for each ECO revision on the base's routed database |
| `make synth` | synthesis to `build/synth/acqmem.v` |
| `make grt`, `make gds` | the base layout to global route, or to GDS |
| `make views` | hand-off views of the base: GDS, LEF, Liberty and SPEF per corner, SDC per mode, netlist, each checked |
| `make eco1`, `make eco2` | the patched source copy of an ECO revision under `build/` |
| `make eco1-gds`, `make eco1-views`, `make eco1-signoff-run` | the ECO 1 layout on the base's routed database, its views, its sign-off run (likewise for `eco2`) |
| `make equivalence NETLIST=FILE` | the netlist proved equal to the RTL (`make eco1-equivalence` for an ECO) |
| `make pin-order` | the pin order table written again from the floorplan |
| `make model` | the Murphi models (needs the `rumur` package) |
| `make reset-check` | the reset-domain check on the synthesized netlist |
| `make bench` | the bench through the sign-off command |
| `scripts/power_split.py TABLE NETLIST` | sign-off power of a layout by cell class and unit, from sign-off's power instance table |
| `scripts/compare_abstract.py OLD NEW` | outline, pin shapes and obstructions of two LEF abstracts |

Everything is rebuilt under `build/` from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `files.f` in compile order |
| `tb/`, `model/`, `tests/cases/` | bench, reference model, generated cases |
| `formal/` | segment ownership models |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/` | layout stages, floorplan and scan scripts, project checks |
| `tools/` | tool command lines, synthesis script, versions |
| `signoff/` | sign-off configurations of the three revisions, locked limits, open items |
| `eco/` | ECO patches and the make rules of the ECO revisions |
| `doc/` | specification, interface, design review, integration notes, pin order |
| `runs/` | run table and records |
