#!/usr/bin/env bash
# ==========================================================================
# sim_bad_keep.sh : keep bench on the frozen RTL, locked bench on the patched
# ==========================================================================

set -u -o pipefail
source "$(dirname "$0")/sim_common.sh"

work=$out/bad_keep
rm -rf "$work"
mkdir -p "$work"
export CHECK_PENDING=/dev/null

# ==========================================================================
# Keep bench on the frozen RTL
# ==========================================================================

# A case uses keep when one of the context words it loads has bit 27 set.
# Those must fail on the frozen RTL, which reads the bit as 0; the others
# hold release 1.4's behaviour and must pass there, which shows that the
# bench itself runs on that RTL.
keep_cases=$(python3 - eco/tests/keep/*.hex <<'EOF'
import os
import sys

for path in sys.argv[1:]:
    uses_keep = False
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("//") or line[:2] != "02":
            continue
        address = int(line[2:8], 16)
        data = int(line[8:16], 16)
        if 0x1000 <= address < 0x1400 and address % 32 != 0 and data >> 27 & 1:
            uses_keep = True
    print(os.path.basename(path)[:-4], int(uses_keep))
EOF
)
if [ -z "$keep_cases" ]; then
  cannot_run bad/keep "no case could be read in eco/tests/keep"
  finish "bad keep"
  exit 1
fi

KEEP_LABEL=frozen KEEP_WORK=$work/frozen scripts/sim_keep_bench.sh inola_cgra > "$work/frozen.log" 2>&1
sed 's/^/    /' "$work/frozen.log"

failing=""
passing=""
unrun=""
wrong=""
while read -r name uses_keep; do
  result=$(awk -v name="$name" '$1 == name {print $2}' "$work/frozen/summary.txt" 2>/dev/null)
  case "$uses_keep:$result" in
    1:fail) failing="$failing $name" ;;
    0:pass) passing="$passing $name" ;;
    *:fail|*:pass) wrong="$wrong $name($result)" ;;
    *) unrun="$unrun $name" ;;
  esac
done <<< "$keep_cases"

if [ -n "$unrun" ]; then
  cannot_run bad/keep "no verdict on the frozen RTL for:$unrun"
else
  verdict bad/keep "$([ -z "$wrong" ] && [ -n "$failing" ] && echo 1 || echo 0)" \
    "keep cases failing on the frozen RTL:${failing:- none}; cases without keep passing:${passing:- none}; unexpected:${wrong:- none}"
fi

# ==========================================================================
# Locked bench on the patched RTL
# ==========================================================================

# Programs with bit 27 at 0 behave as in release 1.4, so every run of the
# locked bench, as the patched design description lists them, must pass.
bench=$(python3 - designs/inola_cgra_eco.json <<'EOF'
import json
import sys

bench = json.load(open(sys.argv[1]))["bench"]
print(bench["top"], " ".join(bench["files"]))
for plusargs in bench["plusargs"]:
    print(plusargs)
EOF
)
if [ -z "$bench" ]; then
  cannot_run bad/keep/locked "no bench in designs/inola_cgra_eco.json"
  finish "bad keep"
  exit 1
fi
read -r top bench_files <<< "$(head -1 <<< "$bench")"

files=$(rtl_files inola_cgra_eco) || { cannot_run bad/keep/locked "the patched RTL files could not be read"; finish "bad keep"; exit 1; }
missing=""
for name in $files $bench_files; do
  [ -r "$name" ] || missing="$missing $name"
done
if [ -n "$missing" ]; then
  cannot_run bad/keep/locked "missing:$missing (the patched copy comes from make eco-src)"
  finish "bad keep"
  exit 1
fi
{
  printf '%s\n' "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" "$sram_model"
  printf '%s\n' $files $bench_files
} > "$work/locked.f"

if ! timeout "$sim_timeout" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY "${kit_defines[@]}" \
    --x-initial unique --x-assign unique --top-module "$top" --Mdir "$work/obj_locked" -o bench \
    -j "$threads" --build-jobs "$threads" -f "$work/locked.f" > "$work/build_locked.log" 2>&1; then
  cannot_run bad/keep/locked "the locked bench did not build on the patched RTL, see $work/build_locked.log"
  finish "bad keep"
  exit 1
fi

while read -r plusargs; do
  name=$(tr ' ' ',' <<< "${plusargs//+/}")
  log=$work/locked_$name.log
  timeout "${LOCKED_TIMEOUT:-300}" "$work/obj_locked/bench" $plusargs +period_ns=9.259 > "$log" 2>&1
  status=$?
  closing=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ -z "$closing" ]; then
    cannot_run "bad/keep/locked/$name" "no verdict on the patched RTL (exit $status), see $log"
    show_errors "$log"
  else
    verdict "bad/keep/locked/$name" "$([ "$closing" = "BENCH PASS" ] && [ "$status" -eq 0 ] && echo 1 || echo 0)" \
      "locked bench on the patched RTL: $closing"
    grep -m 3 '^ERROR' "$log" | cut -c 1-150 | sed 's/^/    /'
  fi
done <<< "$(tail -n +2 <<< "$bench")"

finish "bad keep"
