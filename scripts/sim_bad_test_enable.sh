#!/usr/bin/env bash
# ==========================================================================
# sim_bad_test_enable.sh : test_mode pulse bench on register gates with test_mode
# ==========================================================================

set -u -o pipefail
source "$(dirname "$0")/sim_common.sh"

work=$out/bad_test_enable
rm -rf "$work"
mkdir -p "$work/good" "$work/bad"
export CHECK_PENDING=/dev/null

# ==========================================================================
# RTL copies
# ==========================================================================

# The RTL as it stands, and a copy in which every clock gate that takes
# scan_en as its test enable takes test_mode instead, carried down beside
# scan_en where a module lacks it. The copy fails when no gate takes
# scan_en, so that the runs below cannot pass on an unchanged RTL.
files=$(rtl_files inola_cgra) || { cannot_run bad/test_enable "the RTL files could not be read"; finish "bad test enable"; exit 1; }
for name in $files; do
  mkdir -p "$work/good/$(dirname "$name")" "$work/bad/$(dirname "$name")"
  cp "$name" "$work/good/$name"
done

python3 scripts/rtl_test_enable_edit.py "$work/good" "$work/bad" $files | tee "$work/rewrite.log"
if [ $? -ne 0 ]; then
  cannot_run bad/test_enable "no RTL copy with the register gates on test_mode, see $work/rewrite.log"
  finish "bad test enable"
  exit 1
fi

# ==========================================================================
# Runs
# ==========================================================================

# The runs of the test_mode pulse bench, as signoff/inola_cgra.toml gives
# them with the files that it includes, which sign-off adds up
bench=$(python3 - signoff/inola_cgra.toml <<'EOF'
import sys
import tomllib


def benches(path):
    config = tomllib.load(open(path, "rb"))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        yield from benches(name)
    yield from config.get("extra_bench", [])


for bench in benches(sys.argv[1]):
    if bench["top"] == "inola_cgra_test_mode_tb":
        print(bench["top"], " ".join(bench["files"]))
        for plusargs in bench["plusargs"]:
            print(plusargs)
EOF
)
[ -n "$bench" ] || { cannot_run bad/test_enable "no test_mode pulse bench in signoff/inola_cgra.toml"; finish "bad test enable"; exit 1; }
read -r top bench_files <<< "$(head -1 <<< "$bench")"

# Build one copy: kit cells, SRAM model, RTL, bench
build() {
  local copy=$1
  {
    printf '%s\n' "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" "$sram_model"
    for name in $files; do echo "$work/$copy/$name"; done
    printf '%s\n' $bench_files
  } > "$work/$copy.f"
  timeout "$sim_timeout" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY "${kit_defines[@]}" \
    --x-initial unique --x-assign unique --top-module "$top" --Mdir "$work/obj_$copy" -o bench \
    -j "$threads" --build-jobs "$threads" -f "$work/$copy.f" > "$work/build_$copy.log" 2>&1
}

# Each run's verdict; the number of runs that passed goes to runs_passed
run_all() {
  local copy=$1 plusargs name log closing
  runs_passed=0
  runs_total=0
  while read -r plusargs; do
    name=$(tr ' ' ',' <<< "${plusargs//+/}")
    log=$work/${copy}_$name.log
    timeout "$sim_timeout" "$work/obj_$copy/bench" $plusargs +period_ns=9.259 > "$log" 2>&1
    closing=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    echo "$copy $name: ${closing:-no verdict}"
    grep -m 3 '^ERROR' "$log" | cut -c 1-150 | sed 's/^/    /'
    runs_total=$((runs_total + 1))
    [ "$closing" = "BENCH PASS" ] && runs_passed=$((runs_passed + 1))
  done <<< "$(tail -n +2 <<< "$bench")"
}

# The bench must pass on the RTL as it stands, or its failure below shows
# nothing about the test enables.
if build good; then
  run_all good
  verdict bad/test_enable/good $((runs_passed == runs_total)) "$runs_passed of $runs_total runs pass on the RTL as it stands"
else
  cannot_run bad/test_enable/good "the RTL did not build, see $work/build_good.log"
fi

if build bad; then
  run_all bad
  verdict bad/test_enable $((runs_passed < runs_total)) \
    "$((runs_total - runs_passed)) of $runs_total runs fail with the register gates on test_mode"
else
  cannot_run bad/test_enable "the rewritten RTL did not build, see $work/build_bad.log"
fi

finish "bad test enable"
