# ---------------------------------------------------------------------------
# handoff_check_gds_tile.sh : tile layout with one layer of its top removed
# ---------------------------------------------------------------------------
# session: layouts
# expect: dsp_segment\.gds: the shapes of dsp_tile differ from dsp_tile\.gds
set -euo pipefail

# The tile's own stream loses the shapes of one layer that the tile draws,
# so the copy inside the segment's layout no longer matches it
gds=$CASE_VIEWS/tile/dsp_tile.gds
edit=$CASE_VIEWS/../drop_layer.py
cat > "$edit" <<'PYTHON'
import os
import pya

path = os.environ["CASE_GDS"]
layout = pya.Layout()
layout.read(path)
top = layout.top_cell()
counts = {index: top.shapes(index).size() for index in layout.layer_indexes()}
layer = max(counts, key=counts.get)
top.shapes(layer).clear()
options = pya.SaveLayoutOptions()
options.format = "GDS2"
layout.write(path + ".tmp", options)
print(f"removed the shapes of {layout.get_info(layer)} from {top.name}")
PYTHON
CASE_GDS=$gds klayout -zz -r "$edit"
mv "$gds.tmp" "$gds"
