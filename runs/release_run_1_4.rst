.. ---------------------------------------------------------------------------
.. release_run_1_4.rst : the release 1.4 run of all six levels
.. ---------------------------------------------------------------------------

==============================================================================
Release 1.4 run (T36, S35, E10, T37, S36, E11)
==============================================================================

The runs are tile T36, segment S35 and segment_eco E10 (28 slices), and
tile_s24 T37, segment_s24 S36 and segment_s24_eco E11 (24 slices).

1. Release commit
=================

Release 1.4 is commit 0b835c9. The ECO levels' rows of runs/signoff.csv
and their stage checksums (runs/checksums/segment_eco.txt and
segment_s24_eco.txt) came from runs E6 to E9, built with the flow of commit
3fb540b. Between that commit and the release commit, nothing that a stage
or a check reads differs:

.. code-block:: text

   $ git diff --stat 3fb540b 0b835c9 -- rtl tb constraints designs flow scripts signoff eco Makefile '*.mk' tests model
   $

The commits between them changed only the README, documents, pictures,
the run records, runs/checksums/segment_s24_eco.txt and runs/signoff.csv
(segment_s24_eco's row, which run E7 recorded), so no row was renewed
before the run. ``signoff lock`` gave LOCK PASS (0 of 26 locked files
missing or changed) before the run.

2. Run
======

``make signoff`` ran in a fresh clone of commit 0b835c9, lying beside the
lock, into an empty build folder (a new folder under /var/cache), with no
stage copied in and nothing committed into the clone while it ran. It
built the released tile's scan database and the patched copy of the
sources (``eco-source``) first, then both level pairs side by side, the
released levels at 8 threads and the derivative's at 4 (the flow's pinned
counts), each pair's ECO level after the pair in a make of its own
(``ECO=1 ECO_BASE_BUILT=1``). It started on 24 December 2026 at 17:37:41
and ended at 22:13:56 (16,575 s), with no failed step:

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS segment: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS segment_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS tile_s24: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS segment_s24: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS segment_s24_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: no step failed at any level, verdicts above

The lock check applied at every level, since the clone lay beside the
lock, and passed. The record check compared each level with
runs/signoff.csv as committed and passed. The ECO levels pass one check
more than the released segments, ``frozen``.

3. Databases
============

