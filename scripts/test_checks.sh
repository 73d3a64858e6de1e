#!/usr/bin/env bash
# ==========================================================================
# test_checks.sh : show that each project check fails on its bad input
# ==========================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/checks

# With --eco each check runs with --eco, on bad inputs and on inputs of
# the frozen release that the ECO'd levels must not pass for.
eco=0
if [ "${1:-}" = --eco ]; then
  eco=1
fi

# The pending list covers the design, never a bad input
export CHECK_PENDING=/dev/null
passed=0
failed=0

# Run one check on a bad input; it must exit non-zero and report each item
expect_failures() {
  local title=$1 items=$2
  shift 2
  local output status item
  output=$("$@" 2>&1)
  status=$?
  if [ $status -eq 0 ]; then
    echo "FAIL $title: the check passed a bad input"
    failed=$((failed + 1))
  fi
  for item in $items; do
    if grep -q "^FAIL $item:" <<<"$output"; then
      echo "PASS $title: $item fails as it should"
      passed=$((passed + 1))
    else
      echo "FAIL $title: $item was not reported"
      failed=$((failed + 1))
    fi
  done
}

# Run one check on a bad input; it must exit non-zero and print the pattern
expect_message() {
  local title=$1 pattern=$2
  shift 2
  local output status
  output=$("$@" 2>&1)
  status=$?
  if [ $status -eq 0 ]; then
    echo "FAIL $title: the check passed a bad input"
    failed=$((failed + 1))
  elif grep -q -E "$pattern" <<<"$output"; then
    echo "PASS $title: $(grep -m 1 -E "$pattern" <<<"$output" | cut -c 1-140)"
    passed=$((passed + 1))
  else
    echo "FAIL $title: the check failed without reporting /$pattern/"
    failed=$((failed + 1))
  fi
}

# ==========================================================================
# ECO'd levels
# ==========================================================================

if [ $eco = 1 ]; then
  scratch=$(mktemp -d)

  # floorplan and utilization, the options read before the files
  expect_failures "floorplan cgra_cluster_eco" \
    "outline utilization supply/grid pins/placed pins/sides scan/chains scan/flops" \
    "$root/scripts/check_floorplan.sh" --eco cgra_cluster "$cases/cluster_bad.def" "$cases/cluster_bad_settings.tcl"

  CHECK_CLUSTER_LEF=$cases/cgra_cluster_stub.lef expect_failures "floorplan inola_cgra_eco" \
    "macros/clusters scan/chains" \
    "$root/scripts/check_floorplan.sh" --eco inola_cgra "$cases/top_bad.def" "$cases/top_bad_settings.tcl"

  expect_failures "utilization_eco" "budget placed" \
    "$root/scripts/cluster_utilization.sh" --eco "$cases/cluster_bad.v" "$cases/cluster_bad.def" "$cases/cluster_bad_settings.tcl"

  expect_failures "floorplan cgra_cluster_eco without a layout" "read" \
    "$root/scripts/check_floorplan.sh" --eco cgra_cluster "$cases/no_such.def"

  # Flat timing with the ECO'd cluster's parasitics missing or short of two
  # nets, and without its timing view
  cluster=$root/build/cgra_cluster_eco
  spef=$cluster/6_final_ss_100C_1v60.spef
  if [ -s "$cluster/6_final.odb" ] && [ -s "$cluster/6_final.v" ] && [ -s "$spef" ]; then
    for folder in no_spef short_spef; do
      mkdir -p "$scratch/$folder"
      ln -s "$cluster/6_final.odb" "$cluster/6_final.v" "$scratch/$folder/"
    done
    awk '/^\*D_NET/ {nets++; if (nets <= 2) skip = 1} !skip {print} skip && /^\*END/ {skip = 0}' \
      "$spef" > "$scratch/short_spef/6_final_ss_100C_1v60.spef"
    mkdir -p "$scratch/no_abstract"

    FLAT_DIR_cgra_cluster=$scratch/no_spef FLAT_RESULTS=$scratch/results FLAT_PENDING=/dev/null \
      expect_failures "flat timing --eco without parasitics" "spef" \
      "$root/scripts/flat_timing.sh" --eco func ss_100C_1v60

    FLAT_DIR_cgra_cluster=$scratch/short_spef FLAT_RESULTS=$scratch/results FLAT_PENDING=/dev/null \
      expect_failures "flat timing --eco with nets missing" "annotation" \
      "$root/scripts/flat_timing.sh" --eco func ss_100C_1v60

    FLAT_ABSTRACT_DIR=$scratch/no_abstract FLAT_RESULTS=$scratch/results FLAT_PENDING=/dev/null \
      expect_message "flat timing --eco without the cluster's timing view" "^FAIL missing or empty file .*cgra_cluster_ss" \
      "$root/scripts/flat_timing.sh" --eco func ss_100C_1v60
  else
    echo "FAIL flat timing --eco: no ECO'd cluster layout with its parasitics in $cluster to make bad inputs from"
    failed=$((failed + 1))
  fi

  # The frozen cluster lacks the restored flops, so it must differ from the
  # patched RTL.
  expect_message "equivalence --eco of the frozen cluster" "^equiv cgra_cluster_eco: FAIL, not equal to the RTL" \
    "$root/scripts/equiv.sh" cgra_cluster --eco --netlist "$root/build/cgra_cluster/6_final.v" --out "$scratch/equiv"

  expect_message "equivalence --eco without a netlist" "^equiv cgra_cluster_eco: FAIL, no netlist" \
    "$root/scripts/equiv.sh" cgra_cluster --eco --netlist "$scratch/no_such.v" --out "$scratch/equiv"

  rm -rf "$scratch"
  echo "bad inputs: $passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# ==========================================================================
