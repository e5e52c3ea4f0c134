.. ---------------------------------------------------------------------------
.. release_run_1_2_1.rst : the release 1.2.1 run from an empty build folder
.. ---------------------------------------------------------------------------

=======================================================
Release 1.2.1 run (tile T29, segment S26)
=======================================================

1. Run
======

``make signoff`` ran in a fresh clone of the repository at commit 0715bb0,
into an empty build folder, at 8 threads (the flow's default). No stage was
copied in from an earlier build, and nothing was committed into the clone
while it ran. It started at 13:54:15 and ended at 17:42:23 (13,688 s)
with the two SIGNOFF PASS lines and no failed step:

.. code-block:: text

   SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS segment: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff: no step failed, verdicts above

The clone lay in a folder beside which no copy of the lock stood, so the
sign-off's lock check had nothing to compare and was not applicable in this
run; the release runs of section 5, from a clone beside the lock, passed
it at both levels.

Beside it, for its build steps, the machine ran a second fresh clone of the
same commit into another empty build folder at 8 threads (runs T30 and
S27, ``make tile tile-handoff segment segment-views``, 6,093 s), and the
record and release runs of section 5.

Commit 0715bb0 differs from release 1.2's commit 7e0019b in the segment's
floorplan script, its settings (``flow/segment.mk``), the new reroute stage
(``flow/segment/6_reroute.tcl``, with ``6_release.tcl`` taking the
databases it restores from the environment), the final stage's input,
the checksum script's stage list, runs/signoff.csv (renewed by run S25)
and signoff/pending (emptied). The later commits that carry this record
change only documents, records and runs/checksums/.

2. Databases
============

``scripts/stage_checksums.sh`` on the release run's build gave the lists
now in runs/checksums/. ``scripts/compare_runs.sh`` found every entry of
runs T30 and S27 equal to them, 21 at the tile and 28 at the segment, from
synthesis to the final DEF, SPEF and views. The tile's list equals release
1.2's (runs T27 and T28) at every stage, and the segment's equals the
scratch build S25 (runs/segment_utilization.rst, attempt 4) at every
stage, so release 1.2.1's segment databases have been written three times
from synthesis, twice from an empty build folder.

.. code-block:: text

   stage                    tile             tile.txt         result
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
   stage                    segment          segment.txt      result
   1_synth.v                d7d212fb464339d5 d7d212fb464339d5 same
   2_scan.odb               2cc0a06709a542cd 2cc0a06709a542cd same
   3_floorplan.odb          23f18b33e55b3172 23f18b33e55b3172 same
   4_pdn.odb                0b1382e6654f0794 0b1382e6654f0794 same
   5_place.odb              f695e62b9e21dfaa f695e62b9e21dfaa same
   6_clock.odb              13cbc7a56ae34932 13cbc7a56ae34932 same
   6_cts.odb                988fabe3f30765d8 988fabe3f30765d8 same
   6_grt.odb                0de0ae7dcc5122c5 0de0ae7dcc5122c5 same
   6_trunk_trunk.odb        31c0551c41f4239f 31c0551c41f4239f same
   6_trunk_feed.odb         518463cd6c4c0a6b 518463cd6c4c0a6b same
   6_trunk_level3.odb       40a0f02adf38e586 40a0f02adf38e586 same
   6_trunk_level2.odb       e54b254e91db0af5 e54b254e91db0af5 same
   6_trunk.odb              9a575d5a34ec3d28 9a575d5a34ec3d28 same
   6_trunk.def              576a1d118a1fd98b 576a1d118a1fd98b same
   6_route_held.odb         89ab6d00fa98af10 89ab6d00fa98af10 same
   6_route.odb              b3034d3d4d8913cf b3034d3d4d8913cf same
   6_route.spef             e9257142a1c7fc2b e9257142a1c7fc2b same
   6_spine.odb              4d034c4858ef57ab 4d034c4858ef57ab same
   6_trim.odb               c182c15619e41adf c182c15619e41adf same
   6_eco.odb                c182c15619e41adf c182c15619e41adf same
   6_reroute.odb            b7e2325db5ef8ec5 b7e2325db5ef8ec5 same
   6_final.odb              c46e635c03e26241 c46e635c03e26241 same
   6_final.def              df9047ca3f4c0774 df9047ca3f4c0774 same
   6_final.spef             7350f5e2b32749d3 7350f5e2b32749d3 same
   views/dsp_segment.lef    956f277a1a62cfbb 956f277a1a62cfbb same
   views/dsp_segment.v      9d9efd8800a7ce82 9d9efd8800a7ce82 same
   views/dsp_segment_SS.lib d0683f70522bb2f0 d0683f70522bb2f0 same
   views/dsp_segment_FF.lib c68d625fd95fed39 c68d625fd95fed39 same

(Left: runs T30 and S27; right: the lists of the release run.)

3. Sign-off
===========

``signoff run`` gave SIGNOFF PASS at both levels, the tile with 27 checks
passed and the segment with 29, the record checks included (against
runs/signoff.csv as run S25 had renewed it at the segment; the tile's rows
are run T25's), and the lock not applicable (section 1):

.. code-block:: text

   SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS segment: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The segment's figures are those of run S25 (runs/segment_utilization.rst,
section 5), and the tile's those of runs T25 and T27:

=====================================  ================  ================
Figure                                 Tile (T29)        Segment (S26)
=====================================  ================  ================
Power, TT, workload window             5.516 mW          80.111 mW
Goal                                   5.67 mW           82.2 mW
Setup at SS, ``func``                  +5.1 ps           +79.6 ps
Setup at SS, ``bypass`` (4,200 ps)     +130.6 ps
Hold at FF                             +6.2 ps           +9.7 ps
Static IR drop                         0.20%             0.54%
Cell area (own cells)                  2,109.0 µm²       712.9 µm²
Placed cells (own)                     17,892            8,208
Die                                    3,357.1 µm²       53,297.5 µm²
Wire length                            90,525 µm         35,122 µm
Mutants caught                         100% and 100%     100% and 95%
Coverage, lines and branches           100% and 100%     99.7% and 99.5%
=====================================  ================  ================

4. Project checks
=================

Every project check passed, and every bad-input case failed as it should
(50 cases, none missed):

- ``segment-check-final``: clean, utilization 57.6% over all levels,
  widest channel 1.200 µm, port buffers 4,228 west, 1,400 east, 104 north
  and 217 south. ``tile-check-final``: clean, 556 slotted registers;
  ``tile-check-delay-cells``: 851 delay cells, clean.
- ``segment-check-clocks``: clean at SS and FF, tile clock pins 6.0 and 5.8
  ps apart, strip -0.5 and +0.4 ps from the tiles' registers, its own
  registers 21.9 and 16.8 ps apart, latest tile clock pin 246.6 ps at FF
  (250 allowed), trunk halves 0.0974 and 0.0969 fF/µm;
  ``segment-check-spine``: 17 wires, unchanged after the route and the
  ECO reroute.
- ``flat-timing``: ``func`` +13.0 / +20.0 ps setup / hold at SS, +234.0 /
  +6.2 ps at FF, the north ports +98.1 ps at SS; ``shift`` +2,489.8 / +20.0
  ps at SS, +2,964.4 / +6.2 ps at FF; ``bypass`` at 4,200 ps +845.9 / +20.0
  ps at SS, +2,078.3 / +6.2 ps at FF; 258,696 cells.
- ``scan-shift``: 9 chains, 15,518 flops; ``reset-x``, ``axi-idle-proof``,
  ``rtl-equiv`` (every register and output of the tile and the slice equal
  release 1.1.1's), ``vt-share`` (SLVT 0.4% of all levels) and
  ``handoff-check`` (both levels' views read back) passed.
- ``power-breakdown`` passed; its tables, regenerated with the run names
  by ``make power-breakdown POWER_TILE_RUN="run T29" POWER_SEGMENT_RUN="run
  S26"`` on the run's sign-off folders, are the pages in doc/generated/.
  ``scripts/pin_order.py`` on the abstracts changed only the segment's
  height in doc/generated/pin_order.rst, and ``make pictures`` drew
  doc/images/segment.png (both from the second build's databases, which
  equal the release run's).

5. Record and release verdicts
==============================

The record and release runs ran from another clone, at commit 1315051
(which adds documents to 0715bb0 and changes no flow, RTL, constraint,
limits or setting file, nor runs/signoff.csv or signoff/pending), lying
beside the lock, whose ``build`` folder points at the release run's.
Nothing was written into the running clone. Each run had its own
``--out``; the tile's two ran at 4 threads while the release run built the
segment, the segment's at 4 and 3 threads while it ran its sign-off and
checks. Both read the tile's sign-off report of run T29
(``build/signoff_tile``).

========================================  ==================================
Command                                   Verdict
========================================  ==================================
``signoff run signoff/tile.toml           SIGNOFF PASS, 27 checks passed;
--record``                                record N/A (runs/signoff.csv
                                          unchanged)
``signoff run signoff/tile.toml           SIGNOFF PASS, 28 checks passed,
--release``                               lock and record included
``signoff run signoff/segment.toml        SIGNOFF PASS, 29 checks passed;
--record``                                record N/A (runs/signoff.csv
                                          unchanged)
``signoff run signoff/segment.toml        SIGNOFF PASS, 30 checks passed,
--release``                               lock and record included
========================================  ==================================

signoff/pending was empty. runs/signoff.csv was written with the figures
that run S25 had given it, which the release run repeats.
