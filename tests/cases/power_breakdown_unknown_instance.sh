# ---------------------------------------------------------------------------
# power_breakdown_unknown_instance.sh : an instance that the netlist lacks
# ---------------------------------------------------------------------------
# level: tile
# expect: 1 instances of instances\.tsv are not in layout/final\.v
set -euo pipefail

table=$CASE_DIR/power/instances.tsv
awk -F '\t' -v OFS='\t' '$1 == "u_slice0.p_q_reg[7]" { $1 = "u_slice0.p_q_reg[70]" } { print }' "$table" > "$table.new"
[[ $(diff "$table" "$table.new" | grep -c '^>') -eq 1 ]]
mv "$table.new" "$table"
