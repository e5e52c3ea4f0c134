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

The routed segment of release 1.2.1 (the database of runs S25 to S27) is
shown at the right: fourteen tiles above the strip, with the clock spine
and the port buffers in the east column.
The routed tile is pictured in the specification (doc/specification.rst).

Release 1.2 (commit 7e0019b) lowers the power of the sustained workload
by about 12% at both levels with the same locked testbench. The tile's hold
padding is now made of delay cells on the register branches instead of
buffer chains on the west input pins, its clock tree runs on `BUFx4f`, the
CTRL bank is clocked only when its content would change, and the strip's
`clk` tree uses smaller buffers. In its release run (runs T27 and S23) the
tile draws 5.516 mW against its goal of 5.67 mW and the segment 80.14 mW
against 82.2 mW (release 1.1.1: 6.296 and 91.26 mW). Both
levels give SIGNOFF PASS, and `signoff run --release` passes at both.
Release 1.2 missed one target, the segment's utilization over all levels
(57.1% against 58% +- 0.5). Release 1.2.1 (commit 0715bb0) meets it with
57.6% and every other target held, and its release run (runs T29 and S26)
gives SIGNOFF PASS at both levels with every project check passing.

## Targets

Figures are at SS (0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty
unless marked, from the release 1.2.1 run (runs T29 and S26, commit
0715bb0, runs/release_run_1_2_1.rst), one `make signoff` from an empty
build folder. It wrote the same databases at every stage as runs T25 and
S25 (runs/power_recovery.rst, runs/segment_utilization.rst). Power and IR
drop are measured over the workload window at TT. Release 1.1.1's figures
(runs T16 and S18) are given in brackets where they changed.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1,176 ps) | tile +5.1 ps worst setup (sign-off); segment +79.6 ps (sign-off, on the tile's views); flat through the tiles +13.0 ps (`make flat-timing`) | T29, S26 |
| Bypass clock of the tile | 4.2 ns at most | rated 4,200 ps, +130.6 ps (tile sign-off) [+57.9 ps] | T29 |
| Flat timing, every mode | setup and hold met at SS and FF | `func` +13.0 / +20.0 ps at SS (setup / hold), +234.0 / +6.2 ps at FF; `shift` +2,489.8 / +20.0 ps at SS, +2,964.4 / +6.2 ps at FF; `bypass` (chain rule, 4,200 ps) +845.9 / +20.0 ps at SS, +2,078.3 / +6.2 ps at FF | S26 |
| Hold (SS and FF) | 0 ps or more | tile +6.2 ps (FF) [+9.2]; segment +9.7 ps (FF) [+5.6] | T29, S26 |
| Tile clock pins | within 10 ps | 6.0 ps at SS, 5.8 ps at FF (`make segment-check-clocks`) | S26 |
| Strip against the tiles' registers | within 5 ps | -0.5 ps at SS, +0.4 ps at FF | S26 |
| Strip's own `clk` registers | within 30 ps | 21.9 ps at SS, 16.8 ps at FF | S26 |
| Insertion to the tile pins at FF | 250 ps at most | 246.6 ps | S26 |
| Trunk halves, capacitance a µm | within 5% | 0.0974 and 0.0969 fF/µm | S26 |
| Throughput | 28 MAC a cycle | 28 checked MAC a cycle (28 slices, segment bench) | S26 |
| Scan shift | every chain | segment 9 chains, 15,518 flops (`make scan-shift`) | S26 |
| Four-state reset | no control output unknown | passes (`make reset-x`) | S26 |
| Die area | 55,700 µm² at most | 53,298 µm² (82.836 x 643.41 µm) [55,262] | S26 |
| Placed cells | about 250,000 | 258,696 (14 x 17,892 + 8,208), fillers and taps left out [273,082] | T29, S26 |
| Utilization (all levels) | 58% +- 0.5 | 57.6% (`make segment-check-final`) [58.1%; release 1.2: 57.1%] | S26 |
| Column aspect | about 8 | 7.86 [7.72] | S26 |
| SLVT share | 35% at most | tile 0.4%, segment 0.1%, all levels 0.4% (`make vt-share`) | T29, S26 |
| Cascade pins at equal x, register slots | every pair, every slot bit | 556 registers in their slots (`make tile-check-final`) | T29 |
| Hold delay cells | none on a `bypass` chain, gate enable or input pin's net | 851 delay cells, none (`make tile-check-delay-cells`) | T29 |
| RTL against release 1.1.1 | every register and output equal | proved (`make rtl-equiv`) | |
| Power, tile (TT, `func`, workload window) | 5.67 mW at most | 5.516 mW [6.296] | T29 |
| Power, segment (TT, `func`, workload window) | 82.2 mW at most | 80.11 mW, of it 77.22 mW in 14 tiles at 5.516 mW and 2.89 mW in its own cells [91.26] | S26 |
| Static IR drop (at the window's power) | 1.5% a level | tile 0.20% [0.24%]; segment 0.54% [1.37%; release 1.2: 1.48%] | T29, S26 |
| DRC, routing, LVS | no class beyond a stock block's | tile and segment pass (sign-off drc, routing, lvs) | T29, S26 |
| Mutants caught | 85% and 70% | tile 100% and 100%; segment 100% and 95% (the one survivor, the AXI idle term, proved equivalent by `make axi-idle-proof`) | T29, S26 |
| Coverage | 90% of lines and branches | tile 100% and 100%; segment 99.7% and 99.5% | T29, S26 |
| Sign-off | SIGNOFF PASS at every level | tile PASS, 27 checks; segment PASS, 29 checks (`make signoff` of the release run, lock not applicable there); `signoff run --release` PASS at both levels, 28 and 30 checks, lock included | T29, S26 |

## Status

Closed:
- Specification, interface specification, design review and integration
  notes (doc/), the reference model (model/), the RTL (rtl/), and the
  benches (tb/) with mutants and coverage at both levels in CI.
- The tile with the bypass mode as a sign-off mode (4,200 ps), padded west
  inputs, four copies of the ACOUT select and a threshold-swap ECO on the
  routed database: SIGNOFF PASS in runs T10 to T13, which repeat to the
  digit.
- The segment at 58% utilization in release 1.1.1: the east column takes
  the added area first (5.292 µm, aspect 7.72), the strip keeps 12.15 µm,
  and the floorplan check holds 58% within 0.5 points (a case at 59.9%
  fails it). Release 1.2's smaller tiles left it at 57.1%; release 1.2.1
  gives 57.6% (below).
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

- Flat timing through the tiles in every mode at SS and FF: the first
  release 1.1 run (commit 92582c3, run S14) missed `func` setup at SS by
  3.6 ps at `north_a[2]`, which the tile's views passed by 0.04 ps; the
  segment's ECO now gives the port buffer of each output with less than
  12 ps of setup slack on the views a faster threshold (three `north_a`
  buffers).
- Power on the sustained workload: both testbenches' workload runs print
  the window (`workload_start_ns`, `workload_end_ns`) over 1,200 counted
  cycles, a 256-cycle reconfiguration and a 400-cycle lane add, read no
  plusarg but the clock period, and take the tap coefficients from one
  hash in the shared scoreboard package. The tile testbench's workload run
  plays the segment's average tile in fourteen parts. Sign-off power and IR
  drop come from that window at both levels.
- Power breakdown of both levels by unit, cell role and register bank
  (`make power-breakdown`, five bad inputs), with the recovery candidates
  estimated from it (runs/power_breakdown.rst).
- Stage checksums of both levels (`make stage-checksums`,
  `make compare-checksums`), recorded from the release 1.1.1 run under
  runs/checksums/ for the next comparison.
- Record and release of 1.1.1: a second from-empty `make signoff` of the
  same design on a replaced machine (runs T17 and S19) matched every stage
  checksum; `signoff run --record` renewed runs/signoff.csv from it and
  `signoff run --release` gave SIGNOFF PASS at both levels.
- Power recovery for release 1.2 (runs/power_recovery.rst): estimates of
  every candidate before the first run, judging runs at global route in
  every mode (runs T17 to T24, `make tile-power-estimate` and `make
  tile-mode-timing`), then one full build (runs T25 and S20): tile 5.516 mW
  against 5.67 mW, segment 80.14 mW against 82.2 mW, both signed off by
  `signoff run --record`, which renewed runs/signoff.csv. The testbench and
  the vectors are now locked, which closes the design review's row R5-3,
  and rows D-1 to D-5 cover the recovery plan's faults.
- `make rtl-equiv`: the RTL's power changes proved equal to release 1.1.1's
  at every register and output, failing on the rejected D bank hold; in CI.
- `make tile-check-delay-cells`: no hold delay cell on a `bypass` chain, a
  clock gate enable or an input pin's own net, with two bad inputs.
- Release 1.2's run (runs T27 and S23): one `make signoff` from an empty
  build folder in a fresh clone of commit 7e0019b, a second from-empty
  build (runs T28 and S24) that matched its stage checksums at every stage
  of both levels, and `signoff run --record` and `--release` on it
  (runs/release_run_1_2.rst).

- The segment's utilization over all levels, 57.1% in release 1.2, is
  57.6% in release 1.2.1 (commit 0715bb0, runs S25 and S26,
  runs/segment_utilization.rst, attempt 4): the north port buffers stand in the rows above the top
  tile's pin lane, whose rails keep their via stacks (the segment's IR drop
  fell from 1.48% to 0.54%), the strip region is 22 rows high, and an ECO
  reroute stage (`flow/segment/6_reroute.tcl`) routes the strip's
  `north_rdata[7]` net again clear of the held clock feed's M5 stubs. Run
  S25's sign-off passed every layout, timing and power check, and
  `signoff run --record` renewed runs/signoff.csv from it; signoff/pending
  is empty.
- Release 1.2.1's run (runs T29 and S26): one `make signoff` from an empty
  build folder in a fresh clone of commit 0715bb0, a second from-empty
  build (runs T30 and S27) that matched its stage checksums at every stage
  of both levels, and `signoff run --record` and `--release` on it
  (runs/release_run_1_2_1.rst).

Open: nothing. signoff/pending is empty.

Noticed and left alone: the placed cell count (258,696 in release 1.2.1,
273,082 in release 1.1.1) lies 3.5% above the planned 250,000; SLICES stays
at 28, which the throughput goal requires. The segment's static IR drop had
risen from 1.37% to 1.48% in release 1.2 at the row of north port buffers
above the top tile; that row is no longer used, and why its drop rose was
not traced. The segment clock check stops, failing, where the trunk's north
M7 run starts a fraction of a µm south of the middle of its root cell, as
in the scratch run S21, because it takes each half as the runs wholly on
one side of that middle; it was not changed. The ECO reroute's detailed
route works over the whole database (937 s for one net). The latest tile
clock pin at FF, 246.6 ps, lies 3.4 ps inside its bound. A session that
routed after special wiring was put on the spine's own nets aborted at exit
(heap corruption); the flow no longer does that. In release 1.2 the strip's own
registers spread 28.9 ps at SS against the 30 ps bound (21.9 ps in release
1.2.1), which is the spread of its clock tree as built; the `cfg_clk` tree's placement chain came 66 ps late
after routing and its root trim brought it to -0.3 ps. The segment's
timing view gives `clk` an insertion range whose minimum lies above its
maximum at FF (integration notes, section 4.1), as OpenROAD's timing-model
writer takes them. In release 1.1.1 the segment's worst IR node (1.37%) lay in the port-buffer
rows above the top tile, whose rails carry no tile current, so that drop
followed the segment's own cells (3.11 mW) and not the tiles'; a power run
that counted every tile at 0 mW gave the same figure.

## Release 1.2.1

Release 1.2.1 is commit 0715bb0. It closes release 1.2's one miss, the
segment's utilization over all levels, with release 1.2's tiles, RTL,
constraints and testbench unchanged; its tile's databases equal release
1.2's at every stage. The segment's floorplan and routing changed
(runs/segment_utilization.rst, attempt 4):

- The north port buffers stand in the rows above the top tile's pin lane.
  In release 1.2 all 104 of them shared the lane's first row, whose rails
  have no via stack to the M7 straps and were fed only from the core's
  edges; that row set the segment's static IR drop (1.48%, 1.60% with a
  lower die). Above the lane they drop at most 1.75 mV, and the segment's
  worst drop is 0.54%, inside a tile.
