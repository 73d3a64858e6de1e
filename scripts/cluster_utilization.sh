#!/usr/bin/env bash
# ==========================================================================
# cluster_utilization.sh : cluster area after synthesis and placement
# ==========================================================================
# usage: scripts/cluster_utilization.sh [--eco] [NETLIST] [DEF] [SETTINGS]

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

# The ECO'd cluster: the synthesis of the patched RTL and the ECO's final
# layout, which holds every placed cell of the frozen one and the new ones
check=utilization
netlist=${1:-$root/build/cgra_cluster/1_synth.v}
def=${2:-$root/build/cgra_cluster/3_place.def}
if [ "${1:-}" = --eco ]; then
  shift
  check=utilization_eco
  netlist=${1:-$root/build/cgra_cluster_eco/1_synth.v}
  def=${2:-$root/build/cgra_cluster_eco/6_final.def}
fi
settings=${3:-$root/flow/cgra_cluster/settings.tcl}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd
lefs="$platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef"

# Each stage counts only with its closing line, so a crash fails too
result=0
for stage in synthesis placement; do
  input=$([ $stage = synthesis ] && echo "$netlist" || echo "$def")
  if [ ! -f "$input" ]; then
    echo "FAIL read: $input does not exist"
    echo "$check $stage: 0 passed, 1 failed"
    result=1
    continue
  fi
  log=$(mktemp)
  CHECK_PENDING=${CHECK_PENDING:-$root/signoff/pending} UTIL_CHECK=$check UTIL_STAGE=$stage UTIL_INPUT=$input UTIL_SETTINGS=$settings UTIL_LEFS=$lefs \
    openroad -no_init -no_splash -exit -threads 2 "$root/scripts/cluster_utilization.tcl" 2>&1 \
    | grep -v -e "^\[INFO" -e "^\[WARNING ORD-2011" | tee "$log"
  status=$?
  closing=$(grep -E "^$check $stage: [0-9]+ passed, [0-9]+ failed, [0-9]+ open$" "$log" | tail -1)
  rm -f "$log"
  if [ $status -ne 0 ] || [ -z "$closing" ] || ! [[ $closing =~ " 0 failed, " ]]; then
    [ -z "$closing" ] && echo "$check $stage: 0 passed, 1 failed"
    result=1
  fi
done
exit $result
