.. ---------------------------------------------------------------------------
.. power_breakdown.rst : release 1.1 power by unit, cell role and bank
.. ---------------------------------------------------------------------------

=====================================================
Power breakdown of release 1.1 (runs T13 and S16)
=====================================================

1. Measurement
==============

Sign-off measures power in the ``func`` mode at TT on the final netlist with
extracted parasitics, from the toggle rate and high probability of every pin
in a simulated run. It writes the level's figures into ``report.json`` and
the power of every instance into ``power/instances.tsv``. The tile's figure
comes from the tile bench's first run, ``datapath``, over its whole length
(5,118.7 ns). The segment's own cells are measured over the segment bench's
workload run (2,546.0 ns, 2,165 cycles, reset and configuration included),
and each tile counts at the tile's own figure as macro power.

``make power-breakdown`` runs scripts/power_breakdown.py on each level's
sign-off folder and writes the tables of sections 3 and 4. The script puts
every instance into one group, and fails unless the groups add up to
``instances.tsv`` and, within 0.1%, to the report's own power less the macro
power, in total and in internal, switching and leakage power. A missing
file, a line that it cannot read or an instance that the netlist lacks also
fails it. ``make power-breakdown-cases`` runs five bad inputs under
tests/cases, and each must fail with its expected line.

The figures below are those of release 1.1's sign-off folders of the tile
(run T13) and the segment (run S16), read as they were written. Nothing of
the design was changed for this record. The savings in section 6 are
estimates and were not implemented or timed.

2. Former basis
===============

Before the windowed workload, release 1.1 gave 5.37 mW a tile and 78.1 mW
for the segment, of which 75.2 mW is the fourteen tiles at that figure. The
static IR drop of run S16 rests on the same power (0.24% at the tile, 1.21%
at the segment). The tile figure comes from the ``datapath`` run, which
replays 16 vector cases with slice 1 idle for about 63% of its 4,353
cycles and then runs 24 rounds of random attributes, operands and enables.
Its enables are asserted about 55% of the time over both slices (the bank
table of section 3 gives clock shares of 54%), and its attributes select
every unit at random. The run is a functional test of the
datapath, not a sustained workload. A workload that keeps both slices busy
will likely draw more, so these figures understate the segment's power and
do not bound it. The slice 1 clocks run in 29% of the cycles against 79% in
slice 0.

3. Tile (run T13)
=================

.. include:: ../doc/generated/power_breakdown_tile.rst

4. Segment (run S16)
====================

.. include:: ../doc/generated/power_breakdown_segment.rst

5. Groups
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
Run T13 gives 1,256 such buffers, all ``BUFx2_ASAP7_75t_R``, at 979 points
(779 single buffers, 123 pairs and 77 chains of three) on the paths from
the 302 west pins. Of these, 784 see west ports alone, and the rest also see
the south cascade or the tile's reset register through the A and B input
selects and the bank clears. The 1,058 cells that run T9 added when the
padding came in is a difference of placed cells and is not the same count.

Each register bank is the set of flops behind one clock gate, found by
tracing the clock pin back through the tree. The clock share is the gate's
output toggle rate over that of its clock port, and the data rate is the
mean toggle rate of the flops' outputs over the clock frequency.

6. Recovery candidates
======================

The estimates below take their figures from the tables of sections 3 and 4
and scale them by the kit's Liberty at TT (LVT and RVT, 10 to 20 ps input
slew). A tile saving counts fourteen times at the segment. Every other
target stays as it is.

.. list-table:: Recovery candidates (estimates)
   :header-rows: 1
   :widths: 22 12 12 24 16 14

   * - Candidate
     - Tile
     - Segment
     - Slack
     - Area and cells
     - Changes
   * - West pins, one delay cell each
     - 0.2 mW, 3.7%
     - 2.8 mW, 3.6%
     - West setup slack of about 300 ps at SS pays for it, hold target unchanged
     - -61 µm² and -954 cells a tile
     - Flow
   * - Clock tree on ``BUFx6f``
     - 0.19 mW, 3.5%
     - 2.6 mW, 3.4%
     - Insertion and skew move, segment balance redone
     - -18 µm² a tile
     - Flow
   * - Logic unit isolation
     - at most 0.05 mW
     - at most 0.7 mW
     - About 1 ps on the accumulate loop
     - +48 AND2 a slice
     - RTL
   * - Pre-adder isolation while A passes
     - at most 0.15 mW
     - at most 2.1 mW
     - None on the loop or the Booth tree (320 ps of 990 used)
     - +27 AND2 a slice
     - RTL
   * - Detector mask of all ones while unused
     - part of 0.14 mW
     - part of 1.9 mW
     - None
     - None
     - Integration notes
   * - Ungated flops gated
     - 0.009 mW
     - 0.15 mW
     - None
     - One gate a group
     - RTL

6.1 West-input hold padding
---------------------------

