#!/usr/bin/env bash
# ==========================================================================
# sim_bad_manager.sh : manager bench on the earlier room rule of the manager
# ==========================================================================

set -u -o pipefail
source "$(dirname "$0")/sim_common.sh"

work=$out/bad_manager
rm -rf "$work"
mkdir -p "$work"
export CHECK_PENDING=/dev/null

# ==========================================================================
# RTL copy
# ==========================================================================

# Own-register values wait for a release whenever values are pending. The
# copy fails when the mended rule is not found, so that the runs below
# cannot pass on an unchanged RTL.
files=$(rtl_files inola_cgra) || { cannot_run bad/manager "the RTL files could not be read"; finish "bad manager"; exit 1; }
if ! python3 scripts/rtl_before_mend.py manager "$work/before" $files > "$work/edit.log" 2>&1; then
  sed 's/^/    /' "$work/edit.log"
  cannot_run bad/manager "no RTL copy with the earlier room rule, see $work/edit.log"
  finish "bad manager"
  exit 1
fi

# ==========================================================================
# Runs
# ==========================================================================

# The case writer marks the cases that the earlier rule leaves waiting. Those
# must fail; the others must pass, which shows that the bench runs on the
# copy.
marked=$(grep -l '^// The earlier room rule leaves the manager waiting' tests/manager/*.hex 2>/dev/null \
  | xargs -r -n 1 basename | sed 's/\.hex$//')
if [ -z "$marked" ]; then
  cannot_run bad/manager "no case in tests/manager is marked as waiting under the earlier rule"
  finish "bad manager"
  exit 1
fi

MANAGER_LABEL=before MANAGER_WORK=$work/runs scripts/sim_manager_bench.sh --rtl "$work/before" > "$work/runs.log" 2>&1
sed 's/^/    /' "$work/runs.log"

failing=""
passing=""
unrun=""
wrong=""
for file in tests/manager/*.hex; do
  name=$(basename "$file" .hex)
  result=$(awk -v name="$name" '$1 == name {print $2}' "$work/runs/summary.txt" 2>/dev/null)
  waits=0
  grep -qx "$name" <<< "$marked" && waits=1
  case "$waits:$result" in
    1:fail) failing="$failing $name" ;;
    0:pass) passing="$passing $name" ;;
    *:fail|*:pass) wrong="$wrong $name($result)" ;;
    *) unrun="$unrun $name" ;;
  esac
done

if [ -n "$unrun" ]; then
  cannot_run bad/manager "no verdict with the earlier room rule for:$unrun"
else
  verdict bad/manager "$([ -z "$wrong" ] && [ -n "$failing" ] && echo 1 || echo 0)" \
    "cases failing with the earlier room rule:${failing:- none}; cases it loads passing:${passing:- none}; unexpected:${wrong:- none}"
fi

finish "bad manager"
