.. ---------------------------------------------------------------------------
.. specification.rst : segment specification, floorplan and clocking
.. ---------------------------------------------------------------------------

=====================================
antpitta-dsp Segment Specification
=====================================

1. Design
=========

antpitta-dsp is one column segment of the DSP fabric of an FPGA, hardened in
ASAP7 at 850 MHz. It holds SLICES slices, 28 by default and 24 to 32 in steps
of two, built as TILES = SLICES/2 identical two-slice tiles stacked from south
to north above a control strip. Every slice completes one multiply-accumulate
a cycle, so the segment does SLICES multiply-accumulates a cycle. The device
carries 82 segments, 1,968 slices.

The device's segments therefore hold 24 slices each, while SLICES defaults
to 28. The segment was sized at 28 slices, the count nearest the planned
250,000 placed cells (section 9.2), and was released and signed off at that
count. The device is built from the 24-slice derivative, which the same RTL
gives with a define in its design description (section 15).

Each slice takes A, B, C and D operands, mode selects, clock enables and
resets from the routing on its west side. A 27-bit pre-adder forms D+A, D-A,
A or D, a radix-4 Booth multiplier forms the 27 x 18 product as two
carry-save vectors, and a 48-bit ALU merges them with C, P or the cascade
input and adds, subtracts or applies bitwise logic, in one, two or four
lanes. A pattern detector compares the result with C or a stored pattern.
The A, B and P cascades run northward from slice to slice and across the
segment boundaries. The control strip holds the AXI4-Lite slave that loads
and reads back the attributes of every slice, the debug capture of every P,
which is shifted south on one 48-bit chain, and the registers that take the
cascades in at the segment boundary.

The sustained workload is the cascaded FIR chain, the clearable accumulator
and the four-lane add, the mappings that compilers use for slices of this
kind (Native FPGA Hard-Block Implementation from High-Level Synthesis,
Introduction and section Target Configurations). The ports, registers and
protocols are given in the Interface Specification. The design has the four
levels listed below. It is built at 28 slices and, as a derivative, at 24
(section 15).

=======  ===============  ========  ==============================================================
Level    Module           Copies    Implementation
=======  ===============  ========  ==============================================================
segment  ``dsp_segment``  1         Top level with the parameter SLICES, flat apart from the
                                    tiles.

tile     ``dsp_tile``     TILES     Hardened block of two slices, with no parameter that the
                                    segment overrides.

strip    ``dsp_strip``    1         Control strip, flat in the segment, in a region at the south
                                    end.

slice    ``dsp_slice``    2 a tile  One DSP slice.
=======  ===============  ========  ==============================================================

2. Slice
========

2.1 Pipeline
------------

A slice is a pipeline of five register stages, listed below in the rated
configuration, in which every optional register is used. Bitstreams depend on
the latency, at most five cycles from the west operand pins to the east P
pins, so no stage can be added. The latency of every input is given in the
Interface Specification, section 2.8.

=====  ==================  ==================  ===================================
Stage  Banks               Bits                Fed by
=====  ==================  ==================  ===================================
1      A1, B, C, D, CTRL   30, 18, 48, 27, 11  West pins, or the A and B cascades.
2      A2                  30                  A1.
3      AD                  27                  Pre-adder on A2[26:0] and D.
4      M                   2 x 48              Booth multiplier on AD and B.
5      P, detect, bdetect  48 + 2              ALU and pattern detector.
=====  ==================  ==================  ===================================

The A:B operand takes A after A1, so A, B and C reach the ALU together, two
cycles from the pins. CTRL holds the opmode, alumode and inmode and is never
bypassed. Every bank loads whenever its enable is high, whether its depth
attribute uses it or not.

2.2 Pre-adder
-------------

The pre-adder is a 27-bit parallel-prefix adder, modulo 2^27, and has stage
3 to itself.

2.3 Multiplier
--------------

The multiplier is a signed 27 x 18 radix-4 Booth array. B is recoded into nine
digits, and the nine partial products are reduced by 4:2 compressors to two
48-bit carry-save vectors, which M registers. The stage has no carry-propagate
adder. The sum of the two vectors modulo 2^48 is the sign-extended product,
and the split between them is not architectural. 4:2 compressors are used
because a tree of full adders needs five FAx1 levels and an estimated 1,090
ps, against 790 ps for the whole stage with 4:2 compressors (section 8.3).

2.4 ALU
-------

The ALU merges the selected X, Y, Z and W operands in a four-input
carry-save compressor and adds the two results in a 48-bit parallel-prefix
adder. When lanes apply, the carries at bits 12, 24 and 36 are killed in the
compressor and in the adder. The accumulate loop, from P through the Z
select, the compressor and the adder back to P, is one cycle and cannot be
pipelined. The encodings are in the Interface Specification, section 2.4.

2.5 Pattern detector
--------------------

The detector compares the ALU result with the pattern and with its
complement under the mask, and reduces each 48-bit comparison to one flag in
a tree. It follows the adder in the same cycle, which makes the P cascade
with pattern detect the longest register path (section 8.3). Both flags are
registered beside P.

2.6 Cascades
------------

ACOUT is the A1 or A2 stage (attribute), BCOUT is the B stage and PCOUT is
the P stage. The A and B registers take the west operand or the cascade from
the slice below (attribute), and the ALU takes the P cascade through its Z
select. No register sits between two slices, across tile edges included, so
the P cascade from one slice into the next slice's ALU is one cycle and
crosses every tile boundary. Slice 0 of tile 0 takes its cascades from the
strip's boundary registers, and the top slice drives the ``north_`` ports.

2.7 Attributes
--------------

Each slice has the attributes listed below, loaded over AXI4-Lite and held on
``clk`` in its tile, in five 32-bit words with their own clock gates. The bit
map is in the Interface Specification, section 3.

===================================  =======================  ==============
Attribute                            Values                   Reset value
===================================  =======================  ==============
AREG                                 0, 1 or 2                2
BREG, CREG, DREG, ADREG, MREG, PREG  0 or 1                   1
A_INPUT, B_INPUT                     west operand or cascade  west operand
ACOUT_SEL                            A1 or A2 stage           A1 stage
LANES                                one, two or four lanes   one lane
PAT_SOURCE                           stored pattern or C      stored pattern
PATTERN, MASK                        48 bits each             0
===================================  =======================  ==============

2.8 Debug register and clock gates
----------------------------------

Each slice has a 48-bit debug register, which loads P on a capture command
and the debug register of the slice to its north on a shift command.

Every register bank has its own clock gate, an ``ICGx1_ASAP7_75t_L`` behind
the ``clock_gate`` wrapper. The gated banks are A1, A2, B, C, D, AD, M, P
with its flags, CTRL, each attribute word, the debug register and, in the
strip, each boundary bank. A gate is enabled by its bank's clock enable, its
bank's reset or the tile reset, and ``scan_en`` is its test enable. The CTRL
gate is narrower and opens only when the bank's content would change
(section 14). Behind the gate the bank is a plain register that loads its
reset value or its input.

3. Tile
=======

A tile holds two slices, slot 0 in its south half and slot 1 in its north
half, with their attributes and debug registers. It also holds one register
stage of the configuration bus each way, one register of the reset chain and
the capture countdown. Tiles are identical. Every difference between them
arrives on the bus, as the hop count of an access and the delay count of a
capture. The tile's ports and behaviour are given in the Interface
Specification, section 8.

The routed tile of run T25 is shown below, fillers and taps left out: slice 0 in blue,
slice 1 in green, the bit-ordered slot registers in red, the attributes in
orange and the clock cells in black.

.. image:: images/tile.png
   :width: 600

4. Control strip
================

The strip sits at the south end of the column. It holds the AXI4-Lite slave,
the bridge between ``cfg_clk`` and ``clk``, the master of the configuration
bus, the strip registers (ID, SIZE, DEBUG_CTRL, BOUNDARY, CHAIN_LO and
CHAIN_HI), the chain-end register, the boundary registers and the first
three registers of the reset chain (section 16).

4.1 AXI4-Lite slave and bridge
------------------------------

The slave runs on ``cfg_clk`` with 32-bit data and a 12-bit address, and it
carries one transaction at a time. It decodes the access and hands it to the
bridge, which carries it to ``clk`` and the response back with a four-phase
level handshake. The ``cfg_clk`` side raises a request with the decoded
access. The ``clk`` side performs it and raises an acknowledge with the read
data and response. The ``cfg_clk`` side then drops the request and presents
the response, and the ``clk`` side drops the acknowledge. The clocks are
related, so the handshake needs no synchronizer.

On the ``clk`` side, the strip registers act at once. A slice write completes
when its command leaves the strip, and a slice read when its data returns from
tile 0. A capture completes only after every tile has loaded, TILES + 2
cycles after the command leaves the strip. A shift completes once it has
loaded the chain-end register.

4.2 Configuration bus
---------------------

The bus is registered once a tile going north (48 bits of command) and once a
tile going south (valid and 32 bits of read data). A tile acts on a command
whose hop count arrives as zero and clears its valid bit, and otherwise
passes it north with the count decremented. Broadcast commands act in every
tile and travel to the top. Only capture and shift are broadcast. The hop
count has four bits, enough for 16 tiles. A read of tile k returns to the
strip 2k + 2 cycles after its command leaves, 28 cycles for the top tile at
28 slices.

Each stage register is a gated bank (section 2.8) whose clock gate opens only
for a valid command or valid read data, and at the tile reset, which clears
it. Between commands the ``north_cfg_`` fields other than valid therefore
keep the values of the last command that the tile received, and
``south_rdata`` keeps its last data while ``south_rdata_valid`` is 0.

4.3 Debug capture and shift
---------------------------

A capture has to load every slice at one edge, although the command reaches
tile k k cycles after tile 0. The strip therefore sends it with a delay count
of TILES-1, and each tile decrements the count before passing the command
north. Tile k receives TILES-1-k, waits that many cycles and loads, so every
slice loads at the same edge and the tiles stay identical. The count has four
bits. The capture's response waits until every tile has loaded, so no later
command can reach a tile before the capture has loaded it.

