#!/usr/bin/env bash
# ==========================================================================
# sim_netlist_bench.sh : top-level testbench runs on the latest netlists
# ==========================================================================

set -u -o pipefail

# ECO'd levels beside the frozen ones
eco=0
if [ "${1:-}" = --eco ]; then
  eco=1
  shift
fi
source "$(dirname "$0")/sim_common.sh"

simulator=${SIMULATOR:-four}
period=9.259
folder=$out/bench/$simulator
mkdir -p "$folder"

# ==========================================================================
# Run list
# ==========================================================================

# A plain name is a test of the design's bench. A name with '=' is a run of
# an extra bench of signoff/inola_cgra.toml, named by its plusargs as
# sign-off names it (pulse=after,cycles=6). With no names the runs are
# latency, workload and every run of the extra benches. BENCH_CONFIG names
# another configuration.
config=${BENCH_CONFIG:-signoff/inola_cgra.toml}

# The ECO's extra benches stand in its own configuration. Sign-off's
# gate-level check leaves them out, so they must run here, and a missing
# configuration fails the check.
key=bench$suffix
if [ "$eco" = 1 ]; then
  config=${BENCH_CONFIG:-signoff/inola_cgra_eco.toml}
  if [ ! -f "$config" ]; then
    cannot_run "$key" "no configuration $config, so the ECO's extra benches cannot run"
    finish "netlist bench"
    exit 1
  fi
fi

# The extra benches of a configuration and of every file that it
# includes, since sign-off adds the included files up: one line a run
extra_runs_of() {
  python3 - "$1" <<'EOF'
import sys
import tomllib


def benches(path):
    config = tomllib.load(open(path, "rb"))
    included = config.get("include", [])
    found = []
    for name in [included] if isinstance(included, str) else included:
        found += benches(name)
    return found + config.get("extra_bench", [])


for bench in benches(sys.argv[1]):
    for plusargs in bench.get("plusargs", []):
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        print(name, bench["top"], ",".join(bench["files"]), plusargs)
EOF
}

extra_runs=$(extra_runs_of "$config") \
  || { cannot_run "$key" "the extra benches of $config could not be read"; finish "netlist bench"; exit 1; }

# The ECO's configuration shares the frozen extra benches and must add a
# bench of its own, the one for the new function.
if [ "$eco" = 1 ]; then
  frozen_tops=$(extra_runs_of signoff/inola_cgra.toml | cut -d ' ' -f 2 | sort -u) \
    || { cannot_run "$key" "the extra benches of signoff/inola_cgra.toml could not be read"; finish "netlist bench"; exit 1; }
  own_tops=$(comm -23 <(cut -d ' ' -f 2 <<< "$extra_runs" | grep . | sort -u) <(echo "$frozen_tops"))
  if [ -z "$own_tops" ]; then
    cannot_run "$key" "$config lists no run of an extra bench beyond those of signoff/inola_cgra.toml"
    finish "netlist bench"
    exit 1
  fi
  echo "ECO benches: $(echo $own_tops)"
fi

tests=${*:-latency workload $(cut -d ' ' -f 1 <<< "$extra_runs")}

# ==========================================================================
# Netlists
# ==========================================================================

# The top's netlist holds the clusters as blocks, so both levels go in.
netlist=$(netlist_of inola_cgra) || { cannot_run "$key" "$netlist"; finish "netlist bench"; exit 1; }
cluster_netlist=$(netlist_of cgra_cluster) || { cannot_run "$key" "$cluster_netlist"; finish "netlist bench"; exit 1; }
echo "bench on $(describe_netlist inola_cgra) and $(describe_netlist cgra_cluster), simulator $simulator"

# Top, files and plusargs of a run
bench_of() {
  local test=$1 name top files plusargs
  if [[ "$test" != *=* ]]; then
    echo "inola_cgra_tb tb/inola_cgra_tb.sv +test=$test"
    return 0
  fi
  while read -r name top files plusargs; do
    if [ "$name" = "$test" ]; then
      echo "$top ${files//,/ } $plusargs"
      return 0
    fi
  done <<< "$extra_runs"
  return 1
}

