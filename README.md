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
34,000 cells as routed and nine SRAM macros on an L-shaped outline whose notch
holds the ADC's clock generator and deserializer.

![Routed layout](doc/images/acqmem_routed.png)

The picture shows the routed block by unit, drawn by `flow/placement_map.py`
from the final DEF of run R08. The notch is the dark lower-left corner, and the
nine SRAMs are the brown blocks.

The base revision passes the whole sign-off run. `make signoff` on a clean
clone of commit `f69d60e` rebuilt every stage to GDS in 16.5 minutes and
ended with `SIGNOFF PASS acqmem: 30 passed`, its figures within 2% of
`runs/signoff.csv`, and the scan shift, reset and floorplan checks passed. The
kit's extra DRC rules are left out, as the configuration states. The two ECO
revisions are not built yet, so the block is not signed off as a whole.

## Targets

Each target of the requirements is listed below with its measured figure and
the run that gave it. "Sign-off" is the whole run recorded in
`runs/signoff.csv`; the run records R01 to R08 are in `runs/`. Timing is from
extracted parasitics with propagated clocks and 5% OCV. The block is one flat
level, so the sign-off timing is its flat timing.

| Target | Required | Measured | Run |
|---|---|---|---|
| Lane clock, setup | 140 MHz at slow, 1.08 V, 125 C | +1.127 ns worst slack (func, slow) | sign-off |
| Link clock, setup | 100 MHz | +2.673 ns worst slack (slow) | R08 |
| Hold | >= 0 at fast and slow | +0.048 ns (fast), +0.242 ns (slow) | sign-off |
| Scan shift | 25 MHz | +1.580 ns setup, +0.048 ns hold in shift mode | sign-off |
| Uncertainty | 0.21 / 0.30 ns setup, 50 ps hold | in both SDCs, sdc check passes | sign-off |
| Port budgets | ADC 2.9 ns, trigger 3.2 ns, link 5.0 ns | in both SDCs, port skew 0.135 ns | sign-off |
| Modes | func and shift, full scan, clock gating | 8 chains, 6,760 scan flops, all flush | R06, make signoff |
| Outline | L, 1.5:1 box, notch 35% x 40% | 2367 x 1578 um, notch 828.5 x 631.3 um | R08 |
| Utilization | 46% | 45.9% at placement, 47.5% routed, over the L core | R08 |
| Pin edges | lanes at the notch, trigger top, link right | floorplan check passes | make signoff |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no signal wire above Metal5 | sign-off |
| Static IR drop | at most 3% per rail | 0.07% (0.83 mV) at 51.3 mW | sign-off |
| Lane input to `trig_out` | at most 5 lane cycles | 5 | bench, test=workload |
| Sample throughput | 16 samples per lane cycle | 16.0 | bench, test=workload |
| Link throughput | 0.9 words per link cycle | 0.999 | bench, test=workload |
| Size | about 31,000 cells, nine SRAMs | 34,320 cells as routed (20,571 synthesized), nine SRAMs | sign-off |

Sign-off's own `utilisation_pct` reads 40.7% because it divides by the
rectangle around the core, notch included. The project's floorplan check
divides by the L-shaped core, as the specification defines utilization.

## Status

Closed for the base revision: the specification and interface (`doc/`), the
Murphi models of segment ownership, the full RTL with all nine macros (frozen
at commit `3c00f56`), the self-checking bench and its reference model (lines
99.4%, branches 98.6%, mutants 28 of 30 and 19 of 20), both constraint sets,
the floorplan, power grid, scan, clock trees, routing, GDS, and the whole
sign-off run.

Open:

- The ECO revisions `acqmem_eco1` and `acqmem_eco2` are not built.
- The flow's router leaves 194 markers between the notch-edge pins and the
  outside of the L. Sign-off's routing check and DRC do not count them, and an
  inset of the pins clears them but is not taken yet (run record R07).
- The kit's extra DRC rules and the density rules were not run.
- The SRAM clock pins lead the register mean by 0.50 to 0.68 ns at the slow
  corner, against the planned 0.7 ns, and bank 2 by 0.28 ns; hold into its
  inputs is met by repair (run record R08).
- Three mutants survive, within the bars: bit 21 of the frame counter, an
  unreset divider flag that clears itself during reset, and a scheduler
  branch reached only in scan capture mode.

No item of the last whole run failed, so there is no `signoff/pending` list.

## Use

The tools are listed in `tools/README.rst` with their versions and the step
each runs. The project also needs the `signoff` command, which is the
project's sign-off and is installed on the build machine.

| Command | Does |
|---|---|
| `make check` | the test command: reference-model cases, bench, coverage and mutants, flow to detailed placement, equivalence of the placed netlist, early sign-off, floorplan check |
| `make signoff` | every stage to GDS, the whole sign-off run, scan shift, reset and floorplan checks on the final layout |
| `make synth` | synthesis to `build/synth/acqmem.v` |
| `make grt` | floorplan, power grid, placement with scan, global route |
| `make model` | the Murphi models (needs the `rumur` package) |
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
