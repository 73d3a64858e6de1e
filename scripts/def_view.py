# ==========================================================================
# def_view.py : DEF and LEF reading for the hand-off views
# ==========================================================================

import re
from pathlib import Path

# Point transforms of the DEF orientations, about the placed origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class ReadError(Exception):
    pass


def statements(lines, section):
    """Statements of one DEF section, each from its '-' to its ';'."""
    inside = False
    text = []
    for line in lines:
        if not inside:
            if re.match(rf"\s*{section}\s+\d+\s*;", line):
                inside = True
            continue
        if re.match(rf"\s*END\s+{section}\b", line):
            return
        stripped = line.strip()
        if stripped.startswith("- ") and text:
            yield " ".join(text)
            text = []
        if stripped:
            text.append(stripped)
        if stripped.endswith(";") and text:
            yield " ".join(text)
            text = []


class Def:
    """Header, pins and components of a DEF, and its nets on request."""

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise ReadError(f"{path} does not exist")
        self.design = None
        self.units = None
        self.die = None
        self.pins = {}
        self.components = {}
        with open(self.path) as handle:
            header = []
            for line in handle:
                if line.startswith("COMPONENTS"):
                    self._read_components(handle, line)
                    continue
                if line.startswith("PINS"):
                    self._read_pins(handle, line)
                    continue
                if line.startswith("NETS") or line.startswith("SPECIALNETS"):
                    break
                header.append(line)
        for line in header:
            if match := re.match(r"DESIGN\s+(\S+)\s*;", line):
                self.design = match.group(1)
            elif match := re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line):
                self.units = int(match.group(1))
            elif match := re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line):
                self.die = tuple(int(value) for value in match.groups())
        if self.design is None or self.units is None or self.die is None:
            raise ReadError(f"{path} has no DESIGN, UNITS or rectangular DIEAREA")

    def um(self, value):
        return value / self.units

    def _read_components(self, handle, first):
        for text in statements([first] + list(_until(handle, "END COMPONENTS")), "COMPONENTS"):
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, x, y, orientation = match.groups()
                self.components[name.replace("\\", "")] = (master, int(x), int(y), orientation)

    def _read_pins(self, handle, first):
        for text in statements([first] + list(_until(handle, "END PINS")), "PINS"):
            self._read_pin(text)

    def _read_pin(self, text):
        name = text.split()[1]
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        use = re.search(r"\+ USE (\S+)", text)
        pin = {
            "name": name,
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": [],
        }
        # Each port lists its layers, then its placement
        for port in re.split(r"\+ PORT\b", text):
            layers = re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not layers or not place:
                continue
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS.get(orientation)
            if turn is None:
                raise ReadError(f"pin {name} has orientation {orientation}")
            for layer, *corners in layers:
                x0, y0, x1, y1 = (int(value) for value in corners)
                ax, ay = turn(x0, y0)
                bx, by = turn(x1, y1)
                pin["shapes"].append((layer, min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y))
        self.pins[name] = pin

    def pin_edge(self, pin):
        """Die edge that a pin's shapes touch, and the centre of its shapes."""
        if not pin["shapes"]:
            return None, None, None
        x0 = min(shape[1] for shape in pin["shapes"])
        y0 = min(shape[2] for shape in pin["shapes"])
        x1 = max(shape[3] for shape in pin["shapes"])
        y1 = max(shape[4] for shape in pin["shapes"])
        die_x0, die_y0, die_x1, die_y1 = self.die
        touches = []
        if y1 >= die_y1:
            touches.append("north")
        if y0 <= die_y0:
            touches.append("south")
        if x0 <= die_x0:
            touches.append("west")
        if x1 >= die_x1:
            touches.append("east")
        if not touches:
            edge = "inside"
        elif len(touches) == 1:
            edge = touches[0]
        else:
            edge = "+".join(touches)
        return edge, self.um((x0 + x1) / 2), self.um((y0 + y1) / 2)

    def box_of(self, name, sizes):
        """Placed box of a component in um, given master sizes in um."""
        master, x, y, orientation = self.components[name]
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (self.um(x), self.um(y), self.um(x) + width, self.um(y) + height)

    def masters(self, wanted):
        return sorted(name for name, entry in self.components.items() if entry[0] == wanted)

    def nets(self, special=False):
        """Statements of the NETS (or SPECIALNETS) section, one at a time."""
        section = "SPECIALNETS" if special else "NETS"
        with open(self.path) as handle:
            yield from statements(handle, section)


def _until(handle, end):
    for line in handle:
        yield line
        if line.startswith(end):
            return


def read_lef_macros(path):
    """Macros of a LEF: size, pins with direction, use and shapes, obstructions."""
    path = Path(path)
    if not path.is_file():
        raise ReadError(f"{path} does not exist")
    macros = {}
    macro = None
    pin = None
    in_obs = False
    layer = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO" and macro is None:
            macro = {"name": words[1], "size": None, "pins": {}, "obs": {}, "class": None}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
            macro = None
        elif key == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "CLASS" and pin is None and not in_obs:
            macro["class"] = words[1]
        elif key == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            layer = None
        elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
            pin = None
        elif key == "OBS":
            in_obs = True
            layer = None
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].rstrip(";")
        elif key == "USE" and pin is not None:
            pin["use"] = words[1].rstrip(";")
        elif key == "LAYER":
            layer = words[1].rstrip(";")
            if in_obs:
                macro["obs"].setdefault(layer, [])
        elif key == "RECT" and layer is not None:
            values = [float(word) for word in words[1:5]]
            rectangle = (min(values[0], values[2]), min(values[1], values[3]),
                         max(values[0], values[2]), max(values[1], values[3]))
            if in_obs:
                macro["obs"][layer].append(rectangle)
            elif pin is not None:
                pin["shapes"].append((layer,) + rectangle)
    return macros


def table(headings, rows):
    """A reStructuredText simple table."""
    cells = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(headings, *cells)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip(), rule]
    for row in cells:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines
