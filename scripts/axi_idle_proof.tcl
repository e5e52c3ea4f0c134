# ---------------------------------------------------------------------------
# axi_idle_proof.tcl : Yosys miter of the strip and a mutated copy
# ---------------------------------------------------------------------------
yosys -import
package require json

set design_path $::env(PROOF_DESIGN)
set channel [open $design_path]
set design [json::json2dict [read $channel]]
close $channel
set original_files [dict get $design files]

# ----- Defines and slice count ----------------------------------------------

set slang_options {}
if {[dict exists $design inc]} {
  foreach folder [dict get $design inc] {
    lappend slang_options -I $folder
  }
}
set defined_slices ""
set defines {}
if {[dict exists $design defines]} {
  set defines [dict get $design defines]
}
foreach define $defines {
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)(=(.*))?$} $define -> name assignment value]} {
    error "FAIL: cannot parse the define '$define' of $design_path"
  }
  lappend slang_options -D $define
  if {$name eq "DSP_SLICES"} {
    if {![regexp {^[0-9]+$} $value]} {
      error "FAIL: cannot parse the slice count $define in $design_path"
    }
    set defined_slices $value
  }
}

# Count the tiles of the segment as slang elaborates it, two slices each,
# so that the RTL's default is taken without parsing its text and a define
# that the RTL ignores is caught
read_verilog scripts/axi_idle_clock_gate.v
read_slang {*}$slang_options --keep-hierarchy --top dsp_segment {*}$original_files
tee -q -o $::env(PROOF_WORK)/tiles.txt select -list dsp_segment/t:dsp_tile*
set channel [open $::env(PROOF_WORK)/tiles.txt]
set tiles [llength [regexp -all -inline {\S+} [read $channel]]]
close $channel
set slices [expr {2 * $tiles}]
design -reset

if {$defined_slices eq ""} {
  puts "SLICES $slices from the default in the RTL, since $design_path defines no DSP_SLICES"
} else {
  puts "SLICES $defined_slices from $design_path"
  if {$slices != $defined_slices} {
    error "FAIL: dsp_segment elaborates $slices slices with DSP_SLICES=$defined_slices, so the RTL does not take the define"
  }
}

set mutant_files {}
foreach path $original_files {
  if {[file tail $path] eq "dsp_axi_slave.sv"} {
    lappend mutant_files $::env(PROOF_MUTANT)
  } else {
    lappend mutant_files $path
  }
}
if {$mutant_files eq $original_files} {
  error "FAIL: $design_path lists no dsp_axi_slave.sv"
}

# ----- Both strips ----------------------------------------------------------

# Each strip is the one that the segment instantiates, elaborated with the
# description's defines and cut out of the segment
proc read_strip {name files slang_options} {
  read_verilog scripts/axi_idle_clock_gate.v
  read_slang {*}$slang_options --keep-hierarchy --top dsp_segment {*}$files
  hierarchy -check -top {dsp_strip$dsp_segment.u_strip}
  yosys proc
  flatten
  yosys rename {dsp_strip$dsp_segment.u_strip} $name
  design -stash $name
}

read_strip original $original_files $slang_options
read_strip mutant $mutant_files $slang_options
design -copy-from original -as original original
design -copy-from mutant -as mutant mutant

# ----- Miter with clocks and reset ------------------------------------------

miter -equiv -flatten original mutant miter
read_verilog -formal -sv scripts/axi_idle_proof.sv
hierarchy -check -top axi_idle_proof
yosys proc
flatten
setundef -undriven -anyseq

# Registers start from any state unless a start of zeros is asked for,
# which proves in under a minute rather than about five
if {$::env(PROOF_START) eq "zero"} {
  setundef -zero -init
}

# ----- AIGER with the clocks as logic ---------------------------------------

prep -top axi_idle_proof
clk2fflogic
formalff -setundef -clk2ff -ff2anyinit
opt -full
techmap
opt -fast
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit $::env(PROOF_AIGER)
