# antpitta-dsp

antpitta-dsp is one DSP column segment of an FPGA fabric, hardened in ASAP7
at 850 MHz. The segment holds 28 slices (parameter `SLICES`, 24 to 32) as
fourteen identical two-slice tiles stacked above a control strip. Each slice
has a 27-bit pre-adder, a signed 27 x 18 radix-4 Booth multiplier, a 48-bit
ALU that splits into two or four lanes, a pattern detector and A, B and P
cascades, and completes one multiply-accumulate a cycle. The strip holds the
AXI4-Lite slave for the slices' attributes, the debug capture chain and the
registers that take the cascades in at the segment boundary.

<img src="doc/images/segment.png" height="420" align="right">

The routed segment of runs S13 and S14 is shown at the right: fourteen
tiles above the strip, with the clock spine and the port buffers in the
east column.
The routed tile is pictured in the specification (doc/specification.rst).

Release 1.1 rebuilds the segment at 58% utilization with its clock spine
on M7 tracks of its own: the trunk east of the east column's strap pair,
the feed west of it, each routed alone before every other net and held
through the full route. In the release run, one `make signoff` at commit
92582c3 (runs T13 and S14, see Release 1.1), both levels give **SIGNOFF
PASS**, the segment clock check passes at both corners (tile clock pins
7.6 ps apart at SS and 7.9 ps at FF), and a second build of the same commit
wrote the same segment databases at every stage. One project check fails:
flat timing in `func` at SS misses by 3.6 ps at the `north_a[2]` output,
which sign-off on the tile's views passes by 0.04 ps (signoff/pending), so
**the segment is not signed off as a whole**.

## Targets

Figures are at SS (0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty
unless marked, from the release 1.1 run (runs T13 and S14, `make signoff`
at commit 92582c3; runs/release_run_1_1.rst). Runs S13 and S15 wrote the
same segment databases as S14 at every stage.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1,176 ps) | tile +5.2 ps worst setup (sign-off); segment +0.04 ps (sign-off, on the tile's views: tile 13's `north_a[2]` output against its budget) | T13, S14 |
| Bypass clock of the tile | 4.2 ns at most | rated 4,200 ps, +57.9 ps (tile sign-off) | T13 |
| Flat timing, every mode | setup and hold met at SS and FF | `func`: SS setup **-3.6 ps** at `north_a[2]` (one endpoint, see Open), hold +17.5 ps; FF +152.6 / +5.6 ps. `shift` met, worst hold +5.6 ps at FF; `bypass` (4,200 ps) +791.9 ps setup at SS, +2,059.0 ps at FF, hold +17.5 / +5.6 ps | S14 |
| Hold (SS and FF) | 0 ps or more | tile +9.2 ps (FF); segment +5.6 ps (FF), +17.5 ps (SS) | T13, S14 |
| Tile clock pins | within 10 ps | 7.6 ps at SS, 7.9 ps at FF (`make segment-check-clocks`) | S14 |
| Strip against the tiles' registers | within 5 ps | -0.6 ps at SS, -4.6 ps at FF | S14 |
| Strip's own `clk` registers | within 30 ps | 28.9 ps at SS, 24.4 ps at FF | S14 |
| Insertion to the tile pins at FF | 250 ps at most | 240.1 ps | S14 |
| Trunk halves, capacitance a µm | within 5% | 0.0969 and 0.0968 fF/µm | S14 |
| Throughput | 28 MAC a cycle | 28.0 checked MAC a cycle (28 slices, segment bench) | S14 |
| Scan shift | every chain | segment 9 chains, 15,518 flops (`make scan-shift`) | S14 |
| Four-state reset | no control output unknown | passes (`make reset-x`) | S14 |
| Die area | 55,700 µm² at most | 55,262 µm² (85.104 x 649.35 µm) | S14 |
| Placed cells | about 250,000 | 273,082 (14 x 18,920 + 8,202), fillers and taps left out | T13, S14 |
| Utilization (all levels) | 58% | 58.1% (`make segment-check-final`, 58% +- 0.5) | S14 |
| Column aspect | about 8 | 7.72 (the east column took the added area down to 7.5 at most) | S14 |
| SLVT share | 35% at most | tile 0.7%, segment 0.3%, all levels 0.6% (`make vt-share`) | T13, S14 |
| Cascade pins at equal x, register slots | every pair, every slot bit | 556 registers in their slots (`make tile-check-final`) | T13 |
| Static IR drop | 1.5% a level | tile 0.24%; segment 1.21% | T13, S14 |
| DRC, routing, LVS | no class beyond a stock block's | tile and segment pass (sign-off drc, routing, lvs) | T13, S14 |
| Mutants caught | 85% and 70% | tile 100% and 100%; segment 100% and 95% (the one survivor proved equivalent, `make axi-idle-proof`) | T13, S14 |
| Coverage | 90% of lines and branches | tile 100% and 100%; segment 99.7% and 99.5% | T13, S14 |
| Sign-off | SIGNOFF PASS at every level | tile PASS, segment PASS | T13, S14 |

