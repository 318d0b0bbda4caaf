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
from the final DEF of the release run of the current sources (run record
R23). The
notch is the dark lower-left corner, the SRAMs are brown, the spare-cell
clusters green and the scheduler's fenced registers pink at the right.

## Targets and results

The table gives each target with its result at every level. Unless the last
column says otherwise, a figure is from the sign-off run of that level in the
release run of `a7aa16f` (run record R23), with extracted parasitics,
propagated clocks and 5% OCV at the slow corner. Every level was rebuilt
there from a clean clone, the ECO revisions as ECOs on their part's base. A
cell reads "not ended" where that run's step had not ended when the figures
were taken.

| Target | Required | `acqmem` | `_160` | `_eco1` | `_eco1_160` | `_eco2` | `_eco2_160` | `acqmem_16k` | `_16k_eco1` | `_16k_eco2` | Run |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS | **FAIL** (record) | **FAIL** (record) | **FAIL** (record) | **FAIL** (record) | **FAIL** (setup, record) | **FAIL** (setup, record) | **FAIL** (record) | **FAIL** (record) | **FAIL** (record) | R23 |
| Lane clock setup | >= 0 at 7.1428 or 6.25 ns | +1.219 ns | +0.326 ns | +1.095 ns | +0.202 ns | **-0.220 ns** | **-1.113 ns** | +0.428 ns | +0.427 ns | +0.428 ns | R23 |
| Link clock setup | >= 0 at 10 ns | +3.028 ns | +3.028 ns | +3.028 ns | +3.028 ns | +3.028 ns | +3.028 ns | +3.065 ns | +3.067 ns | +3.065 ns | R23 |
| Hold, fast / slow | >= 0 | +0.042 / +0.111 ns | same | +0.042 / +0.111 ns | same | +0.035 / +0.092 ns | same | +0.047 / +0.218 ns | +0.048 / +0.217 ns | +0.047 / +0.218 ns | R23 |
| Crossings and reset assertion, func / shift | within 6.0 ns | +3.501 / +0.946 ns | same | +3.498 / +0.946 ns | same | +3.501 / +0.951 ns | same | +3.756 / +0.511 ns | +3.756 / +0.521 ns | +3.756 / +0.511 ns | R23 |
| Scan shift setup | >= 0 at 25 MHz | +27.31 ns | same | +27.31 ns | same | +27.31 ns | same | +27.11 ns | +27.11 ns | +27.11 ns | R23 |
| Port register skew | at most 0.5 ns | 0.140 ns | same | 0.140 ns | same | 0.156 ns | same | 0.134 ns | 0.133 ns | 0.134 ns | R23 |
| Static IR drop | at most 3% | 0.099% | 0.113% | 0.099% | 0.113% | 0.099% | 0.112% | 0.116% | 0.116% | 0.116% | R23 |
| Power, workload | | 44.4 mW | 48.7 mW | 48.4 mW | 53.6 mW | 44.4 mW | 48.7 mW | 52.5 mW | 58.5 mW | 52.5 mW | R23 |
| Lane input to `trig_out` | at most 5 lane cycles | 5 | 5 | 5 | 5 | 5 | 5 | 5 | 5 | 5 | R23, bench |
| Sample throughput | 16 per lane cycle | 16 | 16 | 16 | 16 | 16 | 16 | 16 | 16 | 16 | R23, bench |
| Link throughput | 0.9 words per link cycle | 0.999 | 0.999 | 0.999 | 0.999 | 0.999 | 0.999 | 1.000 | 1.000 | 1.000 | R23, bench |
| Coverage, lines / branches | 90% each | 99.5 / 98.8% | 99.9 / 99.8% | 99.3 / 98.6% | 99.7 / 99.3% | 99.5 / 98.8% | 99.9 / 99.8% | 99.5 / 99.0% | 99.5 / 98.8% | 99.5 / 99.0% | R23 |
| Mutants caught, all / control | 85% / 70% | 28 of 30 / 17 of 20 | same | 28 of 30 / 17 of 20 | same | 28 of 30 / 17 of 20 | same | 28 of 30 / 17 of 20 | 28 of 30 / 17 of 20 | 28 of 30 / 17 of 20 | R23 |
| Scan chains flushed | every chain | 8 of 8, 6,946 flops | same | 8 of 8, 6,952 | same | 8 of 8, 6,946 | same | 8 of 8, 6,981 | 8 of 8, 6,987 | 8 of 8, 6,981 | R23, scan shift simulation |
| Synchronizer MTBF | 1000 years at slow | 3.7e11 years | 6.8e7 years | 3.7e11 years | 6.8e7 years | 3.7e11 years | 6.8e7 years | not ended | not ended | not ended | `make mtbf` in the release run, R23 |
| Placed cells (spares) | about 31,000 | 33,506 (511) | same | 33,571 (511) | same | 33,506 (511) | same | 33,932 (605) | 34,003 (605) | 33,932 (605) | R23 |
| Die area, bounding box | 3.735 mm2 (8k), 4.499 mm2 (16k) | 3.735 mm2 | same | same | same | same | same | 4.499 mm2 | 4.499 mm2 | 4.499 mm2 | R23 |
| ECO cells added or resized / moved | 250 / 150 | | | 199 / 12 | same | 0 / 0 | same | | 208 / 6 | 0 / 0 | R23 |

