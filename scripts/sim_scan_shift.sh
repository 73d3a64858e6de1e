#!/usr/bin/env bash
# ==========================================================================
# sim_scan_shift.sh : scan shift simulation through every chain
# ==========================================================================

set -u -o pipefail

# ECO'd levels beside the frozen ones
eco=0
if [ "${1:-}" = --eco ]; then
  eco=1
  shift
fi
source "$(dirname "$0")/sim_common.sh"

levels=${*:-cgra_cluster inola_cgra}

# ==========================================================================
# Chain report
# ==========================================================================

# Chain lengths that the flow reported when it stitched a level, one
# "index length" line per chain. The report must belong to the placed DEF
# on disk, or it describes another run. CHAIN_REPORT_<level> names
# another report.
chain_report() {
  local level=$1 override="CHAIN_REPORT_$1" dir report def stage=placed layout=placement netlist recorded actual
  dir=build/$level
  report=${!override:-$dir/logs/place.log}
  def=$dir/3_place.def

  # The ECO joins the restored flops to the cluster's chains and reports
  # them in its own log, which belongs to the final DEF. The ECO'd top
  # keeps the frozen top's netlist, so the frozen top's report holds for it
  # only while the two netlists are the same file.
  if [ "$eco" = 1 ] && [ "$level" = cgra_cluster ]; then
    dir=$(level_dir "$level")
    report=${!override:-$dir/logs/eco.log}
    def=$dir/6_final.def
    stage=final
    layout=layout
  elif [ "$eco" = 1 ] && [ -z "${!override:-}" ]; then
    netlist=$(netlist_of "$level") || { echo "$netlist"; return 1; }
    if ! cmp -s "$netlist" "$dir/6_final.v"; then
      echo "$netlist differs from $dir/6_final.v, so the frozen chain report does not hold for it"
      return 1
    fi
  fi

  [ -s "$report" ] || { echo "no chain report $report"; return 1; }
  [ -s "$def" ] || { echo "no $stage DEF $def"; return 1; }
  recorded=$(sed -n "s|^wrote \(.*/\)\{0,1\}$def sha256=\([0-9a-f]*\).*|\2|p" "$report" | tail -1)
  actual=$(sha256sum "$def" | cut -d' ' -f1)
  if [ "$recorded" != "$actual" ]; then
    echo "chain report $report belongs to another $layout than $def"
    return 1
  fi
  sed -n 's/^scan: chain scan_[a-z]*\([0-9][0-9]*\) holds \([0-9][0-9]*\) flops\( and ends on .*\)\{0,1\}$/\1 \2/p' "$report" \
    | sort -n -k1,1
}

# Scan flops of a netlist, which the chains of its own level must hold
# between them
scan_flops() {
  grep -c '^ *sky130_fd_sc_hd__sdf[a-z]*_[0-9]* ' "$1"
}

# Stage flops that the top's RTL puts on each chain that passes the
# clusters, one "index count" line per chain, from the same report
stage_report() {
  local report=${CHAIN_REPORT_inola_cgra:-build/inola_cgra/logs/place.log}
  sed -n 's/^scan: chain \([0-9][0-9]*\) passes \([0-9][0-9]*\) stage flops .*/\1 \2/p' "$report" \
    | sort -n -k1,1
}

# Lengths of a whole chain in index order. A cluster has six chains. Chains
# 0 to 5 of the top pass chain k of every cluster and the stage flops of
# the top's RTL on it, and chains 6 and 7 hold the top's own flops.
chain_lengths() {
  local level=$1 cluster top stages clusters
  cluster=$(chain_report cgra_cluster) || { echo "$cluster"; return 1; }
  if [ "$level" = cgra_cluster ]; then
    echo "$cluster" | awk '{print $2}'
    return 0
  fi
  top=$(chain_report inola_cgra) || { echo "$top"; return 1; }
  stages=$(stage_report)
  clusters=$2
  {
    join <(echo "$cluster") <(echo "$stages") | awk -v clusters="$clusters" '{print $1, clusters * $2 + $3}'
    echo "$top"
  } | sort -n -k1,1 | awk '{print $2}'
}

# ==========================================================================
# Runs
# ==========================================================================

for level in $levels; do
  name=scan/$level$suffix
  folder=$out/scan/$level
  mkdir -p "$folder"

  # netlists
  netlist=$(netlist_of "$level") || { cannot_run "$name" "$netlist"; continue; }
  files=("$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v")
  clusters=0
  if [ "$level" = inola_cgra ]; then
    cluster_netlist=$(netlist_of cgra_cluster) || { cannot_run "$name" "$cluster_netlist"; continue; }
    files+=("$sram_model" "$cluster_netlist")
    clusters=$(grep -c '^ *cgra_cluster ' "$netlist")
    bench=scan_top_tb
  else
    bench=scan_cluster_tb
  fi
  files+=("$netlist" tests/scan/scan_shifter.sv "tests/scan/$bench.sv")
  printf '%s\n' "${files[@]}" > "$folder/files.f"

  # lengths
  lengths=$(chain_lengths "$level" "$clusters") || { cannot_run "$name" "$lengths"; continue; }
  count=$(echo "$lengths" | wc -w)
  wanted=$([ "$level" = cgra_cluster ] && echo 6 || echo 8)
  if [ "$count" -ne "$wanted" ]; then
    cannot_run "$name" "the chain reports list $count chains, not $wanted"
    continue
  fi

  # The ECO adds flops, so its chain report must count every scan flop of
  # the ECO'd netlist. The top's own chains are the last two.
  if [ "$eco" = 1 ]; then
    own=$([ "$level" = cgra_cluster ] && echo "$lengths" || echo "$lengths" | tail -2)
    reported=$(echo "$own" | awk '{sum += $1} END {print sum + 0}')
    present=$(scan_flops "$netlist")
    if [ "$reported" -ne "$present" ]; then
      cannot_run "$name" "the chain reports hold $reported flops of $level, and $netlist has $present scan flops"
      continue
    fi
  fi
  plusargs=()
  index=0
  for length in $lengths; do
    plusargs+=("+length$index=$length")
    index=$((index + 1))
  done

  echo "$name: $(describe_netlist "$level"), chains $(echo $lengths)"
  run_four_state "$folder/files.f" "$bench" "$folder/sim.log" "${plusargs[@]}"
  status=$?
  grep -E '^(ERROR.*)?SCAN ' "$folder/sim.log" | grep -v 'bits compared\|held at' | sed 's/^ERROR: [^ ]* /    /'
  closing=$(grep -E '^SCAN (PASS|FAIL)' "$folder/sim.log" | tail -1)
  if [ $status -eq 124 ]; then
    cannot_run "$name" "timed out after $sim_timeout s, see $folder/sim.log"
  elif [ -z "$closing" ]; then
    show_errors "$folder/sim.log"
    cannot_run "$name" "the simulation ended without a verdict, see $folder/sim.log"
  elif [ $status -ne 0 ] || [ "$closing" != "SCAN PASS" ]; then
    verdict "$name" 0 "$(grep -c '^ERROR.*SCAN chain' "$folder/sim.log") chain faults, see $folder/sim.log"
  else
    verdict "$name" 1 "every chain shifts through exactly its reported length, with each clock alone too"
  fi
done

finish "scan shift"
