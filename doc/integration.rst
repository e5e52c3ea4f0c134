.. ---------------------------------------------------------------------------
.. integration.rst : placing the segment as a hard block
.. ---------------------------------------------------------------------------

=================================
antpitta-dsp Integration Notes
=================================

1. The block
============

``dsp_segment`` is one column segment of the DSP fabric of an FPGA, hardened
in ASAP7 at 850 MHz and placed in the fabric's DSP column as a hard block. It
holds its slices as identical two-slice tiles (``dsp_tile``) stacked north
of a control strip, and completes one multiply-accumulate a slice in every
cycle. The routing switch boxes abut its west and east sides, and the
segments below and above abut its south and north edges. Its function, ports
and registers are given in the Segment Specification and the Interface
Specification.

The segment is built in two variants from the same RTL. The released segment
holds 28 slices in fourteen tiles. The derivative holds 24 slices in twelve
tiles above the same strip, set by the define ``DSP_SLICES=24`` in its design
description (designs/segment_s24.json), which gives the SLICES parameter of
``dsp_segment`` its value (Segment Specification, section 15). ``dsp_tile``
has no parameter, so the two tile levels share one netlist and differ only
in their outline. The variants are listed below, with the SIZE register
that tells them apart (Interface Specification, section 4).

=========================  ==============================  ==============================
Item                       28 slices                       24 slices
=========================  ==============================  ==============================
Sign-off levels            ``tile``, ``segment``,          ``tile_s24``, ``segment_s24``,
                           ``segment_eco``                 ``segment_s24_eco``
Tiles                      14                              12
``DSP_SLICES``             not set, SLICES defaults to 28  24
SIZE register              0x00000E1C                      0x00000C18
Segment bench              28 checked MAC a cycle          24 checked MAC a cycle
                           (runs S10 and S14)              (run S34)
Runs of the figures        T29 and S26 (release 1.2.1),    T35 and S34 (release 1.3),
                           T36 and E10 (release 1.4)       T37 and E11 (release 1.4)
Hand-off views             ``build/handoff_eco``           ``build/handoff_s24_eco``
=========================  ==============================  ==============================

Where the variants differ, the tables below give the released figure beside
the derivative's. The ports' meaning, the port budgets, the joint between
segments, the clocks, the modes and the resets are the same for both and are
stated once.

Every figure in these notes names the run that made it, as listed in the
table of implementation runs. Tile figures come from run T10, which gave
SIGNOFF PASS; runs T11 to T13 rebuilt the tile from clean checkouts with
the same figures, and both release 1.1 runs signed off the tile of run T13
again. Segment figures come from run S13, which gave SIGNOFF PASS; the
first release 1.1 run's segment (run S14) wrote the same databases at
every stage, and the second's (run S16, the release) the same up to the
hold ECO, whose output port margin then gave three port buffers a faster
threshold. The hand-off views are written from run S16's databases, and
figures that only the release runs' checks give (flat timing, scan) name
runs S14 and S16. The release 1.1.1 run (runs T16 and S18) rebuilt both
levels from an empty build folder and wrote the same databases as runs T13
and S16 at every stage, so every figure of theirs holds for it. Its power
and IR-drop figures are measured over the workload window.

Release 1.2 changed the tile's hold padding, its clock tree and its CTRL
bank, and narrowed the segment's east column. Figures that it changed name
its release run, runs T27 (tile) and S23 (segment), which wrote the same
databases at every stage as the first full build of those changes (runs T25
and S20) and as a second from-empty build (runs T28 and S24). The outline,
supply, power, IR drop, clock and joint figures below are release 1.2's;
the pin groups, the port budgets, the scan chains and the register slots
did not change.

Release 1.2.1 changed only the segment's floorplan and routing: its strip
region is 22 rows high, its north port buffers stand above the top tile's
pin lane, and an ECO reroute moves one strip net. Figures that it changed
name its release run, runs T29 (tile, the same databases as run T27) and S26
(segment), which wrote the same databases at every stage as run S25 and
as a second from-empty build (runs T30 and S27). The outline, supply, IR
drop, power, clock and joint figures below are release 1.2.1's.

The derivative's figures come from release 1.3's run, runs T35
(``tile_s24``) and S34 (``segment_s24``), which gave SIGNOFF PASS with every
project check and ``signoff run --release`` passing, and its hand-off views
are written from their databases. They wrote the same databases at every
stage as the derivative's first builds, runs T32 and S31, so the figures
that those runs gave hold unchanged. The same run wrote release 1.2.1's
databases again for the 28-slice levels (runs T34 and S33).

