#!/usr/bin/env bash
# ==========================================================================
# equiv.sh : prove a level's last netlist equal to its RTL
# ==========================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

level=${1:-}
shift || true
netlist=""
rtl_root=$root
out=""
suffix=""
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --rtl)     rtl_root=$(cd "$2" && pwd); shift 2 ;;
    --out)     out=$2; shift 2 ;;
    --eco)     suffix=_eco; shift ;;
    *)         echo "equiv: unknown option $1"; exit 2 ;;
  esac
done
if [ ! -f "designs/$level.json" ]; then
  echo "usage: scripts/equiv.sh cgra_cluster|inola_cgra [--eco] [--netlist FILE] [--rtl DIR] [--out DIR]"
  exit 2
fi
out=${out:-build/equiv$suffix/$level}
threads=${THREADS:-3}
if [ "$threads" -gt 3 ]; then
  threads=3
fi

# ==========================================================================
# Level
# ==========================================================================

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
cell_libs=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

design_field() {
  python3 -c "import json; design = json.load(open('designs/$level$suffix.json')); print($1)"
}

# The ECO'd level is proved against the patched copy of the RTL that make
# eco-src writes, as its own design description lists it.
if [ -n "$suffix" ]; then
  if [ ! -s "designs/$level$suffix.json" ]; then
    echo "equiv $level$suffix: FAIL, no design description designs/$level$suffix.json"
    exit 1
  fi
  if [ ! -s build/eco/patched.txt ]; then
    echo "equiv $level$suffix: FAIL, no build/eco/patched.txt, so make eco-src has not finished"
    exit 1
  fi
fi
rtl_files=$(design_field "' '.join('$rtl_root/' + name for name in design['files'])")
clocks=$(design_field "' '.join(clock['port'] for clock in design['clocks'])")
for file in $rtl_files; do
  if [ -n "$suffix" ] && [ ! -s "$file" ]; then
    echo "equiv $level$suffix: FAIL, no RTL file $file"
    exit 1
  fi
done

# The top holds the hardened clusters as boxes, proved at their own level,
# and the SRAMs as macros compared at their pins. Scan pins of the boxes
# carry nothing while scan_en is low, which the cluster's own proof covers.
case $level in
  cgra_cluster)
    blackboxes=""
    macro_libs=""
    open_box_pins=""
    box_count=""
    ;;
  inola_cgra)
    blackboxes="cgra_cluster"
    macro_libs=$sram_lib
    open_box_pins="cgra_cluster:scan_in,lane_scan_in"
    box_count=4
    ;;
esac

# ==========================================================================
# Netlist
# ==========================================================================

# The newest of the final netlist, the stage databases and the synthesized
# netlist, since a stage rebuilt after a later one leaves that one stale.
# A database gets its netlist written first.
level_dir=build/$level$suffix
stages_dir=$level_dir/stages
database=""

# The ECO'd level is judged on the final netlist that make eco writes and
# on nothing older. The search hints come from the synthesis of the
# patched RTL, or for the top, which keeps its netlist, from the frozen
# synthesis; hints are never believed.
if [ -n "$suffix" ] && [ -z "$netlist" ]; then
  netlist=$level_dir/6_final.v
  if [ ! -s "$netlist" ]; then
    echo "equiv $level$suffix: FAIL, no final netlist $netlist, which make eco writes"
    exit 1
  fi
  [ -d "$stages_dir" ] || stages_dir=build/$level/stages
fi
if [ -z "$netlist" ]; then
  newest=$(ls -t $level_dir/6_final.v $level_dir/5_route.odb $level_dir/4_cts.odb $level_dir/4_grt.odb \
    $level_dir/3_place.odb $level_dir/2_floorplan.odb $level_dir/1_synth.v 2>/dev/null | head -1)
  if [ -z "$newest" ]; then
    echo "equiv $level$suffix: FAIL, the flow has written no netlist under $level_dir"
    exit 1
  fi
  case $newest in
    *.odb) database=$newest ;;
    *)     netlist=$newest ;;
  esac
  echo "equiv $level$suffix: netlist of $(basename "$newest")"
elif [ ! -s "$netlist" ]; then
  echo "equiv $level$suffix: FAIL, no netlist at $netlist"
  exit 1
else
  echo "equiv $level$suffix: netlist $netlist"
fi

# ==========================================================================
# Proof
# ==========================================================================

mkdir -p "$out"
start=$SECONDS
TOP=$(design_field "design['top']") RTL_FILES=$rtl_files CELL_LIBS=$cell_libs MACRO_LIBS=$macro_libs \
  BLACKBOXES=$blackboxes NETLIST=$netlist DATABASE=$database STAGES_DIR=$stages_dir \
  WORK_DIR=$out CLOCKS=$clocks HELD_INPUTS="scan_en=0" REMOVED_OUTPUTS="scan_out" \
  OPEN_BOX_PINS=$open_box_pins BOX_COUNT=$box_count THREADS=$threads BUDGET_S=${EQUIV_BUDGET_S:-600} \
  tools/equiv.sh 2>&1 | tee "$out/equiv.log"
status=${PIPESTATUS[0]}
seconds=$((SECONDS - start))

case $status in
  0) verdict="PASS, equal to the RTL" ;;
  1) verdict="FAIL, not equal to the RTL" ;;
  2) verdict="FAIL, no answer within the budget" ;;
  *) verdict="FAIL, the check could not run (exit $status)" ;;
esac
echo "equiv $level$suffix: $verdict in $seconds s" | tee -a "$out/equiv.log"
printf 'level    %s\nstatus   %s\nseconds  %s\n' "$level$suffix" "$status" "$seconds" > "$out/result.txt"
[ "$status" -eq 0 ]
