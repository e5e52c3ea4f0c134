.. ---------------------------------------------------------------------------
.. interface.rst : ports, registers and protocols of the segment
.. ---------------------------------------------------------------------------

=====================================
antpitta-dsp Interface Specification
=====================================

The segment (``dsp_segment``) is one column segment of the DSP fabric of an
FPGA. It holds SLICES slices, 28 by default and 24 to 32 in steps of two, in
TILES = SLICES/2 identical two-slice tiles (``dsp_tile``) stacked north of a
control strip. Each slice takes its operands and controls from the routing on
the west edge and drives its result on the east edge. The A, B and P cascades
run from slice to slice northward and cross into the segments below and
above. An AXI4-Lite slave loads and reads back the attributes of every slice,
captures every P into a debug chain and reads the chain out.

This document gives what is seen at the ports and registers. The structure
of the datapath, the timing and the floorplan are in the Segment
Specification. Cycles are counted on ``clk``. Edge n is the n-th rising edge
of ``clk``, and cycle n is the clock period that begins at edge n. A register
loaded at edge n shows its new value in cycle n, and an input present in
cycle n is sampled at edge n+1. Widths that depend on SLICES are given for 28
slices, and arithmetic is two's complement modulo 2^48 unless stated. The
behaviour given is that of release 1.4, whose functional ECO changes the
strip's core reset and the A boundary bank's enable. Release 1.3's behaviour
is kept beside it in sections 2.7, 5.3 and 8.5.

1. Segment ports
================

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below. All of them are on the
south edge except ``scan_out``.

=================  ===  ====  ==============================================================
Port               Dir  Bits  Description
=================  ===  ====  ==============================================================
``clk``            in   1     Core clock, 1,176 ps (850 MHz).

``cfg_clk``        in   1     Configuration clock, 2,352 ps, rising with every second rising
                              edge of ``clk`` at the pins. It clocks the AXI4-Lite port.

``rst_n``          in   1     Core reset, active low, synchronous to ``clk``. It must stay
                              low for at least two ``clk`` cycles.

``s_axi_aresetn``  in   1     Configuration reset, active low, synchronous to ``cfg_clk``.

``scan_en``        in   1     Scan shift enable and test enable of every clock gate. Low in
                              functional operation.

``scan_in``        in   8     Inputs of the eight ``clk`` scan chains.

``scan_out``       out  8     Outputs of the eight ``clk`` scan chains, on the north edge.

``scan_cfg_in``    in   1     Input of the ``cfg_clk`` scan chain.

``scan_cfg_out``   out  1     Output of the ``cfg_clk`` scan chain.
=================  ===  ====  ==============================================================

The RTL ties the scan outputs low. The flow inserts and stitches the chains,
so they shift only in the netlists.

1.2 Slice ports
---------------

Each per-slice port is packed slice-major, so slice i of a port with W bits a
slice is ``port[W*i +: W]``, and slice 0 is the southmost. The west ports of
a slice are listed below, 151 bits a slice and 4,228 at 28 slices.

================  ============  ==============================================================
Port              Bits a slice  Description
================  ============  ==============================================================
``west_a``        30            A operand.

``west_b``        18            B operand.

``west_c``        48            C operand.

``west_d``        27            D operand.

``west_opmode``   6             ALU operand selects, X in [1:0], Z in [3:2] and W in [5:4]
                                (section 2.4).

``west_alumode``  3             ALU operation (section 2.4).

``west_inmode``   2             Pre-adder operation (section 2.2).

``west_cea1``     1             Clock enable of A1.

``west_cea2``     1             Clock enable of A2.

``west_ceb``      1             Clock enable of B.

``west_cec``      1             Clock enable of C.

``west_ced``      1             Clock enable of D.

``west_cead``     1             Clock enable of AD.

``west_cem``      1             Clock enable of M.

``west_cep``      1             Clock enable of P and of both detect flags.

``west_cectrl``   1             Clock enable of CTRL.

``west_rsta``     1             Synchronous reset of A1 and A2, active high.

``west_rstb``     1             Synchronous reset of B, active high.

``west_rstc``     1             Synchronous reset of C, active high.

``west_rstd``     1             Synchronous reset of D, active high.

``west_rstad``    1             Synchronous reset of AD, active high.

``west_rstm``     1             Synchronous reset of M, active high.

``west_rstp``     1             Synchronous reset of P and of both detect flags, active high.

``west_rstctrl``  1             Synchronous reset of CTRL, active high.
================  ============  ==============================================================

The east ports of a slice are listed below, 50 bits a slice and 1,400 at 28
slices.

========================  ============  ==============================================
Port                      Bits a slice  Description
========================  ============  ==============================================
``east_p``                48            Result P (p_stage).
``east_pattern_detect``   1             Pattern match, registered beside P.
``east_pattern_bdetect``  1             Complement pattern match, registered beside P.
========================  ============  ==============================================

1.3 Cascade ports
-----------------

The cascade ports below connect the segment to the segments below and above
it in the column.

===========  ===  ====  ==============================================================
Port         Dir  Bits  Description
===========  ===  ====  ==============================================================
``south_a``  in   30    From the segment below, through the A boundary bank to ACIN of
                        slice 0.

``south_b``  in   18    From the segment below, through the B boundary bank to BCIN of
                        slice 0.

``south_p``  in   48    From the segment below, through the P boundary bank to PCIN of
                        slice 0.

``north_a``  out  30    ACOUT of slice SLICES-1.

``north_b``  out  18    BCOUT of slice SLICES-1.

``north_p``  out  48    PCOUT of slice SLICES-1.
===========  ===  ====  ==============================================================

1.4 AXI4-Lite ports
-------------------

