# ---------------------------------------------------------------------------
# handoff_gds.py : reads the hand-off layouts back against the abstracts
# ---------------------------------------------------------------------------
import os
import re
import sys

import pya

folder = os.environ["CHECK_DIR"]
levels = os.environ["CHECK_LEVELS"].split()
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def outline(lef, name):
    with open(lef) as channel:
        text = channel.read()
    match = re.search(rf"MACRO {re.escape(name)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if match is None:
        fail(f"{lef} gives no size of {name}")
        return None
    return pya.DBox(0, 0, float(match.group(1)), float(match.group(2)))


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            counts[str(layout.get_info(index))] = count
    return counts


def read(level):
    top = os.environ[f"HANDOFF_TOP_{level}"]
    path = os.path.join(folder, level, f"{top}.gds")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
        return None, None, top
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} does not read: {error}")
        return None, None, top
    return path, layout, top


# ===== Levels ===============================================================
# One top cell named after the level, on the abstract's outline, and no cell
# without layout

layouts = {}
for level in levels:
    path, layout, top = read(level)
    if layout is None:
        continue
    layouts[level] = (layout, top)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        fail(f"{path} has top cells {' '.join(tops)}, not {top} alone")
        continue
    box = outline(os.path.join(folder, level, f"{top}.lef"), top)
    cell = layout.cell(top)
    if box is not None and cell.dbbox() != box:
        fail(f"{path}: {top} spans {cell.dbbox()}, the abstract {box}")
    for each in layout.each_cell():
        if each.is_empty():
            fail(f"{path}: cell {each.name} has no layout")

# ===== Blocks inside a level ================================================
# Each block's cell holds the block's own layout: as many shapes on every
# layer and the same cells below it as the block's own stream

for level in levels:
    blocks = os.environ.get(f"HANDOFF_BLOCKS_{level}", "").split()
    if level not in layouts:
        continue
    layout, top = layouts[level]
    for block_level in blocks:
        if block_level not in layouts:
            fail(f"{level}: the layout of {block_level} is not read, so its cell cannot be compared")
            continue
        block_layout, block_top = layouts[block_level]
        cell = layout.cell(block_top)
        if cell is None:
            fail(f"{top}.gds has no cell {block_top}")
            continue
        placed = sum(instance.cell_inst.size() for instance in layout.cell(top).each_inst()
                     if instance.cell.name == block_top)
        expected = int(os.environ["CHECK_INSTANCES_" + block_level])
        if placed != expected:
            fail(f"{top}.gds places {placed} instances of {block_top}, {expected} expected")
        own = block_layout.cell(block_top)
        if shape_counts(layout, cell) != shape_counts(block_layout, own):
            fail(f"{top}.gds: the shapes of {block_top} differ from {block_top}.gds")
        if cell.child_cells() != own.child_cells():
            fail(f"{top}.gds: {block_top} has {cell.child_cells()} cells below it, {block_top}.gds {own.child_cells()}")

result = "PASS" if not failures else "FAIL"
print(f"handoff_check layouts={' '.join(levels)} failures={len(failures)} result={result}")
sys.exit(0 if not failures else 1)
