# GDS stream-out of a routed level

import argparse
import os
import re
import sys

import klayout.db as db

KIT_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
KIT_VTS = ("L", "R", "SL")
KIT_TECH_LEF = os.path.join(KIT_DIR, "lef", "asap7_tech_1x_201209.lef")
KIT_CELL_LEFS = [os.path.join(KIT_DIR, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in KIT_VTS]
KIT_CELL_GDS = [os.path.join(KIT_DIR, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in KIT_VTS]
KIT_LAYERS = os.path.join(KIT_DIR, "KLayout", "asap7.lyt")
CUT_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85, 95}


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def reader_options(extra_lefs):
    # The kit's technology file lists its LEF paths relative to the DEF's
    # folder, and a LEF that is not found only costs the vias a warning.
    # Every LEF is therefore given here by its absolute path.
    technology = db.Technology()
    technology.load(KIT_LAYERS)
    options = technology.load_layout_options
    lefs = [KIT_TECH_LEF] + KIT_CELL_LEFS + extra_lefs
    for lef in lefs:
        if not os.path.isfile(lef):
            fail(f"LEF {lef} not found")
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
    return options


def copy_cell(source_layout, source, target_layout, target, cell_map):
    for layer in source_layout.layer_indexes():
        shapes = source.shapes(layer)
        if not shapes.is_empty():
            target.shapes(target_layout.layer(source_layout.get_info(layer))).insert(shapes)
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = cell_map[array.cell_index]
        target.insert(array)


def merge_block(layout, name, path, kit_cells):
    # Kit cells keep their single copy in the layout. Every other cell of the
    # block (its vias) is renamed after the block, because each level's DEF
    # names its vias on its own and one name need not mean one shape.
    block = db.Layout()
    block.read(path)
    if abs(block.dbu - layout.dbu) > 1e-12:
        fail(f"{path} has a database unit of {block.dbu}, not {layout.dbu}")
    if not block.has_cell(name):
        fail(f"{path} holds no cell {name}")
    source_top = block.cell(name)
    cell_map = {}
    created = 0
    for index in source_top.called_cells():
        cell = block.cell(index)
        if cell.name in kit_cells:
            cell_map[index] = layout.cell(cell.name).cell_index()
        else:
            cell_map[index] = layout.add_cell(f"{name}_{cell.name}")
            created += 1
    for index in source_top.called_cells():
        cell = block.cell(index)
        if cell.name not in kit_cells:
            copy_cell(block, cell, layout, layout.cell(cell_map[index]), cell_map)
    target = layout.cell(name)
    copy_cell(block, source_top, layout, target, cell_map)
    print(f"Merged {name} from {path}: {len(cell_map) - created} kit cells, {created} own cells")


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="macro and block LEFs")
    parser.add_argument("--block", nargs="*", default=[], metavar="CELL=GDS", help="hardened blocks to merge")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty (regular expression)")
    args = parser.parse_args()

    # Remove the last stream, so that a failed run leaves none behind
    if os.path.exists(args.out):
        os.remove(args.out)

    # Read the DEF
    print(f"Reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, reader_options(args.lef))
    if not layout.has_cell(args.top):
        fail(f"{args.def_file} holds no cell {args.top}")
    top_index = layout.cell(args.top).cell_index()
    placed = sum(1 for instance in layout.cell(top_index).each_inst() if not instance.cell.name.startswith("VIA_"))

    # Empty the LEF abstracts, keeping the vias
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()

    # Read the kit's cell layouts
    kit_cells = set()
    for path in KIT_CELL_GDS:
        print(f"Reading {path}")
        kit = db.Layout()
        kit.read(path)
        kit_cells.update(cell.name for cell in kit.each_cell())
        layout.read(path)

    # Merge the hardened blocks
    for entry in args.block:
        name, _, path = entry.partition("=")
        if not os.path.isfile(path):
            fail(f"block GDS {path} not found")
        if not layout.has_cell(name):
            fail(f"the DEF places no {name}")
        merge_block(layout, name, path, kit_cells)

    # Keep the top cell's tree alone
    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(args.top).copy_tree(layout.cell(top_index))
    top = final.cell(args.top)

    # Check cells, vias and placement
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    empty_allowed = []
    for cell in final.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.parent_cells() == 0:
            print(f"ERROR: orphan cell {cell.name}")
            errors += 1
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                empty_allowed.append(cell.name)
            else:
                print(f"ERROR: cell {cell.name} has no layout")
                errors += 1
    vias = [cell for cell in final.each_cell() if cell.name.startswith("VIA_") or "_VIA_" in cell.name]
    cut_shapes = 0
    for cell in vias:
        count = sum(cell.shapes(layer).size() for layer in final.layer_indexes() if final.get_info(layer).layer in CUT_LAYERS)
        if count == 0:
            print(f"ERROR: via {cell.name} has no cut")
            errors += 1
        cut_shapes += count
    via_instances = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA_"))
    cells_in_gds = top.child_instances() - via_instances
    if cells_in_gds != placed:
        print(f"ERROR: the GDS places {cells_in_gds} cells, the DEF {placed}")
        errors += 1
    if via_instances == 0:
        print("ERROR: the top cell holds no via")
        errors += 1
    print(f"Cells placed {cells_in_gds}, cell layouts {final.cells() - 1}, via cells {len(vias)} with {cut_shapes} cuts, via instances {via_instances}")
    for name in empty_allowed:
        print(f"Cell {name} left empty, as allowed")
    if errors:
        fail(f"{errors} problems, no GDS written")

    # Write the stream without dates, so that a rerun gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    final.write(args.out, options)
    print(f"Wrote {args.out}")


if __name__ == "__main__":
    main()
