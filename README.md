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
R24). The notch is the dark lower-left corner, the SRAMs are brown, the spare-cell
clusters green and the scheduler's fenced registers pink at the right.

## Targets and results

The table gives each target with its result at every level. Unless the last
column says otherwise, a figure is from the sign-off run of that level in the
release run of `c3e5524` (run record R24), with extracted parasitics,
propagated clocks and 5% OCV at the slow corner. Every level was rebuilt
there from a clean clone, the ECO revisions as ECOs on their part's base.

| Target | Required | `acqmem` | `_160` | `_eco1` | `_eco1_160` | `_eco2` | `_eco2_160` | `acqmem_16k` | `_16k_eco1` | `_16k_eco2` | Run |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS | **FAIL** (drc) | **FAIL** (drc) | **FAIL** (record) | **FAIL** (record) | **FAIL** (drc, record) | **FAIL** (drc, record) | PASS | **FAIL** (record) | **FAIL** (record) | R24 |
| Lane clock setup | >= 0 at 7.1428 or 6.25 ns | +1.311 ns | +0.418 ns | +1.083 ns | +0.191 ns | +1.311 ns | +0.418 ns | +0.451 ns | +0.422 ns | +0.451 ns | R24 |
| Link clock setup | >= 0 at 10 ns | +3.051 ns | +3.051 ns | +3.051 ns | +3.051 ns | +3.051 ns | +3.051 ns | +3.127 ns | +3.127 ns | +3.127 ns | R24 |
| Hold, fast / slow | >= 0 | +0.003 / +0.167 ns | +0.003 / +0.167 ns | +0.003 / +0.167 ns | +0.003 / +0.167 ns | +0.003 / +0.167 ns | +0.003 / +0.167 ns | +0.014 / +0.080 ns | +0.014 / +0.081 ns | +0.014 / +0.080 ns | R24 |
| Crossings and reset assertion, func / shift | within 6.0 ns | +3.614 / +1.166 ns | +3.614 / +1.166 ns | +3.611 / +1.134 ns | +3.611 / +1.134 ns | +3.614 / +1.166 ns | +3.614 / +1.166 ns | +3.626 / +0.988 ns | +3.626 / +0.987 ns | +3.626 / +0.988 ns | R24 |
| Scan shift setup | >= 0 at 25 MHz | +27.88 ns | +27.88 ns | +27.88 ns | +27.88 ns | +27.88 ns | +27.88 ns | +27.54 ns | +27.54 ns | +27.54 ns | R24 |
| Port register skew | at most 0.5 ns | 0.259 ns | 0.259 ns | 0.260 ns | 0.260 ns | 0.259 ns | 0.259 ns | 0.172 ns | 0.172 ns | 0.172 ns | R24 |
| Static IR drop | at most 3% | 0.110% | 0.113% | 0.110% | 0.112% | 0.110% | 0.113% | 0.103% | 0.108% | 0.103% | R24 |
| Power, workload |  | 44.0 mW | 48.2 mW | 48.0 mW | 53.2 mW | 44.0 mW | 48.2 mW | 51.9 mW | 57.8 mW | 51.9 mW | R24 |
| Lane input to `trig_out` | at most 5 lane cycles | 5 | 5 | 5 | 5 | 5 | 5 | 5 | 5 | 5 | R24, bench |
| Sample throughput | 16 per lane cycle | 16 | 16 | 16 | 16 | 16 | 16 | 16 | 16 | 16 | R24, bench |
| Link throughput | 0.9 words per link cycle | 0.999 | 0.999 | 0.999 | 0.999 | 0.999 | 0.999 | 1.000 | 1.000 | 1.000 | R24, bench |
| Coverage, lines / branches | 90% each | 99.5 / 98.8% | 99.9 / 99.8% | 99.3 / 98.6% | 99.7 / 99.3% | 99.5 / 98.8% | 99.9 / 99.8% | 99.5 / 99.0% | 99.5 / 98.8% | 99.5 / 99.0% | R24 |
| Mutants caught, all / control | 85% / 70% | 28 of 30 / 17 of 20 | 28 of 30 / 17 of 20 | 28 of 30 / 17 of 20 | 28 of 30 / 17 of 20 | 28 of 30 / 17 of 20 | 28 of 30 / 17 of 20 | 28 of 30 / 17 of 20 | 28 of 30 / 17 of 20 | 28 of 30 / 17 of 20 | R24 |
| Scan chains flushed | every chain | 8 of 8, 6,946 flops | same | 8 of 8, 6,952 | same | 8 of 8, 6,946 | same | 8 of 8, 6,981 | 8 of 8, 6,987 | 8 of 8, 6,981 | R24, scan shift simulation |
| Placed cells (spares) | about 31,000 | 34,073 (525) | 34,073 (525) | 34,138 (525) | 34,138 (525) | 34,073 (525) | 34,073 (525) | 34,090 (605) | 34,167 (605) | 34,090 (605) | R24 |
| Die area, bounding box | 3.735 mm2 (8k), 4.499 mm2 (16k) | 3.735 mm2 | 3.735 mm2 | 3.735 mm2 | 3.735 mm2 | 3.735 mm2 | 3.735 mm2 | 4.499 mm2 | 4.499 mm2 | 4.499 mm2 | R24 |
| ECO cells added or resized / moved | 250 / 150 |  |  | 212 / 21 | same | 0 / 0 | same |  | 215 / 4 | 0 / 0 | R24 |
| Synchronizer MTBF | 1000 years at slow | 1.0e10 years | 1.9e6 years | 1.0e10 years | 1.9e6 years | 1.0e10 years | 1.9e6 years | not ended | not ended | not ended | `make mtbf` in the release run, R24 |

