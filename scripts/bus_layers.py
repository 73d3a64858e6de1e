#!/usr/bin/env python3
# ==========================================================================
# bus_layers.py : routed length of each long bus by layer
# ==========================================================================
# usage: scripts/bus_layers.py DEF OUTPUT --lef LEF... [--run TEXT]

import argparse
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_view import Def, ReadError, read_lef_macros, table  # noqa: E402

# ==========================================================================
# Buses
# ==========================================================================

# Each bus is a list of segments, from the station terminals that drive it
# to those that take it. A terminal pattern names an instance and its pin
# as INSTANCE/PIN, or a port of the level as PORT:NAME; only * and ? are
# wild. A segment's wires are the nets on a path from the first to the
# second through gates and repeaters, which catches the unnamed wires of
# the band as well as the named registers' own nets. A net goes to the
# first bus that claims it, so the release comes before the rest of the
# configuration bus and the bank response before the DMA.
CLUSTERS = "u_cluster?"
BUSES = [
    ("release", "Configuration release", "met3", [
        (["u_manager.cfg_release*/*"], ["u_station_*.out_cfg_release*/*"]),
        (["u_station_*.out_cfg_release*/*"], [f"{CLUSTERS}/cfg_release", f"{CLUSTERS}/lane_cfg_in_release",
                                              "u_stream_in.row*/*", "u_stream_out.row*/*"]),
        ([f"{CLUSTERS}/lane_cfg_out_release"], [f"{CLUSTERS}/cfg_release"]),
    ]),
    ("configuration", "Configuration bus", "met3", [
        (["u_manager.cfg_*/*"], ["u_station_*.out_cfg_*/*"]),
        (["u_station_*.out_cfg_*/*", "u_station_*.out_stream_row*/*"],
         [f"{CLUSTERS}/cfg_*", f"{CLUSTERS}/lane_cfg_in_*", "u_stream_in.row*/*", "u_stream_out.row*/*"]),
        ([f"{CLUSTERS}/lane_cfg_out_*"], [f"{CLUSTERS}/cfg_*"]),
    ]),
    ("events", "Cluster events", "met3", [
        ([f"{CLUSTERS}/event_*", f"{CLUSTERS}/lane_event_out_*"],
         ["u_station_*.out_event_*/*", f"{CLUSTERS}/lane_event_in_*"]),
        (["u_station_*.out_event_*/*"], ["u_manager.*/*"]),
    ]),
    ("credits", "Bank request credits", "met3", [
        (["u_crossbar.*/*"], [f"{CLUSTERS}/bank_req_credit", f"{CLUSTERS}/lane_credit_in"]),
        ([f"{CLUSTERS}/lane_credit_out"], [f"{CLUSTERS}/bank_req_credit"]),
    ]),
    ("bank_request", "Bank request", "met3", [
        ([f"{CLUSTERS}/bank_req_*", f"{CLUSTERS}/lane_req_out_*"],
         ["u_crossbar.gen_port*.u_queue.*/*", f"{CLUSTERS}/lane_req_in_*"]),
        (["u_crossbar.gen_port*.u_queue.*/*"], ["u_bank?.*/*"]),
    ]),
    ("bank_response", "Bank response", "met3", [
        (["u_bank?.out_*/*"], ["u_crossbar.gen_port*.u_station.rsp_*/*", "u_dma.response*/*"]),
        (["u_crossbar.gen_port*.u_station.rsp_*/*"], [f"{CLUSTERS}/bank_rsp_*", f"{CLUSTERS}/lane_rsp_in_*"]),
        ([f"{CLUSTERS}/lane_rsp_out_*"], [f"{CLUSTERS}/bank_rsp_*"]),
    ]),
    ("dma", "DMA to banks", "met5", [
        (["u_dma.u_request.*/*"], ["u_bank?.*/*", "u_manager.u_context?.u_input.*/*"]),
    ]),
    ("band", "Band link", "met5", [
        (["u_cluster1/b?_*", "u_cluster2/b?_*"], ["u_cluster1/b?_*", "u_cluster2/b?_*"]),
    ]),
    ("ring", "Ring and ring return", "met5", [
        (["PORT:ring_in_*"], ["u_ring_in.*/*"]),
        (["u_ring_in.*/*", f"{CLUSTERS}/ring_node_out_*", f"{CLUSTERS}/lane_ring_out_*", "u_node_*.out_*/*"],
         [f"{CLUSTERS}/ring_node_in_*", f"{CLUSTERS}/lane_ring_in_*", "u_node_*.out_*/*", "u_ring_out.*/*"]),
        (["u_ring_out.*/*"], ["PORT:ring_out_*"]),
    ]),
    ("scan", "Scan and scan returns", "met5", [
        (["PORT:scan_in*", f"{CLUSTERS}/scan_out*", f"{CLUSTERS}/lane_scan_out*", "scan_cross*/Q"],
         [f"{CLUSTERS}/scan_in*", f"{CLUSTERS}/lane_scan_in*", "scan_cross*/D", "PORT:scan_out*", "*/SCD"]),
    ]),
    ("stream_in", "Stream in", "west margin", [
        (["PORT:stream_in_*"], ["u_stream_in.*/*"]),
        (["u_stream_in.*/*"], ["u_cluster0/a?_in_*", "PORT:stream_in_*"]),
        (["u_cluster0/a?_in_ready"], ["u_stream_in.*/*"]),
    ]),
    ("stream_out", "Stream out", "east margin", [
        (["u_cluster3/a?_out_*"], ["u_stream_out.*/*"]),
        (["u_stream_out.*/*"], ["u_cluster3/a?_out_ready", "PORT:stream_out_*"]),
        (["PORT:stream_out_*"], ["u_stream_out.*/*"]),
    ]),
]

