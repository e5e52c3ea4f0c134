.. ---------------------------------------------------------------------------
.. release_run_1_3.rst : the release 1.3 run of all four levels
.. ---------------------------------------------------------------------------

======================================================================
Release 1.3 run (tile T34, segment S33, tile_s24 T35, segment_s24 S34)
======================================================================

1. Release commit
=================

Release 1.3 is commit 190590d. The derivative's rows of runs/signoff.csv
and its stage checksums (runs/checksums/tile_s24.txt and segment_s24.txt)
came from runs T32 and S31, built with the flow of commit 5c5a539. Between
that commit and the release commit, the files that a stage or a check reads
differ only as listed below:

.. code-block:: text

   $ git diff --stat 5c5a539 190590d -- rtl tb constraints designs flow scripts signoff Makefile '*.mk'
    ci.mk           | 52 ++++++++++++++++++++++++++++++++++++++--------------
    flow/variant.mk |  1 -
    2 files changed, 38 insertions(+), 15 deletions(-)

ci.mk holds only CI's targets and the picture targets, and the line that
left flow/variant.mk set the derivative's picture folder, which ci.mk now
sets. Neither is read by a build stage or a sign-off check, so the
derivative's rows were not renewed before the run. The lock had not
changed since the derivative was filed: ``signoff lock`` gave LOCK PASS
(0 of 4 locked files missing or changed) before the run.

2. Run
======

``make signoff`` ran in a fresh clone of commit 190590d, lying beside the
lock, into an empty build folder (a new folder under /var/cache), with no
stage copied in and nothing committed into the clone while it ran. It
built the released tile's scan database first, then both level pairs side
by side: the released levels at 8 threads, the derivative's at 4 (the
flow's pinned counts). It started on 24 December 2026 at 01:18:19 and ended at 03:45:14
(8,815 s), with no failed step:

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS segment: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: no step failed at tile and segment
   SIGNOFF PASS tile_s24: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS segment_s24: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: no step failed at tile_s24 and segment_s24
   signoff: no step failed at any level, verdicts above

The lock check applied at every level, since the clone lay beside the
lock, and passed. The record check compared each level with
runs/signoff.csv as committed and passed.

3. Databases
============

``scripts/stage_checksums.sh`` on the release run's build folders, compared
by ``scripts/compare_runs.sh`` with the committed lists, found every stage
equal: the released tile and segment to release 1.2.1's lists
(runs/checksums/tile.txt and segment.txt, runs T29 and S26), and the
derivative's to runs T32 and S31 (runs/checksums/tile_s24.txt and
segment_s24.txt).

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

The released levels' databases are therefore release 1.2.1's, written
once more from synthesis (before: runs T29 to T31 and S25 to S28). The
derivative's are those of runs T32 and S31, written a third time from an
empty build folder (runs T33 and S32 were the second), which makes this run
the derivative's second from-empty build against its first; no other build
was made.

4. Sign-off
===========

Each level's own sign-off step gave the figures below (sign-off reports
of the run; the flat figures are ``make flat-timing``'s). Each 28-slice
figure that release 1.2.1's record lists (runs T29 and S26) is the same
here, and each derivative figure that runs/derivative_s24.rst lists for
runs T32 and S31.

==========================================  ====================  ====================
Figure                                      tile (T34)            tile_s24 (T35)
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
Static IR drop                              0.20%                 0.19%
Mutants; lines and branches covered         100% and 100%;        100% and 100%;
                                            100% and 100%         100% and 100%
==========================================  ====================  ====================

==========================================  ====================  ====================
Figure                                      segment (S33)         segment_s24 (S34)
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
Die                                         53,298 µm²            45,512 µm²
Power, workload window (TT)                 80.111 mW             67.743 mW
Static IR drop                              0.54%                 0.76%
Mutants; lines and branches covered         100% and 95%;         100% and 95%;
                                            99.7% and 99.5%       99.7% and 99.5%
==========================================  ====================  ====================

Setup is the worse of the register and output paths, hold of the register
and output holds. The segment's sign-off has no ``bypass`` mode; the flat
timing rates it.

The segment's one surviving mutant is the AXI idle term at both levels,
proved equivalent by ``make axi-idle-proof`` in this run (section 5).

5. Project checks
=================

Every project check passed at both variants, and every bad-input case
behaved as it should: 52 cases at each variant, of which 51 fail as they
must and one, the segment clock check's case whose north trunk run starts
0.2 µm below the root's middle, passes as it must. ``make rtl-equiv``, a
proof of the tile and slice RTL against release 1.1.1's, ran with its case
in the released pair only; the derivative's tile has the same RTL. The
figures the checks printed are listed below.

==============================  ============================  ============================
Check                           28 slices (T34, S33)          24 slices (T35, S34)
==============================  ============================  ============================
``segment-check-final``         clean, 57.6%, aspect 7.86,    clean, 58.0%, aspect 7.97,
                                port buffers 4,228 west,      port buffers 3,624 west,
                                1,400 east, 104 north,        1,200 east, 104 north,
                                217 south                     217 south
``tile-check-final``            clean, 556 slotted registers  clean, 556 slotted registers
``tile-check-delay-cells``      851 delay cells, clean        948 delay cells, clean
``segment-check-clocks``, SS    pins 6.0 ps apart, strip      pins 5.7 ps apart, strip
                                -0.5 ps, strip skew 21.9 ps   -0.3 ps, strip skew 11.3 ps