A shift moves every debug register one slice south. It travels north as a
wavefront, tile k one cycle after tile k-1, which keeps the order, because a
tile takes its northern neighbour's value before that neighbour shifts. The
chain ends in the strip's 48-bit chain-end register, which takes slice 0's
debug register at every shift and is read as CHAIN_LO and CHAIN_HI.

4.4 Boundary registers
----------------------

``south_a``, ``south_b`` and ``south_p`` are registered once in the strip
(30, 18 and 48 bits) and then drive the cascade inputs of tile 0. This is the
extra cycle that the architecture allows at a segment boundary, and it keeps
the path between two segments off the one-cycle cascade (section 8.5). Each
bank has its own clock gate and one of two modes, set by its bit of the
BOUNDARY register.

In the tied mode (bit 0, the reset value) a bank is enabled and cleared with
slice 0's enable and reset for the register that it feeds. The B bank
follows CEB and RSTB, and the P bank CEP and RSTP. The A bank follows CEA1
at AREG = 2 and 3 and CEA2 at AREG = 1 and 0, and RSTA at every AREG, a
choice of enable that is new in release 1.4 (section 16.2). A chain that
stalls or clears together across the boundary then neither skips nor repeats
a value. In the free-running mode (bit 1) a bank loads every cycle and only
``rst_n`` clears it. This mode serves a slice 0 that is enabled or cleared
on its own. If slice 0 loads PCIN one cycle in four, with its CEP one cycle
later than that of the slice below to allow for the boundary cycle, a tied
bank loads at the same edge at which slice 0 uses it, and slice 0 adds the
previous term. If slice 0 clears its own sum by a one-cycle RSTP, a tied
bank is cleared with it and the next term is lost. The encodings are in the
Interface Specification, section 2.7.

4.5 Reset distribution
----------------------

``rst_n`` is registered in three stages in the strip, whose logic uses the
last, and once more in each tile going north, so tile k leaves reset k + 1
cycles after the strip. Release 1.3 had one stage in the strip (section
16.1). The chain carries the reset across each tile edge as a
register-to-register path within the tile budgets, in place of one net 600
µm long.

5. Clocks
=========

The segment has the two clocks listed below. Both enter at the south edge.

===========  ==================  ==============================================================
Clock        Period              Registers
===========  ==================  ==============================================================
``clk``      1,176 ps (850 MHz)  Slices, tiles, the bus master, strip registers, chain-end
                                 register, boundary registers, reset chain.

``cfg_clk``  2,352 ps (425 MHz)  AXI4-Lite slave and the ``cfg_clk`` side of the bridge.
===========  ==================  ==============================================================

``cfg_clk`` is divided from ``clk`` by the device's clock network and rises
with every second rising edge of ``clk`` at the pins. It enters as a pin, so
the AXI4-Lite port gets its own clock at the boundary. The two clocks are
timed as related, and every crossing between them is an ordinary path of one
``clk`` period, so the bridge needs no synchronizer.

The ``clk`` tree is rooted at the south pin. A feed with a repeater every
two tile pitches carries it up the east column to the root of a balanced
binary spine of ``BUFx12f_ASAP7_75t_L`` cells in the same column. Each
last-level node drives the clock pins of two tiles, at the middle of their
south edges, along the channels beside them. Inside a tile, the tile's own
tree serves 1,077 flops behind 32 clock gates (run T3). Since release 1.2
the tile's tree and the strip's leaves use ``BUFx4f`` and ``BUFx6f`` cells
in place of ``BUFx12f``. At leaf loads of about 6 fF they are about as fast
at a third to a half of the energy a transition.

The spine's wires lie on M7 tracks that the flow chooses, in the east
column, whose M7 strap pair separates the feed from the trunk:

- The trunk, the root node's net, runs from the root's children above
  tiles 3 and 11 to the root between tiles 7 and 8, so its two halves are
  equally long. It lies on the second free track east of the strap pair,
  with one clear track between it and the strap and three clear tracks
  east of it, so both halves have the same neighbours over their whole
  length: the strap at one side, empty tracks at the other.
- Each lower level of nodes has a track of its own further east, with one
  clear track between two levels.
- The feed runs on the second free track west of the strap pair, with its
  repeaters below it, so the strap pair stands between the feed and the
  trunk over their whole length. The feed's first cell stands at the top of
  the strip, no further from the ``clk`` port's buffer than at the column's
  east edge.

Each part (trunk, feed, each level) is routed before every other net, in a
session of its own in which M7 is kept out of the whole die but for the
part's own track, and M3 and M5 out of the column but around the part's
own cells. The router therefore lays each vertical run on its track and
reaches the pins over M1 to M6; the stage checks that every vertical M7
run of the part lies on its track. From then on the routed spine is held
as special wiring, which the detailed router neither moves nor routes
again, through the full route, with the clear bands kept out of the other
nets' reach, and its own wiring is restored in a session of its own. The
final DEF is compared with the spine route's, wire by wire (``make
segment-check-spine``). The detailed router picks a layer for length and
vias alone: in runs S4 to S6 it put half of the trunk on M5, and in run S10
the feed's wires took the tracks beside the south half alone, which left
the tile clock pins 15 ps apart.

The strip's ``clk`` tree hangs from the input of the spine node above tiles
0 to 3, behind a chain of delay cells beside the strip tree's root that
puts the strip's registers at the mean arrival of the tiles' registers,
that is the arrival at the tile pins plus the insertion delay of the tile's
timing view. The strip's registers set the reference from which every port
budget counts (section 8.4), so the two groups must agree. The chain keeps
at least two cells and aims at the tiles' registers shifted by the bias
from the placement estimate to the routed and extracted arrivals, measured
on a trial route of the spine (``SEGMENT_STRIP_ROUTE_BIAS_PS``). The
``cfg_clk`` tree drives only the strip's ``cfg_clk`` registers, behind its
own delay chain, and follows the arrival of ``clk`` at the bridge's
registers, so that both sides of the bridge see nearly aligned edges. Its
target lies 8 ps after the bridge's ``clk`` registers at SS, because its
tree of delay buffers speeds up more from SS to FF than the spine's long
wires, and set level at SS its crossings into the bridge missed hold at FF
by 2.0 ps (run S8). After routing, on extracted parasitics, the spine is
balanced at SS and FF together: every threshold choice of its cells is
searched on a model that adds the change of each cell's swap, the choice
whose worse corner spreads least is timed again, and single swaps refine
it, each judged by the worse corner's spread. Then both trees are trimmed
onto their targets at SS, all by
swapping the threshold flavour of clock cells, which keeps every footprint
and routed wire. The trim swaps only the cells at the root of each tree,
from the tap or port buffer down to the first cell that fans out, so that
every register of the tree moves together, and fails if a cell below the
root changed. Hold is then repaired at SS and FF, in the same way on the
data cells of each failing path, because any change of the ``clk`` tree
moves the bridge's crossings. Last, each output port whose setup slack at
SS on the tiles' timing views lies below 12 ps takes a faster threshold on
its port buffer, because flat timing through the tiles' netlists found the
views 11.6 ps optimistic on tile 13's ``north_a[2]`` path (run S14).

A project script measures the trees at SS and FF on extracted parasitics
and holds them to the bounds listed below.

=====================================================  ==========  ==============================================
Quantity                                               Bound       Basis
=====================================================  ==========  ==============================================
Spread of the tile clock pins                          10 ps       Every crossing between tiles is timed in one
                                                                   cycle against budgets that assume one arrival.

Strip's registers from the mean of the tiles'          5 ps        The reference of the port budgets.
registers

Any tile's registers from the strip's mean             58.8 ps     5% of the period, as sign-off holds the
                                                                   registers on port paths.

``cfg_clk`` registers from the bridge's ``clk``        58.8 ps     5% of the period. The crossings keep one
registers                                                          ``clk`` period for setup and are repaired for
                                                                   hold after the last clock change.

Skew of the strip's own ``clk`` registers              30 ps       The strip's mean is moved onto the tiles' at
                                                                   the root of its tree, never by skewing its
                                                                   leaves; run S11's trim left 65.9 ps at SS.

Insertion delay to the tile clock pins at FF           250 ps      The tile's -35 ps west input padding covers
                                                                   that much (section 8.6).

Capacitance per µm of the trunk's two halves           5%          Both halves lie at one x with the same
                                                                   neighbours; a wire of another net beside one
                                                                   half alone (run S8) shows here. Each half is
                                                                   the branch of the trunk's wire from the
                                                                   root's output that clocks its tiles, so a
                                                                   run across the root's middle is measured.
=====================================================  ==========  ==============================================

In shift mode every clock runs at 10 ns.

6. Resets
=========

Each clock domain has its own reset, and either can be asserted alone.
``rst_n`` resets every ``clk`` register of the strip and the tiles, through
the reset chain (Interface Specification, section 8.5). ``s_axi_aresetn``
resets the AXI4-Lite slave and the ``cfg_clk`` side of the bridge. While a
domain is in reset its side of the bridge drops any request, and the
AXI4-Lite port accepts no transfer while the logic behind it is in reset.
After ``s_axi_aresetn`` ends, the slave accepts nothing until the ``clk``
side has finished the access whose response was discarded, and a command
that the access has sent north stays ahead of every later command. After
``rst_n`` ends, it accepts nothing until the ``clk`` side reports that no
command or read data is left on the bus. A stale read answer can therefore
never be taken for a new one (Interface Specification, section 5.3).

The ``cfg_clk`` side completes with SLVERR every accepted transaction that
``rst_n`` kills, which is one that the ``clk`` side has not acknowledged when
the core reset reaches it. Only ``s_axi_aresetn`` discards a response. The
outcome of each transfer in flight when one reset is asserted alone is listed
below, and the cycles at which the port stops and starts accepting are given
in the Interface Specification, section 5.3.

