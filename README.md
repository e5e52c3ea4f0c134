# antpitta-dsp

antpitta-dsp is one DSP column segment of an FPGA fabric, hardened in ASAP7
at 850 MHz. The segment holds 28 slices (parameter `SLICES`, 24 to 32) as
fourteen identical two-slice tiles stacked above a control strip. Each slice
has a 27-bit pre-adder, a signed 27 x 18 radix-4 Booth multiplier, a 48-bit
ALU that splits into two or four lanes, a pattern detector and A, B and P
cascades, and completes one multiply-accumulate a cycle. The strip holds the
AXI4-Lite slave for the slices' attributes, the debug capture chain and the
registers that take the cascades in at the segment boundary.

A 24-slice derivative, with levels `tile_s24` and `segment_s24`, stacks
twelve tiles above the same strip. It is built from the same RTL, with the
define `DSP_SLICES=24` in its design description (designs/segment_s24.json),
and `tile_s24` is the same `dsp_tile` outlined for a column of twelve.

Release 1.4, in progress, corrects two faults of the strip by a functional
ECO of both released segments, as levels `segment_eco` and
`segment_s24_eco` (Segment Specification, section 16): the `clk` side's
reset now follows the AXI4-Lite slave's last handshake, and the A boundary
bank follows the enable that slice 0's AREG selects. The RTL, bench and
model changes are patches in eco/, and flow/eco/ applies the change to the
released routed databases, which `make` still rebuilds as released.

<img src="doc/images/segment.png" height="420" align="right">

