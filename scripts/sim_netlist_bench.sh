#!/usr/bin/env bash
# ==========================================================================
# sim_netlist_bench.sh : top-level testbench runs on the latest netlists
# ==========================================================================

set -u -o pipefail
source "$(dirname "$0")/sim_common.sh"

tests=${*:-latency workload}
simulator=${SIMULATOR:-four}
period=9.259
folder=$out/bench/$simulator
mkdir -p "$folder"

# ==========================================================================
# Netlists
# ==========================================================================

# The top's netlist holds the clusters as blocks, so both levels go in.
netlist=$(netlist_of inola_cgra) || { cannot_run bench "$netlist"; finish "netlist bench"; exit 1; }
cluster_netlist=$(netlist_of cgra_cluster) || { cannot_run bench "$cluster_netlist"; finish "netlist bench"; exit 1; }
printf '%s\n' "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" "$sram_model" \
  "$cluster_netlist" "$netlist" tb/inola_cgra_tb.sv > "$folder/files.f"
echo "bench on $(describe_netlist inola_cgra) and $(describe_netlist cgra_cluster), simulator $simulator"

# ==========================================================================
# Build
# ==========================================================================

# The two-state build starts every register at random, as sign-off does;
# the four-state run starts them unknown and needs no build.
if [ "$simulator" = verilator ]; then
  timeout "$sim_timeout" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY "${kit_defines[@]}" \
    --x-initial unique --x-assign unique --top-module inola_cgra_tb --Mdir "$folder/obj" -o bench \
    -j "$threads" --build-jobs "$threads" -f "$folder/files.f" > "$folder/build.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -20 "$folder/build.log"
    cannot_run bench "the netlist bench did not build, see $folder/build.log"
    finish "netlist bench"
    exit 1
  fi
elif [ "$simulator" != four ]; then
  cannot_run bench "no simulator $simulator; give four or verilator"
  finish "netlist bench"
  exit 1
fi

# ==========================================================================
# Runs
# ==========================================================================

passing=()
for test in $tests; do
  log=$folder/$test.log
  rm -f "$log"
  start=$SECONDS
  if [ "$simulator" = verilator ]; then
    timeout "$sim_timeout" "$folder/obj/bench" +verilator+seed+$seed +verilator+rand+reset+2 \
      "+test=$test" "+period_ns=$period" > "$log" 2>&1
  else
    run_four_state "$folder/files.f" inola_cgra_tb "$log" "+test=$test" "+period_ns=$period"
  fi
  status=$?
  closing=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  echo "bench/$test: $((SECONDS - start)) s"
  grep -E '^FIGURE ' "$log" | sed 's/^/    /'
  if [ $status -eq 124 ]; then
    cannot_run "bench/$test" "timed out after $sim_timeout s, see $log"
  elif [ -z "$closing" ]; then
    show_errors "$log"
    cannot_run "bench/$test" "the run ended without a verdict, see $log"
  elif [ "$closing" != "BENCH PASS" ] || grep -q -E '^BENCH FAIL' "$log"; then
    verdict "bench/$test" 0 "${closing#BENCH }, see $log"
  else
    verdict "bench/$test" 1 "BENCH PASS on the netlist"
    passing+=("$test")
  fi
done

# ==========================================================================
# Targets
# ==========================================================================

# Figures of the passing runs against the locked goals of the top
goals=$(python3 - signoff/inola_cgra.limits.toml "$folder" "${passing[@]}" <<'EOF'
import re
import sys
import tomllib

limits = tomllib.load(open(sys.argv[1], "rb"))
figures = {}
for test in sys.argv[3:]:
    try:
        for line in open("%s/%s.log" % (sys.argv[2], test)):
            found = re.match(r"^FIGURE (\S+) (\S+)$", line)
            if found:
                figures["bench_" + found.group(1)] = float(found.group(2))
    except OSError:
        pass
for goal in limits.get("goal", []):
    name = goal["figure"]
    if name not in figures:
        continue
    value = figures[name]
    ok = ("min" not in goal or value >= goal["min"]) and ("max" not in goal or value <= goal["max"])
    bound = " ".join("%s %g" % (key, goal[key]) for key in ("min", "max") if key in goal)
    print("%s %d %g against %s" % (name, ok, value, bound))
EOF
) || { cannot_run bench "the goals in signoff/inola_cgra.limits.toml could not be read"; }
while read -r name ok detail; do
  [ -n "$name" ] && verdict "bench/figure/$name" "$ok" "$detail"
done <<< "$goals"

finish "netlist bench"
