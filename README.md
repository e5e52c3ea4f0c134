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

The routed segment of run S8 is shown at the right: fourteen tiles above
the strip, with the clock spine and the port buffers in the east column.
The routed tile of run T10 is pictured in the specification
(doc/specification.rst).

The design is **not signed off**. The tile gives SIGNOFF PASS in its latest
run (T10), and the segment last gave SIGNOFF PASS in run S6, on the tile of
run T8 and the flow before the clock work below. The current flow's segment
(run S8) passes setup and hold in sign-off and flat timing in every mode, but its
floorplan outgrew the locked outline and its routing and LVS checks fail
(see Open). `make signoff` has not been run end to end from a clean
checkout; the figures below come from its steps run one by one.

## Targets

Figures are at SS (0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty
unless marked, from the runs named in the last column (runs/README.rst):
the tile's from run T10 at commit 5c113c5, the segment's from run S8 at
commit 6b9948e (flow and project checks) unless S6 is named.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1,176 ps) | tile +5.2 ps worst setup (sign-off); segment +71.4 ps (flow, extracted); flat through the tiles +9.2 ps (`make flat-timing`) | T10, S8 |
| Flat timing, every mode | setup and hold met at SS and FF | `func` +9.2 / +15.0 ps at SS, +243.5 / +0.4 ps at FF; `shift` and `bypass` (chain rule, 4,200 ps) met, worst hold +0.4 ps at FF | S8 |
| Bypass clock of the tile | 4.2 ns at most | rated 4,200 ps, +57.9 ps (tile sign-off) | T10 |
| Hold (SS and FF) | 0 ps or more | tile +9.2 ps (FF); segment +0.4 ps (FF) after the threshold ECO; flat +0.4 ps (FF) | T10, S8 |
| Tile clock pins | within 10 ps | 4.9 ps at SS, 20.7 ps at FF (`make segment-check-clocks` fails at FF) | S8 |
| Strip against the tiles' registers | within 5 ps | +0.4 ps at SS, +4.1 ps at FF | S8 |
| Throughput | 28 MAC a cycle | 28.0 checked MAC a cycle (28 slices, segment bench) | S8 |
| Die area | 54,100 µm² at most | 55,297 µm² (82.35 x 671.49 µm); S6: 53,515 µm² | S8 |
| Placed cells | about 250,000 | 273,073 (14 x 18,920 + 8,193), fillers and taps left out | T10, S8 |
| Utilization (all levels) | 58% | 58.1% (`make segment-check-final`) | S8 |
| Column aspect | about 8 | 8.25 | S8 |
| Cascade pins at equal x, register slots | every pair, every slot bit | 556 registers in their slots (`make tile-check-final`) | T10 |
| SLVT share | 35% at most | tile 0.7%, segment 0.0%, all levels 0.6% (`make vt-share`) | T10, S8 |
| Static IR drop | 1.5% a level | tile 0.24%; segment 1.42% | T10, S6 |
| DRC, routing, LVS | no class beyond a stock block's | tile 0; segment S8 fails routing (9,539 minimum-area and 474 corner-spacing markers, 2 shorts) and LVS (156 database shapes missing from the GDS) | T10, S8 |
| Mutants caught | 85% and 70% | tile 100% and 100%; segment 100% and 95% (the one survivor proved equivalent, `make axi-idle-proof`) | T10, S8 |
| Coverage | 90% of lines and branches | tile 100% and 100%; segment passes | T10, S8 |
| Scan shift | every chain | segment 9 chains, 15,518 flops (`make scan-shift`) | S8 |
| Four-state reset | no control output unknown | passes (`make reset-x`) | S8 |
| Sign-off | SIGNOFF PASS at every level | tile PASS (T10); segment FAIL in S8 (routing, LVS), last PASS in S6 | T10, S8 |

## Status

Closed:
- Specification, interface specification, design review and integration
  notes (doc/), the reference model (model/), the RTL (rtl/), and the
  benches (tb/) with mutants and coverage at both levels in CI.
- The tile with the bypass mode as a sign-off mode (4,200 ps), padded west
  inputs, four copies of the ACOUT select and a threshold-swap ECO on the
  routed database: SIGNOFF PASS in run T10.
- The clock spine's trunk on M7: the trunk and its feed are routed alone
  before every other net, and the spine, the strip and `cfg_clk` are
  trimmed after routing by threshold swaps (runs/segment_clock_spine.rst).
- One reference for every port budget (the strip's registers, held within
  5 ps of the tiles'), used by sign-off and the flat timing script alike.
- Flat timing through the tiles passes in `func`, `shift` and `bypass` at
  SS and FF on run S8, `bypass` under the chain rule of the specification.
- Hand-off: `make handoff`, its read-back check `make handoff-check` with
  damaged views under tests/cases/, and the pin table for the integration
  notes (`make pin-order`).
- Both surviving mutants: the tile bench now checks the held stage fields,
  and an equivalence proof shows the AXI slave's `!req_q` term cannot
  change an output.

Open:
- The segment's floorplan grew with the tile's cells (run S8: 55,297 µm²
  against 54,100 µm²). The target utilization is now 60% so that the
  outline stays within the limit. Run S9 of the current flow (commit
  f6dad41) gave a 53,474 µm² die at its floorplan and a detailed route
  with no violations, and was still in its clock trim when this landed, so
  it has no sign-off yet.
- The segment's post-route trim and hold ECO saved the database after
  extracting parasitics in the same session, which drops the router's
  patches (9,539 minimum-area markers in run S8). Extraction now has a
  session of its own; not yet run through sign-off.
- Run S8 also shows 2 shorts of followpin rails to the edge of a tile's
  obstruction and 156 database shapes missing from the GDS, both at tile
  edges. Their cause is not yet found; the floorplan change moves every
  tile edge.
- The tile clock pins spread 20.7 ps at FF (4.9 ps at SS): the feed runs
  beside the trunk's south half, and the threshold balance made at SS does
  not hold at FF. Taking the feed out of the trunk's column is the next fix.
- `make signoff` from a clean checkout has not been run.

Noticed and left alone: the placed cell count (273,073) lies 9% above the
planned 250,000, because the west-input padding added about 1,060 cells a
tile; SLICES stays at 28, which the throughput goal requires.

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
| `make tile-check-clocks`, `make segment-check-clocks` | Insertion delay and skew at SS and FF; at the segment also the tile pin spread, the strip's offset and `cfg_clk` |
| `make scan-shift` | A shift through every chain of both final netlists in Icarus |
| `make reset-x` | The four-state reset check |
| `make flat-timing` | Flat timing of the segment through its tiles, every mode at SS and FF |
| `make vt-share` | The SLVT share of each level and of the whole |
| `make axi-idle-proof` | The equivalence proof of the AXI slave's idle term |
| `make pin-order` | The pin table of the integration notes (doc/generated/) |
| `make pictures` | The layout pictures |

Each project check has a target `NAME-cases` that runs it on its bad inputs
under tests/cases/ and passes only if every one fails as expected.
