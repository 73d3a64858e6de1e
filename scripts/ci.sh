#!/usr/bin/env bash
# ==========================================================================
# ci.sh : bench, full-size flow, early sign-off and floorplan checks
# ==========================================================================

set -u -o pipefail

cd "$(dirname "$0")/.."
threads=${THREADS:-8}
jobs=${SIGNOFF_JOBS:+-j $SIGNOFF_JOBS}
out=build/signoff-work/ci
passed=0
failed=0

# Steps run in order, and the first failure ends the run
step() {
  local title=$1
  shift
  local start=$SECONDS
  echo
  echo "=== $title"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $title: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "=== $title: FAILED after $((SECONDS - start)) s"
    echo "ci: $passed passed, $failed failed"
    exit 1
  fi
}

# Build folder
if [ ! -d build ]; then
  rm -f build
  mkdir build
fi

# Bench, coverage and mutants of the top, with the extra benches beside the
# locked one
step "bench" signoff run $jobs signoff/inola_cgra.toml --only lock,design,bench,coverage,mutants --out $out/bench
step "keep bench on bad input" scripts/sim_bad_keep.sh
step "manager bench" scripts/sim_manager_bench.sh
step "manager bench on bad input" scripts/sim_bad_manager.sh
step "reset copies" scripts/sim_reset_copies.sh
step "reset copies on bad input" scripts/sim_bad_reset_copies.sh

# Flow at full size, every level, through detailed routing
step "flow" make flow THREADS=$threads
step "routed cgra_cluster" python3 scripts/check_stage_reports.py cgra_cluster
step "routed inola_cgra" python3 scripts/check_stage_reports.py inola_cgra

# Constraints of each level on its placed layout
step "early cgra_cluster" signoff run $jobs signoff/cgra_cluster.toml --early build/cgra_cluster/3_place.def --out $out/cgra_cluster-early
step "early inola_cgra" signoff run $jobs signoff/inola_cgra.toml --early build/inola_cgra/3_place.def --out $out/inola_cgra-early

# Floorplan, scan and utilization targets
step "checks on bad inputs" scripts/test_checks.sh
step "test_mode pulse bench on bad input" scripts/sim_bad_test_enable.sh
step "cluster utilization" scripts/cluster_utilization.sh
step "floorplan cgra_cluster" scripts/check_floorplan.sh cgra_cluster
step "floorplan inola_cgra" scripts/check_floorplan.sh inola_cgra

# Flat timing across both levels, with the slack of every long bus
step "flat timing" scripts/flat_timing.sh all

# Hand-off views of both levels, each checked against its source, and each
# view check shown to fail on a bad input
step "views" make views THREADS=$threads
step "view checks on bad inputs" scripts/test_view_checks.sh

# Scan shift through every chain, and no unknown control output after reset
step "scan shift" scripts/sim_scan_shift.sh cgra_cluster inola_cgra
step "four-state reset" scripts/sim_four_state.sh rtl netlist

# Latency and throughput runs of the bench, and every run of the extra
# benches, on the routed netlists
step "netlist bench" scripts/sim_netlist_bench.sh

# Last netlist of the flow against the RTL
step "equivalence cgra_cluster" scripts/equiv.sh cgra_cluster
step "equivalence inola_cgra" scripts/equiv.sh inola_cgra

echo
echo "ci: time $SECONDS s"
echo "ci: $passed passed, $failed failed"
