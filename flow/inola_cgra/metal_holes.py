# ==========================================================================
# metal_holes.py : fill metal holes below the kit's least area
# ==========================================================================

import sys

import klayout.db as db

# sky130 metal layers, their least hole area (um2) and the datatypes that
# count as metal
LAYERS = {
    "met1": (68, 0.14),
    "met2": (69, 0.14),
    "met3": (70, 0.2),
    "met4": (71, 0.2),
    "met5": (72, 0.14),
}
DRAWN = 20
PIN = 16

stream = sys.argv[1]
layout = db.Layout()
layout.read(stream)
top = layout.top_cell()
micron = 1.0 / layout.dbu

# Macros are left alone: their holes are their own, and a patch may not
# reach into them. Standard cells and vias are read with the top's wires.
macros = db.Region()
macro_cells = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("sky130_fd_sc_hd__") or cell.name.upper().startswith("VIA"):
        continue
    macros.insert(instance.bbox())
    macro_cells.add(cell.cell_index())

# A hole lies inside one merged piece of metal, which is one net, so its
# patch joins nothing that was apart.
filled = 0
for name, (number, least) in LAYERS.items():
    metal = db.Region()
    for datatype in (DRAWN, PIN):
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(list(macro_cells))
            metal += db.Region(shapes)
    target = layout.layer(number, DRAWN)
    for polygon in metal.merged().each():
        for hole in range(polygon.holes()):
            shape = db.Polygon(list(polygon.each_point_hole(hole)))
            if shape.area() >= least * micron * micron:
                continue
            if not (db.Region(shape) & macros).is_empty():
                continue
            top.shapes(target).insert(shape)
            box = shape.bbox()
            print(f"metal_holes: {name} hole of {shape.area() / micron / micron:.3f} um2 filled at "
                  f"({box.left / micron:.3f}, {box.bottom / micron:.3f})")
            filled += 1

layout.write(stream)
print(f"metal_holes: {filled} holes filled in {stream}")