Release 1.4 changed only the strip, by a functional ECO of both routed
segments (levels ``segment_eco`` and ``segment_s24_eco``, Segment
Specification, section 16), and its hand-off holds the ECO levels with the
released tiles. Its release run (runs T36, S35 and E10 at 28 slices, T37,
S36 and E11 at 24) wrote release 1.3's databases again for the four
released levels and runs E6's and E7's for the ECO levels, at every stage,
with SIGNOFF PASS at all six levels. Figures that the ECO changed (the
segment's timing, clocks, power, IR drop, scan chains and resets) name runs
E10 and E11. The outline, pins, supply, port budgets, joint and register
slots did not change, and their figures keep the runs named with them.

1.1 Outline
-----------

The outlines of the routed segments of runs S26 and S34 are listed below,
with the tiles of runs T29 and T35. The derivation of the released outline
at 58% is in the Segment Specification, section 10.1, and that of the
derivative's in section 15.2.

===========================  ==========================================  ==========================================
Item                         28 slices                                   24 slices
===========================  ==========================================  ==========================================
Die                          82.836 x 643.41 µm, 53,297.5 µm²            76.032 x 598.59 µm, 45,512.0 µm²
Core                         81.756 x 642.33 µm, 52,514.3 µm²            74.952 x 597.51 µm, 44,784.6 µm²
Core inset                   0.54 µm inside the die                      0.54 µm inside the die
Aspect of the core           7.86                                        7.97
Tile                         75.816 x 44.28 µm, 3,357.1 µm²              69.012 x 48.06 µm, 3,316.7 µm²
Tile core                    74.736 x 43.20 µm, 160 rows                 67.932 x 46.98 µm, 1,258 sites and
                                                                         174 rows
Tile utilization             65.8%                                       66.6%
Tile placement               14 at a pitch of 45.312 µm, from            12 at a pitch of 49.152 µm, from
                             x = 3.456 µm and y = 7.68 µm                x = 3.456 µm and y = 7.68 µm
Channels between tiles       1.032 µm, whose rows end 0.054 µm from      1.092 µm, three rows
                             the tile edges
Strip region                 81.756 x 5.94 µm at the south end           74.952 x 5.94 µm at the south end
Rows above the top tile      1.62 µm, the north port buffers in the      1.62 µm, the north port buffers in the
                             two above the top tile's pin lane           top row
Port-buffer columns          2.916 µm west, 3.024 µm east                2.916 µm west, 3.024 µm east
Placed cells                 258,696 (14 x 17,892 in the tiles, 8,208    222,286 (12 x 17,903 in the tiles, 7,450
                             in the segment's own rows)                  in the segment's own rows)
Utilization, all levels      57.6% (58% +- 0.5 required)                 58.0% (58% +- 0.5 required)
Signal pins                  5,949                                       5,145
===========================  ==========================================  ==========================================

The locked limits hold the die to 55,700 µm² at most at 28 slices and to
46,500 µm² at 24. The floorplan sizes the core for 58% utilization of all
levels from the cell area at synthesis; the east column takes the added area
first, down to an aspect of 7.5, and the strip keeps a least height, 5.94 µm
(22 rows) since release 1.2.1. Release 1.2's tiles have 100 µm² less cell
area each in the same outline, and the east column stands at the 3.0 µm that
the clock spine's M7 tracks need, so release 1.2, whose strip kept 12.15 µm,
gave 57.1% (run S23). The lower strip gives 57.6%, and the die lies
2,402.5 µm² inside the limit. The east column holds the port buffers of the
``east_`` ports, the clock spine's cells and, on M7, the feed west of its
strap pair and the trunk and the spine's lower levels east of it.

The derivative keeps the strip and the east column at these floors. Its
tile outline is taken from the segment's outline arithmetic at 58%, so the
tile is narrower and taller than the released tile, and the segment reaches
58.0% at an aspect of 7.97. Its die lies 988.0 µm² inside its limit.

1.2 Abutment and boundary budgets
---------------------------------

Segments stack in the column at a pitch of the die's height, 643.41 µm in
run S26 and 598.59 µm in run S34. Every ``north_a``, ``north_b``,
``north_p`` and ``scan_out`` pin has its ``south_`` or ``scan_in`` partner
at the same x on M5 (104 pairs in the pin files of runs S14 and S34), so the
cascades and the ``clk`` scan chains of abutted segments meet in line at the
shared edge. A column holds segments of one variant only, because the two
dies differ in width and the two variants' cascade and scan pins lie at
different x. The strip registers every ``south_`` input once before slice 0
(Segment Specification, section 4.4). The path across the joint therefore
runs from a register of the top slice of the lower segment to a boundary
register of the upper one, in one cycle.

With its BOUNDARY bit at 0 a bank follows the enable and reset of the slice
0 register that it feeds. The A bank therefore loads with ``west_cea1[0]``
while slice 0's AREG is 2 or 3 and with ``west_cea2[0]`` while it is 1 or
0, and clears with ``west_rsta[0]`` at every AREG (Interface Specification,
section 2.7). The strip keeps its own copy of slice 0's AREG[1] for this,
which changes at the edge at which a write of the attribute lands in tile 0.
A controller that stalls a chain across the joint drives the enable that
AREG selects. Release 1.3's A bank followed ``west_cea1[0]`` at every AREG,
so a chain with AREG below 2 in slice 0 skipped a sample when stalled by
CEA2 alone.

The budgets of that path are listed below (Segment Specification, section
8.5).

=============================================  ==========  ==========================================
Quantity                                       Value       Basis
=============================================  ==========  ==========================================
Usable cycle                                   1,141 ps    1,176 ps less the 35 ps setup uncertainty
Input delay on ``south_``                      529 ps      1,176 ps less the 647 ps of the
                                                           specification
Output delay on ``north_``                     764 ps      1,176 ps less the 412 ps of the
                                                           specification
Lower segment, reference to ``north_`` pins    377 ps      1,141 ps less 764 ps
Upper segment, ``south_`` pins to register     612 ps      1,141 ps less 529 ps
Joined path                                    989 ps      377 ps plus 612 ps, of the 1,141 ps
=============================================  ==========  ==========================================

The specification's own figures, 412 ps in and 647 ps out, add up to
1,059 ps, so two segments that each meet them could miss the joined path by
82 ps. Each segment is therefore held to the delays that assume its
neighbour spends the whole share that the specification leaves the
neighbour, 117 ps above each figure. The joined path then needs at most
989 ps, which leaves 152 ps of setup margin across the joint.

The ``north_`` outputs meet their 764 ps at SS with the slack listed below.

================================  ===========================  =============================
Figure                            28 slices (run S26)          24 slices (run S34)
================================  ===========================  =============================
On the tiles' views (sign-off)    +113.2 ps at ``north_a[0]``  +113.4 ps at ``north_a[3]``
Flat through the tiles' netlists  +98.1 ps at ``north_a[0]``   not listed for the ``north_``
                                                               outputs alone
================================  ===========================  =============================

The flat timing script (``make flat-timing``) puts the worst ``func`` setup
path of run S34, anywhere in the segment, at +9.5 ps at SS, so the
derivative's ``north_`` outputs meet their budget flat as well. The strip's
registers, from which the budget counts, stand level with the tiles'
registers, so the flow's ECO gives the port buffers of the tightest
``north_`` outputs a faster threshold for the views' optimism (run S14:
-3.6 ps flat where the views gave +0.04 ps). In run S34 the ECO's 12 ps
port margin was already met, and no port buffer was changed. Both segments
count from their own references (section 4), and the composition assumes
that the two references coincide, so ``clk`` must reach abutted segments
with equal arrival.

2. Pins
=======

The pins of the segment are grouped by interface on the four edges, as
listed below from the pin files of runs S13 and S14 and of run S34. Supply
pins are given in section 3.

=====  =======  =========================  =========================  ===================================================
Edge   Layers   Pins, 28 slices            Pins, 24 slices            Groups
=====  =======  =========================  =========================  ===================================================
West   M4, M6   4,228 (2,380 on M4,        3,624 (2,064 on M4,        Operands, mode selects, clock enables and resets,
                1,848 on M6)               1,560 on M6)               151 a slice

East   M4, M6   1,400 (868 on M4,          1,200 (744 on M4,          ``east_p`` and the two detect flags, 50 a slice
                532 on M6)                 456 on M6)

South  M5       217                        217                        ``south_`` cascades (96), AXI4-Lite (107), ``clk``,
                                                                      ``cfg_clk``, ``rst_n``, ``scan_en``, ``scan_in``
                                                                      (8), ``scan_cfg_in`` and ``scan_cfg_out``

North  M5       104                        104                        ``north_`` cascades (96) and ``scan_out`` (8)
=====  =======  =========================  =========================  ===================================================

Each ``west_`` and ``east_`` pin sits at the y of the tile pin that it feeds
or is fed by, with its port buffer in the port-buffer column between them.
The pins of a slice therefore lie beside that slice, slice 0 southmost, in
the order of the tile's west and east edges (Segment Specification, section
10.3), with bit 0 southmost in every bus. On the north and south edges the
cascade and scan pins lie at the x of the tiles' own cascade and scan pins,
and the AXI4-Lite, clock, reset and test pins fill the south edge between
them. The clock pins enter at the x listed below, with ``scan_en`` beside
``clk``.

