#!/usr/bin/env python3
# ==========================================================================
# check_lef.py : LEF abstract against the final DEF of its level
# ==========================================================================
# usage: scripts/check_lef.py LEF DEF

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_view import Def, ReadError, read_lef_macros  # noqa: E402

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
    print(f"lef {level}: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if len(sys.argv) != 3:
    print("usage: check_lef.py LEF DEF")
    sys.exit(2)
lef_path = Path(sys.argv[1])
def_path = Path(sys.argv[2])

try:
    layout = Def(def_path)
    macros = read_lef_macros(lef_path)
except ReadError as error:
    verdict("read", False, str(error))
    finish("unknown")
level = layout.design

if level not in macros:
    verdict("lef/macro", False, f"{lef_path.name} has no macro {level} (it has {some(sorted(macros))})")
    finish(level)
macro = macros[level]
verdict("lef/macro", macro["class"] == "BLOCK", f"macro {level} of class {macro['class']}")

# ==========================================================================
# Outline
# ==========================================================================

die_x0, die_y0, die_x1, die_y1 = (layout.um(value) for value in layout.die)
width, height = die_x1 - die_x0, die_y1 - die_y0
size = macro["size"] or (0.0, 0.0)
verdict("lef/size", abs(size[0] - width) < 0.001 and abs(size[1] - height) < 0.001 and die_x0 == 0 and die_y0 == 0,
        f"SIZE {size[0]:.3f} BY {size[1]:.3f} against the die ({die_x0:.3f} {die_y0:.3f}) "
        f"({die_x1:.3f} {die_y1:.3f})")

# ==========================================================================
# Pins
# ==========================================================================

lef_pins = macro["pins"]
def_pins = layout.pins
missing = sorted(set(def_pins) - set(lef_pins))
extra = sorted(set(lef_pins) - set(def_pins))
verdict("lef/pins", not missing and not extra,
        f"{len(lef_pins)} pins in the LEF, {len(def_pins)} in the DEF"
        + (f"; not in the LEF: {some(missing)}" if missing else "")
        + (f"; not in the DEF: {some(extra)}" if extra else ""))

common = sorted(set(lef_pins) & set(def_pins))
wrong = []
for name in common:
    for key in ("direction", "use"):
        if (lef_pins[name][key] or "").upper() != def_pins[name][key].upper():
            wrong.append(f"{name} {key} {lef_pins[name][key]} against {def_pins[name][key]}")
verdict("lef/directions", not wrong, some(wrong) if wrong else f"direction and use of {len(common)} pins agree")


def shape_set(shapes, scale):
    return {(layer, round(x0 * scale, 3), round(y0 * scale, 3), round(x1 * scale, 3), round(y1 * scale, 3))
            for layer, x0, y0, x1, y1 in shapes}


moved = []
for name in common:
    lef_shapes = shape_set(lef_pins[name]["shapes"], 1.0)
    def_shapes = shape_set(def_pins[name]["shapes"], 1.0 / layout.units)
    if lef_shapes != def_shapes:
        only_lef = sorted(lef_shapes - def_shapes)
        only_def = sorted(def_shapes - lef_shapes)
        example = only_lef[0] if only_lef else only_def[0]
        moved.append(f"{name} ({len(only_lef)} shapes only in the LEF, {len(only_def)} only in the DEF, "
                     f"first {example[0]} {example[1]:.3f} {example[2]:.3f} {example[3]:.3f} {example[4]:.3f})")
verdict("lef/shapes", not moved,
        some(moved, 3) if moved else f"layer and rectangle of every pin shape as in {def_path.name}")

supplies = {use: sorted(name for name, pin in lef_pins.items() if pin["use"] == use and pin["shapes"])
            for use in ("POWER", "GROUND")}
verdict("lef/supply", all(supplies.values()),
        f"power pins {some(supplies['POWER']) or 'none'}, ground pins {some(supplies['GROUND']) or 'none'}")

# ==========================================================================
# Obstructions by layer
# ==========================================================================

# Every layer that the level routes on, its signal and supply wiring both,
# must be blocked in the abstract.
routed = set()
with open(def_path) as handle:
    inside = False
    for line in handle:
        if line.startswith("NETS") or line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
            inside = False
        elif inside:
            routed.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(\S+)", line))
routed = {layer for layer in routed if re.match(r"(li1|met\d+)$", layer)}
if not routed:
    verdict("lef/obstructions", False, f"{def_path.name} has no routed wiring to compare with")
else:
    open_layers = sorted(routed - set(layer for layer, boxes in macro["obs"].items() if boxes))
    verdict("lef/obstructions", not open_layers,
            f"layers routed but not blocked: {some(open_layers)}" if open_layers
            else f"routed layers {' '.join(sorted(routed))} all blocked ({len(macro['obs'])} layers in OBS)")

finish(level)