The routed segment of release 1.2.1 (the database of runs S25 to S27, and
of release 1.3's run S33) is shown at the right: fourteen tiles above the
strip, with the clock spine and the port buffers in the east column.

## Targets

Figures are at SS (0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty
unless marked. Power and IR drop are measured over the workload window at
TT. The 28-slice figures come from the release 1.2.1 run (commit 0715bb0,
runs T29 and S26, runs/release_run_1_2_1.rst), one `make signoff` from an
empty build folder; release 1.3's run (runs T34 and S33) wrote the same
databases at every stage and gave the same figures. The 24-slice figures
come from the release 1.3 run (commit 190590d, runs T35 and S34,
runs/release_run_1_3.rst), one `make signoff` of all four levels from an
empty build folder, which wrote the same databases at every stage as the
derivative's first builds (runs T32 and S31).

| Target | Required | 28 slices (`tile`, `segment`) | Run | 24 slices (`tile_s24`, `segment_s24`) | Run |
|---|---|---|---|---|---|
| Core clock | 850 MHz (1,176 ps) | tile +5.1 ps; segment +79.6 ps (on the tile's views); flat +13.0 ps | T29, S26 | tile_s24 +5.0 ps; segment_s24 +73.4 ps; flat +9.5 ps | T35, S34 |
| Bypass clock of the tile | 4.2 ns at most | rated 4,200 ps, +130.6 ps (tile sign-off) | T29 | rated 4,200 ps, +147.6 ps (tile_s24 sign-off) | T35 |
| Flat timing, every mode | setup and hold met at SS and FF | `func` +13.0 / +20.0 ps at SS (setup / hold), +234.0 / +6.2 ps at FF; `shift` +2,489.8 / +20.0 ps at SS, +2,964.4 / +6.2 ps at FF; `bypass` (chain rule, 4,200 ps) +845.9 / +20.0 ps at SS, +2,078.3 / +6.2 ps at FF | S26 | `func` +9.5 / +16.1 ps at SS, +232.8 / +5.2 ps at FF; `shift` +3,074.8 / +16.1 ps at SS, +3,323.8 / +5.2 ps at FF; `bypass` +880.2 / +16.1 ps at SS, +2,091.8 / +5.2 ps at FF | S34 |
| Hold (SS and FF) | 0 ps or more | tile +6.2 ps (FF); segment +9.7 ps (FF) | T29, S26 | tile_s24 +8.3 ps (FF); segment_s24 +5.2 ps (FF) | T35, S34 |
| Tile clock pins | within 10 ps | 6.0 ps at SS, 5.8 ps at FF (`make segment-check-clocks`) | S26 | 5.7 ps at SS, 5.9 ps at FF | S34 |
| Strip against the tiles' registers | within 5 ps | -0.5 ps at SS, +0.4 ps at FF | S26 | -0.3 ps at SS, -0.6 ps at FF | S34 |
| Strip's own `clk` registers | within 30 ps | 21.9 ps at SS, 16.8 ps at FF | S26 | 11.3 ps at SS, 9.7 ps at FF | S34 |
| Insertion to the tile pins at FF | 250 ps at most | 246.6 ps | S26 | 243.3 ps | S34 |
| Trunk halves, capacitance a µm | within 5% | 0.0974 and 0.0969 fF/µm | S26 | 0.0553 and 0.0555 fF/µm | S34 |
| Throughput | 28 slices: 28 MAC a cycle; 24 slices: 24 MAC a cycle | 28 checked MAC a cycle (segment bench) | S26 | 24 checked MAC a cycle (segment bench) | S34 |
| Scan shift | every chain | segment 9 chains, 15,518 flops (`make scan-shift`) | S26 | segment_s24 9 chains, 13,348 flops | S34 |
| Four-state reset | no control output unknown | passes (`make reset-x`) | S26 | passes (`make reset-x VARIANT=s24`) | S34 |
| Die area | 28 slices: 55,700 µm² at most; 24 slices: 46,500 µm² at most | 53,298 µm² (82.836 x 643.41 µm) | S26 | 45,512 µm² (76.032 x 598.59 µm) | S34 |
| Placed cells | about 250,000 | 258,696 (14 x 17,892 + 8,208), fillers and taps left out | T29, S26 | 222,286 (12 x 17,903 + 7,450) | T35, S34 |
| Utilization (all levels) | 58% +- 0.5 | 57.6% (`make segment-check-final`) | S26 | 58.0% | S34 |
| Column aspect | about 8 | 7.86 | S26 | 7.97 | S34 |
| SLVT share | 35% at most | tile 0.4%, segment 0.1%, all levels 0.4% (`make vt-share`) | T29, S26 | tile_s24 0.4%, segment_s24 0.3%, all levels 0.4% | T35, S34 |
| Cascade pins at equal x, register slots | every pair, every slot bit | 556 registers in their slots (`make tile-check-final`) | T29 | 556 registers in their slots | T35 |
| Hold delay cells | none on a `bypass` chain, gate enable or input pin's net | 851 delay cells, none (`make tile-check-delay-cells`) | T29 | 948 delay cells, none | T35 |
| RTL against release 1.1.1 | every register and output equal | proved (`make rtl-equiv`) | | the same tile RTL, the same proof |  |
| Power, tile (TT, `func`, workload window) | 28 slices: 5.67 mW at most; 24 slices: reported, no goal | 5.516 mW | T29 | 5.459 mW (window of twelve parts) | T35 |
| Power, segment (TT, `func`, workload window) | 28 slices: 82.2 mW at most; 24 slices: reported, no goal | 80.11 mW (77.22 mW in 14 tiles, 2.89 mW own cells) | S26 | 67.74 mW (65.51 mW in 12 tiles, 2.24 mW own cells) | S34 |
| Static IR drop (at the window's power) | 1.5% a level | tile 0.20%; segment 0.54% | T29, S26 | tile_s24 0.19%; segment_s24 0.76% | T35, S34 |
| DRC, routing, LVS | no class beyond a stock block's | tile and segment pass (sign-off drc, routing, lvs) | T29, S26 | tile_s24 and segment_s24 pass | T35, S34 |
| Mutants caught | 85% and 70% | tile 100% and 100%; segment 100% and 95% (the AXI idle term, proved equivalent by `make axi-idle-proof`) | T29, S26 | tile_s24 100% and 100%; segment_s24 100% and 95% (the same survivor) | T35, S34 |
| Coverage | 90% of lines and branches | tile 100% and 100%; segment 99.7% and 99.5% | T29, S26 | tile_s24 100% and 100%; segment_s24 99.7% and 99.5% | T35, S34 |
| Repeatability | equal databases at the pinned thread count | every stage of T31 and S28, and of T34 and S33 (release 1.3), equal to release 1.2.1's (8 threads) | T29, T31, T34, S26, S28, S33 | every stage of T35 and S34 (release 1.3) equal to T32 and S31, as T33 and S32 were (4 threads) | T32, T33, T35, S31, S32, S34 |
| Sign-off | SIGNOFF PASS at every level | release 1.2.1: tile PASS, 27 checks; segment PASS, 29 checks; `--release` PASS at both (28 and 30 checks); release 1.3 run: PASS, 28 and 30 checks, `--release` 28 and 30 | T29, S26, T34, S33 | tile_s24 PASS, 27 checks; segment_s24 PASS, 30 checks; `--release` PASS at both (27 and 30 checks) | T35, S34 |

## Status

Release 1.3 (commit 190590d) is signed off at all four levels by its
release run (runs/release_run_1_3.rst).

Release 1.4 is open. Its functional ECO is signed off in development runs
(runs/functional_eco.rst, flow of commit 3fb540b): `segment_eco` SIGNOFF
PASS, 30 checks (run E6), and `segment_s24_eco` SIGNOFF PASS, 30 checks (run E7), each
with every project check passing on its bad inputs and its row in
runs/signoff.csv. A second build of all six levels from an empty folder in
a fresh clone matched release 1.3's checksums and the ECO levels' own at
every stage. The release run of all six levels is next.

Closed:
- Releases 1.0 to 1.3 (doc/release_notes.rst).
- The ECO levels, their patches, benches, scripts, checksums and CI.

Open:
- The release 1.4 run, and the README's targets from the ECO levels.
- The `cfg_clk` root delay chain is trimmed by threshold swaps (Integration Notes, section 10); the latest tile clock pin at FF lies 3.4 ps (28 slices) and 6.7 ps (24) inside its 250 ps bound.

## Use

Tools: `signoff`, Yosys with read_slang, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, GNU make, Python 3 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The machine's `signoff`
command is the project's sign-off, and a level is signed off only when it
gives SIGNOFF PASS.

Test command (what CI runs):

    make -j 4 --output-sync=target ci

It runs the model's tests (released and patched), `make rtl-equiv` with
its bad inputs, the lock, design, bench, mutant and coverage checks of all
six levels, both tiles through placement with their setup, floorplan and
early checks, and each segment's early check, the ECO levels' on their
patched synthesis, in about 19 minutes on 15 cores.

`make signoff` rebuilds all six levels from a clean checkout to GDS and
views, signs each off, builds the hand-off views and runs every project
check with its bad inputs. `make TARGET VARIANT=s24` builds and checks the
derivative into build/tile_s24 and build/segment_s24, and `ECO=1` takes the
segment level's ECO instead (build/segment_eco; `make ECO=1 handoff` hands
off the ECO segment with the released tile).

The main make targets are listed below.

| Make target | What it does |
|---|---|
| `tile`, `segment` | Either level to GDS (`tile` adds its views) |
| `segment-views`, `handoff`, `handoff-check` | The segment's views, the hand-off folder, and its read-back |
| `tile-signoff`, `segment-signoff` | The sign-off run of a level |
| `tile-check-final`, `segment-check-final` | The routed level against its floorplan targets |
| `tile-check-clocks`, `segment-check-clocks`, `segment-check-spine` | Clock insertion, skew and bounds, and the spine's M7 wires |
| `segment-compare-runs REPEAT_DIR=DIR` | The segment's stage databases against a second build |
| `scan-shift`, `reset-x` | Scan shift through every chain, and the four-state reset check |
| `flat-timing` | Flat timing through the tiles, every mode at SS and FF |
| `vt-share` | The SLVT share of each level and of the whole |
| `axi-idle-proof`, `rtl-equiv` | The AXI idle-term proof, and the RTL against release 1.1.1's |
| `tile-check-delay-cells` | Hold delay cells of the routed tile |
| `tile-power-estimate`, `tile-mode-timing` | Power and slack of a tile stage |
| `stage-checksums`, `compare-checksums` | Stage checksums, and a build against runs/checksums/ |

Each project check has a target `NAME-cases` that runs it on its bad inputs
under tests/cases/ and passes only if every one fails as expected.

The release history is in doc/release_notes.rst. The specification
(doc/specification.rst, with the routed tile's picture), the interface
specification (doc/interface.rst), the integration notes
(doc/integration.rst), the design review (doc/design_review.rst) and the
table of runs (runs/README.rst) give the rest.
