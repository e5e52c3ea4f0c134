.. ---------------------------------------------------------------------------
.. power_recovery.rst : power recovery of release 1.2, estimates and runs
.. ---------------------------------------------------------------------------

==============================
Power recovery for release 1.2
==============================

1. Goals
========

Release 1.1.1 draws 6.296 mW a tile and 91.26 mW for the segment on the
workload window at TT in ``func`` (runs T16 and S18), of which 3.11 mW is the
segment's own cells. The specification's goals are at most 5.67 mW a tile and
82.2 mW for the segment, with the same testbench and every other target held.
The tile must save 0.626 mW. With fourteen tiles at 5.67 mW the segment's own
cells must fall by about 0.29 mW, and a tile at 5.649 mW or less meets the
segment goal with its own cells unchanged.

2. Estimates
============

Each candidate is estimated from the breakdown of run T16 and S18 (the power
breakdown record, sections 3, 4 and 7) and the kit's Liberty at TT with a
10 ps input slew. The estimates were written before the first judging run.
The slack columns give the expected cost at SS, against release 1.1.1's
``func`` slack of +5.2 ps on its worst path and ``bypass`` slack of +57.9 ps
on the chain from the west pins to the east pins.

=============================================  =========  ===========  ===================================  ===================================  ======================
Candidate                                      Tile mW    Segment mW   ``func`` slack at SS                 ``bypass`` slack at SS               Area and cells a tile
=============================================  =========  ===========  ===================================  ===================================  ======================
1. Hold delay cells on register branches       0.22       3.1          West paths to registers lose up to   Gains: the buffers now ahead of the  About -60 µm², -900
                                                                       75 ps of about 300 ps, none on the   west input buffers leave the chain   cells
                                                                       worst paths                          (about +20 ps)
2. Clock tree on ``BUFx4f`` and ``BUFx6f``     0.28       3.9          Insertion up by about 10 ps, gate    As ``func``, chain paths start and   About -22 µm²
                                                                       enables lose as much of about        end at ports
                                                                       300 ps
3. Recovery sizing at global route             0.06       0.8          Paths above the margin fall toward   Cells on ``bypass`` paths under      Small decrease
                                                                       it, worst path unchanged             100 ps of slack are left alone
4a. CTRL bank clocked only on a change         0.05       0.7          West path to the CTRL gate enable    None, the enable is not on the       About +15 cells a
                                                                       loses about 200 ps of about 300 ps   chain                                slice
4b. Logic unit operand isolation               0.03       0.4          About 1 ps on the Z nets, none on    About 1 ps where Z lies on the       +48 AND2 a slice
                                                                       the accumulate loop                  chain
4c. Pre-adder D side isolation at INMODE 00    0.04       0.6          None on the Booth path, the gate is  One gate on the D side, which is     +27 AND2 a slice
                                                                       on the D side only                   not the worst chain
5a. Spine and strip ``clk`` tree sizes         n/a        0.15         Spine and strip trims redone         n/a                                  Small decrease
5b. Port buffers to a smaller cell where the   n/a        0.20         Input and output port budgets of     n/a                                  Small decrease
    budgets allow                                                      the segment
Sum                                            0.68       9.7          
=============================================  =========  ===========  ===================================  ===================================  ======================

The tile's candidates reach 0.68 mW against the 0.626 mW needed, and the
segment's own candidates 0.35 mW against about 0.29 mW, so the estimates cover
both goals with little to spare. The tile's savings count fourteen times at the
segment.

