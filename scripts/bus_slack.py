#!/usr/bin/env python3
# ==========================================================================
# bus_slack.py : bus segment slack table from flat timing
# ==========================================================================

import re
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLAT = ROOT / "build" / "flat"
INCLUDE = ROOT / "doc" / "bus_plan_slack.rst"

# The ECO'd levels' runs, whose table stays beside them and leaves the
# plan's table to the frozen layout
if sys.argv[1:] == ["--eco"]:
    FLAT = ROOT / "build" / "flat_eco"
    INCLUDE = FLAT / "bus_plan_slack.rst"
elif sys.argv[1:]:
    sys.exit("usage: scripts/bus_slack.py [--eco]")

# Setup binds at the slow corner and hold at the fast one.
SETUP_RUN = "func_ss_100C_1v60"
HOLD_RUN = "func_ff_n40C_1v95"
RUNS = ["func_ss_100C_1v60", "func_ff_n40C_1v95", "shift_ss_100C_1v60", "shift_ff_n40C_1v95"]

# Section of the bus plan that includes the table
SECTION = 11

BUSES = [
    ("bank", "Bank request and response", "bank request and response buses"),
    ("configuration", "Configuration bus", "configuration bus"),
    ("event", "Cluster events", "cluster events"),
    ("dma", "DMA to banks", "DMA paths to the banks and back"),
    ("band", "Band link", "band link"),
    ("ring", "Ring", "ring"),
    ("stream", "Stream ports", "stream ports"),
]

# Difference between flat and cluster slack that counts as a budget miss
BUDGET_TOLERANCE_NS = 0.05

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


# ==========================================================================
# Reading the runs
# ==========================================================================

def read_record(run):
    path = FLAT / run / "run.txt"
    if not path.is_file():
        fail(f"{run}: no run record {path.relative_to(ROOT)}; run scripts/flat_timing.sh first")
        return None
    record = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        record[key] = value.strip()
    if record.get("status") != "passed":
        fail(f"{run}: the run did not pass (status {record.get('status', 'missing')})")
    return record


def read_segments(run):
    path = FLAT / run / "segments.txt"
    if not path.is_file():
        fail(f"{run}: no segment table")
        return {}
    segments = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = [field.strip() for field in line.split(" | ")]
        bus, name, setup, hold, sram = fields[:5]
        segments[(bus, name)] = {
            "setup": setup, "hold": hold, "sram": sram == "1",
            "setup_ends": fields[5:7], "hold_ends": fields[7:9],
        }
    if not segments:
        fail(f"{run}: the segment table is empty")
    return segments


def read_pairs(path):
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value.strip()
    return values


def read_port_slack(path):
    groups = {}
    slack = {}
    for line in path.read_text().splitlines():
        if line.startswith("# group "):
            _, _, group, direction, *patterns = line.split()
            groups[group] = (direction, patterns)
        elif line.strip() and not line.startswith("#"):
            group, instance, setup, hold = line.split()
            slack[(group, instance)] = (setup, hold)
    return groups, slack


# ==========================================================================
# Cluster port budgets from its constraints
# ==========================================================================

def glob_regex(pattern):
    text = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.compile(text + "$")


def read_budgets(sdc_path):
    """Port pattern lists by variable, then delays by variable."""
    text = sdc_path.read_text().replace("\\\n", " ")
    sets = {}
    for name, body in re.findall(r"^set\s+(\w+)\s+\[get_ports\s+(.+?)\]\s*$", text, re.M):
        sets[name] = body.strip("{} ").split()
    budgets = []
    for command, bound, value, name in re.findall(
            r"^(set_input_delay|set_output_delay)\s+\{\*\}\$\w+\s+-(max|min)\s+([\d.]+)\s+\$(\w+)", text, re.M):
        for pattern in sets.get(name, []):
            budgets.append((glob_regex(pattern), command.split("_")[1], bound, float(value)))
    return budgets