Utilization over the L-shaped core, which the floorplan check holds to 46%
within 3 points, is 47.9% in the 8k base and 47.3% in the 16k base (R24). Sign-off proves each level's final netlist equal to its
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
that run. Releases 1.0 to 1.5 carry the four RTL faults of design review
DR-56 to DR-59, which 1.6 repairs. The ECO revisions are made as ECOs on their
part's base, so every ECO script and patch in the tree runs in `make signoff`,
and none became unneeded.

## Status

The design is not signed off, and release 1.6 is not released. The release
run of `c3e5524` (run record R24, section 6) gave SIGNOFF PASS at
`acqmem_16k`. Every other level that ended failed one or both of two checks,
and later commits mend both on the same layouts; all their other checks
passed:

- The 8k base and the 8k ECO 2 at both grades failed `drc` on one
  well-spacing marker (NW.b) beside a delay cell that the route repair stage
  had added, where the fill cells that it displaced left a one-site gap. The
  stage now fills those sites again (`11d005f`), and sign-off's DRC of the 8k
  base so repaired passes (R24, section 6).
- The ECO levels failed `record`, because the `--record` runs had left out
  the goals check and with it the figure `eco_cells_spent`. Its rows are now
  in `runs/signoff.csv` (`0e2ae45`).

A release needs one more `make signoff` of the current sources with every
level at SIGNOFF PASS.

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
- ECO 1 closes on both bases. The finished flags' clear decoder is kept
  whole (`bcd1762`, `c261b55`), the scheduler's registers stand in a fence
  (`a671ce6`), and the ECO stage places each new gate before it chooses
  among the nets of a pin's function (`da27734`). ECO 1 spends 212 of 250
  cells and moves 21 on the 8k base, and 215 and 4 on the 16k base, whose
  stage now repairs to 0.5 ns past zero (`af97efc`; R24, section 4).
- ECO 2 meets setup at both grades of the 8k part, as a metal-only change
  that takes all 58 gates from the result-stage cluster. The cluster is sized
  from the 8k part's own ECO 2 mapping, and the final global placement cuts
  the scan chains again by its own places, so that no register that ECO 2
  reads drives a long scan hop (`f1430ee`; R24, section 1).
- The ECO stage times every ECO layout again at each grade of its part and
  fails on any negative slack, so that a trial on a candidate base is judged
  by its timing as well as its route. It fails on the 8k ECO 2 layout of
  R23 (-0.736 ns at 6.25 ns) and passes on the new one (`4f81948`; R24,
  section 1).
- Global-route overflow: both bases end 2 tracks over on 2 gcell edges,
  within the 3 on 2 (8k) and 2 on 2 (16k) before the RTL repairs, and
  detailed routing ends with no violation (`f1430ee`; R24, section 2).
- Hold and delay cells: 270 in the 8k base against 278 before the RTL
  repairs. Leaves of mostly ADC capture registers are fed one tree level
  earlier (`f1430ee`), and six endpoints that sign-off read at or near zero
  hold get a delay cell in the route repair stage (`b0fad2d`; R24, sections
  2 and 3).
- `runs/signoff.csv` holds the figures of all nine levels (`c3e5524`,
  `0e2ae45`), and the release run's `record` check held the levels without
  an ECO to them.
- The integration notes' view, clock-tree, power, drop and spare figures
  are measured on these layouts (R24).

Open:

- The release run of the current sources is still to be made: the one of
  `c3e5524` came before the two mends above, and the 16k part's MTBF and the
  kit's extra and density rules had not ended when these figures were taken
  (R24, section 6). The 8k part's MTBF is met at all six
  levels.
- The kit's density rules fail on every metal and on Activ, since the block
  carries no fill, and on TopMetal2, which the layer plan leaves to the chip.
  The chip's fill and grid must meet them (`signoff/pending`; R24,
  section 6).
- Hold and delay cells: 270 in the 8k base against an aim of 205 (R24).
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
- The 8k base's worst hold at sign-off is +0.003 ns, at a read capture
  register of the ring beside the six that carry a delay cell, where
  sign-off reads the clock behind the ring's capture gate later than the
  flow does (R24, section 3).
- No locked limit was found to misstate the requirements.

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and frames, the 16k part in section 12
- `doc/integration.rst`: outline, pins, power, clocks and views for the chip
- `doc/design_review.rst`: review findings and the test of each
- `runs/`: the run table `runs.csv`, run records R01 to R24 and `signoff.csv`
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
