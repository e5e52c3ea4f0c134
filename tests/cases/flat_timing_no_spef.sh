# ---------------------------------------------------------------------------
# flat_timing_no_spef.sh : segment parasitics missing
# ---------------------------------------------------------------------------
# expect: ^FAIL: SPEF .*/dsp_segment\.spef is missing
set -euo pipefail

echo "FLAT_SEGMENT_SPEF=$CASE_DIR/dsp_segment.spef"
