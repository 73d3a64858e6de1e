#!/usr/bin/env bash
# ==========================================================================
# sim_keep_bench.sh : runs every keep bench case on one RTL set
# ==========================================================================

# Arguments: the design description's name under designs/ (default
# inola_cgra), then the cases to run (default every file of tests/keep).
# KEEP_SOURCE names a folder that holds an edited copy of that RTL under
# the same paths, which is run in its place. KEEP_SIMULATOR=four_state
# runs the cases in the four-state simulator instead, where the
# accumulator starts unknown. Each case ends as PASS or FAIL keep/NAME, and
# $work/summary.txt gives NAME and pass, fail (the bench's own verdict) or
# none (no verdict: crash, time-out or a bench that did not build).

set -u -o pipefail
source "$(dirname "$0")/sim_common.sh"

level=${1:-inola_cgra}
[ $# -gt 0 ] && shift
label=${KEEP_LABEL:-keep}
work=${KEEP_WORK:-$out/keep/$level}
run_timeout=${KEEP_TIMEOUT:-60}
top=inola_cgra_keep_tb
bench=tb/inola_cgra_keep_tb.sv
rm -rf "$work"
mkdir -p "$work"
: > "$work/summary.txt"

if [ $# -gt 0 ]; then
  cases=("$@")
else
  cases=()
  for file in tests/keep/*.hex; do
    [ -e "$file" ] && cases+=("$(basename "$file" .hex)")
  done
fi

give_up() {
  cannot_run "$label" "$1"
  for name in "${cases[@]}"; do echo "$name none" >> "$work/summary.txt"; done
  finish "keep bench on $level"
  exit 1
}

[ ${#cases[@]} -gt 0 ] || give_up "no case in tests/keep"
[ -r "$bench" ] || give_up "no bench $bench"

# ==========================================================================
# Build
# ==========================================================================

# Kit cells, the SRAM model, the RTL as its description lists it, the bench
files=$(rtl_files "$level") || give_up "designs/$level.json could not be read"
if [ -n "${KEEP_SOURCE:-}" ]; then
  files=$(for name in $files; do echo "$KEEP_SOURCE/$name"; done)
fi
for name in $files; do
  [ -r "$name" ] || give_up "no RTL file $name"
done
{
  printf '%s\n' "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" "$sram_model"
  printf '%s\n' $files "$bench"
} > "$work/files.f"

simulator=${KEEP_SIMULATOR:-verilator}
[ "$simulator" = verilator ] || [ "$simulator" = four_state ] || give_up "unknown simulator $simulator"
if [ "$simulator" = verilator ]; then
  timeout "$sim_timeout" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY "${kit_defines[@]}" \
    --x-initial unique --x-assign unique --top-module "$top" --Mdir "$work/obj" -o bench \
    -j "$threads" --build-jobs "$threads" -f "$work/files.f" > "$work/build.log" 2>&1 \
    || give_up "the bench did not build on $level, see $work/build.log"
fi

# ==========================================================================
# Runs
# ==========================================================================

# Registers without reset start from random values, as the accumulator
# does in silicon, so a first release that fails to clear shows.
for name in "${cases[@]}"; do
  log=$work/$name.log
  if [ "$simulator" = four_state ]; then
    sim_timeout=$run_timeout run_four_state "$work/files.f" "$top" "$log" +test="$name" +period_ns=9.259
  else
    timeout "$run_timeout" "$work/obj/bench" +test="$name" +period_ns=9.259 \
      +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
  fi
  status=$?
  closing=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  line=$(grep -E '^KEEP (PASS|FAIL)' "$log" | tail -1 | cut -d ' ' -f 4-)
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

finish "keep bench on $level"