The AXI4-Lite slave has the ports below, all on ``cfg_clk`` and on the south
edge. AWPROT and ARPROT are not present.

=================  ===  ====  =================  ===  ====
Port               Dir  Bits  Port               Dir  Bits
=================  ===  ====  =================  ===  ====
``s_axi_awaddr``   in   12    ``s_axi_bready``   in   1
``s_axi_awvalid``  in   1     ``s_axi_araddr``   in   12
``s_axi_awready``  out  1     ``s_axi_arvalid``  in   1
``s_axi_wdata``    in   32    ``s_axi_arready``  out  1
``s_axi_wstrb``    in   4     ``s_axi_rdata``    out  32
``s_axi_wvalid``   in   1     ``s_axi_rresp``    out  2
``s_axi_wready``   out  1     ``s_axi_rvalid``   out  1
``s_axi_bresp``    out  2     ``s_axi_rready``   in   1
``s_axi_bvalid``   out  1     ``s_axi_aresetn``  in   1
=================  ===  ====  =================  ===  ====

The segment has 201 x SLICES + 321 ports, which is 5,949 at 28 slices.

2. Slice function
=================

Every slice is the same. Its function is defined here at its ports, and the
reference model follows this section bit for bit.

2.1 Register banks
------------------

A slice has the register banks listed below. Each optional bank is a stage
that its depth attribute can bypass. CTRL is always used.

====  ====  =============================  ======  =======  =========
Bank  Bits  Input                          Enable  Reset    Used when
====  ====  =============================  ======  =======  =========
A1    30    a_in                           CEA1    RSTA     AREG >= 2
A2    30    a1_stage                       CEA2    RSTA     AREG >= 1
B     18    b_in                           CEB     RSTB     BREG = 1
C     48    ``west_c``                     CEC     RSTC     CREG = 1
D     27    ``west_d``                     CED     RSTD     DREG = 1
CTRL  11    inmode, alumode, opmode        CECTRL  RSTCTRL  always
AD    27    pre-adder result               CEAD    RSTAD    ADREG = 1
M     96    product vectors M0 and M1      CEM     RSTM     MREG = 1
P     50    ALU result R, detect, bdetect  CEP     RSTP     PREG = 1
====  ====  =============================  ======  =======  =========

At every edge a bank takes 0 when its reset or the tile reset is asserted,
else loads its input when its enable is high, and otherwise holds. Reset wins
over enable. A bank loads whenever its enable is high, whether its depth
attribute uses it or not. Each bank has a stage output (a1_stage, a2_stage,
b_stage, c_stage, d_stage, ad_stage, m_stage, p_stage), which is the bank
when it is used and the bank's input when it is bypassed. The inputs of A1
and B are a_in, which is ``west_a``, or ACIN when A_INPUT is 1, and b_in,
which is ``west_b``, or BCIN when B_INPUT is 1. AREG = 3 acts as 2.

2.2 Pre-adder
-------------

The pre-adder works on a2_stage[26:0] and d_stage modulo 2^27, under the
inmode held in CTRL. The multiplier reads its result as a signed 27-bit
number. The encodings are listed below.

======  ======
inmode  Result
======  ======
00      A
01      D + A
10      D - A
11      D
======  ======

Because the inmode comes from CTRL, it applies to the AD value loaded one
edge after CTRL loads it, which lines it up with D when DREG is 1.

2.3 Multiplier
--------------

The multiplier forms the signed product of ad_stage (27 bits) and b_stage (18
bits), sign-extended to 48 bits. M holds it as two vectors M0 and M1 whose
sum modulo 2^48 is the product. How the product is split between the two is
not architectural and is never checked.

2.4 ALU
-------

The ALU combines the operands X, Y, Z and W, selected by the opmode held in
CTRL as listed below. Y is M1 when X is M, and 0 otherwise.

=======  ====  ==============================================================
Field    Code  Operand
=======  ====  ==============================================================
X [1:0]  00    0

X        01    M, with X = M0 and Y = M1

X        10    A:B = {a1_stage, b_stage}, A:B[47:18] from A and A:B[17:0]
               from B

X        11    0

Z [3:2]  00    0

Z        01    c_stage

Z        10    p_stage

Z        11    PCIN, the PCOUT of the slice below

W [5:4]  00    0

W        01    c_stage

W        10    p_stage

W        11    0
=======  ====  ==============================================================

The operation is selected by the alumode held in CTRL as listed below, with R
the ALU result. W and Y take no part in the logic operations.

========  ===============
alumode   R
========  ===============
000, 010  Z + W + X + Y
001, 011  Z - (W + X + Y)
100       X AND Z
101       X OR Z
110       X XOR Z
111       X XNOR Z
========  ===============

The product exists only as the two vectors M0 and M1, so a logic operation
with X = M takes X as 0. R is then 0 for AND, Z for OR and XOR, and NOT Z
for XNOR.

Lanes split an addition or a subtraction only when X is A:B. LANES = 00
gives one 48-bit lane, 01 gives two 24-bit lanes ([23:0] and [47:24]), and
10 or 11 gives four 12-bit lanes ([11:0], [23:12], [35:24] and [47:36]).
Each lane computes the operation on its own bits modulo 2^width, and no
carry or borrow crosses a lane edge. With X = 0 or X = M the ALU is one
48-bit lane whatever LANES holds, so P + C with X = 0 carries across bits
12, 24 and 36. The logic operations have no carries.

With PREG = 0, p_stage is R itself, so Z = P or W = P would form a
combinational loop. That combination is not allowed and its result is
undefined.

2.5 Pattern detector
--------------------