===========  ===============  ===============
Pin          28 slices        24 slices
===========  ===============  ===============
``clk``      x = 41.388 µm    x = 37.932 µm
``cfg_clk``  x = 0.684 µm     x = 0.684 µm
===========  ===============  ===============

The pin order of every level is generated from its abstract by
``make pin-order``, which writes doc/generated/pin_order.rst, and by
``make pin-order VARIANT=s24``, which writes doc/generated/pin_order_s24.rst
for the derivative. Both are given below.

2.1 Pin order at 28 slices
--------------------------

.. include:: generated/pin_order.rst

2.2 Pin order at 24 slices
--------------------------

.. include:: generated/pin_order_s24.rst

3. Supply
=========

The segment has one supply, VDD and VSS. Its supply pins are its M7 straps,
which run north over the whole height of the die, 643.41 µm in run S26 and
598.59 µm in run S34, and are pins along their length. They are listed below
from the abstracts of runs S26 and S34.

====  ======  =========  ================  ================  ====================================
Net   Straps  Width      Pitch, 28 slices  Pitch, 24 slices  x of the westmost strap's west edge
====  ======  =========  ================  ================  ====================================
VSS   8       0.544 µm   11.264 µm         10.304 µm         1.054 µm
VDD   8       0.544 µm   11.264 µm         10.304 µm         1.854 µm
====  ======  =========  ================  ================  ====================================

Each VDD strap lies 0.256 µm east of its VSS partner. The outermost pairs
stand over the port-buffer columns and the others share the width between
them. The segment uses M1 to M7, and its abstract blocks all seven layers
over the whole outline, so the device routes over the block on M8 and above
only. The device grid joins the segment from above, by vias onto the M7
straps along the column. The segment is analysed with every strap held at
the supply along its whole length, so the device grid must strap them at
short intervals, and its own drop down to M7 is not part of the figures
below.

Inside the block, the segment's M7 straps land on the M6 supply pins of each
tile, eight a net. The tile's grid has M1 rails doubled on M2, and M5 and M6
straps at a pitch of 5.4 µm (tile grid settings). The strip, the channels
and the port-buffer columns have M1 rails doubled on M2, joined to the M7
straps by via stacks. Signals are routed on M2 to M6 in the tile (runs T10
and T35) and on M2 to M7 in the segment (runs S13 and S34). In the east
column, M7 east of the strap pair holds the clock spine's trunk and lower
levels on tracks of their own, and the feed lies west of the pair.

The static IR-drop budget is 3% of the supply on each rail, shared 1.5% to
the tile and 1.5% to the segment, because the drops of the two levels add
(Segment Specification, section 11). Each level is analysed with its supply
held at the points where the level above joins it, at the power of the
workload window below. The worst drop of each level is listed below
(sign-off IR-drop check).

===========  ======  ==================  ======================================  ===
Level        Budget  Worst static drop   Place                                   Run
===========  ======  ==================  ======================================  ===
tile         1.5%    0.20%, 1.40 mV      VSS                                     T27
segment      1.5%    0.54%, 3.80 mV      VDD, inside tile 9                      S26
tile_s24     1.5%    0.19%, 1.30 mV      VSS                                     T35
segment_s24  1.5%    0.76%, 5.32 mV      VSS, in the channel between the strip   S34
                                         and tile 0
===========  ======  ==================  ======================================  ===

Together the two levels take 0.74% of the 3% at 28 slices and 0.95% at 24.
Up to release 1.2 the segment's worst node lay in the first row above the
top tile (1.37% in release 1.1.1, run S18; 1.48% in release 1.2, run S23),
where all 104 north output port buffers stood in the top tile's pin lane,
whose rails have no via stack to the straps and were fed only from the
core's edges. Since release 1.2.1 those buffers stand in the rows above the
lane, which drop at most 1.75 mV (0.25%), and the segment's worst node lies
inside a tile; the strip's rows drop at most 2.8 mV (run S26). In the
derivative the worst node lies at a buffer of the strip's ``clk`` tree
(``clkbuf_1_0__f_buffered_clk_regs``, x = 31.374 µm, y = 7.56 µm), in the
1.2 µm channel between the strip and tile 0 (run S34).

Power is measured at TT in the ``func`` mode over the window of the workload
run, from the start of its counted window to the end of its lane add
(Segment Specification, section 13.3). The figures of runs T29 and S26 and
of runs T35 and S34 are listed below.

=======================  ==========  ==========  ====================================================
Part                     28 slices   24 slices   Basis
=======================  ==========  ==========  ====================================================
Tile                     5.516 mW    5.459 mW    The tile testbench's workload run, the average tile
Segment                  80.11 mW    67.74 mW    Fourteen or twelve tiles at the tile's figure and
                                                 the segment's own cells
Segment's own cells      2.89 mW     2.24 mW     Strip, clock spine and port buffers
=======================  ==========  ==========  ====================================================

The derivative's tile draws 1.0% less than the released tile. Its workload
window has twelve parts, so that its activity is the average of the
derivative's twelve tiles (Segment Specification, section 15.1). Each
level's power is broken down by unit, register bank and buffer group in the
generated tables doc/generated/power_breakdown_tile.rst and
power_breakdown_segment.rst, and for the derivative in
doc/generated/power_breakdown_tile_s24.rst and
power_breakdown_segment_s24.rst.

Release 1.1.1 gave 91.26 mW and 6.296 mW a tile on the same window (runs
T16 and S18), and release 1.2's changes (Segment Specification, section 14)
took about 12% from each. The released figures above come from release
1.2.1's release run, whose databases equal those of runs T25 and S25;
release 1.2's segment drew 80.14 mW, 2.91 mW of it in its own cells (run
S23). Release 1.1 gave 78.1 mW and 5.37 mW a tile. Those figures came from
the tile testbench's ``datapath`` run over its whole length, which keeps
slice 1 idle for most of it, and not from the sustained workload.

A bitstream can save more power with no change of the design. The workload
keeps every clock enable high and the pattern detector's reset mask, as a
bitstream may, and the savings below are estimates from the power breakdown
of release 1.1.1 (run T16), for both slices of a tile.

====================================================  ==============  ====================
Setting                                               A tile          A 28-slice segment
====================================================  ==============  ====================
CEC low in slices that use no C operand               about 0.24 mW   about 3.4 mW
CED low in slices that use no D operand               about 0.13 mW   about 1.9 mW
An all-ones pattern mask where detection is unused    about 0.10 mW   about 1.4 mW
====================================================  ==============  ====================

A 24-slice segment saves twelve times the tile's figure. The C and D figures
are each bank's flops and its share of the clock tree, which stop with the
gate. The pre-adder already ignores D while the inmode takes none. With
every mask bit set the detector's compare no longer reaches its reduction
tree, which then stops, while its input stage still follows P.

4. Clocks
=========

4.1 Clocks and insertion delay
------------------------------

The segment has the two clocks listed below. Both enter on the south edge.