- The strip region's least height is 22 rows (5.94 µm, was 45), which
  gives 57.6% over all levels in a die of 82.836 x 643.41 µm (53,298 µm²).
- An ECO stage on the routed database (`flow/segment/6_reroute.tcl`,
  `SEGMENT_REROUTE_NETS`) routes the strip's `u_strip.north_rdata[7]` again
  with M5 kept clear around the held clock feed's M5 stubs, where it had
  broken M5's end-of-line and spacing rules (four routing and two DRC
  markers in sign-off, none in the router's report).

Against release 1.2 (runs T27 and S23) the segment's setup slack rose from
+20.0 to +79.6 ps, its FF hold from +7.8 to +9.7 ps, its power fell from
80.14 to 80.11 mW, and the strip's own `clk` skew from 28.7 to 21.9 ps at
SS; the latest tile clock pin at FF moved from 241.6 to 246.6 ps, 3.4 ps
inside its 250 ps bound.

The release run is one `make signoff` in a fresh clone of commit 0715bb0
into an empty build folder at 8 threads, with no stage copied in (runs T29
and S26, runs/release_run_1_2_1.rst). It ran 13,688 s, beside a second
from-empty build of the same commit for most of its build steps, and ended
with SIGNOFF PASS at both levels (tile 27 checks, segment 29; the lock
check had no copy of the lock beside that clone) and no failed step: every
project check passed, and all 50 bad-input cases failed as they should.
The tile wrote release 1.2's databases at every stage, the segment run
S25's, and the second build (runs T30 and S27) matched the release run's
stage checksums at every stage, 21 at the tile and 28 at the segment
(runs/checksums/, `make compare-checksums`). On the release run's build,
from a clone beside the lock, `signoff run --record` gave SIGNOFF PASS at
both levels and left runs/signoff.csv as run S25 had renewed it, and
`signoff run --release` gave SIGNOFF PASS on the tile (28 checks) and on
the segment (30 checks), lock included, with signoff/pending empty. The
hand-off views, the breakdown tables of doc/generated/, the pin table and
the segment's picture come from this run's databases. Commits after
0715bb0 change only documents, records and runs/checksums/.

