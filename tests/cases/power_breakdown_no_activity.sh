# ---------------------------------------------------------------------------
# power_breakdown_no_activity.sh : sign-off folder without its activity
# ---------------------------------------------------------------------------
# level: tile
# expect: activity\.tcl is missing
set -euo pipefail

rm "$CASE_DIR/activity/activity.tcl"