The pattern detector compares R with a pattern under MASK, where a mask bit
of 1 ignores that bit. The pattern is PATTERN when PAT_SOURCE is 0 and
c_stage when it is 1::

    detect  = ((R XOR pattern)     AND NOT MASK) == 0
    bdetect = ((R XOR NOT pattern) AND NOT MASK) == 0

Both flags are registered beside P, with the depth PREG, the enable CEP and
the reset RSTP, and drive ``east_pattern_detect`` and
``east_pattern_bdetect``. They compare all 48 bits, whatever LANES holds.

2.6 Cascades
------------

Each slice drives ACOUT, which is a2_stage when ACOUT_SEL is 1 and a1_stage
when it is 0, BCOUT = b_stage and PCOUT = p_stage. ACIN, BCIN and PCIN of
slice i are the outputs of slice i-1, with no register between them, inside
a tile and across tile edges alike. Slice 0 takes them from the boundary
banks of section 2.7. Slice SLICES-1 drives ``north_a``, ``north_b`` and
``north_p``.

2.7 Boundary banks
------------------

The strip registers ``south_a``, ``south_b`` and ``south_p`` once each, in
banks of 30, 18 and 48 bits, before they reach slice 0. This is the one
extra cycle allowed at a segment boundary. Each bank has two modes, chosen by
its bit in the BOUNDARY register, as listed below.

====  ============  ==================================  =================
Bank  BOUNDARY bit  Bit = 0 (reset value)               Bit = 1
====  ============  ==================================  =================
A     [0]           Loads when ``west_cea1[0]`` is      Loads every cycle
                    high while slice 0's AREG is 2 or
                    3, and when ``west_cea2[0]`` is
                    high while it is 1 or 0. Cleared
                    when ``west_rsta[0]`` is high

B     [1]           Loads when ``west_ceb[0]`` is       Loads every cycle
                    high, cleared when
                    ``west_rstb[0]`` is high

P     [2]           Loads when ``west_cep[0]`` is       Loads every cycle
                    high, cleared when
                    ``west_rstp[0]`` is high
====  ============  ==================================  =================

With the bit at 0 a bank follows the enable and reset of the slice 0 register
that it feeds, so that a chain that stalls or clears together across the
boundary neither skips nor repeats a value. ACIN feeds A1 at AREG = 2 and 3
and A2 at AREG = 1. At AREG = 0 slice 0 has no A register, and CEA2 stands
for the stall of its A path. RSTA clears A1 and A2 alike, so the A bank's
clear does not depend on AREG. Reset wins over enable. With the bit at 1 the
bank loads every cycle and only ``rst_n`` clears it, for a slice 0 that is
enabled or cleared apart from the chain below it. ``rst_n`` clears all three
banks in either mode.

The strip selects the A bank's enable with its own copy of AREG[1] of slice
0, because the tile's pins carry no attribute. The copy is taken from the
write command that the strip sends to tile 0 (slot 0, word 0, strobe bit 0,
data bit 1) and is staged so that it changes at the edge at which the write
lands in tile 0, H + 3 in section 6. A write answered with SLVERR never
reaches the bus, so it never changes the copy. After a core reset the copy
returns to AREG = 2 at edge n + 4 of section 8.5, one edge before tile 0's
attribute. The bank is held cleared by the strip's reset at that edge, so
the enable that it selects has no effect there. A write that lands in tile 0
at edge n + 4 is not seen by the copy, which takes its reset value at the
same edge, and tile 0's reset clears the attribute at the next edge.

In release 1.3 the A bank loaded with ``west_cea1[0]`` whatever slice 0's
AREG. With AREG = 1 and a chain stalled by CEA2, the bank loaded during the
stall and slice 0 skipped a sample when CEA1 was high, and the A cascade
froze at the boundary when CEA1 was low.

2.8 Latency
-----------

The latency of an input is the number of edges from the cycle in which a
value is at the pin to the first cycle in which ``east_p`` shows its effect,
with every enable on the path high. The latency of every input is listed
below as a function of the depth attributes, with its value in the rated
configuration, in which every optional register is used.

=================================  ========================  ==================================  =====
Input                              Path                      Latency                             Rated
=================================  ========================  ==================================  =====
``west_a``                         pre-adder and multiplier  min(AREG, 2) + ADREG + MREG + PREG  5
``west_d``                         pre-adder and multiplier  DREG + ADREG + MREG + PREG          4
``west_inmode``                    pre-adder                 1 + ADREG + MREG + PREG             4
``west_b``                         multiplier                BREG + MREG + PREG                  3
``west_c``                         Z, W or the pattern       CREG + PREG                         2
``west_a``                         A:B                       (1 when AREG >= 2, else 0) + PREG   2
``west_b``                         A:B                       BREG + PREG                         2
``west_opmode``, ``west_alumode``  ALU                       1 + PREG                            2
PCIN                               Z                         PREG                                1
``south_p``                        PCIN of slice 0           1 + PREG                            2
=================================  ========================  ==================================  =====

The detect flags have the latency of the operands that form R. ACOUT shows
``west_a`` one edge after the pin in the rated configuration when ACOUT_SEL
is 0, and two edges after when it is 1. A clock enable or a reset acts on its
bank at the next edge.

2.9 Power reductions
--------------------

Release 1.2 lowers the slice's power in two places that are not visible at
the ports or in any register. The CTRL clock gate opens only when the bank's
content would change, that is when RSTCTRL or the tile reset is asserted
while CTRL is nonzero, or when CECTRL is high and ``west_inmode``,
``west_alumode`` and ``west_opmode`` differ from CTRL. The logic unit's
operands are gated with alumode[2] held in CTRL. The bank rules of section
2.1 are unchanged, and every register's content and every output equal those
of release 1.1.1 in every cycle, which ``make rtl-equiv`` proves for the tile
and the slice.

