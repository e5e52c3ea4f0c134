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

Release 1.4 (commit 0b835c9) corrects two faults of the strip by a
functional ECO of both released segments, as levels `segment_eco` and
`segment_s24_eco` (Segment Specification, section 16): the `clk` side's
reset now follows the AXI4-Lite slave's last handshake, and the A boundary
bank follows the enable that slice 0's AREG selects. The RTL, bench and
model changes are patches in eco/, and flow/eco/ applies them to the
released routed databases, which `make` still rebuilds as released.

<img src="doc/images/segment.png" height="420" align="right">

The routed segment (release 1.2.1's database, which every later release
run wrote again) is shown at the right: fourteen tiles above the strip,
with the clock spine and the port buffers in the east column. The ECO's
cells in the strip are shown in doc/images/segment_eco_strip.png.

## Targets

Figures are at SS (0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty
unless marked. Power and IR drop are measured over the workload window at
TT. Every figure comes from the release 1.4 run (commit 0b835c9,
runs/release_run_1_4.rst), one `make signoff` of all six levels from an
empty build folder: runs T36 (`tile`), E10 (`segment_eco`), T37
(`tile_s24`) and E11 (`segment_s24_eco`). The segment figures are the ECO
levels', which the hand-off holds.

| Target | Required | 28 slices (`tile` T36, `segment_eco` E10) | 24 slices (`tile_s24` T37, `segment_s24_eco` E11) |
|---|---|---|---|
| Core clock | 850 MHz (1,176 ps) | tile +5.1 ps; segment +79.6 ps (on the tile's views); flat +13.0 ps | tile +5.0 ps; segment +32.4 ps; flat +9.5 ps |
| Bypass clock of the tile | 4.2 ns at most | rated 4,200 ps, +130.6 ps (tile sign-off) | rated 4,200 ps, +147.6 ps |
| Flat timing, every mode | setup and hold met at SS and FF | `func` +13.0 / +20.7 ps at SS (setup / hold), +235.7 / +6.2 ps at FF; `shift` +2,486.9 / +20.7 ps at SS, +2,962.7 / +6.2 ps at FF; `bypass` (chain rule, 4,200 ps) +843.0 / +20.7 ps at SS, +2,078.3 / +6.2 ps at FF | `func` +9.5 / +14.7 ps at SS, +232.0 / +4.6 ps at FF; `shift` +3,075.7 / +14.7 ps at SS, +3,323.0 / +4.6 ps at FF; `bypass` +881.1 / +14.7 ps at SS, +2,091.8 / +4.6 ps at FF |
| Hold (SS and FF) | 0 ps or more | tile +6.2 ps (FF); segment +9.7 ps (FF) | tile +8.3 ps (FF); segment +4.6 ps (FF) |
| Tile clock pins | within 10 ps | 6.0 ps at SS, 5.8 ps at FF (`make segment-check-clocks`) | 5.7 ps at SS, 5.9 ps at FF |
| Strip against the tiles' registers | within 5 ps | +0.9 ps at SS, +1.1 ps at FF | +0.1 ps at SS, -0.3 ps at FF |
| Strip's own `clk` registers | within 30 ps | 23.8 ps at SS, 17.8 ps at FF | 12.2 ps at SS, 12.1 ps at FF |
| Insertion to the tile pins at FF | 250 ps at most | 246.6 ps | 243.4 ps |
| Trunk halves, capacitance a µm | within 5% | 0.0974 and 0.0969 fF/µm | 0.0553 and 0.0555 fF/µm |
| Throughput | SLICES MAC a cycle | 28 checked MAC a cycle (segment bench) | 24 checked MAC a cycle |
| Scan shift | every chain | 9 chains, 15,523 flops (`make scan-shift`) | 9 chains, 13,353 flops |
| Four-state reset | no control output unknown | passes (`make reset-x`) | passes |
| Die area | 28 slices: 55,700 µm² at most; 24 slices: 46,500 µm² at most | 53,298 µm² (82.836 x 643.41 µm) | 45,512 µm² (76.032 x 598.59 µm) |
| Placed cells | about 250,000 | 258,742 (14 x 17,892 + 8,254), fillers and taps left out | 222,332 (12 x 17,903 + 7,496) |
| Utilization (all levels) | 58% +- 0.5 | 57.6% (`make segment-check-final`) | 58.0% |
| Column aspect | about 8 | 7.86 | 7.97 |
| SLVT share | 35% at most | tile 0.4%, segment 0.1%, all levels 0.4% (`make vt-share`) | tile 0.4%, segment 0.3%, all levels 0.4% |
| Cascade pins at equal x, register slots | every pair, every slot bit | 556 registers in their slots (`make tile-check-final`) | 556 registers in their slots |
| Hold delay cells | none on a `bypass` chain, gate enable or input pin's net | 851 delay cells, none (`make tile-check-delay-cells`) | 948 delay cells, none |
| RTL against release 1.1.1 | every register and output equal | tile and slice RTL proved (`make rtl-equiv`) | the same tile RTL |
| Power, tile (TT, `func`, workload window) | 28 slices: 5.67 mW at most; 24: reported | 5.516 mW | 5.459 mW (window of twelve parts) |
| Power, segment (TT, `func`, workload window) | 28 slices: 82.2 mW at most; 24: reported | 80.12 mW (77.22 mW in 14 tiles, 2.90 mW own cells) | 67.75 mW (65.51 mW in 12 tiles, 2.25 mW own cells) |
| Static IR drop (at the window's power) | 1.5% a level | tile 0.20%; segment 0.54% | tile 0.19%; segment 0.82% |
| DRC, routing, LVS | no class beyond a stock block's | pass at every level (sign-off drc, routing, lvs) | pass at every level |
| ECO against its targets (section 16.4) | the targets | added 62, removed 16, resized 0, moved 0, rerouted 114 (sign-off `frozen`, `goals`) | added 63, removed 17, resized 0, moved 0, rerouted 116 |
| Mutants caught | 85% and 70% | tile 100% and 100%; segment 100% and 95% (the AXI idle term, proved equivalent by `make axi-idle-proof`) | the same |
| Coverage | 90% of lines and branches | tile 100% and 100%; segment 99.7% and 99.5% | the same |
| Repeatability | equal databases at the pinned thread count | every stage equal to runs/checksums/: the released levels to release 1.3's, the ECO level to run E6's (12 stages, also matched by E8) (8 threads) | the same, against release 1.3 and run E7 (4 threads) |
| Hand-off | views read back | `make ECO=1 handoff`, `handoff-check` pass, 5,949 segment pins | the same, 5,145 segment pins |
| Sign-off | SIGNOFF PASS at every level | tile PASS, 28 checks; segment PASS, 30; segment_eco PASS, 31; `--release` PASS at all three (28, 30, 31); `--record` left runs/signoff.csv unchanged | tile_s24 PASS, 27 checks; segment_s24 PASS, 30; segment_s24_eco PASS, 31; `--release` PASS at all three (27, 30, 31) |

## Status

Release 1.4 (commit 0b835c9) is signed off at all six levels by its
release run (runs/release_run_1_4.rst), with every project check passing
on its bad inputs, every stage equal to the committed checksums, and
`signoff run --release` passing at every level. Later commits change only
documents, run records and the reference model's logic operation with X = M (Interface
Specification, section 2.4); no build stage reads the model, and no
sign-off run lists it among its inputs.

Closed:
- Releases 1.0 to 1.4 (doc/release_notes.rst).

Open:
- The `cfg_clk` root delay chain is trimmed by threshold swaps (Integration Notes, section 10); the latest tile clock pin at FF lies 3.4 ps (28 slices) and 6.6 ps (24) inside its 250 ps bound.
- `segment_s24_eco`'s setup at SS is +32.4 ps (released +73.4 ps), on the path from `rst_n` to READY through the ECO's hold cells.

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
