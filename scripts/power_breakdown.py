#!/usr/bin/env python3
# ==========================================================================
# power_breakdown.py : power of a sign-off run by part
# ==========================================================================
"""usage: scripts/power_breakdown.py TABLE [--activity FILE] [--report FILE]
           [--limits FILE] [--block CELL=REPORT] [--enables FILE [--within INSTANCE]]
       scripts/power_breakdown.py --before TABLE --after TABLE [options]

Breaks the power of one level's sign-off run down by part and prints the
result as reStructuredText tables, which are generated: run the script
again rather than edit them. TABLE is the run's power by instance
(build/signoff/LEVEL/power/instances.tsv). The run's activity and report
are read from beside it unless named. With a report, the parts must add up
to its power_mw within 0.1 mW: a hard block whose row holds no power counts
at the power of its own run (by default the report of the run beside this
one), and each macro gets the allowance of the level's limits (by default
signoff/LEVEL.limits.toml). The counts of scripts/load_enables.sh give the
share of clock edges at which each register loads; --within names the
instance of the bench whose counts a block's table takes.
"""

import argparse
import json
import math
import os
import re
import statistics
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 0.1

SEQUENTIAL = re.compile(r"__(s?e?df|dl[xr])")
CLOCK_GATE = re.compile(r"__s?dlclkp")
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode|conb)")
BUFFER = re.compile(r"__(clk)?(buf|inv|dlybuf)")
CLOCK_TREE = re.compile(r"^(clkbuf_|clkinv_|late_clock)|_clock$|clk_pin_buffer$|^ring_clk_port_")
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CLOCK_PINS = ("CLK", "CLK_N", "GATE", "GATE_N")
OUTPUT_PINS = ("Q", "Q_N")


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def warn(message):
    print(f"power_breakdown: {message}", file=sys.stderr)


def milliwatts(watts):
    return watts * 1e3


# ==========================================================================
# Inputs
# ==========================================================================

class Row:
    def __init__(self, instance, cell, internal, switching, leakage, total):
        self.instance = instance
        self.cell = cell
        self.internal = internal
        self.switching = switching
        self.leakage = leakage
        self.total = total