===========  ==================  ============================================================
Clock        Period              Registers
===========  ==================  ============================================================
``clk``      1,176 ps (850 MHz)  Slices, tiles, the configuration bus, the strip registers,
                                 the boundary registers and the reset chain.

``cfg_clk``  2,352 ps (425 MHz)  AXI4-Lite slave and the ``cfg_clk`` side of the bridge.
===========  ==================  ============================================================

In the shift mode both clocks run at 10 ns.

``clk`` climbs the east column from its south pin through a feed of
repeaters to a balanced spine of clock buffers, whose last nodes each drive
the clock pins of two tiles (Segment Specification, section 5). The spine's
trunk, its lower levels and the feed lie on M7 tracks of their own, the
feed west of the east column's strap pair and the trunk east of it. In the
derivative each half of the trunk feeds six tiles, and the trunk runs on M7
at x = 74.704 µm from y = 179.264 µm to 571.744 µm, across the root at
y = 375.7 µm (run S34, Segment Specification, section 15.3). The strip's
``clk`` tree hangs from the spine behind two delay cells that put the
strip's registers at the mean arrival of the tiles' registers. The
``cfg_clk`` tree has its own delay chain and follows the bridge's ``clk``
registers. After routing, the spine is balanced at SS and FF together and
both trees are trimmed onto their targets at SS by swapping the threshold
flavour of the cells at each tree's root, which keeps every footprint and
routed wire.

The segment's timing views give each clock pin an insertion range, the
clock tree path of the rising edge, listed below for runs S26 and S34,
without the 5% OCV derate. In release 1.1 (run S13) OpenROAD's timing-model
writer took that range over every clock sink of the segment, the tiles'
clock pins and the strip's registers alike, so that at SS it reached past
the tile pins into the strip's registers (320.9 to 511.3 ps) and at FF its
minimum lay above its maximum (294.1 and 226.8 ps). In run S26 the range of
``clk`` lies within the tile clock pins' arrivals (325.7 ps early to
378.0 ps late at SS, 211.3 to 246.6 ps at FF, section 4.2) and leaves the
strip's registers out; which sinks the writer now takes was not traced. The
same holds in run S34, whose tile clock pins arrive from 315.9 ps to
366.0 ps at SS and from 208.8 ps to 243.3 ps at FF. Neither figure is the
arrival at the registers behind a port; those are given in section 4.2, and
the views are written with no source latency, so the delay of the device's
clock network up to the pins adds to every figure.

===========  ======  =====================  =====================
Pin          Corner  28 slices (run S26)    24 slices (run S34)
===========  ======  =====================  =====================
``clk``      SS      338.9 to 355.6 ps      328.7 to 344.1 ps
``clk``      FF      220.6 to 232.9 ps      218.0 to 229.8 ps
``cfg_clk``  SS      516.5 to 540.4 ps      506.5 to 523.7 ps
``cfg_clk``  FF      306.4 to 317.6 ps      311.8 to 322.2 ps
===========  ======  =====================  =====================

4.2 Reference of the port budgets
---------------------------------

Every port budget counts from one reference for each clock, the mean clock
arrival at the segment's own registers, which are the strip's. The
specification holds the strip's registers within 5 ps of the mean arrival at
the tiles' registers, and the tiles' clock pins within 10 ps of each other,
at SS and FF on extracted parasitics (Segment Specification, sections 5 and
8.4). Sign-off and the flat timing script count from this one reference.
The arrivals of runs S26 and S34 are listed below (``make
segment-check-clocks``, with ``VARIANT=s24`` for the derivative), on
extracted parasitics. Each figure is the mean over the group of the middle
of the early and late arrival, and the spread is the range of those
middles. A tile's registers are counted at its clock pin's arrival plus the
insertion delay of the tile's timing view, 151.2 to 193.3 ps at SS and 83.4
to 106.2 ps at FF for the released tile, and 148.3 to 192.9 ps at SS and
82.6 to 107.1 ps at FF for the derivative's (run T35). Release 1.2's tile
clock tree on ``BUFx4f`` is slower than release 1.1's. The bridge's
registers are part of the strip's.

======  =============================  =====  ========  ========  =========  =========
Slices  Sinks                          Count  Mean SS   Mean FF   Spread SS  Spread FF
======  =============================  =====  ========  ========  =========  =========
28      Tile clock pins                14     351.3 ps  228.2 ps  6.0 ps     5.8 ps
28      Tile registers, by tile        14     523.6 ps  323.0 ps  6.0 ps     5.8 ps
28      Strip ``clk`` registers        242    523.0 ps  323.4 ps  21.9 ps    16.8 ps
28      Bridge ``clk`` registers       145    524.5 ps  324.8 ps  21.9 ps    16.8 ps
28      ``cfg_clk`` registers          86     531.9 ps  313.7 ps  9.9 ps     5.2 ps
24      Tile clock pins                12     340.5 ps  224.9 ps  5.7 ps     5.9 ps
24      Tile registers, by tile        12     511.1 ps  319.8 ps  5.7 ps     5.9 ps
24      Strip ``clk`` registers        242    510.7 ps  319.2 ps  11.3 ps    9.7 ps
24      Bridge ``clk`` registers       145    511.3 ps  320.1 ps  11.3 ps    8.5 ps
24      ``cfg_clk`` registers          86     519.6 ps  318.5 ps  4.7 ps     5.4 ps
======  =============================  =====  ========  ========  =========  =========

The func constraints of the hand-off name, as the reference pin of each
clock, the register clock pin nearest its mean. The reference pins of both
variants are listed below.

=====  ===========  ==============================================  ==============================================
Mode   Clock        28 slices (run S26)                             24 slices (run S34)
=====  ===========  ==============================================  ==============================================
func   ``clk``      ``u_strip.u_bridge.chain_q_reg[0]/CLK``         ``u_strip.u_bridge.ack_data_reg[3]/CLK``
func   ``cfg_clk``  ``u_strip.u_axi_slave.s_axi_awready_reg/CLK``   ``u_strip.u_axi_slave.req_word_reg[2]/CLK``
shift  ``clk``      ``u_strip.u_bridge.drain_q_reg[0]/CLK``         ``u_strip.u_bridge.drain_q_reg[1]/CLK``
shift  ``cfg_clk``  ``u_strip.u_axi_slave.req_read_q_reg/CLK``      ``u_strip.u_axi_slave.req_read_q_reg/CLK``
=====  ===========  ==============================================  ==============================================

The insertion delay that applies to each port group follows from these
arrivals: the registers behind a port group are clocked as listed below, in
ps (the middle of early and late arrival, from the ``clk`` and ``cfg_clk``
pins). The derivative's per-tile figures are taken from the per-tile
arrivals of its clock check.

