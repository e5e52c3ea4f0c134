# ---------------------------------------------------------------------------
# flat_timing_chain_rule.sh : top slice's PREG register renamed, bypass mode
# ---------------------------------------------------------------------------
# expect: ^FAIL: chain rule: no pin .*u_attributes1\.config_q_reg\[7\]/QN
set -euo pipefail

# Netlist instance and SPEF name map renamed together, so that only the
# chain rule loses its pin
netlist=$CASE_DIR/dsp_tile.v
sed 's/\\u_attributes1\.config_q_reg\[7\] /\\u_attributes1.config_reg[7] /' "$TILE_NETLIST" > "$netlist"
grep -q 'u_attributes1\.config_reg\[7\] ' "$netlist"

spef=$CASE_DIR/dsp_tile.spef
sed 's/^\(\*[0-9]* u_attributes1\\\.\)config_q_reg\(\\\[7\\\]\)$/\1config_reg\2/' "$TILE_SPEF" > "$spef"
grep -q 'u_attributes1\\\.config_reg\\\[7\\\]$' "$spef"

echo "FLAT_MODE=bypass FLAT_TILE_SDC=$TILE_BYPASS_SDC FLAT_TILE_NETLIST=$netlist FLAT_TILE_SPEF=$spef"
