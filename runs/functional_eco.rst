.. ---------------------------------------------------------------------------
.. functional_eco.rst : functional ECO of the released segment
.. ---------------------------------------------------------------------------

=====================================================================
Functional ECO of the released segment (runs E1 to E9)
=====================================================================

1. Cause and fix
================

A reading of the requirements, the specification and the RTL after release
1.3 found two faults in the strip, each shown by a simulation of the
released RTL. A transfer could complete its address handshake while the
``clk`` side entered reset and was then answered with SLVERR (design review
F-1, with G-1), and the A boundary bank followed CEA1 whatever slice 0's
AREG, so a chain stalled by CEA2 across the boundary skipped a sample (F-2).
Both are fixed in the strip alone, by eco/rtl.patch: two more reset stages
behind the pin sample, READY only with the pin and every stage high, and
an A bank enable chosen by a staged copy of slice 0's AREG[1] (Segment
Specification, section 16).

The fix is an ECO on the routed final databases of ``segment`` and
``segment_s24`` of release 1.3, whose RTL, scripts and stage checksums stay
as released. The patched RTL is synthesised with the segment's own script
(the tiles' and every unchanged module's gates come out equal to release
1.3's), and flow/eco/1_patch.tcl compares the two netlists register by
register. Nine register and clock-gate inputs differ at both slice counts:

::

  changed roots 9, new registers 5
    root u_strip.areg_data_q_reg/D
    root u_strip.areg_high_q_reg/D
    root u_strip.areg_write_q_reg/D
    root u_strip.north_rst_n_reg/D
    root u_strip.rst_delay_q_reg/D
    root u_strip.rst_q_reg/D
    root u_strip.u_axi_slave.s_axi_arready_reg/D
    root u_strip.u_axi_slave.s_axi_awready_reg/D
    root u_strip.u_boundary_a.u_gate_bank.u_cell/ENA

Their cones are copied into the database, the released gates left without
loads are swept, new cells go into filler sites beside their logic, the
copied READY cones get delay cells until their hold slack is 10 ps again,
and the changed nets are routed below M7 with every other net held as
special wiring (flow/eco/2_route.tcl, 3_release.tcl). The router's own
rule check then looks for markers between a changed net and a held one
(3_check.tcl), and each round after the first routes the changed nets again
with the layer kept out at every marker found so far.

2. Runs
=======

The runs are listed below. E1 to E5 were made in the development build
folder from the commits named in the run table; E6 to E9 are the final
ones.

====  ===============  ==============================================  ====================================
Run   Level            What                                            Result
====  ===============  ==============================================  ====================================
E1    segment_eco      one route of the changed nets with the rest     router clean, sign-off routing FAIL:
                       held                                            16 markers (Corner_Spacing on M2
                                                                       and M3, Lef58EolKeepOut on M4)
                                                                       between changed and held nets
E2    segment_eco      rounds with keep-outs one pitch wider than      16, then 0 markers; routing, frozen,
                       each marker                                     bench and coverage PASS
E3    segment_s24_eco  as E2                                           27 markers, then 12 router
                                                                       violations that the router could
                                                                       not repair among the keep-outs
E4    segment_s24_eco  keep-outs of the marker's own box, no copied    20, 11, 2 and 6 markers; a short on
                       cone on a net to tile 0                         M2 between the cfg_clk root net and
                                                                       a copied READY gate placed beside
                                                                       its clock buffer, in every round
E5    segment_eco      as E4                                           16, 3, then 0 markers
E6    segment_eco      new cells kept four sites from clock cells,     23, 6, 1, then 0 markers; SIGNOFF
                       placement off markers found twice, tile         PASS, 30 checks, ``--record``
                       obstructions among the markers
E7    segment_s24_eco  as E6                                           20, 12, 7, then 0 markers; SIGNOFF
                                                                       PASS, 30 checks, ``--record``
E8    segment_eco      second build from empty, fresh clone            equal to E6 at all 12 ECO stages
E9    segment_s24_eco  second build from empty, fresh clone            equal to E7 at all 12 ECO stages
====  ===============  ==============================================  ====================================

In E1 the router reported no violation, because it keeps held wires at the
LEF's spacing but does not judge the corner-spacing and end-of-line rules
of M2 to M4 against special wiring. Sign-off's check read them all. Runs E1
to E4 also showed that copying a cone onto one of the nets to tile 0's pins
rerouted that net across the strip. The cones now get copies of the
bridge's output drivers instead (14 gates), and the changed nets stay
inside the strip.

A marker that came back at the same place in two rounds lay at a new cell's
pin under a held wire (E4: a copied READY gate beside a ``cfg_clk`` clock
buffer, and a new flop's scan enable under a scan link's M2 wire), which a
keep-out cannot free. The placement now keeps new cells four sites from
clock buffers and gates in their row and the rows beside it, and each
round places the cells again off the boxes of such markers. E7's first
sign-off read one more marker, between ``west_cea2[0]``'s rerouted net and
tile 0's obstruction at the tile's west edge, which the check had left out
since it names no second net. The check now takes tile obstructions too.
That rule left ``segment_eco`` unchanged: a rebuild with it wrote E6's
final database and DEF again (sha256 127dd7b9... and a52b6f66...).

3. Results
==========

The sign-off figures of the ECO levels are listed below beside those of the
released levels (release 1.3's run, S33 and S34). Slack is the worst of
every mode of the segment on the tiles' views.

==========================================  ==================  ==================  ==================  ==================
Figure                                      segment (S33)       segment_eco (E6)    segment_s24 (S34)   segment_s24_eco
                                                                                                        (E7)
==========================================  ==================  ==================  ==================  ==================
Setup, ``func``, SS / FF                    +79.6 / +241.9 ps   +79.6 / +242.7 ps   +73.4 / +239.5 ps   +32.4 / +239.7 ps
Hold, SS / FF                               +20.0 / +9.7 ps     +20.7 / +9.7 ps     +16.1 / +5.2 ps     +14.7 / +4.6 ps
Setup, ``shift``, SS / FF                   +3,204.2 /          +3,207.0 /          +3,204.4 /          +3,203.7 /
                                            +3,332.9 ps         +3,333.7 ps         +3,330.5 ps         +3,330.7 ps
Flat ``func``, SS setup / hold, FF hold     +13.0 / +20.0 /     +13.0 / +20.7 /     +9.5 / +16.1 /      +9.5 / +14.7 /
                                            +6.2 ps             +6.2 ps             +5.2 ps             +4.6 ps
Tile clock pins, SS / FF                    6.0 / 5.8 ps        6.0 / 5.8 ps        5.7 / 5.9 ps        5.7 / 5.9 ps
Strip from the tiles' registers, SS / FF    -0.5 / +0.4 ps      +0.9 / +1.1 ps      -0.3 / -0.6 ps      +0.1 / -0.3 ps
Strip ``clk`` register skew, SS / FF        21.9 / 16.8 ps      23.8 / 17.8 ps      11.3 / 9.7 ps       12.2 / 12.1 ps
Latest tile clock pin at FF                 246.6 ps            246.6 ps            243.3 ps            243.4 ps
Die                                         53,298 µm²          53,298 µm²          45,512 µm²          45,512 µm²
Utilization, all levels                     57.6%               57.6%               58.0%               58.0%
Own placed cells                            8,208               8,254               7,450               7,496
Own cell area                               712.9 µm²           717.5 µm²           655.8 µm²           660.3 µm²
Power (TT, workload window)                 80.11 mW            80.12 mW            67.74 mW            67.75 mW
Static IR drop                              0.54%               0.54%               0.76%               0.82%
Mutants, all / control                      100 / 95%           100 / 95%           100 / 95%           100 / 95%
Coverage, lines / branches                  99.7 / 99.5%        99.7 / 99.5%        99.7 / 99.5%        99.7 / 99.5%
==========================================  ==================  ==================  ==================  ==================

The ECO's frozen figures against its targets (Segment Specification,
section 16.4) are listed below. Fill cells are not counted: 200 or so
fillers made room for the new cells, and 4_final.tcl filled what was left.

===============  ===========  ===========  ===============  ===============
Figure           segment_eco  E6           segment_s24_eco  E7
                 target                    target
===============  ===========  ===========  ===============  ===============
cells_added      62           62           63               63
cells_removed    16           16           17               17
cells_resized    0            0            0                0
cells_moved      0            0            0                0
nets_rerouted    114          114          116              116
===============  ===========  ===========  ===============  ===============

Sign-off's own lines for E6:

::

  PASS  frozen       13 of 13 items passed, 61 s
          note: placement: frozen.except allows 16 changes
          note: clock_tree: frozen.except allows 5 changes
  PASS  routing      5 of 5 items passed, 148 s
  PASS  equiv        6 of 6 items passed, 66 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS segment_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

4. Repeatability
================

A fresh clone built all four released levels from an empty build folder
(``make tile-scan``, then ``make tile segment segment-views`` and the same
with ``VARIANT=s24``, at 8 and 4 threads), and every stage matched
runs/checksums/ of release 1.3 (tile 21, segment 28, tile_s24 21,
segment_s24 28). Its ECO builds (``make ECO=1 eco segment-views``, runs E8
and E9) matched the development build at every ECO stage (12 of 12 at each
level), and their lists are committed as runs/checksums/segment_eco.txt and
segment_s24_eco.txt.

5. Project checks
=================

Every project check that the ECO levels' ``make signoff`` runs passed at
both levels, each bad input failing as it should: the floorplan after the
ECO (57.6% and 58.0%), the segment clock check at SS and FF with its
cases, the spine check (17 M7 wires before and after at 28 slices), the
ECO bench cases (scripts/eco_bench_cases.sh: the F-1 and F-2 tests fail on
the released RTL and on their bad inputs and pass on the patched RTL), scan
shift (9 chains, 15,523 flops at 28 slices, five more than released), the
four-state reset check, the AXI idle-term proof on the patched slave, flat
timing in every mode at SS and FF, the SLVT share, the hand-off read-back
and the power breakdown.

6. What failed and what was not run
===================================

E1 to E5 failed as described in section 2, and their databases were
replaced. The ECO bench's response rule covers pulses of two cycles or
more, the specification's minimum. A mutant that drops one of the three
reset stages from the slave's READY term would then survive, since with
such pulses each stage is covered by the others; none was drawn. The
patched bench checks that a write of slice 0's AREG answered with SLVERR
leaves the A bank's enable alone through SLVERR answers by address, since
on the patched RTL every accepted write of that word is issued before the
bridge's reset and gets OKAY. Gate-level simulation of the ECO netlists ran
within sign-off (gatesim PASS). No release run was made.

7. CI
=====

CI runs both ECO levels' lock, design, bench, mutant and coverage checks,
their early checks on the patched synthesis and the patched model's tests
beside the released levels' checks. A rehearsal (``HOME= bash .ci/run`` in
a fresh clone of commit 82786ff) passed in 1,116 s, on a machine that was
also running the ECO levels' project checks.
