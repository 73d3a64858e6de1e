#!/usr/bin/env bash
# ==========================================================================
# sim_bad_inputs.sh : show that each simulation check fails on bad input
# ==========================================================================

set -u -o pipefail

# With --eco the faults are made in the ECO'd netlists and each check runs
# with --eco.
eco=0
if [ "${1:-}" = --eco ]; then
  eco=1
  shift
fi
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
[ "$eco" = 1 ] && report=$(level_dir cgra_cluster)/logs/eco.log
awk '/^scan: chain scan_chain3 holds [0-9]+ flops( and ends on .*)?$/ {$5 = $5 + 1} {print}' "$report" \
  > "$bad/place_long_chain.log"
cmp -s "$report" "$bad/place_long_chain.log" && { echo "FAIL bad: chain 3 is not in $report"; exit 1; }

# ==========================================================================
# ECO'd levels
# ==========================================================================

if [ "$eco" = 1 ]; then
  top=$(netlist_of inola_cgra) || { echo "FAIL bad: $top"; exit 1; }
  python3 scripts/sim_netlist_edit.py cut-scan "$top" "$bad/top_cut_chain.v" --module inola_cgra --flop 100 \
    | sed "s/^/top_cut_chain: /" || exit 1

  # Configurations of the ECO's extra benches: none at all, one without
  # a run, one whose bench file is missing, and one whose own bench is a
  # run of the design's bench
  printf '# no extra bench\n' > "$bad/bench_none.toml"
  printf 'include = "signoff/inola_cgra.toml"\n' > "$bad/bench_frozen.toml"
  printf '[[extra_bench]]\ntop = "inola_cgra_tb"\nfiles = ["tb/inola_cgra_tb.sv"]\nplusargs = ["+test=latency"]\n' \
    > "$bad/bench_design.toml"
  printf '[[extra_bench]]\ntop = "inola_cgra_keep_tb"\nfiles = ["%s"]\nplusargs = ["+test=keep"]\n' \
    "$bad/no_such_bench.sv" > "$bad/bench_no_file.toml"

  # scan shift
  NETLIST_cgra_cluster=$bad/cluster_cut_chain.v \
    expect_failure scan_eco/cut_chain 'SCAN chain [0-7], both clocks: .*no delay matches' \
    scripts/sim_scan_shift.sh --eco cgra_cluster

  CHAIN_REPORT_cgra_cluster=$bad/place_long_chain.log \
    expect_failure scan_eco/long_report 'FAIL scan/cgra_cluster_eco: the chain reports hold [0-9]+ flops' \
    scripts/sim_scan_shift.sh --eco cgra_cluster

  CHAIN_REPORT_cgra_cluster=build/cgra_cluster/logs/place.log \
    expect_failure scan_eco/frozen_report 'FAIL scan/cgra_cluster_eco: chain report .* belongs to another layout' \
    scripts/sim_scan_shift.sh --eco cgra_cluster

  CHAIN_REPORT_cgra_cluster=$bad/no_such_report.log \
    expect_failure scan_eco/no_report 'FAIL scan/cgra_cluster_eco: no chain report' \
    scripts/sim_scan_shift.sh --eco cgra_cluster

  NETLIST_inola_cgra=$bad/top_cut_chain.v \
    expect_failure scan_eco/changed_top 'FAIL scan/inola_cgra_eco: .* differs from build/inola_cgra/6_final.v' \
    scripts/sim_scan_shift.sh --eco inola_cgra

  # four-state reset
  NETLIST_cgra_cluster=$bad/cluster_no_core_reset.v LEVELS=cgra_cluster \
    expect_failure reset_eco/no_core_reset 'FAIL reset/cgra_cluster_eco/netlist: .*a0_in_ready' \
    scripts/sim_four_state.sh --eco netlist

  NETLIST_cgra_cluster=$bad/no_such_netlist.v LEVELS=cgra_cluster \
    expect_failure reset_eco/no_netlist 'FAIL reset/cgra_cluster_eco/netlist: no netlist' \
    scripts/sim_four_state.sh --eco netlist

  # netlist bench
  BENCH_CONFIG=$bad/no_such_config.toml \
    expect_failure bench_eco/no_config 'FAIL bench_eco: no configuration' \
    scripts/sim_netlist_bench.sh --eco

  BENCH_CONFIG=$bad/bench_none.toml \
    expect_failure bench_eco/no_extra_bench 'FAIL bench_eco: .* lists no run of an extra bench' \
    scripts/sim_netlist_bench.sh --eco

  BENCH_CONFIG=$bad/bench_frozen.toml \
    expect_failure bench_eco/frozen_benches_only 'FAIL bench_eco: .* beyond those of signoff/inola_cgra.toml' \
    scripts/sim_netlist_bench.sh --eco

  BENCH_CONFIG=$bad/bench_no_file.toml \
    expect_failure bench_eco/no_bench_file 'FAIL bench_eco/test=keep: no bench file' \
    scripts/sim_netlist_bench.sh --eco test=keep

  NETLIST_cgra_cluster=$bad/cluster_no_bank_response.v BENCH_CONFIG=$bad/bench_design.toml \
    expect_failure bench_eco/no_bank_response 'FAIL bench_eco/latency: ' \
    scripts/sim_netlist_bench.sh --eco latency

  echo "bad inputs: $shown passed, $missed failed"
  [ $missed -eq 0 ]
  exit
fi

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
