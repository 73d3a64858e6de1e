# ==========================================================================
# gds_pins.py : copy top-level pin shapes onto drawn metal
# ==========================================================================

import sys

import klayout.db as db

# sky130 layers whose pin datatype gets a drawn copy
METAL_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWN_DATATYPE = 20

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# The stream draws a port's pin only as a pin shape, so a wire of the next
# level that ends on it would meet no drawn metal there.
copied = 0
for name, number in METAL_LAYERS.items():
    pin_index = layout.find_layer(number, PIN_DATATYPE)
    if pin_index is None:
        continue
    drawn_index = layout.layer(number, DRAWN_DATATYPE)
    for shape in top.shapes(pin_index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawn_index).insert(shape)
            copied += 1
if copied == 0:
    sys.exit(f"gds_pins: {source} has no pin shapes on the top cell {top.name}")

# No time stamps, so that the same layout always gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"gds_pins: {copied} pin shapes of {top.name} copied to drawn metal in {target}")