3. Attributes
=============

Each slice has five 32-bit attribute words, held on ``clk`` in its tile and
reset by ``rst_n`` to the rated configuration. Their fields are listed below.
Reserved bits are not stored, read 0 and ignore writes.

====  =======  ==============  =====  ==========================================================
Word  Bits     Field           Reset  Meaning
====  =======  ==============  =====  ==========================================================
0     [1:0]    AREG            2      A registers used: 0, 1 (A2) or 2 (A1 and A2). 3 acts as 2.
0     [2]      BREG            1      B register used.
0     [3]      CREG            1      C register used.
0     [4]      DREG            1      D register used.
0     [5]      ADREG           1      AD register used.
0     [6]      MREG            1      M register used.
0     [7]      PREG            1      P register and detect flags used.
0     [8]      A_INPUT         0      A1 loads ``west_a`` (0) or ACIN (1).
0     [9]      B_INPUT         0      B loads ``west_b`` (0) or BCIN (1).
0     [10]     ACOUT_SEL       0      ACOUT is a1_stage (0) or a2_stage (1).
0     [12:11]  LANES           0      One lane (00), two (01) or four (10, 11).
0     [13]     PAT_SOURCE      0      The pattern is PATTERN (0) or c_stage (1).
0     [31:14]  reserved        0
1     [31:0]   PATTERN[31:0]   0      Stored pattern.
2     [15:0]   PATTERN[47:32]  0      Stored pattern.
2     [31:16]  reserved        0
3     [31:0]   MASK[31:0]      0      A 1 ignores the bit in both comparisons.
4     [15:0]   MASK[47:32]     0      As MASK[31:0].
4     [31:16]  reserved        0
====  =======  ==============  =====  ==========================================================

Word 0 reads 0x000000FE after reset. A write honours the byte strobes, and a
byte whose strobe is 0 keeps its value. A written attribute lands at one
``clk`` edge (section 6) and is used from the cycle after that edge, so the
first P that it affects is loaded at the next edge. PATTERN and MASK change
32 bits at a time, and between the two writes of a 48-bit change the slice
compares with the mixed value. A_INPUT, B_INPUT, ACOUT_SEL, LANES,
PAT_SOURCE, PATTERN and MASK may change while the slice computes.

The depth attributes (AREG, BREG, CREG, DREG, ADREG, MREG and PREG) are
changed while the slice is idle. A depth change while the slice computes is
outside rated operation. The slice does not stop, and P is valid again once
the pipeline has refilled. If edge E writes a depth attribute and L is the
largest latency of section 2.8 in the new setting, ``east_p`` and the detect
flags are unspecified in cycles E to E+L-1 and follow the model for the new
setting from cycle E+L. A sum that P
accumulates in those cycles is unspecified too, so an accumulating slice
must be cleared by RSTP after the change.

4. Address map
==============

The AXI4-Lite port uses 12-bit byte addresses. Address bits [1:0] are
ignored, so every access is to a whole 32-bit word under its strobes. The
map is listed below.

==============  ================  ======  ==============================================================
Address         Name              Access  Contents
==============  ================  ======  ==============================================================
0x000 to 0x3FF  slice attributes  RW      Slice s = addr[9:5], word w = addr[4:2], at 32 x s + 4 x w
                                          (section 3). SLVERR when s >= SLICES or w >= 5.

0x400 to 0x7FF  none                      SLVERR.

0x800           ID                RO      0x44535001.

0x804           SIZE              RO      [7:0] SLICES, [15:8] TILES, other bits 0. Reads 0x00000E1C at
                                          28 slices and 0x00000C18 at 24.

0x808           DEBUG_CTRL        WO      [0] capture, [1] shift (section 7). Reads 0.

0x80C           BOUNDARY          RW      [0], [1] and [2] set the A, B and P boundary banks free-
                                          running (section 2.7). Other bits 0.

0x810           CHAIN_LO          RO      Chain-end register [31:0].

0x814           CHAIN_HI          RO      [15:0] chain-end register [47:32], other bits 0.

0x818 to 0xFFF  none                      SLVERR.
==============  ================  ======  ==============================================================

The strip registers behave as listed below.

==================  ==================================  ========================  ==============================================================
Register            Domain and reset                    Read                      Write
==================  ==================================  ========================  ==============================================================
ID, SIZE            constant                            Value, OKAY               SLVERR, no effect

DEBUG_CTRL          ``clk``                             0, OKAY                   With wstrb[0] = 1, a write captures when bit [0] is 1 and
                                                                                  shifts when bit [0] is 0 and bit [1] is 1. Any other write
                                                                                  does nothing. OKAY in every case.

BOUNDARY            ``clk``, cleared by ``rst_n`` only  Bits [2:0], OKAY          Bits [2:0] under wstrb[0], OKAY. Used from the cycle after the
                                                                                  edge at which it lands.

CHAIN_LO, CHAIN_HI  ``clk``, cleared by ``rst_n`` only  Chain-end register, OKAY  SLVERR, no effect
==================  ==================================  ========================  ==============================================================

An access to an unmapped address, to a slice at or above SLICES or to a word
at or above 5 gets SLVERR, changes nothing and sends no command to any tile.

5. AXI4-Lite behaviour
======================

5.1 Handshakes
--------------

The slave carries one transaction at a time, reads and writes together, and
accepts a new address only after the response handshake of the previous
transaction. It accepts a write by raising AWREADY and WREADY together for
one cycle, once AWVALID and WVALID are both high, so it never takes an
address without its data. It accepts a read by raising ARREADY for one
cycle. If a write (AWVALID and WVALID) and a read (ARVALID) are both waiting
when the slave can accept, the write goes first, and the read is accepted
after the write's response handshake. BVALID and RVALID stay high until
BREADY and RREADY. Every output is driven by a register, so no ``s_axi_``
input reaches an ``s_axi_`` output in the same cycle.