The padding is the largest group that serves no function of the design
(5.7% of the tile). Its 1,256 buffers add delay where the hold repair found
a branch short, so one west pin carries about four of them on its branches.
One delay cell on each west pin, ahead of its fan-out, pads every branch at
once. ``HB4xp67`` gives about 51 ps at TT against 22 ps for ``BUFx2`` and
uses about 54% of its internal energy a transition. On 302 cells in place of
1,256 the padding's internal power would fall by about 87%, and its
switching by about half, because most of its output nets go away and the
pin's net takes the branches' loads. That gives about 0.2 mW a tile
(estimate). The hold repair then pads only the branches that still fail.

Keeping the 979 points and using ``HB2xp67`` to ``HB4xp67`` in place of
chains of ``BUFx2`` would give about 0.1 mW a tile (estimate, 1,056 cells).
Both need the flow to allow the ``HB*xp67`` cells, which the kit's
congestion list in the don't-use setting now excludes. The area drop lowers
the utilization of all levels by about 1.5 points, so the segment's die
must shrink with it to hold 58%.

6.2 Clock tree
--------------

The tile's tree is 155 ``BUFx12f`` cells, 0.46 mW of the group's 0.55 mW,
for about 1,100 flops and gates. At these loads ``BUFx6f`` has about the same
delay as ``BUFx12f`` (28 and 29 ps at 5.8 fF) with half its internal energy
and input capacitance, so the swap saves about half the buffers' internal
power and part of the tree's net switching (estimate 0.19 mW a tile).
Because the A1, A2, B, D, AD, M and P banks sit in fixed bit-ordered slots,
the tree can also be built as one leaf cluster for each slot column, which
shortens the leaf nets. That part is not estimated from these figures.
The tile's insertion delay feeds the segment's spine balance and the
``cfg_clk`` balance, so both are redone, and the segment clock check bounds
them as before. The spine and the strip tree are at their own targets and
stay.

6.3 Banks clocked while their data do not change
------------------------------------------------

The bank tables show no such bank in run T13. The slice banks change each
bit in 35% to 49% of the cycles that they are clocked, as random data do,
and the gates already stop the slice 1 clocks while its enables are low.
The attribute, debug and configuration banks run in 1% to 7% of the cycles.
Only the ungated flops (8 in the tile, 27 in the strip) run every cycle with
almost no data change, and their whole power is below 0.2% at either level.
The candidate must be judged again on the workload run, where a FIR tap's B
holds one coefficient. Those enables come from the routing, so a saving
there is the bitstream's choice unless each bank compares its data in and
out for its gate enable. Such a compare would lie on the west input paths
for the first-stage banks, which have the slack, and on the Booth tree or
the accumulate loop for M and P, which do not, so M and P are left out.

6.4 Units whose results are not selected
----------------------------------------

The logic unit, the pattern detector and the pre-adder draw 0.9%, 2.6% and
2.7% of the tile. Run T13 draws its attributes at random, and the figures do
not tell how much of each unit's power falls in cycles when its result is
not selected, so the savings in the table are upper bounds.

- The logic unit reads the Z select, which lies on the accumulate loop. An
  AND on its Z branch with the logic mode bit adds one gate input to each Z
  net (about 1 ps at SS, estimate) and none to the loop's gates.
- The pre-adder can hold D at zero whenever INMODE passes A. The path from
  A2 and D to AD uses about 320 ps of 990, so the gates cost no slack that
  matters, and they stay off the Booth tree.
- Gating the pattern detector's inputs would put a gate on the P cascade
  with pattern detect, the worst register path. A mask of all ones needs no
  change, since every match bit is then held at one and the reduction tree
  stops. The integration notes can ask for it whenever detection is unused.

7. Choice for a recovery of about 10%
=====================================

The two flow changes of sections 6.1 and 6.2 together give about 7% at the
tile and at the segment (estimate, 0.39 mW a tile, 5.4 mW at the segment).
They need no RTL change, and the segment's own cells are left as they are,
since its port buffers are already ``BUFx2`` and its spine carries the
balance. Isolation of the pre-adder and the logic unit, with the detector's
mask rule, could add up to about 6% more, and that share depends on how
often the workload leaves these units unselected. A recovery of about 10%
at each level is within reach with the padding, the clock tree and the
pre-adder isolation, in that order, if the workload leaves the pre-adder
unused for most of its window. Otherwise the logic unit's isolation and the
detector's mask rule are needed as well, and the total may still fall a
little short. The bank gating gives nothing on these figures.

All of the above rests on the ``datapath`` run. The windowed workload keeps
both slices busy, which raises the datapath's share and the clock's, and the
tables are regenerated from its sign-off run before any goal is set.

8. Not checked
==============

- The windowed workload's sign-off folders did not exist when these tables
  were written, so no figure here comes from the workload window.
- No saving was implemented, placed or timed, and the slack costs are
  estimates from the budgets of the specification and the Liberty tables.
- The static IR drop was not judged again.