## Status

Closed:
- Specification, interface specification, design review and integration
  notes (doc/), the reference model (model/), the RTL (rtl/), and the
  benches (tb/) with mutants and coverage at both levels in CI.
- The tile with the bypass mode as a sign-off mode (4,200 ps), padded west
  inputs, four copies of the ACOUT select and a threshold-swap ECO on the
  routed database: SIGNOFF PASS in runs T10 to T13, which repeat to the
  digit.
- The segment at 58% utilization: the east column takes the added area
  first (5.292 µm, aspect 7.72), the strip keeps 12.15 µm, and the floorplan
  check holds 58% within 0.5 points (a case at 59.9% fails it).
- The clock spine on M7 tracks of its own: the trunk and each lower level
  of nodes east of the east column's strap pair, the feed west of it, each
  routed alone with M7 open only on its track, held through the full route
  and compared wire by wire with the final DEF (`make segment-check-spine`).
  The trunk's halves agree to 0.1% in capacitance a µm; a balance that
  searches every threshold choice of the spine leaves the tile clock pins
  7.6 and 7.9 ps apart.
- The strip's tree is moved onto the tiles' registers at its root alone,
  by two delay cells aimed with the placement-to-route shift of a trial
  route; the trim fails on any change below a root.
- The segment clock check bounds the trunk halves' capacitance a µm, the
  FF insertion to the tile pins (250 ps) and the strip's own skew (30 ps),
  each with a failing case under tests/cases/.