The slave raises READY at the first ``cfg_clk`` edge that samples VALID
(AWVALID and WVALID, or ARVALID) while the slave is free and the core is
ready, and the handshake then completes at the next ``cfg_clk`` edge. The
slave is free again from the first ``cfg_clk`` edge after a response
handshake.

5.2 Responses, strobes and reserved bits
----------------------------------------

The response is OKAY (00) or SLVERR (10), and RDATA is 0 with SLVERR. SLVERR
is returned for the accesses of section 4 that are in error, for a write to a
read-only register and for a transaction that ``rst_n`` kills (Segment
Specification, section 6). Strobes apply per byte at every address. A write
with wstrb = 0 changes nothing. It gets SLVERR where section 4 gives SLVERR
for the address or for a write to it, and OKAY elsewhere. Reserved bits read
0, and writes to them are ignored.

5.3 Reset and acceptance
------------------------

At the first ``cfg_clk`` edge that samples ``s_axi_aresetn`` low, the slave
drops AWREADY, WREADY, ARREADY, BVALID and RVALID, and it accepts nothing
while ``s_axi_aresetn`` is low. It also accepts nothing while the core is in
reset. After ``s_axi_aresetn`` ends, the slave accepts nothing until the
``clk`` side has finished the access whose response was discarded, so no
handshake comes at or before that response's edge in section 6. A command
that the access has sent north stays ahead of every later command. After
``rst_n`` ends, the slave accepts nothing until the ``clk`` side reports that
no command or read data is left on the bus. An access presented in the first
cycle after a reset ends is held off in this way and then served normally.

The core reset is ordered against the slave. The strip samples ``rst_n`` and
passes it through two more ``clk`` stages, and only the last stage resets the
``clk`` side: the strip's ``clk`` registers, the bridge, the boundary banks
and, through the tiles' reset chain, every tile (section 8.5). The slave
raises AWREADY and WREADY, or ARREADY, only at a ``cfg_clk`` edge that
samples the ``rst_n`` pin, all three reset stages and the ``clk`` side's
ready report high. No address handshake can then complete at or after the
edge at which the bridge enters reset, nor while the ready report is still
stale after a short pulse.

The cycles at which the port stops and starts accepting are listed below,
beside those of release 1.3. They were measured by simulation of the RTL at
24 and 28 slices. A remote access is one that the ``clk`` side serves, which
is a slice access, a DEBUG_CTRL write that captures or shifts, an access to
BOUNDARY, or a read of CHAIN_LO or CHAIN_HI. H is the edge of the access's
address handshake, as in section 6.

+--------------------------+----------------------------------------------------------+------------------------------------------+
| Event                    | Behaviour                                                | Release 1.3                              |
+==========================+==========================================================+==========================================+
| ``rst_n`` low at the pin | The last address handshake is at edge c + 2 when c is a  | The same last handshake. The ``clk``     |
| from cycle c             | ``cfg_clk`` edge and at c + 1 when it is not. The        | side took its reset values at edge       |
|                          | ``clk`` side takes its reset values at edge c + 4, after | c + 2, so a remote access accepted at    |
|                          | every accepted access has reached it. A remote access    | edge c + 1 or c + 2 got SLVERR at c + 4, |
|                          | whose response edge in section 6, or the SLVERR edge     | or c + 3, while the bridge was already   |
|                          | that an earlier pulse gave it, is c + 4 or earlier gets  | in reset. Responses due at edge c + 2 or |
|                          | that response, and any other gets SLVERR at edge c + 6,  | earlier were given. A slice write        |
|                          | or c + 5 when c is not a ``cfg_clk`` edge. Every slice   | accepted at c - 1 or earlier landed and  |
|                          | write and BOUNDARY write accepted before the reset       | was cleared by its tile's reset, and one |
|                          | therefore gets OKAY. A slice write to tile k accepted at | accepted at c got OKAY and was dropped.  |
|                          | edge c + 1 or earlier lands at edge H + 3 + k and is     |                                          |
|                          | cleared by its tile's reset at c + 5 + k. One accepted   |                                          |
|                          | at c + 2 is dropped by that reset.                       |                                          |
+--------------------------+----------------------------------------------------------+------------------------------------------+
| ``rst_n`` high again,    | The ``clk`` side reports ready at edge R + 2 x TILES + 6 | Ready at edge R + 2 x TILES + 4 (R + 32  |
| with R the first ``clk`` | (R + 34 at 28 slices, R + 30 at 24). The first address   | at 28 slices), and the first handshake 3 |
| edge that samples it     | handshake follows 3 edges later when R is not a          | or 4 edges later as now.                 |
| high                     | ``cfg_clk`` edge and 4 edges later when it is. No        |                                          |
|                          | handshake completes between the last one before the      |                                          |
|                          | reset and this one, whatever the length of the pulse.    |                                          |
+--------------------------+----------------------------------------------------------+------------------------------------------+
| ``s_axi_aresetn`` high   | AWREADY and WREADY, or ARREADY, rise at the first        | The same.                                |
| again, with the ``clk``  | ``cfg_clk`` edge that samples ``s_axi_aresetn`` and      |                                          |
| side idle                | VALID high with the ``clk`` side ready.                  |                                          |
+--------------------------+----------------------------------------------------------+------------------------------------------+

When both resets are low, at power-up or later, the first handshake is the
later of the two rows' first handshakes.

