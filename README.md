<!-- ======================================================================= -->
<!-- README.md                                                               -->
<!-- The acquisition memory block, its targets and status                    -->
<!-- ======================================================================= -->

# acqmem

`acqmem` is the segmented acquisition memory of one digitizer channel, a
hardened block in IHP SG13G2. It takes sixteen interleaved 12-bit ADC lanes
at 140 MHz (2.24 GS/s) or, in the faster grade, 160 MHz, detects level
crossings with hysteresis and reports them on `trig_out` within five lane
cycles, stores decimated samples in a ring of six SRAMs split into 1 to 64
segments, and returns each triggered segment as a framed burst on the 100 MHz
host link through a clock-crossing FIFO. It is one flat level of about 33,000
placed cells with nine SRAM macros on an L-shaped outline, whose notch holds
the ADC's clock generator and deserializer.

The 8k part keeps 8,192 samples in six 256x64 SRAMs and comes in three
revisions: the base `acqmem`, `acqmem_eco1` (overwrite on overrun) and
`acqmem_eco2` (rounded fine trigger position, a metal-only change), each
signed off at 140 and 160 MHz. The 16k part keeps 16,384 samples in six
512x64 SRAMs on a larger outline and comes in the same three revisions,
`acqmem_16k`, `acqmem_16k_eco1` and `acqmem_16k_eco2`, signed off at 140 MHz.
That makes nine sign-off levels.

<img src="doc/images/acqmem_routed.png" alt="Routed layout of acqmem" width="450">

The picture shows the routed 8k base by unit, drawn by `flow/placement_map.py`
from the final DEF of run record R18, a layout that release 1.5 keeps. The notch is the dark lower-left corner, the SRAMs are brown and
the spare-cell clusters green.

## Targets and results

The table gives each target with its result at every level. Unless the last
column says otherwise, a figure is from the whole sign-off run of that level
in the release run of 1.5 (run record R21, commit `9a16cb1`), with extracted
parasitics, propagated clocks and 5% OCV at the slow corner. The six 8k levels
and `acqmem_16k` keep the layouts and figures of release 1.4 (R20).

