.. ---------------------------------------------------------------------------
.. power_breakdown.rst : power of the workload window by unit and bank
.. ---------------------------------------------------------------------------

=======================================================
Power breakdown of release 1.1.1 (runs T16 and S18)
=======================================================

1. Measurement
==============

Sign-off measures power in the ``func`` mode at TT on the final netlist with
extracted parasitics, from the toggle rate and high probability of every pin
in the workload run of the level's testbench. It counts the window from the
printed figure ``workload_start_ns`` to ``workload_end_ns``: the counted
window of 1,200 cycles, the reconfiguration of 256 cycles and the lane add
of 400 cycles, 1,856 cycles or 2,182.656 ns at 1,176 ps in both testbenches
(Segment Specification, section 13.3). The tile's figure comes from the tile
testbench's workload run, which plays the segment's average tile. The
segment's own cells are measured over the segment testbench's workload run,
and each tile counts at the tile's own figure as macro power.

``make power-breakdown`` runs scripts/power_breakdown.py on each level's
sign-off folder and writes the tables of sections 3 and 4. The script puts
every instance into one group, and fails unless the groups add up to
``instances.tsv`` and, within 0.1%, to the report's own power less the macro
power, in total and in internal, switching and leakage power. A missing
file, a line that it cannot read or an instance that the netlist lacks also
fails it. ``make power-breakdown-cases`` runs five bad inputs under
tests/cases, and each must fail with its expected line.

This record's figures, and sections 5 to 9, are release 1.1.1's, from the
release run's sign-off folders, runs T16 (tile) and S18 (segment). The same
figures, to every digit, came from the sign-off power check on the
databases of runs T13 and S16 before the release run. The generated tables
that sections 3 and 4 include are rewritten by each release run: they now
hold release 1.2's (runs T27 and S23), which runs/power_recovery.rst
compares with these, and release 1.1.1's stand in doc/generated/ at commit
1f00f8b.
Nothing of the design was changed. The savings in section 7 are estimates
and were not implemented or timed.

The window's figures are listed below against those of release 1.1.

==================================  ==============  ==============
Figure                              Release 1.1     Window
==================================  ==============  ==============
Tile power                          5.374 mW        6.296 mW
Segment power                       78.07 mW        91.26 mW
Of it, fourteen tiles               75.23 mW        88.14 mW
Of it, the segment's own cells      2.84 mW         3.11 mW
Static IR drop, tile                0.24%           0.24%
Static IR drop, segment             1.21%           1.37%
==================================  ==============  ==============

2. Former basis
===============

Release 1.1 gave 5.37 mW a tile and 78.1 mW for the segment, of which
75.2 mW is the fourteen tiles at that figure, and its static IR drop rests on
the same power (0.24% at the tile, 1.21% at the segment in run S16). The
tile figure came from the tile testbench's first run, ``datapath``, over its
whole length (5,118.7 ns), because that testbench had no workload run. The
``datapath`` run replays 16 vector cases with slice 1 idle for about 63% of
its 4,353 cycles and then runs 24 rounds of random attributes, operands and
enables. Slice 0's clocks ran in 79% of its cycles and slice 1's in 29%, and
its attributes select every unit at random. It is a functional test of the
datapath, not a sustained workload, and the window's tile figure lies 17%
above it. The segment's own cells were averaged over its whole workload run
(2,546.0 ns), reset and configuration included.

3. Tile (latest release run)
============================

.. include:: ../doc/generated/power_breakdown_tile.rst

4. Segment (latest release run)
===============================

.. include:: ../doc/generated/power_breakdown_segment.rst

5. IR drop at the window's power
================================

The tile's worst static drop is 0.24% (1.66 mV on VDD, at the root buffer of
slice 1's D bank clock), as in release 1.1. The segment's is 1.37% (9.61 mV
on VSS) at an output port buffer in the rows above the top tile, against
1.5%. The segment is fed at its M7 straps, and the rails of those rows are
fed through the port-buffer columns' straps, which carry no tile current. The
segment's drop therefore follows its own cells' power (3.11 mW against
2.84 mW) and not the tiles'. A sign-off power and IR run on the databases of
run S16 with every tile counted at 0 mW gave the same 1.37%, and a scratch
run with each tile at 6.5 mW gave 1.36% with the segment testbench's
earlier window. No grid change was needed.

6. Groups
=========

