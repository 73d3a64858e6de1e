# ==========================================================================
# sim_common.sh : netlists, models and runs for the simulation scripts
# ==========================================================================

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root" || exit 1

threads=${THREADS:-4}
if [ "$threads" -gt 4 ]; then
  threads=4
fi
seed=${SEED:-1}
sim_timeout=${SIM_TIMEOUT:-1800}

# ==========================================================================
# Levels
# ==========================================================================

# A script given --eco sets eco=1 before it sources this file. The ECO'd
# levels stand beside the frozen ones, with the patched sources under
# build/eco, and their runs and result names are kept apart
# (scan/cgra_cluster_eco against scan/cgra_cluster).
eco=${eco:-0}
suffix=$([ "$eco" = 1 ] && echo _eco)
out=${GATESIM_OUT:-build/gatesim$suffix}
mkdir -p "$out"

level_dir() {
  echo "build/$1$suffix"
}

# ==========================================================================
# Kit
# ==========================================================================

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cell_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_name=sky130_sram_2kbyte_1rw1r_32x512_8
sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$sram_name.v
sram_lef=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/$sram_name.lef
tech_lef=$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
cell_lef=$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
cluster_lef=$(level_dir cgra_cluster)/abstract/cgra_cluster.lef

# The functional cell models without delays, as sign-off runs them
kit_defines=(-DFUNCTIONAL -DUNIT_DELAY=)

# ==========================================================================
# Results
# ==========================================================================

passed=0
failed=0
open_items=0

# Open items of the pending list for these checks, under keys without a
# colon (scan/LEVEL, reset/LEVEL/netlist, bench/TEST and so on)
pending_list=${CHECK_PENDING:-$root/signoff/pending}
pending_row() {
  [ -r "$pending_list" ] || return 1
  awk -v key="$1" '$1 == key {sub(/^[^ \t]+[ \t]+/, ""); print; found = 1} END {exit !found}' "$pending_list"
}

# A miss on the pending list stays open and fails nothing, and a listed
# item that passes has a stale row.
verdict() {
  local name=$1 ok=$2 detail=$3 row
  if row=$(pending_row "$name"); then
    if [ "$ok" = 1 ]; then
      echo "FAIL $name: $detail, and its pending row is stale"
      failed=$((failed + 1))
    else
      echo "OPEN $name: $detail ($row)"
      open_items=$((open_items + 1))
    fi
  elif [ "$ok" = 1 ]; then
    echo "PASS $name: $detail"
    passed=$((passed + 1))
  else
    echo "FAIL $name: $detail"
    failed=$((failed + 1))
  fi
}

# A check that cannot run fails, listed or not
cannot_run() {
  echo "FAIL $1: $2"
  failed=$((failed + 1))
}

# First errors of a run that ended without a verdict
show_errors() {
  grep -m 5 -i 'error' "$1" | cut -c 1-200 | sed 's/^/    /'
}

# Closing line; the script fails on any failure, or when nothing ran
finish() {
  echo "$1: $passed passed, $failed failed, $open_items open"
  [ "$failed" -eq 0 ] && [ $((passed + open_items)) -gt 0 ]
}

# ==========================================================================
# Netlists
# ==========================================================================

# Latest layout of a level after scan stitching. Stages are taken in order
# from placement on, and one older than the stage before it is left over
# from an earlier run, so it ends the walk.
latest_def() {
  local level=$1 best="" def

  # An ECO'd level has its final stage only, which the ECO writes for the
  # cluster and copies from the frozen layout for the top.
  if [ "$eco" = 1 ]; then
    [ -s "$(level_dir "$level")/6_final.def" ] && echo "$(level_dir "$level")/6_final.def"
    return 0
  fi

  # The trial global route (4_grt) is a side branch of the stages and is
  # passed over.
  for def in $(ls build/"$level"/[3-9]_*.def 2>/dev/null | grep -v '/4_grt\.def$' | sort); do
    if [ -z "$best" ] || [ ! "$def" -ot "$best" ]; then
      best=$def
    else
      break
    fi
  done
  echo "$best"
}

