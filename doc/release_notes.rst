.. ---------------------------------------------------------------------------
.. release_notes.rst : releases of the segment and their runs
.. ---------------------------------------------------------------------------

===========================
antpitta-dsp Release Notes
===========================

antpitta-dsp is one DSP column segment of an FPGA fabric, hardened in ASAP7
at 850 MHz, with 28 slices built as fourteen two-slice tiles above a control
strip, and, from release 1.3, a 24-slice derivative of twelve tiles. Releases are numbered major.minor, and a third number marks a release
that corrects the one before it while keeping its RTL. The figures of each
release come from its release run, one ``make signoff`` in a fresh checkout,
whose record is kept under runs/.

The releases and their release runs are listed below, newest first.

=======  ==========================================  ==========================
Release  Release run                                 Record
=======  ==========================================  ==========================
1.4      Commit 0b835c9, runs T36, S35, E10, T37,    runs/release_run_1_4.rst
         S36 and E11 (all six levels)
1.3      Commit 190590d, runs T34, S33, T35 and S34  runs/release_run_1_3.rst
         (all four levels)
1.2.1    Commit 0715bb0, runs T29 and S26            runs/release_run_1_2_1.rst
1.2      Commit 7e0019b, runs T27 and S23            runs/release_run_1_2.rst
1.1.1    Commit 1f00f8b, runs T16 and S18, and the   runs/release_run_1_1_1.rst
         record build at commit c02abfe (runs T17
         and S19)
1.1      Commit 92582c3, runs T13 and S14, then      runs/release_run_1_1.rst
         commit aeea921, run S16
1.0      Commit 7787f40, runs T12 and S11            runs/release_run.rst
=======  ==========================================  ==========================

1. Release 1.4
==============

Release 1.4 is commit 0b835c9. It corrects two faults of the strip by a
functional ECO of both released segments, as the sign-off levels
``segment_eco`` and ``segment_s24_eco`` (Segment Specification, section
16). The tiles and the released levels ``tile``, ``segment``, ``tile_s24``
and ``segment_s24`` are unchanged: the release run wrote release 1.3's
databases at every stage of them.

1.1 Faults
----------

- An address handshake could complete while the ``clk`` side entered
  reset and was then answered with SLVERR (Design Review, rows F-1 and
  G-1). The strip now passes the ``rst_n`` sample through two more ``clk``
  stages, only the last of which resets the ``clk`` side, and the slave
  raises READY only with the pin and every stage high. The ``clk`` side
  takes its reset values two edges later than in release 1.3, and a remote
  access accepted before the reset gets its own response where that comes
  by edge c + 4 (Interface Specification, section 5.3).
- The A boundary bank followed CEA1 whatever slice 0's AREG, so a chain
  stalled by CEA2 across the boundary skipped a sample (row F-2). The bank
  now loads with ``west_cea2[0]`` at AREG = 1 and 0 and with
  ``west_cea1[0]`` at AREG = 2 and 3, chosen by a staged copy of slice 0's
  AREG[1] kept in the strip (Segment Specification, section 16.2).

1.2 The ECO
-----------

The RTL, bench and model changes are patches in eco/, which ``make
eco-source`` applies to a copy of the sources. The released sources stay as
they are, so ``make`` still rebuilds release 1.3. flow/eco/ synthesises the
patched RTL with the segment's own script, copies the cones of the nine
changed register and clock-gate inputs into the released final database,
sweeps the gates left without loads, places the new cells in filler
sites, pads the copied READY cones for hold, and routes the changed nets
below M7 with every other net held, in rounds that keep the router off
each marker of its own rule check. Sign-off's ``frozen`` check holds
ports, pins, pin order, outline, placement and clock tree, with the removed
cells and the five new flops excepted, and layers V6 to M9. The figures
against the targets of the Segment Specification, section 16.4, are
listed below; they are the same in the release run as in the development
runs E6 and E7.

===============  ===========  ===============
Figure           segment_eco  segment_s24_eco
===============  ===========  ===============
cells_added      62 (62)      63 (63)
cells_removed    16 (16)      17 (17)
cells_resized    0 (0)        0 (0)
cells_moved      0 (0)        0 (0)
nets_rerouted    114 (114)    116 (116)
===============  ===========  ===============