| Target | Required | `acqmem` | `_160` | `_eco1` | `_eco1_160` | `_eco2` | `_eco2_160` | `acqmem_16k` | `_16k_eco1` | `_16k_eco2` | Run |
|---|---|---|---|---|---|---|---|---| --- | --- |---|
| Verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | R21 |
| Lane clock setup | >= 0 at 7.1428 or 6.25 ns | +1.306 ns | +0.414 ns | +0.988 ns | +0.096 ns | +1.226 ns | +0.333 ns | +0.343 ns | +0.343 ns | +0.343 ns | R21 |
| Link clock setup | >= 0 at 10 ns | +3.075 ns | +3.075 ns | +3.075 ns | +3.075 ns | +3.075 ns | +3.075 ns | +3.104 ns | +3.104 ns | +3.104 ns | R21 |
| Hold, fast / slow | >= 0 | +0.046 / +0.155 ns | same | +0.046 / +0.155 ns | same | +0.044 / +0.142 ns | same | +0.054 / +0.207 ns | +0.054 / +0.207 ns | +0.054 / +0.207 ns | R21 |
| Crossings and reset assertion, func / shift | within 6.0 ns | +3.517 / +0.832 ns | same | +3.516 / +0.679 ns | same | +3.517 / +0.832 ns | same | +3.166 / +0.497 ns | +3.159 / +0.496 ns | +3.166 / +0.493 ns | R21 |
| Scan shift setup | >= 0 at 25 MHz | +28.00 ns | same | +27.97 ns | same | +28.00 ns | same | +27.57 ns | +27.57 ns | +27.57 ns | R21 |
| Port register skew | at most 0.5 ns | 0.110 ns | same | 0.109 ns | same | 0.115 ns | same | 0.094 ns | 0.095 ns | 0.094 ns | R21 |
| Static IR drop | at most 3% | 0.082% | 0.094% | 0.082% | 0.094% | 0.082% | 0.094% | 0.141% | 0.141% | 0.141% | R21 |
| Power, workload | | 44.4 mW | 48.7 mW | 48.5 mW | 53.7 mW | 44.4 mW | 48.7 mW | 54.2 mW | 60.1 mW | 54.2 mW | R21 |
| Lane input to `trig_out` | at most 5 lane cycles | 5 | 5 | 5 | 5 | 5 | 5 | 5 | 5 | 5 | R21, bench |
| Sample throughput | 16 per lane cycle | 16 | 16 | 16 | 16 | 16 | 16 | 16 | 16 | 16 | R21, bench |
| Link throughput | 0.9 words per link cycle | 0.999 | 0.999 | 0.999 | 0.999 | 0.999 | 0.999 | 1.000 | 1.000 | 1.000 | R21, bench |
| Coverage, lines / branches | 90% each | 99.5 / 98.7% | 99.9 / 99.7% | 99.3 / 98.5% | 99.7 / 99.3% | 99.5 / 98.7% | 99.9 / 99.7% | 99.5 / 99.0% | 99.5 / 98.8% | 99.5 / 99.0% | R21 |
| Mutants caught, all / control | 85% / 70% | 28 of 30 / 17 of 20 | same | 27 of 30 / 17 of 20 | same | 28 of 30 / 17 of 20 | same | 28 of 30 / 17 of 20 | 27 of 30 / 17 of 20 | 28 of 30 / 17 of 20 | R21 |
| Scan chains flushed | every chain | 8 of 8, 6,923 flops | same | 8 of 8, 6,929 | same | 8 of 8, 6,923 | same | 8 of 8, 6,954 | 8 of 8, 6,960 | 8 of 8, 6,954 | R21, scan shift simulation |
| Synchronizer MTBF | 1000 years at slow | 1.3e10 years | 2.4e6 years | 1.3e10 years | 2.4e6 years | 1.3e10 years | 2.4e6 years | 4.6e11 years | 4.6e11 years | 4.6e11 years | `make mtbf`, R18; R20 and R21 for 16k |
| Placed cells (spares) | about 31,000 | 33,083 (563) | same | 33,165 (563) | same | 33,083 (563) | same | 33,506 (605) | 33,587 (605) | 33,506 (605) | R21 |
| Die area, bounding box | 3.735 mm2 (8k), 4.499 mm2 (16k) | 3.735 mm2 | same | same | same | same | same | 4.499 mm2 | 4.499 mm2 | 4.499 mm2 | R21 |
| ECO cells added or resized / moved | 250 / 150 | | | 234 / 16 | same | 0 / 0 | same | | 241 / 5 | 0 / 0 | R21 |

Utilization over the L-shaped core, which the floorplan check holds to 46%
within 3 points, is 47.6% in the 8k part's final layouts and 47.2% in the 16k
part's (R21). Sign-off proves each level's final netlist equal to its
synthesized netlist. The equivalence checker proves the ECO revisions' final
netlists (`make signoff`), the 8k base's placed netlist (`make check`) and
the 16k part's final netlist (R20) equal to their RTL.

## Releases

| Release | Commit | Contents |
|---|---|---|
| 1.5 | `9a16cb1` | ECO 1 and ECO 2 on the 16k base, signed off as `acqmem_16k_eco1` and `acqmem_16k_eco2` beside the seven levels of 1.4, whose layouts stay as they were (run record R21) |
| 1.4 | `8154806` | `acqmem_16k` signed off and released beside the six 8k levels from one `make signoff`, its result-stage spare cluster sized from its own ECO 2 mapping; the 8k layouts are 1.3's (run record R20) |
| 1.3 | `e988594` | a new base of all three revisions with a pool of 563 spare cells, ECO 2 as a metal-only change on it (run record R18) |
| 1.2.1 | `6658601` | the 160 MHz grade signed off with lane-period sweeps of the bench (run record R17) |
| 1.2 | `406fe0a` | the 160 MHz speed grade, every layout closed at 6.25 ns (run record R16) |
| 1.1 | `ce7752f` | clock gates on 44 more banks, fewer repair and hold cells (run records R14 and R15) |
| 1.0 | `5b7c258` | first signed-off release of the three revisions (run record R13) |

The repository carries no tags. A release is rebuilt from a clean clone at its
commit with `make signoff`, and its run record gives the steps and duration of
that run.

## Status

Closed, with the commit of each figure:

- All nine levels end SIGNOFF PASS under the release bars in one clean
  `make signoff` of `9a16cb1` (run record R21), with the `lock` check inside
  each run, and every step of both parts passes, the project's scan, reset,
  floorplan, pool and layer checks and the changed-endpoint reports of both
  16k ECOs included.
