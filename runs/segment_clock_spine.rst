.. ---------------------------------------------------------------------------
.. segment_clock_spine.rst : the clock trunk's layer, runs S6 to S8
.. ---------------------------------------------------------------------------

======================================
Segment clock spine: the trunk's layer
======================================

Finding on run S6
=================

Run S6 clocked the tiles' pins 62.8 ps apart at SS and 55.8 ps at FF
(``make segment-check-clocks`` on the routed database of commit d9a5b68).
Tiles 4 to 7 came last, tiles 8 to 13 first. The wire lengths of the spine's
nets, read from the routed DEF, show why. Every net of the north half lies on
M7 but one, while the south half of the trunk lies on M5.

====================  =========================  ===============================
Net                   Drives                     Routed length by layer, µm
====================  =========================  ===============================
clock_spine_08_out    nodes 04 and 12 (root)     M5 181.0, M7 181.1
clock_spine_04_out    nodes 02 and 06            M5 180.9
clock_spine_12_out    nodes 10 and 14            M7 180.9
clock_spine_02_out    nodes 01 and 03            M7 87.2
clock_spine_06_out    nodes 05 and 07            M5 51.9, M7 38.3
clock_spine_10_out    nodes 09 and 11            M5 90.1
clock_spine_14_out    node 13                    M7 45.1
clock_feed_*_out      feed, four nets            M7 only
====================  =========================  ===============================

M5 has 19.3 Ω/µm in the kit's extraction settings and M7 12.5 Ω/µm, so the
south half's 362 µm of M5 behind the root account for the south tiles' lag.
Every global-route guide of these nets was on M7.

The east column holds 40 M7 tracks between the tiles' east edge (x = 79.164
µm) and the core's edge (81.702 µm). The VSS and VDD straps (79.454 to
79.998 µm and 80.254 to 80.798 µm) take about 21 of them with their spacing,
which leaves about 19. At any height of the south half, the routed database
has two or three of them in use: the feed at x = 80.976 µm, the branch of
node 02 or 06 at x = 80.144 µm, and the trunk itself where it lay on M7. No
signal net used M7 in the column. Neither the count of tracks nor the
access to the spine's pins explains the router's choice. Its costs are
wire length, vias and rule markers, with no term for resistance, and an M5
run needs two via levels fewer from the cells' M1 pins than an M7 run.

A scratch detailed route of run S6's global route with M5 kept out of the
column (but for windows at the spine's cells) still routed node 08's south
branch on M5 west of the keep-out and node 04's net on M3. A scratch route of
the spine's 19 nets alone, with M3 and M5 kept out of the whole column but
for windows of 3 µm at the cells, put every trunk net on M7 (clock_spine_08_out
M7 359.8 µm, clock_spine_04_out M7 177.1 µm, the rest of the trunk on M7 but
for stubs under 11 µm). That route took 10.5 minutes at 8 threads and ended
with no violations. Two branches to the tile pins found other resistive
layers there: their vertical runs took M3 just east of the core's edge, and
node 09's horizontal run took M2 along half a channel. A full detailed route
of every net on top of that scratch route, from a fresh global route, kept
the spine's wires (the trunk's M7 lengths unchanged, up to 3.4 µm more M6
at its pins). It was stopped after six iterations with 227 violations.

Fix
===

The route stage now routes the spine and its feed alone first, with M3 and
M5 kept out of the east column out to the die's edge and M2 kept out of the
channels between the tiles, all but 3 µm windows at the spine's cells
(``flow/segment/trunk.tcl``). The other nets set their guides aside
meanwhile, which the router reads as nothing to route, and get them back for
the full route. The hold ECO keeps the spine's wires when it routes the
other nets again.

Run S7
======

Run S7 took the segment from synthesis through the hold ECO with the fix
above, on the tile of run T9 (commit 2f8c766, the strip's tap on the input
of the node that drives tiles 0 and 1). Every net of the spine and its feed
came out on M7 over its length, the branches to the tile pins included:

====================  ===============================
Net                   Routed length by layer, µm
====================  ===============================
clock_spine_08_out    M7 356.9, M6 58.7, M5 5.4
clock_spine_04_out    M7 179.6, M6 41.9, M5 1.5
clock_spine_12_out    M7 181.0
clock_spine_01_out    M4 75.7, M7 39.6, M6 2.4
clock_feed_*_out      M7 only
====================  ===============================

On the routed database with extracted parasitics the tile pins still
spread 19.6 ps at SS and 15.9 ps at FF, tiles 8 to 13 about 13 ps before
the rest. The wires of nodes 04, 08 and 10 hop between M7 tracks over M6
every few µm, while node 12's runs straight on one track. A trial of the
new threshold balance on that database swapped nodes 04 and 05 to SLVT and
brought the spread to 5.8 ps at SS.

The run also showed two faults of the route itself, and was stopped in its
hold ECO:

- The full route ran in the session of the trunk's route and ended with
  3,441 violations, 3,226 of them shorts of port-buffer nets on M3 and M5
  inside the removed column keep-out. The router had kept the keep-outs.
- The hold ECO kept the wires of the nodes' branches to the tile pins, which
  run over the tiles on M7 there, and the router found no path around them
  (``DRT-0255 Maze Route cannot find path of net clock_spine_01_out``);
  after three iterations 4,226 violations remained.

Run S8 routes the trunk in a stage of its own, leaves the branches to the
tile pins to the full route, and hangs the strip's tap from the input of
the node above tiles 0 to 3, where the placement estimate put the strip 14
ps early rather than 13 ps late.

Run S8
======

Run S8 rebuilt the segment from synthesis on the tile of run T10, with the
trunk routed in a stage of its own (commits 32cd93e to 6b9948e). The trunk's
route and the full route that followed ended with no violations, and every
trunk and feed net lay on M7 (clock_spine_08_out M7 356.9 µm and M6 12.4
µm of hops; clock_spine_12_out M7 181.0 µm). The branches to the tile pins,
routed with the other nets, took M3 and M4 alike.

On extracted parasitics the tiles under nodes 08 to 13 still came 33 ps
before tiles 0 to 7 at SS: the feed runs beside the trunk's south half on
the next M7 tracks, and the coupling loads it. The trim stage balanced the
spine by threshold swaps and then put both trees on their targets:

.. code-block:: text

   tile pin spread          start    39.6 ps
     clock_spine_12         BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R,    22.7 ps
     clock_spine_04         BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL,    11.6 ps
     clock_spine_13         BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R,     4.9 ps
   strip_clk                start   -10.6 ps, 19 clock buffers
   strip_clk                end      +0.6 ps
   cfg_clk                  start    +4.0 ps, 30 clock buffers
   cfg_clk                  end      +0.2 ps

Two hold ECOs failed on the way. The first inserted five hold buffers and
routed every net but the trunk again, and the router stopped with
``DRT-0255 Maze Route cannot find path of net clock_spine_04_out``. The ECO
now swaps thresholds only. With ``cfg_clk`` level with the bridge at SS,
the crossings from ``cfg_clk`` into the bridge kept -2.0 ps at FF once no
data cell was left to slow; with ``cfg_clk`` 8 ps later at SS, the ECO
slowed 95 cells and ended at +0.4 ps at FF and +15.0 ps at SS, with setup
at +71.4 ps.

Run S9
======

Run S9 repeats run S8's flow with the routed parasitics extracted in a
session of their own and a 60% utilization target (commit f6dad41). Its
floorplan gave a die of 82.35 x 649.35 µm (53,474 µm², within the 54,100
µm² of the limits), the trunk's route and the full route ended with no
violations, and it was still in its clock trim when these records were
written. It has no sign-off yet.

Run S9's end
============

Run S9 was still in its clock trim when the working machine was replaced,
and its build folder was lost with it. Its route gave no sign-off figures.

Run S10
=======

