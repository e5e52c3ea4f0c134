.. ---------------------------------------------------------------------------
.. derivative_s24.rst : the 24-slice derivative's first builds
.. ---------------------------------------------------------------------------

===========================================================================
24-slice derivative, tile_s24 and segment_s24 (runs T31 to T33, S28 to S32)
===========================================================================

1. Builds
=========

The derivative is the segment at SLICES = 24, twelve tiles above the same
strip, built from the same RTL with the define ``DSP_SLICES=24`` in its
design description (Segment Specification, section 15). Its levels build
with ``make VARIANT=s24`` into build/tile_s24 and build/segment_s24 at 4
threads, beside the released levels at 8. Every run below was made from
an empty build folder for the derivative; ``tile_s24`` took the released
tile's netlist and scan database (``make tile-scan``), which are the same
for both tiles.

The runs are listed below.

=====  ===========  ===========================================  ==================
Run    Level        What                                         Result
=====  ===========  ===========================================  ==================
T31    tile         released tile rebuilt with the variant       21 of 21 stages at
                    flow                                         release 1.2.1's
                                                                 checksums
S28    segment      released segment rebuilt, twice (after the   28 of 28 stages at
                    define, and after the spine route's guard)   release 1.2.1's
                                                                 checksums
T32    tile_s24     tile at 1,258 sites and 174 rows, to         SIGNOFF PASS, 26
                    sign-off and ``--record``                    checks
S29    segment_s24  floorplan stage on T32's placed outline      57.8%, aspect 7.97
                    with the released tile's timing view
S30    segment_s24  first build, to sign-off                     SIGNOFF FAIL:
                                                                 routing (2 M6
                                                                 markers)
S31    segment_s24  rebuilt from the spine route with its        SIGNOFF PASS, 29
                    guides widened over the tracks, to           checks
                    sign-off and ``--record``
T33    tile_s24     second build from empty, fresh clone         equal to T32 at
                                                                 all 21 stages
S32    segment_s24  second build from empty, fresh clone         equal to S31 at
                                                                 all 28 stages
=====  ===========  ===========================================  ==================

2. Released levels unchanged
============================

The edit of rtl/dsp_segment.sv moved the slice count's default into a
define, and synthesis now reads the design description's defines and
fails where the flow's count differs from it. Synthesis writes its netlist
without source attributes, so the segment's netlist kept its checksum.
Runs T31 and S28, with every later flow change in place, matched
runs/checksums/tile.txt and segment.txt at all 21 and 28 stages
(``scripts/compare_runs.sh``), so no netlist or DEF comparison was needed.
The benches' 28-slice runs print the same workload figures as before
(tile 78.351 to 2,261.007 ns, segment 339.864 to 2,522.520 ns, 28 MAC a
cycle), since only the ``axi`` run of the segment bench grew, by the
refused accesses to slices 28 to 31.

3. Outline
==========

The plan's tile formula gives a 69.17 x 46.98 µm tile core at TILES = 12,
which left the segment at 57.0 to 57.2% at its floors. The tile's core was
instead set to 1,258 sites and 174 rows (67.932 x 46.98 µm), and the
segment's floorplan stage was run on it before the tile was routed (run
S29, the tile's LEF written from T32's placement, the released tile's SS
view for the cell area):

.. code-block:: text

   die                          76.032 x 598.59 um
   core                         74.952 x 597.51 um
   aspect (core)                7.97
   tile pitch                   49.152 um
   core area um2                44784.6 (target 44784.6)
   utilization, all levels      57.8%

The plan's estimate was a 74.95 x 597.5 µm core at 58.0% and a die of
about 45,500 µm²; the floorplan gives 45,512 µm², and the routed segment
58.0% (run S31, ``make segment-check-final``).

4. Tile (run T32)
=================

The taller tile lengthens the P cascade to the north pins. The tile was
judged at placement and global route before the detailed route. The
figures are listed below beside the released tile's stages.

==================================  ================  ================
Figure                              tile (T31)        tile_s24 (T32)
==================================  ================  ================
Placement, ``north_p`` out          +8.9 ps           -2.2 ps
Global route, all paths at SS       -0.0 ps           +0.2 ps
Global route, ``bypass`` at SS      not run           +100.1 ps
Sign-off, ``func`` setup at SS      +5.1 ps           +5.0 ps
Sign-off, ``bypass`` setup at SS    +130.6 ps         +147.6 ps
Sign-off, hold at FF                +6.2 ps           +8.3 ps
Utilization                         65.8%             66.6%
Hold delay cells                    851               948
Placed cells                        17,892            17,903
Power, workload window (TT)         5.516 mW          5.459 mW
IR drop                             0.20%             0.19%
==================================  ================  ================

The repair at clock tree synthesis and global route closed the placement
miss, and the threshold swaps on the routed tile (28 cells) left +5.0 ps.
The tile's power on its own window of twelve parts is 1.0% below the
released tile's, so no explanation against the 2% margin is needed.

5. Segment, first build (run S30)
=================================

Sign-off failed on routing, levels and record:

.. code-block:: text

   rules/Metal_Spacing/M6 fail 2 in .../routing/violations.txt:
     VDD and clock_spine_10_out at 74.254 498.627 um,
     VDD and clock_spine_10_out at 74.254 498.735 um
   dsp_tile fail build/signoff_tile_s24/report.json says FAIL
   run error runs/signoff.csv has no row for segment_s24

The level-2 spine route had left the same two markers in its own report
(6_trunk_level2_drc.rpt), through ten iterations and through thirty in a
trial, and nothing stopped the stage. Its global route guides put each
level-2 net's M7 in the gcell column over the tile's east edge (72.39 to
72.96 µm), while the part may use M7 only on its own track (75.088 µm). The
router kept the track but, at y 498.6 µm, left it on two M6 wires that ran
west to the guide's column and back, across the VDD strap's via stack to
the row's rail, within M6's spacing of its pad. The released segment's
spine nets have off-track guides too, and routed clean.

