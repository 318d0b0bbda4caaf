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

The picture shows the routed block by unit, drawn by `flow/placement_map.py`
from the final DEF of run R09. The notch is the dark lower-left corner, and the
nine SRAMs are the brown blocks.

The base revision passes the whole sign-off run. `make signoff` on a clean
clone of commit `da1ba49` rebuilt every stage to GDS in 21.5 minutes and ended
with `SIGNOFF PASS acqmem: 30 passed`, its figures within 2% of
`runs/signoff.csv`, and the scan shift, reset simulation, reset-domain and
floorplan checks passed. The kit's extra DRC rules are left out, as the
configuration states. The two ECO revisions are not built yet, so the block is
not signed off as a whole.

## Targets

Each target of the requirements is listed below with its measured figure and
the run that gave it. "Sign-off" is the whole run recorded in
`runs/signoff.csv`; the run records R01 to R09 are in `runs/`. Timing is from
extracted parasitics with propagated clocks and 5% OCV. The block is one flat
level, so the sign-off timing is its flat timing.

| Target | Required | Measured | Run |
|---|---|---|---|
| Lane clock, setup | 140 MHz at slow, 1.08 V, 125 C | +1.165 ns worst slack (func, slow) | sign-off |
| Link clock, setup | 100 MHz | +2.550 ns worst slack (slow) | R09 |
| Hold | >= 0 at fast and slow | +0.017 ns (fast), +0.096 ns (slow) | sign-off |
| Scan shift | 25 MHz | +1.332 ns setup, +0.017 ns hold in shift mode | sign-off |
| Uncertainty | 0.21 / 0.30 ns setup, 50 ps hold | in both SDCs, sdc check passes | sign-off |
| Port budgets | ADC 2.9 ns, trigger 3.2 ns, link 5.0 ns | in both SDCs, port skew 0.178 ns | sign-off |
| Modes | func and shift, full scan, clock gating | 8 chains, 6,879 scan flops, all flush | R09, scan shift check |
| Outline | L, 1.5:1 box, notch 35% x 40% | 2367 x 1578 um, notch 828.5 x 631.3 um | R08, R09 |
| Utilization | 46% | 46.3% at placement, 47.7% routed, over the L core | R09 |
| Pin edges | lanes at the notch, trigger top, link right | floorplan check passes | make signoff |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no signal wire above Metal5 | sign-off |
| Static IR drop | at most 3% per rail | 0.078% (0.93 mV) at 51.1 mW | sign-off |
| Lane input to `trig_out` | at most 5 lane cycles | 5 | bench, test=workload |
| Sample throughput | 16 samples per lane cycle | 16.0 | bench, test=workload |
| Link throughput | 0.9 words per link cycle | 0.999 | bench, test=workload |
| Size | about 31,000 cells, nine SRAMs | 35,387 cells as placed and routed (20,674 synthesized), nine SRAMs | sign-off |

Sign-off's own `utilisation_pct` reads 40.9% because it divides by the
rectangle around the core, notch included. The project's floorplan check
divides by the L-shaped core, as the specification defines utilization.

## Status

Closed for the base revision: the specification and interface (`doc/`), the
Murphi models of segment ownership, the full RTL with all nine macros, the
self-checking bench and its reference model (lines 99.2%, branches 98.3%,
mutants 27 of 30 and 18 of 20), both constraint sets, the floorplan, power
grid, scan, clock trees, routing, GDS, and the whole sign-off run.

The RTL was frozen at commit `3c00f56` and changed once since, for two faults
of the second design review (`doc/design_review.rst`, DR-14 and DR-17, run
record R09): a segment is now freed only when the host has taken its frame's
trailer, so a link reset no longer loses the frames waiting in the FIFO, and
each reset reaches the other clock domain as a synchronous level through a
reset bridge. Sign-off does not judge reset-domain crossings, so the project's
own check (`make reset-check`, in CI and in `make signoff`) reads the netlist
for flops reset from the other domain; it fails on the netlist of the frozen
RTL and passes on the current one. The outline stays the one frozen with the
RTL. The other four cases of that review were already settled by the
specification (DR-15, DR-16, DR-18) or belong to ECO 1 (DR-19), and each has a
directed bench check or a rule in the specification.

Open:

- The ECO revisions `acqmem_eco1` and `acqmem_eco2` are not built. The ECO 1
  rules that the protocol model forced are in the specification (section
  15.2). One of them lets a second frame carry RESTART after a link reset in
  ECO 1, which the host software must accept.
- The flow's router leaves 194 markers between the notch-edge pins and the
  outside of the L. Sign-off's routing check and DRC do not count them, and an
  inset of the pins clears them but is not taken yet (run record R07). A net
  that sign-off's routing check flagged in R09 is routed again by the stage
  9_1_fix.
- The kit's extra DRC rules and the density rules were not run.
- Five mutants survived the last whole run, within the bars. The re-arm
  select of the ring's write address is caught by a check added to
  `test=segments` after that run. The other four are not observable at the
  ports: a synchronizer stage and a divider flag without reset, both loaded
  with 0 before the reset synchronizer releases; a scheduler exit whose
  descriptor request always clears first; and a held-register write that
  clears a resynchronization flag that is already 0 whenever it can run.
- With segments freed only at the host's confirmation, a frame waiting in the
  FIFO keeps its segment, so at DECIM 0 to 2 acquisition stops with
  STOPPED_FULL somewhat earlier than in the frozen RTL; the link rate is
  unchanged.

No item of the last whole run failed, so there is no `signoff/pending` list.

## Use

The tools are listed in `tools/README.rst` with their versions and the step
each runs. The project also needs the `signoff` command, which is the
project's sign-off and is installed on the build machine.

| Command | Does |
|---|---|
| `make check` | the test command: reference-model cases, bench, coverage and mutants, reset-domain check, flow to detailed placement, equivalence of the placed netlist, early sign-off, floorplan check |
| `make signoff` | every stage to GDS, the whole sign-off run, scan shift, reset simulation, reset-domain and floorplan checks on the final layout |
| `make synth` | synthesis to `build/synth/acqmem.v` |
| `make grt` | floorplan, power grid, placement with scan, global route |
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
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
