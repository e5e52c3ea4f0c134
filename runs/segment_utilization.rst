.. ---------------------------------------------------------------------------
.. segment_utilization.rst : the segment's utilization over all levels
.. ---------------------------------------------------------------------------

==========================================================
Segment utilization over all levels (runs S20 to S22, S25)
==========================================================

1. The target
=============

The segment's floorplan check holds the cell area of every level over the
segment's core at 58% +- 0.5. Release 1.2's tiles have about 100 µm² less
cell area each than release 1.1.1's (2,109.0 against 2,209.6 µm² at
sign-off) while their outline, slots and pins stay, so the area that the
target gives the segment's core fell by about 1,700 µm² over the fourteen
tiles. The tile stack and its channels are fixed by the frozen tile, the
west column by its port buffers (4,228), and the core's width by the tile
and both columns, so only the east column and the strip region can give
area. Run S20 (commit bee42d4) reached 56.9% at placement and 57.1% routed
(die 82.836 x 649.35 µm, 53,790 µm²).

Attempts 1 to 3 below each changed one floorplan setting, and attempt 4
the north port buffers' rows and one routing stage as well, on the same
tile (run T25) and the same segment netlist; no logic was added or
removed.

2. Attempt 1: the east column at its 2.5 µm floor
=================================================

With ``SEGMENT_EAST_COLUMN_UM`` at 2.5 µm the floorplan reached 57.3%, but
the east column's strap pair then left the spine's feed one free M7 track
west of it, where the feed and the trunk need four west and twelve east of
the pair. The column was set to 3.0 µm (commit bee42d4), which gave 56.9%
at the floorplan and 57.1% routed (run S20).

3. Attempt 2: the strip region at 20 rows (run S21)
===================================================

The strip region's least height, ``SEGMENT_STRIP_LEAST_UM``, was 12.15 µm
(45 rows), set one row above release 1.0's strip and not from the strip's
own need. Run S20's strip region, with the channel above it, held 289 µm²
of cells (2,512 cells, 1,053 of them ``BUFx2``, 328 scan flops, 174 taps)
in 81.756 x 13.284 µm, 26.6% dense. At 20 rows (5.40 µm) those cells fill
the strip to about 65%, its density limit, as the tiles are packed above
58% to make up for the channels and the columns.

Judged first at global route in scratch runs at 7 threads: 22 rows and 24
rows routed globally with no overflow and read +71.2 and +70.3 ps of setup
at SS (run S20 at the same stage: +32.7 ps); 20 rows read +35.1 ps with no
overflow. The floorplan gave 57.5% (22 rows), 57.4% (24 rows) and 57.5% (20
rows), placement 57.4% (22 rows) and 57.5% (20 rows).

Run S21 built the segment at 20 rows to GDS at 8 threads from run T25's
tile. Its figures:

=====================================  ===============  ===============
Figure                                 Run S20          Run S21
=====================================  ===============  ===============
Die                                    82.836 x 649.35  82.836 x 642.60
Die area                               53,790 µm²       53,230 µm²
Utilization, all levels (routed)       57.1%            57.7%
Segment's own cell area                710.1 µm²        712.0 µm²
Wire length                            37,453 µm        36,824 µm
Power (TT, workload window)            80.137 mW        80.132 mW
Setup at SS (sign-off)                 +20.0 ps         +17.6 ps
Hold at FF (sign-off)                  +7.8 ps          +8.1 ps
Static IR drop                         1.48%            **1.536%**
Strip ``clk`` registers, SS / FF       28.7 / 20.6 ps   **32.1** / 23.4 ps
Tile clock pins, SS / FF               5.8 / 6.2 ps     5.9 / 7.4 ps
Insertion to the tile pins at FF       241.6 ps         238.7 ps
=====================================  ===============  ===============

The sign-off (``--only`` every layout, timing and power check, DRC, the
bench, mutants and coverage left out) passed 21 checks and failed the IR
drop:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 273 s
           fail drop/VDD: 1.5361 % (at most 1.5), 10.8 mV at output5836 (66.069, 640.71)