Release 1.2 stays buildable from its own commit: `git checkout 7e0019b` in
a fresh clone and `make signoff` with an empty build folder (its run
fails only `make segment-check-final`, on its 57.1%).

## Release 1.2

Release 1.2 is commit 7e0019b. It recovers power on the locked workload:
its goals are at most 5.67 mW a tile and 82.2 mW for the segment, every
other target held. The changes, each with its saving measured on the
tile's sign-off (run T25 against run T16, runs/power_recovery.rst), are
listed below.

| Change | Kind | Tile | Segment |
|---|---|---|---|
| Hold delay cells (`HB1xp67` to `HB4xp67`) on the short register data and scan input branches, in place of buffer chains ahead of the west input buffers | flow | 0.28 mW | 3.9 mW |
| Tile clock tree on `BUFx4f` without dummy loads (was `BUFx12f`) | flow | 0.33 mW | 4.7 mW |
| CTRL bank clocked only when a clear or a load would change it | RTL | 0.05 mW | 0.7 mW |
| Logic unit operands gated by the logic mode | RTL | 0.001 mW | 0.01 mW |
| Strip `clk` tree on `BUFx4f` and `BUFx6f` | flow | | 0.09 mW, and 0.02 mW in the `cfg_clk` tree |

The tile fell from 6.296 to 5.516 mW (12.4%) and the segment from 91.26 to
80.14 mW (12.2%), its own cells from 3.11 to 2.91 mW. The `bypass` mode's
slack rose from +57.9 to +130.6 ps, because the hold buffers no longer sit
on the west pins ahead of every branch. Recovery sizing cost 244 ps of the
gate enable paths for 0.014 mW and was dropped. The logic unit's operand
gates (RTL) save 0.001 mW: a tile built without them (run T26) drew
5.517 mW against run T25's 5.516 mW, with as many cells within 0.2%, so they
stay. The pre-adder needed no change, since release 1.1.1 already gates
its D operand. Smaller segment port buffers were not built.

