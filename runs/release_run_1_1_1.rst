.. ---------------------------------------------------------------------------
.. release_run_1_1_1.rst : the release 1.1.1 run from an empty build folder
.. ---------------------------------------------------------------------------

=====================================================
Release 1.1.1 run (tile T16, segment S18)
=====================================================

1. Run
======

``make signoff`` ran in a fresh clone of the repository at commit 1f00f8b,
into an empty build folder, at 8 threads. No stage was copied in from an
earlier build, and nothing was committed into the clone while it ran. It
started at 09:46 and ended at 11:37 (6,688 s) with ``signoff: no step
failed`` and the two SIGNOFF PASS lines.

Before it, three runs of the same flow were made on this machine:

- Runs T14 and S17 built both levels from an empty build folder at commit
  079f75c, to GDS and the tile's views (``make tile tile-handoff segment``),
  in about 60 minutes, while the testbench's workload window was written.
  They wrote the same databases as runs T13 and S16 at every stage.
- Run T15 was the first release run, at commit 0a80cf8. Its tile, built
  from empty, again matched run T13 at every stage and its sign-off matched
  run T13's figures except power and IR drop, but the record check failed:
  the two window figures of the testbench, ``bench_workload_start_ns`` and
  ``bench_workload_end_ns``, were not in runs/signoff.csv. ``make signoff``
  stops at a failed build step, so the segment was not built. Commit
  1f00f8b adds those figures to runs/signoff.csv (``signoff run --only
  bench --record`` at both levels) and changes nothing else.

2. Databases
============

