# ---------------------------------------------------------------------------
# 6_extract.tcl : parasitics of the routed segment
# ---------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
open_design $out/6_route.odb
extract_parasitics -ext_model_file $::env(SEGMENT_RCX_RULES)
write_spef $out/6_route.spef.tmp
file rename -force $out/6_route.spef.tmp $out/6_route.spef
