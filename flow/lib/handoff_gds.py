# Contents of the hand-off GDS files, run by klayout -b -r with -rd handoff, top, partitions and macros

import collections
import hashlib
import os

import pya


def read(level):
    layout = pya.Layout()
    layout.read(os.path.join(handoff, level, level + ".gds"))
    names = [cell.name for cell in layout.top_cells()]
    if names != [level]:
        raise RuntimeError(f"{level}.gds has the top cells {names}, not {level} alone")
    return layout


# Content of a cell and of every cell below it, independent of cell indices. Copies of
# one shape count once, because the merge repeats the standard cells' shapes (below).
def digest(layout, name):
    cell = layout.cell(name)
    summary = hashlib.sha256()
    for index in sorted([cell.cell_index()] + list(cell.called_cells()), key=lambda i: layout.cell(i).name):
        member = layout.cell(index)
        summary.update(f"cell {member.name}\n".encode())
        for layer in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
            shapes = sorted(set(str(shape) for shape in member.shapes(layer).each()))
            if shapes:
                summary.update(f"layer {layout.get_info(layer)}\n".encode())
                summary.update("\n".join(shapes).encode())
        placements = sorted(
            f"{instance.cell.name} {instance.cplx_trans} {instance.a} {instance.b} {instance.na} {instance.nb}"
            for instance in member.each_inst())
        summary.update("\n".join(placements).encode())
    return summary.hexdigest()


def shape_count(layout, name):
    cell = layout.cell(name)
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


# Placements of a cell anywhere below the top cell
def placements(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return 0
    if cell.is_top():
        return 1
    return sum(parent.inst().size() * placements(layout, layout.cell(parent.parent_cell_index()).name)
               for parent in cell.each_parent_inst())


def times(count):
    return "once" if count == 1 else f"{count} times"


layout = read(top)
print(f"{top}.gds: top cell {top}, database unit {layout.dbu} um")
for partition in partitions.split():
    if layout.cell(partition) is None:
        raise RuntimeError(f"{top}.gds holds no cell {partition}")
    own = read(partition)
    if digest(layout, partition) != digest(own, partition):
        raise RuntimeError(f"{partition} in {top}.gds differs from {partition}.gds")
    print(f"{top}.gds: {partition} is placed {times(placements(layout, partition))}, "
          f"{shape_count(layout, partition)} shapes of its own, identical to {partition}.gds")

for macro in macros.split():
    cell = layout.cell(macro)
    if cell is None:
        print(f"{top}.gds: no cell {macro}")
        continue
    shapes = shape_count(layout, macro)
    contents = "an empty cell (no shapes, no subcells)" if shapes == 0 and cell.child_cells() == 0 \
        else f"{shapes} shapes and {cell.child_cells()} subcells"
    print(f"{top}.gds: {macro} is placed {times(placements(layout, macro))} and is {contents}")

# Repeated shapes
# The merge reads each standard cell from the kit and from every partition's GDS under
# one name, and KLayout keeps every copy of its shapes.
repeated = []
for cell in layout.each_cell():
    copies = collections.Counter(
        (layer, str(shape)) for layer in layout.layer_indexes() for shape in cell.shapes(layer).each())
    if copies and max(copies.values()) > 1:
        repeated.append(max(copies.values()))
if repeated:
    print(f"{top}.gds: {len(repeated)} cells hold some shapes more than once, "
          f"up to {max(repeated)} identical copies")
