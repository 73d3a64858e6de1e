#!/usr/bin/env bash
# ==========================================================================
# check_floorplan.sh : run the floorplan and scan check on one level
# ==========================================================================
# usage: scripts/check_floorplan.sh LEVEL [DEF] [SETTINGS]

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:?level: cgra_cluster or inola_cgra}
def=${2:-$root/build/$level/3_place.def}
settings=${3:-$root/flow/$level/settings.tcl}

# Views
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd
lefs="$platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef"
if [ "$level" = inola_cgra ]; then
  lefs="$lefs ${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
  lefs="$lefs ${CHECK_CLUSTER_LEF:-$root/build/cgra_cluster/abstract/cgra_cluster.lef}"
fi
for file in $lefs "$def" "$settings"; do
  if [ ! -f "$file" ]; then
    echo "FAIL read: $file does not exist"
    echo "floorplan $level: 0 passed, 1 failed"
    exit 1
  fi
done

# A result counts only with its closing line, so a crash fails too
log=$(mktemp)
CHECK_PENDING=${CHECK_PENDING:-$root/signoff/pending} CHECK_LEVEL=$level CHECK_DEF=$def CHECK_SETTINGS=$settings CHECK_LEFS=$lefs \
  openroad -no_init -no_splash -exit -threads 2 "$root/scripts/check_floorplan.tcl" 2>&1 \
  | grep -v '^\[INFO' | tee "$log"
status=$?
closing=$(grep -E "^floorplan $level: [0-9]+ passed, [0-9]+ failed, [0-9]+ open$" "$log" | tail -1)
rm -f "$log"
if [ $status -ne 0 ] || [ -z "$closing" ] || ! [[ $closing =~ " 0 failed, " ]]; then
  [ -z "$closing" ] && echo "floorplan $level: 0 passed, 1 failed"
  exit 1
fi
