.. ---------------------------------------------------------------------------
.. tile_signoff.rst : run T5, first whole sign-off of the tile
.. ---------------------------------------------------------------------------

=====================================
Run T5: first whole tile sign-off
=====================================

Run T5 was ``signoff run signoff/tile.toml`` on the routed tile (commit
d01a77e: 6_final.odb with 0 router violations, GDS streamed by KLayout). It
took about 22 minutes on 8 cores. Every check passed except two:

.. code-block:: text

   drc     fail  rule/V1.S.3: 43 of 'Min. corner-to-corner spacing between two V1
                 instances-both without a 5 nm M2 end-cap : 30nm' at (19.39, 26.98) ...
   record  error runs/signoff.csv has no row for tile

The V1.S.3 markers sit where the grid's M1-to-M5 via stacks put V1 cuts with
no M2 end cap next to signal vias. The grid now doubles the M1 rails on M2
and connects M1 to M2 and M2 to M5, as the kit's own grid does; the tile was
being routed again with that grid when this record was written, so the fix
is not yet signed off. The next whole run is to be made with ``--record``.

==========================  ============  ================
Figure                      Limit         T5
==========================  ============  ================
Setup slack, func, SS       0 ps          +7.5 ps
Hold slack, func, FF        0 ps          +8.9 ps
Setup slack, shift, SS      0 ps          +1,737.9 ps
Clock latency, SS           none          182.3 ps
Clock skew                  none          23.7 ps
Port register skew          5% or 30 ps   12.0 ps
Clock slew, TT              60 ps         22.5 ps
Lines and branches covered  90%           100% and 100%
Mutants caught              85% and 70%   100% and 95%
Placed cells                none          17,904
Utilization                 none          66.8%
Power, workload             none          5.03 mW
Static IR drop              1.5%          0.41%
DRC markers judged          0             43 (V1.S.3)
LVS, routing, antenna       clean         clean
==========================  ============  ================

The DRC deck ran on 36 of the die's 40 windows, as sign-off samples large
dies. Not run in T5: the segment's use of this tile (levels), flat timing
across tiles.

Run T6: grid with M2 rails
==========================

Run T6 was the same sign-off, with ``--record``, on the tile routed again
with M2 rails under the M5 straps (commit 2bbabac). The V1.S.3 markers were
gone and every check passed; the verdict was FAIL only because the two
pending rows of run T5 no longer had anything under them, and sign-off
requires such rows to be removed. They were removed and the run repeated as
run T7.

=========================  ============  ============
Figure                     T5            T6
=========================  ============  ============
Setup slack, func, SS      +7.5 ps       +2.0 ps
Hold slack, func, FF       +8.9 ps       +9.1 ps
DRC markers judged         43            0
Static IR drop             0.41%         0.21%
Placed cells               17,904        17,901
Power, workload            5.03 mW       5.08 mW
=========================  ============  ============

The setup slack fell by 5.5 ps because the rails take one M2 track in 7.5
and some nets moved up a layer.

Run T7: tile signed off
=======================

Run T7 repeated the whole sign-off on the same database with the pending
list empty (commit 2bbabac):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 751 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its figures equal run T6's: setup +2.0 ps at SS, hold +9.1 ps at FF, clock
skew 24.1 ps, port register skew 12.5 ps, clock slew 23.6 ps at TT, static
IR drop 0.21%, 100% of lines and branches covered. The setup margin is
small, so any change to the tile's flow needs a new whole run.

Run T8: hold repair with the depth attributes free
==================================================

The tile's repair after the clock tree and after global route now adds a
hold pass with ``scan_en`` and the depth attributes free, as in the shift
and bypass modes. It reaches the scan-chain hops out of the depth registers,
which neither signed-off mode times; one of them was at -0.1 ps at FF in the
bypass mode before. The constraints are read again once parasitics are known,
so repair counts from the same mean arrival as sign-off. The tile was
rebuilt from the clock tree and signed off again (commit 49f4820):

.. code-block:: text

   SIGNOFF PASS tile