``segment-check-clocks``, FF    pins 5.8 ps apart, strip      pins 5.9 ps apart, strip
                                +0.4 ps, strip skew 16.8 ps,  -0.6 ps, strip skew 9.7 ps,
                                latest tile pin 246.6 ps      latest tile pin 243.3 ps
Trunk halves                    0.0974 and 0.0969 fF/µm       0.0553 and 0.0555 fF/µm
``scan-shift``                  9 chains, 15,518 flops        9 chains, 13,348 flops
``reset-x``                     pass                          pass
``axi-idle-proof``              pass (SLICES 28 from the      pass (SLICES 24 from
                                RTL's default)                designs/segment_s24.json)
``rtl-equiv``                   pass                          not run (no such step at
                                                              ``VARIANT=s24``)
``vt-share``                    0.4% over all levels          0.4% over all levels
``handoff-check``               pass, 5,949 pins              pass, 5,145 pins
``power-breakdown``             pass                          pass
==============================  ============================  ============================

``make power-breakdown`` writes its tables into doc/generated/ of the
clone, without a run's name. They differed from the committed pages only in
that name. The derivative's pages were then written again from this run's
sign-off folders with ``make power-breakdown VARIANT=s24
POWER_TILE_RUN="run T35" POWER_SEGMENT_RUN="run S34"``, after the run had
ended, and changed only in the run's name; the released pages keep run T29
and S26, whose tables are the same.

6. Record and release verdicts
==============================

The record and release runs ran from two other clones of commit 190590d,
lying beside the lock, whose ``build`` link pointed at the release run's
folder: one for the released levels and one for the derivative's, so that
no two runs wrote one runs/signoff.csv. Nothing was written into the
running clone. Each run had its own ``--out``, and each level's runs
started once the release run had finished that level's sign-off step,
while it went on with the next steps. The segments' runs read the tiles'
sign-off reports of this run (``build/signoff_tile``,
``build/signoff_tile_s24``).

Each command is ``signoff run signoff/LEVEL.toml`` with the option named.

===========  =============  ================  =======================================
Level        Option         Ran               Verdict
===========  =============  ================  =======================================
tile         ``--record``   01:46 to 01:58,   SIGNOFF PASS, 27 checks passed; record
                            3 threads         N/A (14 figures written, the same)
tile         ``--release``  01:58 to 02:11,   SIGNOFF PASS, 28 checks passed, lock
                            3 threads         and record included
tile_s24     ``--record``   02:03 to 02:22,   SIGNOFF PASS, 26 checks passed; record
                            2 threads         N/A (14 figures written, the same)
tile_s24     ``--release``  02:22 to 02:41,   SIGNOFF PASS, 27 checks passed, lock
                            2 threads         and record included
segment      ``--record``   02:35 to 03:11,   SIGNOFF PASS, 29 checks passed; record
                            3 threads         N/A (15 figures written, the same)
segment      ``--release``  03:11 to 03:50,   SIGNOFF PASS, 30 checks passed, lock
                            3 threads         and record included
segment_s24  ``--record``   02:59 to 03:22,   SIGNOFF PASS, 29 checks passed; record
                            4 threads         N/A (15 figures written, the same)
segment_s24  ``--release``  03:22 to 03:48,   SIGNOFF PASS, 30 checks passed, lock
                            4 threads         and record included
===========  =============  ================  =======================================

``goals`` is not applicable at the derivative's levels, whose limits set
no power goal, so each of its levels passes one check fewer than the
released level.

signoff/pending was empty at every run. ``git status`` in both clones
showed runs/signoff.csv unchanged after every ``--record`` run.

7. CI's Python
==============

``.ci/run`` installed pytest with ``python3 -m pip install``, which a
system Python that is externally managed (PEP 668) refuses. From commit
2e4421b, later than the release commit and changing only ``.ci/run``, it
puts pytest into a virtual environment under build/ (``python3 -m venv
--system-site-packages``) and that environment first on PATH, falls back
to the distribution's python3-pytest where the environment cannot be made,
and stops where python3 still lacks pytest.

Trial, in a fresh clone with an empty HOME and PATH without the pyenv
shims, so that ``python3`` was /usr/bin/python3 (3.13.5, externally
managed, no pytest): a bare ``python3 -m pip install pytest`` was refused
with the PEP 668 message; ``.ci/run`` up to its test command, followed by
the model's tests, printed:

.. code-block:: text

   CI: python3 is /tmp/citrial/build/ci_python/bin/python3, pytest 9.2.0
   246 passed in 7.10s

A full CI rehearsal, ``HOME= bash .ci/run`` in a fresh clone of 704b89c
with the same PATH, created the environment and passed in 575 s (``CI:
exit status 0 after 575 s``), every sign-off run in it PASS or PARTIAL as
its ``--only`` or ``--early`` allows. The fallback to the distribution's
package was not exercised.

8. What was not run
===================

- No build beside this one: the comparison of the derivative's stages with
  runs T32 and S31 is its second from-empty build, as runs T33 and S32
  already were.
- ``make tile-check-delay-cells`` and every other check ran once a level;
  none was run again.
- ``make pictures`` was not run; doc/images/segment.png and
  segment_s24.png come from the databases of runs S25 and S31, which equal
  this run's.
- ``scripts/pin_order.py`` was not run again; the pin tables of
  doc/generated/ come from abstracts whose checksums this run repeats.
- No ``make lvs`` (it fails as installed); the sign-off's ``lvs`` check
  ran at every level.