Every stage database of both levels equals that of runs T13 and S16
(``scripts/compare_runs.sh`` against the release 1.1 run's build folder; a
SPEF's ``*DATE`` line is left out). The checksums are recorded in
runs/checksums/ (``make stage-checksums``), and ``make compare-checksums``
compares a later build with them.

.. code-block:: text

   stage                    tile             tile             result
   1_synth.v                86d090fb59f3128f 86d090fb59f3128f same
   2_scan.odb               173fefecf4b88762 173fefecf4b88762 same
   3_floorplan.odb          f1fc3fa80567771d f1fc3fa80567771d same
   3_slots.odb              c5ab31c6f87f1195 c5ab31c6f87f1195 same
   4_pdn.odb                42a675d71ea44135 42a675d71ea44135 same
   5_place.odb              c543218013b023c3 c543218013b023c3 same
   5_stitch.odb             e00e970a05acacba e00e970a05acacba same
   6_cts.odb                bca78036f7c91415 bca78036f7c91415 same
   6_grt.odb                57d00ad12d2cea2d 57d00ad12d2cea2d same
   6_route.odb              73aa36852467cec8 73aa36852467cec8 same
   6_routed.odb             8622573f9d1726c6 8622573f9d1726c6 same
   6_routed.def             64307ffcaf48c767 64307ffcaf48c767 same
   6_routed.spef            08b79ad645a82cf9 08b79ad645a82cf9 same
   6_final.odb              fef48fd1bc291670 fef48fd1bc291670 same
   6_final.def              03b24f615e18aa0c 03b24f615e18aa0c same
   6_final.spef             75071f042f519c4e 75071f042f519c4e same
   views/dsp_tile.lef       d21a317ff9488a69 d21a317ff9488a69 same
   views/dsp_tile.v         51224b464d5ab972 51224b464d5ab972 same
   views/dsp_tile_SS.lib    12d480ed1f35d244 12d480ed1f35d244 same
   views/dsp_tile_TT.lib    b3e5173ce3bcb048 b3e5173ce3bcb048 same
   views/dsp_tile_FF.lib    fdc4d6411b45873d fdc4d6411b45873d same
   stage                    segment          segment          result
   1_synth.v                d7d212fb464339d5 d7d212fb464339d5 same
   2_scan.odb               2cc0a06709a542cd 2cc0a06709a542cd same
   3_floorplan.odb          af08ed01c976baac af08ed01c976baac same
   4_pdn.odb                ed3708928f746dff ed3708928f746dff same
   5_place.odb              eb430494ad2c3bc6 eb430494ad2c3bc6 same
   6_clock.odb              a9b5fc1616252d4b a9b5fc1616252d4b same
   6_cts.odb                6ecf1696f5d6d9bd 6ecf1696f5d6d9bd same
   6_grt.odb                e541e6a7bcf99f65 e541e6a7bcf99f65 same
   6_trunk_trunk.odb        912d98702d17ca69 912d98702d17ca69 same
   6_trunk_feed.odb         e201aeed227b0bfc e201aeed227b0bfc same
   6_trunk_level3.odb       f4a4077cc984ec8a f4a4077cc984ec8a same
   6_trunk_level2.odb       cfa7edc93cd0cd80 cfa7edc93cd0cd80 same
   6_trunk.odb              0c5fa55f569f518c 0c5fa55f569f518c same
   6_trunk.def              ebef0ab4476de1c5 ebef0ab4476de1c5 same
   6_route_held.odb         5c6d4b223fd29ac9 5c6d4b223fd29ac9 same
   6_route.odb              42eab14481867ea6 42eab14481867ea6 same
   6_route.spef             adca0074cc7abeb4 adca0074cc7abeb4 same
   6_spine.odb              4d5f65aa70e88302 4d5f65aa70e88302 same
   6_trim.odb               9af947bb74aeaa85 9af947bb74aeaa85 same
   6_eco.odb                be76f18f78b8e80e be76f18f78b8e80e same
   6_final.odb              3a4aca024ec4d9fb 3a4aca024ec4d9fb same
   6_final.def              25ef800bfe847095 25ef800bfe847095 same
   6_final.spef             9d08804b634a97f7 9d08804b634a97f7 same
   views/dsp_segment.lef    80a4165a01a2476d 80a4165a01a2476d same
   views/dsp_segment.v      de4533f3f3da397c de4533f3f3da397c same
   views/dsp_segment_SS.lib 5eb936139175a88a 5eb936139175a88a same
   views/dsp_segment_FF.lib e660dfd5883ddc2a e660dfd5883ddc2a same

3. Sign-off
===========

``signoff run`` gave SIGNOFF PASS at both levels, the tile with 27 checks
and the segment with 30, the record check included. Every figure of both
reports equals that of runs T13 and S16 but the following, which come from
the workload window or are not figures of the design.

The figures that differ are listed below against release 1.1.

===============================  ==============  ==============
Figure                           T13 and S16     T16 and S18
===============================  ==============  ==============
Tile power                       5.374 mW        6.296 mW
Tile static IR drop              0.243%          0.238%
Segment power                    78.07 mW        91.25 mW
Of it, fourteen tiles            75.23 mW        88.14 mW
Segment static IR drop           1.215%          1.373%
Workload length, tile            5,118.7 ns      2,182.7 ns
Workload length, segment         2,546.0 ns      2,182.7 ns
===============================  ==============  ==============

The window figures ``bench_workload_start_ns`` and ``bench_workload_end_ns``
are new, and the RTL simulation time (``rtl_simulation_s``) is a wall time
of the simulator. Setup, hold, skew, area, cells, wire length, DRC, mutants
and coverage equal runs T13 and S16 to every digit.

The power figures are those of the workload window (Segment Specification,
section 13.3), 1,856 cycles from ``workload_start_ns`` to
``workload_end_ns``. The tile counts 6.296 mW, fourteen tiles 88.14 mW, and
the segment's own cells 3.11 mW. The static IR drop stays within 1.5% at
both levels, so the grid did not change. The segment's worst node lies in
the port-buffer rows above the top tile, whose rails carry no tile current,
and its drop moved with the segment's own cells (3.11 mW against 2.84 mW).
The power breakdown record gives both levels by unit and bank.

4. Project checks
=================

Every project check passed, each on its bad inputs too (47 cases, none
missed), with the figures of release 1.1: tile clock pins 7.6 ps apart at
SS and 7.9 ps at FF, strip -0.6 and -4.6 ps from the tiles' registers, its
own registers 28.9 and 24.4 ps apart, latest tile clock pin 240.1 ps at FF,
flat timing in ``func``, ``shift`` and ``bypass`` at SS and FF (``shift``
+2,641.8 ps setup at SS, worst hold +5.6 ps at FF), the scan shift, the
four-state reset, the AXI idle proof, the SLVT share, the hand-off
read-back and the power breakdown with its five bad inputs.

5. Record and release verdicts
==============================

The build folders of runs T16 and S18 were lost when the machine was
replaced, before ``signoff run --record`` and ``--release`` had been run on
them and recorded. The record and release verdicts therefore come from a
second release run of the same design on the replaced machine (runs T17
and S19):

- ``make signoff`` in a fresh clone at commit c02abfe, into an empty build
  folder, at 8 threads. Commit c02abfe differs from 1f00f8b only in
  documents and records (README, integration notes, design review, runs/
  and the generated power breakdown pages); no RTL, testbench,
  constraint, flow, limits or setting file differs. It started at 18:24
  and ended at 22:10 (13,566 s, about twice run T16's time, because the
  record and release runs below shared the machine with it from the tile's
  sign-off on) with ``signoff: no step failed`` and SIGNOFF PASS at both
  levels (tile 27 checks, segment 30).
- ``make compare-checksums`` on its build: all 21 tile and 27 segment
  entries equal runs/checksums/, from synthesis to the final DEF, SPEF and
  views. Runs T17 and S19 are thus a third from-empty rebuild with the
  same databases as runs T13, S16, T16 and S18, now on another machine.
  Run T16's and S18's sign-off reports went with that machine, so the
  comparison is with what was recorded of them: the figures of runs/signoff.csv
  that came from those runs' databases (all but the segment's setup slack,
  which was run S13's) and every
  figure that sections 3 and 4 and the README quote (power, its parts,
  IR drop and its node, slack, mutants, coverage, window, clock pins and
  flat timing in every mode and corner) are equal to every digit given.
  Every project check passed, each on its bad inputs. The power breakdown pages it regenerated
  differ from the committed ones only in the run named in their first
  line (the make call named no run).
- The record and release runs ran from a second clone of commit c02abfe
  whose ``build`` folder points at the run's, so nothing was written into
  the running clone, each with its own ``--out`` and 4 threads:

  ========================================  ==================================
  Command                                   Verdict
  ========================================  ==================================
  ``signoff run signoff/tile.toml           SIGNOFF PASS, 26 checks passed;
  --record``                                record N/A (14 figures written,
                                            the tile rows of runs/signoff.csv
                                            unchanged)
  ``signoff run signoff/segment.toml        SIGNOFF PASS, 29 checks passed;
  --record``                                record N/A (15 figures written;
                                            one row changed: setup slack from
                                            run S13's 0.043 ps to 12.249 ps)
  ``signoff run signoff/tile.toml           SIGNOFF PASS, 27 checks passed,
  --release``                               record included
  ``signoff run signoff/segment.toml        SIGNOFF PASS, 30 checks passed,
  --release``                               record included
  ========================================  ==================================

  signoff/pending was empty for both release runs. The segment's runs read
  the tile's sign-off report of run T17 (``build/signoff_tile``).

runs/signoff.csv now holds runs T17's and S19's figures at both levels. The
mutant check's one segment survivor is the AXI slave's ``!req_q`` idle
term, whose equivalence proof is ``make axi-idle-proof`` (passed in this
run).