Named cells are grouped by the hierarchy in their names, which synthesis
keeps on every gate (``u_slice0.u_alu._412_``) and every flop
(``u_slice0.p_q_reg[3]``). Cells that the later stages add are grouped by
their name prefix (``hold``, ``input``, ``output``, ``place``, ``wire``,
``load_slew``) or, in the clock tree, by tracing forward from the clock
ports through buffers and gates. Unnamed cells (``_123_``) take the
hierarchy of the net that they drive, or of the loads past any plain
buffers, or else of a named net that drives them.

The 4:2 compressor of the ALU has no instance of its own. Synthesis
dissolves ``dsp_compressor_4to2`` into its parents (the ``SYNTH_DISSOLVE``
setting), so its gates are named ``u_sliceN.u_alu._N_`` together with the
operand selects, the logic unit and the result select. The nets between it
and the adder keep their names (``compressed_sum``, ``compressed_carry``).
The compressor group is the logic cone behind those nets inside ``u_alu``,
which holds the X, Y, Z and W selects too, since the Z select also feeds the
logic unit. The result select is the cone forward of the adder's outputs
(``half_sum``, ``alu_carry``), and the logic unit is what lies behind the
result select and outside both. The four compressor rows of the Booth tree
are dissolved into ``u_multiplier`` in the same way and stay in that group.

The west-input hold padding is found by connectivity. For each hold buffer
the logic cone behind it is traced through the final netlist to the nearest
flops and ports. The stage selects (``a1_stage`` and the like) count as
their registers, because the depth attributes are held in the rated
configuration. A hold buffer with a ``west_`` port in its cone is padding.
Run T16 gives 1,256 such buffers, all ``BUFx2_ASAP7_75t_R``, at 979 points
(779 single buffers, 123 pairs and 77 chains of three) on the paths from
the 302 west pins. Of these, 784 see west ports alone, and the rest also see
the south cascade or the tile's reset register through the A and B input
selects and the bank clears. The 1,058 cells that run T9 added when the
padding came in is a difference of placed cells and is not the same count.

Each register bank is the set of flops behind one clock gate, found by
tracing the clock pin back through the tree. The clock share is the gate's
output toggle rate over that of its clock port, and the data rate is the
mean toggle rate of the flops' outputs over the clock frequency.

7. Recovery candidates
======================

The estimates below take their figures from the tables of sections 3 and 4
and scale them by the kit's Liberty at TT (LVT and RVT, 10 to 20 ps input
slew). A tile saving counts fourteen times at the segment, whose own cells
are left as they are. Shares are of 6.296 mW at the tile and 91.26 mW at the
segment.

=====================================  ==============  ==============  =====================================  ======================  ========
Candidate                              Tile            Segment         Slack                                  Area and cells          Changes
=====================================  ==============  ==============  =====================================  ======================  ========
West pins, one delay cell each         0.25 mW, 4.0%   3.5 mW, 3.8%    West setup slack of about 300 ps at    -61 µm², -954 cells a   Flow
                                                                       SS pays for it, hold target unchanged  tile
Clock tree on ``BUFx6f``               0.26 mW, 4.2%   3.7 mW, 4.0%    Insertion and skew move, segment       -18 µm² a tile          Flow
                                                                       balance redone
D bank and pre-adder held while the    0.20 mW, 3.2%   2.8 mW, 3.1%    One gate input on the D bank's clock   +1 gate a slice         RTL
pins' inmode selects A                                                 gate enable, off the Booth tree and
                                                                       the loop
C bank held while no operand or the    0.19 mW, 3.0%   2.7 mW, 2.9%    One gate on the C bank's clock gate    A few gates a slice     RTL
detector uses C                                                        enable, alignment with CTRL to prove
CTRL bank clocked only on a change     0.05 mW, 0.8%   0.7 mW, 0.8%    An 11-bit compare on the west control  About 15 cells a slice  RTL
                                                                       inputs
Logic unit isolation                   0.03 mW, 0.5%   0.4 mW, 0.4%    About 1 ps on the accumulate loop      +48 AND2 a slice        RTL
=====================================  ==============  ==============  =====================================  ======================  ========

7.1 West-input hold padding
---------------------------