``scripts/compare_runs.sh`` compared the release run's build folders with
the committed lists and found every stage equal: the four released levels
to release 1.3's lists (runs/checksums/tile.txt, segment.txt, tile_s24.txt
and segment_s24.txt, runs T34, S33, T35 and S34), and the ECO levels to
runs E6 and E7 (runs/checksums/segment_eco.txt and segment_s24_eco.txt,
which the second builds E8 and E9 had matched).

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
   stage                    segment_eco      segment_eco.txt  result
   1_synth.v                b3454c710cd19580 b3454c710cd19580 same
   eco_1_patch.odb          579cc02477f4d7d7 579cc02477f4d7d7 same
   eco_round.odb            579cc02477f4d7d7 579cc02477f4d7d7 same
   eco_2_route_held.odb     b7fcfd9d88fd22f3 b7fcfd9d88fd22f3 same
   eco_3_route.odb          f40610fb745b6c46 f40610fb745b6c46 same
   6_final.odb              127dd7b9a5a4dd8a 127dd7b9a5a4dd8a same
   6_final.def              a52b6f660c7d9487 a52b6f660c7d9487 same
   6_final.spef             fdf21a19d7b8a92d fdf21a19d7b8a92d same
   views/dsp_segment.lef    956f277a1a62cfbb 956f277a1a62cfbb same
   views/dsp_segment.v      5060d4d94de7dfe6 5060d4d94de7dfe6 same
   views/dsp_segment_SS.lib 924e8684683ec618 924e8684683ec618 same
   views/dsp_segment_FF.lib 49a8be09e419dc1f 49a8be09e419dc1f same
   stage                    tile_s24         tile_s24.txt     result
   1_synth.v                d24112c2dd70963a d24112c2dd70963a same
   2_scan.odb               4f68287d0eb0ac32 4f68287d0eb0ac32 same
   3_floorplan.odb          8e35cf7ba55de3a3 8e35cf7ba55de3a3 same
   3_slots.odb              214d484daefcb8e3 214d484daefcb8e3 same
   4_pdn.odb                8f34d2a38b60e3bc 8f34d2a38b60e3bc same
   5_place.odb              3241b73be08f4f44 3241b73be08f4f44 same
   5_stitch.odb             040b00e56332a0f7 040b00e56332a0f7 same
   6_cts.odb                779fb040ddfe7385 779fb040ddfe7385 same
   6_grt.odb                50eebfc57b52f3ad 50eebfc57b52f3ad same
   6_route.odb              91f030534bb2712b 91f030534bb2712b same
   6_routed.odb             a2b0e748b4f2a20c a2b0e748b4f2a20c same
   6_routed.def             0e34f65b0a09e386 0e34f65b0a09e386 same
   6_routed.spef            733ba5b14c1094cc 733ba5b14c1094cc same
   6_final.odb              96504cf423b14dfc 96504cf423b14dfc same
   6_final.def              13ca23f8a99297ff 13ca23f8a99297ff same
   6_final.spef             48820dbaea44b9b7 48820dbaea44b9b7 same
   views/dsp_tile.lef       a343d0c1939f7ad4 a343d0c1939f7ad4 same
   views/dsp_tile.v         8021490427784d43 8021490427784d43 same
   views/dsp_tile_SS.lib    45978b676693e182 45978b676693e182 same
   views/dsp_tile_TT.lib    ce80e0c68470c5e2 ce80e0c68470c5e2 same
   views/dsp_tile_FF.lib    294675ecf2eb8e35 294675ecf2eb8e35 same
   stage                    segment_s24      segment_s24.txt  result
   1_synth.v                640241267aefc897 640241267aefc897 same
   2_scan.odb               46cb889487c57963 46cb889487c57963 same
   3_floorplan.odb          036fac652eb69679 036fac652eb69679 same
   4_pdn.odb                770d5d325a0e613d 770d5d325a0e613d same
   5_place.odb              8cca782343d1e867 8cca782343d1e867 same
   6_clock.odb              dc47e8f121070c14 dc47e8f121070c14 same
   6_cts.odb                4949c58bb5d7d170 4949c58bb5d7d170 same
   6_grt.odb                53c73a90d7810e5d 53c73a90d7810e5d same
   6_trunk_trunk.odb        f2834a992c12bbe1 f2834a992c12bbe1 same
   6_trunk_feed.odb         2ae19008aa89932c 2ae19008aa89932c same
   6_trunk_level3.odb       f89645df47a9b8e0 f89645df47a9b8e0 same
   6_trunk_level2.odb       fe146eddb257737b fe146eddb257737b same
   6_trunk.odb              36f3a5b83f31aa2a 36f3a5b83f31aa2a same
   6_trunk.def              57cd6eff67b933b2 57cd6eff67b933b2 same
   6_route_held.odb         6405e55a1d76d552 6405e55a1d76d552 same
   6_route.odb              067a443c01dc834f 067a443c01dc834f same
   6_route.spef             ce78ba705ef61cc8 ce78ba705ef61cc8 same
   6_spine.odb              d30d2ebfc8bdba7a d30d2ebfc8bdba7a same
   6_trim.odb               45463a4010905c25 45463a4010905c25 same
   6_eco.odb                3fdd9a8cc19dd4b4 3fdd9a8cc19dd4b4 same
   6_reroute.odb            6e32576a92f7ccee 6e32576a92f7ccee same
   6_final.odb              9871239fd42d155a 9871239fd42d155a same
   6_final.def              323433891f80c891 323433891f80c891 same
   6_final.spef             903dd321846de2f3 903dd321846de2f3 same
   views/dsp_segment.lef    ed3a6dd2c2993d97 ed3a6dd2c2993d97 same
   views/dsp_segment.v      178377aba0e85268 178377aba0e85268 same
   views/dsp_segment_SS.lib 95f720d32bf03f0f 95f720d32bf03f0f same
   views/dsp_segment_FF.lib 2686827a5367da31 2686827a5367da31 same
   stage                    segment_s24_eco  segment_s24_eco.txt result
   1_synth.v                dd80a1c7e9b814bc dd80a1c7e9b814bc same
   eco_1_patch.odb          1174232374341397 1174232374341397 same
   eco_round.odb            bb9e2e0b58679b2a bb9e2e0b58679b2a same
   eco_2_route_held.odb     751542af1aa03ac4 751542af1aa03ac4 same
   eco_3_route.odb          028cb7f57c658b34 028cb7f57c658b34 same
   6_final.odb              3e40db56f36b5524 3e40db56f36b5524 same
   6_final.def              ac04f23abf2f8678 ac04f23abf2f8678 same
   6_final.spef             00590a95ab5495cc 00590a95ab5495cc same
   views/dsp_segment.lef    ed3a6dd2c2993d97 ed3a6dd2c2993d97 same
   views/dsp_segment.v      35b915991d234ae6 35b915991d234ae6 same
   views/dsp_segment_SS.lib 94c87155c727fab5 94c87155c727fab5 same
   views/dsp_segment_FF.lib 75d83d85d56c9a9b 75d83d85d56c9a9b same

