.. ---------------------------------------------------------------------------
.. release_run_1_2.rst : the release 1.2 run from an empty build folder
.. ---------------------------------------------------------------------------

=====================================================
Release 1.2 run (tile T27, segment S23)
=====================================================

1. Run
======

``make signoff`` ran in a fresh clone of the repository at commit 7e0019b,
into an empty build folder, at 8 threads. No stage was copied in from an
earlier build, and nothing was committed into the clone while it ran. It
started at 06:00:41 and ended at 09:42:35 (13,314 s) with the two SIGNOFF PASS lines and one
failed step, the segment's floorplan check on the utilization of all levels
(the known miss in signoff/pending):

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS segment: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: failed: segment-check-final

Beside it, for most of its build steps, the machine ran a second fresh
clone of the same commit into another empty build folder at 8 threads
(runs T28 and S24, ``make tile tile-handoff segment segment-views``, 5,964
s) and the segment at 20 and 22 strip rows (runs S21 and S22,
runs/segment_utilization.rst), so its time is not the flow's time alone.

Commit 7e0019b differs from the commit of runs T25 and S20 (bee42d4) only in
documents and records. The later commits that carry this record change
only documents, records, signoff/pending and runs/checksums/.

2. Databases
============

``scripts/stage_checksums.sh`` on the release run's build gave the lists
now in runs/checksums/. ``scripts/compare_runs.sh`` found every entry of
runs T28 and S24 equal to them, 21 at the tile and 27 at the segment, from
synthesis to the final DEF, SPEF and views; the same script found the
build of runs T25 and S20 equal to them as well. Release 1.2's databases
have thus been written three times from synthesis, twice from an empty
build folder.

.. code-block:: text

   stage                    tile             ck_tile.txt      result
   1_synth.v                d24112c2dd70963a d24112c2dd70963a same
   2_scan.odb               4f68287d0eb0ac32 4f68287d0eb0ac32 same
   3_floorplan.odb          23d174a13d783da2 23d174a13d783da2 same
   3_slots.odb              d4ed37f90d381d86 d4ed37f90d381d86 same
   4_pdn.odb                b743c7bd9f219518 b743c7bd9f219518 same
   5_place.odb              0a4e3e1936a89958 0a4e3e1936a89958 same
   5_stitch.odb             1ab8d9ef3528b743 1ab8d9ef3528b743 same
   6_cts.odb                174954d60c05bcfb 174954d60c05bcfb same
   6_grt.odb                8acaf946f4a2f5fe 8acaf946f4a2f5fe same
   6_route.odb              d99761bf1f61aad4 d99761bf1f61aad4 same
   6_routed.odb             edd1170727c4e57c edd1170727c4e57c same
   6_routed.def             5ed0bbb353dc3b25 5ed0bbb353dc3b25 same
   6_routed.spef            4660e4245a333c6c 4660e4245a333c6c same
   6_final.odb              cfc3eb0d59b10051 cfc3eb0d59b10051 same
   6_final.def              c3515d3d3681dde2 c3515d3d3681dde2 same
   6_final.spef             b4e5f75f418999e7 b4e5f75f418999e7 same
   views/dsp_tile.lef       d21a317ff9488a69 d21a317ff9488a69 same
   views/dsp_tile.v         3b032241f21bc7c2 3b032241f21bc7c2 same
   views/dsp_tile_SS.lib    ae966d64b9b92984 ae966d64b9b92984 same
   views/dsp_tile_TT.lib    3c525e7edad538e9 3c525e7edad538e9 same
   views/dsp_tile_FF.lib    0ff46baef98a81ac 0ff46baef98a81ac same
   stage                    segment          ck_segment.txt   result
   1_synth.v                d7d212fb464339d5 d7d212fb464339d5 same
   2_scan.odb               2cc0a06709a542cd 2cc0a06709a542cd same
   3_floorplan.odb          127fe3173984f286 127fe3173984f286 same
   4_pdn.odb                ae1ce600e3b94202 ae1ce600e3b94202 same
   5_place.odb              6d0494f89f9e9a02 6d0494f89f9e9a02 same
   6_clock.odb              fac01a6c5034cb4c fac01a6c5034cb4c same
   6_cts.odb                f2e42e6989c59a4d f2e42e6989c59a4d same
   6_grt.odb                bc2f1cc0619472cb bc2f1cc0619472cb same
   6_trunk_trunk.odb        269547dc662d947c 269547dc662d947c same
   6_trunk_feed.odb         0f608955406933b0 0f608955406933b0 same
   6_trunk_level3.odb       c57cc44072bf837a c57cc44072bf837a same
   6_trunk_level2.odb       4ed3acef42ef1ae4 4ed3acef42ef1ae4 same
   6_trunk.odb              ae4acf2b36b8edcd ae4acf2b36b8edcd same
   6_trunk.def              0756c63f654ad505 0756c63f654ad505 same
   6_route_held.odb         c1ee69ce87deb380 c1ee69ce87deb380 same
   6_route.odb              e7f087f621df640e e7f087f621df640e same
   6_route.spef             9d8450acfe019549 9d8450acfe019549 same
   6_spine.odb              b9c6721cbcb575b5 b9c6721cbcb575b5 same
   6_trim.odb               eee202ff2bd6f3bd eee202ff2bd6f3bd same
   6_eco.odb                ab719d9e1544f239 ab719d9e1544f239 same
   6_final.odb              e7fc4ad31d5db20e e7fc4ad31d5db20e same
   6_final.def              0f3dfd9d236a6f92 0f3dfd9d236a6f92 same
   6_final.spef             f3436505013de1fd f3436505013de1fd same
   views/dsp_segment.lef    0e8819e305a211bb 0e8819e305a211bb same
   views/dsp_segment.v      b3f551654e60ded2 b3f551654e60ded2 same
   views/dsp_segment_SS.lib f68472afaaa0bbeb f68472afaaa0bbeb same
   views/dsp_segment_FF.lib 61a7718c68e1ec39 61a7718c68e1ec39 same

