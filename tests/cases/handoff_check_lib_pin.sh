# ---------------------------------------------------------------------------
# handoff_check_lib_pin.sh : tile Liberty with one output pin renamed
# ---------------------------------------------------------------------------
# session: tile SS func
# expect: dsp_tile_func_SS\.lib lacks 1 pins of the abstract, first north_rst_n$
set -euo pipefail

lib=$CASE_VIEWS/tile/dsp_tile_func_SS.lib
sed 's/pin("north_rst_n")/pin("north_reset_n")/' "$lib" > "$lib.tmp"
grep -q 'pin("north_reset_n")' "$lib.tmp"
mv "$lib.tmp" "$lib"
