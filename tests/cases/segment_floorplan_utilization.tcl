# ---------------------------------------------------------------------------
# segment_floorplan_utilization.tcl : the core cut to 59.9% utilization
# ---------------------------------------------------------------------------
# The core's top edge comes down until the cell area of every level fills
# 59.9% of it, the utilization of release 1.0, against 58% +- 0.5.
# expect: utilization 59\.9% over all levels
set tile_area [get_property [lindex [get_lib_cells */$::env(SEGMENT_TILE_TOP)] 0] area]
set dbu [$block getDefUnits]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(SEGMENT_TILE_TOP)} {
    set cell_area [expr {$cell_area + $tile_area}]
  } elseif {([$master getType] eq "CORE" || [string match CORE_* [$master getType]]) &&
            ![string match FILLER* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core [$block getCoreArea]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {$cell_area / 0.599 / $width}]
set top [expr {[$core yMin] + round($height * $dbu)}]
set box [odb::Rect]
$box init [$core xMin] [$core yMin] [$core xMax] $top
$block setCoreArea $box
