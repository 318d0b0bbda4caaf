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
35,000 cells as placed and routed and nine SRAM macros on an L-shaped outline whose notch
holds the ADC's clock generator and deserializer.

![Routed layout](doc/images/acqmem_routed.png)

The picture shows the routed base revision by unit, drawn by
`flow/placement_map.py` from the final DEF of run R10. The notch is the dark
lower-left corner, and the nine SRAMs are the brown blocks.

The block comes in three revisions, which share the outline, the pins, the
SRAM placement and the clock trees. `acqmem` is the base. `acqmem_eco1`
overwrites the oldest unread segment on an overrun instead of stopping, and
`acqmem_eco2` rounds the fine trigger position to nearest. Each ECO is a
scripted stage on the base's routed database, with its RTL, bench and model
changes as patches in `eco/`, and is proved equivalent to its patched RTL.
Each revision passes its whole sign-off run, and the runs are recorded in
`runs/signoff.csv`. One item is open (`signoff/pending`): the global route
after the clock tree ends one track over the adjusted capacity on two gcell
edges, although detailed routing ends clean.

## Release 1.0

Release 1.0 is commit `5b7c258` (tag `v1.0`, run record R13). `make signoff`
on a clean clone of it built all three revisions from one build folder to GDS
and views in 65 minutes on eight threads, and ran each sign-off with the
release bars. It ended with the
results below, and all 23 of its steps passed.

```
SIGNOFF PASS acqmem: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS acqmem_eco1: 31 passed; not applicable: rebuilt, levels, faults
SIGNOFF PASS acqmem_eco2: 31 passed; not applicable: rebuilt, levels, faults
views: 33 passed, 0 failed   (for each revision)
23 passed, 0 failed
```

The views, the scan shift, the four-state reset simulation, the reset-domain
check, the floorplan check and, for each ECO, the equivalence with its patched
RTL passed for every revision. The ECO layouts repeated those of run records
R11 and R12 cell for cell, and the base repeated R10's final DEF byte for
byte.

## Targets

Each target of the requirements is listed below with its measured figure for
each revision and the run that gave it. "Sign-off" is the whole run of each
revision recorded in `runs/signoff.csv` (commit `5b7c258`), and the run
records R01 to R13 are in `runs/`. Timing is from extracted parasitics with
propagated clocks and 5% OCV. The block is one flat level, so the sign-off
timing is its flat timing.

| Target | Required | acqmem | acqmem_eco1 | acqmem_eco2 | Run |
|---|---|---|---|---|---|
| Lane clock, setup | 140 MHz at slow, 1.08 V, 125 C | +1.248 ns | +0.195 ns | +0.318 ns | sign-off |
| Link clock, setup | 100 MHz | +2.698 ns | +2.698 ns | +2.698 ns | R10 to R12, final stage |
| Hold | >= 0 at fast and slow | +0.048 / +0.211 ns | +0.048 / +0.211 ns | +0.045 / +0.204 ns | sign-off |
| Scan shift | 25 MHz | +1.564 ns setup | +1.170 ns setup | +1.564 ns setup | sign-off |
| Uncertainty | 0.21 / 0.30 ns setup, 50 ps hold | in both SDCs | same | same | sign-off |
| Port budgets | ADC 2.9 ns, trigger 3.2 ns, link 5.0 ns | port skew 0.086 ns | 0.085 ns | 0.086 ns | sign-off |
| Modes | func and shift, full scan, clock gating | 8 chains, 6,906 flops, all flush | 6,912 flops, all flush | 6,906 flops, all flush | scan shift check |
| Outline | L, 1.5:1 box, notch 35% x 40% | 2367 x 1578 um, notch 828.5 x 631.3 um | same | same | R08, floorplan check |
| Utilization | 46% | 46.5% at placement, 47.9% routed, over the L core | 47.95% | 47.92% | R10 to R12 |
| Pin edges | lanes at the notch, trigger top, link right | floorplan check passes | same, SRAMs where the base has them | same | make signoff |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no signal wire above Metal5 | same | same | sign-off |
| Static IR drop | at most 3% per rail | 0.111% at 51.9 mW | 0.111% at 56.0 mW | 0.111% at 51.9 mW | sign-off |
| Lane input to `trig_out` | at most 5 lane cycles | 5 | 5 | 5 | bench, test=workload |
| Sample throughput | 16 samples per lane cycle | 16.0 | 16.0 | 16.0 | bench, test=workload |
| Link throughput | 0.9 words per link cycle | 0.999 | 0.999 | 0.999 | bench, test=workload |
| Size | about 31,000 cells, nine SRAMs | 35,580 placed (20,857 synthesized) | 35,712 placed | 35,633 placed | sign-off |
| ECO budget | 250 added or resized, 150 moved | | 240 and 4 | 53 and 0 | sign-off goals |
| Equivalence | each ECO to its patched RTL | register by register | proved | proved | sign-off, R11, R12 |

Sign-off's own `utilisation_pct` reads 41.0% because it divides by the
rectangle around the core, notch included. The project's floorplan check
divides by the L-shaped core, as the specification defines utilization.

## Status

Closed: the specification and interface (`doc/`), with a section on each ECO
revision in the interface, the Murphi models of segment ownership, the full
RTL with all nine macros, the self-checking bench and its reference model
(base lines 99.5%, branches 98.8%, mutants 28 of 30 and 18 of 20), both
constraint sets, the floorplan, power grid, scan, clock trees, routing, GDS,
the hand-off views (`make views`), the integration notes
(`doc/integration.rst`), the pin order (`doc/pin_order.csv`), both ECO
revisions and the sign-off run of each.

Since run record R09 (run record R10):

- The notch pins stand 0.21 um inside their edge, and the flow's router ends
  with no violation. The capacitance fault and the skew that the inset first
  brought were fixed at their causes, and the lane skew is 0.218 ns.
- Sign-off proves every register of the segment manager and the trigger
  history with no `[[retimed]]` entry. The 82 mismatches had come from the
  numbering of an array's bits, not from merged registers.
- Synthesis holds the two ECO provisions that it had folded away: the
  scheduler's frame-cut logic and the last divider stage's registers.
- The floorplan check reports the ECO headroom: density 40.3%, 45.7% and 49.7%
  over the manager, the scheduler and the result stage, under the ceiling of
  50%, with free clock-leaf slots in each.
- The kit's extra DRC rules found no marker on the GDS of the R10 layout,
  which the base of release 1.0 repeats. The sign-off configuration leaves
  them out, as the release bars do at this size, so that run last covered
  them.

Open:

- Global-route overflow (`signoff/pending`). 8_grt ends one track over the
  adjusted capacity on two gcell edges, at the descriptor's upper-left corner
  and right of the notch's inner corner, with free real tracks, and detailed
  routing ends with no violation. Fixes at three causes brought it from 30 to 2
  tracks, and three further attempts at the last two edges were withdrawn (run
  record R10).
- Density rules fail for want of metal fill, which is left to the chip.
- ECO 1 spends 240 of its 250 cells, so a further change to it has little room.
- Mutants that survive as unobservable at the ports: a synchronizer stage and a
  divider flag without reset, both loaded with 0 before the reset synchronizer
  releases; a scheduler exit whose descriptor request always clears first; and
  a held-register write that clears a resynchronization flag that is already 0
  whenever it can run. In ECO 1 a take-back during a descriptor read, whose two
  outcomes the interface both allows, also survives.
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