+--------------------------+------------------------------------+----------------------------------------------------------------+
| Transfer in flight       | ``rst_n`` alone                    | ``s_axi_aresetn`` alone                                        |
+==========================+====================================+================================================================+
| Slice write, not yet     | SLVERR. The write may still land   | The ``clk`` side completes it and the write lands. The         |
| acknowledged by the      | ahead of the reset wave, and its   | response is discarded.                                         |
| ``clk`` side             | tile's reset then clears it. The   |                                                                |
|                          | attribute ends at its reset value. |                                                                |
+--------------------------+------------------------------------+----------------------------------------------------------------+
| Slice write,             | OKAY. The write lands, or the      | The write lands. BVALID drops and the response is discarded.   |
| acknowledged             | reset drops it on the bus, and the |                                                                |
|                          | attribute ends at its reset value. |                                                                |
+--------------------------+------------------------------------+----------------------------------------------------------------+
| Slice read, waiting for  | SLVERR with RDATA 0. Data left on  | The ``clk`` side waits for the data and discards it. RVALID    |
| its data                 | the bus is cleared by the tile     | does not rise.                                                 |
|                          | resets or ignored by the ``clk``   |                                                                |
|                          | side.                              |                                                                |
+--------------------------+------------------------------------+----------------------------------------------------------------+
| Response presented       | Held until BREADY or RREADY,       | Dropped.                                                       |
| (BVALID or RVALID high)  | unchanged.                         |                                                                |
+--------------------------+------------------------------------+----------------------------------------------------------------+
| Strip register access    | SLVERR if not yet acknowledged,    | Completed on ``clk`` and the response discarded. A BOUNDARY    |
|                          | else the normal response. BOUNDARY | write lands.                                                   |
|                          | and the chain-end register end at  |                                                                |
|                          | 0.                                 |                                                                |
+--------------------------+------------------------------------+----------------------------------------------------------------+
| Capture                  | SLVERR if not yet acknowledged.    | Every tile loads. The response is discarded.                   |
|                          | Every debug register ends at 0.    |                                                                |
+--------------------------+------------------------------------+----------------------------------------------------------------+
| Shift                    | SLVERR if not yet acknowledged.    | The shift completes and loads the chain-end register. The      |
|                          | The debug and chain-end registers  | response is discarded.                                         |
|                          | end at 0.                          |                                                                |
+--------------------------+------------------------------------+----------------------------------------------------------------+
| Slice computation        | Every bank, flag and debug         | Unaffected.                                                    |
|                          | register is cleared, tile k one    |                                                                |
|                          | cycle after tile k-1, and the      |                                                                |
|                          | attributes return to the rated     |                                                                |
|                          | configuration. West inputs are     |                                                                |
|                          | ignored until the tile leaves      |                                                                |
|                          | reset.                             |                                                                |
+--------------------------+------------------------------------+----------------------------------------------------------------+
| Cascade entering at      | The boundary registers are cleared | Unaffected.                                                    |
| ``south_``               | and ignore ``south_`` until the    |                                                                |
|                          | strip leaves reset.                |                                                                |
+--------------------------+------------------------------------+----------------------------------------------------------------+
| Access in the first      | Held off until the ``clk`` side    | Held off until the ``clk`` side is idle, then served normally. |
| cycle after the reset    | has drained the bus, then served   |                                                                |
| ends                     | normally.                          |                                                                |
+--------------------------+------------------------------------+----------------------------------------------------------------+

When both resets are asserted together the segment returns to its reset
state and gives no response. ``rst_n`` must stay low for at least two
``clk`` cycles, so that the ``cfg_clk`` side sees every core reset.

7. Scan
=======

The design is full scan. The flow swaps every flop for an SDFH scan flop,
which has only QN, so every chain inverts at each flop. Chains never mix
clocks, so no lockup latch is needed. The RTL ties the scan outputs low, and
the flow stitches the chains by location after global placement. The chains
are listed below.

===================  ===========  ========  ==============================================================
Chain                Clock        Count     Route
===================  ===========  ========  ==============================================================
tile                 ``clk``      8 a tile  ``scan_in[i]`` on the south edge to ``scan_out[i]`` on the
                                            north edge, at the same x.

segment ``clk``      ``clk``      8         ``scan_in[7:0]`` on the south edge, through the strip's
                                            ``clk`` flops and tiles 0 to TILES-1, to ``scan_out[7:0]`` on
                                            the north edge.

segment ``cfg_clk``  ``cfg_clk``  1         ``scan_cfg_in`` to ``scan_cfg_out``, both on the south edge,
                                            through the strip's ``cfg_clk`` flops.
===================  ===========  ========  ==============================================================

A tile's 1,077 flops (run T3) form its eight chains of about 135 each. The
strip's ``clk`` flops, about 30 a chain, lead the eight segment chains into
tile 0, and its 86 ``cfg_clk`` flops form the ``cfg_clk`` chain (run S1). At
28 slices a segment ``clk`` chain holds about 1,900 flops, 19 µs a load at
100 MHz.

``scan_en`` is the test enable of every clock gate, so every gated clock runs
while the chains shift. The segment's shift constraints hold ``scan_en`` at 1.
The tile's shift constraints leave it free, timed as an input from the
segment, by the project's choice. Held at 1 it would leave every clock gate
with a constant test enable, through which OpenSTA passes no clock edge, and
the registers behind the gates would go untimed. A scan shift simulation
flushes every chain through the netlist, and the CI floorplan and scan check
holds the chains, their ends and the pin sides to this section.

8. Timing
=========

8.1 Corners and modes
---------------------

Setup is signed off at SS, 0.63 V, 100 C, and hold at SS and FF, with
extracted parasitics and 5% OCV. The clock uncertainty is 35 ps for setup and
8 ps for hold. The timing modes are listed below.

======  ======================================  ==============================================================
Mode    Clocks                                  Settings
======  ======================================  ==============================================================
func    ``clk`` 1,176 ps, ``cfg_clk`` 2,352 ps  ``scan_en`` 0. Depth attributes held at the rated
                                                configuration by case analysis.

shift   every clock 10 ns                       ``scan_en`` 1 in the segment, free in the tile (section 7).

bypass  ``clk`` 4,200 ps                        ``scan_en`` 0. Depth attributes free. Signed off on the tile
                                                and checked flat on the segment (section 8.2).
======  ======================================  ==============================================================

8.2 Rated configuration
-----------------------

The rated configuration uses every optional register, and word 0 of every
slice then reads 0x000000FE. Only that configuration is rated at 850 MHz,
because a bypassed register joins two stages into one path that cannot meet
1,176 ps. The func mode holds the seven depth attributes at the rated setting
by ``set_case_analysis`` on the outputs of the attribute registers, one
commented line for each of the eight bits (``config_q[1:0]`` = 2 for AREG,
and each bit of ``config_q[7:2]`` = 1 for BREG to PREG).

Every other setting of the depth attributes is a bypass setting, and every
bypass setting is rated at one clock period, 4,200 ps (238 MHz). The longest
setting bypasses every register, and its path from ``west_a`` through every
stage of both slices to ``north_p`` needed 4,068 ps at SS on the routed
tile of run T8. The 132 ps above that, about 3%, was set as margin for later
changes to the tile's placement and routing, and the rating is within the
4.2 ns that the locked sign-off limits allow. The west inputs' hold padding
of section 8.6 then lengthened that path (run T9), so the tile's repair now
closes setup in the bypass mode at 4,200 ps as well, and the routed tile of
run T10 meets it with 57.9 ps to spare. The bypass constraints and the
integration notes use the same figure.

The least period of each single bypass setting on the same routed tile is
listed below for comparison. Each figure is the least period, rounded up to
10 ps, at which the tile meets setup at SS with only that setting bypassed,
its port budgets kept in ps, with extracted parasitics and propagated clocks
(``scripts/bypass_period.tcl``, run T8). These figures replace the placement
estimates of run T3. They carry no margin and are not rated. DREG = 0 adds
no path longer than those of the rated configuration, whose worst path has
+1.2 ps of slack at 1,176 ps.

============  ========================================  ============
Setting       Stages joined into one path               Least period
============  ========================================  ============
AREG = 1      ``west_a`` into the A:B operand and the   1,720 ps
              ALU

AREG = 0      ``west_a`` into the pre-adder and the     1,720 ps
              A:B operand

BREG = 0      ``west_b`` into the Booth recoder and     1,990 ps
              the A:B operand

CREG = 0      ``west_c`` into the ALU and the pattern   1,600 ps
              detector

DREG = 0      ``west_d`` into the pre-adder             1,180 ps

ADREG = 0     Pre-adder and Booth multiplier            1,430 ps

MREG = 0      Booth multiplier and ALU                  1,950 ps

PREG = 0      ALU and detector into ``east_``,          2,660 ps
              ``north_`` and the next slice's ALU

all bypassed  West pins through every stage of both      4,070 ps
              slices to ``north_p``
============  ========================================  ============

The cascades chain bypassed slices across tile edges. With PREG = 0 in
consecutive slices the P cascade runs from one slice's ALU into the next
slice's ALU with no register between them, and the A and B cascades do the
same when AREG or BREG bypasses their registers and the next slice takes
ACIN or BCIN. Such a chain can run through every tile of the segment, and
through all fourteen it needs about 19.2 ns at SS (run S6). The bypass
rating therefore holds only when the top slice of every tile (slice 1)
keeps a register on each north cascade output. The attribute values that do
so follow from the slice's cascade outputs (Interface Specification, section
2.6) and are listed below.

==============  ============================================  ============================================
Output          Registered when                               Word 0 bits of slice 1
==============  ============================================  ============================================
``north_p``     PREG = 1                                      [7] = 1

``north_b``     BREG = 1                                      [2] = 1

``north_a``     AREG = 2, whatever ACOUT_SEL holds, or        [1] = 1, or [1:0] = 1 with [10] = 1
                AREG = 1 with ACOUT_SEL = 1 (A2 stage)
