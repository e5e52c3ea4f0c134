.. ---------------------------------------------------------------------------
.. bench_and_mutants.rst : run B1, benches and mutants at both levels
.. ---------------------------------------------------------------------------

====================================
Run B1: benches and mutants
====================================

Run B1 ran ``signoff run --only lock,design,bench`` and ``--only mutants`` on
the tile and the segment at 24 slices (bench commit 93ad764). Every run of
both benches passed. The workload run printed ``FIGURE macs_per_cycle 24``
from multiply-accumulates checked in its steady window.

The first mutant run of the segment left two survivors among 30 drawn over
all modules and two among 20 in control logic:

.. code-block:: text

   survivor 13 (all): rtl/dsp_pattern_detect.sv:29: bit 16 of '~difference' stuck at 1
   survivor 24 (all): rtl/dsp_attributes.sv:42: ...strb_q[2] stuck at 1
   survivor 105 (control): rtl/dsp_axi_slave.sv:90: u_strip.u_axi_slave.req_q stuck at 0

The bench then read every attribute word back right after the
partial-strobe passes and walked a one-bit difference through both pattern
comparisons of every slice.

==========  ============  ===============
Level       All modules   Control logic
==========  ============  ===============
tile        30 of 30      19 of 20
segment     28 of 30      18 of 20
==========  ============  ===============

These figures are from before the segment's default became 28 slices.

Run B2
======

Run B2 repeated both levels at 28 slices, in a clean clone through the CI
command (commit f337062). Every run passed. The workload run printed
``FIGURE macs_per_cycle 28``, and the segment's runs took 38.4 s together,
close to the 40 s that gate simulation and mutants repeat.

==========  ============  ===============
Level       All modules   Control logic
==========  ============  ===============
tile        30 of 30      19 of 20
segment     30 of 30      19 of 20
==========  ============  ===============

The survivors left are a clock-gate enable stuck at 1 in the tile's bus
stage, which changes the bus fields only while their valid bit is 0 (left
unspecified), and the ``!req_q`` term of the AXI4-Lite slave's idle signal,
for which no exposing input has been found. A sequential CI run took 34
minutes, 22 of them in the segment's mutants.

Run B3
======

Run B3 answered both survivors of run B2 on the RTL of commit 5b901d0, with
the RTL and the mutant draw unchanged.

The tile's survivor was the enable of the bus stage's clock gate with its
valid term stuck at 1:

.. code-block:: text

   survivor 91 (control): rtl/dsp_config_stage.sv:87: u_config_stage.south_cfg_valid
   stuck at 1 in 'south_cfg_valid | tile_rst', in the logic of u_config_stage.u_gate_stage.enable

With it the stage bank loads in every cycle, and the ``north_cfg_`` fields
follow ``south_cfg_`` between commands while ``north_cfg_valid`` is 0. The
specification's section Configuration bus now states that each stage
register is a gated bank that loads only with a valid command or valid read
data, so between commands the fields keep the last command and
``south_rdata`` keeps its last data. The tile bench models both held banks
and compares every ``north_cfg_`` field and ``south_rdata`` in every cycle,
through the tile's ports only. It drives random fields while valid is low,
and the mutant now fails the debug run. The bench also passes on the
synthesised and final netlists from every start (``--only gatesim``).

The segment's survivor, the ``!req_q`` term of the AXI4-Lite slave's idle
signal, has no exposing input. While a request is open, the bridge holds
``core_ready`` low at every ``cfg_clk`` edge, so the READY terms that idle
feeds are low with or without the term. ``make axi-idle-proof`` proves it.
It builds a miter of the strip and a copy whose slave has the term stuck at
0, made by sed in the build folder, with the clocks as logic, both resets
held for eight ``cfg_clk`` cycles and then free, and every other input
free. ABC's signal correspondence and property-directed reachability prove
that no output of the strip differs, from any start of the registers, in
237 s (39 s from a start of zeros). ``make axi-idle-proof-cases`` runs the
same proof with the slave's ``!bvalid_q`` term stuck at 0, which lets a
second write in before the first response is taken, and it fails as it
should:

.. code-block:: text

   FAIL: the mutant and the original strip differ at an output in step 109,
   54 clk cycles after start

The commands below were run, each with its own output folder.

.. code-block:: text

   signoff run signoff/tile.toml --only design,bench,mutants -j 2
   signoff run signoff/tile.toml --only gatesim -j 2
   signoff run signoff/segment.toml --only design,bench,mutants -j 2
   make axi-idle-proof
   make axi-idle-proof-cases

Every bench run passed at both levels, and the segment's workload run
printed ``FIGURE macs_per_cycle 28``. On two cores the mutants took 114 s
at the tile and 1,506 s at the segment. The counts of caught mutants before
and after are listed below. The segment's survivor stays in the count of
the sign-off, which replaces a mutant only on a proof of its own, and is
answered by the proof above.

==========  ===========  ============  ===============  ===============
Level       All, B2      All, B3       Control, B2      Control, B3
==========  ===========  ============  ===============  ===============
tile        30 of 30     30 of 30      19 of 20         20 of 20
segment     30 of 30     30 of 30      19 of 20         19 of 20
==========  ===========  ============  ===============  ===============
