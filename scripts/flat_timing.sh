#!/usr/bin/env bash
# ==========================================================================
# flat_timing.sh : flat timing of one mode and corner
# ==========================================================================
# usage: scripts/flat_timing.sh MODE CORNER, or scripts/flat_timing.sh all

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
threads=${THREADS:-4}
if [ "$threads" -gt 4 ]; then
  threads=4
fi

# ==========================================================================
# Databases
# ==========================================================================

# Folder of a level's databases, the flow's own unless FLAT_DIR_<level>
# names a copy
level_dir() {
  eval echo "\${FLAT_DIR_$1:-build/$1}"
}

# Latest database of a level from placement on, unless FLAT_STAGE_<level>
# names one. The newest file is taken, since a stage rebuilt after a later
# one leaves that later one stale.
latest_stage() {
  local level=$1 override newest
  override=$(eval echo "\${FLAT_STAGE_$level:-}")
  if [ -n "$override" ]; then
    echo "$override"
    return
  fi
  newest=$(ls -t $(level_dir $level)/[3-9]_*.odb 2>/dev/null | head -1)
  if [ -z "$newest" ]; then
    echo 3_place
    return
  fi
  basename "$newest" .odb
}

# Estimates come from the global routes once a database has them.
estimate_kind() {
  case $1 in
    *grt*|*route*|*final*|*fill*) echo global_routing ;;
    *) echo placement ;;
  esac
}

# Clocks are propagated from the clock tree on, and ideal before it.
propagated() {
  case $1 in
    3_*|4_grt) echo 0 ;;
    *) echo 1 ;;
  esac
}

# Extracted parasitics and their netlist, once they exist, replace the
# estimate: FLAT_SPEF_<level> (a path, where %CORNER% stands for the corner)
# and FLAT_NETLIST_<level>.
given_spef() {
  local value
  value=$(eval echo "\${FLAT_SPEF_$1:-}")
  echo "${value//%CORNER%/$corner}"
}
given_netlist() {
  eval echo "\${FLAT_NETLIST_$1:-}"
}

# A database older than its level's synthesis or floorplan is left over
# from an earlier flow run, so the run stops until the flow catches up.
check_databases() {
  local level database earlier
  for level in cgra_cluster inola_cgra; do
    database=$(level_dir $level)/$(latest_stage $level).odb
    if [ ! -f "$database" ]; then
      echo "FAIL $level: no database $database"
      return 1
    fi
    earlier=$(find $(level_dir $level) -maxdepth 1 -name '[12]_*' -newer "$database" | tr '\n' ' ')
    if [ -n "$earlier" ]; then
      echo "FAIL $level: $database is older than $earlier"
      return 1
    fi
  done
}

# ==========================================================================
# All modes and corners
# ==========================================================================