Candidate 1 is estimated as follows. The padding draws 0.356 mW in 1,256
``BUFx2`` cells, most of them in chains ahead of the west input buffers. About
350 delay cells, one on each register branch that is short of hold, take
their place. ``HB4xp67`` gives 38 ps at FF against 17 ps for ``BUFx2`` at a
third of its internal energy a transition, so the padding's internal power
falls to about a tenth and its switching to about a third. Candidate 2 swaps
155 ``BUFx12f`` leaf buffers (1.00 fJ a transition at TT) for ``BUFx4f``
(0.35 fJ) at the same leaf loads of about 6 fF, where the two have about the
same delay, and halves the input capacitance on the tree's upper nets.
Candidate 3 assumes about a fifth of the placement buffers' internal power and
a little of the Booth tree's. Candidates 4a to 4c take the breakdown's group
figures (CTRL bank clock 0.041 mW and flops 0.021 mW, logic unit 0.029 mW,
pre-adder 0.116 mW, of which about a third follows the D side). Candidate 5a
assumes a third of the spine's and strip tree's 0.49 mW, and 5b a fifth of
the port buffers' 2.24 mW.

3. Judging runs at global route
===============================

Each candidate was first built on the placed tile of release 1.1.1 (the
databases of run T17 up to scan stitching) and taken through the clock tree
and global route at 4 threads. Power was estimated with ``make
tile-power-estimate``, which applies run T16's sign-off activity by net name
to the stage's database at TT with global-route parasitics and lets the
activity propagate onto the nets that a candidate adds. On run T17's routed
tile with its extracted parasitics the same script gives 6.2957 mW, equal to
sign-off, and on its global-route database 6.4076 mW, so the estimates at
global route stand about 1.8% above the routed figure. Slack comes from
``make tile-mode-timing`` (a fresh session in each mode at SS and FF with
global-route parasitics), which reads run T17's global route at +0.4 ps in
``func``, +31.3 ps in ``bypass`` and +325.3 ps on the gate enable paths. The
runs used the release RTL.

The runs are listed below in the order they were made. Every run held hold
at FF within 10.0 to 10.4 ps, the hold repair's margin, in every mode.

=====  ==============================================  ==========  ========  ==========  ==========  ============  =========================
Run    Change on top of release 1.1.1                  Estimate    Saving    ``func``    ``bypass``  Gate enables  Cells added for hold
=====  ==============================================  ==========  ========  ==========  ==========  ============  =========================
T17    none (release 1.1.1's global route)             6.408 mW    0         +0.4 ps     +31.3 ps    +325.3 ps     1,643 ``BUFx2``
T18    delay cells on data pins, one pass              6.171 mW    0.237     -1.2 ps     +56.4 ps    +326.3 ps     458 delay, 500 ``BUFx2``
T19    clock tree on ``BUFx6f``                        6.098 mW    0.309     -1.7 ps     +30.0 ps    +326.0 ps     1,592 ``BUFx2``
T20    T18 in two passes, and T19                      5.876 mW    0.531     -2.6 ps     +70.1 ps    +325.4 ps     547 delay, 371 ``BUFx2``
T21    T20 without the tree's dummy loads              5.859 mW    0.549     -2.6 ps     +67.9 ps    +325.4 ps     543 delay, 364 ``BUFx2``
T22    T20 with recovery sizing                        5.862 mW    0.546     -2.6 ps     +70.6 ps    +81.1 ps      547 delay, 371 ``BUFx2``
T23    T21 with delay cells on scan inputs too         5.825 mW    0.583     -2.5 ps     +69.6 ps    +326.7 ps     719 delay, 174 ``BUFx2``
T24    T23 on ``BUFx4f`` alone, with recovery sizing   5.743 mW    0.665     -4.0 ps     +69.4 ps    +73.0 ps      776 delay, 191 ``BUFx2``
=====  ==============================================  ==========  ========  ==========  ==========  ============  =========================

The delay cells (T18) took the buffers off the west input pins, where the
hold repair had put up to three ``BUFx2`` ahead of each input buffer and so
ahead of every branch of the pin, ``bypass`` chains included. With one cell
on each short register branch the ``bypass`` slack rose by 25 ps, and by
39 ps once a second pass padded what the first left short (T20). The cells
that the first pass chose were ``HB1xp67`` where a branch was short by less
than 15 ps and ``HB4xp67`` for the rest. The scan inputs were short of hold
as well between neighbouring flops, and padding them with delay cells (T23)
left 174 buffers to the hold repair against 1,643 in release 1.1.1.

The clock tree builder takes its root buffer for the sink clusters whatever
the sink buffer is set to, so ``BUFx6f`` as root and ``BUFx4f`` in the list
gave 157 ``BUFx6f`` (T19), and the tree came down to ``BUFx4f`` only when the
root was ``BUFx4f`` too (T24). Its insertion skew rose from 54.6 ps to
66.4 ps at placement, which the post-route checks must hold. Sink cluster
sizes of 30 and 50 with diameters of 20 and 30 µm gave the same tree as the
defaults and were not kept.

Recovery sizing (T22) resized 1,260 cells for 0.014 mW and took 244 ps from
the gate enable paths of the attribute banks, which the CTRL compare needs.
It costs more than it saves, so it was dropped. The estimate of 0.06 mW
assumed that the placement buffers on the Booth tree could be downsized,
but those lie on the ``bypass`` chain with less than 100 ps of slack, which
the run left alone, and most of the buffers' power is the switching of the
loads they drive, which downsizing does not change.

4. Full runs
============

The kept changes went into one build from synthesis at 8 threads: the delay
cells in two passes on data and scan inputs, the tile's clock tree on
``BUFx4f`` alone without dummy loads, the CTRL bank clocked only on a change
and the logic unit's operand gates, the tile outline held at release 1.1's,
and the strip's ``clk`` tree on ``BUFx4f`` and ``BUFx6f`` (runs T25 and S20,
commits 513c066 and bee42d4). The tile was signed off first, and its
``signoff run --record`` gave SIGNOFF PASS with 26 checks passing. The
segment's sign-off passed every check but the power goal's pending row,
which no longer failed, and the record, which still held release 1.1.1's
figures (run S20). Its record run is given in section 6. The project checks
ran on the same databases.