def group_budget(budgets, patterns):
    sample = patterns[0].replace("?", "0").replace("*", "[0]")
    found = {}
    for regex, direction, bound, value in budgets:
        if regex.match(sample) and bound not in found:
            found[bound] = value
    return found.get("max")


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def port_budget_rows(run):
    cluster_path = FLAT / run / "level_cgra_cluster.txt"
    top_path = FLAT / run / "level_inola_cgra.txt"
    flat_path = FLAT / run / "flat_ports.txt"
    for path in (cluster_path, top_path, flat_path):
        if not path.is_file():
            fail(f"{run}: missing {path.name}")
            return []
    groups, cluster = read_port_slack(cluster_path)
    _, top = read_port_slack(top_path)
    _, flat = read_port_slack(flat_path)
    mode = run.split("_")[0]
    budgets = read_budgets(ROOT / "constraints" / "cgra_cluster" / f"{mode}.sdc")
    instances = sorted({instance for _, instance in flat})

    rows = []
    for group, (direction, patterns) in groups.items():
        own = number(cluster[(group, "-")][0])
        worst = None
        for instance in instances:
            value = number(flat.get((group, instance), ("none",))[0])
            if value is not None and (worst is None or value < worst[0]):
                worst = (value, instance, number(top.get((group, instance), ("none",))[0]))
        rows.append({
            "group": group, "direction": direction, "budget": group_budget(budgets, patterns),
            "cluster": own, "flat": worst[0] if worst else None,
            "instance": worst[1] if worst else "-", "top": worst[2] if worst else None,
        })
    return rows


# ==========================================================================
# Placement of the top's stations
# ==========================================================================

# Station registers by instance prefix, with the planned x range in um
# (west end of the band at the channel beside cluster 1, east end at the
# channel beside cluster 2, banks by their SRAM column).
WEST_END = (603, 827)
EAST_END = (3955, 4179)
COLUMNS = {0: (623, 1306), 1: (623, 1306), 2: (1326, 2009), 3: (1326, 2009),
           4: (2772, 3455), 5: (2772, 3455), 6: (3475, 4159), 7: (3475, 4159)}
CENTRE = (2049, 2732)

STATIONS = (
    [(f"u_crossbar.gen_port[{port}].u_queue", "band-end request queue", WEST_END if port < 2 else EAST_END)
     for port in range(4)]
    + [(f"u_crossbar.gen_port[{port}].u_station", "band-end response station", WEST_END if port < 2 else EAST_END)
       for port in range(4)]
    + [(f"u_bank{bank}.u_input.", "bank input register", COLUMNS[bank]) for bank in range(8)]
    + [(f"u_bank{bank}.out_", "bank output register", COLUMNS[bank]) for bank in range(8)]
    + [
        ("u_manager.cfg_", "manager configuration register", CENTRE),
        ("u_station_west.", "west band-end station", WEST_END),
        ("u_station_east.", "east band-end station", EAST_END),
        ("u_dma.u_request.", "DMA request buffer", CENTRE),
        ("u_dma.response", "DMA response queue", CENTRE),
        ("u_stream_in.u_buffer.", "stream_in pin register", (0, 20)),
        ("u_stream_out.u_buffer.", "stream_out pin register", (4762, 4782)),
        ("u_ring_in.", "ring_in pin register", (0, 20)),
        ("u_ring_out.", "ring_out pin register", (0, 20)),
        ("u_node_manager.out_", "ring node 4 output", (623, 4159)),
        ("u_node_memory.out_", "ring node 5 output", (623, 4159)),
        ("u_node_system.out_", "ring node 6 output", (623, 4159)),
    ]
)


def station_rows(def_path):
    """Mean and spread of the placed x of each station's cells."""
    placed = {prefix: [] for prefix, _, _ in STATIONS}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = inside and re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) -?\d+ \)", line)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            for prefix in placed:
                if name.startswith(prefix):
                    placed[prefix].append(int(match.group(2)) / 1000.0)
    rows = []
    for prefix, role, planned in STATIONS:
        xs = placed[prefix]
        if not xs:
            fail(f"placement: no cells of {prefix} in {def_path.name}")
            continue
        mean = sum(xs) / len(xs)
        verdict = "as planned" if planned[0] - 50 <= mean <= planned[1] + 50 else "away from plan"
        shown_name = prefix.rstrip(".") + ("*" if prefix.endswith("_") else "")
        rows.append([f"``{shown_name}``", role, f"{planned[0]} to {planned[1]}",
                     f"{mean:.0f}", f"{min(xs):.0f} to {max(xs):.0f}", verdict])
    return rows


# ==========================================================================
# Formatting
# ==========================================================================

def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def shown(value):
    return "no path" if value in (None, "none") else f"{float(value):.2f}"


def parasitics_basis(record):
    kinds = {record.get(f"parasitics_{level}", "").split()[0] for level in ("cgra_cluster", "inola_cgra")}
    return "extracted" if kinds == {"extracted"} else "estimate"


# ==========================================================================
# Main
# ==========================================================================

