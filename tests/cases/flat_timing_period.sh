# ---------------------------------------------------------------------------
# flat_timing_period.sh : core clock cut below the segment's reach
# ---------------------------------------------------------------------------
# expect: ^FAIL: setup slack -[0-9.]+ ps at SS in func
set -euo pipefail

sdc=$CASE_DIR/segment_func.sdc
sed 's/^set core_period .*/set core_period 1000/' "$SEGMENT_SDC" > "$sdc"
grep -q '^set core_period 1000$' "$sdc"
echo "FLAT_SEGMENT_SDC=$sdc"