# Frozen levels
# ==========================================================================

expect_failures "floorplan cgra_cluster" \
  "outline setting/die_width setting/die_height setting/signal_layers setting/strap_layer
   utilization supply/grid supply/pins layers/pins layers/supply layers/settings pins/placed pins/sides pins/level
   pins/band scan/chains scan/domains scan/flops scan/synchronizers scan/elements" \
  "$root/scripts/check_floorplan.sh" cgra_cluster "$cases/cluster_bad.def" "$cases/cluster_bad_settings.tcl"

CHECK_CLUSTER_LEF=$cases/cgra_cluster_stub.lef expect_failures "floorplan inola_cgra" \
  "setting/signal_layers supply/pins supply/grid layers/settings pins/groups pins/short_edges
   macros/clusters macros/srams macros/overlaps keepouts/channels keepouts/gaps scan/chains scan/domains scan/flops
   scan/elements scan/places" \
  "$root/scripts/check_floorplan.sh" inola_cgra "$cases/top_bad.def" "$cases/top_bad_settings.tcl"

expect_failures "utilization" "budget placed" \
  "$root/scripts/cluster_utilization.sh" "$cases/cluster_bad.v" "$cases/cluster_bad.def" "$cases/cluster_bad_settings.tcl"

expect_failures "lef pins" "macro pin/data_out pin/extra_out pin/data_in" \
  python3 "$root/scripts/compare_lef_pins.py" "$cases/lef_pins_reference.lef" "$cases/lef_pins_bad.lef"

expect_failures "lef pins without a file" "read" \
  python3 "$root/scripts/compare_lef_pins.py" "$cases/lef_pins_reference.lef" "$cases/no_such_file.lef"

# The sums name files from the project's root.
cd "$root" || exit 1
expect_failures "eco start" "start" scripts/check_eco_start.sh tests/cases/checks/eco_start_bad.sha256

expect_failures "eco start without sums" "read" "$root/scripts/check_eco_start.sh" "$cases/no_such_file.sha256"

expect_failures "stage reports" "drc_markers setup/ss_100C_1v60 hold/ff_n40C_1v95" \
  python3 "$root/scripts/check_stage_reports.py" cgra_cluster "$cases/stage_bad"

expect_failures "stage reports without reports" "read" \
  python3 "$root/scripts/check_stage_reports.py" cgra_cluster "$cases/no_such_folder"

# A missing input fails too
expect_failures "floorplan without a layout" "read" \
  "$root/scripts/check_floorplan.sh" cgra_cluster "$cases/no_such.def"

# Flat timing without a level's extracted parasitics, and with parasitics
# that lack two nets. Both are made from the cluster's final layout in the
# build, and the runs write into a scratch folder.
cluster=$root/build/cgra_cluster
spef=$cluster/6_final_ss_100C_1v60.spef
if [ -s "$cluster/6_final.odb" ] && [ -s "$cluster/6_final.v" ] && [ -s "$spef" ]; then
  scratch=$(mktemp -d)
  for folder in no_spef short_spef; do
    mkdir -p "$scratch/$folder"
    ln -s "$cluster/6_final.odb" "$cluster/6_final.v" "$scratch/$folder/"
  done
  awk '/^\*D_NET/ {nets++; if (nets <= 2) skip = 1} !skip {print} skip && /^\*END/ {skip = 0}' \
    "$spef" > "$scratch/short_spef/6_final_ss_100C_1v60.spef"

  FLAT_DIR_cgra_cluster=$scratch/no_spef FLAT_RESULTS=$scratch/results FLAT_PENDING=/dev/null \
    expect_failures "flat timing without parasitics" "spef" \
    "$root/scripts/flat_timing.sh" func ss_100C_1v60

  FLAT_DIR_cgra_cluster=$scratch/short_spef FLAT_RESULTS=$scratch/results FLAT_PENDING=/dev/null \
    expect_failures "flat timing with nets missing" "annotation" \
    "$root/scripts/flat_timing.sh" func ss_100C_1v60
  rm -rf "$scratch"
else
  echo "FAIL flat timing: no final cluster layout with its parasitics in $cluster to make bad inputs from"
  failed=$((failed + 1))
fi

echo "bad inputs: $passed passed, $failed failed"
[ $failed -eq 0 ]
