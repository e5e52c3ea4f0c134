#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# compare_checksums_routed_def.sh : recorded list with one changed sum
# ---------------------------------------------------------------------------
# expect: 6_routed.def differs
set -euo pipefail
sed -E 's/^(6_routed\.def) [0-9a-f]{8}/\1 00000000/' "$CASE_IN" > "$CASE_OUT"
grep -q '^6_routed.def 00000000' "$CASE_OUT"
