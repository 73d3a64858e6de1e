#!/usr/bin/env python3
# ==========================================================================
# check_stage_reports.py : router markers and slack of the last stage
# ==========================================================================

import os
import re
import sys

# Arguments
if len(sys.argv) < 2:
    sys.exit("usage: check_stage_reports.py LEVEL [REPORT_DIR]")
level = sys.argv[1]
report_dir = sys.argv[2] if len(sys.argv) > 2 else f"build/{level}/reports"
pending_file = os.environ.get("CHECK_PENDING", "signoff/pending")

# Open items under keys without a colon
pending = {}
if os.path.isfile(pending_file):
    prefix = f"stage/{level}/"
    for line in open(pending_file):
        key = line.split(maxsplit=1)[0] if line.strip() else ""
        if key.startswith(prefix):
            pending[key[len(prefix):]] = line[len(key):].strip()

failures = 0
judged = set()


def judge(name, good, detail):
    global failures
    judged.add(name)
    listed = name in pending
    if good and listed:
        print(f"FAIL {name}: {detail}, and its pending row is stale")
        failures += 1
    elif good:
        print(f"PASS {name}: {detail}")
    elif listed:
        print(f"OPEN {name}: {detail} ({pending[name]})")
    else:
        print(f"FAIL {name}: {detail}")
        failures += 1


def read_figures(path):
    figures = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 2:
            continue
        try:
            figures[fields[0]] = float(fields[1])
        except ValueError:
            if not re.match(r"^[a-z0-9_]+$", fields[1]):
                raise SystemExit(f"check_stage_reports: unread line in {path}: {line.strip()}")
    return figures


# Last stage that has reports
stage = None
for name in ("6_final", "5_route"):
    if os.path.isfile(os.path.join(report_dir, f"{name}_timing.txt")):
        stage = name
        break
if stage is None:
    print(f"FAIL read: no routed stage report in {report_dir}")
    sys.exit(1)
print(f"stage {stage} of {level}")

# Router markers and antennas
checks_file = os.path.join(report_dir, f"{stage}_checks.txt")
if not os.path.isfile(checks_file):
    print(f"FAIL read: {checks_file} is missing")
    sys.exit(1)
checks = read_figures(checks_file)
for item in ("drc_markers", "antennas"):
    if item not in checks:
        print(f"FAIL read: {item} is missing from {checks_file}")
        sys.exit(1)
    judge(item, checks[item] == 0, f"{int(checks[item])} {item.replace('_', ' ')}")

# Worst slack of each check at each corner
timing_file = os.path.join(report_dir, f"{stage}_timing.txt")
timing = read_figures(timing_file)
slacks = {key: value for key, value in timing.items() if re.match(r"^(setup|hold)_wns_ns_", key)}
corners = {key.split("_wns_ns_")[1] for key in slacks}
if not {"ss_100C_1v60", "ff_n40C_1v95"} <= corners or len(slacks) < 4:
    print(f"FAIL read: {timing_file} lacks setup and hold at the slow and fast corners")
    sys.exit(1)
for key, value in sorted(slacks.items()):
    check, corner = key.split("_wns_ns_")
    worst = timing.get(f"{check}_worst_ns_{corner}", value)
    judge(f"{check}/{corner}", value >= 0, f"worst {check} slack {worst:+.3f} ns")

# Rows that name nothing this check judges
for name in sorted(set(pending) - judged):
    print(f"FAIL {name}: the pending row names no item of this check")
    failures += 1

print(f"stage reports {level}: {failures} failed")
sys.exit(1 if failures else 0)
