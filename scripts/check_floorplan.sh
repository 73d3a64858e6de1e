#!/usr/bin/env bash
# ==========================================================================
# check_floorplan.sh : run the floorplan and scan check on one level
# ==========================================================================
# usage: scripts/check_floorplan.sh [--eco] LEVEL [DEF] [SETTINGS]

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

# The ECO'd level keeps the frozen floorplan, pins and chains' domains, so
# its final layout is held to the same targets. Results and pending rows
# go under its own name.
eco=0
if [ "${1:-}" = --eco ]; then
  eco=1
  shift
fi
level=${1:?level: cgra_cluster or inola_cgra}
name=$level
def=${2:-$root/build/$level/3_place.def}
cluster_lef=$root/build/cgra_cluster/abstract/cgra_cluster.lef
if [ $eco = 1 ]; then
  name=${level}_eco
  def=${2:-$root/build/${level}_eco/6_final.def}
  cluster_lef=$root/build/cgra_cluster_eco/abstract/cgra_cluster.lef
fi
settings=${3:-$root/flow/$level/settings.tcl}

# Views
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd
lefs="$platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef"
if [ "$level" = inola_cgra ]; then
  lefs="$lefs ${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
  lefs="$lefs ${CHECK_CLUSTER_LEF:-$cluster_lef}"
fi
for file in $lefs "$def" "$settings"; do
  if [ ! -f "$file" ]; then
    echo "FAIL read: $file does not exist"
    echo "floorplan $name: 0 passed, 1 failed"
    exit 1
  fi
done

# A result counts only with its closing line, so a crash fails too
log=$(mktemp)
CHECK_PENDING=${CHECK_PENDING:-$root/signoff/pending} CHECK_LEVEL=$level CHECK_NAME=$name CHECK_DEF=$def CHECK_SETTINGS=$settings CHECK_LEFS=$lefs \
  openroad -no_init -no_splash -exit -threads 2 "$root/scripts/check_floorplan.tcl" 2>&1 \
  | grep -v '^\[INFO' | tee "$log"
status=$?
closing=$(grep -E "^floorplan $name: [0-9]+ passed, [0-9]+ failed, [0-9]+ open$" "$log" | tail -1)
rm -f "$log"
if [ $status -ne 0 ] || [ -z "$closing" ] || ! [[ $closing =~ " 0 failed, " ]]; then
  [ -z "$closing" ] && echo "floorplan $name: 0 passed, 1 failed"
  exit 1
fi
