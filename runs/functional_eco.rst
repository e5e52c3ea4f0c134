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
E6    segment_eco      new cells kept four sites from clock cells      see section 3
E7    segment_s24_eco  as E6                                           see section 3
E8    segment_eco      second build from empty, fresh clone            see section 4
E9    segment_s24_eco  second build from empty, fresh clone            see section 4
====  ===============  ==============================================  ====================================

In E1 the router reported no violation, because it keeps held wires at the
LEF's spacing but does not judge the corner-spacing and end-of-line rules
of M2 to M4 against special wiring. Sign-off's check read them all. Runs E1
to E4 also showed that copying a cone onto one of the nets to tile 0's pins
rerouted that net across the strip. The cones now get copies of the
bridge's output drivers instead (14 gates), and the changed nets stay
inside the strip.
