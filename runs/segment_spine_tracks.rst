.. ---------------------------------------------------------------------------
.. segment_spine_tracks.rst : the segment at 58% with the spine on its own tracks
.. ---------------------------------------------------------------------------

==========================================================
Segment at 58% with the spine on its own tracks (S12, S13)
==========================================================

Both runs start from the tile of run T13, which rebuilt the tile of run T12
from its own flow in an empty build folder (the machine had been replaced)
and gave SIGNOFF PASS with T12's figures to the digit: setup +5.2 ps, hold
+9.2 ps at FF, 18,920 placed cells, 2,209.6 µm².

Outline
=======

With ``SEGMENT_UTILIZATION`` at 0.58 the floorplan script first let the
strip take its least height at its density limit over its synthesized
cells alone, 4.05 µm, and the east column grew to 6.372 µm at an aspect of
7.53 (die 86.184 x 641.52 µm). Those cells grow by about 60% to routing,
and release 1.0's strip was 11.88 µm tall, so the strip got a least height
of its own, 12.15 µm (45 rows). The east column then came to 5.292 µm, 2.8
µm (44 M7 tracks) wider than in release 1.0, at an aspect of 7.72, and the
die to 85.104 x 649.35 µm, 55,262.3 µm². Utilization of all levels is 58.0%
at the floorplan and 58.1% on the routed segment (``make
segment-check-final``). The case at 59.9% fails the check as it should.

Spine tracks
============

The strap pair of the east column stands at x = 80.798 to 82.142 µm, with
22 free M7 tracks west of it and 36 east of it. The trunk lies on x =
82.320 µm, the root's children's nets on 82.576 µm, the next level on
82.704 µm, and the feed on 80.592 µm (``build/segment/reports/6_trunk.txt``).

First tries, on commits 701a90a and 5b7a9dd (scratch, stopped at the spine
route):

- M7 kept out of the whole die but for the trunk's track, with the keep-out
  at the wire's ordinary spacing: 35 violations remained after six
  iterations, each of several minutes. The router keeps a wire the spacing
  of a wide wire from a keep-out (0.072 µm on M7); with that clearance the
  trunk routed with no violation in three iterations.
- M3 and M5 kept out of the column but around every spine cell: the trunk
  left M7 in seven places, dropping to M6 and M5 for 4 µm in the windows of
  the feed's and other nodes' cells, as its global route guides had it. With
  windows only around the cells of the part being routed, each half of the
  trunk is one M7 run (177.95 and 178.98 µm).
- All lower levels in one route: the two level-3 nets took different x
  (83.536 and 84.304 µm). Each level now routes alone on its own track.
- The strip's two delay cells stood beside the tap at first and drove the
  long net down the column: the first added 46.6 ps, the second 24.5 ps,
  and the strip came 41.2 ps late at placement. Beside the strip tree's
  root, two ``BUFx4`` cells added 55 ps, and the strip came 25.3 ps late.

Holding the spine through the full route. The detailed router moves
routed nets whatever their wire type, so the routed spine is held for the
full route. Made special with its wiring copied into special wires, the
spine's own nets (which have cell terminals) left the heap corrupt: the
session that routed the last part aborted at exit with ``corrupted size vs.
prev_size`` and hung in its stack trace, and with the wire left attached the
router destroyed it (``has no wire after the route``). Now the net's wire is
detached and kept by its id, its guides are dropped, and a special net of
its own without terminals carries the copy, which leaves out the vias down
to M1 at the pins. A session of its own, with no route before it, attaches
the wires again and checks them against the copies. Since then no session
has aborted.

Run S12 (commit cf225c5)
========================

Every spine part routed with no violation (trunk 2 vertical runs, feed 4,
level 3 7, level 2 6). The full route took 9 minutes and ended with no
violation. On extracted parasitics the two halves of the trunk reached the
root's children 0.5 ps apart at SS and 0.6 ps at FF. The tile clock pins
started 12.8 ps apart at SS and 13.1 ps at FF, the spread coming from the
last nodes' nets, which are routed with the rest (tile 5's pin 6.5 ps after
tile 4's at both corners), and from the lone node above tiles 12 and 13.
The balance, one threshold swap at a time, stopped at 7.4 ps at SS and 10.3
ps at FF. The strip's trim started at +25.0 ps (placement estimate +25.3
ps) and, with only the tap and the two delay cells at the root to swap,
ended at +8.5 ps. The hold ECO left +5.1 ps. The run was not signed off.

From run S12:

- The shift of the strip's offset from placement to route is -0.3 ps
  (+25.3 ps placed, +25.0 ps routed), so ``SEGMENT_STRIP_ROUTE_BIAS_PS`` is
  -0.3. Two ``BUFx6f`` cells beside the strip tree's root add about 30 ps,
  as much as the strip's tree alone comes early (placement estimate 566.8
  ps against a target of 565.5 ps, where two ``BUFx4`` gave 590.8 ps).
- The balance first searches every threshold choice of the 14 spine cells
  (3^14) on a model that adds each swap's change: on run S12's route it
  found 7.6 ps at SS and 7.9 ps at FF, timed as 7.6 and 7.9 ps.

Run S13 (commit 1b7abc5)
========================

The whole segment from the clock tree on, on the flow of run S12 with the
two changes above. The spine balance gave 7.6 ps at SS and 7.9 ps at FF.
The strip's trim started at -0.6 ps and made no swap; the ``cfg_clk`` trim
went from +66.2 ps to -0.3 ps at SS. The hold ECO swapped no cell: worst
hold +5.6 ps, worst setup 0.0 ps in the flow's own timing.

``make segment-check-clocks`` passes at both corners:

.. code-block:: text

   corner SS: tile clock pin spread 7.6 ps (10 allowed); strip from tile
   registers -0.6 ps (5); strip clk register skew 28.9 ps (30); cfg_clk
   from bridge clk +7.7 ps (58.8); trunk south half 178.0 um, 17.25 fF,
   0.0969 fF/um; north half 179.0 um, 17.33 fF, 0.0968 fF/um
   corner FF: spread 7.9 ps; strip -4.6 ps; skew 24.4 ps; latest tile
   clock pin 240.1 ps (250); cfg_clk -1.0 ps

``make segment-check-spine`` lists the 19 spine wires of the spine route's
DEF and finds each unchanged in the final DEF, after the full route, the
spine balance, the trims and the hold ECO (below). Every bad input of the
clock check fails as it should, among them a wire beside the south half
(62.8% apart), one strip register behind four buffers (90.1 ps of skew)
and ten buffers ahead of the feed (342.2 ps at FF), and so does the spine
wire check on a DEF whose trunk moved one track.

.. code-block:: text

   net                                layer      x um    y from      y to  length um  after
   clock_feed_02_out                  M7       80.592   104.272   194.320     90.048  same
   clock_feed_04_out                  M7       80.592   194.896   285.008     90.112  same
   clock_feed_06_out                  M7       80.592   288.208   350.608     62.400  same
   clock_feed_strip_out               M7       80.592    13.072   103.760     90.688  same
   clock_spine_02_out                 M7       82.704    36.432    80.976     44.544  same
   clock_spine_02_out                 M7       82.704    84.112   126.032     41.920  same
   clock_spine_04_out                 M7       82.576    83.792   171.536     87.744  same
   clock_spine_04_out                 M7       82.576   171.792   262.224     90.432  same
   clock_spine_06_out                 M7       82.704   220.240   307.280     87.040  same
   clock_spine_08_out                 M7       82.320   172.112   350.032    177.920  same
   clock_spine_08_out                 M7       82.320   355.152   534.096    178.944  same
   clock_spine_10_out                 M7       82.704   398.416   443.472     45.056  same
   clock_spine_10_out                 M7       82.704   446.736   489.104     42.368  same
   clock_spine_12_out                 M7       82.576   444.112   467.984     23.872  same
   clock_spine_12_out                 M7       82.576   467.984   515.856     47.872  same
   clock_spine_12_out                 M7       82.576   515.856   531.472     15.616  same
   clock_spine_12_out                 M7       82.576   537.488   595.664     58.176  same
   clock_spine_12_out                 M7       82.576   595.664   621.904     26.240  same
   clock_spine_14_out                 M7       82.704   582.544   624.720     42.176  same

   19 wires before, 19 after
   spine_wires: unchanged

``signoff run signoff/segment.toml --record`` gave SIGNOFF PASS (29 checks,
the record written to runs/signoff.csv): setup +0.04 ps at SS, hold +17.5
ps at SS and +5.6 ps at FF, IR drop 1.21% (8.5 mV), DRC 0, 8,202 placed
cells of the segment's own, 720.98 µm², 78.07 mW. The worst setup path is
tile 13's ``north_a[2]`` output against its budget: the strip's registers,
from which the budget counts, now stand level with the tiles' registers,
where run S11's trim had skewed them (65.9 ps) and left that port +71.9 ps.
