# ---------------------------------------------------------------------------
# netlist.tcl : gate netlist reader and cone signatures for the ECO
# ---------------------------------------------------------------------------
# Reads Yosys's flat write_verilog output of the segment (one module, tiles
# as instances, no assign statements) into arrays under a prefix:
#   ${prefix}_cell(name)      master of each instance
#   ${prefix}_pins(name)      {pin net ...} of each instance, one bit a pin
#   ${prefix}_driver(net)     {cell pin} or {port name}
#   ${prefix}_inputs          input port bits
#   ${prefix}_outputs         output port bits

# ===== Reading ==============================================================

# A Verilog identifier as written, without its escape
proc netlist_identifier {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    return [string range $text 1 end]
  }
  return $text
}

# The bits of one connection expression, most significant first
proc netlist_bits {text widths} {
  set text [string trim $text]
  if {[string index $text 0] eq "\{"} {
    set bits {}
    foreach part [split [string range $text 1 end-1] ","] {
      lappend bits {*}[netlist_bits $part $widths]
    }
    return $bits
  }
  if {[regexp {^[0-9]+'b([01xz]+)$} $text -> value]} {
    return [lmap bit [split $value ""] {expr {"const_$bit"}}]
  }
  if {[regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+):(\d+)\]$} $text -> name high low]} {
    set name [netlist_identifier $name]
    set step [expr {$high >= $low ? -1 : 1}]
    set bits {}
    for {set i $high} {1} {incr i $step} {
      lappend bits "$name\[$i\]"
      if {$i == $low} {
        break
      }
    }
    return $bits
  }
  if {[regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+)\]$} $text -> name bit]} {
    return [list "[netlist_identifier $name]\[$bit\]"]
  }
  set name [netlist_identifier $text]
  if {[dict exists $widths $name]} {
    lassign [dict get $widths $name] high low
    set step [expr {$high >= $low ? -1 : 1}]
    set bits {}
    for {set i $high} {1} {incr i $step} {
      lappend bits "$name\[$i\]"
      if {$i == $low} {
        break
      }
    }
    return $bits
  }
  return [list $name]
}

proc read_netlist {prefix file} {
  upvar #0 ${prefix}_cell cell ${prefix}_pins pins ${prefix}_driver driver
  upvar #0 ${prefix}_inputs inputs ${prefix}_outputs outputs
  array unset cell
  array unset pins
  array unset driver
  set inputs {}
  set outputs {}
  set db [ord::get_db]

  set channel [open $file]
  set text [read $channel]
  close $channel

  # Port and wire widths
  set widths {}
  foreach {- kind high low name} [regexp -all -inline -line \
      {^\s*(input|output|wire)\s+\[(\d+):(\d+)\]\s+(\S+)\s*;} $text] {
    dict set widths [netlist_identifier $name] [list $high $low]
  }
  foreach {- kind range name} [regexp -all -inline -line \
      {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $text] {
    set name [netlist_identifier $name]
    set bits [netlist_bits $name $widths]
    if {$kind eq "input"} {
      lappend inputs {*}$bits
      foreach bit $bits {
        set driver($bit) [list port $bit]
      }
    } else {
      lappend outputs {*}$bits
    }
  }

  # Instances, one line for the master and name and one for each
  # .pin(expression) connection
  set name ""
  foreach line [split $text "\n"] {
    if {$name eq ""} {
      if {[regexp {^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> master name]} {
        set name [netlist_identifier $name]
        set master_db [$db findMaster $master]
        if {$master_db eq "NULL"} {
          error "netlist $file: $name is a $master, which no LEF holds"
        }
        set cell($name) $master
        set pins($name) {}
      }
      continue
    }
    if {[regexp {^\s*\);\s*$} $line]} {
      set name ""
      continue
    }
    if {![regexp {^\s*\.([A-Za-z0-9_]+)\((.*)\),?\s*$} $line -> pin expression]} {
      error "netlist $file: cannot read \"$line\" in $name"
    }
    set bits [netlist_bits $expression $widths]
    set width [llength $bits]
    for {set i 0} {$i < $width} {incr i} {
      set bit_pin [expr {$width == 1 && [$master_db findMTerm $pin] ne "NULL" ? $pin : "$pin\[[expr {$width - 1 - $i}]\]"}]
      set net [lindex $bits $i]
      lappend pins($name) $bit_pin $net
      set mterm [$master_db findMTerm $bit_pin]
      if {$mterm eq "NULL"} {
        error "netlist $file: $master has no pin $bit_pin ($name)"
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        set driver($net) [list $name $bit_pin]
      }
    }
  }
}

# ===== Cells ================================================================

# Registers, clock gates and tiles hold state: their outputs are cone leaves
# and their inputs cone roots
proc netlist_holds_state {master} {
  return [expr {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master] || ![string match *_ASAP7_* $master]}]
}

# The logic function of a kit cell: its name without drive strength and
# threshold flavour, since the flow resizes cells
proc netlist_function {master} {
  if {[regexp {^([A-Za-z0-9]+?)x[0-9p]+[a-z]*_ASAP7_75t_[A-Z]+$} $master -> function]} {
    return $function
  }
  return $master
}

# ===== Signatures ===========================================================

# Every cone gets a number, equal for equal structure in either netlist: a
# port, a state output or a constant at its leaves, and the function and
# input order of each gate above them
set ::signature_keys {}

proc signature_number {key} {
  if {![dict exists $::signature_keys $key]} {
    dict set ::signature_keys $key [dict size $::signature_keys]
  }
  return [dict get $::signature_keys $key]
}

proc signature {prefix net} {
  upvar #0 ${prefix}_cell cell ${prefix}_pins pins ${prefix}_driver driver ${prefix}_signature memo
  if {[info exists memo($net)]} {
    return $memo($net)
  }
  if {[string match const_* $net]} {
    set memo($net) [signature_number $net]
    return $memo($net)
  }
  if {![info exists driver($net)]} {
    error "$prefix netlist: net $net has no driver"
  }
  lassign $driver($net) name pin
  if {$name eq "port"} {
    set key "port:$pin"
  } elseif {[netlist_holds_state $cell($name)]} {
    set key "state:$name/$pin"
  } else {
    set inputs {}
    foreach {input input_net} $pins($name) {
      set mterm [[[ord::get_db] findMaster $cell($name)] findMTerm $input]
      if {[$mterm getIoType] eq "INPUT"} {
        lappend inputs $input [signature $prefix $input_net]
      }
    }
    set key "[netlist_function $cell($name)]/$pin\([join $inputs ,]\)"
  }
  set memo($net) [signature_number $key]
  return $memo($net)
}

# Cone roots: the inputs of every register, clock gate and tile but their
# clocks, and the output ports, as {root net}
proc netlist_roots {prefix} {
  upvar #0 ${prefix}_cell cell ${prefix}_pins pins ${prefix}_outputs outputs
  set roots {}
  foreach name [lsort [array names cell]] {
    if {![netlist_holds_state $cell($name)]} {
      continue
    }
    set master [[ord::get_db] findMaster $cell($name)]
    foreach {pin net} $pins($name) {
      set mterm [$master findMTerm $pin]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] eq "CLOCK" || $pin eq "CLK"} {
        continue
      }
      lappend roots "$name/$pin" $net
    }
  }
  foreach port $outputs {
    lappend roots "port:$port" $port
  }
  return $roots
}
