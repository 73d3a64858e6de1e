#!/usr/bin/env bash
# ==========================================================================
# flat_timing.sh : flat timing of one mode and corner
# ==========================================================================
# usage: scripts/flat_timing.sh [--eco] MODE CORNER, or scripts/flat_timing.sh [--eco] all

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# The ECO'd levels, whose runs and pending rows are kept apart
eco=0
suffix=""
if [ "${1:-}" = --eco ]; then
  eco=1
  suffix=_eco
  shift
fi
threads=${THREADS:-4}
if [ "$threads" -gt 4 ]; then
  threads=4
fi

# ==========================================================================
# Final netlists and extracted parasitics
# ==========================================================================

# Folder of a level's final stage, the flow's own unless FLAT_DIR_<level>
# names a copy. The ECO'd cluster is the ECO's layout with its own netlist
# and parasitics, and the ECO'd top holds copies of the frozen top's.
level_dir() {
  eval echo "\${FLAT_DIR_$1:-build/$1$suffix}"
}

# Parasitics of a level at one corner, as make spef writes them
spef_of() {
  echo "$(level_dir $1)/6_final_$2.spef"
}

# Every input must be there, and no older than the final database it was
# made from. A stage file newer than the final database means that a flow
# run has started on the level, so the run stops until it ends.
check_inputs() {
  local level database file earlier
  for level in cgra_cluster inola_cgra; do
    database=$(level_dir $level)/6_final.odb
    if [ ! -s "$database" ]; then
      echo "FAIL database: $level has no final database $database"
      return 1
    fi
    earlier=$(find $(level_dir $level)/ -maxdepth 1 -name '[1-5]_*' -newer "$database" | tr '\n' ' ')
    if [ -n "$earlier" ]; then
      echo "FAIL database: $database is older than $earlier"
      return 1
    fi
    for file in $(level_dir $level)/6_final.v $(spef_of $level $corner); do
      if [ ! -s "$file" ]; then
        echo "FAIL spef: $level has no $file, which make $([ $eco = 1 ] && echo eco || echo spef) writes"
        return 1
      fi
      if [ "$file" -ot "$database" ]; then
        echo "FAIL spef: $file is older than $database"
        return 1
      fi
    done
  done
}

# ==========================================================================
# All modes and corners
# ==========================================================================

