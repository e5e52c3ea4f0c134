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

The routed segment of run S10 is shown at the right: fourteen tiles above
the strip, with the clock spine and the port buffers in the east column.
The routed tile is pictured in the specification (doc/specification.rst).

Both levels give **SIGNOFF PASS** in the release run, one `make signoff`
from a clean checkout (runs T12 and S11, see Release 1.0), as in runs T11
and S10 before it. One project check fails: the tile clock pins of the
segment spread 14.7 ps at SS and 15.2 ps at FF against the 10 ps of the
specification (`make segment-check-clocks`). That miss stays open in
signoff/pending with its cause, so **the segment is not signed off as a
whole**.

## Targets

Figures are at SS (0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty
unless marked, from the release run (runs T12 and S11, `make signoff` in a
clean checkout at commit 3993d95, whose flow is that of 7787f40;
runs/README.rst and runs/release_run.rst).

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1,176 ps) | tile +5.2 ps worst setup (sign-off); segment +71.9 ps (sign-off, on the tile's views); flat through the tiles +9.2 ps (`make flat-timing`) | T12, S11 |
| Flat timing, every mode | setup and hold met at SS and FF | `func` +9.2 / +10.3 ps at SS, +236.7 / +1.2 ps at FF; `shift` met, worst hold +1.2 ps at FF; `bypass` (chain rule, 4,200 ps) +784.7 ps setup at SS, hold +10.3 / +1.2 ps | S11 |
| Bypass clock of the tile | 4.2 ns at most | rated 4,200 ps, +57.9 ps (tile sign-off) | T12 |
| Hold (SS and FF) | 0 ps or more | tile +9.2 ps (FF); segment +1.2 ps (FF) after the threshold ECO | T12, S11 |
| Tile clock pins | within 10 ps | 14.7 ps at SS, 15.2 ps at FF (`make segment-check-clocks` fails) | S11 |
| Strip against the tiles' registers | within 5 ps | -1.4 ps at SS, -3.4 ps at FF | S11 |
| Throughput | 28 MAC a cycle | 28.0 checked MAC a cycle (28 slices, segment bench) | S11 |
| Die area | 54,100 µm² at most | 53,474 µm² (82.35 x 649.35 µm) | S11 |
| Placed cells | about 250,000 | 273,800 (14 x 18,920 + 8,920), fillers and taps left out | T12, S11 |
| Utilization (all levels) | 58% | 59.9%, against a 60% floorplan target that keeps the locked die area (see Open; `make segment-check-final`) | S11 |
| Column aspect | about 8 | 7.98 | S11 |
| Cascade pins at equal x, register slots | every pair, every slot bit | 556 registers in their slots (`make tile-check-final`) | T12 |
| SLVT share | 35% at most | tile 0.7%, segment 0.0%, all levels 0.6% (`make vt-share`) | T12, S11 |
| Static IR drop | 1.5% a level | tile 0.24%; segment 1.44% | T12, S11 |
| DRC, routing, LVS | no class beyond a stock block's | tile and segment pass (sign-off drc, routing, lvs) | T12, S11 |
| Mutants caught | 85% and 70% | tile 100% and 100%; segment 100% and 95% (the one survivor proved equivalent, `make axi-idle-proof`) | T12, S11 |
| Coverage | 90% of lines and branches | tile 100% and 100%; segment 99.7% and 99.5% | T12, S11 |
| Scan shift | every chain | tile 8 chains, 1,085 flops; segment 9 chains, 15,518 flops (`make scan-shift`) | T12, S11 |
| Four-state reset | no control output unknown | passes (`make reset-x`) | S11 |
| Sign-off | SIGNOFF PASS at every level | tile PASS, segment PASS | T12, S11 |

## Status

Closed:
- Specification, interface specification, design review and integration
  notes (doc/), the reference model (model/), the RTL (rtl/), and the
  benches (tb/) with mutants and coverage at both levels in CI.
- The tile with the bypass mode as a sign-off mode (4,200 ps), padded west
  inputs, four copies of the ACOUT select and a threshold-swap ECO on the
  routed database: SIGNOFF PASS in runs T10, T11 and T12.
- The segment: SIGNOFF PASS in runs S10 and S11. The floorplan now targets
  60% utilization, since the tile's hold padding grew its cells by 3.3% and
  58% had overrun the locked outline (run S8). Channel rows end 0.054 µm
  from the tiles' edges, which mended run S8's two rail shorts; extraction
  runs in a session of its own, which keeps the router's patches (run S8's
  9,539 minimum-area markers); and run S8's LVS miss did not recur.
- The clock spine's trunk on M7, routed alone before every other net, and a
  post-route balance of the spine at SS and FF together by threshold swaps,
  followed by the trim of the strip and `cfg_clk` trees.
- One reference for every port budget (the strip's registers, held within
  5 ps of the tiles'), used by sign-off and the flat timing script alike.
- Flat timing through the tiles in `func`, `shift` and `bypass` at SS and
  FF, `bypass` under the chain rule of the specification.
- Hand-off: `make handoff` and its read-back check `make handoff-check`,
  which pass on the databases of the release run and of runs T11 and S10
  (every view of both levels read back at SS and FF in each mode), with
  damaged views under
  tests/cases/, and the pin table of the integration notes (`make
  pin-order`, regenerated from run S10's abstracts).
- Both former mutant survivors: the tile bench checks the held stage fields,
  and an equivalence proof shows the AXI slave's `!req_q` term cannot change
  an output.

Open:
- The tile clock pins spread 14.7 ps at SS and 15.2 ps at FF against 10 ps.
  The feed takes the free M7 tracks beside the trunk's south half and
  pushes that half between the strap pair; wire delay scales from SS to FF
  unlike a cell's, and a search of every threshold choice of the spine gave
  nothing better than 14.6 and 15.2 ps. Three routes that moved the feed did
  not hold it off the trunk's tracks (runs/segment_clock_spine.rst). Every
  crossing between tiles still meets setup and hold in sign-off and flat.
- Utilization of all levels is 59.9% against the 58% of the requirements.
  The floorplan targets 60%, because the tile's hold padding grew its cells
  3.3% and at 58% the die overran the locked 54,100 µm² (run S8, 55,297
  µm²); both cannot be met with the present tile, and the locked outline is
  kept.
- The release run is listed under Release 1.0.

Noticed and left alone: the placed cell count (273,800) lies 9.5% above the
planned 250,000, because the west-input padding added about 1,060 cells a
tile; SLICES stays at 28, which the throughput goal requires. The strip's
own `clk` registers spread 65.9 ps at SS after its trim in run S11 (sign-off
passes them). The post-route trim of the strip's tree takes 30 minutes, because
the delay chain set at placement added no buffer and the trim starts 26.7
ps early.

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
pin spread alone, so the run ended with that one step failed. The targets
table above comes from it.

Release 1.0 is the commit that holds this section. It changes no flow,
constraint, RTL or limits file against 3993d95, at which the release run's
checkout stood, so the figures above are those of the release commit.

What release 1.0 holds: the RTL frozen at beb7726 with one change recorded
in the specification (four copies of the ACOUT select, 2f1347b), both
levels' flows, constraints and checks, the specification, interface
specification, design review and integration notes, and the records of
every run. What stays open: the tile clock pin spread (signoff/pending) and
the utilization above 58% (Status, Open). With signoff/pending not empty,
`signoff run --release` is not run.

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