# One file list for each bench that the runs need. A bench with a file
# missing fails each of its runs.
tops=()
declare -A absent
for test in $tests; do
  bench=$(bench_of "$test") || { cannot_run "$key/$test" "no such run in the extra benches"; continue; }
  top=${bench%% *}
  [[ " ${tops[*]} " == *" $top "* ]] && continue
  [ -n "${absent[$top]:-}" ] && continue
  printf '%s\n' "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" "$sram_model" \
    "$cluster_netlist" "$netlist" > "$folder/$top.f"
  for file in ${bench#* }; do
    [[ "$file" == +* ]] && continue
    [ -s "$file" ] || absent[$top]=$file
    echo "$file" >> "$folder/$top.f"
  done
  [ -n "${absent[$top]:-}" ] || tops+=("$top")
done

# ==========================================================================
# Build
# ==========================================================================

# The two-state build starts every register at random, as sign-off does;
# the four-state run starts them unknown and needs no build.
if [ "$simulator" = verilator ]; then
  for top in "${tops[@]}"; do
    timeout "$sim_timeout" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY "${kit_defines[@]}" \
      --x-initial unique --x-assign unique --top-module "$top" --Mdir "$folder/obj_$top" -o bench \
      -j "$threads" --build-jobs "$threads" -f "$folder/$top.f" > "$folder/build_$top.log" 2>&1
    if [ $? -ne 0 ]; then
      tail -20 "$folder/build_$top.log"
      cannot_run "$key" "the netlist bench $top did not build, see $folder/build_$top.log"
      finish "netlist bench"
      exit 1
    fi
  done
elif [ "$simulator" != four ]; then
  cannot_run "$key" "no simulator $simulator; give four or verilator"
  finish "netlist bench"
  exit 1
fi

# ==========================================================================
# Runs
# ==========================================================================

passing=()
for test in $tests; do
  bench=$(bench_of "$test") || continue
  top=${bench%% *}
  if [ -n "${absent[$top]:-}" ]; then
    cannot_run "$key/$test" "no bench file ${absent[$top]}"
    continue
  fi
  plusargs=()
  for word in ${bench#* }; do
    [[ "$word" == +* ]] && plusargs+=("$word")
  done
  log=$folder/$test.log
  rm -f "$log"
  start=$SECONDS
  if [ "$simulator" = verilator ]; then
    timeout "$sim_timeout" "$folder/obj_$top/bench" +verilator+seed+$seed +verilator+rand+reset+2 \
      "${plusargs[@]}" "+period_ns=$period" > "$log" 2>&1
  else
    run_four_state "$folder/$top.f" "$top" "$log" "${plusargs[@]}" "+period_ns=$period"
  fi
  status=$?
  closing=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  echo "$key/$test: $((SECONDS - start)) s"
  grep -E '^FIGURE ' "$log" | sed 's/^/    /'
  if [ $status -eq 124 ]; then
    cannot_run "$key/$test" "timed out after $sim_timeout s, see $log"
  elif [ -z "$closing" ]; then
    show_errors "$log"
    cannot_run "$key/$test" "the run ended without a verdict, see $log"
  elif [ "$closing" != "BENCH PASS" ] || grep -q -E '^BENCH FAIL' "$log"; then
    verdict "$key/$test" 0 "${closing#BENCH }, see $log"
  else
    verdict "$key/$test" 1 "BENCH PASS on the netlist"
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
) || { cannot_run "$key" "the goals in signoff/inola_cgra.limits.toml could not be read"; }
while read -r name ok detail; do
  [ -n "$name" ] && verdict "$key/figure/$name" "$ok" "$detail"
done <<< "$goals"

finish "netlist bench"
