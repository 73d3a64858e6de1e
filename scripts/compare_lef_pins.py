# ==========================================================================
# compare_lef_pins.py : pins of a block's LEF against those of another
# ==========================================================================
# usage: python3 compare_lef_pins.py REFERENCE.lef NEW.lef
#
# A level placed and routed against one abstract of a block may take
# another only if the pins are the same: the macro's class, size and
# origin, and for every pin its name, direction, use and port shapes, layer
# by layer. Antenna figures follow the logic behind a pin and are listed
# where they differ, without failing the check. Exit 0 when the pins are
# equal, 1 when they differ, 2 when a file cannot be read.

import re
import sys

GEOMETRY_KEYS = ("DIRECTION", "USE", "SHAPE")


def read_macro(path):
    """The macro of a LEF: its header lines and, by pin name, the pin's
    geometry lines and antenna lines."""
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        raise ValueError(f"{path} holds {len(macros)} macros, not one")
    header, pins, current, in_obs = [], {}, None, False
    for line in lines:
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "PIN" and current is None:
            current = words[1]
            if current in pins:
                raise ValueError(f"{path} gives pin {current} twice")
            pins[current] = {"geometry": [], "antenna": []}
        elif current is not None and words[:2] == ["END", current]:
            current = None
        elif current is not None:
            key = "antenna" if words[0].startswith("ANTENNA") else "geometry"
            pins[current][key].append(" ".join(words))
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs and words[0] == "END" and len(words) == 1:
            in_obs = False
        elif not in_obs and words[0] in ("CLASS", "SIZE", "ORIGIN", "FOREIGN", "SYMMETRY", "SITE"):
            header.append(" ".join(words))
    if current is not None:
        raise ValueError(f"{path}: pin {current} has no END")
    if not pins:
        raise ValueError(f"{path} has no pins")
    return header, pins


def main():
    if len(sys.argv) != 3:
        print(__doc__ or "usage: compare_lef_pins.py REFERENCE.lef NEW.lef")
        return 2
    reference_path, new_path = sys.argv[1:3]
    try:
        reference_header, reference = read_macro(reference_path)
        new_header, new = read_macro(new_path)
    except (OSError, ValueError) as error:
        print(f"FAIL read: cannot compare: {error}")
        return 2

    faults = []
    if reference_header != new_header:
        faults.append(("macro", f"class, size or origin differ: {reference_header} against {new_header}"))
    for name in sorted(set(reference) - set(new)):
        faults.append((f"pin/{name}", f"missing from {new_path}"))
    for name in sorted(set(new) - set(reference)):
        faults.append((f"pin/{name}", f"new in {new_path}"))
    antenna = []
    for name in sorted(set(reference) & set(new)):
        if reference[name]["geometry"] != new[name]["geometry"]:
            faults.append((f"pin/{name}", "direction, use or shapes differ"))
        if reference[name]["antenna"] != new[name]["antenna"]:
            antenna.append(name)

    for item, fault in faults:
        print(f"FAIL {item}: {fault}")
    for name in antenna:
        print(f"NOTE pin/{name}: has other antenna figures: "
              f"{'; '.join(reference[name]['antenna']) or 'none'} against {'; '.join(new[name]['antenna']) or 'none'}")
    if faults:
        print(f"lef pins: failed, {len(faults)} differences between {reference_path} and {new_path}")
        return 1
    print(f"PASS lef pins: {len(reference)} pins of {new_path} equal those of {reference_path} "
          f"in name, direction, use and shapes, with the macro's class, size and origin; "
          f"{len(antenna)} differ in antenna figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
