#!/usr/bin/env bash
# ==========================================================================
# sim_manager_bench.sh : runs every manager bench case on one RTL copy
# ==========================================================================

# Arguments: --rtl DIR takes the RTL files of designs/inola_cgra.json from
# a copy under DIR instead of the work tree, then the cases to run
# (default every file of tests/manager). Each case ends as PASS or FAIL
# manager/NAME, and $work/summary.txt gives NAME and pass, fail (the
# bench's own verdict) or none (no verdict: crash, time-out or a bench
# that did not build).

set -u -o pipefail
source "$(dirname "$0")/sim_common.sh"

copy=""
if [ "${1:-}" = --rtl ]; then
  copy=$2
  shift 2
fi
label=${MANAGER_LABEL:-manager}
work=${MANAGER_WORK:-$out/manager}
run_timeout=${MANAGER_TIMEOUT:-60}
top=inola_cgra_manager_tb
bench=tb/inola_cgra_manager_tb.sv
rm -rf "$work"
mkdir -p "$work"
: > "$work/summary.txt"

if [ $# -gt 0 ]; then
  cases=("$@")
else
  cases=()
  for file in tests/manager/*.hex; do
    [ -e "$file" ] && cases+=("$(basename "$file" .hex)")
  done
fi

give_up() {
  cannot_run "$label" "$1"
  for name in "${cases[@]}"; do echo "$name none" >> "$work/summary.txt"; done
  finish "manager bench"
  exit 1
}

[ ${#cases[@]} -gt 0 ] || give_up "no case in tests/manager"
[ -r "$bench" ] || give_up "no bench $bench"

# ==========================================================================
# Build
# ==========================================================================

# Kit cells, the SRAM model, the RTL as its description lists it, the bench
files=$(rtl_files inola_cgra) || give_up "designs/inola_cgra.json could not be read"
for name in $files; do
  [ -r "${copy:+$copy/}$name" ] || give_up "no RTL file ${copy:+$copy/}$name"
done
{
  printf '%s\n' "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" "$sram_model"
  for name in $files; do echo "${copy:+$copy/}$name"; done
  echo "$bench"
} > "$work/files.f"

timeout "$sim_timeout" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY "${kit_defines[@]}" \
  --x-initial unique --x-assign unique --top-module "$top" --Mdir "$work/obj" -o bench \
  -j "$threads" --build-jobs "$threads" -f "$work/files.f" > "$work/build.log" 2>&1 \
  || give_up "the bench did not build on ${copy:-the RTL}, see $work/build.log"

# ==========================================================================
# Runs
# ==========================================================================

for name in "${cases[@]}"; do
  log=$work/$name.log
  timeout "$run_timeout" "$work/obj/bench" +test="$name" +period_ns=9.259 \
    +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
  status=$?
  closing=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  line=$(grep -E '^MANAGER (PASS|FAIL)' "$log" | tail -1 | cut -d ' ' -f 4-)
  if [ "$closing" = "BENCH PASS" ] && [ "$status" -eq 0 ]; then
    echo "$name pass" >> "$work/summary.txt"
    verdict "$label/$name" 1 "$line"
  elif [ -n "$closing" ]; then
    echo "$name fail" >> "$work/summary.txt"
    verdict "$label/$name" 0 "$line"
    grep -m 3 '^ERROR' "$log" | cut -c 1-150 | sed 's/^/    /'
  else
    echo "$name none" >> "$work/summary.txt"
    cannot_run "$label/$name" "no verdict (exit $status), see $log"
    show_errors "$log"
  fi
done

finish "manager bench on ${copy:-the RTL}"
