# ---------------------------------------------------------------------------
# spine_wires_moved.sh : the trunk's wires one M7 track east in the final DEF
# ---------------------------------------------------------------------------
# Writes $CASE_DEF, a copy of the final DEF in which every wire of the
# trunk's net that runs on its track lies one track (0.064 um) east.
# expect: is not in
set -euo pipefail

trunk=$(head -n 1 "$CASE_NETS")
units=$(sed -n 's/^UNITS DISTANCE MICRONS \([0-9]*\) ;/\1/p' "$CASE_FINAL_DEF")
step=$(( units * 64 / 1000 ))
awk -v net="$trunk" -v step="$step" '
  /^NETS /      { in_nets = 1 }
  /^END NETS/   { in_nets = 0 }
  in_nets && /^ *- / { current = $2 }
  in_nets && current == net && /M7 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)/ {
    match($0, /M7 \( [0-9]+ /)
    x = substr($0, RSTART + 5, RLENGTH - 6)
    sub("M7 \\( " x " ", "M7 ( " (x + step) " ")
    moved++
  }
  { print }
  END { if (moved == 0) exit 3 }' "$CASE_FINAL_DEF" > "$CASE_DEF"
