# ---------------------------------------------------------------------------
# power_equiv.tcl : next-state netlist of one RTL version for the proof
# ---------------------------------------------------------------------------
yosys -import

set top $::env(EQUIV_TOP)
set out $::env(EQUIV_OUT)

# ----- Read -----------------------------------------------------------------

# The kit clock gate stays a black box, which the netlist script turns into
# register enables
read_verilog -lib scripts/axi_idle_clock_gate.v
read_slang --top $top {*}$::env(EQUIV_FILES)
hierarchy -check -top $top
yosys proc
flatten
hierarchy -top $top
setattr -set keep 1 {t:$dff}
opt_clean
check -assert
write_json $out.rtl.json

# ----- Registers cut --------------------------------------------------------

exec python3 scripts/power_equiv_netlist.py $out.rtl.json $out.json --top $top --ports $out.ports >@ stdout

design -reset
read_json $out.json
check -assert
techmap
opt_clean
write_blif -noalias $out.blif