==========================================  ==============================  ==========  ==========  ==============  ==============
Port group                                  Registers behind it             SS, 28      FF, 28      SS, 24          FF, 24
==========================================  ==============================  ==========  ==========  ==============  ==============
``west_``, ``east_`` (each tile's)          that tile's registers           521 to 527  321 to 326  508.5 to 514.3  317.6 to 323.4
``north_`` (cascades out, top tile)         tile 13's or tile 11's          about 523   about 321   about 513       about 319
                                            registers
``south_a``, ``south_b``, ``south_p`` (in)  the strip's boundary registers  523 (mean)  323 (mean)  510.7 (mean)    319.2 (mean)
Strip control, debug and scan ports         the strip's ``clk`` registers   523 (mean)  323 (mean)  510.7 (mean)    319.2 (mean)
AXI4-Lite ports                             the ``cfg_clk`` registers       532 (mean)  314 (mean)  519.6 (mean)    318.5 (mean)
==========================================  ==============================  ==========  ==========  ==============  ==============

The bounds of the specification are compared with these arrivals below.

=========================================================  ==========  ========  ========  ========  ========
Quantity                                                   Bound       SS, 28    FF, 28    SS, 24    FF, 24
=========================================================  ==========  ========  ========  ========  ========
Spread of the tile clock pins                              10 ps       6.0 ps    5.8 ps    5.7 ps    5.9 ps
Strip's registers from the tiles'                          5 ps        -0.5 ps   +0.4 ps   -0.3 ps   -0.6 ps
Skew of the strip's own ``clk`` registers                  30 ps       21.9 ps   16.8 ps   11.3 ps   9.7 ps
Latest tile clock pin at FF                                250 ps                246.6 ps            243.3 ps
``cfg_clk`` registers from the bridge's ``clk`` registers  58.8 ps     +7.4 ps   -11.0 ps  +8.3 ps   -1.6 ps
=========================================================  ==========  ========  ========  ========  ========

The strip therefore stands within 5 ps of the tiles' registers at both
corners, and every port budget of the segment counts from a reference that
the tiles share.

The fabric's registers that drive the ``west_`` ports and take the ``east_``
ports must be clocked at the ``clk`` reference, that is at the arrival of
``clk`` at the segment's pin plus the reference above. Every minimum delay is
0 ps, so an offset of those registers from the reference comes off the
470 ps budget in one direction and off the hold margin in the other. The
same holds for the AXI4-Lite master against the ``cfg_clk`` reference, and
for the segments below and above (section 1.2).

Inside the block, each tile's own constraints take its ``west_`` pins with a
minimum input delay of -35 ps in every mode, and the tile's hold repair pads
them for that (Segment Specification, section 8.6). A west input leaves its
port buffer at the reference, while the tile's registers are clocked through
the spine. The 5% derate of the spine's insertion delay, at most 250 ps to
the tile pins at FF, with the strip 5 ps early and a tile pin 5 ps late
within the bounds above, opens 35 ps. The padding is the tile's own and
asks nothing of the device.

4.3 Phase of ``cfg_clk``
------------------------

``cfg_clk`` is divided from ``clk`` by the device's clock network and must
rise with every second rising edge of ``clk`` at the pins. It enters as a
pin of its own, so the AXI4-Lite port gets its own clock at the boundary.
The two clocks are timed as related, with their edges aligned at the pins,
and every crossing between them is an ordinary path of one ``clk`` period
with no synchronizer (Segment Specification, section 5). Inside the block
the target of the ``cfg_clk`` registers lies 8 ps after the bridge's ``clk``
registers at SS, because the delay buffers of the ``cfg_clk`` tree speed up
more from SS to FF than the spine's long wires. The balance is redone after
the spine's balance, on extracted parasitics, and checked at SS and FF.

In run S26 they lie +7.4 ps from the bridge's ``clk`` registers at SS and
-11.0 ps at FF. At SS the segment's worst hold path is a crossing, +20.0 ps
from the bridge's read data (``ack_data_reg[19]``) into the AXI4-Lite
slave's ``s_axi_rdata_reg[19]``; at FF it lies inside the ``cfg_clk``
domain, +9.7 ps from ``req_data_reg[22]`` to the scan input of
``s_axi_rdata_reg[26]`` (sign-off). The crossings' own hold slack at FF
was not listed separately in run S26 (release 1.2, run S23: +7.8 ps at
``ack_data_reg[28]``, then the worst hold path). In run S34 they lie
+8.3 ps from the bridge's ``clk`` registers at SS and -1.6 ps at FF, and
the worst hold path at both corners is the crossing from
``ack_data_reg[2]`` into ``s_axi_rdata_reg[2]``, +16.1 ps at SS and +5.2 ps
at FF (sign-off). Skew between the two pins must therefore stay within the
8 ps hold uncertainty. In the shift mode the two clocks run at the same
10 ns period with their edges aligned.

5. Port budgets
===============

The budgets of each port group are listed below in ps, as the hand-off
constraints of run S14 hold them (Segment Specification, section 8.4). The
derivative's constraints of run S34 hold the same figures. Each counts from
the reference of its clock (section 4.2). Every input is driven by
``BUFx2_ASAP7_75t_L``, every output drives 4 fF, and every minimum delay is
0 ps. In the shift mode the core and configuration groups keep their
functional share of the 10 ns period, rounded to 1 ps, and the reset and
scan ports get half of it.

=================================  ===========  ========  =========  =========  ==========
Ports                              Clock        func in   func out   shift in   shift out
=================================  ===========  ========  =========  =========  ==========
``west_``                          ``clk``      470                  3,997
``east_``                          ``clk``                470                   3,997
``south_``                         ``clk``      529                  4,498
``north_``                         ``clk``                764                   6,497
``s_axi_``, ``s_axi_aresetn``      ``cfg_clk``  1,176     1,176      5,000      5,000
``rst_n``                          ``clk``      588                  5,000
``scan_in``, ``scan_out``          ``clk``      588       588        5,000      5,000
``scan_cfg_in``, ``scan_cfg_out``  ``cfg_clk``  1,176     1,176      5,000      5,000
``scan_en``                        none         held 0               held 1
=================================  ===========  ========  =========  =========  ==========

The ``west_`` and ``east_`` budgets leave the switch boxes 470 ps each way
because the boxes abut. The ports that have no budget in the specification
get half a cycle of their clock, so that a path that joins two of them, as
the ``scan_out`` to ``scan_in`` link between abutted segments does, still
fits in one cycle.

The worst margins of the ``func`` mode are listed below, from sign-off of
each level and from the flat timing script (Segment Specification, section
15.4).

===========================================  =======================  =======================
Figure                                       28 slices (T36, E10)     24 slices (T37, E11)
===========================================  =======================  =======================
Tile setup at SS                             +5.1 ps                  +5.0 ps
Tile hold at FF                              +6.2 ps                  +8.3 ps
Segment setup at SS, on the tiles' views     +79.6 ps                 +32.4 ps
Segment hold at SS                           +20.7 ps                 +14.7 ps
Segment hold at FF                           +9.7 ps                  +4.6 ps
Flat setup and hold at SS                    +13.0 and +20.7 ps       +9.5 and +14.7 ps
===========================================  =======================  =======================

In run E11 the segment's tightest path on the views runs from the
``rst_n`` pin through the slave's READY term, with the delay cells that
the ECO added for hold, to a READY register (+32.4 ps; +73.4 ps in the
released segment of run S34, whose tightest path ran between tiles, from
``north_p[8]`` of tile 7 to ``south_p[8]`` of tile 8). Flat through the
twelve tiles, the derivative meets setup and hold by +232.0 and +4.6 ps at FF in
``func``, and by +3,075.7 and +14.7 ps at SS and +3,323.0 and +4.6 ps at FF in ``shift``.

6. Resets
=========

Each clock domain has its own reset, synchronous to its clock and active
low. The resets are listed below (Segment Specification, section 6, and
Interface Specification, sections 5.3 and 8.5). In the table, the reset is
low from cycle n, high again from cycle m, and R is the first ``clk`` edge
that samples ``rst_n`` high.

===================  ===========  ============================  ==============================================
Reset                Clock        Resets                        Timing
===================  ===========  ============================  ==============================================
``rst_n``            ``clk``      Every ``clk`` register of     Low for at least two ``clk`` cycles. The strip
                                  the strip and the tiles,      resets at edge n+4 and tile k at edge n+5+k.
                                  through the reset chain       Tile k loads normally from edge m+5+k and
                                                                samples its west inputs from cycle m+4+k. The
                                                                ``clk`` side reports ready at edge
                                                                R + 2 x TILES + 6 (R+34 at 28 slices, R+30 at
                                                                24), and the first address handshake follows
                                                                3 or 4 edges later.

``s_axi_aresetn``    ``cfg_clk``  AXI4-Lite slave and the       The slave drops its ready and valid outputs at
                                  ``cfg_clk`` side of the       the first ``cfg_clk`` edge that samples it low.
                                  bridge                        It accepts again from the first ``cfg_clk``
                                                                edge that samples it high, once the ``clk``
                                                                side is idle.
===================  ===========  ============================  ==============================================

The strip samples ``rst_n`` and passes it through two more ``clk`` stages
before it resets the ``clk`` side, and the AXI4-Lite slave raises READY
only at a ``cfg_clk`` edge that sees the pin and every stage high. An
address handshake can complete up to edge n+2, and the bridge enters reset
at edge n+3, so no transfer is accepted while the logic behind the port is
in reset (Segment Specification, section 16.1). These are the edges of the
hand-off, which holds the ECO levels ``segment_eco`` and
``segment_s24_eco``. The released levels of release 1.3 reset every ``clk``
register two edges earlier (the strip at n+2, tile k at n+3+k, ready at
R + 2 x TILES + 4), and could accept an access at edge n+1 or n+2 that was
then answered with SLVERR.

Either reset may be asserted and released alone. Both together return the
segment to its reset state and give no response. ``rst_n`` must stay low
for two ``clk`` cycles so that the ``cfg_clk`` side sees every core reset.
The AXI4-Lite port accepts no transfer while the logic behind it is in
reset. After ``s_axi_aresetn`` ends it accepts nothing until the ``clk``
side has finished the access whose response was discarded, and after
``rst_n`` ends nothing until the ``clk`` side reports that the
configuration bus is empty (Interface Specification, section 5.3). An
access presented in the first cycle after a reset ends is therefore held
off and then served normally. The outcome of a transfer in flight at each
reset is given in the Segment Specification, section 6.

Tile k leaves reset k+1 cycles after the strip, and its west inputs are
ignored until then, so operands sent to tile k before cycle m+4+k are lost.
``rst_n`` clears the boundary registers, which ignore ``south_`` until the
strip leaves reset. The resets of neighbouring segments are independent, so
values that a chain passes into a segment in reset are lost there.

7. Scan
=======

The segment is full scan with ``SDFHx1_ASAP7_75t_L`` flops, which have only
QN, so every chain inverts at each flop. Chains never mix clocks. The chains
of the hand-off's segments, the ECO levels, are listed below (scan shift
simulation of the final netlist, 9 chains and 15,523 flops in run E10, 9
chains and 13,353 flops in run E11). Chain 1 holds the five flops that
the ECO added to the strip. A chain with an odd number of flops delivers
the complement of what was shifted in.