==============  ============================================  ============================================

Under this rule every path that crosses a tile edge starts at a register,
as in the rated configuration, and the tile's bypass mode covers every path
that a bypass setting creates. The other slices and the top slice's other
attributes are free. A configuration that breaks the rule is outside rated
use. A chain that it forms through n tiles is rated per tile crossed, at n x
4,200 ps, because the part of the chain in each tile fits within that tile's
own rating. This bound is derived and not signed off.

Case analysis removes the bypass paths from the hold checks as well, and a
slower clock cannot repair hold. The depth case settings of the func mode
therefore serve setup only. The bypass mode (``constraints/tile_bypass.sdc``)
runs ``clk`` at 4,200 ps and leaves the depth attributes free, so every bypass
path is timed for setup and hold, and hold is repaired in it. It is one of
the tile's sign-off modes, at SS and FF, with the functional port budgets in
ps (section 8.6). The segment's sign-off sees the tiles through timing views
of the rated configuration and has no bypass mode. The flat timing script
checks the segment in bypass instead, at SS and FF, with ``cfg_clk`` at
twice the period. Hold is checked with every depth attribute free. Setup is
checked at 4,200 ps under the rule above, held by case analysis on the PREG,
BREG and AREG bits of slice 1 in every tile (AREG = 2). The rule's other
``north_a`` setting, AREG = 1 with ACOUT_SEL = 1, adds only paths inside the
top slice, which the tile's bypass mode times.

On the routed tile of run T10 the bypass mode has +57.9 ps of setup slack
at SS and meets hold with every depth attribute free, by +26.5 ps at SS and
+9.2 ps at FF, west inputs included. On the routed tile of run T8, repaired
for a 0 ps minimum west input delay, west inputs had missed hold by up to
24.3 ps at FF under the -35 ps of section 8.6. Flat on the
routed segment of run S11 with the tile of run T12, setup under the rule
has +784.7 ps of slack at SS and +2,058.6 ps at FF, and with every depth
attribute free hold is met everywhere, by +10.3 ps at SS and +1.2 ps at FF.

The P feedback into the Z and W selects is taken from the P register itself,
not from the P stage. With PREG = 0 the P stage is the ALU result, and a
feedback from it would close a combinational loop that every timing mode
would have to cut. Z = P or W = P with PREG = 0 is still outside the
specified function.

8.3 Register paths
------------------

The estimates below were made from the kit's Liberty at SS with 40 ps slew,
35 ps uncertainty, 5% OCV and scan flops in. About 990 ps of the 1,176 ps
period is usable for logic between registers. The first placed timing
replaces these estimates.

+------------------------------------+--------------------------------+------------------------------------------+
| Path                               | Logic                          | Estimate                                 |
+====================================+================================+==========================================+
| Accumulate loop, from P through    | About 18 levels of 32 to 40 ps | 710 ps                                   |
| the Z select, compressor, adder    |                                |                                          |
| and result select to P             |                                |                                          |
+------------------------------------+--------------------------------+------------------------------------------+
| P cascade with pattern detect      | As above, with the detector    | 1,117 ps, about 60 ps of slack           |
| across a tile edge, flat, clock    | and 40 µm of wire              |                                          |
| OCV between tiles included         |                                |                                          |
+------------------------------------+--------------------------------+------------------------------------------+
| Booth, from B and AD through       | 4:2 compressors                | 790 ps                                   |
| recoding, selection and the 4:2    |                                |                                          |
| tree to M                          |                                |                                          |
+------------------------------------+--------------------------------+------------------------------------------+
| Pre-adder, from A2 and D to AD     | 27-bit prefix adder            | 320 ps                                   |
+------------------------------------+--------------------------------+------------------------------------------+
| West pin to input register or      | Select, gate setup 45 ps,      | Arrives at 681 ps, about 315 ps of slack |
| clock-gate enable, after the 470   | gated clock about 100 ps early |                                          |
| ps budget                          |                                |                                          |
+------------------------------------+--------------------------------+------------------------------------------+
| P to east pin, before the 470 ps   | Buffer                         | 235 ps of 706 ps                         |
| budget                             |                                |                                          |
+------------------------------------+--------------------------------+------------------------------------------+
| Top slice P to ``north_``, before  | Buffers                        | About 280 ps of 412 ps                   |
| the 764 ps held in the SDC         |                                |                                          |
+------------------------------------+--------------------------------+------------------------------------------+

The P cascade with pattern detect is the worst register path and is first
in line for SLVT cells.

8.4 Segment port budgets
------------------------

The port budgets of the segment are listed below. They count from the mean
clock arrival at the segment's own registers, which are the strip's, and the
strip's registers are held within 5 ps of the mean arrival at the tiles'
registers (section 5). Sign-off and the flat timing script count from this
one reference. Every port is driven by ``BUFx2_ASAP7_75t_L``, every output
drives 4 fF, and every minimum delay is 0 ps.

=================================  ===========  ===========  ============  ==============================================================
Ports                              Clock        Input delay  Output delay  Basis
=================================  ===========  ===========  ============  ==============================================================
``west_``                          ``clk``      470 ps                     The routing switch boxes abut.

``east_``                          ``clk``                   470 ps        The routing switch boxes abut.

``south_``                         ``clk``      529 ps                     The specification's 412 ps, tightened in section 8.5.

``north_``                         ``clk``                   764 ps        The specification's 647 ps, tightened in section 8.5.

``s_axi_``                         ``cfg_clk``  1,176 ps     1,176 ps      Half the ``cfg_clk`` period each way, ``s_axi_aresetn``
                                                                           included.

``rst_n``                          ``clk``      588 ps                     Half a cycle, the project's budget.

``scan_in``, ``scan_out``          ``clk``      588 ps       588 ps        Half a cycle, the project's budget.

``scan_cfg_in``, ``scan_cfg_out``  ``cfg_clk``  1,176 ps     1,176 ps      Half a cycle, the project's budget.

``scan_en``                        none                                    Held by case analysis, 0 in func and 1 in shift.
=================================  ===========  ===========  ============  ==============================================================

The ports that have no budget of their own get half a cycle of their clock,
so that a path that joins two of them still fits in one cycle. In
shift mode every port gets half the 10 ns period, 5,000 ps each way.

8.5 Segment boundary
--------------------

The cascade from the top P register of one segment to the P boundary
register of the segment above must close within one cycle, 1,176 - 35 =
1,141 ps after uncertainty. The specification's budgets, 412 ps in on
``south_`` and 647 ps out on ``north_``, add up to 1,059 ps, 82 ps short of
1,141 ps. Timed alone against them, the lower segment may spend 1,141 - 647 =
494 ps up to its ``north_`` pins and the upper one 1,141 - 412 = 729 ps from
its ``south_`` pins. That is 1,223 ps together, so two segments that each pass
can miss by 82 ps once abutted.

Each side therefore takes the slack in its own SDC, by assuming that its
neighbour spends all of the cycle that the neighbour's own budget leaves it.
``south_`` is held to 1,176 - 647 = 529 ps and ``north_`` to 1,176 - 412 = 764
ps, each 117 ps above the specification's figure (the 82 ps shortfall and a
second 35 ps uncertainty). A segment that meets them spends at most 1,141 -
764 = 377 ps before its ``north_`` pins and 1,141 - 529 = 612 ps after its
``south_`` pins. With the uncertainty added these are exactly the 412 ps and
647 ps that the neighbour's budgets leave outside it, so the joined path needs
at most 377 + 612 = 989 ps of the 1,141 ps whichever two segments abut. The
tighter delays only raise the SDC's maximum, which the sign-off limits bound
from below.

8.6 Tile budgets
----------------

Each path that crosses a tile edge is split at the tile pins in the tile's
own constraints. The launching tile gets a share of the cycle, 280 ps for the
register-to-register crossings and 230 ps for the P cascade, whose receiving
side carries the whole ALU and detector. The launching tile's output delay
is the period less its share, and the receiving tile's input delay is the
share less the 35 ps uncertainty. The two delays add up to 1,141 ps, so each
tile pays the uncertainty once, on its own side, and the halves compose as
flat timing does. The delays in func mode are listed below.

+--------------------------------------+--------+--------------+-------------+
| Tile pins (launch, receive)          | Share  | Output delay | Input delay |
+======================================+========+==============+=============+
| ``north_a``, ``north_b`` to          | 280 ps | 896 ps       | 245 ps      |
| ``south_a``, ``south_b``             |        |              |             |
+--------------------------------------+--------+--------------+-------------+
| ``north_p`` to ``south_p``           | 230 ps | 946 ps       | 195 ps      |
+--------------------------------------+--------+--------------+-------------+
| ``north_cfg_*`` to ``south_cfg_*``,  | 280 ps | 896 ps       | 245 ps      |
| ``south_rdata_*`` to                 |        |              |             |
| ``north_rdata_*``, ``south_debug``   |        |              |             |
| to ``north_debug``, ``north_rst_n``  |        |              |             |
| to ``south_rst_n``, ``scan_out`` to  |        |              |             |
| ``scan_in``                          |        |              |             |
+--------------------------------------+--------+--------------+-------------+
| ``west_*`` (segment port buffer to   |        |              | 510 ps      |
| tile)                                |        |              |             |
+--------------------------------------+--------+--------------+-------------+
| ``east_*`` (tile to segment port     |        | 510 ps       |             |
| buffer)                              |        |              |             |
+--------------------------------------+--------+--------------+-------------+

The west and east delays are the segment's 470 ps plus 40 ps for the port
buffer and its wire, an estimate from the kit's Liberty (``BUFx2_ASAP7_75t_L``
takes 32 to 40 ps into 3 to 6 fF at SS with 40 ps slew). The launching side of
an A or B crossing (A2 clock to QN, the ACOUT select and the output buffer)
takes an estimated 153 to 197 ps, which with 5% OCV and 35 ps uncertainty is
242 ps at most and leaves 38 ps of the 280 ps for wire. The receiving side
uses under 200 ps of its 896 ps. The P cascade launches straight from the P
register, which leaves the receiving tile 946 ps for the Z select, compressor,
adder and detector. In shift mode the same shares apply against 10 ns. Hold on
the crossings between abutting tiles is met inside the receiving tile, whose
minimum input delay is 0 ps, and a project script checks flat timing across
the tile edges.

