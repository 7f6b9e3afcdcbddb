"""GDS of a level with hardened blocks: each block's own GDS merged into the empty cell of its name."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="the level's GDS, with each block as an empty cell")
parser.add_argument("--blocks", nargs="+", required=True, help="the blocks' GDS files, one top cell each")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top_names = [cell.name for cell in layout.top_cells()]


def same_cell(first, second):
    """Same shapes on every layer and same child cells, by name."""
    for layer in first.layout().layer_infos():
        a = first.layout().find_layer(layer)
        b = second.layout().find_layer(layer)
        shapes_a = sorted(str(shape) for shape in first.shapes(a).each()) if a is not None else []
        shapes_b = sorted(str(shape) for shape in second.shapes(b).each()) if b is not None else []
        if shapes_a != shapes_b:
            return False
    children_a = sorted(first.layout().cell(index).name for index in first.each_child_cell())
    children_b = sorted(second.layout().cell(index).name for index in second.each_child_cell())
    return children_a == children_b


for path in arguments.blocks:
    block = db.Layout()
    block.read(path)
    if len(block.top_cells()) != 1:
        raise SystemExit(f"merge: {path} has {len(block.top_cells())} top cells")
    if abs(block.dbu - layout.dbu) > 1e-12:
        raise SystemExit(f"merge: {path} has a database unit of {block.dbu}, the level {layout.dbu}")
    name = block.top_cells()[0].name
    target = layout.cell(name)
    if target is None or not target.is_empty():
        raise SystemExit(f"merge: the level holds no empty cell {name}")

    # Cells of the block that the level already holds, such as the kit's cells and vias,
    # are taken from the level. Each must be drawn alike in both, or the block would
    # change under the merge.
    for cell in block.each_cell():
        other = layout.cell(cell.name)
        if cell.name != name and other is not None and not other.is_ghost_cell() and not same_cell(cell, other):
            raise SystemExit(f"merge: {cell.name} is drawn differently in {path} and in the level")

    target.ghost_cell = True
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(path, options)
    if layout.cell(name).is_empty():
        raise SystemExit(f"merge: {name} stayed empty")
    print(f"merge: {name} from {path}, {sum(1 for _ in layout.cell(name).each_inst())} instances")

if sorted(cell.name for cell in layout.top_cells()) != sorted(top_names):
    raise SystemExit(f"merge: top cells {[cell.name for cell in layout.top_cells()]} after the merge")

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
layout.write(arguments.out, save)
print(f"merge: wrote {arguments.out}")