================  ================  ===========  ================  ================  ===============
Input             Output            Clock        Flops, 28 slices  Flops, 24 slices  At the output
================  ================  ===========  ================  ================  ===============
``scan_in[0]``    ``scan_out[0]``   ``clk``      1,920             1,650             as shifted in
``scan_in[1]``    ``scan_out[1]``   ``clk``      1,939             1,667             complemented
``scan_in[2]``    ``scan_out[2]``   ``clk``      1,920             1,650             as shifted in
``scan_in[3]``    ``scan_out[3]``   ``clk``      1,935             1,663             complemented
``scan_in[4]``    ``scan_out[4]``   ``clk``      1,934             1,662             as shifted in
``scan_in[5]``    ``scan_out[5]``   ``clk``      1,920             1,650             as shifted in
``scan_in[6]``    ``scan_out[6]``   ``clk``      1,934             1,662             as shifted in
``scan_in[7]``    ``scan_out[7]``   ``clk``      1,935             1,663             complemented
``scan_cfg_in``   ``scan_cfg_out``  ``cfg_clk``  86                86                as shifted in
================  ================  ===========  ================  ================  ===============

The ``clk`` chains run from ``scan_in`` on the south edge through the strip's
``clk`` flops and every tile, tile 0 first, to ``scan_out`` on the north
edge. Chain i passes through chain i of every tile, 135 or 136 flops a tile
(runs T10 and T35). The ``cfg_clk`` chain runs through the strip's
``cfg_clk`` flops, with both ends on the south edge.

A shift runs as follows (Interface Specification, section 1.1):

1. ``scan_en`` is held at 1. It selects SI on every scan flop and is the
   test enable of every clock gate, so every gated clock runs.
2. ``clk`` and ``cfg_clk`` run at 10 ns (100 MHz) with their edges aligned.
   Each rising edge moves every chain one flop, so a load of the longest
   chain, chain 1, takes 1,939 cycles (19.4 µs) at 28 slices and 1,667
   cycles (16.7 µs) at 24.
3. ``scan_en`` returns to 0 for functional operation.

Both timing modes hold ``scan_en`` constant, so its changes are not timed.
The device's test sequence must let it settle before the next clock edge.
The chains exist only in the netlists, because the flow inserts and stitches
them after synthesis. The RTL ties the scan outputs low.

8. Bypass ratings
=================

Only the rated configuration, in which every optional register is used, is
rated at 850 MHz. A bypassed register joins two stages into one path, and
every other setting of the depth attributes is a bypass setting, rated at
one clock period of 4,200 ps (238 MHz) for every mix of settings (Segment
Specification, section 8.2). The longest setting bypasses every register.
Its path from ``west_a`` through every stage of both slices to ``north_p``
needed 4,068 ps at SS on the routed tile of run T8, and the rating was set
132 ps above it. The hold padding of the west inputs (section 4.2) then
lengthened that path, so the tile's repair now closes setup in the bypass
mode as well, and the mode is one of the tile's sign-off modes, at both
tile levels.

