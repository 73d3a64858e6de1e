#!/usr/bin/env bash
# ==========================================================================
# check_views.sh : each hand-off view against its source
# ==========================================================================
# usage: scripts/check_views.sh [VIEWS_DIR] [LEVEL_SUFFIX]

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
views=${1:-build/views}
out=$views/checks

# Levels the views come from
# The suffix _eco names the ECO'd levels. The SRAM's run-time copies stay
# with the frozen top, whose kit the ECO'd top shares.
suffix=${2:-}
cluster=build/cgra_cluster$suffix
top=build/inola_cgra$suffix

sram=sky130_sram_2kbyte_1rw1r_32x512_8
sram_lef=build/inola_cgra/kit/$sram.lef
sram_gds=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/gds/$sram.gds

mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failed=0

# One check: its log, and a line of the summary with its closing line
check() {
  local name=$1
  shift
  local result=passed
  if ! "$@" > "$out/$name.log" 2>&1; then
    result=FAILED
    failed=$((failed + 1))
    grep "^FAIL" "$out/$name.log" | head -5
  fi
  printf '%-26s %-7s %s\n' "$name" $result "$(grep -v '^\s*$' "$out/$name.log" | tail -1 | cut -c 1-90)" | tee -a "$summary"
}

# Abstracts against the final DEF of their level
check lef_inola_cgra python3 scripts/check_lef.py $views/inola_cgra/inola_cgra.lef $top/6_final.def
check lef_cgra_cluster python3 scripts/check_lef.py $views/cgra_cluster/cgra_cluster.lef $cluster/6_final.def

# Clusters and SRAMs in the assembled layout, where the DEF places them
check gds_inola_cgra python3 scripts/check_gds.py $views/inola_cgra/inola_cgra.gds $top/6_final.def \
  --lef $sram_lef $views/cgra_cluster/cgra_cluster.lef --macro-gds "$sram_gds" $views/cgra_cluster/cgra_cluster.gds

# Pin order tables against the DEF, and the top's against its pin sides
check pin_order_inola_cgra python3 scripts/check_pin_order.py $views/inola_cgra/pin_order.rst \
  $top/6_final.def $views/cgra_cluster/cgra_cluster.lef
check pin_order_cgra_cluster python3 scripts/check_pin_order.py $views/cgra_cluster/pin_order.rst \
  $cluster/6_final.def

# Timing models of both modes against flat timing of both levels at each
# corner
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
  for mode in func shift; do
    check timing_model_${mode}_${corner%%_*} env MODEL_VIEWS_DIR=$views/inola_cgra \
      MODEL_RESULTS=$out/timing_model_${mode}_$corner scripts/check_timing_model.sh $corner $mode $suffix
  done
done

echo "views: $(grep -c ' passed ' "$summary") passed, $failed failed"
[ $failed -eq 0 ]
