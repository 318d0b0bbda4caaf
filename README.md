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
from the final DEF of run record R22. The notch is the dark lower-left
corner, the SRAMs are brown and the spare-cell clusters green.

## Targets and results

The table gives each target with its result at every level. Unless the last
column says otherwise, a figure is from the `--record` sign-off run of that
level in run record R22, with extracted parasitics, propagated clocks and 5%
OCV at the slow corner. The bases were built from an empty folder at
`ae0baab` and the ECO revisions on them at `db33f14`, whose RTL is that of
the current sources. Every level is laid out anew for the RTL repairs of
DR-56 to DR-59. No release run of these layouts has been made.

| Target | Required | `acqmem` | `_160` | `_eco1` | `_eco1_160` | `_eco2` | `_eco2_160` | `acqmem_16k` | `_16k_eco1` | `_16k_eco2` | Run |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS | PASS | PASS | PASS | **FAIL** (setup) | PASS | PASS | PASS | **FAIL** (ECO budget) | PASS | R22 |
| Lane clock setup | >= 0 at 7.1428 or 6.25 ns | +1.351 ns | +0.458 ns | +0.540 ns | **-0.352 ns** | +1.308 ns | +0.416 ns | +0.376 ns | +0.376 ns | +0.376 ns | R22 |
| Link clock setup | >= 0 at 10 ns | +3.009 ns | +3.009 ns | +3.009 ns | +3.009 ns | +3.009 ns | +3.009 ns | +2.983 ns | +2.982 ns | +2.983 ns | R22 |
| Hold, fast / slow | >= 0 | +0.044 / +0.189 ns | same | +0.043 / +0.190 ns | same | +0.044 / +0.189 ns | same | +0.005 / +0.121 ns | +0.005 / +0.121 ns | +0.005 / +0.121 ns | R22 |
| Crossings and reset assertion, func / shift | within 6.0 ns | +3.635 / +1.033 ns | same | +3.635 / +0.827 ns | same | +3.635 / +1.033 ns | same | +3.690 / +0.540 ns | +3.688 / +0.541 ns | +3.690 / +0.540 ns | R22 |
| Scan shift setup | >= 0 at 25 MHz | +27.44 ns | same | +27.44 ns | same | +27.44 ns | same | +26.92 ns | +26.92 ns | +26.92 ns | R22 |
| Port register skew | at most 0.5 ns | 0.101 ns | same | 0.102 ns | same | 0.101 ns | same | 0.069 ns | 0.069 ns | 0.069 ns | R22 |
| Static IR drop | at most 3% | 0.135% | 0.155% | 0.135% | 0.155% | 0.135% | 0.155% | 0.086% | 0.086% | 0.086% | R22 |
| Power, workload | | 46.3 mW | 50.8 mW | 50.3 mW | 55.8 mW | 46.3 mW | 50.8 mW | 52.6 mW | 58.6 mW | 52.6 mW | R22 |
| Lane input to `trig_out` | at most 5 lane cycles | 5 | 5 | 5 | 5 | 5 | 5 | 5 | 5 | 5 | R22, bench |
| Sample throughput | 16 per lane cycle | 16 | 16 | 16 | 16 | 16 | 16 | 16 | 16 | 16 | R22, bench |
| Link throughput | 0.9 words per link cycle | 0.999 | 0.999 | 0.999 | 0.999 | 0.999 | 0.999 | 1.000 | 1.000 | 1.000 | R22, bench |
| Coverage, lines / branches | 90% each | 99.5 / 98.8% | 99.9 / 99.8% | 99.3 / 98.6% | 99.7 / 99.3% | 99.5 / 98.8% | 99.9 / 99.8% | 99.5 / 99.0% | 99.5 / 98.8% | 99.5 / 99.0% | R22 |
| Mutants caught, all / control | 85% / 70% | 28 of 30 / 17 of 20 | same | 27 of 30 / 17 of 20 | same | 28 of 30 / 17 of 20 | same | 28 of 30 / 17 of 20 | 27 of 30 / 17 of 20 | 28 of 30 / 17 of 20 | R22 |
| Scan chains flushed | every chain | 8 of 8, 6,948 flops | same | 8 of 8, 6,954 | same | 8 of 8, 6,948 | same | 8 of 8, 6,981 | 8 of 8, 6,987 | 8 of 8, 6,981 | R22, scan shift simulation |
| Synchronizer MTBF | 1000 years at slow | 7.5e10 years | 1.4e7 years | 7.5e10 years | 1.4e7 years | 7.5e10 years | 1.4e7 years | 3.6e11 years | 3.6e11 years | not run | `make mtbf`, R22 |
| Placed cells (spares) | about 31,000 | 33,620 (563) | same | 33,690 (563) | same | 33,620 (563) | same | 33,949 (605) | 34,024 (605) | 33,949 (605) | R22 |
| Die area, bounding box | 3.735 mm2 (8k), 4.499 mm2 (16k) | 3.735 mm2 | same | same | same | same | same | 4.499 mm2 | 4.499 mm2 | 4.499 mm2 | R22 |
| ECO cells added or resized / moved | 250 / 150 | | | 222 / 17 | same | 0 / 0 | same | | **279** / 21 | 0 / 0 | R22 |

