#!/usr/bin/env bash
# ==========================================================================
# sim_bad_inputs.sh : show that each simulation check fails on bad input
# ==========================================================================

set -u -o pipefail
source "$(dirname "$0")/sim_common.sh"

bad=$out/bad
mkdir -p "$bad"

# The pending list covers the design, never a bad input, and the runs on
# bad inputs keep their logs apart.
export CHECK_PENDING=/dev/null
export GATESIM_OUT=$bad/runs
shown=0
missed=0

# Run one check on a bad input; it must exit non-zero and print the pattern
expect_failure() {
  local title=$1 pattern=$2 output status
  shift 2
  output=$("$@" 2>&1)
  status=$?
  echo "$output" > "$bad/${title//\//_}.log"
  if [ $status -eq 0 ]; then
    echo "FAIL bad/$title: the check passed a bad input, see $bad/${title//\//_}.log"
    missed=$((missed + 1))
  elif ! grep -q -E "$pattern" <<< "$output"; then
    echo "FAIL bad/$title: the check failed without reporting /$pattern/, see $bad/${title//\//_}.log"
    missed=$((missed + 1))
  else
    echo "PASS bad/$title: $(grep -m 1 -E "$pattern" <<< "$output" | sed 's/^ *//' | cut -c 1-160)"
    shown=$((shown + 1))
  fi
}

# ==========================================================================
# Bad inputs
# ==========================================================================

# Each is a copy of the latest cluster netlist with one small fault.
cluster=$(netlist_of cgra_cluster) || { echo "FAIL bad: $cluster"; exit 1; }
edit() {
  python3 scripts/sim_netlist_edit.py "$1" "$cluster" "$bad/$2.v" --module cgra_cluster "${@:3}" \
    | sed "s/^/$2: /" || exit 1
}
edit cut-scan cluster_cut_chain --flop 1000
edit move-clock cluster_mixed_domains --match 'u_pe' --flop 300 --net ring_clk
edit drop-reset cluster_no_core_reset --port rst_n
edit tie-port cluster_no_bank_response --port bank_rsp_valid --value 0

# A netlist cut off in the middle, which cannot compile
head -c 200000 "$cluster" > "$bad/cluster_cut_off.v"

# A chain report that claims one flop more on chain 3
report=build/cgra_cluster/logs/place.log
awk '/^scan: chain scan_chain3 holds [0-9]+ flops( and ends on .*)?$/ {$5 = $5 + 1} {print}' "$report" \
  > "$bad/place_long_chain.log"
cmp -s "$report" "$bad/place_long_chain.log" && { echo "FAIL bad: chain 3 is not in $report"; exit 1; }

# ==========================================================================
# Scan shift
# ==========================================================================

NETLIST_cgra_cluster=$bad/cluster_cut_chain.v \
  expect_failure scan/cut_chain 'SCAN chain [0-7], both clocks: .*no delay matches' \
  scripts/sim_scan_shift.sh cgra_cluster

NETLIST_cgra_cluster=$bad/cluster_mixed_domains.v \
  expect_failure scan/mixed_domains 'SCAN chain [0-6], clk alone: ' \
  scripts/sim_scan_shift.sh cgra_cluster

CHAIN_REPORT_cgra_cluster=$bad/place_long_chain.log \
  expect_failure scan/long_report 'SCAN chain 3, both clocks: expected [0-9]+ cycles.* follows the input after' \
  scripts/sim_scan_shift.sh cgra_cluster

CHAIN_REPORT_cgra_cluster=$bad/no_such_report.log \
  expect_failure scan/no_report 'FAIL scan/cgra_cluster: no chain report' \
  scripts/sim_scan_shift.sh cgra_cluster

NETLIST_cgra_cluster=$bad/no_such_netlist.v \
  expect_failure scan/no_netlist 'FAIL scan/cgra_cluster: no netlist' \
  scripts/sim_scan_shift.sh cgra_cluster

NETLIST_cgra_cluster=$bad/cluster_cut_off.v \
  expect_failure scan/cut_off_netlist 'FAIL scan/cgra_cluster: the simulation ended without a verdict' \
  scripts/sim_scan_shift.sh cgra_cluster

# The top's chains take several seconds, so a one-second limit must end them.
SIM_TIMEOUT=1 \
  expect_failure scan/time_limit 'FAIL scan/inola_cgra: timed out' \
  scripts/sim_scan_shift.sh inola_cgra

# ==========================================================================
# Four-state reset
# ==========================================================================

# Without its core reset the cluster's link handshakes stay unknown, beyond
# whatever the design itself still leaves unknown.
NETLIST_cgra_cluster=$bad/cluster_no_core_reset.v LEVELS=cgra_cluster \
  expect_failure reset/no_core_reset 'FAIL reset/cgra_cluster/netlist: .*a0_in_ready' \
  scripts/sim_four_state.sh netlist

NETLIST_cgra_cluster=$bad/no_such_netlist.v LEVELS=cgra_cluster \
  expect_failure reset/no_netlist 'FAIL reset/cgra_cluster/netlist: no netlist' \
  scripts/sim_four_state.sh netlist

# ==========================================================================
# Netlist bench
# ==========================================================================

NETLIST_cgra_cluster=$bad/cluster_no_bank_response.v \
  expect_failure bench/no_bank_response 'FAIL bench/latency: ' \
  scripts/sim_netlist_bench.sh latency

NETLIST_cgra_cluster=$bad/no_such_netlist.v \
  expect_failure bench/no_netlist 'FAIL bench: no netlist' \
  scripts/sim_netlist_bench.sh latency

echo "bad inputs: $shown passed, $missed failed"
[ $missed -eq 0 ]
