# ---------------------------------------------------------------------------
# handoff_check_lef_pin.sh : segment abstract with one output turned input
# ---------------------------------------------------------------------------
# session: segment FF shift
# expect: dsp_segment_func_FF\.lib turns 1 pins, first east_p\[5\]
set -euo pipefail

lef=$CASE_VIEWS/segment/dsp_segment.lef
awk '/^  PIN /                   { pin = $2 }
     pin == "east_p[5]" && /DIRECTION OUTPUT/ { sub(/OUTPUT/, "INPUT") }
                                { print }' "$lef" > "$lef.tmp"
[[ $(diff "$lef" "$lef.tmp" | grep -c '^>') -eq 1 ]]
mv "$lef.tmp" "$lef"
