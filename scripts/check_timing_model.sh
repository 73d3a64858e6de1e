#!/usr/bin/env bash
# ==========================================================================
# check_timing_model.sh : timing model of the top against flat timing
# ==========================================================================
# usage: scripts/check_timing_model.sh [CORNER] [MODE] [LEVEL_SUFFIX]

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
corner=${1:-ss_100C_1v60}
mode=${2:-func}
threads=${THREADS:-2}

fail_run() {
  echo "FAIL $1"
  echo "timing model $label: 0 passed, 1 failed"
  exit 1
}

# Ports and file names of each mode
# In shift, chains 0 to 4 and 6 shift on clk and chains 5 and 7 on
# ring_clk. Chains 0 to 5 end on the lockup latch of a cluster, which
# launches scan_out after the falling edge.
case $mode in
  func)
    name=inola_cgra
    label=$corner
    results=timing_model_$corner
    ports="stream_* dma_* ring_in_* ring_out_*"
    chains=""
    ;;
  shift)
    name=inola_cgra_shift
    label="shift $corner"
    results=timing_model_shift_$corner
    ports="scan_in* scan_out*"
    chains="0:clk:fall 1:clk:fall 2:clk:fall 3:clk:fall 4:clk:fall 5:ring_clk:fall 6:clk:rise 7:ring_clk:rise"
    ;;
  *)
    label="$mode $corner"
    fail_run "read: no mode $mode, only func and shift"
    ;;
esac

# Levels the model and flat timing come from
# The suffix _eco names the ECO'd levels and their views. The SRAM's
# run-time copy stays with the frozen top, whose kit the ECO'd top shares.
suffix=${3:-}
cluster=build/cgra_cluster$suffix
top=build/inola_cgra$suffix

# Inputs: the views and the final layouts, or copies that the environment names
views=${MODEL_VIEWS_DIR:-build/views$suffix/inola_cgra}
model_lib=${MODEL_LIB:-$views/${name}_$corner.lib}
model_sdc=${MODEL_SDC:-$views/${name}_model.sdc}
cell_lib=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
sram_lib=build/inola_cgra/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
out=${MODEL_RESULTS:-build/views$suffix/checks/$results}

# Largest difference of port slack between the model and the flat netlist
tolerance_ns=0.025

router=$(make -s --no-print-directory -f tools/tools.mk --eval 'print: ; @echo $(PNR_RUN)' print THREADS=$threads)

for file in "$model_lib" "$model_sdc" "$cell_lib" "$sram_lib" $cluster/6_final.v $top/6_final.v \
  $cluster/6_final_$corner.spef $top/6_final_$corner.spef; do
  [ -s "$file" ] || fail_run "read: missing or empty $file"
done

rm -rf "$out"
mkdir -p "$out"

# ==========================================================================
# Port slack, flat and through the model
# ==========================================================================

env MODEL_STEP=flat MODEL_OUT=$out/flat.txt MODEL_SDC=$model_sdc MODEL_LIBS="$cell_lib $sram_lib" MODEL_PORTS="$ports" \
  MODEL_NETLISTS="$cluster/6_final.v $top/6_final.v" \
  MODEL_SPEF_TOP=$top/6_final_$corner.spef MODEL_SPEF_CLUSTER=$cluster/6_final_$corner.spef \
  $router scripts/check_timing_model.tcl > "$out/flat.log" 2>&1
grep -q "^timing model flat: passed$" "$out/flat.log" || { grep "^FAIL" "$out/flat.log"; fail_run "flat: see $out/flat.log"; }

env MODEL_STEP=model MODEL_OUT=$out/model.txt MODEL_SDC=$model_sdc MODEL_LIBS="$model_lib" MODEL_PORTS="$ports" \
  MODEL_TOP_NETLIST=$top/6_final.v \
  $router scripts/check_timing_model.tcl > "$out/model.log" 2>&1
grep -q "^timing model model: passed$" "$out/model.log" || { grep "^FAIL" "$out/model.log"; fail_run "model: see $out/model.log"; }