``make segment-check-final`` passed at 57.7%. ``make segment-check-clocks``
was clean at FF and failed at SS on the strip's own registers (32.1 ps
against 30 ps), and it stopped before its trunk comparison: the trunk's
north M7 run starts at y = 345.984 µm, 0.29 µm south of the middle of its
root cell (346.275 µm), so the check, which takes each half as the runs
wholly on one side of that middle, found no north run
(``trunk's north half: 0.0 um, 9.994 fF measured``). A check that cannot
measure fails, as it did here; the check was not changed.

Causes, from the run's own reports:

- IR drop. The worst nodes are the VDD pins of a row of output port
  buffers above the top tile (``output5836``, ``output5882`` and their
  neighbours at y = 640.71 µm, x = 64.5 to 67.4 µm), between two M7 strap
  pairs. Run S20's worst node lay in the same rows at 1.48%. The drop there
  comes from the output buffers' own current, not from the strip; why the
  same rows dropped 0.056 points more in run S21 was not traced.
- Strip skew. At SS the free-running registers of the bridge
  (``clkbuf_1_*__f_buffered_clk_regs``, 20 registers) are clocked at 516.5
  to 523.6 ps and the gated ``command_clk`` branch at 491.5 to 497.7 ps
  (a scratch query of the run's database and SPEF at SS: each strip
  ``clk`` register's mean of early and late arrival, grouped by its
  driving buffer). The tree builder
  balances gated against free branches coarsely; why the spread grew by 3.4
  ps in the lower strip was not traced.

Run S21 was not kept.

4. Attempt 3: the strip region at 22 rows (run S22)
===================================================

Run S22 built the segment at 22 rows (5.94 µm) to GDS at 7 threads from
run T25's tile, while the release run shared the machine. Its floorplan
gave 57.5%, placement 57.4%, and the routed segment 57.6%, which passes
``make segment-check-final``. ``make segment-check-clocks`` was clean at
both corners with better figures than run S20: tile clock pins 7.0 and 7.3
ps apart at SS and FF, strip against the tiles' registers -0.0 and -0.3 ps,
the strip's own registers 20.5 and 16.7 ps apart, insertion to the tile
pins 242.4 ps at FF, and the trunk's halves 0.0974 and 0.0969 fF/µm. After
its ECO the stage report read +80.5 ps of setup at SS and +9.5 ps of hold
at FF.

Sign-off (``--only placement,routing,power,slack,ir``) failed on the
routing and the IR drop:

.. code-block:: text

   FAIL  routing      4 of 6 items passed, 127 s
           fail rules/Lef58EolKeepOut/M5: 3 in .../routing/violations.txt: buffered_clk and
                u_strip.north_rdata[7] at 47.328 6.361 um, ...
           fail rules/Lef58SpacingEndOfLine/M5: 1 in .../routing/violations.txt: buffered_clk
                and u_strip.north_rdata[7] at 47.340 6.361 um
   PASS  slack        30 of 30 items passed, 130 s
   PASS  power        4 of 4 items passed, 224 s
   FAIL  ir           0 of 2 items passed, 341 s
           fail drop/VDD: 1.5184 % (at most 1.5), 10.6 mV at output5825 (18.009, 641.25)
           fail drop/VSS: 1.6046 % (at most 1.5), 11.2 mV at output5824 (17.739, 641.52)
   figures: die_area_um2=53298 core_area_um2=52514 cell_area_um2=713.27 wire_length_um=35134
   power_mw=80.12 period_ns=1.176 setup_slack_ns=0.080506 hold_slack_ns=0.009509

The flow's detailed route had ended with no violation; the four markers lie
in the strip, between the strip tree's root net and one AXI read data net,
and were not traced to a stage. The IR drop again peaks at output port
buffers in the rows above the top tile, now at their west end (x = 17.7 to
18.0 µm), and VSS passes the limit as well.

Run S22 was not kept.

5. Attempt 4: the north port buffers above the pin lane, and an ECO reroute (run S25)
=====================================================================================

Cause of the IR drop. Run S22's IR drop files (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` of its sign-off folder), read row by row above the
top tile, put all 104 north output port buffers in one row, the first above
the top tile (y = 641.25 to 641.52 µm), where the drop rose from 1.4 mV at
the core's west edge to 10.6 mV (VDD) and 11.2 mV (VSS) at x = 17 to 21 µm
and fell again to 3.3 mV at the east edge, the profile of a rail fed only at
its ends. Every other row above 630 µm dropped at most 0.1 mV. That row lies
in the top tile's pin lane (``SEGMENT_PIN_LANE_UM``, 1.1 µm from the tile's
north edge), where the power grid removes the via stacks from the rails to
the M7 straps so that the tile's north pins can leave on M5; the floorplan
placed each north buffer on the free sites nearest the tile's edge, so all
of them went into the lane's first row. The strip region's height does not
enter this, so run S20's 1.48% came from the same row.

