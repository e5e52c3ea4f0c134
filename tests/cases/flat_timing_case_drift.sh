# ---------------------------------------------------------------------------
# flat_timing_case_drift.sh : tile case analysis on a renamed register
# ---------------------------------------------------------------------------
# expect: ^FAIL: case analysis 0 on \*config_reg\[7\]/QN finds
set -euo pipefail

sdc=$CASE_DIR/tile_func.sdc
sed 's/config_q_reg\[7\]/config_reg[7]/' "$TILE_SDC" > "$sdc"
grep -q 'config_reg\[7\]/QN' "$sdc"
echo "FLAT_TILE_SDC=$sdc"