==========================  ============  ============
Figure                      T7            T8
==========================  ============  ============
Setup slack, func, SS       +2.0 ps       +1.2 ps
Hold slack, func, FF        +9.1 ps       +8.3 ps
Clock skew                  24.1 ps       24.0 ps
Port register skew          12.5 ps       12.2 ps
Static IR drop              0.21%         0.21%
Placed cells                17,901        17,862
Power, workload             5.08 mW       5.07 mW
==========================  ============  ============

The record check compared T8 with the figures recorded from T7 and passed.
The bypass mode itself is still not one of the tile's sign-off modes.

Run T9: ACOUT select copies and padded west inputs
==================================================

Run T9 rebuilt the tile from synthesis with two changes: the ACOUT select
bit of each slice in four copies (specification, section RTL freeze), and a
minimum input delay of -35 ps on the ``west_`` pins in every mode, so that
the tile's own hold repair pads them for the segment's clock derate
(specification, section Tile budgets). The bypass mode joined the tile's
sign-off configuration at its 4,200 ps rating.

The flow's last report gave setup +1.0 ps at SS, with the worst path again
from an ACOUT select register (now a copy) into ``north_a``. The copies cut
the select's fanout from 30 to 9, but the repair stops once every path
meets, so the end slack is the repair's target and not the path's. The
padding added 1,058 cells (19,402 with taps, against 18,344 in run T8).

``signoff run signoff/tile.toml`` failed the bypass mode, and the run was
stopped after that verdict:

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 221 s
         fail output_setup/bypass/SS: -0.022802 ns (at least 0), west_a[10] to north_p[47]; 3 of 334 endpoints miss

The failing chain runs from ``west_a`` through the pre-adder, multiplier and
both ALUs to ``north_p``. Two hold buffers on ``west_a`` (41 and 60 ps at SS)
came from the new padding, and no repair had ever looked at the chain:
the functional repair holds the depth attributes, and the hold pass that
frees them repairs hold alone. Run T10 adds a setup repair in the bypass
mode after the hold passes, with a 30 ps margin.

Run T10: bypass repair and threshold swaps
==========================================

Run T10 rebuilt the tile from the clock tree with the bypass setup repair
(commit 94cfe4f). Routing left the worst setup path at -0.1 ps at SS, again
from an ACOUT select copy into ``north_a``. A new stage on the routed
database swaps the cells of the worst path to their SLVT twins, which keep
the footprint and the routed wires, round by round until 5 ps of margin
(commit 5c113c5). It swapped 17 cells in five rounds; the bypass mode needed
none. Its first version read the constraints before the parasitics, which
chose a different reference pin for the port budgets, and saw +3.5 ps where
the stage's own report saw -0.1 ps; the constraints are now read after the
parasitics.

``signoff run signoff/tile.toml --record`` then gave SIGNOFF PASS. The first
whole run failed only the record check, on the figures that the bypass mode
and the padding had moved (endpoints 6,081 to 8,639, exceptions 17 to 18),
so the run was repeated with ``--record``.

==========================  ============  ============
Figure                      T8            T10
==========================  ============  ============
Setup slack, func, SS       +1.2 ps       +5.2 ps
Setup slack, bypass, SS     not a mode    +57.9 ps
Hold slack, FF              +8.3 ps       +9.2 ps
Clock skew                  24.0 ps       23.0 ps
Port register skew          12.2 ps       13.7 ps
Static IR drop              0.21%         0.24%
Placed cells                17,862        18,920
Cell area                   2,136.4 µm²   2,209.6 µm²
Power, workload             5.07 mW       5.37 mW
==========================  ============  ============

The padding of the west inputs accounts for most of the 1,058 added cells.
The tile's outline grew 0.108 µm in width with the synthesised area.

Runs T11 and T12
================

The working machine was replaced and every build folder was lost, so the
tile was rebuilt twice from clean checkouts with the committed flow, whose
tile files are those of run T10: run T11 at commit 1c60d95, for the segment
of run S10, and run T12 as the first step of the release run's ``make
signoff``. Run T11 took 45 minutes to GDS and views at 8 threads (route 34
minutes), and its sign-off gave SIGNOFF PASS with run T10's figures to the
digit (setup +5.156 ps func and +57.9 ps bypass at SS, hold +9.2 ps at FF,
18,920 placed cells, 2,209.6 µm², 5.37 mW, IR 0.24%), so the record check
passed against run T10's recorded figures.