The targets are in brackets. Die, outline and utilization are the released
segments' (57.6% and 58.0% over all levels).

1.3 Hand-off
------------

The hand-off of release 1.4 holds the ECO levels with the released tiles:
``make ECO=1 handoff`` writes ``tile`` and ``segment_eco`` into
build/handoff_eco, and ``make ECO=1 handoff VARIANT=s24`` writes
``tile_s24`` and ``segment_s24_eco`` into build/handoff_s24_eco
(Integration Notes, section 9). The tiles' views are release 1.3's. The
segment's pins, abstract and outline are unchanged; its netlist, parasitics,
timing views and layout are the ECO's. Chain 1 holds the ECO's five new
strip flops (1,939 flops at 28 slices, 1,667 at 24), and its output is now
the complement of what was shifted in (Integration Notes, section 7). The
``clk`` side takes its reset values two edges later than in release 1.3,
and the port first accepts two edges later after ``rst_n`` (Interface
Specification, section 5.3).

1.4 Release run
---------------

The release run is one ``make signoff`` of all six levels in a fresh clone
of commit 0b835c9, beside the lock, into an empty build folder with no
stage copied in: the released levels at 8 threads beside the derivative's
at 4, each pair's ECO level after the pair (runs T36, S35, E10, T37, S36
and E11, runs/release_run_1_4.rst). It ran 16,575 s and ended with SIGNOFF
PASS at every level (``tile`` 28 checks, ``segment`` 30, ``segment_eco``
31, ``tile_s24`` 27, ``segment_s24`` 30, ``segment_s24_eco`` 31) and no
failed step. Every project check passed at every level that it serves,
with its bad inputs.

Every stage equalled the committed lists: the four released levels release
1.3's (21, 28, 21 and 28 stages), and the ECO levels those of runs E6 and
E7 (12 stages each). From other clones beside the lock, on the release
run's build, ``signoff run --record`` gave SIGNOFF PASS at all six levels
and left runs/signoff.csv unchanged, and ``signoff run --release`` gave
SIGNOFF PASS at all six (28, 30, 31, 27, 30 and 31 checks, lock and record
included), with signoff/pending empty.

The ECO levels' figures are those of runs E6 and E7 (runs/functional_eco.rst,
section 3): setup at SS +79.6 and +32.4 ps, hold at FF +9.7 and +4.6 ps,
power 80.12 and 67.75 mW, static IR drop 0.54% and 0.82%.

1.5 Known limitations
---------------------

The following were noticed in release 1.4 and left alone:

- ``segment_s24_eco``'s setup at SS is +32.4 ps (+73.4 ps in
  ``segment_s24``), on the path from ``rst_n`` to the slave's READY
  registers through the delay cells that the ECO added for hold.
- The ECO's route needs rounds, because the router holds the other nets'
  wires at the LEF's spacing only and does not judge the corner-spacing
  and end-of-line rules against them; sign-off's routing check does.
- A mutant that drops one of the three reset stages from the slave's READY
  term would survive the bench, whose pulses are two cycles or more long,
  the specification's minimum; none is drawn.
- The ``cfg_clk`` root delay chain and the latest tile clock pin at FF
  (246.6 ps at 28 slices, 243.4 ps at 24, against 250 ps) are as in
  release 1.3.
- Plain ``make handoff`` writes release 1.3's views; release 1.4's are
  ``make ECO=1 handoff``.

2. Release 1.3
==============

Release 1.3 is commit 190590d. It adds a 24-slice derivative of the
segment, with the sign-off levels ``tile_s24`` and ``segment_s24``: twelve
tiles above the same strip, built from the same RTL with the define
``DSP_SLICES=24`` in its design description (Segment Specification,
section 15). The 28-slice levels are unchanged: their release run wrote
release 1.2.1's databases at every stage, so their views, figures and
hand-off are release 1.2.1's.

2.1 Changes
-----------

The changes that apply to both variants are listed below.

- ``dsp_segment`` takes its SLICES default from the define ``DSP_SLICES``
  (28 where it is not set). Synthesis passes the design description's
  defines to Yosys and fails where the count it elaborates differs from the
  flow's. The 28-slice netlist kept its checksum.
