#!/bin/sh
# ==========================================================================
# run.sh : builds the top-level testbench and runs its tests
# ==========================================================================

set -e
cd "$(dirname "$0")/.."

# Tests are named on the command line, all of them when none is. SIMULATOR=four
# takes the four-state simulator, and REVISION=HEAD the RTL as committed.
simulator=${SIMULATOR:-verilator}
seed=${SEED:-1}
period=${PERIOD_NS:-9.259}
folder=build/bench/$simulator
mkdir -p "$folder"
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export PDK_ROOT

# sources in the order of the design description
python3 - > "$folder/files.f" <<'EOF'
import json
design = json.load(open("designs/inola_cgra.json"))
cells = "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
print(f"{cells}/primitives.v")
print(f"{cells}/sky130_fd_sc_hd.v")
for macro in design["macros"]:
    if "model" in macro:
        print(macro["model"])
for name in design["files"] + design["bench"]["files"]:
    print(name)
EOF
sed -i "s|\$PDK_ROOT|$PDK_ROOT|" "$folder/files.f"

# RTL of a commit, copied out so that files being edited are left out
if [ -n "$REVISION" ]; then
    source=$folder/source
    rm -rf "$source"
    for name in $(grep '^rtl/' "$folder/files.f"); do
        mkdir -p "$source/$(dirname "$name")"
        git show "$REVISION:$name" > "$source/$name"
    done
    sed -i "s|^rtl/|$source/rtl/|" "$folder/files.f"
fi

tests="$*"
if [ -z "$tests" ]; then
    tests=$(python3 -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("designs/inola_cgra.json"))["bench"]["plusargs"]))')
fi

status=0
if [ "$simulator" = "verilator" ]; then
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
        --top-module inola_cgra_tb --Mdir "$folder/obj" -o bench \
        -j 2 --build-jobs 2 -f "$folder/files.f" > "$folder/build.log" 2>&1 \
        || { tail -30 "$folder/build.log"; exit 1; }
    for test in $tests; do
        log="$folder/$test.log"
        start=$(date +%s.%N)
        "$folder/obj/bench" +verilator+seed+$seed "+test=$test" "+period_ns=$period" > "$log" 2>&1 || true
        end=$(date +%s.%N)
        verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
        [ -n "$verdict" ] || verdict="no verdict"
        printf "%-20s %6.2f s  %s\n" "$test" "$(echo "$end - $start" | bc)" "$verdict"
        grep -E '^FIGURE ' "$log" | sed 's/^/    /'
        case "$verdict" in "BENCH PASS") ;; *) status=1 ;; esac
    done
else
    for test in $tests; do
        log="$folder/$test.log"
        tools/simulator.sh "$folder/files.f" inola_cgra_tb 2 "$seed" -DFUNCTIONAL -DUNIT_DELAY= \
            "+test=$test" "+period_ns=$period" > "$log" 2>&1 || true
        verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
        [ -n "$verdict" ] || verdict="no verdict"
        printf '%-20s %s\n' "$test" "$verdict"
        grep -E '^FIGURE ' "$log" | sed 's/^/    /'
        case "$verdict" in "BENCH PASS") ;; *) status=1 ;; esac
    done
fi
exit $status
