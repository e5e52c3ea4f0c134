.. ---------------------------------------------------------------------------
.. release_run_1_1.rst : the release 1.1 run, one make signoff at commit 92582c3
.. ---------------------------------------------------------------------------

=================================================
Release 1.1 runs (tile T13, segments S14 and S16)
=================================================

Run
===

The run started at 02:45:51 and ended at 04:44:54 (7,143 s) with ``signoff:
failed: flat-timing`` and the two SIGNOFF PASS lines.

``make signoff`` ran in a fresh clone of the repository at commit 92582c3,
at 8 threads. The tile and its flow do not change in this release and its
runs repeat to the digit (runs T10 to T13), so the clone's build folder
started with the tile of run T13 copied in, whose stamps the clone's make
judged current; every other folder started empty, and the segment was
built from synthesis. A second clean clone of the same commit built the
segment alone beside it (run S15, ``make segment``). Nothing was committed
into either clone while they ran.

Build steps
===========

The tile's sign-off gave SIGNOFF PASS with run T13's figures (setup +5.2
ps, hold +9.2 ps at FF, 27 checks). The segment (run S14) took about 40
minutes from synthesis to GDS with run S15 beside it: the spine's four
routes of one to two minutes each with no violation, the full route about
10 minutes with no violation, the spine balance, the trims and the hold ECO
a few minutes. Runs S14 and S15, and run S13 before them, wrote the same
database at every stage (runs/segment_repeatability.rst): the spine balance
gave 7.6 ps at SS and 7.9 ps at FF, the strip's trim started at -0.6 ps and
swapped nothing, and the ``cfg_clk`` trim went from +66.2 to -0.3 ps.

Sign-off
========

``signoff run`` gave SIGNOFF PASS at both levels: the tile with 27 checks
passed, the segment with 30, the record check included (against run S13's
figures in runs/signoff.csv).

=====================================  ===============  ===============
Figure (segment)                       S11 (1.0)        S14 (1.1)
=====================================  ===============  ===============
Die                                    53,474 µm²       55,262 µm²
Utilization, all levels                59.9%            58.1%
Setup slack, func, SS                  +71.9 ps         +0.04 ps
Hold slack, func, SS                   +10.3 ps         +17.5 ps
Hold slack, func, FF                   +1.2 ps          +5.6 ps
Static IR drop                         1.44%, 10.1 mV   1.21%, 8.5 mV
Placed cells of the segment's own      8,920            8,202
Cell area of the segment's own         773.0 µm²        721.0 µm²
Power, workload                        78.1 mW          78.1 mW
DRC                                    0                0
=====================================  ===============  ===============

The segment's worst setup path is tile 13's ``north_a[2]`` output against
its 764 ps budget. The budget counts from the strip's registers, which now
stand level with the tiles' registers (-0.6 ps at SS); in run S11 the
strip's trim had skewed its leaves by 65.9 ps and the reference register
stood later, which left that port +71.9 ps.

Project checks
==============

Every project check ran after both sign-offs, each on its bad inputs too.
All passed but flat timing in ``func`` at SS:

===========================  ==================================================
Check                        Result
===========================  ==================================================
Tile final, tile clocks      clean
Segment final                clean: utilization 58.1%, aspect 7.72
Segment clocks               clean at SS and FF: tile pins 7.6 and 7.9 ps
                             apart; strip -0.6 and -4.6 ps from the tiles'
                             registers, its own registers 28.9 and 24.4 ps
                             apart; latest tile pin 240.1 ps at FF;
                             ``cfg_clk`` +7.7 and -1.0 ps; trunk halves
                             0.0969 and 0.0968 fF/µm
Spine wires                  the 19 wires of the spine route unchanged in
                             the final DEF
Scan shift                   9 chains, 15,518 flops at the segment
Four-state reset             passes
AXI idle proof               passes
Flat timing, func            fails at SS: setup -3.6 ps at ``north_a[2]``
                             from tile 13, one endpoint; hold +17.5 ps. FF:
                             setup +152.6 ps, hold +5.6 ps
Flat timing, shift           SS +2,641.8 ps, +17.5 ps; FF +3,118.2 ps,
                             +5.6 ps
Flat timing, bypass          SS +791.9 ps, +17.5 ps; FF +2,059.0 ps, +5.6 ps
SLVT share                   tile 0.7%, segment 0.3%, all levels 0.6%
Hand-off read-back           passes: every view of both levels at SS and FF
                             in each mode, the layouts and the slot script
Bad inputs                   every case of every check fails as it should
===========================  ==================================================

The flat miss: through the tile's netlist, tile 13's path from its clock pin
to its ``north_a[2]`` pin takes 411.5 ps at SS (a register behind the
attribute clock gate, late-derated), where the tile's timing view gives
399.9 ps; sign-off, on the views, leaves +0.04 ps, and flat timing -3.6 ps.
The flat script's crossings all meet setup: the tightest is the P cascade
from tile 7 into tile 8, +16.1 ps.

A scratch check of the fix direction, after the run: in a copy of run S14's
flat netlist the ``north_a[2]`` port buffer (``output5810``) was swapped
from ``BUFx2_ASAP7_75t_L`` to ``BUFx2_ASAP7_75t_SL`` (same footprint, the
parasitics kept), and flat timing in ``func`` at SS passed with +1.2 ps,
the next ``north_`` output becoming the worst. The flow was not changed and
no release run was made with it.

Second run (segment S16, commit aeea921)
========================================

The segment's ECO gained one step: each output port with less than 12 ps
of setup slack at SS on the tiles' views gets a faster threshold on its
port buffer, as long as hold keeps its margin. On run S14's databases it
swapped three buffers to SLVT: ``north_a[2]`` 0.0 to 12.2 ps,
``north_a[26]`` 4.9 to 17.1 ps, ``north_a[21]`` 11.0 to 23.5 ps; worst hold
stayed +5.6 ps.

``make signoff`` ran in a fresh clone at commit aeea921 at 8 threads. Its
build folder started with the tile of run T13 and the segment build of run
S14: every stage of the segment up to the trims repeats byte for byte (runs
S14 and S15), and the flow's stamps, which hold the content of each stage's
inputs and settings, redid every stage from the ECO on, and the views, the
hand-off folder and every sign-off and check after them. The run started at 04:39:25 and ended at 06:11:22 (5,517 s) with ``signoff: no step failed`` and SIGNOFF PASS at both levels.

SIGNOFF PASS at both levels: the tile with 27 checks, the segment with 30, the record check included (setup +12.2 ps at SS on the views, hold +5.6 ps at FF, the other figures those of run S14). Every project check passed, each on its bad inputs too: the tile's final and clock checks; the segment's final check (58.1%), clock check (as run S14), spine wires (19 unchanged); scan shift (9 chains, 15,518 flops); the four-state reset check; the AXI idle proof; flat timing in every mode, func +8.1 ps setup and +17.5 ps hold at SS, +154.6 and +5.6 ps at FF, shift and bypass as in run S14; SLVT share tile 0.7%, segment 0.3%, all levels 0.6%; the hand-off read-back. With signoff/pending empty, ``signoff run --release`` on this run's builds gave SIGNOFF PASS at both levels (tile 27 checks, segment 30). A first --release run of the segment errored in power, ir and levels, because its folder lacked the tile's sign-off report (``build/signoff_tile/report.json``), and passed when run again with it.