The ``west_`` pins take a minimum input delay of -35 ps instead, in every
mode of the tile, so that the tile's own hold repair pads them. A west
input leaves its port buffer at the segment's reference, the strip's
registers, while the tile's registers are clocked through the spine. Sign-off
derates the reference's clock early and the capture clock late by 5% over
the whole spine, and no reconvergence credit applies to a port's
reference. The segment clock script holds the insertion up to the tile pins
to 250 ps at FF (section 5; about 245 ps in run S6, 257.6 ps in run S11),
which opens 25 ps. The strip may lie 5 ps early (section 5) and a tile's
pin 5 ps late within the 10 ps spread, which gives 35 ps.
The repair binds at FF. The same padding gives about 1.6 times the delay
at SS, where the spine's 365 ps add 36.5 ps of derate. The west inputs keep
about 300 ps of setup slack inside the tile (section 8.3), which pays for
the padding.

Since release 1.2 the padding is made of delay cells (``HB1xp67`` to
``HB4xp67``), one on each register data or scan input branch that is short
of hold, shared by the short pins of one net. The cells never sit on an
input pin's own net, on a branch to a clock gate enable or on a chain to an
output port, so the ``bypass`` chains and the gate enables carry none
(``make tile-check-delay-cells``). The hold repair then pads with buffers
only what the delay cells leave short.

9. Size and area
================

9.1 Planned and measured size
-----------------------------

The size was planned from 20,000 cells a tile and 10,000 in the strip, at
about 0.105 µm² a cell with scan flops, and one ``BUFx2_ASAP7_75t_L`` (0.073
µm²) at each of the 5,147 segment ports, all at 24 slices. The plan is
compared with the measured figures below. Cell counts leave out tap cells.

====================  ==================  ==============================================================
Item                  Planned (estimate)  Measured
====================  ==================  ==============================================================
Cells a tile          20,000              16,560 at synthesis, 17,026 at placement (run T3)
Cells in the strip    10,000              1,399 at synthesis, 328 of them flops (run S1)
Port buffers          5,147               5,145 at 24 slices, one at every port (run S1)
Cells in the segment  about 255,000       not measured at 28 slices (estimate in section 9.2)
Flops a tile          about 1,080         1,077 (run T3)
Clock gates a tile    about 30            32 (run T3)
Tile cell area        2,100 µm²           2,020 µm² at the floorplan, scan netlist (run T3)
Strip cell area       1,050 µm²           212.9 µm² (run S1)
Port buffer area      375 µm²             not reported by a run yet
Segment cell area     26,625 µm²          not measured at 28 slices
Utilization           58.4%               56.3% over all levels at 24 slices (run S1), to be
                                          repeated at 28
====================  ==================  ==============================================================

A tile has 16,560 cells at synthesis against the 20,000 planned. The strip
is far smaller than planned, because the plan's estimate assumed much more
control logic than the strip needs. Its region is correspondingly small, 4.6
µm tall in run S1 against the 24 µm planned (section 10.1).

A slice has 337 data flops (A1 30, A2 30, B 18, C 48, D 27, CTRL 11, AD 27,
M 96, P 48 and two flags), 110 attribute flops and a 48-bit debug register,
495 in all. A tile adds 48 for its bus stage, 33 for its read register, one
for the reset chain and four for the capture countdown, 1,076 in all against
the 1,077 of run T3. As ``SDFHx1_ASAP7_75t_L`` cells of 0.365 µm² they take
about 390 µm², a fifth of the tile's cell area.

The cells of a tile at synthesis are split by module below (run T3). Each
figure counts the module's own cells, without the modules listed separately.

========================  =========  =====
Module                    Instances  Cells
========================  =========  =====
``dsp_booth_multiplier``  2          5,158
``dsp_slice``             2          3,616
``dsp_alu``               2          2,888
``dsp_prefix_adder``      4          1,646
``dsp_attributes``        2          1,080
``dsp_pattern_detect``    2          636
``dsp_debug_register``    2          610
``dsp_config_stage``      1          451
``dsp_preadder``          2          242
rest of ``dsp_tile``                 233
total                                16,560
========================  =========  =====

9.2 Number of slices
--------------------

Slices per segment move the size most, so SLICES is chosen to bring the
segment nearest the 250,000 placed cells of the requirements. A tile has
17,026 placed cells (run T3). The segment's own cells are the strip, 1,399
cells at synthesis (run S1), and one port buffer at each port, counted in
the Interface Specification, section 1.4. The resulting estimates are listed
below.

======  =====  =====  =====================  =============
SLICES  TILES  Ports  Cells in the tiles     Placed cells
======  =====  =====  =====================  =============
24      12     5,145  204,312                about 211,000
26      13     5,547  221,338                about 228,000
28      14     5,949  238,364                about 246,000
30      15     6,351  255,390                about 263,000
======  =====  =====  =====================  =============

28 slices come nearest, about 4,300 cells below 250,000, so SLICES defaults
to 28. The estimate leaves out the clock tree and the repair buffers of
the segment's own rows.

The routed counts came out higher. The routed tile had 17,862 cells (run
T8) and the routed segment 261,532, of which 11,464 were its own (run S6).
With 13 tiles, 26 slices would have given about 243,700 cells, nearer
250,000 than 28 slices. The hold padding of the west inputs (section 8.6)
then added about 1,060 cells a tile: the routed tile has 18,920 cells (run
T10) and the segment 273,803, of which 8,923 are its own (run S10), 9.5%
above 250,000. SLICES stays at 28, because the throughput goal of the sign-off
limits is 28 multiply-accumulates a cycle, one a slice, and a change of
SLICES reruns both levels.

10. Floorplan
=============

10.1 Outline
------------

The column is sized from the cell area at 58% utilization and an aspect of
about 8. 26,625 µm² at 58% needs 45,900 µm² of core, which is about 76 µm wide
at an aspect of 8. The column is made 75 µm wide, a 70 µm tile or strip
between two port-buffer columns of 2.5 µm. A tile at about 63% needs 2,100 /
0.63 = 3,333 µm², 47.6 µm at 70 µm wide, so it is 176 rows of 0.27 µm (47.52
µm). The strip needs 1,667 µm², 89 rows (24.03 µm). Each channel between tiles
is four rows (1.08 µm), well inside the 10 µm limit, and four rows above the
top tile hold the ``north_`` and ``scan_out`` buffers. The tiles and the strip
are packed above 58% to make up for the channels and the port-buffer columns.
More slices give wider, shorter tiles, so the column keeps its aspect. The
outlines are listed below.

=======================  ========================  ========================
Item                     SLICES = 24               SLICES = 32
=======================  ========================  ========================
Column width             75 µm                     87 µm
Tile                     70 x 47.52 µm (176 rows)  82 x 40.77 µm (151 rows)
Strip                    70 x 24.03 µm (89 rows)   82 x 24.03 µm (89 rows)
Channels                 12 of 1.08 µm             16 of 1.08 µm
Rows above the top tile  1.08 µm                   1.08 µm
Column height            608.3 µm                  694.7 µm
Core area                45,623 µm²                60,440 µm²
Aspect                   8.1                       8.0
Utilization (estimate)   58.4%                     58.1%
=======================  ========================  ========================

The port-buffer columns hold about 1.7 buffers a row beside each tile, a
fifth of their room, and the rest is left for repair buffers on the port
paths. Utilization is the standard-cell area of every level over the
segment's core area, measured by a project script.

The outlines above are the plan. The floorplan script derives the outline
at the chosen SLICES from the measured cell areas, so the strip's region
shrinks with its cells (section 9.1).

The outline at 28 slices follows from the cell area of every level once the
tile's hold padding and the ECOs are in: 14 x 2,209.6 + 773.0 = 31,707 µm²
(runs T12 and S11). At 58% that is a core of about 54,670 µm², and with the
0.54 µm core margin a die of about 55,400 µm², inside the 55,700 µm² that
the segment's limits allow. Against release 1.0's outline (82.35 x 649.35
µm at 60%), the added area of about 1,900 µm² goes where the design uses
it:

- The east port-buffer column takes it first, one site at a time, while
  the core's aspect stays at or above 7.5. It holds the clock spine's feed
  west of its strap pair and the trunk and the spine's lower levels east
  of it (section 5), on M7 tracks of their own, so its extra tracks serve
  the clock.
- The strip takes what is left, but keeps a least height: 12.15 µm (45
  rows) up to release 1.2, one row more than release 1.0's 11.88 µm, which
  held its cells, trees, repair and hold buffers and the south ports'
  buffers, and 5.94 µm (22 rows) since release 1.2.1 (below). Its
  synthesized cells alone would fit 4.05 µm at the strip's density limit,
  and they grow by about 60% up to routing.
- The channels keep the least height that the rows allow (1.032 µm),
  because every cascade crosses them in its one cycle.
- The west column keeps 2.5 µm; it holds the west ports' buffers, 1.7 a
  row beside each tile.

The floorplan script measures the cell area at synthesis (the tiles from
their timing view, the segment's own cells and one buffer a port) and
sizes the core for 58% of it. In runs S12 and S13 the east column came to 5.292 µm,
2.8 µm (44 M7 tracks) wider than in release 1.0, at an aspect of 7.72, and
the strip needed no more than its least height: the die is 85.104 x
649.35 µm, 55,262 µm². The floorplan check holds the utilization of every
level to 58% within 0.5 percentage points.

Release 1.2's tiles keep their outline with about 100 µm² less cell area
each (2,109.0 µm², run T25), so the same floorplan gave 57.1% over all
levels, outside that tolerance (runs S20 and S23). The east column stands
at 3.0 µm, the least that the spine's four feed tracks west of its strap
pair and twelve trunk and branch tracks east of it need (at 2.5 µm the feed
had one). Release 1.2.1 lowers the strip's least height to 5.94 µm (22
rows), which its cells fill to about 44% at synthesis; at 20 rows the
strip's own ``clk`` registers spread 32.1 ps at SS, past the 30 ps that the
clock check allows (run S21). The die is then 82.836 x 643.41 µm
(53,298 µm²) and the utilization of all levels 57.6% routed (run S25).

