.. ---------------------------------------------------------------------------
.. segment_route.rst : runs S3 and S4, segment routing
.. ---------------------------------------------------------------------------

==============================
Runs S3 and S4: segment routing
==============================

Run S3
======

Run S3 took the segment at 28 slices (commit f6f967b) through its clock
spine, global route and detailed route, capped at ten iterations. Global
route closed with no overflow, SS setup at +55.7 ps and FF hold at +9.7 ps.
Detailed routing ended with 179 violations after 44 minutes, and the stage
then stopped in filler placement.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 179.
   [INFO DRT-0267] cpu time = 04:17:07, elapsed time = 00:44:55, memory = 5217.79 (MB), peak = 6449.03 (MB)
   [ERROR DPL-0050] No fillers found for RVTN.

The router's report places every violation next to a tile's north or south
edge, 168 in the channels between tiles and 11 in the strip's top rows under
tile 0. They are spacing, end-of-line and short markers on M5 and M4 between
a link net (``rdata_link``, ``p_link``, ``cfg_data_link`` and others) and a
VDD or VSS pad.

===========================  ===========  =====
Place                        Layer        Count
===========================  ===========  =====
channel                      M5           129
channel                      M4           27
channel                      V4           12
strip, below tile 0          M4, M5, V4   11
===========================  ===========  =====

The pads are the M3 to M6 landings of the via stacks that join the channel
rails to each M7 strap. Every link net crosses the 1.032 µm channel straight
on M5 from a north pin to the south pin above it at the same x, and a stack
under a strap sits on that track in each of the four rows. With no room to
detour in four rows, the router could only leave the markers.

The filler list held only the LVT fillers. The placer refused them beside
RVT cells, since a filler must take its neighbours' implant.

Fixes in run S4: the power grid script removes every stack shape within
1.1 µm of a tile's north or south edge and inside the tile's x span (2,268
shapes), so the channel rails are fed from the stacks under the port-buffer
columns' straps; the filler list holds every flavour; the routed database is
saved before filling, in a stage of its own; the clock spine's output nets
are named apart from their buffers, which Icarus needs to read the netlist.

Run S4
======

Run S4 repeated the flow from the power grid on (commit b852a8c). The grid
check still finds every shape of each net connected.

.. code-block:: text

   M7 straps                    8 pairs, 11.200 um pitch, first at 1.326 um
   stack shapes in pin lanes    2268
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Global route closed with no overflow. Timing after its repair is listed
below, with propagated clocks and global-route parasitics.

======  ======  ========  =====
Corner  Check   Worst ps  Total
======  ======  ========  =====
SS      setup   +56.5     0
SS      hold    +23.8     0
FF      setup   +271.2    0
FF      hold    +10.1     0
======  ======  ========  =====

Detailed routing ended with no violation after four iterations in 31
minutes, and filling, extraction and the GDS followed. With extracted
parasitics the flow's own report gave SS setup +50.7 ps, SS hold +5.1 ps and
FF hold +7.9 ps.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   segment: 6_route took 1862 s
   router violations                    0
   utilization, all levels           58.6 %

The whole ``signoff run signoff/segment.toml`` on this layout ended in
SIGNOFF FAIL, with 22 checks passed. Setup, hold, clocks, constraints, the
bench on the netlist, coverage, mutants, LVS and the levels check passed.

.. code-block:: text

   FAIL  structure    2 of 6 items passed, 67 s
   FAIL  parasitics   0 of 3 items passed, 86 s
   FAIL  equiv        5 of 6 items passed, 102 s
   ERROR power        0 of 1 items passed, 413 s
   ERROR ir           0 of 1 items passed, 413 s
   FAIL  rtl          5 of 6 items passed, 474 s
   FAIL  drc          3 of 4 items passed, 2332 s
           fail rule/V6.S.1-2-3: 3270 of 'Min. spacing between V6 : 45nm' at (13.33, 6.21) in dsp_segment ...
   SIGNOFF FAIL segment (not signed off): 22 passed; failed: equiv, rtl, structure, power, ir, drc, parasitics

The failures had five causes.

