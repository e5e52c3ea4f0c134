# ---------------------------------------------------------------------------
# segment_clocks_trunk_neighbour.tcl : another net's wire beside the south half
# ---------------------------------------------------------------------------
# Run S8's layout: a wire of another net on the next M7 track beside the
# trunk's south half over its whole length, and none beside the north half.
# expect: trunk halves differ by [0-9.]+% in capacitance per um
source flow/segment/tracks.tcl
source flow/segment/trunk.tcl
set tracks [spine_tracks $block]
set trunk [lindex [dict get [spine_parts $block] trunk] 0]
set runs [vertical_runs $trunk 1]
set low [tcl::mathfunc::min {*}[lmap run $runs {lindex $run 1}]]
set root_box [[[$trunk getFirstOutput] getInst] getBBox]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]
set x [expr {[dict get $tracks trunk] + [dict get $tracks pitch]}]
set layer [[ord::get_db_tech] findLayer $::env(SEGMENT_CLOCK_WIRE_LAYER)]
set net [odb::dbNet_create $block neighbour_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x $low
$encoder addPoint $x $root_y
$encoder end