The north port buffers stand in the rows above the top tile's pin lane, the
band of four rows next to the tile's north edge whose rails have no via
stack to the M7 straps, so that the tile's north pins can leave on M5. In
the lane's first row, fed only from the core's edges, the 104 buffers had
dropped 11.2 mV, 1.60% of the supply, against the 1.5% budget (run S22);
above the lane they drop at most 1.75 mV, and the segment's worst drop,
0.54%, lies inside a tile (run S25).

10.2 Placement
--------------

The strip sits at the south end and the tiles stack above it, tile 0 lowest,
with a channel below each tile. In a tile, slot 0 fills the south half and
slot 1 the north half. In each slice data flows from west to east: the west
pins and input banks at the west edge, then the pre-adder and AD, the Booth
tree and M, the ALU and pattern detector, and P at the east edge. Bits run
from south to north in every bank. The A and B cascades run north along the
west side, and the P cascade along the east side.

A placement script puts eight banks of every slice into bit-ordered slots and
fixes them before global placement. These are ``a1_q``, ``a2_q``, ``b_q``,
``d_q``, ``ad_q``, ``m0_q``, ``m1_q`` and ``p_q``, 276 flops a slice. Each
bank is a column of slots sized for a scan flop, one bit a row with bit 0
southmost, at an x that follows the data flow. The input banks A1, A2, B and
D sit near the west edge, AD beside the pre-adder, M0 and M1 beyond the Booth
tree, and P at the east edge. The floorplan check finds each of these
registers in its slot. C, CTRL, the detect flags and the other registers are
placed freely.

10.3 Pins
---------

Tile pins on the west and east edges are on M4 and M6, and pins on the north
and south edges are on M5. Pins are grouped by interface and run in bit
order. The west edge of each slice half carries, from south to north,
``west_a``, ``west_b``, ``west_c``, ``west_d``, ``west_opmode``,
``west_alumode``, ``west_inmode``, the nine clock enables and the eight
resets, each bus with bit 0 southmost and the enables and resets in the
order of the Interface Specification, section 1.2. That is 151 pins in 23.76
µm, 0.157 µm apart, alternating between M4 and M6, so the pins on each layer
are 0.31 µm apart. The east edge of each half carries ``east_p`` with bit 0
southmost, then ``east_pattern_detect`` and ``east_pattern_bdetect``.

On the north and south edges the groups run from west to east as listed
below, each with bit 0 westmost and the bus fields in the order of the
Interface Specification, section 8.2. Every north pin has its partner on the
south edge at the same x, so tiles abut and the cascade pins leave the north
edge where they enter the south edge.

=====  =================  =================  ====
Order  South edge         North edge         Pins
=====  =================  =================  ====
1      ``south_a``        ``north_a``        30
2      ``south_b``        ``north_b``        18
3      ``scan_in``        ``scan_out``       8
4      ``south_rst_n``    ``north_rst_n``    1
5      ``south_cfg_*``    ``north_cfg_*``    48
6      ``south_rdata_*``  ``north_rdata_*``  33
7      ``south_debug``    ``north_debug``    48
8      ``south_p``        ``north_p``        48
=====  =================  =================  ====

``clk`` enters at the middle of the south edge, in a gap between the groups,
with ``scan_en`` beside it. Neither has a north partner. The south edge
carries 236 pins and the north edge 234 on 70 µm, about 0.3 µm apart.

Segment pins follow the tiles. Each ``west_`` and ``east_`` port sits at the
y of the tile pin that it feeds or is fed by, with its buffer between them in
the port-buffer column. ``south_a``, ``south_b`` and ``south_p`` sit at the x
of the matching ``north_`` ports, so segments abut in the column. The
AXI4-Lite ports, ``clk``, ``cfg_clk``, ``rst_n``, ``s_axi_aresetn``,
``scan_en``, ``scan_in``, ``scan_cfg_in`` and ``scan_cfg_out`` are on the
south edge, with their buffers in the strip. The ``north_`` ports and
``scan_out`` are on the north edge, with their buffers in the rows above the
top tile.

10.4 Routing layers
-------------------

Tiles use M1 to M6, with M1 for the rails and signal routing from M2. The
segment adds M7 for its power straps, the clock trunk and the nets that
cross the tiles.

11. Power grid
==============

The static IR-drop budget is 3% of the supply on each rail, shared 1.5% to
the tile and 1.5% to the segment, because the drops of the two levels add. A
tile's grid has M1 rails along the rows, M5 and M6 straps, and its supply
pins on M6. The segment's M7 straps run north over the tiles and the strip
and join each tile's M6 pins. Each level is fed, for its own analysis, at the
points where the level above joins it: a tile at its M6 supply pins under
the segment's M7 straps, and the segment where the device grid joins its M7
straps. Strap widths and pitches are set in the power grid script and judged
by the IR-drop check of each level.

12. Threshold voltages
======================

LVT is the first flavour and gives the flops and clock buffers. SLVT goes
only where slack needs it, first on the P cascade with pattern detect, and
takes at most 35% of the cells of each level, as measured by a project
script.

13. Verification
================

A Python reference model is bit-exact for a slice, a tile and the segment,
including the cascades, attributes, strip registers and debug chain. The
tile has its own testbench for gate simulation and mutants at its level, and
the segment testbench is the main one. Both check every output against the
model in every cycle and are written from this specification and the
Interface Specification, not from the RTL.

The project's own scripts cover the rest: the scan shift simulation through
every chain, a four-state simulation in which no output is unknown after
reset, flat timing across the tile edges, utilization, skew and insertion
delay, the SLVT share, the register slots, and the CI floorplan and scan
check.

13.1 Segment testbench
----------------------

The runs of the segment testbench are listed below.

==========  ==============================================================
Run         Content
==========  ==============================================================
workload    The sustained workload of section 13.3. Every slice runs a tap
            of the cascaded FIR chain or a clearable accumulator in the
            counted window, and the run prints ``FIGURE macs_per_cycle``,
            the multiply-accumulates checked in that window divided by its
            cycles. The goal is at least 28, one a slice a cycle. The
            four-lane add follows in a phase of its own, checked but not
            counted, because it multiplies nothing.

attributes  Every attribute setting, bypass settings and lanes included.

axi         The address map, its errors, strobes and reserved bits. One
            slice written and every slice read back, and an access above
            SLICES.

debug       A capture of accumulators that change every cycle, against the
            model's single-cycle snapshot, and a shift issued right after
            the capture's response.

boundary    A chain stalled and cleared across the boundary in the tied
            mode, and slice 0 enabled and cleared apart from the chain
            below it in the free-running mode.

resets      Each reset alone in mid-traffic, with a read and a write in
            flight, and an access in the first cycle after it ends.
==========  ==============================================================

13.2 Tile testbench
-------------------

The tile testbench drives the tile's own ports, including the configuration
bus with any hop count and the cascade inputs. Its runs are listed below.

==================  ======================================================
Run                 Content
==================  ======================================================
datapath            The model's vector cases replayed on slot 0, then 24
                    rounds of random attributes, operands, enables and
                    resets on both slots.

cascade             Both slots on the A, B and P cascades from random
                    south inputs, over the AREG, ACOUT_SEL, BREG and
                    PREG settings, with every enable high and with
                    random stalls and resets.

bus                 Every hop count with each operation, broadcast or
                    not, reads of every word including the unmapped
                    ones, then random bus traffic beside random datapath
                    traffic.

debug               Captures with every delay count and shifts, broadcast
                    or addressed, while both slots count.

reset               Tile resets of one to four cycles in mid-traffic, with
                    random bus traffic.

bus, seed 5         As bus, with another draw.

reset, seed 9       As reset, with another draw.

workload            The average tile of the segment's workload run
                    (sections 13.3 and 13.4).
==================  ======================================================

13.3 Workload window
--------------------

Power is signed off at both levels over the window of the workload run, from
the printed figure ``workload_start_ns`` to ``workload_end_ns``, in
simulation time. The window holds the three phases below, with the same
cycle counts in both testbenches. Configuration before the window and the
pipeline fill (56 cycles) are outside it.

================  ======  ==================================================
Phase             Cycles  Content
================  ======  ==================================================
Counted window    1,200   Slices 0 to 15 (tiles 0 to 7) run the taps of a
                          16-tap cascaded FIR chain and slices 16 to 27
                          (tiles 8 to 13) clearable accumulators, cleared
                          one cycle in 16. ``workload_start_ns`` is printed
                          at its first cycle.

Reconfiguration   256     Every slice idle while word 0 of every slice is
                          written for four lanes, one AXI4-Lite write a
                          slice from slice 0.

Lane add          400     Every slice adds or subtracts A:B, C and C or 0
                          in four 12-bit lanes. ``workload_end_ns`` is
                          printed at the end of its last cycle.
================  ======  ==================================================

The 28 writes of the reconfiguration are accepted every 8 cycles from cycle
4 of the phase, and the last lands in tile 13 in cycle 236. The phase keeps
20 cycles of margin, and the segment run fails if a write is not answered
OKAY, leaves that schedule or lands after the phase. The workload run reads
no plusarg but the clock period, and its watchdog is a fixed cycle count.
Tap k uses a fixed 18-bit coefficient, a hash of k in the testbenches'
shared scoreboard package, and not a draw of ``$urandom``, which gate-level
runs reseed. The 16 coefficients have 2.2 zero Booth digits a tap, against
2.25 for random values.

