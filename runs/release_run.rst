.. ---------------------------------------------------------------------------
.. release_run.rst : the release run, one make signoff from a clean checkout
.. ---------------------------------------------------------------------------

==============================
Release run (runs T12 and S11)
==============================

Run
===

``make signoff`` was started in a fresh clone of the repository, with an
empty build folder, at commit 7787f40 and 8 threads. While the tile was
being built the clone took commits 60cfa94 and 3993d95, which change only
records and documents (among them runs/signoff.csv, which now held run
S10's figures for the record check, and signoff/pending); no flow,
constraint, RTL or limits file differs between 7787f40 and 3993d95, and the
make steps that followed read the files of 3993d95. Runs T11 and S10 had
built the same flow step by step a few hours before, on another clone.

Build steps
===========

The tile (run T12) took about 60 minutes to GDS and views with other runs
beside it (route 44 minutes), and its sign-off gave SIGNOFF PASS with the
figures of runs T10 and T11 to the digit. Its views and routed DEF were
byte for byte those of run T11.

The segment (run S11) took about 97 minutes from synthesis to GDS: route
29 minutes with no violations, the spine balance 46 seconds and the strip's
trim 45 minutes. Its spine balance matched run S10's report line for line
(14.7 ps at SS, 15.2 ps at FF), but its strip's trim started 27.1 ps early
against run S10's 26.7 ps and took one swap more: the strip's clock
arrivals of the two runs differ by about 0.1 ps from the placement on, and
the extracted parasitics name one strip net differently. The hold ECO and
the final stage followed, then the segment's views and the hand-off folder.

Sign-off
========

``signoff run`` gave SIGNOFF PASS at both levels: the tile with 27 checks
passed, the segment with 30, the record check included (within 2% of run
S10's figures).

=====================================  ===============  ===============
Figure                                 S10              S11
=====================================  ===============  ===============
Setup slack, func, SS                  +71.9 ps         +71.9 ps
Hold slack, func, SS                   +9.5 ps          +10.3 ps
Hold slack, func, FF                   +5.1 ps          +1.2 ps
Static IR drop                         1.38%, 9.69 mV   1.44%, 10.1 mV
Placed cells of the segment's own      8,923            8,920
Cell area of the segment's own         773.3 µm²        773.0 µm²
Power, workload                        78.1 mW          78.1 mW
DRC                                    0                0
Mutants caught, all and control        100% and 95%     100% and 95%
Coverage, lines and branches           99.7% and 99.5%  99.7% and 99.5%
=====================================  ===============  ===============

Project checks
==============

The project checks ran after both sign-offs, each on its bad inputs too,
and every one passed but the segment's clock check, whose cases passed:

===========================  ==================================================
Check                        Result
===========================  ==================================================
Tile final, tile clocks      clean (556 slotted registers, 8 chains)
Segment final                clean (utilization 59.9%, widest channel 1.212 µm)
Segment clocks               fails: tile pins 14.7 ps apart at SS and 15.2 ps
                             at FF; strip -1.4 and -3.4 ps; ``cfg_clk`` +7.6
                             and -36.1 ps
Scan shift                   9 chains, 15,518 flops at the segment; 8 chains,
                             1,085 flops at the tile
Four-state reset             passes
AXI idle proof               passes
Flat timing, func            SS +9.2 ps setup, +10.3 ps hold; FF +236.7 ps
                             setup, +1.2 ps hold
Flat timing, shift           SS +2,524.8 ps, +10.3 ps; FF +3,005.8 ps, +1.2 ps
Flat timing, bypass          SS +784.7 ps, +10.3 ps; FF +2,058.6 ps, +1.2 ps
SLVT share                   tile 0.7%, segment 0.0%, all levels 0.6%
Hand-off read-back           passes: every view of both levels at SS and FF in each mode, the layouts and the slot placement script
Bad inputs                   every case of every check fails as it should (tile and segment floorplan and clocks, scan shift, reset, AXI idle proof, six flat timing cases, SLVT share, five damaged hand-off views)
===========================  ==================================================

The run ended after 17,552 s (4 hours 53 minutes, with other runs beside it
for the first three) with ``signoff: failed: segment-check-clocks`` and the
two SIGNOFF PASS lines.