The figures for pulses of two, three and four cycles at both phases of
``cfg_clk`` are listed below, with ``rst_n`` low in cycles c to c + L - 1,
L the pulse's length and T = TILES. The second column says whether edge c is
a ``cfg_clk`` edge. Last handshake is the latest address handshake before
the reset, SLVERR the edge at which an access that the reset kills gets its
response, Ready the edge at which the ``clk`` side reports ready again, and
First handshake the first address handshake after the pulse, for an access
whose VALID is held across the pulse or presented in its first cycle after.
The last handshake is that of release 1.3, and every other figure is two
edges later.

=====  ================  ==============  ======  ===========  ===============  ==========  ==========  ===========
Pulse  ``cfg_clk`` edge  Last handshake  SLVERR  Ready        First handshake  1.3 SLVERR  1.3 ready   1.3 first
=====  ================  ==============  ======  ===========  ===============  ==========  ==========  ===========
2      yes               c + 2           c + 6   c + 2T + 9   c + 2T + 12      c + 4       c + 2T + 7  c + 2T + 10
2      no                c + 1           c + 5   c + 2T + 9   c + 2T + 13      c + 3       c + 2T + 7  c + 2T + 11
3      yes               c + 2           c + 6   c + 2T + 10  c + 2T + 14      c + 4       c + 2T + 8  c + 2T + 12
3      no                c + 1           c + 5   c + 2T + 10  c + 2T + 13      c + 3       c + 2T + 8  c + 2T + 11
4      yes               c + 2           c + 6   c + 2T + 11  c + 2T + 14      c + 4       c + 2T + 9  c + 2T + 12
4      no                c + 1           c + 5   c + 2T + 11  c + 2T + 15      c + 3       c + 2T + 9  c + 2T + 13
=====  ================  ==============  ======  ===========  ===============  ==========  ==========  ===========

6. Configuration timing
=======================

Every access crosses from ``cfg_clk`` to ``clk`` and back through a
four-phase handshake. The clocks are related, so every latency is a fixed
number of cycles. Let H be the ``clk`` edge at which the address handshake
completes, which is also a ``cfg_clk`` edge, and let k be the tile of slice
s, k = s/2 rounded down. The strip drives a command onto the south pins of
tile 0 in cycle H + 1, and the tiles then act as in section 8.3. The figures
below were measured on the RTL at 24 and 32 slices, and the segment
testbench checks them.

The edges at which an access takes effect are listed below.

=======================================================  ======================
Event                                                    ``clk`` edge
=======================================================  ======================
Slice write lands in tile k                              H + 3 + k
Capture loads every debug register                       H + TILES + 2
Shift loads the chain-end register                       H + 1
Shift moves the debug registers of tile k                H + 3 + k
BOUNDARY write lands                                     H + 1
=======================================================  ======================

A capture loads each debug register with the value that ``east_p`` of its
slice showed in cycle H + TILES + 1, the cycle before the capture edge.

The edges at which BVALID or RVALID rises are listed below.

+-----------------------------------------------------------+------------------------+
| Access                                                    | ``clk`` edge           |
+===========================================================+========================+
| Slice write                                               | H + 2                  |
+-----------------------------------------------------------+------------------------+
| Slice read of tile k                                      | H + 6 + 2k             |
+-----------------------------------------------------------+------------------------+
| DEBUG_CTRL write that captures                            | H + TILES + 4          |
+-----------------------------------------------------------+------------------------+
| DEBUG_CTRL write that shifts                              | H + 4                  |
+-----------------------------------------------------------+------------------------+
| BOUNDARY write                                            | H + 2                  |
+-----------------------------------------------------------+------------------------+
| BOUNDARY, CHAIN_LO or CHAIN_HI read                       | H + 2                  |
+-----------------------------------------------------------+------------------------+
| ID, SIZE or DEBUG_CTRL read, DEBUG_CTRL write that does   | H                      |
| nothing, access that gets SLVERR from its address,        |                        |
| write to ID, SIZE, CHAIN_LO or CHAIN_HI                   |                        |
+-----------------------------------------------------------+------------------------+

A response at edge H is valid in the ``cfg_clk`` cycle right after the
handshake. At 28 slices a capture loads at H + 16 and answers at H + 18, and
a read of the top tile answers at H + 32. Both measured sizes have an even
TILES. The capture's response must fall on a ``cfg_clk`` edge, so its figure
is left open for 26 and 30 slices, where TILES is odd.

The response to a slice write comes before the write lands in its tile. Every
later command travels north behind it on the configuration bus, so a later
read of the same word returns the written value.

7. Debug capture and readout
============================

Every slice has a 48-bit debug register. A capture loads every debug register
at one ``clk`` edge (section 6) with the value that ``east_p`` of its slice
showed in the cycle before that edge. A shift moves every debug register one
slice south, moves slice 0's register into the chain-end register that
CHAIN_LO and CHAIN_HI read, and gives the top slice 0. The captured values
are read out as follows:

1. Write DEBUG_CTRL with bit [0] = 1 and wait for the response.
2. For j = 0 to SLICES-1, write DEBUG_CTRL with bit [0] = 0 and bit [1] = 1,
   wait for the response, and read CHAIN_LO and CHAIN_HI. They hold the value
   captured from slice j.

The capture's response comes only after every tile has loaded (section 6),
so no later command can overtake it. The response to a shift follows the
load of the chain-end register and the shift of tile 0. After SLICES shifts
every debug register holds 0. The debug registers and the chain-end register
are cleared by ``rst_n`` and keep their values through ``s_axi_aresetn``.

8. Tile ports and configuration bus
===================================

8.1 Tile ports
--------------

