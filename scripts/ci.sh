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

# Bench on the RTL
step "bench" signoff run $jobs signoff/inola_cgra.toml --only lock,design,bench --out $out/bench

# Flow at full size, every level
step "flow" make flow THREADS=$threads

# Constraints of each level on its placed layout
step "early cgra_cluster" signoff run $jobs signoff/cgra_cluster.toml --early build/cgra_cluster/3_place.def --out $out/cgra_cluster-early
step "early inola_cgra" signoff run $jobs signoff/inola_cgra.toml --early build/inola_cgra/3_place.def --out $out/inola_cgra-early

# Floorplan, scan and utilization targets
step "checks on bad inputs" scripts/test_checks.sh
step "cluster utilization" scripts/cluster_utilization.sh
step "floorplan cgra_cluster" scripts/check_floorplan.sh cgra_cluster
step "floorplan inola_cgra" scripts/check_floorplan.sh inola_cgra

echo
echo "ci: time $SECONDS s"
echo "ci: $passed passed, $failed failed"