- ``make TARGET VARIANT=s24`` builds and checks the derivative into
  build/tile_s24 and build/segment_s24 at 4 threads, with its own check
  folders; no 28-slice setting changed value. ``tile_s24`` takes the
  released tile's synthesis and scan databases. ``make signoff`` builds and
  signs off both level pairs side by side, and CI runs both pairs' lock,
  design, bench, mutant, coverage and early checks.
- The benches take the count: the segment bench checks SLICES MAC a cycle,
  SIZE 0x00000C18 at 24 slices, and SLVERR for slices SLICES to 31; the tile
  workload has SLICES/2 parts. The model's tests run at both counts.
- The AXI idle-term proof and the four-state reset check read the count
  from the level's design description, at both segment levels, with bad
  inputs at both counts.
- The segment clock check takes the trunk's halves from the spine's wire
  graph. The check of release 1.2.1 failed where the trunk's north run
  starts a fraction of a µm south of the root's middle, and on the
  derivative's trunk, one run across that middle; a must-pass case now
  holds that geometry.
- A spine part whose route leaves a DRC marker stops the spine stage. The
  derivative widens its spine nets' M7 guides over their own tracks
  (``SEGMENT_TRUNK_GUIDES_TO_TRACK``), after its first build failed
  sign-off routing on two M6 markers that the level-2 spine route had left
  (run S30, runs/derivative_s24.rst). The released segment's guides are
  unchanged.

2.2 Derivative figures
----------------------

The derivative's figures from the release run (runs T35 and S34, which
wrote the same databases as runs T32 and S31 at every stage) are listed
below beside release 1.2.1's.

=====================================  ====================  ====================
Figure                                 28 slices             24 slices
                                       (release 1.2.1)       (release 1.3)
=====================================  ====================  ====================
Setup at SS, tile ``func`` /           +5.1 / +130.6 ps      +5.0 / +147.6 ps
``bypass`` (4,200 ps)
Setup at SS, segment on the tile's     +79.6 ps              +73.4 ps
views
Flat ``func`` at SS, setup / hold      +13.0 / +20.0 ps      +9.5 / +16.1 ps
Flat ``bypass`` at SS, setup           +845.9 ps             +880.2 ps
Hold at FF, tile / segment             +6.2 / +9.7 ps        +8.3 / +5.2 ps
Tile die                               3,357.1 µm²           3,316.7 µm²
Segment die                            53,298 µm²            45,512 µm²
                                       (82.836 x 643.41 µm)  (76.032 x 598.59 µm)
Utilization over all levels            57.6%                 58.0%
Column aspect                          7.86                  7.97
Placed cells, all levels               258,696               222,286
Power, tile / segment                  5.516 / 80.11 mW      5.459 / 67.74 mW
Static IR drop, tile / segment         0.20% / 0.54%         0.19% / 0.76%
Tile clock pins apart, SS / FF         6.0 / 5.8 ps          5.7 / 5.9 ps
Latest tile clock pin at FF            246.6 ps              243.3 ps
Hold delay cells a tile                851                   948
=====================================  ====================  ====================

The derivative's limits set no power goal; its power is reported. The
segment bench checks 24 MAC a cycle at 24 slices.

2.3 Release run
---------------

The release run is one ``make signoff`` of all four levels in a fresh
clone of commit 190590d, beside the lock, into an empty build folder with
no stage copied in: the released levels at 8 threads beside the
derivative's at 4 (runs T34, S33, T35 and S34, runs/release_run_1_3.rst).
It ran 8,815 s and ended with SIGNOFF PASS at every level (``tile`` 28
checks, ``segment`` 30, ``tile_s24`` 27, ``segment_s24`` 30) and no failed
step. Every project check passed at both variants, and all 52 bad-input
cases of each variant behaved as they should.

Every stage equalled the committed lists: ``tile`` and ``segment`` release
1.2.1's (21 and 28 stages), ``tile_s24`` and ``segment_s24`` those of runs
T32 and S31 (21 and 28 stages), which makes this run the derivative's
second from-empty build against its first. From two other clones beside
the lock, on the release run's build, ``signoff run --record`` gave SIGNOFF
PASS at all four levels and left runs/signoff.csv unchanged, and
``signoff run --release`` gave SIGNOFF PASS at all four (28, 30, 27 and 30
checks, lock and record included), with signoff/pending empty.

The commits after 190590d change only documents, records and CI's
installation of pytest (``.ci/run``), which no stage or check reads.

