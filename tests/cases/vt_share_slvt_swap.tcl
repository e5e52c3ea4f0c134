# ---------------------------------------------------------------------------
# vt_share_slvt_swap.tcl : every second logic cell of the tile in SLVT
# ---------------------------------------------------------------------------
# expect: dsp_tile: SLVT share .* is over
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem] || [$master getType] ne "CORE"} {
    continue
  }
  # Flops have no SLVT Liberty in the kit, so they keep their flavour
  if {[llength [get_lib_cells -quiet */${stem}SL]] == 0} {
    continue
  }
  if {[incr index] % 2 == 0} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
  }
}
