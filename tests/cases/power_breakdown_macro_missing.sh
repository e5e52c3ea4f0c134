# ---------------------------------------------------------------------------
# power_breakdown_macro_missing.sh : segment report without the tiles' power
# ---------------------------------------------------------------------------
# level: segment
# expect: report\.json gives no macro power for the tiles
set -euo pipefail

report=$CASE_DIR/report.json
sed 's/"macro_power_mw": [0-9][0-9.e+-]*/"macro_power_mw": 0.0/' "$report" > "$report.new"
[[ $(diff "$report" "$report.new" | grep -c '^>') -eq 1 ]]
mv "$report.new" "$report"
