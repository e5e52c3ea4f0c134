#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# compare_checksums_stage_missing.sh : recorded list without one stage
# ---------------------------------------------------------------------------
# expect: 6_cts.odb is missing
set -euo pipefail
grep -v '^6_cts.odb ' "$CASE_IN" > "$CASE_OUT"