records = {run: read_record(run) for run in RUNS}
setup_segments = read_segments(SETUP_RUN)
hold_segments = read_segments(HOLD_RUN)

# Both runs of the table must rest on the same databases.
setup_record = records[SETUP_RUN] or {}
hold_record = records[HOLD_RUN] or {}
for key in ("database_cgra_cluster", "database_inola_cgra"):
    if setup_record.get(key) != hold_record.get(key):
        fail(f"{SETUP_RUN} and {HOLD_RUN} differ in {key}: {setup_record.get(key)} and {hold_record.get(key)}")
if set(setup_segments) != set(hold_segments):
    fail(f"{SETUP_RUN} and {HOLD_RUN} report different segments")
    setup_segments = {}
for key, values in setup_segments.items():
    if values["setup"] == "none" or hold_segments.get(key, {}).get("hold", "none") == "none":
        fail(f"segment {key[0]}/{key[1]} has no path")

if failures:
    print(f"bus slack: {len(failures)} failed")
    sys.exit(1)

basis = parasitics_basis(setup_record)
commits = sorted({setup_record["commit"], hold_record["commit"]})
commit_text = " and ".join(commits)
stages = ", ".join(f"{level} {setup_record[f'stage_{level}']}" for level in ("cgra_cluster", "inola_cgra"))
script = Path(__file__).relative_to(ROOT)

# ==========================================================================
# Generated include
# ==========================================================================

def paragraph(text):
    return textwrap.fill(text, width=78).split("\n") + [""]


def heading(number, title):
    text = f"{SECTION}.{number} {title}"
    return [text, "-" * len(text), ""]


def parasitics_text(record):
    level_text = {
        "estimated_placement": "from its placement",
        "estimated_global_routing": "from its global route",
    }
    parts = []
    for level, name in (("cgra_cluster", "cluster"), ("inola_cgra", "top")):
        kind = record[f"parasitics_{level}"]
        parts.append(f"the {name}'s {level_text.get(kind, 'by extraction')}")
    return " and ".join(parts)


lines = [
    f".. Generated by {script} from the flat timing of stage {stages} at commit "
    f"{commit_text}. Edit the script, not this file.",
    "",
    ".. ===========================================================================",
    ".. bus_plan_slack.rst : flat slack of every long-bus segment",
    ".. ===========================================================================",
    "",
]

text = (f"The figures come from the flat timing run of {setup_record['date']} on the databases of "
        f"stage {stages}, at commit {commit_text}. Setup slack is taken at ss_100C_1v60 "
        f"with maximum wire values and hold slack at ff_n40C_1v95 with minimum wire values, both "
        f"in the functional mode, with propagated clocks.")
lines += paragraph(text)
if basis == "estimate":
    text = (f"The parasitics are estimated, {parasitics_text(setup_record)}, so every figure is an "
            f"estimate. The SRAM has a typical view only, and a figure whose path passes through an "
            f"SRAM stays an estimate after extraction too.")
else:
    text = ("The parasitics of both levels are extracted. The SRAM has a typical view only, so a "
            "figure whose path passes through an SRAM is an estimate.")
lines += paragraph(text)
newer = sorted({name for level in ("cgra_cluster", "inola_cgra")
                for name in setup_record.get(f"newer_{level}", "none").split() if name != "none"})
if newer:
    lines += paragraph(f"The files {' '.join(newer)} were changed after the databases were written, "
                       f"so the figures may not reflect them.")
if setup_record.get("changed", "none") != "none":
    lines += paragraph(f"The work tree differed from the commit in {setup_record['changed'].strip()} "
                       f"when the databases were read.")

subsection = 0
for bus, title, phrase in BUSES:
    rows = []
    for (row_bus, name), values in setup_segments.items():
        if row_bus != bus:
            continue
        hold = hold_segments[(row_bus, name)]
        notes = [basis]
        if values["sram"] or hold["sram"]:
            notes.append("SRAM typical view")
        rows.append([name, shown(values["setup"]), shown(hold["hold"]), ", ".join(notes)])
    if not rows:
        fail(f"bus {bus} has no segments")
        continue
    subsection += 1
    lines += heading(subsection, title)
    lines += paragraph(f"The table gives the flat slack of each segment of the {phrase}.")
    lines += table(["Segment", "Setup (ns)", "Hold (ns)", "Basis"], rows)
    lines.append("")

