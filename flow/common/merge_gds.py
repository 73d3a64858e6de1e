# ==========================================================================
# merge_gds.py : stream of a level from its final DEF and the cells' layouts
# ==========================================================================
# usage: python3 merge_gds.py TECH.lyt TOP DEF OUT.gds --lef L1 L2 ... --gds G1 G2 ...
#
# The DEF is read through the kit's layer map with every LEF given by its
# full path, so that no view depends on the folder of the DEF. Every cell
# but the top and the vias then loses its abstract shapes and takes the
# layout of the same name from the GDS files. A cell left without layout,
# or a cell that nothing places, stops the merge.

import argparse
import os
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="merge a DEF with the layouts of its cells")
    parser.add_argument("tech")
    parser.add_argument("top")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    for name in [arguments.tech, arguments.def_file] + arguments.lef + arguments.gds:
        if not os.path.isfile(name):
            print(f"merge_gds: missing {name}")
            return 1

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(name) for name in arguments.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"merge_gds: the DEF holds no cell {arguments.top}")
        return 1

    # Abstract shapes of the cells give way to their layouts.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    # A layout read later takes the place of a cell of the same name, so
    # cells that several files hold, such as the kit's cells inside a
    # partition's stream, are not drawn twice.
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for name in arguments.gds:
        layout.read(name, gds_options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(arguments.top)
    merged_top.copy_tree(layout.cell(arguments.top))

    faults = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            print(f"merge_gds: cell {cell.name} has no layout in the GDS files")
            faults += 1
        elif cell.name != arguments.top and cell.parent_cells() == 0:
            print(f"merge_gds: cell {cell.name} is placed nowhere")
            faults += 1
    if faults:
        print(f"merge_gds: {faults} faults, no stream written")
        return 1

    merged.write(arguments.out)
    print(f"merge_gds: {arguments.out} with {merged.cells()} cells under {arguments.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