# The layer range that the flow holds a bus's long nets to (the bus plan's
# section on layers), and the span over which a net counts as long: the
# flow's own bound, measured here on the box round the routed wires. A net
# whose wires cross a cluster may also take the layer given over it.
PLANNED_RANGE = {
    "release": ("met3", "met4"), "configuration": ("met3", "met4"), "events": ("met3", "met4"),
    "credits": ("met3", "met4"), "bank_request": ("met3", "met4"), "bank_response": ("met3", "met4"),
    "dma": ("met3", "met4"), "band": ("met4", "met5"), "ring": ("met2", "met4"), "scan": ("met2", "met4"),
}
CROSSING_LAYER = "met5"
LONG_SPAN = 200.0

# Cells that end a path: registers, latches and clock gates, and macros
SEQUENTIAL = re.compile(r"__(s?df|s?dl[xr]|s?dlclkp|e?s?edf)")

# Repeaters pass a bus on; other gates count toward the depth at which a
# path stops being a bus wire. A station drives its wires through at most
# this many gates, such as a queue's head select; toward the next station
# the path may pass any gates.
REPEATER = re.compile(r"__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate|dlymetal|clkdlybuf)")
GATE_DEPTH = 2

# Pins that carry no bus: clocks, resets and scan controls; the scan data
# input counts only for the scan bus.
CONTROL_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "GCLK", "RESET_B", "SET_B", "SCE", "DE"}
SCAN_PIN = "SCD"

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("output")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
parser.add_argument("--run", default="", help="words that name the run of the layout")
arguments = parser.parse_args()

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def glob_regex(pattern):
    text = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.compile(text + "$")


# ==========================================================================
# Reading
# ==========================================================================

try:
    layout = Def(arguments.def_file)
    outputs = {}
    sizes = {}
    macros = set()
    for lef in arguments.lef:
        for name, macro in read_lef_macros(lef).items():
            outputs[name] = {pin for pin, entry in macro["pins"].items() if entry["direction"] in ("OUTPUT", "INOUT")}
            sizes[name] = macro["size"]
            if macro["class"] == "BLOCK":
                macros.add(name)
except ReadError as error:
    fail(f"read: {error}")
    sys.exit(1)

masters = {name: entry[0] for name, entry in layout.components.items()}
unknown = sorted({master for master in masters.values() if master not in outputs})
if unknown:
    fail(f"read: no LEF for the masters {' '.join(unknown[:4])}")
    sys.exit(1)


def is_stop(instance):
    master = masters[instance]
    return master in macros or SEQUENTIAL.search(master) is not None


def routed_lengths(text):
    """Length in um of each layer's wires in one net's ROUTED statement,
    and the half perimeter in um of the box round its wires."""
    lengths = defaultdict(float)
    xs, ys = [], []
    match = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) (.*?)(?= \+ (?!ROUTED|FIXED|COVER)\w|;)", text)
    if not match:
        return lengths, 0.0, (0, 0)
    for piece in re.split(r"\s(?:NEW|\+ ROUTED|\+ FIXED|\+ COVER)\s", " " + match.group(1)):
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        body = re.sub(r"RECT \( [^)]* \)", " ", piece)
        body = re.sub(r"VIRTUAL \( [^)]* \)", " ", body)
        previous = None
        for x_text, y_text in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", body):
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            if previous is not None:
                lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / layout.units
            previous = (x, y)
            xs.append(x)
            ys.append(y)
    span = (max(xs) - min(xs) + max(ys) - min(ys)) / layout.units if xs else 0.0
    extent = (min(xs), max(xs)) if xs else (0, 0)
    return lengths, span, extent