2.4 Known limitations
---------------------

The following were noticed in release 1.3 and left alone:

- The ``cfg_clk`` root delay chain is sized from the placement estimate
  and trimmed after routing by threshold swaps: 7 of its 18 cells go to
  SLVT in the released segment (27.3 ps late before the trim), 16 of 19 in
  the derivative (60.0 ps). Its phase to the bridge's ``clk`` registers
  moves by 18.4 ps from SS to FF in the released segment and by 9.9 ps in
  the derivative (Integration Notes, section 10). A chain whose length
  follows from the tiles' insertion is later work.
- The latest tile clock pin at FF lies 3.4 ps (released) and 6.7 ps
  (derivative) inside its 250 ps bound.
- ``tile_s24`` has 97 more hold delay cells than the released tile (948
  against 851), yet draws 1.0% less on its window of twelve parts.
- ``make handoff`` builds the views of the variant that make selects;
  ``make handoff VARIANT=s24`` the derivative's. ``make signoff`` builds
  both.
- The segment clock check's must-pass case reads its patch offsets from
  odb's raw wire data, which depends on odb's internal encoding.

3. Release 1.2.1
================

Release 1.2.1 is commit 0715bb0. It closes release 1.2's one miss, the
segment's utilization over all levels, which rises from 57.1% to 57.6%
against 58% +- 0.5 with every other target held. The tiles, RTL,
constraints and testbench are those of release 1.2, and the tile's
databases equal release 1.2's at every stage.

3.1 Changes
-----------

The segment's floorplan and routing changed as follows (run S25,
runs/segment_utilization.rst, attempt 4):

- The north port buffers stand in the rows above the top tile's pin lane.
  In release 1.2 all 104 of them shared the lane's first row, whose rails
  have no via stack to the M7 straps and were fed only from the core's
  edges. That row set the segment's static IR drop (1.48%, and 1.60% with a
  lower die). Above the lane the buffers drop at most 1.75 mV, and the
  segment's worst drop is 0.54%, inside a tile.
- The strip region's least height is 22 rows (5.94 µm, was 45), which gives
  57.6% over all levels in a die of 82.836 x 643.41 µm (53,298 µm²).
- An ECO stage on the routed database (``flow/segment/6_reroute.tcl``,
  ``SEGMENT_REROUTE_NETS``) routes the strip's ``u_strip.north_rdata[7]``
  again with M5 kept clear around the held clock feed's M5 stubs. The net
  had broken M5's end-of-line and spacing rules there, with four routing
  and two DRC markers in sign-off and none in the router's report.

Run S25's sign-off passed every layout, timing and power check, and
``signoff run --record`` renewed runs/signoff.csv from it, after which
signoff/pending was empty.

The figures that changed against release 1.2 (runs T27 and S23) are listed
below.

=================================  ===========  =============
Figure                             Release 1.2  Release 1.2.1
=================================  ===========  =============
Utilization over all levels        57.1%        57.6%
Segment static IR drop             1.48%        0.54%
Segment setup slack                +20.0 ps     +79.6 ps
Segment hold slack at FF           +7.8 ps      +9.7 ps
Segment power                      80.14 mW     80.11 mW
Strip's own ``clk`` skew at SS     28.7 ps      21.9 ps
Latest tile clock pin at FF        241.6 ps     246.6 ps
=================================  ===========  =============

3.2 Release run
---------------

The release run is one ``make signoff`` in a fresh clone of commit 0715bb0
into an empty build folder at 8 threads, with no stage copied in (runs T29
and S26, runs/release_run_1_2_1.rst). It ran 13,688 s, beside a second
from-empty build of the same commit for most of its build steps, and ended
with SIGNOFF PASS at both levels (tile 27 checks, segment 29) and no failed
step. The lock check did not apply there, because no copy of the lock stood
beside that clone. Every project check passed, and all 50 bad-input cases
failed as they should.

The tile wrote release 1.2's databases at every stage and the segment wrote
run S25's. The second build (runs T30 and S27) matched the release run's
stage checksums at every stage, 21 at the tile and 28 at the segment
(runs/checksums/, ``make compare-checksums``). On the release run's build,
from a clone beside the lock, ``signoff run --record`` gave SIGNOFF PASS at
both levels and left runs/signoff.csv as run S25 had renewed it.
``signoff run --release`` gave SIGNOFF PASS on the tile (28 checks) and on
the segment (30 checks), lock included, with signoff/pending empty.

