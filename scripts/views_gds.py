import pathlib
import re
import sys

import klayout.db as db

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL: {text}")


def load(path, top_name):
    if not path.is_file() or path.stat().st_size == 0:
        print(f"FAIL: missing or empty view: {path}")
        print("VIEWS GDS FAIL")
        sys.exit(2)
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        fail(f"{path.name} has {len(tops)} top cells, such as {tops[:3]}, not {top_name} alone")
    return layout


def geometry(layout, cell, layer_info):
    index = layout.find_layer(layer_info)
    return db.Region() if index is None else db.Region(cell.shapes(index))


views = pathlib.Path(sys.argv[1])
top_name, block_name = sys.argv[2], sys.argv[3]
top = load(views / top_name / f"{top_name}.gds", top_name)
block = load(views / block_name / f"{block_name}.gds", block_name)

# BLOCK IN THE TOP
merged = top.cell(block_name)
original = block.cell(block_name)
if merged is None:
    fail(f"{top_name}.gds holds no cell {block_name}")
else:
    placed = sum(1 for instance in top.cell(top_name).each_inst() if instance.cell.name == block_name)
    netlist = (views / top_name / f"{top_name}.v").read_text()
    expected = len(re.findall(rf"^\s*{block_name}\s+\S+\s*\(", netlist, re.MULTILINE))
    print(f"{block_name}: {placed} placements in {top_name}.gds, {expected} instances in {top_name}.v")
    if placed != expected or placed == 0:
        fail(f"{placed} placements of {block_name} against {expected} instances in the netlist")
    merged_shapes = sum(merged.shapes(index).size() for index in top.layer_indexes())
    original_shapes = sum(original.shapes(index).size() for index in block.layer_indexes())
    print(f"{block_name}: {merged.child_instances()} instances and {merged_shapes} shapes, "
          f"{original.child_instances()} and {original_shapes} in {block_name}.gds")
    if merged.child_instances() != original.child_instances() or merged_shapes != original_shapes:
        fail(f"{block_name} in {top_name}.gds differs from {block_name}.gds")

# SHARED CELLS
# The merge lays the block's copy of each standard cell and via over the top's own cell of that name, so their
# shapes must be the same, or the block's cells would change in the top.
shared = 0
differing = set()
for cell in block.each_cell():
    other = top.cell(cell.name)
    if cell.name == block_name or other is None:
        continue
    shared += 1
    for index in block.layer_indexes():
        info = block.get_info(index)
        if not (geometry(block, cell, info) ^ geometry(top, other, info)).is_empty():
            fail(f"cell {cell.name} on layer {info} differs between {block_name}.gds and {top_name}.gds")
            differing.add(cell.name)
print(f"shared cells with the same geometry at both levels: {shared - len(differing)} of {shared}")

print("VIEWS GDS FAIL" if failures else "VIEWS GDS PASS")
sys.exit(1 if failures else 0)
