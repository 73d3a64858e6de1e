#!/usr/bin/env python3
# ==========================================================================
# exception_table.py : timing exceptions table from sign-off runs
# ==========================================================================
"""usage: scripts/exception_table.py COMMIT [RUN_DIR ...] [--out FILE]

Reads each run's report.json and, for every mode, the endpoint counts of
the constraints audit at the slow corner, and writes the table of timing
exceptions that the specification includes.
"""

import argparse
import hashlib
import json
import os
import re
import sys
import textwrap

CORNER = "ss_100C_1v60"
COMMANDS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")


def fail(message):
    sys.exit(f"exception_table: {message}")


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


# Source line and reason of one exception, the comment block above it
def read_exception(path, number):
    lines = open(path).read().split("\n")
    if number < 1 or number > len(lines):
        fail(f"{path} has no line {number}")
    command = lines[number - 1].strip()
    if not command.startswith(COMMANDS):
        fail(f"{path}:{number} holds no exception: {command}")
    index = number - 2
    while index >= 0 and lines[index].startswith(COMMANDS):
        index -= 1
    comment = []
    while index >= 0 and lines[index].startswith("#"):
        comment.insert(0, lines[index].lstrip("#").strip())
        index -= 1
    text = " ".join(part for part in comment if part and not set(part) <= {"="})
    if not text:
        fail(f"{path}:{number} has no comment above it")
    return " ".join(command.split()), text


# Endpoints that each exception covers, by level, command and mode
def read_run(run_dir, rows, totals):
    report_path = os.path.join(run_dir, "report.json")
    if not os.path.isfile(report_path):
        fail(f"no {report_path}")
    report = json.load(open(report_path))
    level = report.get("top")
    checks = report.get("checks", {})
    if report.get("verdict") != "PASS":
        fail(f"{report_path} says {report.get('verdict')}, not PASS")
    try:
        excepted = checks["exceptions"]["figures"]["excepted_endpoints"]["value"]
        timed = checks["constrained"]["figures"]["timed_endpoints"]["value"]
    except KeyError as missing:
        fail(f"{report_path} has no figure {missing}")
    timing_dir = os.path.join(run_dir, "timing")
    modes = sorted(os.listdir(timing_dir)) if os.path.isdir(timing_dir) else []
    if not modes:
        fail(f"no modes under {timing_dir}")
    counted = 0
    for mode in modes:
        audit = os.path.join(timing_dir, mode, CORNER, "audit.tsv")
        if not os.path.isfile(audit):
            fail(f"no {audit}")
        for line in open(audit):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "covers":
                continue
            if len(fields) != 4 or not fields[3].isdigit() or ":" not in fields[2]:
                fail(f"{audit}: unparsed line {line.strip()}")
            path, number = fields[2].rsplit(":", 1)
            local = os.path.relpath(path, os.getcwd()) if os.path.isabs(path) else path
            recorded = report.get("inputs", {}).get(local)
            if recorded is None or not os.path.isfile(local) or sha256(local) != recorded:
                fail(f"{local} is not the file that {report_path} read")
            command, reason = read_exception(local, int(number))
            key = (level, command, reason)
            row = rows.setdefault(key, {"reason": reason, "counts": {}})
            row["counts"][mode] = row["counts"].get(mode, 0) + int(fields[3])
            counted += int(fields[3])
    if counted != excepted:
        fail(f"{run_dir}: the audits cover {counted} endpoints and the report {excepted}")
    totals[level] = (excepted, timed, modes)


def write_table(rows, totals, commit, out):
    modes = sorted({mode for _, _, level_modes in totals.values() for mode in level_modes})
    header = ["Level", "Exception"] + [mode.capitalize() for mode in modes] + ["Reason"]
    body = []
    for (level, command, _), row in rows.items():
        body.append([f"``{level}``", f"``{command}``"] +
                    [str(row["counts"].get(mode, "\\-")) for mode in modes] + [row["reason"]])
    reason_width = 60
    widths = [max(len(cells[column]) for cells in [header] + body) for column in range(len(header) - 1)]
    widths.append(reason_width)
    rule = "  ".join("=" * width for width in widths)

    def format_row(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    counts = " and ".join(f"{excepted:,} of the {timed:,} timed endpoints of ``{level}``"
                          for level, (excepted, timed, _) in totals.items())
    text = (f"The table gives each timing exception of each level and the endpoints that it covers "
            f"in each mode at {CORNER}, from the constraints audit of the sign-off runs of "
            f"``make signoff`` at commit {commit}. An exception whose reason differs between the modes "
            f"has a row for each. Over both modes they cover {counts}.")
    lines = [
        ".. Generated by scripts/exception_table.py from the sign-off runs of commit",
        f".. {commit}. Do not edit.",
        "",
    ] + textwrap.wrap(text, 78, break_on_hyphens=False) + [
        "",
        rule,
        format_row(header),
        rule,
    ]
    for cells in body:
        reason = textwrap.wrap(cells[-1], reason_width, break_on_hyphens=False)
        lines.append(format_row(cells[:-1] + [reason[0]]))
        lines += [format_row([""] * (len(cells) - 1) + [part]) for part in reason[1:]]
    lines += [rule, ""]
    with open(out, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("commit")
    parser.add_argument("runs", nargs="*", default=["build/signoff/cgra_cluster", "build/signoff/inola_cgra"])
    parser.add_argument("--out", default="doc/exceptions.rst")
    arguments = parser.parse_args()
    if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
        fail(f"not a commit: {arguments.commit}")
    rows = {}
    totals = {}
    for run_dir in arguments.runs:
        read_run(run_dir, rows, totals)
    if not rows:
        fail("no exception covers any endpoint")
    write_table(rows, totals, arguments.commit, arguments.out)
    print(f"exception_table: {len(rows)} exceptions of {len(totals)} levels written to {arguments.out}")


if __name__ == "__main__":
    main()