nets = {}
drivers = defaultdict(list)
for text in layout.nets():
    words = text.split()
    if len(words) < 2:
        continue
    name = words[1].replace("\\", "")
    use = re.search(r"\+ USE (\S+)", text)
    if use and use.group(1) in ("CLOCK", "POWER", "GROUND"):
        continue
    terminals = []
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0]):
        instance = instance.replace("\\", "")
        if instance == "PIN":
            terminals.append(("PORT", pin.replace("\\", "")))
        elif instance in masters:
            terminals.append((instance, pin.replace("\\", "")))
    lengths, span, extent = routed_lengths(text)
    nets[name] = {"terminals": terminals, "lengths": lengths, "span": span, "extent": extent}

if not nets:
    fail(f"read: {arguments.def_file} has no signal nets")
    sys.exit(1)

# Terminals by net and nets by terminal
terminal_net = {}
for name, net in nets.items():
    for terminal in net["terminals"]:
        terminal_net[terminal] = name


def is_output(terminal):
    instance, pin = terminal
    if instance == "PORT":
        return layout.pins.get(pin, {}).get("direction", "INPUT") in ("INPUT", "INOUT")
    return pin in outputs[masters[instance]]


instance_pins = defaultdict(list)
for terminal in terminal_net:
    if terminal[0] != "PORT":
        instance_pins[terminal[0]].append(terminal)

# ==========================================================================
# Tracing
# ==========================================================================


def terminal_text(terminal):
    instance, pin = terminal
    return f"PORT:{pin}" if instance == "PORT" else f"{instance}/{pin}"


def matching(patterns, want_output, scan):
    regexes = [glob_regex(pattern) for pattern in patterns]
    found = []
    for terminal in terminal_net:
        if terminal[1] in CONTROL_PINS or (terminal[1] == SCAN_PIN and not scan):
            continue
        if is_output(terminal) != want_output:
            continue
        text = terminal_text(terminal)
        if any(regex.match(text) for regex in regexes):
            found.append(terminal)
    return found


def gates_through(instance):
    return 0 if REPEATER.search(masters[instance]) else 1


def cone(start_nets, scan, forward, depth=None):
    """Nets reached from the start through repeaters and gates, with the
    least count of gates on the way to each, up to a depth if given."""
    depth = GATE_DEPTH if depth is None and forward else depth
    limit = depth if depth is not None else len(nets)
    reached = {net: 0 for net in start_nets}
    queue = sorted(start_nets)
    while queue:
        net = queue.pop()
        for terminal in nets[net]["terminals"]:
            instance, pin = terminal
            if instance == "PORT" or is_stop(instance) or is_output(terminal) == forward:
                continue
            if forward and pin in CONTROL_PINS:
                continue
            gates = reached[net] + gates_through(instance)
            if gates > limit:
                continue
            for other in instance_pins[instance]:
                if is_output(other) != forward:
                    continue
                if not forward and (other[1] in CONTROL_PINS or (other[1] == SCAN_PIN and not scan)):
                    continue
                following = terminal_net[other]
                if gates < reached.get(following, limit + 1):
                    reached[following] = gates
                    queue.append(following)
    return reached


owner = {}
members = {}
for key, title, layer, segments in BUSES:
    scan = key == "scan"
    claimed = set()
    for sources, sinks in segments:
        source_terminals = matching(sources, True, scan)
        sink_terminals = matching(sinks, False, scan)
        if not source_terminals or not sink_terminals:
            fail(f"bus/{key}: {'sources ' + ' '.join(sources) if not source_terminals else 'sinks ' + ' '.join(sinks)}"
                 f" match no terminal")
            continue
        forward = cone({terminal_net[terminal] for terminal in source_terminals}, scan, True)
        backward = cone({terminal_net[terminal] for terminal in sink_terminals}, scan, False, None)
        claimed |= forward.keys() & backward.keys()
    members[key] = sorted(net for net in claimed if net not in owner)
    for net in members[key]:
        owner[net] = key

