# ---------------------------------------------------------------------------
# axi_idle_proof.tcl : Yosys miter of the strip and a mutated copy
# ---------------------------------------------------------------------------
yosys -import
package require json

set channel [open designs/segment.json]
set design [json::json2dict [read $channel]]
close $channel
set original_files [dict get $design files]

set channel [open rtl/dsp_segment.sv]
set segment_text [read $channel]
close $channel
if {![regexp {parameter\s+int\s+SLICES\s*=\s*([0-9]+)} $segment_text -> slices]} {
  error "FAIL: no SLICES default found in rtl/dsp_segment.sv"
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
  error "FAIL: designs/segment.json lists no dsp_axi_slave.sv"
}

# ----- Both strips ----------------------------------------------------------

proc read_strip {name files slices} {
  read_verilog scripts/axi_idle_clock_gate.v
  read_slang -G SLICES=$slices --top dsp_strip {*}$files
  hierarchy -check -top dsp_strip
  yosys proc
  flatten
  yosys rename dsp_strip $name
  design -stash $name
}

read_strip original $original_files $slices
read_strip mutant $mutant_files $slices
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
puts "SLICES $slices, start $::env(PROOF_START)"
