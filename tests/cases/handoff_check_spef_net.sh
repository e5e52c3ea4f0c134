# ---------------------------------------------------------------------------
# handoff_check_spef_net.sh : tile parasitics with one net left out
# ---------------------------------------------------------------------------
# session: tile FF shift
# expect: dsp_tile\.spef: 1 unannotated drivers with loads
set -euo pipefail

spef=$CASE_VIEWS/tile/dsp_tile.spef
awk '/^\*D_NET/ { drop = (++nets == 1000) }
     !drop      { print }
     /^\*END/   { drop = 0 }' "$spef" > "$spef.tmp"
[[ $(grep -c '^\*D_NET' "$spef.tmp") -eq $(( $(grep -c '^\*D_NET' "$spef") - 1 )) ]]
mv "$spef.tmp" "$spef"
