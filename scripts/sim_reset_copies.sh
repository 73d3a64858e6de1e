#!/usr/bin/env bash
# ==========================================================================
# sim_reset_copies.sh : cross-domain reset copies of the top's RTL
# ==========================================================================

# Covers the RTL of inola_cgra, or a copy of its files under --rtl DIR:
# the copy of the core reset that each of the seven ring nodes reads and
# the copy of the ring reset that each node's handshake reads, at the
# cgra_cluster ports of u_cluster0 to u_cluster3 and at the ports of the
# top's three nodes. Each reset is asserted alone in mid ring traffic, in
# pulses from none to 20 edges of its clock at phases spread over the
# other clock. A copy must change only at a rising edge of the clock that
# reads it, at the edges that the reference model gives, and every ring
# write must be carried whole or refused. The routed netlists are not run:
# the top's nodes are flattened there, and only the cluster ports remain.

set -u -o pipefail
source "$(dirname "$0")/sim_common.sh"

copy=""
if [ "${1:-}" = --rtl ]; then
  copy=$2
  shift 2
fi
name=${RESET_COPY_LABEL:-reset_copies}
work=${RESET_COPY_WORK:-$out/reset_copies}
trials=${RESET_COPY_TRIALS:-160}
run_timeout=${RESET_COPY_TIMEOUT:-120}
top=reset_copy_tb
rm -rf "$work"
mkdir -p "$work"

give_up() {
  cannot_run "$name" "$1"
  finish "reset copies"
  exit 1
}

# ==========================================================================
# Latencies of the model
# ==========================================================================

latencies=$(python3 - <<'EOF'
import sys

sys.path.insert(0, "model")
import cgra_model

print(f"+pin_edges={cgra_model.RESET_PIN_EDGES} +assert_edges={cgra_model.RESET_COPY_ASSERT_EDGES} "
      f"+release_edges={cgra_model.RESET_COPY_RELEASE_EDGES} +slip_edges={cgra_model.RESET_COPY_SLIP_EDGES}")
EOF
) || give_up "the reset latencies could not be read from model/cgra_model.py"

# ==========================================================================
# Build
# ==========================================================================

files=$(rtl_files inola_cgra) || give_up "designs/inola_cgra.json could not be read"
for file in $files; do
  [ -r "${copy:+$copy/}$file" ] || give_up "no RTL file ${copy:+$copy/}$file"
done
for file in tests/reset/reset_copy_monitor.sv tests/reset/reset_copy_tb.sv; do
  [ -r "$file" ] || give_up "no bench file $file"
done
{
  printf '%s\n' "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" "$sram_model"
  for file in $files; do echo "${copy:+$copy/}$file"; done
  printf '%s\n' tests/reset/reset_copy_monitor.sv tests/reset/reset_copy_tb.sv
} > "$work/files.f"

timeout "$sim_timeout" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY "${kit_defines[@]}" \
  --x-initial unique --x-assign unique --top-module "$top" --Mdir "$work/obj" -o bench \
  -j "$threads" --build-jobs "$threads" -f "$work/files.f" > "$work/build.log" 2>&1 \
  || give_up "the bench did not build on ${copy:-the RTL}, see $work/build.log"

# ==========================================================================
# Run
# ==========================================================================

log=$work/sim.log
timeout "$run_timeout" "$work/obj/bench" $latencies +trials="$trials" +seed="$seed" \
  +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
status=$?
closing=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
grep -E '^(RESET COPIES|RING WRITES)' "$log" | sed 's/^/    /'
if [ -z "$closing" ]; then
  show_errors "$log"
  cannot_run "$name" "no verdict (exit $status), see $log"
elif [ "$closing" = "BENCH PASS" ] && [ "$status" -eq 0 ]; then
  verdict "$name" 1 "every copy changed at a rising edge of its reading clock at the model's edges, on ${copy:-the RTL}"
else
  grep -m 5 '^ERROR' "$log" | cut -c 1-220 | sed 's/^/    /'
  verdict "$name" 0 "$closing on ${copy:-the RTL}, see $log"
fi

finish "reset copies"