The least period of each single setting on the routed tile of run T8 is
listed below for comparison (rounded up to 10 ps). These figures carry no
margin and are not ratings, and the padding of the west inputs since then
lengthens the settings that start at a west pin. They were not measured on
the derivative's tile.

============  ================================================  ============
Setting       Stages joined into one path                       Least period
============  ================================================  ============
AREG = 1      ``west_a`` into the A:B operand and the ALU       1,720 ps
AREG = 0      ``west_a`` into the pre-adder and the A:B         1,720 ps
              operand
BREG = 0      ``west_b`` into the Booth recoder and the A:B     1,990 ps
              operand
CREG = 0      ``west_c`` into the ALU and the pattern detector  1,600 ps
DREG = 0      ``west_d`` into the pre-adder                     1,180 ps
ADREG = 0     Pre-adder and Booth multiplier                    1,430 ps
MREG = 0      Booth multiplier and ALU                          1,950 ps
PREG = 0      ALU and detector into ``east_``, ``north_`` and   2,660 ps
              the next slice's ALU
all bypassed  West pins through every stage of both slices to   4,070 ps
              ``north_p``
============  ================================================  ============

A bypassed chain can cross tile edges. With PREG = 0 in consecutive slices
the P cascade runs from one slice's ALU into the next with no register
between them, and the A and B cascades do the same when AREG or BREG
bypasses their registers and the next slice takes ACIN or BCIN. Through all
fourteen tiles such a chain needs about 19.2 ns at SS (run S6). It was not
measured through the derivative's twelve tiles. The 4,200 ps rating
therefore holds only when the top slice of every tile, slice 2k+1 of tile
k, keeps a register on each north cascade output, as listed below (Segment
Specification, section 8.2).

===========  ====================================================
Output       Registered when
===========  ====================================================
``north_p``  PREG = 1
``north_b``  BREG = 1
``north_a``  AREG = 2, whatever ACOUT_SEL holds, or AREG = 1 with
             ACOUT_SEL = 1 (A2 stage)
===========  ====================================================

Under this rule every path that crosses a tile edge starts at a register,
as in the rated configuration, and the tile's bypass rating covers every
path. The rule also keeps the ``north_`` outputs registered, so the joint
between segments is the same as in the rated configuration. The other
slices and the top slice's other attributes are free. A configuration that
breaks the rule is outside rated use. A chain that it forms through n tiles
is rated per tile crossed, at n x 4,200 ps, a bound that is derived and not
signed off.

The flat timing script checks the segment in bypass at SS and FF, setup at
4,200 ps under the rule above and hold with every depth attribute free. The
bypass figures of both variants are listed below, west inputs included.

===========================================  ===============================  ===============================
Figure                                       28 slices                        24 slices
===========================================  ===============================  ===============================
Tile, setup at SS at 4,200 ps                +57.9 ps (run T10)               +147.6 ps (run T35)
Tile, hold at SS and FF                      +26.5 and +9.2 ps (run T10)      +25.7 and +8.3 ps (run T35)
Flat segment, setup at SS and FF             +791.9 and +2,059.0 ps           +880.2 and +2,091.8 ps
                                             (run S14)                        (run S34)
Flat segment, hold at SS and FF              +17.5 and +5.6 ps (run S14)      +16.1 and +5.2 ps (run S34)
===========================================  ===============================  ===============================

The segment's own timing views and sign-off cover the rated configuration
only. A device timer that sees bypass settings uses the tile's bypass views
(section 9) and applies the rule above.

9. Hand-off files
=================

9.1 Contents
------------

The hand-off of release 1.4 is that of the ECO levels with the released
tile: ``make ECO=1 handoff`` writes the views of ``tile`` and
``segment_eco`` into ``build/handoff_eco``, and ``make ECO=1 handoff
VARIANT=s24`` those of ``tile_s24`` and ``segment_s24_eco`` into
``build/handoff_s24_eco``. ``make handoff`` without ``ECO`` writes the
released levels of release 1.3 into ``build/handoff`` and
``build/handoff_s24``. ``make signoff`` writes all four. Each is made from
the routed databases and the views that the flow wrote, with an index in
``README.txt``. Every folder holds the same file names, because every
variant is the cells ``dsp_segment`` and ``dsp_tile``, so a device design
reads the views of one variant only. Timing views are written at SS
(0.63 V, 100 C) and FF (0.77 V, 0 C), one corner a session, without input
drivers and with no clock source latency, which the level above adds. The
files are listed below.

===============  ===================================================  =============================================
Folder           Files                                                Contents
===============  ===================================================  =============================================
``segment/``     ``dsp_segment.gds``                                  Layout, with the tile's layout in its cell
``segment/``     ``dsp_segment.lef``                                  Abstract, with every layer that the segment
                                                                      uses blocked over its outline
``segment/``     ``dsp_segment.v``                                    Netlist with 14 instances of ``dsp_tile``
                                                                      (12 in the derivative)
``segment/``     ``dsp_segment.spef``                                 Parasitics up to the tile pins
``segment/``     ``dsp_segment_func_SS.lib``,                         Timing models, rated configuration
                 ``dsp_segment_func_FF.lib``
``segment/``     ``dsp_segment_func.sdc``, ``dsp_segment_shift.sdc``  Constraints of the two modes
``segment/``     ``dsp_segment_pins.txt``                             Edge, layer and centre of every pin
``tile/``        ``dsp_tile.gds``, ``dsp_tile.lef``, ``dsp_tile.v``,  Layout, abstract, netlist and parasitics
                 ``dsp_tile.spef``
``tile/``        ``dsp_tile_func_SS.lib``, ``dsp_tile_func_FF.lib``   Timing models, rated configuration
``tile/``        ``dsp_tile_bypass_SS.lib``,                          Timing models, every depth attribute free
                 ``dsp_tile_bypass_FF.lib``
``tile/``        ``dsp_tile_func.sdc``, ``dsp_tile_shift.sdc``,       Constraints of the three modes
                 ``dsp_tile_bypass.sdc``
``tile/``        ``dsp_tile_pins.txt``                                Edge, layer and centre of every pin
``tile/slots/``  ``flow/tile/3_slots.tcl``, ``flow/tile/setup.tcl``,  Placement script of the register slots, the
                 ``3_floorplan.odb``, ``settings.sh``,                setup that it sources, the floorplan and
                 ``3_slots.txt``                                      settings that it reads, and the slots that it
                                                                      gave in the flow
===============  ===================================================  =============================================

The configuration that each Liberty view holds is listed below.

============================  ==================================  ==========================================
Views                         Configuration                       Use
============================  ==================================  ==========================================
``dsp_segment_func_*.lib``    Rated, the tiles seen through       Timing the segment in the device at
                              their rated views                   850 MHz