def read_table(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)} in the header")
        index = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            instance, cell = fields[index[0]], fields[index[1]]
            if not instance or not cell:
                fail(f"{path}:{number}: no instance or cell name")
            try:
                values = [float(fields[column]) for column in index[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power column is not a number")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: a power column is not finite")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-15 + 1e-6 * sum(map(abs, values[:3])):
                fail(f"{path}:{number}: internal, switching and leakage power do not add up to total_w")
            rows.append(Row(instance, cell, internal, switching, leakage, total))
    if not rows:
        fail(f"{path} holds no instance")
    return rows


# Toggle rate per second and static probability of each pin, by INSTANCE.PIN
def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: cannot read this activity line")
            try:
                rate, probability = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path}:{number}: rate or probability is not a number")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, probability)
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_report(path):
    try:
        report = json.load(open(path))
        figures = report["figures"]
        power = float(figures["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no power_mw ({error})")
    return report.get("top", ""), figures, power


# Loads and clock edges of each register, by its path under the bench's
# design top, from scripts/load_enables.sh
def read_enables(path, within):
    enables = {}
    prefix = within + "." if within else ""
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if len(fields) != 5 or fields[0] != "LOAD" or not fields[3].isdigit() or not fields[4].isdigit():
                fail(f"{path}:{number}: cannot read this count line")
            name = f"{fields[1]}.{fields[2]}"
            if not name.startswith(prefix):
                continue
            enables[name[len(prefix):]] = (int(fields[3]), int(fields[4]))
    if not enables:
        fail(f"{path}: no register under {within or 'the top'}")
    return enables


def read_allowance(path):
    try:
        limits = tomllib.load(open(path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: {error}")
    return {cell: float(value) for cell, value in limits.get("power", {}).get("macro_mw", {}).items()}


# ==========================================================================
# One run
# ==========================================================================

class Run:
    def __init__(self, table, options):
        self.table = table
        self.rows = read_table(table)
        run_dir = os.path.dirname(os.path.dirname(os.path.abspath(table)))
        self.inputs = [table]

        def beside(given, *parts):
            if given:
                return given
            path = os.path.join(run_dir, *parts)
            return path if os.path.isfile(path) else None

        activity_path = beside(options.activity, "activity", "activity.tcl")
        self.activity = read_activity(activity_path) if activity_path else None
        report_path = beside(options.report, "report.json")
        self.level, self.figures, self.power_mw = read_report(report_path) if report_path else ("", {}, None)
        for path in (activity_path, report_path):
            if path:
                self.inputs.append(path)
        self.enables = read_enables(options.enables, options.within) if options.enables else None
        if options.enables:
            self.inputs.append(options.enables)

        # hard blocks at the power of their own runs
        self.block_mw = {}
        for given in options.block or []:
            cell, _, path = given.partition("=")
            if not path:
                fail(f"--block {given}: give CELL=REPORT")
            self.block_mw[cell] = read_report(path)[2]
            self.inputs.append(path)
        for row in self.rows:
            if self.is_macro(row) and row.total == 0 and row.cell not in self.block_mw:
                path = os.path.join(os.path.dirname(run_dir), row.cell, "report.json")
                if os.path.isfile(path):
                    self.block_mw[row.cell] = read_report(path)[2]
                    self.inputs.append(path)

        # allowance of each macro from the level's limits
        limits = options.limits
        if not limits and self.level:
            path = os.path.join(ROOT, "signoff", f"{self.level}.limits.toml")
            limits = path if os.path.isfile(path) else None
        self.allowance_mw = read_allowance(limits) if limits else {}
        if limits:
            self.inputs.append(limits)

        self.classify()
        self.registers = self.read_registers()
        if self.enables is not None and not any(name in self.enables for name in self.registers):
            fail(f"{options.enables}: no register of {table} is counted; --within names the instance of the bench")
        self.check_sum()

    @staticmethod
    def is_macro(row):
        return not row.cell.startswith("sky130_fd_sc_")

    def pin(self, instance, names):
        for name in names:
            found = self.activity.get(f"{instance}.{name}")
            if found:
                return found
        return None

    # ======================================================================
    # Parts
    # ======================================================================

    def classify(self):
        self.parts = {}
        self.blocks = []
        self.macros = []
        self.flops = []

        def add(part, group, row, milliwatt):
            entry = self.parts.setdefault(part, {"group": group, "count": 0, "mw": 0.0})
            entry["count"] += 1
            entry["mw"] += milliwatt

        for row in self.rows:
            own = milliwatts(row.total)
            if self.is_macro(row) and row.total == 0:
                if row.cell not in self.block_mw and self.power_mw is not None:
                    fail(f"{row.instance} ({row.cell}) holds no power in the table: give --block {row.cell}=REPORT")
                self.blocks.append(row)
                if row.cell in self.block_mw:
                    add(f"{row.cell} copies at their own run", "macro", row, self.block_mw[row.cell])
                else:
                    add(f"{row.cell} copies, no power given", "macro", row, 0.0)
            elif self.is_macro(row):
                self.macros.append(row)
                add(f"{macro_group(row.instance)}, Liberty view", "macro", row, own)
                if row.cell in self.allowance_mw:
                    add(f"{row.cell}, allowance", "macro", row, self.allowance_mw[row.cell])
            elif CLOCK_GATE.search(row.cell):
                add("Clock gates", "clock", row, own)
            elif SEQUENTIAL.search(row.cell):
                self.flops.append(row)
                add("Registers (flops and latches)", "sequential", row, own)
            elif CLOCK_TREE.search(row.instance) and BUFFER.search(row.cell):
                add("Clock tree buffers and inverters", "clock", row, own)
            elif PHYSICAL.search(row.cell):
                add("Fill, tap, antenna and tie cells", "combinational", row, own)
            else:
                add("Logic, buffers and repeaters", "combinational", row, own)
        self.total_mw = sum(entry["mw"] for entry in self.parts.values())

    def check_sum(self):
        if self.power_mw is None:
            return
        difference = self.total_mw - self.power_mw
        if abs(difference) > TOLERANCE_MW:
            parts = ", ".join(f"{name} {entry['mw']:.3f}" for name, entry in self.parts.items())
            fail(f"{self.table}: the parts add up to {self.total_mw:.3f} mW against the report's "
                 f"power_mw {self.power_mw:.3f} mW ({difference:+.3f}): {parts}")
        for group, total in self.groups().items():
            reported = self.figures.get(f"{group}_power_mw")
            if reported is not None and abs(total - reported) > TOLERANCE_MW:
                warn(f"{self.table}: the {group} parts give {total:.3f} mW against the report's {reported:.3f} mW")

    def groups(self):
        totals = {}
        for entry in self.parts.values():
            totals[entry["group"]] = totals.get(entry["group"], 0.0) + entry["mw"]
        return totals

    # ======================================================================
    # Registers
    # ======================================================================

    def read_registers(self):
        registers = {}
        for row in self.flops:
            name = register_of(row.instance, self.enables)
            registers.setdefault(name, []).append(row)
        self.core_rate = None
        self.edge_energy = {}
        if self.activity is None:
            return registers

        # Energy of one clock edge at each cell with its output idle, the
        # median over the flops of that cell whose output never changed
        rates = {}
        idle = {}
        smallest = {}
        for row in self.flops:
            clock = self.pin(row.instance, CLOCK_PINS)
            output = self.pin(row.instance, OUTPUT_PINS)
            rate = clock[0] if clock else 0.0
            rates[row.instance] = rate
            if rate <= 0:
                continue
            energy = row.internal / rate
            smallest[row.cell] = min(smallest.get(row.cell, energy), energy)
            if output is not None and output[0] == 0:
                idle.setdefault(row.cell, []).append(energy)
        self.clock_rate = rates
        self.core_rate = statistics.mode(rate for rate in rates.values() if rate > 0) if any(rates.values()) else None
        for cell, energy in smallest.items():
            self.edge_energy[cell] = statistics.median(idle[cell]) if cell in idle else energy
        return registers

    def clock_part(self, row):
        if self.activity is None:
            return None
        rate = self.clock_rate.get(row.instance, 0.0)
        return milliwatts(min(row.internal, self.edge_energy.get(row.cell, 0.0) * rate))

    def output_changed(self, row):
        output = self.pin(row.instance, OUTPUT_PINS)
        return output is not None and output[0] > 0

    # Load enable counts of a register, or None where none were counted
    def loads(self, register):
        if self.enables is None:
            return None
        return self.enables.get(register)


def macro_group(instance):
    return re.sub(r"\d+(?=\.|$)", "*", instance)


# The register of a flop, without its bit index. One-bit registers in an
# array keep their index where the load counts name them so.
def register_of(instance, enables=None):
    name = re.sub(r"\$.*$", "", instance)
    if enables and name in enables:
        return name
    return re.sub(r"\[\d+\]$", "", name)


def group_of(register):
    name = re.sub(r"\[\d+\]", "[*]", register)
    return re.sub(r"(?<=[a-z_])\d+(?=\.|$)", "*", name) if "." in name else name


def unit_of(register):
    return register.split(".")[0] if "." in register else "(top level)"


# ==========================================================================
# Register groups
# ==========================================================================

class Group:
    def __init__(self, name):
        self.name = name
        self.registers = []
        self.flops = 0
        self.mw = 0.0
        self.clock_mw = 0.0
        self.changed = 0
        self.widths = []
        self.counted_flops = 0
        self.loaded = 0.0
        self.idle_clock_mw = 0.0
        self.shares = []
        self.uncounted = 0
        self.clock_share = None


def collect_groups(run, key):
    groups = {}
    for register, rows in run.registers.items():
        group = groups.setdefault(key(register), Group(key(register)))
        group.registers.append(register)
        group.widths.append(len(rows))
        group.flops += len(rows)
        group.mw += milliwatts(sum(row.total for row in rows))
        if run.activity is not None:
            clock = sum(run.clock_part(row) for row in rows)
            group.clock_mw += clock
            group.changed += sum(1 for row in rows if run.output_changed(row))
            edges = sum(run.clock_rate[row.instance] for row in rows) / (run.core_rate or 1.0)
            group.clock_share = ((group.clock_share or 0.0) * (group.flops - len(rows)) + edges) / group.flops
        counts = run.loads(register)
        if counts is None:
            group.uncounted += len(rows)
            continue
        share = counts[0] / counts[1] if counts[1] else 0.0
        group.shares.append(share)
        group.counted_flops += len(rows)
        group.loaded += share * len(rows)
        if run.activity is not None:
            group.idle_clock_mw += clock * (1 - share)
    return groups


def bits_text(group):
    low, high = min(group.widths), max(group.widths)
    return f"{low}" if low == high else f"{low} to {high}"


def share_text(group):
    if not group.counted_flops:
        return "\\-"
    mean = 100 * group.loaded / group.counted_flops
    low, high = 100 * min(group.shares), 100 * max(group.shares)
    text = f"{mean:.1f}%" if high - low < 0.5 else f"{mean:.1f}% ({low:.0f} to {high:.0f})"
    return text + (", part" if group.uncounted else "")


def workload_text(run, group):
    if group.clock_share is not None and group.clock_share < 0.02:
        return "clock already gated"
    if group.counted_flops:
        kinds = {}
        for share in group.shares:
            kind = ("never loads" if share == 0 else "idle in most cycles" if share < 0.5 else
                    "loads in most cycles" if share < 0.99 else "loads every cycle")
            kinds[kind] = kinds.get(kind, 0) + 1
        if len(kinds) == 1:
            return next(iter(kinds))
        plural = {"never loads": "never load", "idle in most cycles": "idle in most cycles",
                  "loads in most cycles": "load in most cycles", "loads every cycle": "load every cycle"}
        counts = ", ".join(f"{count} {kind if count == 1 else plural[kind]}"
                           for kind, count in sorted(kinds.items(), key=lambda item: -item[1]))
        return f"of {len(group.shares)} copies, {counts}"
    if run.activity is None:
        return "\\-"
    if group.changed == 0:
        return "Q never changed, enable not counted"
    return f"Q changed in {group.changed} of {group.flops}"


# ==========================================================================
# Tables
# ==========================================================================

def number(value):
    return f"{0.0 if abs(value) < 0.0005 else value:.3f}"


def change(value):
    return f"{0.0 if abs(value) < 0.0005 else value:+.3f}"


# A simple table with its columns aligned, numbers to the right
def table(header, rows, numeric):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row, heading=False):
        text = []
        for column, cell in enumerate(row):
            right = column in numeric and not heading
            text.append(cell.rjust(widths[column]) if right else cell.ljust(widths[column]))
        return "  ".join(text).rstrip()

    return "\n".join([rule, line(header, True), rule] + [line(row) for row in cells[1:]] + [rule])


def show(title, text):
    print(title)
    print()
    print(text)
    print()


def parts_rows(run):
    order = ["own run", "no power given", "Liberty", "allowance", "Registers", "Clock tree", "Clock gates", "Logic", "Fill"]

    def rank(name):
        return next((position for position, word in enumerate(order) if word in name), len(order))

    return sorted(run.parts.items(), key=lambda item: (rank(item[0]), item[0]))


def print_parts(run):
    rows = [[name, entry["count"], number(entry["mw"]), entry["group"]] for name, entry in parts_rows(run)]
    rows.append(["Total", "", number(run.total_mw), ""])
    if run.power_mw is not None:
        rows.append(["Sign-off report, power_mw", "", number(run.power_mw), ""])
    show(f"Power of {run.level or run.table} by part (mW):",
         table(["Part", "Instances", "Power", "Sign-off group"], rows, {1, 2}))

    if run.figures:
        rows = []
        for group, total in sorted(run.groups().items()):
            reported = run.figures.get(f"{group}_power_mw")
            rows.append([group, number(total), number(reported) if reported is not None else "\\-"])
        show("The parts by the sign-off's groups, against its report (mW):",
             table(["Group", "This table", "Report"], rows, {1, 2}))

    if run.activity is not None:
        clocked = sum(1 for rate in run.clock_rate.values() if rate > 0)
        network = sum(entry["mw"] for entry in run.parts.values() if entry["group"] == "clock")
        if clocked:
            print(f"The clock network gives {1e3 * network / clocked:.2f} uW for each of the {clocked} registers "
                  f"whose clock pin toggles, beside the registers' own clock power.")
            print()


def print_macros(run):
    if not run.macros:
        return
    rows = []
    totals = [0.0] * 6
    for row in sorted(run.macros, key=lambda row: row.instance):
        values = [milliwatts(row.internal), milliwatts(row.switching), milliwatts(row.leakage),
                  milliwatts(row.total), run.allowance_mw.get(row.cell, 0.0)]
        counts = run.loads(register_of(row.instance))
        edges, gated = "\\-", "\\-"
        if counts and counts[1]:
            edges = f"{counts[0]} of {counts[1]}"
            values.append(milliwatts(row.internal * counts[0] / counts[1] + row.switching + row.leakage))
            gated = number(values[5])
        for position, value in enumerate(values):
            totals[position] += value
        rows.append([row.instance] + [number(value) for value in values[:5]] + [edges, gated])
    rows.append(["Total"] + [number(value) for value in totals[:5]] + ["", number(totals[5]) if run.enables else "\\-"])
    show("Macros with power of their own, from their Liberty views, and the limits' allowance (mW). "
         "Gated is the Liberty power with clk0 edges only where the macro samples an access:",
         table(["Instance", "Internal", "Switching", "Leakage", "Liberty", "Allowance", "Access edges", "Gated"],
               rows, {1, 2, 3, 4, 5, 6, 7}))


def print_units(run):
    units = collect_groups(run, unit_of)
    header = ["Unit", "Flops", "Power"]
    if run.activity is not None:
        header += ["Clock part", "Q changed"]
    if run.enables is not None:
        header.append("Idle clock")

    def unit_row(name, members):
        row = [name, sum(unit.flops for unit in members), number(sum(unit.mw for unit in members))]
        if run.activity is not None:
            row += [number(sum(unit.clock_mw for unit in members)), sum(unit.changed for unit in members)]
        if run.enables is not None:
            counted = any(unit.counted_flops for unit in members)
            row.append(number(sum(unit.idle_clock_mw for unit in members)) if counted else "\\-")
        return row

    rows = [unit_row(unit.name, [unit]) for unit in sorted(units.values(), key=lambda unit: (-unit.mw, unit.name))]
    rows.append(unit_row("Total", list(units.values())))
    show("Registers by unit (mW):", table(header, rows, set(range(1, len(header)))))


def group_header(run, ranked=False):
    header = ["Group", "Flops", "Bits", "Power"]
    if run.activity is not None:
        header += ["Clock part", "Q changed"]
    if run.enables is not None:
        header += ["Loads", "Idle clock"]
    header.append("On the workload")
    return (["Rank"] if ranked else []) + header


def group_row(run, group, rank=None):
    row = [group.name, group.flops, bits_text(group), number(group.mw)]
    if run.activity is not None:
        row += [number(group.clock_mw), group.changed]
    if run.enables is not None:
        row += [share_text(group), number(group.idle_clock_mw) if group.counted_flops else "\\-"]
    row.append(workload_text(run, group))
    return ([rank] if rank is not None else []) + row


def numeric_columns(header):
    return {column for column, name in enumerate(header)
            if name in ("Rank", "Flops", "Power", "Clock part", "Q changed", "Loads", "Idle clock")}


def print_groups(run):
    groups = collect_groups(run, group_of)
    header = group_header(run)
    rows = [group_row(run, group) for group in sorted(groups.values(), key=lambda group: group.name)]
    show("Register groups, each the same register in every copy of its module (mW):",
         table(header, rows, numeric_columns(header)))

    if run.activity is None:
        print("No activity was read, so the register groups are not ranked by clock power.")
        print()
        return
    wide = [group for group in groups.values() if min(group.widths) >= 8]
    wide.sort(key=lambda group: (-round(group.clock_mw, 6), group.name))
    header = group_header(run, ranked=True)
    rows = [group_row(run, group, rank) for rank, group in enumerate(wide, start=1)]
    show("Register groups of 8 bits or more, by the clock power of their flops (mW):",
         table(header, rows, numeric_columns(header)))


# ==========================================================================
# Comparison
# ==========================================================================

def print_comparison(before, after):
    names = [name for name, _ in parts_rows(before)]
    names += [name for name, _ in parts_rows(after) if name not in names]
    rows = []
    for name in names:
        old = before.parts.get(name, {}).get("mw", 0.0)
        new = after.parts.get(name, {}).get("mw", 0.0)
        rows.append([name, number(old), number(new), change(new - old)])
    rows.append(["Total", number(before.total_mw), number(after.total_mw), change(after.total_mw - before.total_mw)])
    show(f"Power of {after.level or after.table} by part, before and after (mW):",
         table(["Part", "Before", "After", "Change"], rows, {1, 2, 3}))

    for title, first, key, wide_only in (("Registers by unit", "Unit", unit_of, False),
                                         ("Register groups of 8 bits or more", "Group", group_of, True)):
        old_groups = collect_groups(before, key)
        new_groups = collect_groups(after, key)
        names = set(old_groups) | set(new_groups)
        if wide_only:
            names = {name for name in names if min((old_groups.get(name) or new_groups[name]).widths) >= 8}

        def power(groups, name):
            return groups[name].mw if name in groups else 0.0

        def flops(groups, name):
            return groups[name].flops if name in groups else 0

        rows = []
        for name in sorted(names, key=lambda name: (-max(power(old_groups, name), power(new_groups, name)), name)):
            rows.append([name, flops(old_groups, name), number(power(old_groups, name)),
                         flops(new_groups, name), number(power(new_groups, name)),
                         change(power(new_groups, name) - power(old_groups, name))])
        show(f"{title}, before and after (mW):",
             table([first, "Flops before", "Before", "Flops after", "After", "Change"], rows, {1, 2, 3, 4, 5}))


# ==========================================================================
# Main
# ==========================================================================

def shown(paths):
    here = os.getcwd() + os.sep
    return ", ".join(os.path.relpath(path) if os.path.abspath(path).startswith(here) else path for path in paths)


def main():
    summary, description = __doc__.split("\n\n")[:2]
    parser = argparse.ArgumentParser(usage=summary[len("usage: "):], description=description)
    parser.add_argument("table", nargs="?")
    parser.add_argument("--before")
    parser.add_argument("--after")
    parser.add_argument("--activity")
    parser.add_argument("--report")
    parser.add_argument("--limits")
    parser.add_argument("--block", action="append")
    parser.add_argument("--enables")
    parser.add_argument("--within", default="")
    options = parser.parse_args()

    if options.before or options.after:
        if not (options.before and options.after) or options.table:
            fail("give --before and --after, and no other table")
        if options.activity or options.report or options.enables:
            fail("--activity, --report and --enables name one run's inputs; a comparison reads each run's own")
        before = Run(options.before, options)
        after = Run(options.after, options)
        print(f".. Generated by scripts/power_breakdown.py from {shown(before.inputs)} (before) "
              f"and {shown(after.inputs)} (after)")
        print()
        print_comparison(before, after)
        return

    if not options.table:
        fail("give the run's table of power by instance")
    run = Run(options.table, options)
    print(f".. Generated by scripts/power_breakdown.py from {shown(run.inputs)}")
    print()
    print_parts(run)
    print_macros(run)
    print_units(run)
    print_groups(run)


if __name__ == "__main__":
    main()