The released levels' databases are therefore release 1.3's (and, at 28
slices, release 1.2.1's), written once more from synthesis, and the ECO
levels' are those of runs E6 and E7, written a third time from an empty
build folder. No other build was made.

4. Sign-off
===========

Each level's own sign-off step gave the figures below (sign-off reports of
the run; the flat figures are ``make flat-timing``'s). Each released-level
figure is the same as in release 1.3's record, and each ECO-level figure
the same as in runs E6 and E7 (runs/functional_eco.rst).

==========================================  ====================  ====================
Figure                                      tile (T36)            tile_s24 (T37)
==========================================  ====================  ====================
Checks passed                               28                    27
Setup at SS, ``func`` / ``bypass`` /        +5.1 / +130.6 /       +5.0 / +147.6 /
``shift``                                   +1,730.9 ps           +1,730.8 ps
Setup at FF, ``func`` / ``bypass`` /        +94.5 / +1,345.0 /    +93.1 / +1,351.9 /
``shift``                                   +1,820.3 ps           +1,818.9 ps
Hold at SS / FF, every mode                 +23.3 / +6.2 ps       +25.7 / +8.3 ps
Die                                         3,357.1 µm²           3,316.7 µm²
Cell area                                   2,109.0 µm²           2,109.9 µm²
Power, workload window (TT)                 5.516 mW              5.459 mW
Mutants; lines covered                      100% and 100%; 100%   100% and 100%; 100%
==========================================  ====================  ====================

==========================================  ====================  ====================
Figure                                      segment (S35)         segment_s24 (S36)
==========================================  ====================  ====================
Checks passed                               30                    30
Setup at SS / FF, ``func``                  +79.6 / +241.9 ps     +73.4 / +239.5 ps
Setup at SS / FF, ``shift``                 +3,204.2 / +3,332.9   +3,204.4 / +3,330.5
                                            ps                    ps
Hold at SS / FF, both modes                 +20.0 / +9.7 ps       +16.1 / +5.2 ps
Flat ``func``, setup / hold, SS             +13.0 / +20.0 ps      +9.5 / +16.1 ps
Flat ``func``, setup / hold, FF             +234.0 / +6.2 ps      +232.8 / +5.2 ps
Flat ``shift``, setup / hold, SS            +2,489.8 / +20.0 ps   +3,074.8 / +16.1 ps
Flat ``shift``, setup / hold, FF            +2,964.4 / +6.2 ps    +3,323.8 / +5.2 ps
Flat ``bypass`` (4,200 ps), SS              +845.9 / +20.0 ps     +880.2 / +16.1 ps
Flat ``bypass`` (4,200 ps), FF              +2,078.3 / +6.2 ps    +2,091.8 / +5.2 ps
Power, workload window (TT)                 80.111 mW             67.743 mW
==========================================  ====================  ====================

==========================================  ====================  ====================
Figure                                      segment_eco (E10)     segment_s24_eco
                                                                  (E11)
==========================================  ====================  ====================
Checks passed                               31                    31
Setup at SS / FF, ``func``                  +79.6 / +242.7 ps     +32.4 / +239.7 ps
Setup at SS / FF, ``shift``                 +3,207.0 / +3,333.7   +3,203.7 / +3,330.7
                                            ps                    ps
Hold at SS / FF, both modes                 +20.7 / +9.7 ps       +14.7 / +4.6 ps
Flat ``func``, setup / hold, SS             +13.0 / +20.7 ps      +9.5 / +14.7 ps
Flat ``func``, setup / hold, FF             +235.7 / +6.2 ps      +232.0 / +4.6 ps
Flat ``shift``, setup / hold, SS            +2,486.9 / +20.7 ps   +3,075.7 / +14.7 ps
Flat ``shift``, setup / hold, FF            +2,962.7 / +6.2 ps    +3,323.0 / +4.6 ps
Flat ``bypass`` (4,200 ps), SS              +843.0 / +20.7 ps     +881.1 / +14.7 ps
Flat ``bypass`` (4,200 ps), FF              +2,078.3 / +6.2 ps    +2,091.8 / +4.6 ps
Die                                         53,298 µm²            45,512 µm²
Own cells, cell area                        8,254, 717.5 µm²      7,496, 660.3 µm²
Power, workload window (TT)                 80.119 mW             67.751 mW
Static IR drop                              0.54%                 0.82%
cells_added / removed / resized / moved     62 / 16 / 0 / 0       63 / 17 / 0 / 0
nets_rerouted                               114                   116
Mutants; lines and branches covered         100% and 95%;         100% and 95%;
                                            99.7% and 99.5%       99.7% and 99.5%
==========================================  ====================  ====================

Setup is the worse of the register and output paths, hold of the register
and output holds. The segments' sign-off has no ``bypass`` mode; the flat
timing rates it. The ECO levels' tightest setup path at SS is
``g_tile[7].u_tile/north_p[15]`` to ``g_tile[8].u_tile/south_p[15]`` at 28
slices and ``rst_n`` to ``u_strip.u_axi_slave.s_axi_arready_reg/D`` at 24.
``frozen`` passed 13 of 13 items at both ECO levels: ports, pins, pin
order, outline, placement and clock tree unchanged with the excepted
cells, and layers V6, M7, V7, M8, V8 and M9 unchanged. Each segment's
one surviving control mutant is the AXI idle term, proved equivalent by
``make axi-idle-proof`` in this run at every segment level (section 5).

5. Project checks
=================

Every project check passed at every level that it serves, and every
bad-input case behaved as it should: 52 cases at each released pair (51
fail as they must, and one, the segment clock check's case whose north
trunk run starts 0.2 µm below the root's middle, passes as it must), 43
at ``segment_eco`` (34 fail and 9 pass as they must) and 44 at
``segment_s24_eco`` (the four-state reset check's case with the define
ignored, which serves 24 slices alone, as well). The ECO levels run
the segment's checks alone, since their tiles are the released pair's, and
add ``make eco-bench-cases``: the reset_order and boundary_areg tests fail
on the released RTL and on their bad inputs (eco_ready_term.patch,
eco_areg_strobe.patch) and pass on the patched RTL, and reset_regress
passes on all of them. ``make rtl-equiv`` ran with its case in the
released pair only; every other pair has the same tile RTL. The figures
that the checks printed are listed below.

==============================  ============================  ============================
Check                           28 slices                     24 slices
==============================  ============================  ============================
``tile-check-final``            clean, 556 slotted registers  clean, 556 slotted registers
                                (T36)                         (T37)
``tile-check-delay-cells``      851 delay cells, clean        948 delay cells, clean
``segment-check-final``         clean at S35 and E10, 57.6%,  clean at S36 and E11, 58.0%,
                                port buffers 4,228 west,      port buffers 3,624 west,
                                1,400 east, 104 north,        1,200 east, 104 north,
                                217 south                     217 south
``segment-check-clocks``, SS    S35: pins 6.0 ps apart,       S36: pins 5.7 ps apart,
                                strip -0.5 ps, skew 21.9 ps;  strip -0.3 ps, skew 11.3 ps;
                                E10: 6.0, +0.9, 23.8 ps       E11: 5.7, +0.1, 12.2 ps
``segment-check-clocks``, FF    S35: pins 5.8 ps apart,       S36: pins 5.9 ps apart,
                                strip +0.4 ps, skew 16.8 ps,  strip -0.6 ps, skew 9.7 ps,
                                latest pin 246.6 ps; E10:     latest pin 243.3 ps; E11:
                                5.8, +1.1, 17.8, 246.6 ps     5.9, -0.3, 12.1, 243.4 ps
Trunk halves                    0.0974 and 0.0969 fF/µm       0.0553 and 0.0555 fF/µm
                                (S35 and E10)                 (S36 and E11)
``segment-check-spine``         17 M7 wires unchanged (S35,   13 M7 wires unchanged (S36,
                                E10)                          E11)
``scan-shift``                  tile 8 chains, 1,085 flops;   tile 8 chains, 1,085 flops;
                                S35 9 chains, 15,518 flops;   S36 9 chains, 13,348 flops;
                                E10 9 chains, 15,523 flops    E11 9 chains, 13,353 flops
``reset-x``                     pass (S35, E10)               pass (S36, E11)
``axi-idle-proof``              pass (S35, E10)               pass (S36, E11)
``rtl-equiv``                   pass                          not run (no such step at
                                                              ``VARIANT=s24``)
``vt-share``, all levels        0.4% (S35, E10)               0.4% (S36, E11)
``handoff-check``               pass, 5,949 segment pins      pass, 5,145 segment pins
                                (build/handoff and            (build/handoff_s24 and
                                build/handoff_eco)            build/handoff_s24_eco)
``power-breakdown``             pass; own cells 2.887 mW      pass; own cells 2.237 mW
                                (S35), 2.895 mW (E10)         (S36), 2.246 mW (E11)
==============================  ============================  ============================

The E10 scan shift put the five new strip flops in chain 1 (1,934 to
1,939 flops, and its output now the complement of the input), as did E11
(1,662 to 1,667). ``make power-breakdown`` writes its tables into
doc/generated/ of the clone, without a run's name. The released levels' pages differed from the committed ones only in
that name, and were kept with the names of runs T29, S26, T35 and S34,
whose tables are the same. The ECO levels' pages came out equal to the
committed ones.

6. Record and release verdicts
==============================

The record and release runs ran from other clones of commit 0b835c9, lying
beside the lock, whose ``build`` link pointed at the release run's folder:
one for the released 28-slice levels, one for the derivative's, and at each
ECO level one clone for ``--record`` and one for ``--release``, run side
by side, so that no two runs wrote one runs/signoff.csv. Nothing was
written into the running clone. Each run had its own ``--out``, and each
level's runs started once the release run had given that level's verdict,
while it went on with the next steps. The segments' runs read the tiles'
sign-off reports of this run (``build/signoff_tile``,
``build/signoff_tile_s24``).

Each command is ``signoff run signoff/LEVEL.toml`` with the option named.

===============  =============  ================  =======================================
Level            Option         Ran               Verdict
===============  =============  ================  =======================================
tile             ``--record``   18:19 to 18:35,   SIGNOFF PASS, 27 checks passed; record
                                3 threads         N/A (14 figures written, the same)
tile             ``--release``  18:35 to 18:50,   SIGNOFF PASS, 28 checks passed, lock
                                3 threads         and record included
tile_s24         ``--record``   18:30 to 18:53,   SIGNOFF PASS, 26 checks passed; record
                                2 threads         N/A (14 figures written, the same)
tile_s24         ``--release``  18:53 to 19:16,   SIGNOFF PASS, 27 checks passed, lock
                                2 threads         and record included
segment          ``--record``   19:10 to 19:50,   SIGNOFF PASS, 29 checks passed; record
                                3 threads         N/A (15 figures written, the same)
segment          ``--release``  19:50 to 20:33,   SIGNOFF PASS, 30 checks passed, lock
                                3 threads         and record included
segment_s24      ``--record``   19:36 to 20:11,   SIGNOFF PASS, 29 checks passed; record
                                3 threads         N/A (15 figures written, the same)
segment_s24      ``--release``  20:11 to 20:48,   SIGNOFF PASS, 30 checks passed, lock
                                3 threads         and record included
segment_eco      ``--record``   20:41 to 21:24,   SIGNOFF PASS, 30 checks passed; record
                                3 threads         N/A (15 figures written, the same)
segment_eco      ``--release``  20:41 to 21:24,   SIGNOFF PASS, 31 checks passed, lock
                                3 threads         and record included
segment_s24_eco  ``--record``   21:20 to 21:58,   SIGNOFF PASS, 30 checks passed; record
                                3 threads         N/A (15 figures written, the same)
segment_s24_eco  ``--release``  21:20 to 21:57,   SIGNOFF PASS, 31 checks passed, lock
                                3 threads         and record included
===============  =============  ================  =======================================

signoff/pending was empty at every run, and ``git diff --exit-code
runs/signoff.csv`` in each clone showed it unchanged after every run.

7. What was not run
===================

- No build beside this one: the comparison of every stage with the
  committed lists is each level's check of repeatability.
- Every project check ran once a level; none was run again.
- ``make pictures`` was not run; doc/images/segment.png, segment_s24.png
  and segment_eco_strip.png come from databases that this run's equal.
- No ``make lvs`` (it fails as installed); the sign-off's ``lvs`` check
  ran at every level.
- No CI rehearsal of the release commit; CI runs on the landed commit.