Every register's next state and every output of the tile and the slice
equal release 1.1.1's (`make rtl-equiv`, with the rejected D bank hold as
its failing case). The tile's outline, slots and pins are those of release
1.1. The segment's die shrank to 53,790 µm² (82.836 x 649.35 µm) with its
east column at 3.0 µm, the least that the clock spine's M7 tracks need.

What did not change: the testbench (locked since), the constraints, the
tile's outline, slots and pins, the segment's pin order and grid settings,
and every register's contents.

Missed: the segment's utilization over all levels is 57.1%, outside the
58% +- 0.5 that the floorplan check holds, because the tiles lost 100 µm²
of cells each while their outline stayed. Three attempts (the east column
at 2.5 µm, the strip region at 20 and at 22 rows) reached 57.3% at the
floorplan and 57.7% and 57.6% routed, and each broke another target: the
spine's M7 tracks, the static IR drop at the output port buffers above the
top tile (1.536% and 1.605% against 1.5%), the strip's clock skew (32.1 ps
against 30) or the routing (runs/segment_utilization.rst). The miss stands
in signoff/pending with that cause.

The release run is one `make signoff` in a fresh clone of commit 7e0019b
into an empty build folder at 8 threads, with no stage copied in (runs T27
and S23, runs/release_run_1_2.rst). It ran 13,314 s on a shared machine
and ended with SIGNOFF PASS at both levels (tile 28 checks, segment 30)
and one failed step, `make segment-check-final` on the utilization miss;
every other project check passed, and all 49 bad-input cases failed as
they should. Both levels wrote the same databases at every stage as runs
T25 and S20, and a second from-empty build of the same commit (runs T28
and S24) matched the release run's stage checksums at every stage, 21 at
the tile and 27 at the segment (listed in runs/release_run_1_2.rst;
runs/checksums/ now holds release 1.2.1's). On the release run's build,
`signoff run --record` gave SIGNOFF PASS at both levels and left
runs/signoff.csv unchanged, and
`signoff run --release` gave SIGNOFF PASS on the tile (28 checks) and on
the segment (30 checks), with the utilization row in signoff/pending. The
hand-off views, the breakdown tables of doc/generated/ and the pin table
came from this run; release 1.2.1's replace them. The commits between
7e0019b and 0715bb0 change only documents, records, runs/checksums/ and
signoff/pending.

Release 1.1.1 stays buildable from its own commit: `git checkout 1f00f8b`
in a fresh clone and `make signoff` with an empty build folder. Its flow,
RTL and constraints are unchanged there; only its sign-off's lock check
compares with today's lock, which has since gained the power goals and the
testbench.

## Release 1.1.1

Release 1.1.1 is commit 1f00f8b, and its run is one `make signoff` in a
fresh clone of that commit into an empty build folder at 8 threads, with no
stage copied in from an earlier build (runs T16 and S18,
runs/release_run_1_1_1.rst). Both levels wrote the same databases as runs
T13 and S16 at every stage, from synthesis to the final DEF, SPEF and
views, and every sign-off figure but power and IR drop equals theirs. The
stage checksums are recorded in runs/checksums/ (`make compare-checksums`).

What changed: both testbenches' workload runs print the window
`workload_start_ns` to `workload_end_ns` (1,200 counted cycles, 256 cycles
of reconfiguration, 400 cycles of lane add) and read no plusarg but the
clock period; the tile testbench gains the workload run of the average
tile; the limits lock the power settings (`func`, TT, the workload run and
its window); runs/signoff.csv holds the window's figures; and `make
signoff` adds the power breakdown. Sign-off power is 6.296 mW a tile and
91.26 mW for the segment over the window (release 1.1: 5.37 and 78.1 mW
from the tile's `datapath` run), and the static IR drop 0.24% and 1.37%
(release 1.1: 0.24% and 1.21%), so the grid did not change. What did not
change: the RTL, the constraints, the flow and the tile and segment
databases.

The build folders of runs T16 and S18 were lost with the machine before
`signoff run --record` and `--release` had been run on them, so the same
design was built once more from empty on the replaced machine: one `make
signoff` in a fresh clone of commit c02abfe, which differs from 1f00f8b only
in documents and records (runs T17 and S19). It wrote the databases of
runs/checksums/ at every stage of both levels (`make compare-checksums`),
gave SIGNOFF PASS at both levels with the figures above, and passed every
project check. On its builds, `signoff run --record` gave SIGNOFF PASS at
both levels and renewed runs/signoff.csv (its tile rows came out unchanged;
the segment's setup slack, still run S13's +0.04 ps, became +12.2 ps), and
with signoff/pending empty `signoff run --release` gave SIGNOFF PASS on the
tile (27 checks) and on the segment (30 checks) (runs/release_run_1_1_1.rst,
section 5).

A first release run at commit 0a80cf8 (run T15) built the tile from empty
to the same databases and stopped at the tile's sign-off, whose record
check found the two window figures missing from runs/signoff.csv; commit
1f00f8b adds them and nothing else.

## Release 1.1

Release 1.1 took two release runs, each one `make signoff` in a fresh
clone. The tile and its flow do not change in this release and repeat to
the digit, so each clone's build folder started with the tile of run T13.

The first, at commit 92582c3, built the segment from synthesis (run S14),
with a second clean clone of the same commit building the segment beside
it (run S15); the two wrote the same database at every stage. Both levels
gave SIGNOFF PASS and every project check passed but flat timing, which
missed `func` setup at SS by 3.6 ps at `north_a[2]`: through the tile's
netlist, tile 13's path to that pin takes 411.5 ps where the tile's view
gives 399.9 ps, and on the views the port kept +0.04 ps
(runs/release_run_1_1.rst).

The second, at commit aeea921, adds one step to the segment's ECO: each
output port with less than 12 ps of setup slack on the views gets a faster
threshold on its port buffer. Its clone started with run S14's segment
build as well as the tile, whose stages up to the hold ECO repeat byte for
byte (runs S14 and S15), and the flow's stamps redid every stage from the
ECO on (run S16). Results: SIGNOFF PASS at both levels; every project check
passes, each on its bad inputs too: the segment clock check at SS and FF
(tile clock pins 7.6 and 7.9 ps apart, strip -0.6 and -4.6 ps, FF
insertion to the tile pins 240.1 ps, trunk halves 0.1% apart in
capacitance a µm), the spine's wires unchanged from the spine route to the
final DEF, and flat timing in every mode (+8.1 ps in `func` at SS). With
signoff/pending empty, `signoff run --release` gave SIGNOFF PASS at both
levels on the builds of this run. The README's figures, the integration
notes and the hand-off views come from it.

What changed against release 1.0: the segment's outline at 58% (the east
column takes the added area, die 55,262 µm² inside the locked 55,700), the
clock spine on M7 tracks of its own, routed part by part ahead of every
other net and held through the full route, its balance by a search of
every threshold choice, the strip's tree moved at its root alone by two
delay cells aimed with a measured placement-to-route shift, the segment
clock check's new bounds, repeatable segment synthesis, and the ECO's
output port margin. The RTL, the tile and its flow are those of release
1.0.

Commits after aeea921 change only documents and records, and empty signoff/pending. No setting, flow script, constraint, RTL or limits file differs.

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
views, and runs every project check with its bad inputs. It takes some
hours (6,688 s for the release 1.1.1 run at 8 threads). The main targets are listed below.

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
| `make rtl-equiv` | The proof that every register and output of the tile and the slice equal release 1.1.1's RTL |
| `make tile-check-delay-cells` | No hold delay cell of the routed tile on a chain to an output port, a clock gate enable or an input pin's net |
| `make tile-power-estimate`, `make tile-mode-timing` | Workload power of a tile stage with a sign-off run's activity, and its slack in every mode at SS and FF (`ESTIMATE_STAGE`, default `6_grt`), for judging a flow change |
| `make pin-order` | The pin table of the integration notes (doc/generated/) |
| `make pictures` | The layout pictures |
| `make power-breakdown` | Sign-off power of both levels by unit, cell role and register bank (doc/generated/) |
| `make stage-checksums`, `make compare-checksums` | The stage databases' checksums of both levels, and a build against the recorded ones (runs/checksums/) |

Each project check has a target `NAME-cases` that runs it on its bad inputs
under tests/cases/ and passes only if every one fails as expected.