The tile has no parameter that the segment overrides. Its ports are listed
below, with their edge and their connection in the segment. Per-slice ports
are packed slice-major over the tile's two slots, so ``west_a[29:0]`` belongs
to slot 0. Slot 0 of tile k is slice 2k, in the south half, and slot 1 is
slice 2k+1.

=================================================  ===  ==========  =============  ============================
Port                                               Dir  Bits        Edge           Connection in the segment
=================================================  ===  ==========  =============  ============================
``clk``                                            in   1           south, middle  ``clk`` tree

``scan_en``                                        in   1           south          ``scan_en``

``scan_in``                                        in   8           south          ``scan_out`` of tile k-1, or
                                                                                   the strip's chain ends for
                                                                                   tile 0

``scan_out``                                       out  8           north          ``scan_in`` of tile k+1, or
                                                                                   ``scan_out`` of the segment

``south_rst_n``                                    in   1           south          ``north_rst_n`` of tile k-1,
                                                                                   or the last stage of the
                                                                                   strip's reset chain

``north_rst_n``                                    out  1           north          Tile k+1, open at the top

``south_cfg_*``                                    in   48          south          ``north_cfg_*`` of tile k-1,
                                                                                   or the strip

``north_cfg_*``                                    out  48          north          Tile k+1, open at the top

``north_rdata_valid``, ``north_rdata``             in   1, 32       north          ``south_rdata_*`` of tile
                                                                                   k+1, tied 0 at the top

``south_rdata_valid``, ``south_rdata``             out  1, 32       south          Tile k-1, or the strip

``north_debug``                                    in   48          north          ``south_debug`` of tile k+1,
                                                                                   tied 0 at the top

``south_debug``                                    out  48          south          Tile k-1, or the strip's
                                                                                   chain-end register

``south_a``, ``south_b``, ``south_p``              in   30, 18, 48  south          ``north_*`` of tile k-1, or
                                                                                   the boundary banks

``north_a``, ``north_b``, ``north_p``              out  30, 18, 48  north          Tile k+1, or the segment's
                                                                                   ``north_*`` ports

``west_*``                                         in   2 x 151     west           The segment's ``west_*``
                                                                                   ports of slices 2k and 2k+1

``east_p``                                         out  96          east           The segment's ``east_p`` of
                                                                                   slices 2k and 2k+1

``east_pattern_detect``, ``east_pattern_bdetect``  out  2, 2        east           The segment's flags of
                                                                                   slices 2k and 2k+1
=================================================  ===  ==========  =============  ============================

8.2 Configuration bus fields
----------------------------

The configuration bus carries commands north and read data south, through one
register a tile each way. The command fields are listed below, in pin order.
The ``south_cfg_`` inputs and ``north_cfg_`` outputs carry the same fields.

=========  ====  ==============================================================
Field      Bits  Meaning
=========  ====  ==============================================================
valid      1     A command is present.

op         2     00 write, 01 read, 10 capture, 11 shift.

broadcast  1     The command acts in every tile.

hops       4     Tiles still to pass. A tile acts on a command that arrives
                 with 0.

slice      1     Slot within the tile, for a write or a read.

word       3     Attribute word, for a write or a read.

strb       4     Byte strobes, for a write.

data       32    Write data. For a capture, data[3:0] is the delay count.
=========  ====  ==============================================================

The strip sends a write or a read of slice s with broadcast = 0, hops =
s[4:1] and slice = s[0], a capture with broadcast = 1 and data[3:0] =
TILES-1, and a shift with broadcast = 1. Fields that an operation does not
use have no effect in the tile. The strip never sends a broadcast write or
read. The read data travels as ``rdata_valid`` and 32 bits of ``rdata``.

8.3 Tile behaviour
------------------

A command on ``south_cfg_*`` in cycle t-1 is held in the tile's stage
register in cycle t. The tile acts on it when valid is 1 and either broadcast
is 1 or hops is 0, as listed below.

================  ====================================================  =====
op                Action                                                Edge
================  ====================================================  =====
write             Word ``word`` of slot ``slice`` takes ``data`` under  t+1
                  ``strb``. Words 5 to 7 are not written.

read              The south read register takes valid = 1 and the       t+1
                  word, or 0 for words 5 to 7, seen on
                  ``south_rdata_*`` in cycle t+1.

capture, count c  Every debug register of the tile loads the p_stage    t+c+1
                  (``east_p``) of its slot.

shift             Slot 1's debug register loads ``north_debug``, and    t+1
                  slot 0's loads slot 1's.
================  ====================================================  =====

In cycle t ``north_cfg_*`` shows that command with three changes: valid is 0
when broadcast is 0 and hops is 0, hops is decremented when it is not 0, and
for a capture data[3:0] is decremented modulo 16. The other fields pass
unchanged. While ``north_cfg_valid`` is 0 the other ``north_cfg_`` fields
carry no command and keep the values of the last command that the tile
received, or 0 after the tile reset. ``south_debug`` is slot 0's debug
register. The south read register, which drives ``south_rdata_valid`` and
``south_rdata``, takes the tile's own answer at the edge at which it acts on a
read and otherwise passes on ``north_rdata_valid`` and ``north_rdata``, the
data only while it is valid. While ``south_rdata_valid`` is 0,
``south_rdata`` carries no data and keeps its last data, or 0 after the tile
reset. A capture with count c starts a countdown in the tile. The strip
sends no further command until every tile has loaded, so a second capture or a
shift never reaches a tile while its countdown runs.

8.4 Tile reset
--------------

``south_rst_n`` passes through one register to ``north_rst_n``, and the tile
uses that register as its reset. If ``south_rst_n`` is low in cycle n,
``north_rst_n`` is low in cycle n+1, and every ``clk`` register of the tile
takes its reset value at edge n+2. The data banks, detect flags and debug
registers take 0, the stage and south read registers take 0, the countdown
goes idle, and the attributes take their reset values. The reset register
itself has no reset.