13.4 Average tile
-----------------

The segment's power in the window is the sum of the power of its fourteen
tiles and of its own cells (the strip, the clock spine and the port
buffers). Energy adds over time. One tile that spends a fourteenth of the
window in the role of each tile position therefore draws the mean tile
power, and fourteen times its figure is the tiles' sum. Sign-off counts
each tile in the segment at the power of the tile testbench's workload run.

That run cuts the counted window into fourteen parts of 85 or 86 cycles,
part k starting at cycle floor(1,200k/14). In parts 0 to 7 the tile's
slots are the taps of tile position k with that position's coefficients,
and in parts 8 to 13 they are accumulators with the clear phase of slices
2k and 2k+1. The cascade inputs come from a model of the slices below
position k, driven with the same stimulus. Position 0 sees the boundary
values, and position k the A, B and P cascades of slice 2k-1.

Only A_INPUT and ACOUT_SEL change between parts, and both may change while
a slice computes (Interface Specification, section 3). Each change is one
bus write that lands at the edge starting its slot's part, and both slots
stay busy in every cycle of the window. Because the bus lands one word an
edge, slot 1 changes part one cycle after slot 0. The run fails unless both
slots load a checked multiply-accumulate in every cycle of the window.

In the reconfiguration the tile sees the segment's 28 writes as tile 7 sees
them. Fourteen arrive valid with their remaining hop counts, and two of
these land in the tile. The two that tile 6 takes arrive with valid
cleared, and the rest do not reach the tile. The lane add runs both slots
as in the segment, with the cascade inputs of one lane slice below.

The model leaves out the following:

* the values and timing of the segment's own cascade inputs, which the
  model replaces with its own operand draw,
* the three part-change writes in the window, which the segment does not
  have, and the few cycles after each part change in which products of the
  previous coefficients leave the pipeline,
* the hop counts of the other tiles, which see from 28 valid writes (tile
  0) down to 2 (tile 13), 15 on average against the 14 modelled,
* the strip's boundary registers, whose values reach position 0 straight
  from the model.

14. RTL freeze
==============

The RTL is frozen at commit beb7726, the RTL from which the tile was signed
off (run T8 in the table of implementation runs). Line and branch coverage of
both testbenches is part of CI from that commit on. A later change to rtl/
needs a reason from a report, a review or a failing test, and is listed in
this section with its commit and reason. The changes since the freeze are
listed below.

=======  ==================================================================
Commit   Change and reason
=======  ==================================================================
2f1347b  The ACOUT select bit of each slice's attributes is held in four
         copies, each driving a quarter of the 30 cascade multiplexer bits.
         Run T8's worst setup path (+1.2 ps at SS) ran from the one select
         register through a fanout of 30 into ``north_a``. The function is
         unchanged. Word 0 still reads the original register.
2b9b1d1  ``dsp_segment``'s SLICES takes its default from the define
         ``DSP_SLICES``, 28 where it is absent, so that the 24-slice
         derivative is elaborated from the same RTL (section 15). The
         released levels' netlists are unchanged.
=======  ==================================================================

Release 1.2 changes the slice in two places to lower the power of the
sustained workload, for the reasons given in the Power breakdown of release
1.1.1 (sections 7.3 and 7.4). The CTRL clock gate opens only when a reset
meets a nonzero bank, or when CECTRL is high and the inmode, alumode and
opmode at the pins differ from the bank, because the modes stay fixed for
long runs. The logic unit's operands are gated with the logic mode bit held
in CTRL, so that the unit can stay still while the sum is selected. The
pre-adder is unchanged, because release 1.1.1 already gates its D operand
with the inmode held in CTRL. Every register's next content and every output
of the tile and the slice are those of release 1.1.1 (commit 1f00f8b), with
``scan_en`` free. ``make rtl-equiv`` proves this against a copy of that RTL,
and ``make rtl-equiv-cases`` shows the proof failing on a D bank that is
clocked only while the inmode at the pins uses D.

15. The 24-slice derivative
===========================

The device's 82 segments carry 24 slices each, so the segment is built a
second time from the same RTL at SLICES = 24: twelve tiles above the same
strip. The two builds are the four levels of the sign-off, listed below.
Both use the clocks, modes, port budgets, pin layers, drivers and loads of
sections 5 to 8 and the limits of the released levels, and the derivative's
segment is held to a die of at most 46,500 µm² and 24 multiply-accumulates
a cycle.

===========  ===============  ================================  ============================
Level        Module           Design description                Build folder
===========  ===============  ================================  ============================
tile         ``dsp_tile``     designs/tile.json                 build/tile
segment      ``dsp_segment``  designs/segment.json              build/segment
tile_s24     ``dsp_tile``     designs/tile_s24.json             build/tile_s24
segment_s24  ``dsp_segment``  designs/segment_s24.json          build/segment_s24
===========  ===============  ================================  ============================

15.1 Slice count
----------------

Sign-off elaborates the top with no parameter override, so the count is set
by the define ``DSP_SLICES`` in the design description, which gives
``dsp_segment``'s SLICES its default. Where the define is absent the
default is 28, so the released levels' netlists and databases are those of
release 1.2.1 at every stage. ``dsp_tile`` has no parameter: both tile
levels have the same netlist, and ``tile_s24`` differs only in its outline.
The SIZE register reads 0x00000C18 at 24 slices, and an access to a slice
at or above 24 gets SLVERR with no command to any tile (Interface
Specification, section 4). Synthesis, the AXI idle-term proof and the
four-state reset check take the count from the design description and fail
where the flow's count differs from it.

The testbenches take the same define. The segment testbench checks SLICES
multiply-accumulates a cycle, and the tile testbench's workload window has
SLICES/2 parts, so that the tile's activity is the average of the
segment's tiles (section 13.4): eight FIR tap positions and four
accumulator positions at 24 slices.

15.2 Outline
------------

The tile formula of section 10.1 models the column roughly (a strip of half
a tile, 5 µm of buffer columns, 1 µm channels). At twelve tiles it gives a
69.17 x 46.98 µm tile core, for which the segment's own outline code needs
a 76.19 x 597.5 µm core at its floors, which the cells fill to only 57.0 to
57.2%. The tile's outline is therefore taken from the segment's outline
arithmetic at 58% with the cell areas of release 1.2.1, and set as sites
and rows (``TILE_CORE_SITES`` and ``TILE_CORE_ROWS``): a core of 1,258
sites and 174 rows, 67.932 x 46.98 µm. The segment's floorplan stage was
run on that outline, with the released tile's timing view for the cell
area, before the tile was built (run S29): 57.8% over all levels, aspect
7.97, a 76.032 x 598.59 µm die (45,512 µm²). The outlines are listed below.

=========================  ======================  ======================
Item                       SLICES = 28             SLICES = 24
=========================  ======================  ======================
Tile core                  74.736 x 43.20 µm       67.932 x 46.98 µm
Tile rows                  160                     174
Tile utilization, routed   65.8% (run T29)         66.6% (run T35)
Tile pitch                 45.312 µm               49.152 µm
Channels                   1.032 µm                1.092 µm
Strip region               81.756 x 5.94 µm        74.952 x 5.94 µm
East column                3.024 µm                3.024 µm
Segment core               81.756 x 642.33 µm      74.952 x 597.51 µm
Segment die                82.836 x 643.41 µm      76.032 x 598.59 µm
Die area                   53,298 µm²              45,512 µm²
Aspect (core)              7.86                    7.97
Utilization, all levels    57.6% (run S26)         58.0% (run S34)     
=========================  ======================  ======================

The taller tile lengthens the P cascade's path to the north pins: at
placement with ideal clocks ``north_p`` read -2.2 ps against +8.9 ps in the
released tile, and after routing and the threshold swaps the tile meets
setup at SS with +5.0 ps in ``func`` (run T35), as the released tile does
with +5.1 ps.

15.3 Clock spine
----------------

The spine is built by the same code for twelve tile pins: a trunk whose
halves each feed six tiles, with the root at the middle of the stack, and
the lower levels on their own M7 tracks east of the strap pair. At 24
slices the trunk runs on one M7 wire across the root cell's middle, the
geometry that the segment clock check now takes from the wire graph
(section 5). The spine's M7 guides are widened over each net's own track
before its route, because the level-2 route otherwise followed a guide off
its track and crossed a VDD via stack of the strap pair on M6 (run S30,
two spacing markers). The spine's figures are listed below.

================================  ======================  ======================
Figure                            SLICES = 28 (run S26)   SLICES = 24 (run S34)
================================  ======================  ======================
Tile clock pins, SS and FF        6.0 and 5.8 ps          5.7 and 5.9 ps
Strip from the tiles' registers   -0.5 and +0.4 ps        -0.3 and -0.6 ps
Strip's own clk registers         21.9 and 16.8 ps        11.3 and 9.7 ps
Latest tile clock pin at FF       246.6 ps                243.3 ps
Trunk halves, capacitance a µm    0.0974 and 0.0969 fF    0.0553 and 0.0555 fF
================================  ======================  ======================

The bounds are those of section 5 at both counts. The ``cfg_clk`` tree's
delay chain came out 60.0 ps late at the trim after routing (27.3 ps at 28
slices), and the trim brought it to +0.3 ps by 16 threshold swaps of its
delay cells.

15.4 Results
------------

Both derivative levels meet every target of section 8 and of the sign-off
limits in release 1.3's run (runs T35 and S34, which wrote the same
databases at every stage as the first builds, runs T32 and S31). The
figures are listed below beside the released levels' of release 1.2.1.