The hand-off views, the breakdown tables of doc/generated/, the pin table
and the segment's picture come from this run's databases. The commits from
0715bb0 to b8f7780 change only documents, records and runs/checksums/.

3.3 Against release 1.1.1
-------------------------

The figures of release 1.1.1 (runs T16 and S18) that differ from those of
release 1.2.1 (runs T29 and S26) are listed below.

=================================  =============  =============
Figure                             Release 1.1.1  Release 1.2.1
=================================  =============  =============
``bypass`` setup slack, tile       +57.9 ps       +130.6 ps
Hold slack at FF, tile             +9.2 ps        +6.2 ps
Hold slack at FF, segment          +5.6 ps        +9.7 ps
Die area                           55,262 µm²     53,298 µm²
Placed cells                       273,082        258,696
Utilization over all levels        58.1%          57.6%
Column aspect                      7.72           7.86
Power, tile                        6.296 mW       5.516 mW
Power, segment                     91.26 mW       80.11 mW
Static IR drop, tile               0.24%          0.20%
Static IR drop, segment            1.37%          0.54%
=================================  =============  =============

3.4 Known limitations
---------------------

The following were noticed in release 1.2.1 and left alone:

- The placed cell count (258,696 in release 1.2.1, 273,082 in release
  1.1.1) lies 3.5% above the planned 250,000. SLICES stays at 28, which the
  throughput goal requires.
- The segment's static IR drop had risen from 1.37% to 1.48% in release 1.2
  at the row of north port buffers above the top tile. That row is no longer
  used, and why its drop rose was not traced.
- In release 1.1.1 the segment's worst IR node (1.37%) lay in the
  port-buffer rows above the top tile, whose rails carry no tile current, so
  that drop followed the segment's own cells (3.11 mW) and not the tiles'. A
  power run that counted every tile at 0 mW gave the same figure.
- The segment clock check stops, failing, where the trunk's north M7 run
  starts a fraction of a µm south of the middle of its root cell, as in the
  scratch run S21, because it takes each half as the runs wholly on one side
  of that middle. It was not changed.
- The ECO reroute's detailed route works over the whole database (937 s for
  one net).
- The latest tile clock pin at FF, 246.6 ps, lies 3.4 ps inside its bound.
- A session that routed after special wiring was put on the spine's own nets
  aborted at exit with heap corruption. The flow no longer does that.
- In release 1.2 the strip's own registers spread 28.9 ps at SS against the
  30 ps bound (21.9 ps in release 1.2.1), which is the spread of its clock
  tree as built. The ``cfg_clk`` tree's placement chain came 66 ps late
  after routing, and its root trim brought it to -0.3 ps.
- The segment's timing view gives ``clk`` an insertion range whose minimum
  lies above its maximum at FF (Integration Notes, section 4.1), as
  OpenROAD's timing-model writer takes them.

4. Release 1.2
==============

Release 1.2 is commit 7e0019b. It recovers power on the locked workload,
with goals of at most 5.67 mW a tile and 82.2 mW for the segment and every
other target held. With the same locked testbench, the power of the
sustained workload falls by about 12% at both levels.

4.1 Changes
-----------

The changes are listed below, each with its saving measured on the tile's
sign-off (run T25 against run T16, runs/power_recovery.rst).

=====  ==============================================  ========  =================
Kind   Change                                          Tile      Segment
=====  ==============================================  ========  =================
flow   Hold delay cells (``HB1xp67`` to ``HB4xp67``)   0.28 mW   3.9 mW
       on the short register data and scan input
       branches, in place of buffer chains ahead of
       the west input buffers
flow   Tile clock tree on ``BUFx4f`` without dummy     0.33 mW   4.7 mW
       loads (was ``BUFx12f``)
RTL    CTRL bank clocked only when a clear or a load   0.05 mW   0.7 mW
       would change it
RTL    Logic unit operands gated by the logic mode     0.001 mW  0.01 mW
flow   Strip ``clk`` tree on ``BUFx4f`` and                      0.09 mW, and
       ``BUFx6f``                                                0.02 mW in the
                                                                 ``cfg_clk`` tree
