# ---------------------------------------------------------------------------
# layout_picture.py : PNG of a placed or routed layout, cells coloured by unit
# ---------------------------------------------------------------------------
# klayout -zz -r scripts/layout_picture.py -rd input=X.tsv -rd output=X.png
#         [-rd width=800 -rd height=800]; X.tsv from layout_boxes.tcl
#         [-rd window=X0,Y0,X1,Y1] (um) [-rd highlight=NAMES.txt]
import re
import pya

pixels_x = int(width) if "width" in globals() else 800
pixels_y = int(height) if "height" in globals() else 800

# Instance name patterns, first match wins, with their fill colours
GROUPS = [
    ("slot registers",  r"^u_slice\d\.(a1|a2|b|d|ad|m0|m1|p|detect|bdetect)_q_reg", "#d62728"),
    ("tiles",           r"^g_tile",                                               "#9ecae1"),
    ("slice 0",         r"^u_slice0\.",                                           "#6baed6"),
    ("slice 1",         r"^u_slice1\.",                                           "#74c476"),
    ("attributes",      r"^u_attributes",                                         "#fdae6b"),
    ("debug chain",     r"^u_debug",                                              "#bcbddc"),
    ("strip",           r"^u_strip",                                              "#fd8d3c"),
    ("clock tree",      r"^(clkbuf|clkload|cts|clk|clock_)",                      "#000000"),
    ("other",           r".",                                                     "#bdbdbd"),
]

# Instances named in the highlight file, one name a line, come first
highlighted = set()
if "highlight" in globals():
    with open(highlight) as names:
        highlighted = {line.strip() for line in names if line.strip()}
    GROUPS.insert(0, ("highlighted", None, "#e7298a"))

# ----- Read and draw --------------------------------------------------------

picture = pya.Layout()
canvas = picture.create_cell("picture")
layers = [picture.layer(index + 1, 0) for index in range(len(GROUPS))]
outline = picture.layer(100, 0)

with open(input) as table:
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "die":
            picture.dbu = 1.0 / float(fields[5])
            canvas.shapes(outline).insert(pya.Box(*[int(value) for value in fields[1:5]]))
            continue
        name = fields[0]
        box = pya.Box(*[int(value) for value in fields[1:5]])
        for index, (label, pattern, colour) in enumerate(GROUPS):
            if name in highlighted if pattern is None else re.search(pattern, name):
                canvas.shapes(layers[index]).insert(box)
                break

# ----- Render ---------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.add_missing_layers()
colours = {f"{index + 1}/0": colour for index, (label, pattern, colour) in enumerate(GROUPS)}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    key = f"{properties.source_layer}/{properties.source_datatype}"
    if key in colours:
        properties.fill_color = int(colours[key][1:], 16)
        properties.frame_color = int(colours[key][1:], 16)
        properties.dither_pattern = 0
    else:
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_fit()
if "window" in globals():
    view.zoom_box(pya.DBox(*[float(value) for value in window.split(",")]))
view.save_image(output, pixels_x, pixels_y)
