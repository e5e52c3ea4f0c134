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

The release run's segment (run S14) and a second build of the same commit
in another clean checkout (run S15), side by side at 8 threads, are compared
stage by stage below.