=====  ==============================================  ========  =================

The tile fell from 6.296 to 5.516 mW (12.4%) and the segment from 91.26 to
80.14 mW (12.2%), its own cells from 3.11 to 2.91 mW. The ``bypass`` mode's
slack rose from +57.9 to +130.6 ps, because the hold buffers no longer sit
on the west pins ahead of every branch. Recovery sizing cost 244 ps of the
gate enable paths for 0.014 mW and was dropped. The logic unit's operand
gates save 0.001 mW. A tile built without them (run T26) drew 5.517 mW
against run T25's 5.516 mW, with as many cells within 0.2%, so they stay.
The pre-adder needed no change, since release 1.1.1 already gates its D
operand. Smaller segment port buffers were not built.

The recovery began with an estimate of every candidate before the first
run. Judging runs at global route in every mode followed (runs T17 to T24,
``make tile-power-estimate`` and ``make tile-mode-timing``), then one full
build (runs T25 and S20) that gave the tile 5.516 mW against 5.67 mW and
the segment 80.14 mW against 82.2 mW. Both were signed off by ``signoff run
--record``, which renewed runs/signoff.csv. The testbench and the vectors
were locked with this release, which closed row R5-3 of the Design Review,
and rows D-1 to D-5 cover the faults found in the power recovery design.

Every register's next state and every output of the tile and the slice
equal release 1.1.1's, as ``make rtl-equiv`` proves in CI, with the
rejected D bank hold as its failing case. ``make tile-check-delay-cells``
finds no hold delay cell on a ``bypass`` chain, a clock gate enable or an
input pin's own net, with two bad inputs. The tile's outline, slots and pins
are those of release 1.1. The segment's die shrank to 53,790 µm² (82.836 x
649.35 µm) with its east column at 3.0 µm, the least that the clock spine's
M7 tracks need.

The testbench (locked since), the constraints, the tile's outline, slots and
pins, the segment's pin order and grid settings, and every register's
contents did not change.

4.2 Miss
--------

The segment's utilization over all levels is 57.1%, outside the 58% +- 0.5
that the floorplan check holds, because the tiles lost 100 µm² of cells each
while their outline stayed. Three attempts (the east column at 2.5 µm, the
strip region at 20 and at 22 rows) reached 57.3% at the floorplan and 57.7%
and 57.6% routed, and each broke another target. They broke the spine's M7
tracks, the static IR drop at the output port buffers above the top tile
(1.536% and 1.605% against 1.5%), the strip's clock skew (32.1 ps against
30) or the routing (runs/segment_utilization.rst). The miss stood in
signoff/pending with that cause until release 1.2.1 closed it.

4.3 Release run
---------------

The release run is one ``make signoff`` in a fresh clone of commit 7e0019b
into an empty build folder at 8 threads, with no stage copied in (runs T27
and S23, runs/release_run_1_2.rst). It ran 13,314 s on a shared machine and
ended with SIGNOFF PASS at both levels (tile 28 checks, segment 30) and one
failed step, ``make segment-check-final``, on the utilization miss. Every
other project check passed, and all 49 bad-input cases failed as they
should.

