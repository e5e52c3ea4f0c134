# ---------------------------------------------------------------------------
# flat_timing_spef_cut.sh : tile parasitics with every 500th net left out
# ---------------------------------------------------------------------------
# expect: ^FAIL: [0-9]+ unannotated drivers with loads
set -euo pipefail

spef=$CASE_DIR/dsp_tile.spef
awk '/^\*D_NET/ { drop = (++nets % 500 == 0) }
     !drop      { print }
     /^\*END/   { drop = 0 }' "$TILE_SPEF" > "$spef"
[[ $(grep -c '^\*D_NET' "$spef") -lt $(grep -c '^\*D_NET' "$TILE_SPEF") ]]
echo "FLAT_TILE_SPEF=$spef"
