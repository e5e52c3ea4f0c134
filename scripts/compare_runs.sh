#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# compare_runs.sh : stage databases of two runs, byte for byte
# ---------------------------------------------------------------------------
# Usage: compare_runs.sh [tile|segment|segment_eco] A B
# A and B are each a build folder of the level or a checksum list written
# by stage_checksums.sh. Two runs of one commit at one thread count must
# write the same database at every stage. Prints a line a stage and exits 1
# at any difference, or where a stage is missing from either side.
set -euo pipefail
level=segment
if [[ $# -eq 3 ]]; then
  level=$1
  shift
fi
a=$1
b=$2
here=$(dirname "$0")

sums() {
  if [[ -d $1 ]]; then
    # a missing stage prints "missing" and exits 1, which the loop reports
    "$here/stage_checksums.sh" "$level" "$1" || [[ $? -eq 1 ]]
  elif [[ -f $1 ]]; then
    grep -v '^#' "$1"
  else
    echo "FAIL: $1 is neither a build folder nor a checksum list" >&2
    return 1
  fi
}

list_a=$(sums "$a")
list_b=$(sums "$b")
stages=$("$here/stage_checksums.sh" "$level" --stages)

status=0
printf '%-24s %-16s %-16s %s\n' stage "$(basename "$a")" "$(basename "$b")" result
for stage in $stages; do
  sum_a=$(awk -v s="$stage" '$1 == s { print $2 }' <<< "$list_a")
  sum_b=$(awk -v s="$stage" '$1 == s { print $2 }' <<< "$list_b")
  if [[ -z $sum_a || -z $sum_b || $sum_a == missing || $sum_b == missing ]]; then
    printf '%-24s %s\n' "$stage" missing
    echo "FAIL: $stage is missing from $([[ -z $sum_a || $sum_a == missing ]] && echo "$a" || echo "$b")"
    status=1
  elif [[ $sum_a == "$sum_b" ]]; then
    printf '%-24s %-16s %-16s %s\n' "$stage" "${sum_a:0:16}" "${sum_b:0:16}" same
  else
    printf '%-24s %-16s %-16s %s\n' "$stage" "${sum_a:0:16}" "${sum_b:0:16}" DIFFERENT
    echo "FAIL: $stage differs between the two runs"
    status=1
  fi
done
exit $status