# The four runs read one copy of the databases, so that a flow running
# meanwhile cannot give them different layouts.
if [ "${1:-}" = all ]; then
  check_databases || exit 1
  snapshot=build/flat/databases
  rm -rf $snapshot
  for level in cgra_cluster inola_cgra; do
    stage=$(latest_stage $level)
    mkdir -p $snapshot/$level
    cp -p $(level_dir $level)/$stage.odb $(level_dir $level)/$stage.def $snapshot/$level/ || exit 1
    export FLAT_STAGE_$level=$stage FLAT_DIR_$level=$snapshot/$level
  done
  cp -p build/cgra_cluster/abstract/*.lib $snapshot/cgra_cluster/ || exit 1
  export FLAT_ABSTRACT_DIR=$snapshot/cgra_cluster

  status=0
  for mode in func shift; do
    for corner in ss_100C_1v60 ff_n40C_1v95; do
      "$0" $mode $corner || status=1
    done
  done
  python3 scripts/bus_slack.py || status=1
  exit $status
fi

# ==========================================================================
# One mode and corner
# ==========================================================================

mode=${1:?mode: func or shift}
corner=${2:?corner: ss_100C_1v60 or ff_n40C_1v95}
out=build/flat/${mode}_$corner

# Extraction corner of each library corner
case $corner in
  ss_*) rc=max ;;
  ff_*) rc=min ;;
  tt_*) rc=nom ;;
  *) echo "FAIL corner: $corner is not a kit corner"; exit 1 ;;
esac

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd
rules_dir=${PDK_ROOT:-/opt/pdk}/sky130A/libs.tech/openlane
cell_lib=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

# The SRAM has a typical view only, used at every corner. The flow's
# run-time copy is taken, which drops the address pins' slew limit.
sram_lib=build/inola_cgra/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
abstract_lib=${FLAT_ABSTRACT_DIR:-build/cgra_cluster/abstract}/cgra_cluster_$corner.lib

router=$(make -s --no-print-directory -f tools/tools.mk --eval 'print: ; @echo $(PNR_RUN)' print THREADS=$threads)

if ! check_databases; then
  echo "flat timing $mode $corner: failed"
  exit 1
fi

rm -rf "$out"
mkdir -p "$out/logs"

# ==========================================================================
# Record of the run
# ==========================================================================

changed=$(git status --porcelain -- rtl constraints flow tools Makefile 2>/dev/null | awk '{print $2}' | tr '\n' ' ')
{
  echo "mode        $mode"
  echo "corner      $corner"
  echo "rc          $rc"
  echo "commit      $(git rev-parse --short=12 HEAD)"
  echo "changed     ${changed:-none}"
  echo "date        $(date -u +%Y-%m-%dT%H:%M:%SZ)"
  for level in cgra_cluster inola_cgra; do
    stage=$(latest_stage $level)
    spef=$(given_spef $level)
    if [ -n "$spef" ]; then
      parasitics="extracted $spef"
    else
      parasitics=estimated_$(estimate_kind $stage)
    fi
    echo "stage_$level $stage"
    database=$(level_dir $level)/$stage.odb
    echo "database_$level $database $(date -u -r $database +%Y-%m-%dT%H:%M:%SZ 2>/dev/null)"
    echo "parasitics_$level $parasitics"
    sources=$(python3 -c "import json; print(' '.join(json.load(open('designs/$level.json'))['files']))" 2>/dev/null)
    newer=$(find $sources constraints/$level flow/$level flow/common -type f -newer $database 2>/dev/null \
      | sort | tr '\n' ' ')
    echo "newer_$level ${newer:-none}"
  done
} > "$out/run.txt"

# ==========================================================================
# Steps
# ==========================================================================

status=0
run_step() {
  local name=$1
  shift
  if env "$@" $router scripts/flat_timing.tcl > "$out/logs/$name.log" 2>&1 \
     && grep -q "^flat timing .*: passed$" "$out/logs/$name.log"; then
    echo "== $mode $corner: $name passed"
  else
    grep "^FAIL\|^Error\|ERROR" "$out/logs/$name.log" | head -20
    echo "== $mode $corner: $name failed, see $out/logs/$name.log"
    status=1
  fi
}

common=(FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_RC=$rc FLAT_OUT=$out
        FLAT_RULES_DIR=$rules_dir PLATFORM_DIR=$platform)

stage=$(latest_stage cgra_cluster)
run_step level_cgra_cluster "${common[@]}" FLAT_STEP=level FLAT_LEVEL=cgra_cluster \
  FLAT_LIBS="$cell_lib" FLAT_DB=$(level_dir cgra_cluster)/$stage.odb \
  FLAT_SDC=constraints/cgra_cluster/$mode.sdc FLAT_PROPAGATED=$(propagated $stage) \
  FLAT_SPEF="$(given_spef cgra_cluster)" FLAT_NETLIST="$(given_netlist cgra_cluster)" \
  FLAT_ESTIMATE=$(estimate_kind $stage)

stage=$(latest_stage inola_cgra)
run_step level_inola_cgra "${common[@]}" FLAT_STEP=level FLAT_LEVEL=inola_cgra \
  FLAT_LIBS="$cell_lib $sram_lib $abstract_lib" FLAT_DB=$(level_dir inola_cgra)/$stage.odb \
  FLAT_SDC=constraints/inola_cgra/$mode.sdc FLAT_PROPAGATED=$(propagated $stage) \
  FLAT_SPEF="$(given_spef inola_cgra)" FLAT_NETLIST="$(given_netlist inola_cgra)" \
  FLAT_ESTIMATE=$(estimate_kind $stage)

# The flat read needs both levels' netlists and parasitics.
if [ $status -eq 0 ]; then
  run_step flat "${common[@]}" FLAT_STEP=flat \
    FLAT_LIBS="$cell_lib $sram_lib" \
    FLAT_NETLISTS="$out/cgra_cluster.v $out/inola_cgra.v" \
    FLAT_SPEF_TOP=$out/inola_cgra.spef FLAT_SPEF_CLUSTER=$out/cgra_cluster.spef \
    FLAT_SDC=constraints/inola_cgra/$mode.sdc FLAT_PROPAGATED=$(propagated $stage) \
    FLAT_UNANNOTATED_LIMIT=${FLAT_UNANNOTATED_LIMIT:-0}
fi

# The analysis is complete only when every step passed.
if [ $status -eq 0 ]; then
  echo "status      passed" >> "$out/run.txt"
else
  echo "status      failed" >> "$out/run.txt"
  echo "flat timing $mode $corner: failed"
  exit 1
fi

# ==========================================================================
# Timing verdict
# ==========================================================================

# A miss fails unless the pending list names it under flat/MODE_CORNER/CHECK,
# and a listed check that now meets has a stale row.
pending=${FLAT_PENDING:-signoff/pending}
open=0
for check in setup hold; do
  key=flat/${mode}_$corner/$check
  slack=$(awk -v name=${check}_ns '$1 == name {print $2}' "$out/summary.txt")
  listed=$(awk -v key=$key '$1 == key' "$pending" 2>/dev/null)
  if [ -z "$slack" ]; then
    echo "FAIL $key: no figure in $out/summary.txt"
    status=1
  elif awk -v slack=$slack 'BEGIN {exit !(slack >= 0)}'; then
    if [ -n "$listed" ]; then
      echo "FAIL $key: $slack ns meets, and its pending row is stale"
      status=1
    else
      echo "PASS $key: $slack ns"
    fi
  elif [ -n "$listed" ]; then
    echo "OPEN $key: $slack ns, listed as pending"
    open=$((open + 1))
  else
    echo "FAIL $key: $slack ns"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "timing      $([ $open -eq 0 ] && echo met || echo open)" >> "$out/run.txt"
  echo "flat timing $mode $corner: passed"
else
  echo "timing      missed" >> "$out/run.txt"
  echo "flat timing $mode $corner: failed"
fi
exit $status