Fix (commit 5c5a539): a spine part whose route leaves any DRC marker now
stops the stage, and the derivative (``SEGMENT_TRUNK_GUIDES_TO_TRACK``)
widens each spine net's M7 guides over the gcell column of its own track
before the part's route. The level-2 route then converged to 0 markers
with one straight M7 run for each net. The released segment keeps the
guides as routed; its spine parts and every later stage kept release
1.2.1's checksums. The levels and record failures were the missing rows
of runs/signoff.csv, which ``signoff run --record`` wrote (section 7).

6. Segment (run S31)
====================

S31 rebuilt the segment from the spine route. The results are listed
below beside the released segment's release run.

====================================  ====================  ====================
Figure                                segment (S26)         segment_s24 (S31)
====================================  ====================  ====================
Setup at SS                           +79.6 ps              +73.4 ps
Hold at SS / FF                       +20.0 / +9.7 ps       +16.1 / +5.2 ps
Flat ``func`` at SS, setup / hold     +13.0 / +20.0 ps      +9.5 / +16.1 ps
Flat ``bypass`` at SS, setup          +845.9 ps             +880.2 ps
Tile clock pins, SS / FF              6.0 / 5.8 ps          5.7 / 5.9 ps
Strip from the tiles, SS / FF         -0.5 / +0.4 ps        -0.3 / -0.6 ps
Strip's own skew, SS / FF             21.9 / 16.8 ps        11.3 / 9.7 ps
Latest tile clock pin at FF           246.6 ps              243.3 ps
Trunk halves, fF a µm                 0.0974 / 0.0969       0.0553 / 0.0555
Die                                   53,297.5 µm²          45,512.0 µm²
Utilization, all levels               57.6%                 58.0%
Power, workload window (TT)           80.11 mW              67.74 mW
Own cells' power                      2.89 mW               2.24 mW
IR drop                               0.54%                 0.76%
Placed cells, all levels              258,696               222,286
SLVT, all levels                      0.4%                  0.4%
====================================  ====================  ====================

The trunk runs in one M7 wire from 179.3
to 571.7 µm across the root cell's middle (375.7 µm), the geometry of the
segment clock check's known fault: the check of release 1.2.1 fails on
S31's layout with ``trunk's south half: 0.0 um, 27.002 fF measured``, and
the new check, which takes each half from the wire graph, passes. The
``cfg_clk`` tree's delay chain came out 60.0 ps late at the trim (27.3 ps
in the released segment) and the trim swapped 16 of its 19 root delay
cells to SLVT to reach +0.3 ps.

Every project check passed at ``VARIANT=s24`` on runs T32 and S31 with
its bad inputs: the floorplan, clock, spine, delay-cell, scan-shift,
four-state reset, AXI idle-term proof, flat timing, SLVT share and hand-off
checks. The AXI idle-term proof and the reset check ran on S30's RTL,
which S31 shares.

7. Record rows
==============

``signoff run --record`` on runs T32 and S31 gave SIGNOFF PASS at
``tile_s24`` (26 checks) and ``segment_s24`` (29 checks) and wrote their
rows of runs/signoff.csv. The stage checksums of those builds are in
runs/checksums/tile_s24.txt and segment_s24.txt.

8. CI
=====

CI (``.ci/run``, ``make -j 4 --output-sync=target ci``) runs the
derivative's lock, design, bench, mutants and coverage checks, places
``tile_s24`` from the released tile's scan database with its setup and
floorplan checks and ``signoff run --early``, and runs ``--early`` on
``segment_s24``'s synthesized netlist, beside the released levels' checks
in one make of 15 threads. The two segment mutant runs, the longest, start
first at 6 and 5 threads. A rehearsal with an empty HOME in a fresh clone
of commit 5c5a539 with the CI files of commit 60f214b passed in 605 s,
with this session's flow using about 3 cores beside it. A second
rehearsal of commit 27b4161, with the repeat build of section 9 running
beside it at 4 threads, passed in 588 s. Each target timed alone is listed
below.

==================================  =================  =================
Target                              Released, s        Derivative, s
==================================  =================  =================
Bench and mutants, segment          555 at 6 threads   509 at 4 threads
Bench and mutants, tile             43 at 3 threads    48 at 3 threads
Coverage, segment                   81 at 3 threads    70 at 3 threads
Coverage, tile                      21 at 3 threads    17 at 3 threads
Tile through placement, checks      133 and 40         173 in all
``--early``, segment netlist        88                 75
==================================  =================  =================

9. Repeatability
================

A second build of the derivative (runs T33 and S32, ``make VARIANT=s24
tile tile-handoff segment segment-views`` at 4 threads) ran in a fresh
clone of commit f82241c into an empty build folder, with only the released
tile's synthesis and scan stages built first as the flow does.
``scripts/compare_runs.sh`` found every stage equal to runs T32 and S31,
21 at the tile and 28 at the segment, from synthesis to the final DEF,
SPEF and views (runs/checksums/tile_s24.txt and segment_s24.txt). Run T32
was built before the spine route's guard and guide settings were
committed, which do not touch the tile.

10. Not run here
================

The release 1.3 run, ``signoff run --release`` at the derivative's levels
and the derivative's build from the release commit were not part of these
builds. They were made afterwards in release 1.3's run (runs T34, S33, T35
and S34, runs/release_run_1_3.rst), whose derivative stages equal runs T32
and S31 at all 21 and 28 stages.
