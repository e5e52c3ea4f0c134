# antpitta-dsp

antpitta-dsp is one DSP column segment of an FPGA fabric, hardened in ASAP7
at 850 MHz. The segment holds 28 slices (parameter `SLICES`, 24 to 32) as
fourteen identical two-slice tiles stacked above a control strip. Each slice
has a 27-bit pre-adder, a signed 27 x 18 radix-4 Booth multiplier, a 48-bit
ALU that splits into two or four lanes, a pattern detector and A, B and P
cascades, and completes one multiply-accumulate a cycle. The strip holds the
AXI4-Lite slave for the slices' attributes, the debug capture chain and the
registers that take the cascades in at the segment boundary.

The routed tile (left; slice 0 blue, slice 1 green, bit-ordered slot
registers red, attributes orange, clock cells black) and the routed segment
(right; fourteen tiles above the strip, the clock spine in the east column)
are shown below, fillers and taps left out.

<img src="doc/images/tile.png" width="420"> <img src="doc/images/segment.png" height="420">

Both levels give SIGNOFF PASS from `signoff run`: the tile in run T8 and
the segment in run S6, on the tile's views. The design is **not yet signed
off** as a whole, because two of the project's own checks fail on the
routed segment: flat timing through the tiles and the segment clock check.
Both come from the clock spine's south half, which the router put on M5,
so the tile clock pins spread 62.8 ps at SS. They are listed in
signoff/pending and under Open below.

## Targets

Figures are at SS (0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty
unless marked, from the runs named in the last column (runs/README.rst).
Segment figures are from `signoff run signoff/segment.toml` unless a
project script is named.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1,176 ps) | tile: +1.2 ps worst setup; segment: +30.3 ps; flat through the tiles: -26.4 ps (2 endpoints, `make flat-timing`) | T8, S6 |
| Configuration clock | 425 MHz, related | met within the segment's +30.3 ps; `cfg_clk` registers at 588 ps mean arrival against `clk`'s 556 ps at SS | S6 |
| Hold (SS and FF) | 0 ps or more | tile: +8.3 ps (FF); segment: +4.6 ps (SS) after the hold ECO; flat: -22.7 ps at FF (west inputs into tiles 4 to 7) | T8, S6 |
| Port register skew | 5% of the period (58.8 ps) | tile: 12.2 ps; segment: 11.9 ps | T8, S6 |
| Clock skew across tiles | balanced to each tile's insertion delay | tile clock pins spread 62.8 ps at SS and 55.8 ps at FF (`make segment-check-clocks` fails) | S6 |
| Throughput | 24 MAC a cycle or more | 28.0 checked MAC a cycle (28 slices) | S6 |
| Placed cells | about 250,000 | 261,532 (14 x 17,862 + 11,464), fillers and taps left out | T8, S6 |
| Utilization (all levels) | 58% | 58.6% (`make segment-check-final`) | S6 |
| Column aspect | about 8 | 8.00 (81.162 x 649.62 µm core) | S6 |
| Channels between tiles | 10 µm at most | 1.206 µm widest | S6 |
| Cascade pins at equal x | every pair | tile: 234 pairs in line on the routed tile (`make tile-check-final`) | T8 |
| Register slots | every A1, A2, B, D, AD, M, P bit | 556 registers in their slots on the routed tile | T8 |
| SLVT share | 35% at most | tile 0.9%, segment 0.0%, all levels 0.8% (`make vt-share`) | T8, S6 |
| Routing layers | tile M1 to M6, segment to M7 | tile M2 to M6, segment M2 to M7, 0 router violations | T8, S6 |
| Static IR drop | 1.5% a level | tile 0.21%, segment 1.42% | T8, S6 |
| DRC and LVS | no class beyond a stock block's | 0 violations, LVS traced at both levels | T8, S6 |
| Mutants caught | 85% and 70% | tile 100% and 95%, segment 100% and 95% | T8, S6 |
| Coverage | 90% of lines and branches | tile 100% and 100%, segment 99.7% and 99.5% | T8, S6 |
| Scan shift | every chain | tile 8 chains of 134 and 135 flops, segment 9 chains, 15,406 flops in all (`make scan-shift`) | T8, S6 |
| Four-state reset | no control output unknown | segment RTL and synthesised tile pass (`make reset-x`) | S6 |
| Power, workload | none | tile 5.07 mW, segment 74.3 mW (sign-off power check) | T8, S6 |
| Sign-off | SIGNOFF PASS at every level | tile PASS, segment PASS; own checks: flat timing and segment clocks fail | T8, S6 |

