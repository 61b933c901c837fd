# Final GDS

import re
import sys

import pya


def stream(design, def_file, tech_file, lefs, cells, allow_empty, out_file):
    # Read the DEF with the platform's layer map
    # The LEF files are named in full, because the technology file finds its
    # own relative to the DEF and would drop every via with only a warning.
    tech = pya.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    print(f"Reading {def_file}")
    layout.read(def_file, options)
    top = layout.cell(design)
    if top is None:
        print(f"ERROR: the DEF holds no cell {design}")
        return 1

    # Empty the cells that the LEF views drew, keeping the vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Fill them from the kit's cell layouts and the partitions' GDS
    # A cell that an earlier file drew is replaced, not added to, so the kit
    # cells inside a partition's GDS are not drawn twice.
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    for gds in cells:
        print(f"Merging {gds}")
        layout.read(gds, merge)

    # Copy the design alone into the output
    result = pya.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(design)
    result_top.copy_tree(layout.cell(design))

    # Check that every cell has a layout
    errors = 0
    allowed = re.compile(allow_empty) if allow_empty else None
    empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
    for name in empty:
        if allowed is not None and allowed.fullmatch(name):
            print(f"Left empty: {name}")
        else:
            print(f"ERROR: cell {name} has no layout")
            errors += 1
    for cell in result.each_cell():
        if cell.name != design and cell.parent_cells() == 0:
            print(f"ERROR: cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        return 1

    result.write(out_file)
    print(f"Wrote {out_file} with {sum(1 for _ in result.each_cell())} cells")
    return 0


# Take the settings that KLayout passes as globals
sys.exit(stream(design, def_file, tech, lefs.split(), cells.split(), allow_empty, out))