At its global route, run T25 read -4.4 ps in ``func``, +80.5 ps in
``bypass`` and +280.4 ps on the gate enable paths in ``make
tile-mode-timing``, where the CTRL compare took 45 ps from the CTRL gate's
enable, and FF hold stood at +10.2 ps in every mode. The stage's own report
gave -0.0 ps in ``func``, which the threshold swaps on the routed tile took
to +5.1 ps. ``make tile-power-estimate`` does not apply to this database,
because the new synthesis renamed the nets that the activity of run T16 is
keyed by, so its power comes from sign-off alone.

The tile's power groups are compared below with release 1.1.1's, from the
breakdown of both sign-off runs (make power-breakdown). Only the groups that
moved by more than 0.005 mW are listed.

=============================================  ===========  ===========  ========
Group                                          T16, mW      T25, mW      Change
=============================================  ===========  ===========  ========
Clock tree buffers                             0.7618       0.4016       -0.3602
West-input hold padding, with delay cells      0.3560       0.0789       -0.2771
Slice input and stage selects, clears          0.7006       0.6479       -0.0527
Placement buffers                              0.5098       0.4878       -0.0220
Registers CTRL                                 0.0210       0.0060       -0.0150
Input port buffers                             0.1371       0.1243       -0.0128
Clock gates                                    0.0384       0.0285       -0.0099
Booth multiplier with its 4:2 tree             1.4201       1.4101       -0.0100
Registers A1 and A2                            0.2087       0.1913       -0.0174
Other hold buffers and delay cells             0.0179       0.0120       -0.0059
ALU compressor and operand selects             0.5182       0.5320       +0.0138
ALU result select                              0.1757       0.1689       -0.0068
Tile                                           6.2957       5.5160       -0.7797
=============================================  ===========  ===========  ========