Both levels wrote the same databases at every stage as runs T25 and S20. A
second from-empty build of the same commit (runs T28 and S24) matched the
release run's stage checksums at every stage, 21 at the tile and 27 at the
segment (listed in runs/release_run_1_2.rst, while runs/checksums/ now holds
release 1.2.1's). On the release run's build, ``signoff run --record`` gave
SIGNOFF PASS at both levels and left runs/signoff.csv unchanged.
``signoff run --release`` gave SIGNOFF PASS on the tile (28 checks) and on
the segment (30 checks), with the utilization row in signoff/pending.

The hand-off views, the breakdown tables of doc/generated/ and the pin table
came from this run until release 1.2.1's replaced them. The commits between
7e0019b and 0715bb0 change only documents, records, runs/checksums/ and
signoff/pending.

Release 1.2 stays buildable from its own commit with ``git checkout
7e0019b`` in a fresh clone and ``make signoff`` into an empty build folder.
Its run fails only ``make segment-check-final``, on its 57.1%.

5. Release 1.1.1
================

Release 1.1.1 is commit 1f00f8b. It measures power on the sustained
workload. The RTL, the constraints, the flow and the tile and segment
databases did not change.

5.1 Changes
-----------

The changes are as follows:

- Both testbenches' workload runs print the window ``workload_start_ns`` to
  ``workload_end_ns`` (1,200 counted cycles, 256 cycles of reconfiguration,
  400 cycles of lane add) and read no plusarg but the clock period. They
  take the tap coefficients from one hash in the shared scoreboard package.
- The tile testbench gains the workload run of the average tile, which plays
  the segment's average tile in fourteen parts.
- The limits lock the power settings (``func``, TT, the workload run and its
  window), and runs/signoff.csv holds the window's figures. Sign-off power
  and IR drop come from that window at both levels.
- ``make signoff`` adds the power breakdown of both levels by unit, cell
  role and register bank (``make power-breakdown``, five bad inputs), with
  the recovery candidates estimated from it (runs/power_breakdown.rst).
- Stage checksums of both levels (``make stage-checksums``,
  ``make compare-checksums``), which were recorded from this release's run
  under runs/checksums/ for the next comparison.

The window's power and IR figures are compared with release 1.1's below.
Release 1.1's power came from the tile's ``datapath`` run. The power grid
did not change.

==========================  ===========  =============
Figure                      Release 1.1  Release 1.1.1
==========================  ===========  =============
Power, tile                 5.37 mW      6.296 mW
Power, segment              78.1 mW      91.26 mW
Static IR drop, tile        0.24%        0.24%
Static IR drop, segment     1.21%        1.37%
==========================  ===========  =============

The segment stands at 58% utilization in release 1.1.1. The east column
takes the added area first (5.292 µm, aspect 7.72), the strip keeps
12.15 µm, and the floorplan check holds 58% within 0.5 points (a case at
59.9% fails it).

5.2 Release run
---------------

The release run is one ``make signoff`` in a fresh clone of commit 1f00f8b
into an empty build folder at 8 threads, with no stage copied in from an
earlier build (runs T16 and S18, runs/release_run_1_1_1.rst). Both levels
wrote the same databases as runs T13 and S16 at every stage, from synthesis
to the final DEF, SPEF and views, and every sign-off figure but power and IR
drop equals theirs. Its stage checksums were recorded in runs/checksums/
(``make compare-checksums``).

A first release run at commit 0a80cf8 (run T15) built the tile from empty to
the same databases and stopped at the tile's sign-off, whose record check
found the two window figures missing from runs/signoff.csv. Commit 1f00f8b
adds them and nothing else.

The build folders of runs T16 and S18 were lost with the machine before
``signoff run --record`` and ``--release`` had been run on them. The same
design was therefore built once more from empty on the replaced machine, by
one ``make signoff`` in a fresh clone of commit c02abfe, which differs from
1f00f8b only in documents and records (runs T17 and S19). It wrote the
databases whose checksums runs/checksums/ then held, at every stage of both
levels (``make compare-checksums``), gave SIGNOFF PASS at both levels with
the figures above, and passed every project check.

On its builds, ``signoff run --record`` gave SIGNOFF PASS at both levels and
renewed runs/signoff.csv. Its tile rows came out unchanged, and the
segment's setup slack, still run S13's +0.04 ps, became +12.2 ps. With
signoff/pending empty, ``signoff run --release`` gave SIGNOFF PASS on the
tile (27 checks) and on the segment (30 checks) (runs/release_run_1_1_1.rst,
section 5).

Release 1.1.1 stays buildable from its own commit with ``git checkout
1f00f8b`` in a fresh clone and ``make signoff`` into an empty build folder.
Its flow, RTL and constraints are unchanged there. Only its sign-off's lock
check compares with today's lock, which has since gained the power goals and
the testbench.

6. Release 1.1
==============

Release 1.1 re-outlines the segment at 58% and gives it a clock spine of its
own. The RTL, the tile and its flow are those of release 1.0.

6.1 Changes
-----------

The changes against release 1.0 are as follows:

- The segment's outline is at 58%. The east column takes the added area, and
  the die is 55,262 µm², inside the locked 55,700.
- The clock spine runs on M7 tracks of its own. The trunk and each lower
  level of nodes stand east of the east column's strap pair and the feed
  west of it, each routed alone, ahead of every other net, with M7 open only
  on its track. The spine is held through the full route and compared wire
  by wire with the final DEF (``make segment-check-spine``).
- The spine is balanced by a search of every threshold choice, which leaves
  the tile clock pins 7.6 and 7.9 ps apart. The trunk's halves agree to 0.1%
  in capacitance a µm.
- The strip's tree is moved onto the tiles' registers at its root alone, by
  two delay cells aimed with the placement-to-route shift of a trial route.
  The trim fails on any change below a root.
- The segment clock check gains bounds on the trunk halves' capacitance a
  µm, the FF insertion to the tile pins (250 ps) and the strip's own skew
  (30 ps).
- Segment synthesis is repeatable. It had written different bridge net names
  from run to run, because Yosys's splitnets orders wires by address.
  Multi-bit nets are now split one wire at a time in name order, and two
  clean checkouts of the release commit wrote the same segment database at
  every stage, from synthesis to the final DEF and SPEF (runs S14 and S15,
  runs/segment_repeatability.rst).
- The segment's ECO gives each output port with less than 12 ps of setup
  slack on the views a faster threshold on its port buffer.

6.2 Release runs
----------------

Release 1.1 took two release runs, each one ``make signoff`` in a fresh
clone. The tile and its flow do not change in this release. The tile, with
the bypass mode as a sign-off mode (4,200 ps), padded west inputs, four
copies of the ACOUT select and a threshold-swap ECO on the routed database,
gave SIGNOFF PASS in runs T10 to T13, which repeat to the digit. Each
clone's build folder therefore started with the tile of run T13.

The first, at commit 92582c3, built the segment from synthesis (run S14),
with a second clean clone of the same commit building the segment beside it
(run S15). The two wrote the same database at every stage. Both levels gave
SIGNOFF PASS, and every project check passed but flat timing, which missed
``func`` setup at SS by 3.6 ps at ``north_a[2]``. Through the tile's
netlist, tile 13's path to that pin takes 411.5 ps where the tile's view
gives 399.9 ps, and on the views the port kept +0.04 ps
(runs/release_run_1_1.rst).

The second, at commit aeea921, adds the output port margin to the segment's
ECO, which gave three ``north_a`` port buffers a faster threshold. Its clone
started with run S14's segment build as well as the tile, whose stages up
to the hold ECO repeat byte for byte (runs S14 and S15), and the flow's
stamps redid every stage from the ECO on (run S16). Both levels gave
SIGNOFF PASS, and every project check passed, each on its bad inputs too.
Among them were the segment clock check at SS and FF (tile clock pins 7.6
and 7.9 ps apart, strip -0.6 and -4.6 ps, FF insertion to the tile pins
240.1 ps, trunk halves 0.1% apart in capacitance a µm), the spine's wires
unchanged from the spine route to the final DEF, and flat timing in every
mode (+8.1 ps in ``func`` at SS). With signoff/pending empty, ``signoff run
--release`` gave SIGNOFF PASS at both levels on the builds of this run. The
integration notes and the hand-off views of that time came from it.

The commits that followed aeea921 in this release change only documents and
records, and empty signoff/pending. No setting, flow script, constraint, RTL
or limits file differs.

7. Release 1.0
==============

Release 1.0 is commit 692489a. Its release run is one ``make signoff`` in a
clean checkout into an empty build folder, started at commit 7787f40, the
flow of runs T11 and S10. While its tile was being built, its checkout took
commits 60cfa94 and 3993d95, which change only records and documents, among
them runs/signoff.csv (run S10's figures, which the record check compares
against) and signoff/pending. No flow, constraint or RTL file changed after
7787f40.

Its sign-off gave SIGNOFF PASS at both levels (runs T12 and S11,
runs/release_run.rst). Every project check passed, each on its bad inputs
too, except ``make segment-check-clocks``, which failed on the tile clock
pin spread alone (14.7 ps at SS, 15.2 ps at FF), so the run ended with that
one step failed. Its utilization was 59.9% against 58%.

Its segment figures did not repeat. Runs S10 and S11 of one flow, and a
third ``make signoff`` of its release commit 692489a, gave three segment
results (FF hold +5.1, +1.2 and +2.3 ps, tile pins 15.2, 15.2 and 18.2 ps
apart at FF), because segment synthesis named the bridge's nets differently
from run to run (runs/segment_repeatability.rst).
