#!/usr/bin/env python3
# ==========================================================================
# check_pin_order.py : pin order table against its DEF and pin sides
# ==========================================================================
# usage: scripts/check_pin_order.py TABLE DEF [CLUSTER_LEF]

import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_view import Def, ReadError, read_lef_macros  # noqa: E402

# Pin groups of the top and where each must lie, from the statement of
# work (section 3) and the specification (section 5.2). The DMA group
# stands within this distance of the die's centre.
CENTRE_REACH_UM = 400.0
GROUPS = [
    ("dma", "north", "centre", ["dma_*", "clk", "rst_n"]),
    ("north_west", "north", "west margin", ["ring_in_*", "ring_out_*", "ring_clk", "ring_rst_n",
                                            "scan_in*", "scan_out*", "scan_en", "test_mode"]),
    ("stream_in", "south", "west margin", ["stream_in_*"]),
    ("stream_out", "south", "east margin", ["stream_out_*"]),
]
TOLERANCE_UM = 0.001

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


def some(names, count=4):
    shown = list(names[:count])
    if len(names) > count:
        shown.append(f"and {len(names) - count} more")
    return ", ".join(shown)


def finish(level):
    print(f"pin order {level}: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if len(sys.argv) < 3:
    print("usage: check_pin_order.py TABLE DEF [CLUSTER_LEF]")
    sys.exit(2)
table_path = Path(sys.argv[1])
def_path = Path(sys.argv[2])
lef_path = Path(sys.argv[3]) if len(sys.argv) > 3 else None

try:
    layout = Def(def_path)
except ReadError as error:
    verdict("read", False, str(error))
    finish("unknown")
level = layout.design

# ==========================================================================
# Table rows
# ==========================================================================

rows = {}
duplicates = []
if not table_path.is_file():
    verdict("read", False, f"{table_path} does not exist")
    finish(level)
pattern = re.compile(r"^(north|south|west|east|inside|\S+\+\S+)\s+(\d+)\s+``(\S+)``\s+(\S+)\s+(\S+(?: \S+)*?)\s+"
                     r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s*$")
for line in table_path.read_text().splitlines():
    match = pattern.match(line)
    if not match:
        continue
    edge, order, name, direction, layer, x, y = match.groups()
    if name in rows:
        duplicates.append(name)
    rows[name] = {"edge": edge, "order": int(order), "direction": direction, "layer": layer,
                  "x": float(x), "y": float(y)}
if not rows:
    verdict("read", False, f"{table_path} holds no pin rows")
    finish(level)

# ==========================================================================
# Table against the DEF
# ==========================================================================

source = {}
for pin in layout.pins.values():
    if pin["use"] in ("POWER", "GROUND"):
        continue
    edge, x, y = layout.pin_edge(pin)
    source[pin["name"]] = {"edge": edge, "direction": pin["direction"].lower(),
                           "layer": " ".join(sorted({shape[0] for shape in pin["shapes"]})), "x": x, "y": y}

missing = sorted(set(source) - set(rows))
extra = sorted(set(rows) - set(source))
verdict("table/pins", not missing and not extra and not duplicates,
        f"{len(rows)} pins in the table, {len(source)} signal pins in {def_path.name}"
        + (f"; not in the table: {some(missing)}" if missing else "")
        + (f"; not in the DEF: {some(extra)}" if extra else "")
        + (f"; twice: {some(duplicates)}" if duplicates else ""))

differ = []
for name in sorted(set(rows) & set(source)):
    row = rows[name]
    pin = source[name]
    if pin["x"] is None:
        differ.append(f"{name} has no shape in the DEF")
        continue
    for key in ("edge", "direction", "layer"):
        if row[key] != pin[key]:
            differ.append(f"{name} {key} {row[key]} against {pin[key]}")
    if abs(row["x"] - pin["x"]) > TOLERANCE_UM or abs(row["y"] - pin["y"]) > TOLERANCE_UM:
        differ.append(f"{name} at ({row['x']:.3f}, {row['y']:.3f}) against ({pin['x']:.3f}, {pin['y']:.3f})")
verdict("table/places", not differ,
        some(differ) if differ else f"edge, direction, layer and position of every pin as in {def_path.name}")

# Order numbers run from 1 along each edge in the direction of the count
disorder = []
for edge in sorted({row["edge"] for row in rows.values()}):
    on_edge = [(name, row) for name, row in rows.items() if row["edge"] == edge]
    on_edge.sort(key=lambda item: item[1]["order"])
    orders = [row["order"] for _, row in on_edge]
    if orders != list(range(1, len(orders) + 1)):
        disorder.append(f"{edge} numbers {orders[:3]}... are not 1 to {len(orders)}")
    key = "y" if edge in ("west", "east") else "x"
    for (first, a), (second, b) in zip(on_edge, on_edge[1:]):
        if b[key] < a[key] - TOLERANCE_UM:
            disorder.append(f"{second} (order {b['order']}) lies before {first} (order {a['order']}) on {edge}")
verdict("table/order", not disorder, some(disorder) if disorder else "order numbers follow the pin positions")

if level != "inola_cgra":
    finish(level)

# ==========================================================================
# Pin sides of the top
# ==========================================================================

# Margins lie between the die edges and the outer clusters, as placed.
clusters = layout.masters("cgra_cluster")
if lef_path is None:
    verdict("read", False, "no cluster LEF given, which the margins need")
    finish(level)
try:
    macros = read_lef_macros(lef_path)
except ReadError as error:
    verdict("read", False, str(error))
    finish(level)
if not clusters or "cgra_cluster" not in macros:
    verdict("read", False, f"no placed cgra_cluster in {def_path.name}, or none in {lef_path.name}")
    finish(level)
sizes = {"cgra_cluster": macros["cgra_cluster"]["size"]}
boxes = [layout.box_of(name, sizes) for name in clusters]
die_x0, die_y0, die_x1, die_y1 = (layout.um(value) for value in layout.die)
regions = {
    "west margin": (die_x0, min(box[0] for box in boxes)),
    "east margin": (max(box[2] for box in boxes), die_x1),
    "centre": ((die_x0 + die_x1) / 2 - CENTRE_REACH_UM, (die_x0 + die_x1) / 2 + CENTRE_REACH_UM),
}
print("regions: " + ", ".join(f"{name} x {low:.2f} to {high:.2f}" for name, (low, high) in regions.items()))

grouped = set()
for group, edge, region, patterns in GROUPS:
    names = sorted(name for name in rows if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
    low, high = regions[region]
    wrong = []
    for name in names:
        row = rows[name]
        if row["edge"] != edge or not low <= row["x"] <= high:
            wrong.append(f"{name} on {row['edge']} at x {row['x']:.2f}")
    grouped.update(names)
    verdict(f"sides/{group}", names and not wrong,
            some(wrong) if wrong else (f"{len(names)} pins on the {edge} edge over the {region} "
                                        f"(x {low:.2f} to {high:.2f})" if names else "no pin matches"))

ungrouped = sorted(set(rows) - grouped)
verdict("sides/groups", not ungrouped,
        f"pins in no group: {some(ungrouped)}" if ungrouped else "every pin in a group")

short = sorted(f"{name} on {row['edge']}" for name, row in rows.items() if row["edge"] not in ("north", "south"))
verdict("sides/short_edges", not short, some(short) if short else "no pin on a short edge")

finish(level)