## Status

Closed:
- Specification, interface specification and design review (doc/), with the
  measured latencies, size and bypass-rated clocks.
- Python reference model (model/) with 194 tests and the vector cases the
  segment bench replays (tests/cases/vectors/).
- RTL of every unit at full width (rtl/), SLICES = 28 chosen from the counted
  cells (specification, section Number of slices). The RTL is frozen at
  commit beb7726 (specification, section RTL freeze).
- Segment and tile benches (tb/): every run passes; mutants and coverage
  pass at both levels and run in CI.
- Constraints by mode for the tile (`func`, `shift`, `bypass`) and the segment
  (`func`, `shift`).
- The tile from synthesis to GDS and views, with a whole
  `signoff run signoff/tile.toml` giving SIGNOFF PASS (run T8).
- The segment from synthesis to GDS (floorplan, grid, placement, clock
  spine and strip trees, global and detailed route, hold ECO, fill) and its
  hand-off views (`make segment-views`).
- A whole `signoff run signoff/segment.toml` giving SIGNOFF PASS (run S6),
  with the tile's run as its level check.
- The project checks, each failing on its bad inputs under tests/cases/:
  scan shift through every chain of both final netlists, the four-state
  reset check, the slot, chain, pin and layer check of the routed tile, the
  segment's utilization, aspect, channel and port-buffer check, the SLVT
  share, and the clock checks of both levels.
- Coverage at both levels in CI, and the RTL freeze at beb7726.

Open:
- Flat timing through the tiles fails (run S6): setup -26.4 ps at SS on the
  P cascade from tile 7 into tile 8, hold -5.0 ps at SS and -22.7 ps at FF
  in `func` on west inputs into tiles 4 to 7, hold -5.6 ps at FF in `shift`.
  The segment clock check fails with tile registers up to 107 ps from the
  strip's mean arrival. The cause is the clock spine: the router takes M5
  for its south half against the M7 guides, so tiles 4 to 7 are clocked
  about 52 ps after tiles 8 to 13 at SS. Every global-route guide of the
  trunk lies on M7 (M5 is kept out of the east column there), and a trial
  detailed route with M5 blocked under the trunk's tracks still took the
  south half off M7 (onto M5 further west and M3). A trunk routed before
  the signal nets, or a skew ECO after routing, has not been tried.
- Flat in the bypass mode, setup fails by up to 15.2 ns at SS: with PREG = 0
  in every slice the P cascade runs combinationally through all fourteen
  tiles, which the bypass-rated clock of one tile does not cover. The
  specification must bound such chains or rate them.
- The bypass timing mode is not a sign-off mode. The routed tile misses the
  4,040 ps in its constraints by 27.7 ps (a trial timing run at 4,080 ps
  passed setup and hold).
- Two mutant survivors have no exposing test: a bus-stage clock-gate enable
  stuck at 1 (tile) and the AXI slave's redundant `!req_q` idle term
  (segment).
- The tile's setup margin is 1.2 ps, limited by the ACOUT select attribute
  fanning out to 30 multiplexer bits into `north_a`.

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
runs `signoff run` on the tile and then on the segment, and runs every
project check with its bad inputs. It takes several hours and has not yet
been run end to end from a clean checkout: its steps were run one by one
for runs T8 and S6. The main targets are listed below.

| Target | What it does |
|---|---|
| `make tile`, `make segment` | Either level to GDS (`tile` adds its views) |
| `make segment-views` | The segment's LEF, Liberty at SS and FF, netlist, SPEF, SDC and pin order under build/segment/views |
| `make tile-signoff`, `make segment-signoff` | The whole sign-off run of a level |
| `make tile-check-final`, `make segment-check-final` | Register slots, chains, pins and layers of the routed tile; utilization, aspect, channels and port buffers of the routed segment |
| `make tile-check-clocks`, `make segment-check-clocks` | Insertion delay and skew at SS and FF |
| `make scan-shift` | A shift through every chain of both final netlists in Icarus |
| `make reset-x` | The four-state reset check |
| `make flat-timing` | Flat timing of the segment through its tiles, every mode at SS and FF |
| `make vt-share` | The SLVT share of each level and of the whole |
| `make pictures` | The layout pictures above |

Each project check has a target `NAME-cases` that runs it on its bad inputs
under tests/cases/ and passes only if every one fails as expected.

Figures in this file come from the runs named in the table: the tile's
from run T8 at commit 49f4820, the segment's from run S6 at commit d9a5b68.