Each candidate's measured saving is set against its estimate below. The
groups do not separate the candidates exactly. The CTRL bank's clock runs
through its gate and its share of the tree (0.0409 mW in T16, 0.0051 mW in
T25), so that share is counted with candidate 4a and taken out of the
clock tree's. The logic unit's figure is run T26's total against run T25's.
The remaining 0.11 mW is spread over the stage selects, the A1 and A2 registers, the
placement and input port buffers and the Booth tree, which both the padding
leaving the input pins and the new synthesis of the slice touch, and is not
given to one candidate.

=============================================  ===========  ============  ============  ===================================  ======
Candidate                                      Estimate     Tile          Segment       Slack at sign-off (T25, S20)         Kept
=============================================  ===========  ============  ============  ===================================  ======
1. Hold delay cells                            0.22 mW      0.28 mW       3.9 mW        ``bypass`` +130.6 ps (+57.9 in T16)  yes
2. Clock tree on ``BUFx4f``                    0.28 mW      0.33 mW       4.7 mW        ``func`` +5.1 ps, FF hold +6.2 ps    yes
3. Recovery sizing                             0.06 mW      0.014 mW      0.2 mW        gate enables -244 ps (T22)           no
4a. CTRL bank on a change                      0.05 mW      0.05 mW       0.7 mW        gate enables +280.4 ps at global     yes
                                                                                        route (T25)
4b. Logic unit operand gates                   0.03 mW      0.001 mW      0.01 mW       accumulate loop +135.4 ps            yes
4c. Pre-adder D side                           0.04 mW      none          none          release 1.1.1 already gates D        no
5a. Strip ``clk`` tree sizes                   0.15 mW      n/a           0.09 mW       strip skew 28.7 ps of 30 at SS       yes
5b. Port buffer sizes                          0.20 mW      n/a           not built                                          no
=============================================  ===========  ============  ============  ===================================  ======

The logic unit's gates took 0.002 mW from the logic unit itself, while the
ALU's compressor and selects, which synthesis rebuilt around them, came out
0.014 mW higher, so the four ALU groups together rose by 0.011 mW. A tile
built from the same commit without the gates (run T26, the release 1.1.1
``dsp_alu.sv``, sign-off power and slack only) drew 5.517 mW with 18,402
cells, against 5.516 mW and 18,374 cells with them, and its accumulate loop
kept +133.7 ps against +135.4 ps. The synthesis moves the rest of the tile by
about as much as the gates save, so their measured saving is 0.001 mW. They
cost no power, area or loop slack, and stay.

The pre-adder's D side was already gated by the inmode held in CTRL in
release 1.1.1, and merging the D stage select into that gate left the
toggles behind the D bank as they were while adding 59 cells a slice, so it
was not kept. The segment's port buffers (candidate 5b) were not built: the
tiles alone reach the segment's goal, and another buffer cell would change
the floorplan script and the budgets of every west and east pin.

5. Levels against release 1.1.1
===============================

The levels of runs T25 and S20 are set against release 1.1.1's runs T16 and
S18 below, all from sign-off but the utilization, which comes from the
segment's floorplan check.

=============================  ================  ================
Figure                         Release 1.1.1     Runs T25 and S20
=============================  ================  ================
Tile power                     6.296 mW          5.516 mW
Segment power                  91.26 mW          80.14 mW
Segment's own cells            3.11 mW           2.91 mW
Tile ``func`` setup at SS      +5.2 ps           +5.1 ps
Tile ``bypass`` setup at SS    +57.9 ps          +130.6 ps
Tile hold at FF                +9.2 ps           +6.2 ps
Segment setup at SS            +12.2 ps          +20.0 ps
Segment hold at FF             +5.6 ps           +7.8 ps
Flat ``func`` setup at SS      +8.1 ps           +13.0 ps
Tile static IR drop            0.24%             0.20%
Segment static IR drop         1.37%             1.48%
Tile cell area                 2,209.6 µm²       2,109.0 µm²
Tile placed cells              18,920            17,892
Segment die                    55,262 µm²        53,790 µm²
Utilization, all levels        58.1%             57.1%
=============================  ================  ================