- Repeatability: segment synthesis wrote different bridge net names from
  run to run (Yosys's splitnets orders wires by address); multi-bit nets are
  now split one wire at a time in name order, and two clean checkouts of
  the release commit wrote the same segment database at every stage, from
  synthesis to the final DEF and SPEF (runs S14 and S15,
  runs/segment_repeatability.rst).
- One reference for every port budget (the strip's registers, held within
  5 ps of the tiles'), used by sign-off and the flat timing script alike.
- Hand-off: `make handoff` and its read-back check `make handoff-check`,
  with damaged views under tests/cases/, and the pin table of the
  integration notes (`make pin-order`).

Open:
- Flat timing in `func` at SS misses by 3.6 ps at the `north_a[2]`
  output, launched by tile 13 from a register behind its attribute clock
  gate (signoff/pending). Through the tile's netlist the path from the
  tile's clock pin to its `north_a[2]` pin takes 411.5 ps, where the tile's
  timing view gives 399.9 ps; sign-off on the views leaves +0.04 ps,
  because the port's 764 ps output budget counts from the strip's
  registers, which now stand level with the tiles' (in release 1.0 the
  strip's skewed leaves left that port +71.9 ps). Every tile crossing meets
  setup flat (the P cascade by +16.1 ps). Not fixed: the segment's port
  paths need setup margin on the views for the views' optimism, for
  example faster port buffers on the `north_` outputs by the ECO's
  threshold swaps, and that needs another release run. In a scratch copy
  of run S14's flat netlist, `north_a[2]`'s port buffer swapped to SLVT
  gave +1.2 ps (runs/release_run_1_1.rst).

Noticed and left alone: the placed cell count (273,082) lies 9.2% above the
planned 250,000, because the west-input padding added about 1,060 cells a
tile; SLICES stays at 28, which the throughput goal requires. The tile's
synthesis splits nets the way the segment's did and repeats all the same;
the tile and its flow are not changed in this release. A session that
routed after special wiring was put on the spine's own nets aborted at exit
(heap corruption); the flow no longer does that. The strip's own registers
spread 28.9 ps at SS against the 30 ps bound, which is the spread of its
clock tree as built; the `cfg_clk` tree's placement chain came 66 ps late
after routing and its root trim brought it to -0.3 ps. The segment's
timing view gives `clk` an insertion range whose minimum lies above its
maximum at FF (integration notes, section 4.1), as OpenROAD's timing-model
writer takes them.

## Release 1.1

The release run is one `make signoff` in a fresh clone at commit 92582c3.
The tile and its flow do not change in this release and repeat to the
digit, so the clone's build folder started with the tile of run T13; the
segment was built from synthesis (run S14), and a second clean clone of
the same commit built the segment beside it (run S15). Nothing was
committed into either clone while they ran (runs/release_run_1_1.rst).

What changed against release 1.0: the segment's outline at 58% (the east
column takes the added area, die 55,262 µm² inside the locked 55,700), the
clock spine on M7 tracks of its own, routed part by part ahead of every
other net and held through the full route, its balance by a search of
every threshold choice, the strip's tree moved at its root alone by two
delay cells aimed with a measured placement-to-route shift, the segment
clock check's new bounds, and repeatable segment synthesis. The RTL, the
tile and its flow are those of release 1.0.

Results: SIGNOFF PASS at both levels; the segment clock check passes at SS
and FF (tile clock pins 7.6 and 7.9 ps apart, strip -0.6 and -4.6 ps, FF
insertion to the tile pins 240.1 ps, trunk halves 0.1% apart in
capacitance a µm); the spine's wires are unchanged from the spine route to
the final DEF; runs S14 and S15 wrote the same database at every stage;
every project check passes with its bad inputs but flat timing, which
misses `func` setup at SS by 3.6 ps at `north_a[2]` (Open). That miss
stays in signoff/pending, so signoff/pending is not empty and `signoff run
--release` is not run. The README's figures, the integration notes and
the hand-off views come from this run (the hand-off views from the
databases of run S14, which equal run S13's).

Commits after 92582c3 change documents and records, signoff/pending,
scripts/compare_runs.sh (the comparison of two builds, which `make signoff`
does not call: every stage of the spine's routes, SPEF without its date
line) and one comment in flow/segment.mk (the strip's least height, which
the comment had given as release 1.0's height; it is one row more). No
setting, flow script, constraint, RTL or limits file differs.

## Release 1.0

The release run is one `make signoff` in a clean checkout into an empty
build folder, started at commit 7787f40, the flow of runs T11 and S10. While
its tile was being built its checkout took commits 60cfa94 and 3993d95,
which change only records and documents, among them runs/signoff.csv (run
S10's figures, which the record check compares against) and
signoff/pending; no flow, constraint or RTL file changed after 7787f40.
Its sign-off gave SIGNOFF PASS at both levels (runs T12 and S11,
runs/release_run.rst), and every project check passed, each on its bad
inputs too, but `make segment-check-clocks`, which failed on the tile clock
pin spread alone (14.7 ps at SS, 15.2 ps at FF), so the run ended with that
one step failed. Its utilization was 59.9% against 58%.

Its segment figures did not repeat: runs S10 and S11 of one flow, and a
third `make signoff` of its release commit 692489a, gave three segment
results (FF hold +5.1, +1.2 and +2.3 ps; tile pins 15.2, 15.2 and 18.2 ps
apart at FF), because segment synthesis named the bridge's nets
differently from run to run (runs/segment_repeatability.rst). Release 1.0
is commit 692489a.

## Use

Tools: `signoff` (the project's sign-off command), Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make, Python 3
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

Test command (what CI runs):

    make -j 4 --output-sync=target ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants`
and `--only coverage` at both levels, the tile through placement with its
setup, floorplan and scan checks and `signoff run --early`, and
`signoff run --early` on the segment's synthesised netlist.

`make signoff` rebuilds both levels from a clean checkout to GDS and views,
runs `signoff run` on the tile and then on the segment, builds the hand-off
views, and runs every project check with its bad inputs. It takes several
hours. The main targets are listed below.

| Target | What it does |
|---|---|
| `make tile`, `make segment` | Either level to GDS (`tile` adds its views) |
| `make segment-views` | The segment's LEF, Liberty at SS and FF, netlist, SPEF, SDC and pin order |
| `make handoff`, `make handoff-check` | The hand-off folder of both levels, and its read-back in fresh sessions |
| `make tile-signoff`, `make segment-signoff` | The whole sign-off run of a level |
| `make tile-check-final`, `make segment-check-final` | Register slots, chains, pins and layers of the routed tile; utilization, aspect, channels and port buffers of the routed segment |
| `make tile-check-clocks`, `make segment-check-clocks` | Insertion delay and skew at SS and FF; at the segment also the tile pin spread, the strip's offset and own skew, `cfg_clk`, the FF insertion to the tile pins and the trunk halves' capacitance a µm |
| `make segment-check-spine` | The clock spine's M7 wires as routed ahead of the rest, against the final DEF |
| `make segment-compare-runs REPEAT_DIR=DIR` | The segment's stage databases against those of a second build of the same commit |
| `make scan-shift` | A shift through every chain of both final netlists in Icarus |
| `make reset-x` | The four-state reset check |
| `make flat-timing` | Flat timing of the segment through its tiles, every mode at SS and FF |
| `make vt-share` | The SLVT share of each level and of the whole |
| `make axi-idle-proof` | The equivalence proof of the AXI slave's idle term |
| `make pin-order` | The pin table of the integration notes (doc/generated/) |
| `make pictures` | The layout pictures |

Each project check has a target `NAME-cases` that runs it on its bad inputs
under tests/cases/ and passes only if every one fails as expected.