8.5 Segment reset timing
------------------------

The strip registers ``rst_n`` in three stages on ``clk`` and drives its own
``clk`` registers and ``south_rst_n`` of tile 0 from the last. If ``rst_n``
is low in cycle n, the strip's ``clk`` registers take their reset values at
edge n+4 and those of tile k at edge n+5+k. If ``rst_n`` is high again from
cycle m, the strip loads normally from edge m+4 and tile k from edge m+5+k,
so the west inputs of tile k are first sampled in cycle m+4+k. With every
input known, every output that tile k drives is known from edge n+5+k, and
the ``s_axi_`` outputs from the first ``cfg_clk`` edge that samples
``s_axi_aresetn`` low. These edges were measured by simulation of the RTL at
24 and 28 slices, with pulses of two, three, four and ten cycles at both
phases of ``cfg_clk``.

In release 1.3 the strip registered ``rst_n`` once and used that register
for its logic and for tile 0. Every edge of this section was two earlier:
the strip at n+2 and m+2, and tile k at n+3+k and m+3+k.

9. Requests that meet
=====================

The outcomes wherever two requests can meet on one address or resource are
listed below.

+------------------------------------+----------------------------------------------------------------+
| Case                               | Outcome                                                        |
+====================================+================================================================+
| AXI4-Lite write and read of one    | The write is accepted first. The read is accepted after the    |
| attribute waiting in the same      | write's response handshake and returns the written value.      |
| cycle                              |                                                                |
+------------------------------------+----------------------------------------------------------------+
| AXI4-Lite read accepted before a   | The read returns the old value, and the write lands after it.  |
| write to the same attribute        |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Accesses to different slices       | Served one at a time, in the order accepted. Writes land in    |
|                                    | that order.                                                    |
+------------------------------------+----------------------------------------------------------------+
| Attribute write while the slice    | Used from the cycle after the edge at which it lands (sections |
| computes                           | 3 and 6).                                                      |
+------------------------------------+----------------------------------------------------------------+
| Depth attribute write while the    | Outside rated operation. P is valid again after the pipeline   |
| slice computes                     | refills (section 3).                                           |
+------------------------------------+----------------------------------------------------------------+
| Capture while a shift is still     | The capture loads after the shift has passed every tile, so    |
| moving through the tiles           | every debug register holds the captured P. The chain-end       |
|                                    | register keeps the value that the shift gave it.               |
+------------------------------------+----------------------------------------------------------------+
| Shift after a capture              | The capture's response waits until every tile has loaded, so   |
|                                    | the shift cannot overtake it, even when it is issued in the    |
|                                    | first cycle after the response.                                |
+------------------------------------+----------------------------------------------------------------+
| Capture at an edge at which P      | The debug register takes the value that ``east_p`` showed      |
| loads                              | before that edge.                                              |
+------------------------------------+----------------------------------------------------------------+
| Two captures with no shift between | The second overwrites the first.                               |
| them                               |                                                                |
+------------------------------------+----------------------------------------------------------------+
| CHAIN_LO and CHAIN_HI read between | Both come from the same chain-end value.                       |
| two shifts                         |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Capture or shift and a slice       | Served in the order accepted. They use different registers.    |
| access                             |                                                                |
+------------------------------------+----------------------------------------------------------------+
| ``rst_n`` or ``s_axi_aresetn`` in  | As in the reset table of the Segment Specification, section 6. |
| mid-transfer                       | A transaction accepted by the slave always gets one response,  |
|                                    | unless ``s_axi_aresetn`` discards it.                          |
+------------------------------------+----------------------------------------------------------------+
| Access in the first cycle after a  | Held off until the slave can accept (section 5.3), then served |
| reset ends                         | normally.                                                      |
+------------------------------------+----------------------------------------------------------------+
| Access to a slice at or above      | SLVERR. No tile acts, and nothing changes.                     |
| SLICES                             |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Access to attribute word 5, 6 or 7 | SLVERR. At a tile's own pins, a write does nothing and a read  |
|                                    | returns 0.                                                     |
+------------------------------------+----------------------------------------------------------------+
| Partial write strobes              | Only bytes whose strobe is 1 change. A write with wstrb = 0    |
|                                    | changes nothing. It gets SLVERR where section 4 gives SLVERR   |
|                                    | for the address or for a write to it, and OKAY elsewhere.      |
+------------------------------------+----------------------------------------------------------------+
| Write to ID, SIZE, CHAIN_LO or     | SLVERR. Nothing changes.                                       |
| CHAIN_HI                           |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Reserved bits                      | Read 0. Writes to them are ignored.                            |
+------------------------------------+----------------------------------------------------------------+
| Clock enable and reset of one bank | Reset wins.                                                    |
| in the same cycle                  |                                                                |
+------------------------------------+----------------------------------------------------------------+
| BOUNDARY write while a chain       | The bank changes mode from the cycle after the edge at which   |
| crosses the boundary               | the write lands.                                               |
+------------------------------------+----------------------------------------------------------------+
| Write of slice 0's AREG while a    | The A bank follows the enable for the new AREG from the cycle  |
| chain crosses the boundary         | after the edge at which the write lands in tile 0, as slice 0  |
|                                    | does (section 2.7).                                            |
+------------------------------------+----------------------------------------------------------------+
| A tile's own read answer and read  | They never meet, because one transaction is on the bus at a    |
| data from the tile above           | time, and the strip ignores read data that it is not waiting   |
|                                    | for.                                                           |
+------------------------------------+----------------------------------------------------------------+