Utilization over the L-shaped core, which the floorplan check holds to 46%
within 3 points, is 47.9% in the 8k base (48.0% with ECO 1) and 47.3% in the
16k base (R22). Sign-off proves each level's final netlist equal to its
synthesized netlist. The equivalence checker proves the ECO revisions' final
netlists (`make signoff`) and the 8k base's placed netlist (`make check`)
equal to their RTL.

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

Every release above carries the four RTL faults of design review DR-56 to
DR-59. The current sources repair them, and their layouts (run record R22)
are no release yet, since two of the nine levels do not pass sign-off and no
release run has been made. The ECO revisions are still made as ECOs on the
new bases, so every ECO script and patch in the tree runs in `make signoff`
of the current sources, and none became unneeded.

## Status

Closed, with the commit of each figure:

- Four faults of the base RTL are repaired in every revision of both parts:
  a trailer taken after a lane reset no longer confirms a lost segment
  (`8fd9ece`), the first written cycle after a START is judged with the
  started trigger set (`d552a5d`), a START that meets the end of a segment is
  refused (`06d52eb`), and no reset changes the data of a clock-domain
  handshake (`ae0baab`). Each has a testbench case that failed before the
  repair and passes after it, in the base and both ECO revisions of both
  parts (`cfeef65`, `80a1eb0`, `b145fad`; design review DR-56 to DR-59;
  R22, section 1).
- The reset-domain check fails on a register that samples one which the
  other domain's reset clears (rule R3, 37 violations before the repair),
  and the status handshake's monitor runs in the test command
  (`make status-monitor`).
- Every level was laid out and signed off again (R22). Seven end SIGNOFF
  PASS, with the `lock` check inside each run and their figures recorded in
  `runs/signoff.csv`: the three 8k levels at 140 MHz, `acqmem_160`,
  `acqmem_eco2_160`, `acqmem_16k` and `acqmem_16k_eco2`.
- The layer comparison's fault check moves a shape that changes the merged
  layer, after its first pick on the new 16k base was covered by abutting
  cells and compared equal (R22, section 5).
- ECO 2 stays a metal-only change on both new bases, and ECO 1 on the 8k
  base spends 222 of 250 cells and moves 17, after its scan link was chosen
  by both neighbours and both parts took the 16k part's repair settings
  (`d755c35`; R22, section 3).

Open:

- `acqmem_eco1_160` misses setup by 0.352 ns at 6.25 ns. On the new 8k base
  ECO 1's patched scheduler paths run about 30 gates over 700 um to the line
  buffers, and the ECO stage's repair, held to sizing, does not close them
  (R22, section 3). A restructured base part of those paths (design
  specification, section 18.3) needs a new base layout.
- `acqmem_16k_eco1` is over its ECO budget: 255 cells added and 24 resized
  against 250. Synthesis of the new 16k base built the clear term of 12
  `seg_full` bits in a form that the patch cannot substitute, so the patch
  alone exceeds the budget (R22, section 4). A base that keeps that term
  whole for the ECO needs a new layout of both parts.
- No release run was made of these layouts, so there is no release 1.6. The
  kit's extra DRC rules and the density rules were not run on them, nor the
  MTBF on `acqmem_16k_eco2`, and the integration notes' view, clock and power
  figures are those of earlier releases.
- Global route overflow, a target missed: the last global route ends 13
  tracks over on 13 edges in the 8k base (11 in the hub band) and 1 track
  over on 1 edge in the 16k base. Detailed routing ends with no violation in
  both (`signoff/pending`; R22, section 2).
- Hold and delay cells: 300 in the 8k base against an aim of 205 (R22).
- Density rules are left to the chip's fill, since the block carries no
  fill. They were run once on the 8k part (R10).
- Five mutants survive at every level as unobservable at the ports, and a
  sixth in each ECO 1 level (R19, section 6; R22, section 2).
- The metal-only ECO stage's spare-diode branch and ECO 1's spare fallback
  have not yet been needed, so they have not run.
- Whether the START case of DR-58 meets the fault depends on the link
  clock's phase: 1 to 4 of about 22 runs of the sweep hit it in each
  configuration. The monitor of the status handshake shows the protocol in
  RTL simulation, not a metastable capture.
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
- `runs/`: the run table `runs.csv`, run records R01 to R22 and `signoff.csv`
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
