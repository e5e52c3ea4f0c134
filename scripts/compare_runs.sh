#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# compare_runs.sh : the segment's stage databases of two runs, byte for byte
# ---------------------------------------------------------------------------
# Usage: compare_runs.sh DIR_A DIR_B
# Two runs of one commit at one thread count must write the same database
# at every stage from placement to the routed and trimmed segment. Prints a
# line a stage and exits 1 at any difference, or where a database is missing
# from either run. A SPEF's *DATE line, the time it was written, is left
# out of its comparison.
set -euo pipefail
a=$1
b=$2
stages="1_synth.v 2_scan.odb 3_floorplan.odb 4_pdn.odb 5_place.odb 6_clock.odb 6_cts.odb 6_grt.odb
        6_trunk_trunk.odb 6_trunk_feed.odb 6_trunk_level3.odb 6_trunk_level2.odb 6_trunk.odb 6_trunk.def
        6_route_held.odb 6_route.odb 6_route.spef 6_spine.odb 6_trim.odb 6_eco.odb 6_final.odb 6_final.def
        6_final.spef"
status=0
printf '%-20s %-16s %-16s %s\n' stage "$(basename "$a")" "$(basename "$b")" result
for stage in $stages; do
  if [[ ! -f $a/$stage || ! -f $b/$stage ]]; then
    printf '%-20s %s\n' "$stage" "missing"
    echo "FAIL: $stage is missing from $([[ -f $a/$stage ]] && echo "$b" || echo "$a")"
    status=1
    continue
  fi
  if [[ $stage == *.spef ]]; then
    sum_a=$(grep -v '^\*DATE ' "$a/$stage" | sha256sum | cut -c1-16)
    sum_b=$(grep -v '^\*DATE ' "$b/$stage" | sha256sum | cut -c1-16)
  else
    sum_a=$(sha256sum "$a/$stage" | cut -c1-16)
    sum_b=$(sha256sum "$b/$stage" | cut -c1-16)
  fi
  if [[ $sum_a == "$sum_b" ]]; then
    printf '%-20s %-16s %-16s %s\n' "$stage" "$sum_a" "$sum_b" same
  else
    printf '%-20s %-16s %-16s %s\n' "$stage" "$sum_a" "$sum_b" DIFFERENT
    echo "FAIL: $stage differs between the two runs"
    status=1
  fi
done
exit $status