(Left: runs T28 and S24; right: the lists of the release run.)

3. Sign-off
===========

``signoff run`` gave SIGNOFF PASS at both levels, the tile with 28 checks
passed and the segment with 30, the lock and the record checks included
(against runs/signoff.csv as runs T25 and S20 had renewed it):

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS segment: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Of the 95 figures of the tile's report and the 96 of the segment's, every
one equals that of runs T25 and S20 but the RTL simulation's wall time
(``rtl_simulation_s``). The release's figures are therefore those of
runs/power_recovery.rst, sections 4 to 6:

=====================================  ================  ================
Figure                                 Tile (T27)        Segment (S23)
=====================================  ================  ================
Power, TT, workload window             5.516 mW          80.137 mW
Goal                                   5.67 mW           82.2 mW
Setup at SS, ``func``                  +5.1 ps           +20.0 ps
Setup at SS, ``bypass`` (4,200 ps)     +130.6 ps
Hold at FF                             +6.2 ps           +7.8 ps
Static IR drop                         0.20%             1.48%
Cell area (own cells)                  2,109.0 µm²       710.1 µm²
Placed cells (own)                     17,892            8,169
Die                                    3,357.1 µm²       53,789.6 µm²
Mutants caught                         100% and 100%     100% and 95%
Coverage, lines and branches           100% and 100%     99.7% and 99.5%
=====================================  ================  ================


4. Project checks
=================

Every project check passed but ``make segment-check-final``, and every
bad-input case failed as it should (49 cases, none missed):

- ``segment-check-final``: ``FAIL: utilization 57.1% over all levels, 58.0%
  +- 0.5 required``, its only fault (runs/segment_utilization.rst).
- ``tile-check-final``: clean, 556 slotted registers;
  ``tile-check-delay-cells``: 851 delay cells, clean.
- ``segment-check-clocks``: clean at SS and FF, tile clock pins 5.8 and 6.2
  ps apart, strip -1.4 and +0.0 ps from the tiles' registers, its own
  registers 28.7 and 20.6 ps apart, latest tile clock pin 241.6 ps at FF,
  trunk halves 0.0969 and 0.0974 fF/µm; ``segment-check-spine``: 16 wires,
  unchanged.
- ``flat-timing``: ``func`` +13.0 / +21.4 ps setup / hold at SS, +180.1 /
  +6.2 ps at FF; ``shift`` +2,469.4 / +21.4 ps at SS; ``bypass`` at 4,200
  ps +845.8 / +21.4 ps at SS, +2,078.1 / +6.2 ps at FF; 258,657 cells.
- ``scan-shift``: 9 chains, 15,518 flops; ``reset-x``, ``axi-idle-proof``,
  ``rtl-equiv`` (every register and output of the tile and the slice equal
  release 1.1.1's), ``vt-share`` and ``handoff-check`` (both levels'
  views read back) passed.
- ``power-breakdown`` passed; its tables, regenerated with the run names
  by ``make power-breakdown POWER_TILE_RUN="run T27" POWER_SEGMENT_RUN="run
  S23"`` on the run's sign-off folders, are the pages in doc/generated/.
  ``scripts/pin_order.py`` on the run's abstracts changed only the
  segment's width in doc/generated/pin_order.rst.

5. Record and release verdicts
==============================

The record and release runs ran from another clone, at commit 054490d
(which adds runs/checksums/, the utilization record and the pending row's
new text to 7e0019b, and no flow, RTL, constraint, limits or setting
file), whose ``build`` folder points at the release run's. Nothing was
written into the running clone. Each run had its own ``--out`` and 4
threads; the tile's two ran while the release run built the segment, the
segment's two while it ran its sign-off and checks. Both read the tile's
sign-off report of run T27 (``build/signoff_tile``).

========================================  ==================================
Command                                   Verdict
========================================  ==================================
``signoff run signoff/tile.toml           SIGNOFF PASS, 27 checks passed;
--record``                                record N/A (14 figures written,
                                          runs/signoff.csv unchanged)
``signoff run signoff/tile.toml           SIGNOFF PASS, 28 checks passed,
--release``                               lock and record included
``signoff run signoff/segment.toml        SIGNOFF PASS, 29 checks passed;
--record``                                record N/A (15 figures written,
                                          runs/signoff.csv unchanged)
``signoff run signoff/segment.toml        SIGNOFF PASS, 30 checks passed,
--release``                               lock and record included
========================================  ==================================

signoff/pending held one row, the project's own ``segment_floorplan`` (the
utilization of all levels, 57.1% against 58% +- 0.5, missed after three
attempts, runs/segment_utilization.rst); it names no sign-off check, and
the release runs passed with it. runs/signoff.csv was written with the
figures it already held from runs T25 and S20.

