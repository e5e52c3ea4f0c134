# ---------------------------------------------------------------------------
# layout_boxes.tcl : instance boxes of a database for the layout picture
# ---------------------------------------------------------------------------
# CHECK_DB=X.odb BOXES=X.tsv openroad -no_init -exit scripts/layout_boxes.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set channel [open $::env(BOXES) w]

# ----- Die, then every instance but fillers and taps -------------------------

set die [$block getDieArea]
puts $channel [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $units] "\t"]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  puts $channel [join [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
}
close $channel
