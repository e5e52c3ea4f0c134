.. ---------------------------------------------------------------------------
.. segment_repeatability.rst : why the segment did not repeat, and the fix
.. ---------------------------------------------------------------------------

==========================================
Segment repeatability (runs S14 and S15)
==========================================

Fault
=====

Runs S10 and S11 used one flow and differ from the placement on (the
strip's arrivals by about 0.1 ps, one extracted net's name), and their FF
hold differs by 3.9 ps. A third ``make signoff`` of the release commit
692489a in a clean checkout gave the tile exactly as before but a third
segment result: setup +75.5 ps, hold +2.3 ps at FF, cell area 775.66 µm²,
tile clock pins 15.0 ps apart at SS and 18.2 ps at FF, four buffers in the
placement-stage delay chain (none in runs S10 and S11) and a strip trim of
205 s from -21.8 ps. The tile repeated exactly every time.

Cause
=====

Two syntheses of the segment at one commit, side by side in two build
folders, wrote different netlists: 174 lines of ``1_synth.v`` differ, all in
the names of the bridge's nets (``u_strip.u_bridge.cell1`` in one run is
``cell9`` in the other). Synthesis was repeated with the design written
after each pass: the design after ABC, after ``opt_clean``, ``setundef`` and
``hilomap`` was the same in both runs, and first differed after
``splitnets``. That pass keys the wires it splits by their memory address
(a ``std::map`` of wire pointers), so it creates the new single-bit wires in
an order that changes from run to run; where two multi-bit wires alias one
another, here the bridge's drain count and the adder that computes it, the
name that survives, and every name that ``rename -enumerate`` hands out
after it, changed too. With ``YOSYS_MAX_THREADS=1`` and with address space
randomization off (``setarch -R``) the netlists still differed. Every later
stage reads the netlist's names (placement order, tree building, the trims'
ties), so the databases differed from the placement on.

Fix
===

Multi-bit nets are split one wire at a time, in the order of module and
wire name (``flow/segment/1_synth.tcl``), and the stage fails if any
multi-bit internal wire is left. Three syntheses of one commit then wrote
one netlist (sha256 ``d7d212fb…``), with the cell counts of before (1,364
cells, 328 flops). Two runs of commit 701a90a from synthesis to placement,
side by side at 8 threads, wrote byte-identical databases at every stage
(``scripts/compare_runs.sh``, ``make segment-compare-runs``):

.. code-block:: text

   stage                segment          segment          result
   1_synth.v            d7d212fb464339d5 d7d212fb464339d5 same
   2_scan.odb           2cc0a06709a542cd 2cc0a06709a542cd same
   3_floorplan.odb      af08ed01c976baac af08ed01c976baac same
   4_pdn.odb            ed3708928f746dff ed3708928f746dff same
   5_place.odb          eb430494ad2c3bc6 eb430494ad2c3bc6 same

The tile's synthesis splits nets the same way and is left as it is, because
the tile and its flow do not change in this release; its runs T10 to T13
repeated to the digit.

Whole flow
==========

The release run's segment (run S14, in a clean checkout at commit 92582c3)
and a second build of the same commit in another clean checkout (run S15,
``make segment``), side by side at 8 threads, wrote the same database at
every stage, from synthesis through the spine's routes, the held full
route, the balance, the trims and the hold ECO to the final database, DEF
and SPEF (``scripts/compare_runs.sh``; a SPEF's ``*DATE`` line, the time it
was written, is left out, and so is the GDS, whose header holds the time):

.. code-block:: text

   stage                segment          segment          result
   1_synth.v            d7d212fb464339d5 d7d212fb464339d5 same
   2_scan.odb           2cc0a06709a542cd 2cc0a06709a542cd same
   3_floorplan.odb      af08ed01c976baac af08ed01c976baac same
   4_pdn.odb            ed3708928f746dff ed3708928f746dff same
   5_place.odb          eb430494ad2c3bc6 eb430494ad2c3bc6 same
   6_clock.odb          a9b5fc1616252d4b a9b5fc1616252d4b same
   6_cts.odb            6ecf1696f5d6d9bd 6ecf1696f5d6d9bd same
   6_grt.odb            e541e6a7bcf99f65 e541e6a7bcf99f65 same
   6_trunk_trunk.odb    912d98702d17ca69 912d98702d17ca69 same
   6_trunk_feed.odb     e201aeed227b0bfc e201aeed227b0bfc same
   6_trunk_level3.odb   f4a4077cc984ec8a f4a4077cc984ec8a same
   6_trunk_level2.odb   cfa7edc93cd0cd80 cfa7edc93cd0cd80 same
   6_trunk.odb          0c5fa55f569f518c 0c5fa55f569f518c same
   6_trunk.def          ebef0ab4476de1c5 ebef0ab4476de1c5 same
   6_route_held.odb     5c6d4b223fd29ac9 5c6d4b223fd29ac9 same
   6_route.odb          42eab14481867ea6 42eab14481867ea6 same
   6_route.spef         adca0074cc7abeb4 adca0074cc7abeb4 same
   6_spine.odb          4d5f65aa70e88302 4d5f65aa70e88302 same
   6_trim.odb           9af947bb74aeaa85 9af947bb74aeaa85 same
   6_eco.odb            9af947bb74aeaa85 9af947bb74aeaa85 same
   6_final.odb          b35454474425a449 b35454474425a449 same
   6_final.def          6008d30b97b2daa1 6008d30b97b2daa1 same
   6_final.spef         e65ac7e00f50780e e65ac7e00f50780e same

Run S13, built stage by stage in the development checkout on the same flow
(commit 1b7abc5, whose flow files are those of 92582c3), gave the same
databases at every stage too. The comparison fails as it should on a build
folder whose final DEF differs in one coordinate (``FAIL: 6_final.def
differs between the two runs``) and on one that lacks the stages after
placement.