=================================  =======================  =======================
Figure                             SLICES = 28 (T29, S26)   SLICES = 24 (T35, S34)
=================================  =======================  =======================
Tile setup, ``func`` at SS         +5.1 ps                  +5.0 ps
Tile setup, ``bypass`` at SS       +130.6 ps                +147.6 ps
Tile hold at FF                    +6.2 ps                  +8.3 ps
Segment setup at SS                +79.6 ps                 +73.4 ps
Segment hold at FF                 +9.7 ps                  +5.2 ps
Flat ``func`` at SS, setup / hold  +13.0 / +20.0 ps         +9.5 / +16.1 ps
Tile power (TT, workload)          5.516 mW                 5.459 mW
Segment power (TT, workload)       80.11 mW                 67.74 mW
Static IR drop, tile / segment     0.20% / 0.54%            0.19% / 0.76%
Placed cells, all levels           258,696                  222,286
Throughput                         28 MAC a cycle           24 MAC a cycle
=================================  =======================  =======================

The derivative's tile draws 1.0% less than the released tile on its own
workload window, whose twelve parts hold the same eight FIR tap positions
and four accumulator positions in place of six.

16. Functional ECO (release 1.4)
================================

Release 1.4 corrects two faults of the strip, which is flat in the segment,
by a functional ECO on the routed databases of ``segment`` and
``segment_s24``. A transfer could be accepted while the ``clk`` side entered
reset (section 16.1), and the A boundary bank followed CEA1 whatever slice
0's AREG (section 16.2). The tiles do not change. The faults, their failing
cases and the review of the fix are rows F-1, F-2 and G-1 to G-5 of the
Design Review, section 1. The ECO's levels are listed below. Each starts
from its released level's final database and is held to the released
level's limits.

===============  =============  =============================
Level            Released from  Design description
===============  =============  =============================
segment_eco      segment        designs/segment_eco.json
segment_s24_eco  segment_s24    designs/segment_s24_eco.json
===============  =============  =============================

The released RTL, testbenches and model stay as they are, so that make still
rebuilds release 1.3's databases. The RTL change is a patch in eco/
(eco/rtl.patch) that ``make eco-source`` applies to a copy in
build/eco_source, and the ECO levels' design descriptions name that copy.
It changes ``dsp_strip`` and, to bring ``west_cea2[0]`` into the strip,
``dsp_segment``.

16.1 Ordered core reset
-----------------------

In release 1.3 one register (``rst_q``) sampled ``rst_n`` and reset the
strip's ``clk`` registers, the bridge, the boundary banks and tile 0. With
``rst_n`` low in cycle c the bridge entered reset at edge c + 1, while a
READY that the slave had raised at the ``cfg_clk`` edge before stayed high
until the next ``cfg_clk`` edge. An address handshake could then complete at
edge c + 1 or c + 2 and be answered with SLVERR, although no port may accept
a transfer while the logic behind it is in reset. READY cannot be dropped
inside the ``cfg_clk`` cycle instead. A path from a ``clk`` register
launched at an odd edge, or from the ``rst_n`` pin, to an ``s_axi_`` output
has one ``clk`` period, and the 1,176 ps output budget takes all of it.

The ECO orders the reset. Two stages follow the pin sample, ``rst_delay_q``
and ``rst_core_q``, and ``rst_core_q`` drives everything that ``rst_q``
drove: the strip's ``clk`` registers, the bridge, the three boundary banks
and ``south_rst_n`` of tile 0. The whole ``clk`` side, tiles included, enters
and leaves reset two edges later than in release 1.3, and the bridge enters
reset at edge c + 3, after the last possible handshake at c + 2. One stage
would not be enough, because when c + 2 is a ``cfg_clk`` edge the handshake
and the reset would fall on the same edge.

The slave raises READY only at a ``cfg_clk`` edge that sees the ``rst_n``
pin, ``core_ready`` and all three stages high. The stages are needed beside
the pin because ``core_ready`` now falls four edges after the pin. After a
pulse of two or three cycles the pin reads high again while ``core_ready``
is still stale, and READY would rise with the bridge in reset. The stages
are ``clk`` registers read by a ``cfg_clk`` register, an internal crossing of
one ``clk`` period whose hold is repaired like that of the bridge's other
crossings.

An accepted remote access that the reset overtakes is still answered with
SLVERR. Every slice write and strip register access accepted before a core
reset is now acknowledged before the bridge enters reset and gets its normal
response, so under ``rst_n`` alone the SLVERR entries of section 6 apply to
slice reads, captures and shifts. The edges are given in the Interface
Specification, sections 5.3 and 8.5.

16.2 A boundary bank enable
---------------------------

At AREG = 1 ACIN feeds A2, whose enable is CEA2, but the released A bank
loaded with ``west_cea1[0]`` at every AREG. A FIR chain across the boundary
with AREG = 1 in slice 0, stalled for one cycle by CEA2 with CEA1 held at 1,
loaded the bank during the stall and skipped a sample. With CEA1 held at 0
the A cascade froze at the boundary. The ECO enables the bank with
``west_cea1[0]`` at AREG = 2 and 3 and with ``west_cea2[0]`` at AREG = 1 and
0, through a two-input multiplexer (``bank_cea``). At AREG = 0 slice 0 has
no A register, and CEA2 stands for the stall of its A path. RSTA clears A1
and A2 alike, so the bank's clear does not change.

The tile's pins are frozen, so the strip keeps its own copy of AREG[1] of
slice 0 (``areg_high_q``). It decodes the command that the bridge issues on
``north_cfg_*``: a valid write to tile 0, slot 0, word 0, with strobe bit 0.
The decode and data bit 1 are registered in ``areg_write_q`` and
``areg_data_q``, which load ``areg_high_q`` at the next edge. The command
likewise takes one edge into tile 0's stage register and lands at the next,
so the copy changes at the edge at which slice 0's attribute does, three
edges after the address handshake (Interface Specification, section 6). A
write answered with SLVERR never reaches the bus, so it never loads the
copy. The copy resets with the strip to 1 (AREG = 2), one edge before tile
0's attribute, while the strip's reset holds the bank cleared. A copy taken
from the slave's ``s_axi_`` inputs would not work. On ``clk`` it would miss
setup after their 1,176 ps input budget, and on ``cfg_clk`` it would change
three edges before tile 0 and take writes that a core reset then refuses.

``west_cea2[0]`` reaches the strip from the output net of its port buffer,
as ``west_cea1[0]`` does. The port's own net keeps its single load, so every
port still has its own buffer, and the longer net to tile 0's pin is timed.

16.3 Registers and netlist change
---------------------------------

The strip's reset and AREG registers after the ECO are listed below. All of
them are ``clk`` registers, and the new ones join the strip's ``clk`` scan
chains as scan flops.

================  ===================================  ===========  ==============================================
Register          Input                                Reset value  Use
================  ===================================  ===========  ==============================================
``rst_q``         ``rst_n`` pin                        none         First stage, read by the slave's ready term.

``rst_delay_q``   ``rst_q``                            none         Second stage, read by the slave's ready term.

``rst_core_q``    ``rst_delay_q``                      none         Resets the strip's ``clk`` registers, the
                                                                    bridge and the boundary banks, and drives
                                                                    ``south_rst_n`` of tile 0. In the netlist it
                                                                    is release 1.3's reset register,
                                                                    ``u_strip.north_rst_n_reg``, whose input
                                                                    moves from the pin to ``rst_delay_q``.

``areg_write_q``  Decode of the issued command         0            A write of slice 0's word 0 with strobe bit 0
                                                                    is on its way to tile 0.

``areg_data_q``   ``north_cfg_data[1]``                1            Its AREG[1].

``areg_high_q``   ``areg_data_q`` when                 1            Copy of slice 0's AREG[1], selects the A
                  ``areg_write_q`` is 1                             bank's enable.
================  ===================================  ===========  ==============================================

The patched strip, synthesised and compared with release 1.3's netlist,
differs as listed below. The tiles' netlists do not change.

==========================  =====  ==============================================================
Change                      Count  Cells
==========================  =====  ==============================================================
New registers               5      ``u_strip.rst_q_reg``, ``u_strip.rst_delay_q_reg``,
                                   ``u_strip.areg_write_q_reg``, ``u_strip.areg_data_q_reg``,
                                   ``u_strip.areg_high_q_reg``

Register with a new input   1      ``u_strip.north_rst_n_reg``, from ``rst_delay_q``

New logic gates             24     The reset-stage AND of the slave's ready term, the AREG decode
                                   and its staging, the A enable multiplexer

Removed logic gates         1      One inverter
==========================  =====  ==============================================================

16.4 ECO targets
----------------

The ECO (flow/eco/) compares the two syntheses register by register. Nine
register and clock-gate inputs differ: the five new registers, the input
of ``u_strip.north_rst_n_reg``, the two READY registers of the slave, whose
cones now read the reset stages, and the enable of the A bank's clock gate.
Each of these cones is copied whole from the patched netlist into the
released database, with its leaves on the registers and port buffers that
the database holds, and the released gates that are left without loads
are removed with the hold delay cells on them. A copied cone that equals
the released input of a register takes that register's net. The nets to
tile 0's pins are not shared this way, because a new load on one would
reroute it across the strip, so the cones that read the bridge's command
get copies of its output drivers (14 of the gates). The copied READY cones get
delay cells until their hold slack reaches 10 ps on the released
parasitics, as the removed ones had. Every other cell keeps its place and
size, and only the changed nets are routed, below M7.

The ECO's own targets follow from that difference and are held by sign-off
on the frozen figures, as listed below. The rerouted nets are the changed
nets that the ECO routes and the output nets of the removed cells.

===============  ===========  ===============  ===========================================================
Figure           segment_eco  segment_s24_eco  Basis
===============  ===========  ===============  ===========================================================
cells_added      62           63               5 registers, 49 or 48 gates of the copied cones, and 8 or 10
                                               delay cells (at 24 slices one of them on a scan link)
cells_removed    16           17               6 gates of the released cones and their 10 or 11 hold
                                               delay cells
cells_resized    0            0                No released cell changes size or threshold
cells_moved      0            0                Released cells stay in place; the new cells take filler
                                               sites
nets_rerouted    114          116              98 or 99 changed nets, and 16 or 17 nets of removed cells
===============  ===========  ===============  ===========================================================
