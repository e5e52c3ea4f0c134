# ---------------------------------------------------------------------------
# flat_timing_port_nets.sh : clock port joined to its buffer's output
# ---------------------------------------------------------------------------
# expect: ^FAIL: input port clk drives the same net as port_buffer_clk/Y
set -euo pipefail

netlist=$CASE_DIR/dsp_segment.v
awk '/ port_buffer_clk \(/ { buffer = 1 }
     buffer && /\.Y\(/    { sub(/\.Y\([^)]*\)/, ".Y(clk)"); buffer = 0 }
                          { print }' "$SEGMENT_NETLIST" > "$netlist"
! cmp -s "$netlist" "$SEGMENT_NETLIST"
echo "FLAT_SEGMENT_NETLIST=$netlist"