``dsp_tile_func_*.lib``       Rated, depth attributes held by     Timing the tile at 850 MHz, as the segment
                              case analysis                       itself does

``dsp_tile_bypass_*.lib``     Every depth attribute free, with    A device timer that sees bypass settings,
                              the combinational arcs of           under the chain rule of section 8
                              bypassed registers, at 4,200 ps
============================  ==================================  ==========================================

The constraints are written as the timer holds them, with every port budget
counted from the register clock pin nearest the mean arrival (section 4.2),
so they read without the sign-off command's helpers.

9.2 Reading the views back
--------------------------

``make handoff-check`` reads every view back in a fresh session for each
level, corner and mode: the abstracts and Liberty with the netlist and its
parasitics, then the mode's constraints. A session fails on any warning
while a view loads, on an unannotated net and on a constraint that matches
nothing. The check then reads the layouts against the abstracts, and the
tile's cell in the segment's layout against the tile's own. Last, it runs
the slot script from ``tile/slots`` and compares its slots with those of the
flow. ``make handoff-check-cases`` damages one view at a time, five cases in
all, and passes only if the check fails on each. Without ``VARIANT`` or
``ECO`` both targets read ``build/handoff``, with ``VARIANT=s24`` they read
``build/handoff_s24``, and with ``ECO=1`` the ECO folders. In the release
1.4 run the views of all four folders passed the check (5,949 segment pins
at 28 slices, 5,145 at 24), and each folder's five cases failed as they
should.

9.3 Register slots
------------------

The slot script places the A1, A2, B, D, AD, M0, M1 and P banks and the two
detect flags of both slices of the tile, 556 flops in 20 banks (runs T10 and
T35), into bit-ordered slots and fixes them before global placement
(Segment Specification, section 10.2). Each bank is a column of slots, one
bit a row with bit 0 southmost. To place the slots again, run the script
from ``tile/slots`` with the kit in ``$FLOW_HOME``::

    mkdir -p reports && . ./settings.sh && openroad -no_init -exit flow/tile/3_slots.tcl

It opens ``3_floorplan.odb``, which holds the tile's scan netlist on its
floorplan, places the registers, marks them FIRM and writes ``3_slots.odb``
and ``reports/3_slots.txt``. That report must match ``3_slots.txt``. The
script finds the registers by name (``u_slice0.a1_q_reg[0]`` and so on) and
sizes its columns from the core, so another floorplan of the same netlist,
saved as ``3_floorplan.odb`` in that folder, can be placed the same way. The
derivative's ``tile/slots`` folder holds its own floorplan and settings. The
slots of slot 0 (slice 2k) in runs T10 and T35 are listed below. Slot 1 has
the same columns from y = 22.14 µm in the released tile and from
y = 24.03 µm in the derivative's.

=======  ====  =========  ===================  =========  ===================
Bank     Bits  x, 28      y, 28                x, 24      y, 24
=======  ====  =========  ===================  =========  ===================
a1       30    2.538 µm   0.540 to 13.230 µm   2.538 µm   0.540 to 14.310 µm
b        18    3.996 µm   0.540 to 8.100 µm    3.996 µm   0.540 to 8.640 µm
d        27    5.454 µm   0.540 to 11.880 µm   5.454 µm   0.540 to 12.960 µm
a2       30    6.912 µm   0.540 to 13.230 µm   6.912 µm   0.540 to 14.310 µm
ad       27    12.312 µm  0.540 to 11.880 µm   11.826 µm  0.540 to 12.960 µm
m0       48    43.092 µm  0.540 to 21.060 µm   39.204 µm  0.540 to 22.680 µm
m1       48    44.550 µm  0.540 to 21.060 µm   40.662 µm  0.540 to 22.680 µm
p        48    71.766 µm  0.540 to 21.060 µm   64.962 µm  0.540 to 22.680 µm
detect   1     71.766 µm  21.330 µm            64.962 µm  23.220 µm
bdetect  1     71.766 µm  21.870 µm            64.962 µm  23.760 µm
=======  ====  =========  ===================  =========  ===================

10. Known misses
================

Release 1.2.1's run (runs T29 and S26, README, Release 1.2.1) gives
SIGNOFF PASS at both levels; the hand-off views are written from its
routed databases. Every project check passes in that run, each on its bad
inputs too. Release 1.2 (runs T27 and S23) missed one target, the
utilization of all levels (57.1% against 58% +- 0.5), which release 1.2.1
meets with 57.6% (section 1.1).

Close to a bound in run S26: the latest tile clock pin at FF arrives
246.6 ps after the ``clk`` pin, against the 250 ps that the specification
allows (241.6 ps in run S23); a device clock network that adds skew
between columns does not change this figure, which is the block's own.

Release 1.1 (runs T13 and S16) had no known miss. Of release 1.0's two
misses, the tile clock pin spread stays closed: 5.8 ps at SS and 6.2 ps at
FF in run S23 and 6.0 and 5.8 ps in run S26 (10 ps allowed; 14.7 and 15.2
ps in release 1.0). Its other, utilization above the tolerance (59.9%),
became release 1.2's miss below it, since closed. The first release
1.1 run (run S14, commit 92582c3) missed flat setup at ``north_a[2]`` by
3.6 ps; the ECO's port margin closed it (+8.1 ps in run S16, +13.0 ps in
run S23, +98.1 ps in run S26).

The derivative has no miss beyond those listed above for the segment. Its
levels gave SIGNOFF PASS in release 1.3's run (runs T35 and S34), with
``signoff run --release`` passing at both, and every project check passes
at ``VARIANT=s24``, each on its bad inputs too. Close to a bound in run
S34: the latest tile clock pin at FF arrives 243.3 ps after the ``clk``
pin, against the 250 ps bound, a margin of 6.7 ps.

Known weaknesses of both variants:

- The ``cfg_clk`` tree's root delay chain is sized at the clock stage from
  the placement estimate of the AXI bridge's ``clk`` registers, with no
  allowance for routing, and its length does not follow from the routed
  insertion it must match. After routing the chain comes out late, and the
  trim on extracted parasitics takes the lateness out by swapping root
  delay cells from LVT to SLVT: 27.3 ps late with 7 of its 18 cells swapped
  in the released segment (runs S28 and S33, release 1.2.1's databases), and 60.0 ps
  late with 16 of its 19 cells swapped in the derivative (run S34), both
  ending 0.3 ps late at SS (the trim stage's report). A root of mixed
  thresholds tracks the ``clk`` tree's cells less closely from SS to FF: the
  ``cfg_clk`` registers lie +7.4 ps from the bridge's ``clk`` registers at
  SS and -11.0 ps at FF in the released segment, and +8.3 and -1.6 ps in
  the derivative (section 4.3), a phase that moves by 18.4 and 9.9 ps
  between the corners. Setup and hold of the crossings are met at both
  corners at sign-off in both variants (section 4.3). A chain whose
  length follows from the tiles' insertion is later work; it changes no
  database of release 1.3.