Utilization over the L-shaped core, which the floorplan check holds to 46%
within 3 points, is 47.8% in the 8k base (also with ECO 1) and 47.3% in the
16k base (R23). Sign-off proves each level's final netlist equal to its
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
that run. Every release above carries the four RTL faults of design review
DR-56 to DR-59. The layouts of the current sources repair them and carry ECO
1's provisions (run record R23). In their release run, from a clean clone of
`a7aa16f`, `record` failed at every level that had ended and the 8k part's
ECO 2 missed setup, so they are no release yet. The ECO revisions are still made as ECOs on their part's base,
so every ECO script and patch in the tree runs in `make signoff`, and none
became unneeded.

## Status

The design is not signed off. In the release run of the current sources
(`a7aa16f`) the 8k part's ECO 2 misses setup at both grades, and every level
fails `record`, because `runs/signoff.csv` held no figures of these layouts:
no `--record` run of them was made before the release run. Every other check
of every level passed (R23, section 5). The 8k base's global-route
overflow stays above its target after three attempts, and the kit's density
rules cannot be met by a block without fill, so both stand in
`signoff/pending`.

Closed, with the commit of each figure:

- Four faults of the base RTL are repaired in every revision of both parts:
  a trailer taken after a lane reset no longer confirms a lost segment
  (`8fd9ece`), the first written cycle after a START is judged with the
  started trigger set (`d552a5d`), a START that meets the end of a segment is
  refused (`06d52eb`), and no reset changes the data of a clock-domain
  handshake (`ae0baab`). Each has a testbench case that failed before the
  repair and passes after it, in the base and both ECO revisions of both
  parts (`cfeef65`, `80a1eb0`, `b145fad`; design review DR-56 to DR-59;
  R22, section 1). The reset-domain check's rule R3 and the status
  handshake's monitor hold them (`make status-monitor`).
- ECO 1 closes on both new bases. The finished flags' clear decoder is kept
  whole (`bcd1762`, `c261b55`), so the patch reaches all 64 flags with one
  gate at its enable, and the scheduler's registers stand in a fence
  (`a671ce6`), while the ECO stage places each new gate before it chooses
  among the nets of a pin's function (`da27734`). ECO 1 spends 199 of 250
  cells and moves 12 on the 8k base, and 208 and 6 on the 16k base, and its
  levels meet setup at 7.1428 and 6.25 ns (R23, sections 1 and 5).
- The 8k base has 248 hold and delay cells, against 278 before the RTL
  repairs, after the SRAM clock branches may start up to 1,400 um from their
  macro (`2c97eee`; R23, section 2).
- ECO 2 stays a metal-only change on both bases and routes clean. The spare
  clusters of the 8k part keep 60 um clear of the lane strips (`8f74f3e`),
  where the result-stage cluster had left ECO 2's route with Metal1
  violations at its pins (R23, section 3).
- The integration notes' view, clock-tree and power figures are measured on
  these layouts (R23).

Open:

- `acqmem_eco2` and `acqmem_eco2_160` miss setup by 0.220 ns and 1.113 ns,
  from the divider's last stage to `fine_position[5]`. The 8k result-stage
  cluster holds three `or2` and two `and2`, so ECO 2 takes three gates from
  grid clusters 150 to 270 um away. Its recipe must be sized from the 8k
  part's own ECO 2 mapping, as the 16k part's is, which needs a new 8k base
  (design specification, section 19.8; R23, section 5).
- `record` fails at each level until `--record` runs of these layouts write
  their rows into `runs/signoff.csv`, and a release run of that commit checks
  them (R23, section 5).
- The 16k part's MTBF and the kit's extra and density rules on each
  revision's GDS, both steps of `make signoff`, had not ended in the release
  run when these figures were taken. The extra rules passed on the GDS of a
  trial base, and the density rules failed there as above (R23, section 5).
  The 8k part's MTBF is met at all six levels.
- Global route overflow, a target missed after three attempts: the last
  global route ends 6 tracks over on 5 edges in the 8k base, against 3 on 2
  before the RTL repairs, 3 on 2 of them in the notch's inner corner, and 3
  tracks over on 3 edges in the 16k base. Detailed routing ends with no
  violation in both (`signoff/pending`; R23, section 3).
- The kit's density rules fail on every metal and on Activ, since the block
  carries no fill, and on TopMetal2, which the layer plan leaves to the chip.
  The chip's fill and grid must meet them (`signoff/pending`; R23,
  section 5).
- Hold and delay cells: 248 in the 8k base against an aim of 205 (R23).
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
- `runs/`: the run table `runs.csv`, run records R01 to R23 and `signoff.csv`
- `tools/README.rst`: the tools, their versions and the step each runs

## Use

The project needs the tools listed in `tools/README.rst` and the `signoff`
command, which is the project's sign-off and is installed on the build
machine.

| Command | Does |
|---|---|
| `make check` | the test command: bench, coverage and mutants at both grades and for the 16k part, the flow to detailed placement with equivalence and early sign-off, the floorplan, pin-order and reset-domain checks, and the project scripts' rejection tests |
| `make signoff` | all nine levels from RTL to GDS and views, their sign-off runs with the release bars, the project's own checks on each layout, the synchronizers' MTBF and all DRC rules of the kit on each revision's GDS |
| `make views` | hand-off views of the 8k base (GDS, LEF, Liberty and SPEF per corner, SDC by mode, netlist), each checked |
| `make PART=16k TARGET` | the same targets for the 16k part in `build/16k`, for example `gds`, `views`, `signoff`, `mtbf`, `eco1-gds` or `eco2-views` |
| `make eco1-gds`, `make eco2-views` | an ECO revision's layout or views on the base's routed database |

Everything is rebuilt under `build/` from the committed files.
