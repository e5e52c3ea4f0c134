# ---------------------------------------------------------------------------
# vt_share.tcl : cells by threshold flavour at every level
# ---------------------------------------------------------------------------
# CHECK_DB names a final database. Where it holds tiles, CHECK_TILE_DB names
# the tile's own, whose cells count once for every tile instance.
# SLVT_MAX_PCT is the bound on each level and on the whole.

set faults {}
set flavours {L R SL}

proc fault {text} {
  lappend ::faults $text
}

# Instances of each flavour in one block. Fill, tap and decap cells hold no
# logic and are left out, and macros are counted by master.
proc count_cells {block} {
  set counts {L 0 R 0 SL 0}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
      continue
    }
    if {[string match BLOCK* $type]} {
      dict incr macros [$master getName]
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    } else {
      fault "[$inst getName]: [$master getName] has no threshold flavour"
    }
  }
  return [list $counts $macros]
}

proc open_block {file} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message] || [$db getChip] eq "NULL"} {
    puts "FAIL: cannot read $file: $message"
    exit 1
  }
  return [[$db getChip] getBlock]
}

# ===== Levels ===============================================================

set block [open_block $::env(CHECK_DB)]
lassign [count_cells $block] counts macros
set levels [list [list [$block getName] 1 $counts]]

set tile_db [expr {[info exists ::env(CHECK_TILE_DB)] ? $::env(CHECK_TILE_DB) : ""}]
if {$tile_db ne ""} {
  set tile_block [open_block $tile_db]
  lassign [count_cells $tile_block] tile_counts tile_macros
  set tile [$tile_block getName]
  set tiles [expr {[dict exists $macros $tile] ? [dict get $macros $tile] : 0}]
  if {$tiles == 0} {
    fault "[$block getName] holds no instance of $tile"
  }
  if {[dict size $tile_macros] > 0} {
    fault "$tile holds macros: [dict keys $tile_macros]"
  }
  dict unset macros $tile
  set levels [linsert $levels 0 [list $tile $tiles $tile_counts]]
}
dict for {name count} $macros {
  fault "$count instances of $name, whose cells are not counted"
}

# ===== Report ===============================================================

proc line {label counts} {
  set total [::tcl::mathop::+ {*}[dict values $counts]]
  set share [expr {$total > 0 ? 100.0 * [dict get $counts SL] / $total : 0.0}]
  puts [format "%-28s %9d %9d %9d %9d %8.1f%%" $label $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
  if {$total == 0} {
    fault "$label: no cells found"
  } elseif {$share > $::env(SLVT_MAX_PCT)} {
    fault [format "%s: SLVT share %.1f%% is over %s%%" $label $share $::env(SLVT_MAX_PCT)]
  }
}

puts [format "%-28s %9s %9s %9s %9s %9s" level cells LVT RVT SLVT share]
set whole {L 0 R 0 SL 0}
foreach level $levels {
  lassign $level name instances counts
  line $name $counts
  foreach flavour $flavours {
    dict incr whole $flavour [expr {$instances * [dict get $counts $flavour]}]
  }
}
if {[llength $levels] > 1} {
  set tiles [lindex $levels 0 1]
  line "all levels ($tiles tiles)" $whole
}

foreach text [lrange $faults 0 19] {
  puts "FAIL: $text"
}
if {[llength $faults] > 0} {
  puts "vt_share: [llength $faults] faults"
  exit 1
}
puts "vt_share: clean"