# ==========================================================================
# Comparison
# ==========================================================================

python3 - "$out/flat.txt" "$out/model.txt" "$tolerance_ns" "$label" "$chains" <<'EOF'
import sys

flat_path, model_path, tolerance, label, chains = sys.argv[1:6]
tolerance = float(tolerance)
passed = 0
failed = 0


def verdict(name, ok, detail):
    global passed, failed
    ok = bool(ok)
    passed += ok
    failed += not ok
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def read(path):
    ports = {}
    unparsed = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 8:
            unparsed.append(f"{path} line {number}")
            continue
        ports[fields[0]] = fields[1:]
    if unparsed:
        verdict("read", False, f"unparsed lines: {', '.join(unparsed[:4])}")
    return ports


flat = read(flat_path)
model = read(model_path)
direction, setup, hold, clock, edge, late, early = range(7)

# Ports shown whatever the result: the scan ports in shift, and some of
# every group in func. The model's own figures of a port are the delays
# from its clock edge for an output, and the setup and hold margins of its
# check for an input.
if chains:
    shown = [f"scan_{side}[{chain.split(':')[0]}]" for side in ("in", "out") for chain in chains.split()]
else:
    shown = ["stream_in_valid", "stream_in_data[0]", "stream_out_ready", "stream_in_ready", "stream_out_valid",
             "stream_out_data[15]", "dma_req_valid", "dma_req_addr[12]", "dma_req_wdata[31]", "dma_rsp_ready",
             "dma_req_ready", "dma_rsp_valid", "dma_rsp_rdata[0]", "ring_in_valid", "ring_out_valid"]
print(f"{'port':20} {'dir':6} {'clock':8} {'edge':4} {'setup flat':>10} {'model':>8} {'hold flat':>10} {'model':>8}"
      f" {'model late':>10} {'early':>8}")
for name in shown:
    if name in flat and name in model:
        a, b = flat[name], model[name]
        print(f"{name:20} {a[direction]:6} {b[clock]:8} {b[edge]:4} {a[setup]:>10} {b[setup]:>8} {a[hold]:>10}"
              f" {b[hold]:>8} {b[late]:>10} {b[early]:>8}")

missing = sorted(set(flat) ^ set(model))
verdict("model/ports", not missing and flat,
        f"{len(flat)} ports in both" if not missing else f"ports in one run only: {', '.join(missing[:4])}")

for column, check in ((setup, "setup"), (hold, "hold")):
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

# The clock and edge of the registers behind each port
apart = [f"{name} ({'/'.join(flat[name][clock:edge + 1])} flat, {'/'.join(model[name][clock:edge + 1])} model)"
         for name in sorted(set(flat) & set(model)) if flat[name][clock:edge + 1] != model[name][clock:edge + 1]]
verdict("model/edges", not apart and flat,
        f"clock and edge of {len(set(flat) & set(model))} ports alike" if not apart else
        f"apart: {', '.join(apart[:4])}")

# Each scan chain on its own clock and edge, in both runs
if chains:
    wrong = []
    for chain in chains.split():
        index, chain_clock, out_edge = chain.split(":")
        for name, wanted in ((f"scan_in[{index}]", [chain_clock, "rise"]), (f"scan_out[{index}]", [chain_clock, out_edge])):
            for run, ports in (("flat", flat), ("model", model)):
                found = ports[name][clock:edge + 1] if name in ports else ["no", "port"]
                if found != wanted:
                    wrong.append(f"{name} {run} {'/'.join(found)} for {'/'.join(wanted)}")
    verdict("model/chains", not wrong,
            f"{len(chains.split())} chains on their clocks, scan_out launched after the falling edge of chains "
            f"{', '.join(chain.split(':')[0] for chain in chains.split() if chain.endswith(':fall'))}"
            if not wrong else f"wrong: {', '.join(wrong[:4])}")

print(f"timing model {label}: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
EOF