The segment's IR drop rose while its own cells' power fell, at the same
output port buffer rows above the top tile, after the die narrowed by
2.27 µm. It stays under 1.5% and was not examined further.

6. Sign-off of the full runs
============================

The tile's sign-off (run T25) failed only on the goals check, whose pending
row for the tile's power no longer had anything to hold, and on the record,
which compared with release 1.1.1's figures. The row was removed, and
``signoff run --record`` on the same build gave SIGNOFF PASS with 26 checks
passing and renewed the tile's rows of runs/signoff.csv:

.. code-block:: text

   figures: ... cell_area_um2=2109 wire_length_um=90525 power_mw=5.516
   period_ns=1.176 setup_slack_ns=0.005137 hold_slack_ns=0.006232 ...
   SIGNOFF PASS tile: 26 passed; not applicable: lock, frozen, macros,
   antenna, rebuilt, levels, faults, record

The segment's sign-off (run S20) failed on the same two checks:

.. code-block:: text

   fail pending/power_mw: nothing fails under the pending row
   segment:goals:power_mw: remove the row
   fail power_mw: 80.137, recorded as 91.255 (within 1.83)
   SIGNOFF FAIL segment (not signed off): 27 passed; failed: goals, record

With the segment's power row removed as well, ``signoff run --record`` on
the same build gave SIGNOFF PASS with 28 checks passing and renewed the
segment's rows of runs/signoff.csv. Its breakdown puts the strip's ``clk``
tree at 0.151 mW against 0.239 mW in run S18 and the ``cfg_clk`` tree, which
takes the same buffers, at 0.046 against 0.063 mW. The spine did not change
(0.243 mW), and the port buffers fell by 0.086 mW with the narrower die. The
segment's own cells fell from 3.115 to 2.913 mW. Its mutants kept the one
known survivor, the AXI slave's idle term (mutant 107), which ``make
axi-idle-proof`` proves equivalent.

The lock check was not applicable in these runs, because the build ran from
a second work tree beside which no copy of the lock lies. ``signoff lock``
passes from the project's own checkout.

Every project check passed on the databases of runs T25 and S20, each on its
bad inputs too, but the segment's floorplan check, which found the
utilization over all levels at 57.1% against 58% +- 0.5 (signoff/pending).
The tile's floorplan check first failed on every scan chain, because it
followed chains through buffers alone and the delay cells now sit on the
scan inputs. It follows them through delay cells too, and passes. The checks
ran side by side, each in a make that was told not to remake any stage.

7. Release run and utilization
==============================

The release run (runs T27 and S23, runs/release_run_1_2.rst) is one ``make
signoff`` from an empty build folder in a fresh clone of commit 7e0019b. It
wrote the same databases as runs T25 and S20 at every stage of both levels,
and a second from-empty build (runs T28 and S24) matched it at every stage,
so every figure of sections 4 to 6 is also the release run's. The
breakdown tables of doc/generated/ and the hand-off views come from it.

The segment's utilization over all levels stays at 57.1% against 58% +-
0.5. Two more attempts lowered the strip region to 20 and 22 rows (runs S21
and S22) and reached 57.7% and 57.6%, but raised the static IR drop at the
output port buffers above the top tile past 1.5% (1.536% and 1.605%), and
broke the strip's clock skew (20 rows) or left four routing markers (22
rows); neither was kept (runs/segment_utilization.rst). A fourth attempt,
release 1.2.1 (run S25, then its release run S26), put the north output
port buffers in the rows above the top tile's pin lane and rerouted the one
strip net that broke the M5 end-of-line rules, and reached 57.6% at 22
rows with an IR drop of 0.54%; its segment draws 80.11 mW, 2.89 mW of it
in its own cells (the same tiles as run T25).

8. Not run
==========

- Smaller segment port buffers (candidate 5b) were not built.
- Run T26 ran sign-off power and slack alone.
- The grid of the rows above the top tile was not changed; release 1.2.1
  moved the output port buffers there instead.
