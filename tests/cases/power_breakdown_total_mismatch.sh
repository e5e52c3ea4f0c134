# ---------------------------------------------------------------------------
# power_breakdown_total_mismatch.sh : report total 2% above its instances
# ---------------------------------------------------------------------------
# level: tile
# expect: groups .* against report\.json power_mw less macro_power_mw
set -euo pipefail

report=$CASE_DIR/report.json
python3 - "$report" <<'PYTHON'
import json
import sys

path = sys.argv[1]
with open(path) as channel:
    report = json.load(channel)
report["figures"]["power_mw"] *= 1.02
with open(path + ".new", "w") as channel:
    json.dump(report, channel, indent=1)
PYTHON
mv "$report.new" "$report"