# Worst paths of every run
summary_rows = []
for run in RUNS:
    path = FLAT / run / "summary.txt"
    if not path.is_file():
        fail(f"{run}: no summary")
        continue
    values = read_pairs(path)
    summary_rows.append([values["mode"], values["corner"], values["setup_ns"], values["setup_tns"],
                         values["hold_ns"], values["hold_tns"]])
subsection += 1
lines += heading(subsection, "Whole array")
lines += paragraph("The table gives the worst flat slack of each mode and corner, over all paths.")
lines += table(["Mode", "Corner", "Setup (ns)", "Setup TNS (ns)", "Hold (ns)", "Hold TNS (ns)"], summary_rows)
lines.append("")

# Placement of the stations
def_path = ROOT / setup_record["database_inola_cgra"].split()[0].replace(".odb", ".def")
if def_path.is_file():
    placement = station_rows(def_path)
    subsection += 1
    lines += heading(subsection, "Placed stations")
    lines += paragraph(
        f"The table gives the placed x position of the cells of each station of the top, from "
        f"{def_path.relative_to(ROOT)}, against the x range that the floorplan plans for it. A "
        f"station counts as planned when its mean lies within 50 um of that range.")
    lines += table(["Station", "Role", "Planned x (um)", "Mean x (um)", "Spread (um)", "Placement"], placement)
    lines.append("")
else:
    fail(f"placement: no {def_path.relative_to(ROOT)} beside the database of the run")

# Cluster port budgets
budget_rows = port_budget_rows(SETUP_RUN)
subsection += 1
lines += heading(subsection, "Cluster port budgets")
lines += paragraph(
    "The table compares the cluster's own setup slack on each port group, timed against the "
    "budget of its functional constraints, with the worst flat setup slack through the same "
    "ports of any instance. Where the flat slack is the lower, the top takes more time than "
    "the budget leaves it, and the budget is short by the difference.")
rows = []
for row in budget_rows:
    if row["cluster"] is None or row["flat"] is None:
        difference = "-"
    else:
        difference = f"{row['flat'] - row['cluster']:+.2f}"
    budget = "-" if row["budget"] is None else f"{row['budget']:.2f}"
    rows.append([row["group"], budget, shown(row["cluster"]), shown(row["flat"]), row["instance"], difference])
lines += table(["Port group", "Budget (ns)", "Cluster (ns)", "Flat (ns)", "Worst instance", "Flat - cluster"], rows)

INCLUDE.write_text("\n".join(lines) + "\n")
print(f"wrote {INCLUDE.relative_to(ROOT)}")

# ==========================================================================
# Reports in the build folder
# ==========================================================================

report = ["# Worst flat slack by mode and corner", ""]
for row in summary_rows:
    report.append("{:6} {:14} setup {:>9} tns {:>10}  hold {:>8} tns {:>8}".format(*row))
for run in RUNS:
    path = FLAT / run / "boundary_paths.txt"
    if path.is_file():
        report += ["", f"# Ten worst paths across a cluster boundary, {run}", path.read_text().rstrip()]
(FLAT / "summary.txt").write_text("\n".join(report) + "\n")
print(f"wrote {(FLAT / 'summary.txt').relative_to(ROOT)}")

report = ["# group | direction | budget_ns | cluster_ns | flat_ns | instance | top_ns | flat-cluster | verdict"]
mismatches = 0
for run in ("func_ss_100C_1v60", "shift_ss_100C_1v60"):
    report.append(f"# {run}")
    for row in port_budget_rows(run):
        verdict = "-"
        if row["cluster"] is not None and row["flat"] is not None:
            difference = row["flat"] - row["cluster"]
            if difference < -BUDGET_TOLERANCE_NS:
                verdict = f"MISMATCH budget short by {-difference:.2f} ns"
                mismatches += 1
            elif difference > BUDGET_TOLERANCE_NS:
                verdict = f"budget spare {difference:.2f} ns"
            else:
                verdict = "matches"
            difference = f"{difference:+.3f}"
        else:
            difference = "-"
        report.append(" | ".join(str(value) for value in (
            row["group"], row["direction"], row["budget"], row["cluster"], row["flat"],
            row["instance"], row["top"], difference, verdict)))
(FLAT / "port_budgets.txt").write_text("\n".join(report) + "\n")
print(f"wrote {(FLAT / 'port_budgets.txt').relative_to(ROOT)}: {mismatches} budget mismatches")

if failures:
    print(f"bus slack: {len(failures)} failed")
    sys.exit(1)
print("bus slack: passed")
