# ==========================================================================
# eco_picture.py : picture of a layout with the cells that an ECO added
# ==========================================================================
# usage: python3 eco_picture.py START.def FINAL.def CELLS.lef OUT.png
#
# Every placed cell of FINAL.def is drawn as its outline, light grey; the
# cells that START.def does not hold are drawn red, over a frame of the
# die. The cell sizes come from the LEF. Fill, taps and decap cells are left
# out, so that the logic can be told from the empty rows.

import re
import sys

import klayout.db as db
import klayout.lay as lay

LEFT_OUT = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)_")


def cell_sizes(lef_path):
    sizes, macro = {}, None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def placed_cells(def_path):
    """Name, master, x and y (um) and orientation of each placed component."""
    cells, units, inside = [], 1000.0, False
    with open(def_path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise ValueError(f"{def_path} has no DIEAREA")
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for record in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            cells.append((name, master, int(x) / units, int(y) / units, orient))
    box = [int(value) / units for value in die.groups()]
    return cells, box


def main():
    if len(sys.argv) != 5:
        print("usage: eco_picture.py START.def FINAL.def CELLS.lef OUT.png")
        return 2
    start_path, final_path, lef_path, out_path = sys.argv[1:]
    sizes = cell_sizes(lef_path)
    start, _ = placed_cells(start_path)
    final, die = placed_cells(final_path)
    start_names = {cell[0] for cell in start}

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    frame = layout.layer(1, 0)
    old = layout.layer(2, 0)
    new = layout.layer(3, 0)
    top.shapes(frame).insert(db.DBox(*die))
    added = 0
    for name, master, x, y, orient in final:
        if LEFT_OUT.search(master) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name in start_names:
            top.shapes(old).insert(db.DBox(x, y, x + width, y + height))
        else:
            # each new cell is drawn 4 um larger all round, so that it shows
            top.shapes(new).insert(db.DBox(x - 4, y - 4, x + width + 4, y + height + 4))
            added += 1
    if added == 0:
        print(f"eco_picture: {final_path} holds no cell that {start_path} lacks")
        return 1

    view = lay.LayoutView()
    view.show_layout(layout, True)
    for layer, fill, frame_colour in ((frame, 0xffffff, 0x000000), (old, 0xd0d0d0, 0xb0b0b0), (new, 0xe00000, 0xe00000)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame_colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    long_side = max(die[2] - die[0], die[3] - die[1])
    width = int(1600 * (die[2] - die[0]) / long_side) + 40
    height = int(1600 * (die[3] - die[1]) / long_side) + 40
    view.save_image(out_path, width, height)
    print(f"eco_picture: {out_path}, {added} added cells drawn red among {len(final)} placed cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
