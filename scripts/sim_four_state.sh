#!/usr/bin/env bash
# ==========================================================================
# sim_four_state.sh : control outputs known after reset, RTL and netlists
# ==========================================================================

set -u -o pipefail

# ECO'd levels beside the frozen ones
eco=0
if [ "${1:-}" = --eco ]; then
  eco=1
  shift
fi
source "$(dirname "$0")/sim_common.sh"

levels=${LEVELS:-cgra_cluster inola_cgra}
views=${*:-rtl netlist}

# ==========================================================================
# Runs
# ==========================================================================

for level in $levels; do
  if [ "$level" = inola_cgra ]; then
    bench=reset_top_tb
  else
    bench=reset_cluster_tb
  fi

  for view in $views; do
    name=reset/$level$suffix/$view
    folder=$out/reset/$level/$view
    mkdir -p "$folder"
    files=("$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v")
    if [ "$level" = inola_cgra ]; then
      files+=("$sram_model")
    fi

    # sources
    if [ "$view" = rtl ]; then
      if [ "$eco" = 1 ]; then
        sources=$(rtl_files "$level") || { cannot_run "$name" "$sources"; continue; }
        origin="patched RTL in build/eco"
      else
        sources=$(rtl_files "$level") || { cannot_run "$name" "no RTL file list for $level"; continue; }
        origin="RTL${REVISION:+ of $REVISION}"
      fi
      files+=($sources)
    elif [ "$view" = netlist ]; then
      netlist=$(netlist_of "$level") || { cannot_run "$name" "$netlist"; continue; }
      if [ "$level" = inola_cgra ]; then
        cluster_netlist=$(netlist_of cgra_cluster) || { cannot_run "$name" "$cluster_netlist"; continue; }
        files+=("$cluster_netlist")
      fi
      files+=("$netlist")
      origin=$(describe_netlist "$level")
    else
      cannot_run "$name" "no view $view; give rtl or netlist"
      continue
    fi
    files+=("tests/reset/$bench.sv")
    printf '%s\n' "${files[@]}" > "$folder/files.f"

    # run
    echo "$name: $origin"
    run_four_state "$folder/files.f" "$bench" "$folder/sim.log"
    status=$?
    grep -E '^ERROR.*RESET |^RESET at the start' "$folder/sim.log" | sed 's/^ERROR: [^ ]* /    /; s/^RESET at/    at/'
    closing=$(grep -E '^RESET (PASS|FAIL)' "$folder/sim.log" | tail -1)
    checked=$(grep -c '^RESET checked ' "$folder/sim.log")
    samples=$(sed -n 's/^RESET checked .* of \([0-9]*\) samples.*/\1/p' "$folder/sim.log" | head -1)
    unknown=$(grep -o '^ERROR.*RESET [^ ]* is' "$folder/sim.log" | awk '{print $(NF - 1)}' | sort -u | tr '\n' ' ')
    if [ $status -eq 124 ]; then
      cannot_run "$name" "timed out after $sim_timeout s, see $folder/sim.log"
    elif [ -z "$closing" ] || [ "$checked" -eq 0 ]; then
      show_errors "$folder/sim.log"
      cannot_run "$name" "the simulation ended without a verdict, see $folder/sim.log"
    elif [ $status -ne 0 ] || [ "$closing" != "RESET PASS" ]; then
      verdict "$name" 0 "of $checked control outputs, unknown or wrong in reset: ${unknown:-see $folder/sim.log}"
    else
      verdict "$name" 1 "$checked control outputs known in all $samples samples, in reset and after release"
    fi
  done

  # outputs checked at this level
  log=$(ls "$out/reset/$level"/*/sim.log 2>/dev/null | head -1)
  if [ -n "$log" ]; then
    echo "    checked: $(awk '/^RESET checked / {print $3}' "$log" | tr '\n' ' ')"
  fi
done

finish "four-state reset"
