#!/usr/bin/env bash
# ==========================================================================
# check_timing_model.sh : timing model of the top against flat timing
# ==========================================================================
# usage: scripts/check_timing_model.sh [CORNER]

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
corner=${1:-ss_100C_1v60}
threads=${THREADS:-2}

# Inputs: the views and the final layouts, or copies that the environment names
views=${MODEL_VIEWS_DIR:-build/views/inola_cgra}
model_lib=${MODEL_LIB:-$views/inola_cgra_$corner.lib}
model_sdc=${MODEL_SDC:-$views/inola_cgra_model.sdc}
cell_lib=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
sram_lib=build/inola_cgra/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
out=${MODEL_RESULTS:-build/views/checks/timing_model_$corner}

# Largest difference of port slack between the model and the flat netlist
tolerance_ns=0.025

router=$(make -s --no-print-directory -f tools/tools.mk --eval 'print: ; @echo $(PNR_RUN)' print THREADS=$threads)

fail_run() {
  echo "FAIL $1"
  echo "timing model $corner: 0 passed, 1 failed"
  exit 1
}

for file in "$model_lib" "$model_sdc" "$cell_lib" "$sram_lib" build/cgra_cluster/6_final.v build/inola_cgra/6_final.v \
  build/cgra_cluster/6_final_$corner.spef build/inola_cgra/6_final_$corner.spef; do
  [ -s "$file" ] || fail_run "read: missing or empty $file"
done

rm -rf "$out"
mkdir -p "$out"

# ==========================================================================
# Port slack, flat and through the model
# ==========================================================================

env MODEL_STEP=flat MODEL_OUT=$out/flat.txt MODEL_SDC=$model_sdc MODEL_LIBS="$cell_lib $sram_lib" \
  MODEL_NETLISTS="build/cgra_cluster/6_final.v build/inola_cgra/6_final.v" \
  MODEL_SPEF_TOP=build/inola_cgra/6_final_$corner.spef MODEL_SPEF_CLUSTER=build/cgra_cluster/6_final_$corner.spef \
  $router scripts/check_timing_model.tcl > "$out/flat.log" 2>&1
grep -q "^timing model flat: passed$" "$out/flat.log" || { grep "^FAIL" "$out/flat.log"; fail_run "flat: see $out/flat.log"; }

env MODEL_STEP=model MODEL_OUT=$out/model.txt MODEL_SDC=$model_sdc MODEL_LIBS="$model_lib" \
  MODEL_TOP_NETLIST=build/inola_cgra/6_final.v \
  $router scripts/check_timing_model.tcl > "$out/model.log" 2>&1
grep -q "^timing model model: passed$" "$out/model.log" || { grep "^FAIL" "$out/model.log"; fail_run "model: see $out/model.log"; }

# ==========================================================================
# Comparison
# ==========================================================================

python3 - "$out/flat.txt" "$out/model.txt" "$tolerance_ns" "$corner" <<'EOF'
import sys

flat_path, model_path, tolerance, corner = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]


def read(path):
    ports = {}
    for line in open(path):
        name, direction, setup, hold = line.split()
        ports[name] = (direction, setup, hold)
    return ports


flat = read(flat_path)
model = read(model_path)
passed = 0
failed = 0


def verdict(name, ok, detail):
    global passed, failed
    ok = bool(ok)
    passed += ok
    failed += not ok
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


# Representative ports, shown whatever the result
shown = ["stream_in_valid", "stream_in_data[0]", "stream_out_ready", "stream_in_ready", "stream_out_valid",
         "stream_out_data[15]", "dma_req_valid", "dma_req_addr[12]", "dma_req_wdata[31]", "dma_rsp_ready",
         "dma_req_ready", "dma_rsp_valid", "dma_rsp_rdata[0]", "ring_in_valid", "ring_out_valid"]
print(f"{'port':22} {'dir':6} {'setup flat':>10} {'model':>8} {'hold flat':>10} {'model':>8}")
for name in shown:
    if name in flat and name in model:
        direction, flat_setup, flat_hold = flat[name]
        print(f"{name:22} {direction:6} {flat_setup:>10} {model[name][1]:>8} {flat_hold:>10} {model[name][2]:>8}")

missing = sorted(set(flat) ^ set(model))
verdict("model/ports", not missing and flat,
        f"{len(flat)} data ports in both" if not missing else f"ports in one run only: {', '.join(missing[:4])}")

for column, check in ((1, "setup"), (2, "hold")):
    worst = None
    lost = []
    for name in sorted(set(flat) & set(model)):
        a, b = flat[name][column], model[name][column]
        if a == "none" and b == "none":
            continue
        if "none" in (a, b):
            lost.append(f"{name} ({'flat' if b == 'none' else 'model'} only)")
            continue
        difference = float(b) - float(a)
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, name)
    ok = not lost and worst is not None and abs(worst[0]) <= tolerance
    detail = (f"paths on one side only: {', '.join(lost[:4])}" if lost else
              "no port has a path" if worst is None else
              f"largest model - flat difference {worst[0]:+.3f} ns at {worst[1]} (tolerance {tolerance} ns)")
    verdict(f"model/{check}", ok, detail)

print(f"timing model {corner}: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
EOF
