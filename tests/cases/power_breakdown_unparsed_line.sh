# ---------------------------------------------------------------------------
# power_breakdown_unparsed_line.sh : one instance line without its total
# ---------------------------------------------------------------------------
# level: tile
# expect: instances\.tsv line 1001: 5 fields
set -euo pipefail

table=$CASE_DIR/power/instances.tsv
awk -F '\t' -v OFS='\t' 'NR == 1001 { NF = 5 } { print }' "$table" > "$table.new"
[[ $(diff "$table" "$table.new" | grep -c '^>') -eq 1 ]]
mv "$table.new" "$table"