- ECO 1 on the 16k base spends 241 of 250 cells and moves 5, with every spare
  where the base has it. Its changed endpoints keep +0.479 ns of setup at
  sign-off (+0.655 ns at the ECO stage, which repairs to 0.35 ns), after the
  repair was held to the patched paths and the new registers took reset nets
  beside them (`90353d9`, `2236c5a`; R21, section 2).
- ECO 2 on the 16k base wires 57 spares of the result-stage cluster, adds,
  moves and resizes no cell, and changes only the masks Metal1 to Metal5 and
  Via1 to Via4 (R21, section 3).
- ECO 1's testbench is timed from the part's segment length and checks the
  overwrite at N = 1, 2 and 64 and a cut in each part of the readout at the
  16k depth, at 7.13, 7.1428 and 7.15 ns (`9a16cb1`; R21, section 1). The
  8k part's three netlists are byte-equal to release 1.4's and its bench
  figures unchanged.
- Both 16k ECO levels are recorded in `runs/signoff.csv` (`7691827`,
  `9a16cb1`), their views keep the cell name `acqmem_16k`, and the
  integration notes give what each changes (section 13.8).
- The kit's extra DRC rules find no marker on either new GDS (R21).

Open:

- Global route overflow, a target missed after the attempts of run record R18
  (8k) and R20 (16k): the last global route ends 3 tracks over on 2 edges in
  the 8k base and 2 tracks over on 2 edges beside the descriptor in the 16k
  base. Detailed routing ends with no violation in both (`signoff/pending`).
- Hold and delay cells: 278 in the 8k base against an aim of 205 (R18).
- Density rules are left to the chip's fill, since the block carries no
  fill. They were run once on the 8k part (R10) and not on the 16k part.
- Five mutants survive at every level as unobservable at the ports, and a
  sixth in each ECO 1 level (R18, section 7; R19, section 6; R21, section 1).
- ECO 1 at 160 MHz keeps +0.096 ns. The metal-only ECO stage's spare-diode
  branch and ECO 1's spare fallback have not yet been needed, so they have
  not run.
- ECO 1's overwrite sweep finds its boundary within one release of the
  centre from 6.2 to 7.3 ns, with no margin proved beyond (DR-38, R17). The
  runs that cut a frame right after its header or after its last data word
  at a measured host stop run in the 16k part alone, so the 8k bench still
  has no check of a cut after the last data word (DR-41, R21).
- ECO 1's stale-frame count is four bits wide by an argument from the FIFO
  size, and the bench does not assert on it. After a link reset a second
  frame can carry RESTART, which the host software must accept.
- Segments are freed only at the host's confirmation, so at DECIM 0 to 2 the
  base stops with STOPPED_FULL somewhat earlier than the frozen RTL did.
- The synchronizers' tau is a simulation of the kit's netlist, with no
  silicon figure behind it.
- No locked limit was found to misstate the requirements.

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and frames, the 16k part in section 12
- `doc/integration.rst`: outline, pins, power, clocks and views for the chip
- `doc/design_review.rst`: review findings and the test of each
- `runs/`: the run table `runs.csv`, run records R01 to R21 and `signoff.csv`
- `tools/README.rst`: the tools, their versions and the step each runs

## Use

The project needs the tools listed in `tools/README.rst` and the `signoff`
command, which is the project's sign-off and is installed on the build
machine.

| Command | Does |
|---|---|
| `make check` | the test command: bench, coverage and mutants at both grades and for the 16k part, the flow to detailed placement with equivalence and early sign-off, the floorplan, pin-order and reset-domain checks, and the project scripts' rejection tests |
| `make signoff` | all nine levels from RTL to GDS and views, their sign-off runs with the release bars, and the project's own checks on each layout |
| `make views` | hand-off views of the 8k base (GDS, LEF, Liberty and SPEF per corner, SDC by mode, netlist), each checked |
| `make PART=16k TARGET` | the same targets for the 16k part in `build/16k`, for example `gds`, `views`, `signoff`, `mtbf`, `eco1-gds` or `eco2-views` |
| `make eco1-gds`, `make eco2-views` | an ECO revision's layout or views on the base's routed database |

Everything is rebuilt under `build/` from the committed files.