Change (commit 0715bb0):

- ``3_floorplan.tcl`` places the north port buffers in the rows above the
  top tile's pin lane, the first whose bottom lies at least
  ``SEGMENT_PIN_LANE_UM`` above the tile (y = 642.33 µm here; two of the
  six top rows), whose rails keep their via stacks; the tile pins' wires
  cross the lane to them on M5. The floorplan stops with an error where no
  such row is left.
- ``SEGMENT_STRIP_LEAST_UM`` is 5.94 µm (22 rows), as in run S22.
- A new stage, ``6_reroute.tcl`` with ``6_release.tcl`` after it, routes the
  nets of ``SEGMENT_REROUTE_NETS`` again on the routed database. Run S22's
  and S25's four routing markers and two M5.S.2 DRC markers lay between
  ``u_strip.north_rdata[7]`` and an M5 stub 12 nm long of the spine's strip
  feed (``buffered_clk``, at (47.34, 6.36) µm), where the feed, routed
  ahead of the rest and held as special wiring during the full route, steps
  from M6 down to M4 under a strap's via stack. The router keeps other nets
  to the spacing table from held wiring but judged no end-of-line rule
  against it, and its own report held none of the markers. The stage holds
  the spine and the bands beside the trunk and the feed as the full route
  does, keeps M5 clear for one M5 pitch (0.048 µm, the reach of M5's
  end-of-line keep-out) around each M5 shape of the spine inside the listed
  nets' guides (three shapes here), takes the listed net's wire away and runs
  the detailed router, which left 0 violations. The spine is released in a
  session of its own; ``make segment-check-spine`` found its 17 M7 wires
  unchanged.

Run S25 built the segment at 8 threads from run T25's tile, from synthesis
to GDS, then the reroute stage on its routed database. Its figures:

=====================================  ===============  ===============
Figure                                 Run S20          Run S25
=====================================  ===============  ===============
Die                                    82.836 x 649.35  82.836 x 643.41
Die area                               53,790 µm²       53,298 µm²
Utilization, all levels (routed)       57.1%            57.6%
Segment's own cell area                710.1 µm²        712.9 µm²
Wire length                            37,453 µm        35,122 µm
Power (TT, workload window)            80.137 mW        80.111 mW
Setup at SS (sign-off)                 +20.0 ps         +79.6 ps
Hold at FF (sign-off)                  +7.8 ps          +9.7 ps
Static IR drop, VDD / VSS              1.48%            0.543% / 0.537%
Drop in the rows above the top tile    10.4 mV          1.75 mV
Strip ``clk`` registers, SS / FF       28.7 / 20.6 ps   21.9 / 16.8 ps
Tile clock pins, SS / FF               5.8 / 6.2 ps     6.0 / 5.8 ps
Insertion to the tile pins at FF       241.6 ps         246.6 ps
=====================================  ===============  ===============

The worst IR drop now lies inside tile 9 (g_tile[9].u_tile at (41.364,
438.012) µm, 3.8 mV), and the rows above the top tile drop at most 1.75 mV
(VDD, x = 8.7 µm).

``signoff run signoff/segment.toml --record`` with every layout, timing and
power check (``--only`` design, size, equiv, structure, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions, levels and gatesim;
the bench, mutants, coverage and RTL checks, whose inputs did not change,
left out) passed all 23 and renewed the segment's rows of runs/signoff.csv.
Before the reroute stage, the same run had failed only on routing (the
four markers) and DRC (the two M5.S.2 markers). ``make segment-check-final``
(57.6%), ``make segment-check-clocks`` (clean at SS and FF) and ``make
segment-check-spine`` (unchanged) passed.

The reroute stage took 937 s at 8 threads, since the router works over the
whole database again: its first three iterations reported 52 violations,
which its log does not name, and its fourth none.

6. Result
=========

Attempt 4 reaches 57.6% over all levels with every other target held, and
is the floorplan of release 1.2.1 (runs/release_run_1_2_1.rst).

Attempts 1 to 3 changed one floorplan setting each and reached 57.3% (at
the floorplan), 57.7% and 57.6% (routed), each breaking another target: the
spine's M7 tracks (attempt 1), the IR drop and the strip's clock skew
(attempt 2), the IR drop and the routing (attempt 3). Attempt 2's 20 rows
were not tried again with the north buffers moved, since its strip clock
skew (32.1 ps against 30) does not depend on them.