# ==========================================================================
# Lengths
# ==========================================================================

layers = sorted({layer for net in nets.values() for layer in net["lengths"]},
                key=lambda name: (not name.startswith("li"), name))
total_routed = sum(sum(net["lengths"].values()) for net in nets.values())
if total_routed == 0:
    fail(f"routes: {arguments.def_file} has no routed signal wires")

rows = []
for key, title, planned, segments in BUSES:
    lengths = defaultdict(float)
    for net in members[key]:
        for layer, length in nets[net]["lengths"].items():
            lengths[layer] += length
    total = sum(lengths.values())
    if not members[key]:
        fail(f"bus/{key}: no net found")
    elif total == 0:
        fail(f"bus/{key}: {len(members[key])} nets and no routed wire")
    else:
        print(f"bus/{key}: {len(members[key])} nets, {total / 1000:.2f} mm")
    top_layer = max(lengths, key=lengths.get) if total else "-"
    rows.append([title, planned, len(members[key])]
                + [f"{lengths[layer] / 1000:.2f}" if lengths[layer] else "-" for layer in layers]
                + [f"{total / 1000:.2f}", top_layer])

# Clusters along x, from their placement and LEF size, in DEF units
cluster_spans = []
for name, (master, x, y, orientation) in layout.components.items():
    if master in sizes and master in macros and master.startswith("cgra_cluster"):
        width = sizes[master][0] if orientation in ("N", "S", "FN", "FS") else sizes[master][1]
        cluster_spans.append((x, x + round(width * layout.units)))
if not cluster_spans:
    fail("read: no cluster placed in the DEF")
    sys.exit(1)


def crosses_cluster(net):
    west, east = nets[net]["extent"]
    return any(west < x0 and east > x1 for x0, x1 in cluster_spans)


long_rows = []
crossing_count = 0
for key, title, planned, segments in BUSES:
    long_nets = [net for net in members[key] if nets[net]["span"] > LONG_SPAN]
    lengths = defaultdict(float)
    on_range = 0.0
    for net in long_nets:
        if key in PLANNED_RANGE:
            low, high = PLANNED_RANGE[key]
            if crosses_cluster(net) and high < CROSSING_LAYER:
                high = CROSSING_LAYER
                crossing_count += 1
        for layer, length in nets[net]["lengths"].items():
            lengths[layer] += length
            if key in PLANNED_RANGE and low <= layer <= high:
                on_range += length
    total = sum(lengths.values())
    if key in PLANNED_RANGE:
        low, high = PLANNED_RANGE[key]
        share = f"{100.0 * on_range / total:.0f}%" if total else "-"
        planned_range = f"{low}-{high}"
    else:
        share = "-"
        planned_range = "any"
    long_rows.append([title, planned_range, len(long_nets)]
                     + [f"{lengths[layer] / 1000:.2f}" if lengths[layer] else "-" for layer in layers]
                     + [f"{total / 1000:.2f}", share])

if failures:
    print(f"bus layers: {len(failures)} failed")
    sys.exit(1)

run = f"   ({arguments.run or 'run not named'})."
lines = [
    f".. Generated by scripts/bus_layers.py from {arguments.def_file}",
    run,
    "   Edit the script, not this file.",
    "",
]
lines += textwrap.fill(
    f"The table gives the routed length of each long bus of ``{layout.design}`` on each layer, in mm, "
    f"from the wires of the final DEF. A bus holds the nets on the paths from the registers or pins "
    f"of one station to those of the next, where the path leaves the first station through repeaters "
    f"and at most {GATE_DEPTH} gates. The planned layer is that of the bus plan in the band, or the margin "
    f"that a stream port runs in.", width=78).split("\n") + [""]
lines += table(["Bus", "Planned", "Nets"] + layers + ["Total", "Most on"], rows)
lines.append("")
lines += textwrap.fill(
    f"The second table takes only the nets of each bus whose routed wires span more than {LONG_SPAN:.0f} um, "
    f"which the flow holds to the bus's layer range, and gives the share of their wire on that range; "
    f"a net whose wires cross a cluster may also take {CROSSING_LAYER} over it ({crossing_count} nets).",
    width=78).split("\n") + [""]
lines += table(["Bus", "Range", "Nets"] + layers + ["Total", "On range"], long_rows)
lines.append("")
Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.output).write_text("\n".join(lines))
print(f"bus layers: passed, {len(rows)} buses written to {arguments.output}")
