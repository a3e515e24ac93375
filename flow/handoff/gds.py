import shutil
import sys
from collections import Counter

import klayout.db as db


def fail(message):
    print(f"handoff-gds: {message}")
    sys.exit(1)


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} can't be read: {error}")
    names = [cell.name for cell in layout.top_cells()]
    if names != [top_name]:
        fail(f"{path} has top cells {names}, not {top_name}")
    return layout


def shape_count(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


# Shapes by layer and instances by cell name, as multisets.
def content(layout, cell):
    shapes = Counter()
    for index in layout.layer_indexes():
        layer = str(layout.get_info(index))
        for shape in cell.shapes(index).each():
            shapes[(layer, str(shape))] += 1
    instances = Counter()
    for instance in cell.each_inst():
        instances[(instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb,
                   str(instance.a), str(instance.b))] += 1
    return shapes, instances


# Cells without geometry. Only the SRAM abstracts may be empty, because the
# PDK has no layout for them.
def empty_cells(layout, top):
    found = []
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        if shape_count(layout, cell) == 0 and cell.child_cells() == 0:
            found.append(cell.name)
    return sorted(found)


top_gds, slice_gds, top_out, slice_out = sys.argv[1:5]

# SLICE
slice_layout = read_layout(slice_gds, "fvc_slice")
slice_cell = slice_layout.top_cell()
slice_empty = [name for name in empty_cells(slice_layout, slice_cell) if not name.startswith("fake")]
if shape_count(slice_layout, slice_cell) == 0 or slice_empty:
    fail(f"{slice_gds} has cells without geometry: {slice_empty or ['fvc_slice']}")

# TOP
top_layout = read_layout(top_gds, "fvc_top")
top_cell = top_layout.top_cell()
placed = top_layout.cell("fvc_slice")
if placed is None:
    fail(f"{top_gds} holds no fvc_slice cell")
instances = sum(1 for instance in top_cell.each_inst() if instance.cell_index == placed.cell_index())
if instances != 4:
    fail(f"{top_gds} places fvc_slice {instances} times, not 4")

# The finish step merges the slice's GDS by itself. Where the slice cell is
# only a reference, its layout is read in here.
if shape_count(top_layout, placed) == 0 and placed.child_cells() == 0:
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
    top_layout.read(slice_gds, options)
    placed = top_layout.cell("fvc_slice")
    action = "slice layout merged"
else:
    action = "slice layout already merged"

# SLICE INSIDE THE TOP
# Every cell under fvc_slice must match the slice's own GDS. The merge adds
# each library cell that both levels use a second time over itself, so a
# cell that holds exactly two copies of the slice's shapes is given one.
doubled = []
for index in [slice_cell.cell_index()] + list(slice_cell.called_cells()):
    name = slice_layout.cell(index).name
    target = top_layout.cell(name)
    if target is None:
        fail(f"{top_gds} has no cell {name}")
    shapes, children = content(slice_layout, slice_layout.cell(index))
    top_shapes, top_children = content(top_layout, target)
    if top_children != children:
        fail(f"the instances in {name} differ between {top_gds} and {slice_gds}")
    if top_shapes == shapes:
        continue
    if children or top_shapes != Counter({key: 2 * count for key, count in shapes.items()}):
        fail(f"the shapes of {name} differ between {top_gds} and {slice_gds}")
    target.clear_shapes()
    source = slice_layout.cell(index)
    for layer in slice_layout.layer_indexes():
        target.shapes(top_layout.layer(slice_layout.get_info(layer))).insert(source.shapes(layer))
    doubled.append(name)
if doubled:
    action += f", {len(doubled)} library cells held their shapes twice and were given one copy"

top_empty = [name for name in empty_cells(top_layout, top_cell) if not name.startswith("fake")]
if top_empty:
    fail(f"{top_gds} has cells without geometry: {top_empty}")

# OUTPUT
if action == "slice layout already merged":
    shutil.copyfile(top_gds, top_out)
else:
    top_layout.write(top_out)
shutil.copyfile(slice_gds, slice_out)
sram_cells = ", ".join(empty_cells(top_layout, top_cell))
print(f"handoff-gds: {action}; fvc_top has {shape_count(top_layout, top_cell)} shapes of its own and "
      f"4 instances of fvc_slice, which matches {slice_gds} ({shape_count(slice_layout, slice_cell)} shapes); "
      f"SRAM cells without layout in the PDK: {sram_cells}")