- Sixteen ports that the floorplan buffers itself (``clk``, ``cfg_clk``,
  ``scan_en``, ``scan_cfg_in``, ``scan_in[7:0]`` and four address bits) had
  been moved to a new net, and the old net, named after the port, fed the
  core. The netlist names a port's net after the port, so each port was
  joined to its inner net: undriven hold-buffer inputs and fighting drivers
  in structure, 22 nets without parasitics, and power and IR stopped on a
  SPEF net name. The flow now renames the inner net and gives the port a
  net of its own name, and the placed-segment check fails on a net named
  after a port (it found the 16 on this run's placed database).
- Hold repair had put a buffer between 151 south ports and their port
  buffers. Port nets are now left alone by repair.
- The address bits [1:0] are ignored and the response bit 0 is always 0, by
  the Interface Specification. They are now listed under ``[[allow]]`` with
  their reasons.
- Tile 0's ``scan_in`` pins take the ends of the strip's chains in the
  layout and are tied low in the RTL, so equiv and rtl saw them differ. They
  are now held low for the functional comparison, as ``scan_en`` is.
- The rail-to-strap via stacks had V6 cuts 34 nm apart, against 45 nm. They
  now use the tiles' M6 to M7 cut pitch (46 nm apart in a trial grid).

The segment's clock check (``segment_clocks.tcl``) also found the tiles'
clock pins spread over 35.8 ps at SS: the spine's south half ran on M5 while
its north half ran on M7. The global route now keeps M5 out of the east
column and M7 at full capacity, and the spine cells stand under free M7
tracks. A trial global route with these settings put the whole trunk on M7
and spread the tile clock pins over 7.3 ps, against 22.7 ps without them.

Run S5
======

Run S5 built the segment again from the power grid on (commit 508cfd2) with
the fixes above. Detailed routing again ended with no violation. The whole
sign-off on this layout passed structure, equiv, rtl, LVS, electrical,
constraints and the bench on the netlist, and failed three checks.

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 62 s
           fail SS: 22 of 20407 loaded nets have no or partial parasitics (unrouted or open?): buffered_scan_in[0], ...
   FAIL  slack        28 of 30 items passed, 67 s
           fail hold/func/SS: -0.014216 ns (at least 0), u_strip.u_bridge.ack_data_reg[20]/QN to
                u_strip.u_axi_slave.s_axi_rdata_reg[20]/D; 15 of 8088 endpoints miss, by 0.1192 ns in all
   ERROR power        0 of 1 items passed, 407 s
           error run: the parasitics do not fit the layout (net port_buffer_s_axi_araddr\[1\] not found)

- The router still took M5 for the trunk's south half, although every
  global-route guide of the trunk lay on M7 (the router may leave a guide
  for the layer below). The strip's ``clk`` tree hangs from that half, so
  the balance of ``cfg_clk`` against ``clk`` at the bridge, made on
  estimated wires, no longer held. ``cfg_clk`` reached the AXI slave's
  registers 111 ps after ``clk`` reached the bridge's, and 15 crossing
  registers missed hold by up to 14.2 ps at SS.
- The port buffers that the floorplan adds itself carry the port's name in
  brackets (``port_buffer_scan_in[0]``). The SPEF names them with escaped
  brackets, which the timer does not match to the instance, so their 22
  nets read as without parasitics, and power stopped on one of them.

Fixes in run S6: an ECO stage (``6_eco.tcl``) repairs hold on the routed
layout with extracted parasitics, places only the added buffers and routes
the signal nets again; the final stage rewrites the brackets of those names
as underscores before it writes the database, DEF and SPEF. A first ECO
that routed only the nets on the added buffers stopped in the router
(``checkConnectivity break, net s_axi_awaddr[5]``, then a segmentation
fault), since the incremental global route left guides that missed the pins
of untouched nets.

Run S6
======

Run S6 is run S5's routed database taken through the ECO stage and the
final stage (commit d9a5b68). Before the ECO, the extracted timing matched
S5's sign-off figure. Repair added 83 hold buffers against a 5 ps margin,
and the signal nets were routed again in 25 minutes, ending with no
violation.

.. code-block:: text

   [INFO RSZ-0046] Found 83 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 83 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

The flow's own report, with propagated clocks and extracted parasitics, is
listed below.

======  ======  ===========  ==========
Corner  Check   Before ECO   After ECO
======  ======  ===========  ==========
SS      setup   +29.5 ps     +30.3 ps
SS      hold    -14.2 ps     +4.6 ps
FF      setup   +278.1 ps    +282.5 ps
FF      hold    +2.8 ps      +5.4 ps
======  ======  ===========  ==========

The whole ``signoff run signoff/segment.toml --record`` on this layout gave
SIGNOFF PASS, with the tile's own run T8 as its level check. It took about
30 minutes on 8 cores, most of it in DRC and mutants.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 58 s
   PASS  slack        30 of 30 items passed, 60 s
   PASS  ir           2 of 2 items passed, 691 s
   PASS  drc          3 of 3 items passed, 1779 s
   PASS  mutants      2 of 2 items passed, 1805 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS segment: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ============  ================
Figure                      Limit         S6
==========================  ============  ================
Setup slack, SS             0 ps          +30.3 ps
Hold slack, SS              0 ps          +4.6 ps
Hold slack, FF              0 ps          +4.7 ps
Port skew                   5% (58.8 ps)  11.9 ps
Static IR drop              1.5%          1.42%
DRC violations              0             0
Mutants caught              85% and 70%   100% and 95%
Line and branch coverage    90%           99.7% and 99.5%
Multiply-accumulates        24 a cycle    28.0 a cycle
Power, workload             none          74.3 mW
==========================  ============  ================

The project's scripts on this layout: the scan shift passes through all nine
chains (15,406 flops), utilization over all levels is 58.6% at an aspect of
8.00, the SLVT share is 0.8% over all levels, and the tile's slot, chain,
pin and layer check passes on the routed tile. Two scripts fail. The flat
timing through the tiles misses setup by 26.4 ps at SS and hold by 22.7 ps
at FF, and the segment clock check finds tile registers up to 107 ps early
from the strip's mean clock arrival at SS. Both come from the clock
spine: its south half still runs on M5 against its M7 guides, so the tile
clock pins spread 62.8 ps at SS and 55.8 ps at FF. Both misses are listed
in signoff/pending. Keeping the trunk on M7 in detailed routing (a routed
trunk before the signal route, or an M5 blockage under the trunk's track)
was not tried.

Note that make rebuilt stages 2 to 6_grt of this folder after run S5's
route, once the build folder was renamed. The routed database of run S5
was kept and marked current, so the files under 6_grt in the folder are a
rebuild from the same commit, not the ones that the route read.