# The four runs read one copy of the inputs, so that a flow running
# meanwhile cannot give them different layouts.
if [ "${1:-}" = all ]; then
  status=0
  for corner in ss_100C_1v60 ff_n40C_1v95; do
    check_inputs || status=1
  done
  [ $status -eq 0 ] || exit 1

  snapshot=build/flat$suffix/databases
  rm -rf $snapshot
  for level in cgra_cluster inola_cgra; do
    mkdir -p $snapshot/$level
    cp -p $(level_dir $level)/6_final.{odb,def,v} $(level_dir $level)/6_final_*.spef $snapshot/$level/ || exit 1
    export FLAT_DIR_$level=$snapshot/$level
  done
  if [ $eco = 1 ]; then
    for corner in ss_100C_1v60 ff_n40C_1v95; do
      if [ ! -s build/cgra_cluster_eco/abstract/cgra_cluster_$corner.lib ]; then
        echo "FAIL abstract: no build/cgra_cluster_eco/abstract/cgra_cluster_$corner.lib, which make eco writes"
        exit 1
      fi
    done
  fi
  cp -p build/cgra_cluster$suffix/abstract/*.lib $snapshot/cgra_cluster/ || exit 1
  export FLAT_ABSTRACT_DIR=$snapshot/cgra_cluster

  for mode in func shift; do
    for corner in ss_100C_1v60 ff_n40C_1v95; do
      "$0" ${suffix:+--eco} $mode $corner || status=1
    done
  done

  # The ECO's bus table stays in its own results, and the plan's table
  # keeps the frozen layout's slack.
  if [ $eco = 1 ]; then
    python3 scripts/bus_slack.py --eco || status=1
  else
    python3 scripts/bus_slack.py || status=1
  fi
  exit $status
fi

# ==========================================================================
# One mode and corner
# ==========================================================================

mode=${1:?mode: func or shift}
corner=${2:?corner: ss_100C_1v60 or ff_n40C_1v95}
out=${FLAT_RESULTS:-build/flat$suffix}/${mode}_$corner

case $corner in
  ss_*|ff_*|tt_*) ;;
  *) echo "FAIL corner: $corner is not a kit corner"; exit 1 ;;
esac

cell_lib=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

# The SRAM has a typical view only, used at every corner. The flow's
# run-time copy is taken, which drops the address pins' slew limit.
sram_lib=build/inola_cgra/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
abstract_lib=${FLAT_ABSTRACT_DIR:-build/cgra_cluster$suffix/abstract}/cgra_cluster_$corner.lib

router=$(make -s --no-print-directory -f tools/tools.mk --eval 'print: ; @echo $(PNR_RUN)' print THREADS=$threads)

if ! check_inputs; then
  echo "flat timing $mode $corner: failed"
  exit 1
fi

rm -rf "$out"
mkdir -p "$out/logs"

# ==========================================================================
# Record of the run
# ==========================================================================

changed=$(git status --porcelain -- rtl constraints flow tools Makefile ${suffix:+eco} 2>/dev/null | awk '{print $2}' | tr '\n' ' ')
{
  echo "mode        $mode"
  echo "corner      $corner"
  echo "commit      $(git rev-parse --short=12 HEAD)"
  echo "changed     ${changed:-none}"
  echo "date        $(date -u +%Y-%m-%dT%H:%M:%SZ)"
  for level in cgra_cluster inola_cgra; do
    database=$(level_dir $level)/6_final.odb
    echo "stage_$level 6_final"
    echo "database_$level $database $(date -u -r $database +%Y-%m-%dT%H:%M:%SZ)"
    echo "netlist_$level $(level_dir $level)/6_final.v"
    echo "parasitics_$level extracted $(spef_of $level $corner)"
    # Sources committed after the database was written, which it may not
    # reflect; file dates would name every file of a fresh clone. The
    # extraction script comes after the database anyway.
    # The ECO's sources are the frozen ones with the patches of eco/.
    sources=$(python3 -c "import json; print(' '.join(json.load(open('designs/$level.json'))['files']))" 2>/dev/null)
    newer=$(git log --since="$(date -u -r $database +%Y-%m-%dT%H:%M:%SZ)" --name-only --format= -- \
      $sources ${suffix:+eco} constraints/$level flow/$level flow/common ':(exclude)flow/common/spef.tcl' 2>/dev/null \
      | sort -u | tr '\n' ' ')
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

common=(FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out)

# Each level alone, the top with the cluster's timing view
for level in cgra_cluster inola_cgra; do
  libs=$cell_lib
  if [ $level = inola_cgra ]; then
    libs="$cell_lib $sram_lib $abstract_lib"
  fi
  run_step level_$level "${common[@]}" FLAT_STEP=level FLAT_LEVEL=$level FLAT_LIBS="$libs" \
    FLAT_NETLIST=$(level_dir $level)/6_final.v FLAT_SPEF=$(spef_of $level $corner) \
    FLAT_SDC=constraints/$level/$mode.sdc
done

# Both levels flat, once each level reads whole
if [ $status -eq 0 ]; then
  run_step flat "${common[@]}" FLAT_STEP=flat FLAT_LIBS="$cell_lib $sram_lib" \
    FLAT_NETLISTS="$(level_dir cgra_cluster)/6_final.v $(level_dir inola_cgra)/6_final.v" \
    FLAT_SPEF_TOP=$(spef_of inola_cgra $corner) FLAT_SPEF_CLUSTER=$(spef_of cgra_cluster $corner) \
    FLAT_SDC=constraints/inola_cgra/$mode.sdc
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
  key=flat$suffix/${mode}_$corner/$check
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