The padding is the largest group that serves no function of the design
(0.356 mW, 5.7% of the tile). Its 1,256 buffers add delay where the hold
repair found a branch short, so one west pin carries about four of them on
its branches. One delay cell on each west pin, ahead of its fan-out, pads
every branch at once. ``HB4xp67`` gives about 51 ps at TT against 22 ps for
``BUFx2`` and uses about 54% of its internal energy a transition. On 302
cells in place of 1,256 the padding's internal power would fall by about
87%, and its switching by about half, because most of its output nets go
away and the pin's net takes the branches' loads. That gives about 0.25 mW a
tile (estimate). The hold repair then pads only the branches that still
fail. Keeping the 979 points and using ``HB2xp67`` to ``HB4xp67`` in place
of chains of ``BUFx2`` would give about 0.11 mW a tile (estimate). Both need
the flow to allow the ``HB*xp67`` cells, which the don't-use setting now
excludes. The area drop lowers the utilization of all levels by about 1.5
points, so the segment's die must shrink with it to hold 58%.

7.2 Clock tree
--------------

The tile's clock tree buffers draw 0.762 mW (12.1%), most of it in 155
``BUFx12f`` cells for about 1,100 flops and gates. At these loads ``BUFx6f``
has about the same delay as ``BUFx12f`` (28 and 29 ps at 5.8 fF) with half
its internal energy and input capacitance, so the swap saves about half the
buffers' internal power and part of the tree's net switching (estimate
0.26 mW a tile). Because the A1, A2, B, D, AD, M and P banks sit in fixed
bit-ordered slots, the tree can also be built as one leaf cluster for each
slot column, which shortens the leaf nets. That part is not estimated from
these figures. The tile's insertion delay feeds the segment's spine balance
and the ``cfg_clk`` balance, so both are redone, and the segment clock check
bounds them as before.

7.3 Banks clocked while their data do not change or are not used
----------------------------------------------------------------

Every slice bank is clocked in 86.2% of the window's cycles, which is the
counted window and the lane add (1,600 of 1,856 cycles), and stopped in the
reconfiguration. Their data change in 24% to 50% of clocked cycles, as the
testbench's random operands do, except CTRL, whose bits change in 2.6% of
them, since the opmode, alumode and inmode stay fixed within each phase. The attribute, debug and configuration banks
run in under 1% of the cycles, and the ungated flops (8 in the tile, 27 in
the strip) draw under 0.2% at either level.

The larger share lies in banks whose data change but are not used. The
workload's inmode is 00 throughout, so D and the pre-adder's D side never
reach a product, and C is selected only in the lane add (21.5% of the
window). The testbench holds every enable high, as a bitstream may. A bank
whose clock gate enable also requires that the inmode or opmode at the pins
uses it would stop, since CTRL loads that mode at the same edge and the
mode then applies to the value loaded with it (Interface Specification,
section 2.2). The interface's rule that a bank loads whenever its enable is
high would change for D and C, and an equivalence proof must show that no
output sees the change. The enable gate lies on the west input paths, which
have the slack, and not on the Booth tree or the accumulate loop.

7.4 Units whose results are not selected
----------------------------------------

The logic unit, the pattern detector and the pre-adder draw 0.5%, 2.5% and
1.8% of the tile. The workload runs no logic operation, so the logic unit's
0.03 mW is its whole possible saving. An AND on its Z branch with the logic
mode bit adds one gate input to each Z net (about 1 ps at SS, estimate) and
none to the loop's gates. The pre-adder's saving is counted in section 7.3.
Gating the pattern detector's inputs would put a gate on the P cascade with
pattern detect, the worst register path. A mask of all ones stops its
reduction tree with no change of the design, and the integration notes can
ask for it wherever detection is unused, but the testbench's workload keeps
the reset mask, so that saving does not show in these figures.

The placement buffers (0.51 mW, 8.1%) sit mostly in the Booth tree and the
ALU, where they serve its timing, and are not counted as a candidate.

8. Choice for a recovery of about 10%
=====================================

The two flow changes of sections 7.1 and 7.2 together give about 0.51 mW a
tile, 8.1% at the tile and 7.8% at the segment (estimate). They need no RTL
change. With the D bank and pre-adder held while the inmode selects A
(section 7.3), the total is about 0.71 mW a tile: 11.3% at the tile and
10.9% at the segment, whose own cells do not change. That is the recovery
planned here, in that order: the padding, the clock tree, then the D bank.
The C bank hold of section 7.3 is the reserve if the D bank change or its
proof costs more than estimated. A recovery of about 10% at each level is
within reach on these figures, with one RTL change; the flow changes alone
fall about two points short.

9. Not checked
==============

- No saving was implemented, placed or timed, and the slack costs are
  estimates from the budgets of the specification and the Liberty tables.
- Glitch power is left out: the workload runs without cell delays.
- The savings of section 7.3 rest on the testbench's random C and D with
  their enables high, and a bitstream that drops those enables saves the
  same power without the change.
