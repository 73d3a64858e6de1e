#!/usr/bin/env bash
# ==========================================================================
# load_enables.sh : load enable counts of the registers on a bench test
# ==========================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

test_name=${1:-workload}
seed=${SEED:-1}
period=${PERIOD_NS:-9.259}
folder=build/load_enables
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
mkdir -p "$folder"

# sources in the order of the design description, then the counters
python3 - "$PDK_ROOT" > "$folder/files.f" <<'EOF'
import json
import sys
kit = sys.argv[1]
design = json.load(open("designs/inola_cgra.json"))
cells = f"{kit}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
print(f"{cells}/primitives.v")
print(f"{cells}/sky130_fd_sc_hd.v")
for macro in design["macros"]:
    if "model" in macro:
        print(macro["model"].replace("$PDK_ROOT", kit))
for name in design["files"] + design["bench"]["files"]:
    print(name)
print("scripts/load_enables.sv")
EOF

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module inola_cgra_tb --Mdir "$folder/obj" -o bench \
    -j 2 --build-jobs 2 -f "$folder/files.f" > "$folder/build.log" 2>&1 \
    || { tail -30 "$folder/build.log"; exit 1; }

log=$folder/$test_name.log
"$folder/obj/bench" +verilator+seed+$seed "+test=$test_name" "+period_ns=$period" > "$log" 2>&1 || true
if ! grep -q '^BENCH PASS' "$log"; then
    grep -E '^(BENCH|ERROR)' "$log" | head -5
    echo "load_enables: $test_name did not pass, see $log"
    exit 1
fi

# One line for each register: the instance under the design's top, the
# register, loads and clock edges
awk '$1 == "LOAD" {
    scope = $2
    sub(/^[^.]*\.dut\./, "", scope)
    sub(/\.[^.]*$/, "", scope)
    for (field = 3; field < NF - 1; field++) {
        print "LOAD", scope, $field, $(NF - 1), $NF
    }
}' "$log" > "$folder/$test_name.txt"
echo "load_enables: $(wc -l < "$folder/$test_name.txt") registers in $folder/$test_name.txt"
