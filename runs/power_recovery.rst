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