Run S10 rebuilt both levels from a clean checkout: the tile at commit
1c60d95 (run T11, the same figures as run T10) and the segment from
synthesis through routing at commit 7787f40, whose spine balance is judged
at SS and FF together and whose channel rows end 0.054 µm from the tiles'
edges. Its trim, hold ECO, final stage and sign-off ran in a second build
folder on a copy of that route. The floorplan gave the die of run S9 (82.35
x 649.35 µm), and no M1 or M2 rail lies within 0.051 µm of a tile's edge
(a scratch scan of the grid's shapes). The trunk's route and the full route
ended with no violations.

The trunk's wires show why the south half is slow. Every trunk and feed net
lies on M7, but the feed took the free tracks east of the strap pair (x =
80.976 and 81.104 µm) beside the south half, and the south half's nets were
pushed between the VSS and VDD straps (x = 80.144 µm), where each strap
lies about 0.1 µm from the wire:

====================  ===============================  ==========================
Net                   M7, µm                           M7 tracks, µm (length)
====================  ===============================  ==========================
clock_spine_08_out    355.9 (root, both halves)        80.144 (234), 80.912 to
                                                       81.168 (the rest)
clock_spine_04_out    179.3 (south)                    80.144 (127), 80.912 (39)
clock_spine_12_out    180.6 (north)                    81.104 (181)
clock_feed_*_out      90 a net                         80.976 and 81.104
====================  ===============================  ==========================

On extracted parasitics the tile pins began 40.4 ps apart at SS and 34.3
ps at FF, tiles 0 to 7 latest. The balance at both corners then swapped
seven spine cells and stopped at 14.7 ps at SS and 15.2 ps at FF, which
``make segment-check-clocks`` read alike:

.. code-block:: text

   start                    SS  40.4 ps, FF  34.3 ps
     clock_spine_12         BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R,  SS  22.3 ps, FF  26.7 ps
     clock_spine_04         BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, SS  11.1 ps, FF  23.0 ps
     clock_spine_14         BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_R,    SS   4.1 ps, FF  19.4 ps
     clock_spine_13         BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R,  SS  10.5 ps, FF  16.8 ps
     clock_spine_01         BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, SS  15.3 ps, FF  15.8 ps
     clock_spine_03         BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, SS  15.3 ps, FF  15.2 ps
     clock_spine_08         BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, SS  14.7 ps, FF  15.2 ps
   end                      SS  14.7 ps, FF  15.2 ps

A scratch search over every flavour of every spine cell (4,782,969
choices, each timed as the sum of the changes that its swaps made alone on
this route) found none better than 14.6 ps at SS and 15.2 ps at FF, so
threshold swaps on the spine cannot meet the 10 ps bound on this route. The
strip's registers came to -2.0 ps (SS) and -3.5 ps (FF) from the tiles',
and ``cfg_clk`` to +8.8 ps and -35.8 ps from the bridge. The hold ECO ended
at +9.5 ps at SS and +5.1 ps at FF, with setup at +71.9 ps. The strip's
trim took 30 minutes: its start lay 26.7 ps early, because the placement
stage's delay chain added no buffer to the strip's tree.

Three scratch routes tried to take the feed off the trunk's tracks, each
from run S10's global route on a branch that did not land:

- The feed's cells at the column's west edge, against the tiles: the feed
  still took the track between the straps, and the south half of the trunk
  shared it (clock_spine_08_out 242 µm at x = 80.144 µm). Stopped after the
  trunk's route.
- The trunk first, with M7 kept out from the tiles' edge to the strap
  pair's east edge, and then the feed with M7 kept out east of that edge:
  every trunk net lay east of the pair, but the feed's route found the
  trunk's wires inside its keep-out and stayed at 194 violations after
  eight iterations. Stopped.
- The feed first, with M7 kept out east of the pair (it took the track
  between the straps, with no violations), and then the trunk with M7 kept
  out over the pair and west of it but for the feed's wires: the trunk's
  route took 25 minutes, ended with 7 violations, and moved three of the
  four feed nets back east of the pair beside the south half. Stopped
  before the full route.

The spread therefore stays a listed miss with the figures of run S10. A
fix needs the feed's tracks held for the feed alone, for example as
pre-routed special wires, or a feed that reaches the root from outside the
column.
