#!/usr/bin/env python3
# ==========================================================================
# check_gds.py : macros of the assembled GDS against the final DEF
# ==========================================================================
# usage: scripts/check_gds.py GDS DEF --lef LEF... --macro-gds GDS...

import argparse
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_view import Def, ReadError, read_lef_macros  # noqa: E402

TOLERANCE_UM = 0.005

passed = 0
failed = 0


def verdict(name, ok, detail):
    global passed, failed
    if ok:
        passed += 1
        print(f"PASS {name}: {detail}")
    else:
        failed += 1
        print(f"FAIL {name}: {detail}")


def finish(level):
    print(f"gds {level}: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the macros")
parser.add_argument("--macro-gds", nargs="+", required=True, help="layouts that the macros come from")
arguments = parser.parse_args()


def read_layout(path):
    if not Path(path).is_file():
        raise ReadError(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ReadError(f"{path} cannot be read: {error}")
    return layout


# Shapes by layer at the cell's own level, its instances and its box
def signature(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    return {"shapes": shapes, "instances": cell.child_instances(), "box": cell.dbbox().to_s()}


def box_text(box):
    return "(" + " ".join(f"{value:.3f}" for value in box) + ")"


try:
    placed = Def(arguments.def_file)
    sizes = {}
    for lef in arguments.lef:
        for name, macro in read_lef_macros(lef).items():
            sizes[name] = macro["size"]
    assembled = read_layout(arguments.gds)
    sources = {}
    for path in arguments.macro_gds:
        layout = read_layout(path)
        for cell in layout.each_cell():
            if cell.name in sizes:
                sources[cell.name] = (path, signature(layout, cell))
except ReadError as error:
    verdict("read", False, str(error))
    finish("unknown")
level = placed.design

# ==========================================================================
# Top cell
# ==========================================================================

tops = [cell.name for cell in assembled.top_cells()]
verdict("gds/top", tops == [level], f"top cells {' '.join(tops)} (expected {level} alone)")
if level not in tops:
    finish(level)
top = assembled.cell(level)

# ==========================================================================
# Each macro: its instances where the DEF places them, and its layout
# ==========================================================================

for master in sorted(sizes):
    wanted = sorted(placed.box_of(name, sizes) for name in placed.masters(master))
    if not wanted:
        continue
    found = sorted(tuple(round(value, 3) for value in (box.left, box.bottom, box.right, box.top))
                   for box in (instance.dbbox() for instance in top.each_inst() if instance.cell.name == master))
    unmatched = [box for box in wanted
                 if not any(all(abs(a - b) <= TOLERANCE_UM for a, b in zip(box, other)) for other in found)]
    verdict(f"gds/placed/{master}", len(found) == len(wanted) and not unmatched,
            f"{len(found)} instances in {level}, {len(wanted)} in the DEF"
            + (f"; none at {box_text(unmatched[0])}" if unmatched else ", each at its DEF box"))

    cell = assembled.cell(master)
    if cell is None or master not in sources:
        verdict(f"gds/layout/{master}", False,
                "no cell of that name in the GDS" if cell is None else "no source layout given for it")
        continue
    mine = signature(assembled, cell)
    source_path, theirs = sources[master]
    empty = not mine["shapes"] and not mine["instances"]
    same = mine == theirs
    verdict(f"gds/layout/{master}", same and not empty,
            f"{sum(mine['shapes'].values())} shapes on {len(mine['shapes'])} layers and {mine['instances']} "
            f"instances, box {mine['box']}"
            + (f", as in {source_path}" if same else
               f"; {source_path} has {sum(theirs['shapes'].values())} shapes on {len(theirs['shapes'])} layers "
               f"and {theirs['instances']} instances, box {theirs['box']}"))

finish(level)