# Verilog netlist of a level, written from its latest DEF unless the flow
# wrote one for that stage. NETLIST_<level> names another file instead.
# On failure the reason takes the place of the path.
netlist_of() {
  local level=$1 override="NETLIST_$1" dir def stage netlist
  if [ -n "${!override:-}" ]; then
    [ -s "${!override}" ] || { echo "no netlist ${!override}"; return 1; }
    echo "${!override}"
    return 0
  fi
  dir=$(level_dir "$level")
  def=$(latest_def "$level")

  # An ECO'd level is judged on the netlist that the ECO wrote, never on
  # one written here from its DEF.
  if [ "$eco" = 1 ]; then
    [ -n "$def" ] || { echo "no final DEF $dir/6_final.def, which make eco writes"; return 1; }
    [ -s "$dir/6_final.v" ] || { echo "no final netlist $dir/6_final.v, which make eco writes"; return 1; }
    [ ! "$dir/6_final.v" -ot "$def" ] || { echo "$dir/6_final.v is older than $def"; return 1; }
    echo "$dir/6_final.v"
    return 0
  fi

  [ -n "$def" ] || { echo "no placed or later DEF in $dir"; return 1; }
  stage=$(basename "$def" .def)
  if [ -s "$dir/$stage.v" ] && [ ! "$dir/$stage.v" -ot "$def" ]; then
    echo "$dir/$stage.v"
    return 0
  fi
  netlist=$out/netlist/$level/$stage.v
  if [ -s "$netlist" ] && [ ! "$netlist" -ot "$def" ]; then
    echo "$netlist"
    return 0
  fi
  mkdir -p "$(dirname "$netlist")"
  write_netlist "$level" "$def" "$netlist" > "$out/netlist/$level/$stage.log" 2>&1 \
    || { echo "could not write $netlist from $def, see $out/netlist/$level/$stage.log"; return 1; }
  echo "$netlist"
}

# DEF to Verilog; the top needs the SRAM and cluster views
write_netlist() {
  local level=$1 def=$2 netlist=$3 script
  script=$(dirname "$netlist")/write_netlist.tcl
  {
    echo "read_lef $tech_lef"
    echo "read_lef $cell_lef"
    if [ "$level" = inola_cgra ]; then
      [ -s "$cluster_lef" ] || { echo "no cluster view $cluster_lef"; return 1; }
      echo "read_lef $sram_lef"
      echo "read_lef $cluster_lef"
    fi
    echo "read_def $def"
    echo "write_verilog $netlist.partial"
  } > "$script"
  openroad -exit -no_splash -threads "$threads" "$script" || return 1
  [ -s "$netlist.partial" ] || return 1
  mv "$netlist.partial" "$netlist"
}

# Source of a netlist for the logs: the DEF it came from, or the file
describe_netlist() {
  local level=$1 override="NETLIST_$1"
  if [ -n "${!override:-}" ]; then
    echo "${!override}"
  elif [ "$eco" = 1 ]; then
    echo "$(level_dir "$level")/6_final.v"
  else
    latest_def "$level"
  fi
}

# ==========================================================================
# RTL
# ==========================================================================

# RTL files of a level as its design description lists them. With
# REVISION set, the description and the files are copied out of that
# commit, which leaves out files being edited in the work tree.
# For the ECO a failure gives its reason in place of the list.
rtl_files() {
  local level=$1 name source=$out/source names design
  local list_files="import json, sys; print('\n'.join(json.load(sys.stdin)['files']))"

  # The ECO's description lists the patched copy that make eco-src writes.
  if [ "$eco" = 1 ]; then
    design=designs/${level}_eco.json
    [ -z "${REVISION:-}" ] || { echo "REVISION does not apply to the patched copy in build/eco"; return 1; }
    [ -s "$design" ] || { echo "no design description $design"; return 1; }
    names=$(python3 -c "$list_files" < "$design") || { echo "$design cannot be read"; return 1; }
    for name in $names; do
      [ -s "$name" ] || { echo "no RTL file $name, which make eco-src writes"; return 1; }
    done
    [ -s build/eco/patched.txt ] || { echo "no build/eco/patched.txt, so make eco-src has not finished"; return 1; }
    echo "$names"
    return 0
  fi

  if [ -z "${REVISION:-}" ]; then
    python3 -c "$list_files" < "designs/$level.json"
    return
  fi
  names=$(git show "$REVISION:designs/$level.json" | python3 -c "$list_files") || return 1
  for name in $names; do
    mkdir -p "$source/$(dirname "$name")"
    git show "$REVISION:$name" > "$source/$name" || return 1
    echo "$source/$name"
  done
}

# ==========================================================================
# Runs
# ==========================================================================

# Four-state run with a time limit: file list, top, log, then arguments
run_four_state() {
  local files=$1 top=$2 log=$3
  shift 3
  timeout "$sim_timeout" tools/simulator.sh "$files" "$top" "$threads" "$seed" \
    "${kit_defines[@]}" "$@" > "$log" 2>&1
}
