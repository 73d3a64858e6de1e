#!/usr/bin/env bash
# ==========================================================================
# test_view_checks.sh : show that each view check fails on its bad input
# ==========================================================================
# usage: scripts/test_view_checks.sh [LEVEL_SUFFIX]

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
cases=tests/cases/checks
suffix=${1:-}
kit_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
sram_lef=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
passed=0
failed=0

# Run one check on a bad input; it must exit non-zero and report each item
expect_failures() {
  local title=$1 items=$2
  shift 2
  local output status item
  output=$("$@" 2>&1)
  status=$?
  if [ $status -eq 0 ]; then
    echo "FAIL $title: the check passed a bad input"
    failed=$((failed + 1))
  fi
  for item in $items; do
    if grep -q "^FAIL $item:" <<<"$output"; then
      echo "PASS $title: $item fails as it should"
      passed=$((passed + 1))
    else
      echo "FAIL $title: $item was not reported"
      failed=$((failed + 1))
    fi
  done
}

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# ==========================================================================
# Small bad inputs
# ==========================================================================

expect_failures "LEF against DEF" \
  "lef/size lef/pins lef/directions lef/shapes lef/supply lef/obstructions" \
  python3 scripts/check_lef.py $cases/views_bad.lef $cases/views_bad.def

expect_failures "GDS against DEF" \
  "gds/top gds/placed/cgra_cluster gds/layout/cgra_cluster gds/placed/sky130_sram_2kbyte_1rw1r_32x512_8
   gds/layout/sky130_sram_2kbyte_1rw1r_32x512_8" \
  python3 scripts/check_gds.py $cases/views_bad.gds.txt $cases/views_bad.def \
  --lef "$sram_lef" $cases/views_cluster_stub.lef --macro-gds $cases/views_cluster.gds.txt

# A table made from the bad layout agrees with it but misses the pin sides
python3 scripts/pin_order.py $cases/views_bad.def "$scratch/pin_order.rst" > /dev/null
expect_failures "pin order against pin sides" \
  "sides/dma sides/north_west sides/stream_in sides/stream_out sides/groups sides/short_edges" \
  python3 scripts/check_pin_order.py "$scratch/pin_order.rst" $cases/views_bad.def $cases/views_cluster_stub.lef

expect_failures "pin order against DEF" "table/pins table/places table/order" \
  python3 scripts/check_pin_order.py $cases/pin_order_bad.rst $cases/views_bad.def $cases/views_cluster_stub.lef

expect_failures "long buses without routes" "routes bus/band" \
  python3 scripts/bus_layers.py $cases/views_unrouted.def "$scratch/bus_layers.rst" \
  --lef "$kit_lef" "$sram_lef" $cases/views_cluster_stub.lef

# Missing inputs fail too
expect_failures "LEF without a LEF" "read" python3 scripts/check_lef.py $cases/no_such.lef $cases/views_bad.def
expect_failures "pin order without a table" "read" \
  python3 scripts/check_pin_order.py $cases/no_such.rst $cases/views_bad.def $cases/views_cluster_stub.lef

# ==========================================================================
# Bad inputs made from the views of the build
# ==========================================================================

# The timing model with the setup and hold arcs of dma_req_valid moved by
# about 10 ns, the shift model with scan_out[0] launched at the rising edge,
# and the final DEF with its routes taken out. The suffix _eco makes them
# from the ECO'd levels and their views.
views=build/views$suffix/inola_cgra
top=build/inola_cgra$suffix
if [ -s $views/inola_cgra_ss_100C_1v60.lib ] && [ -s $views/inola_cgra_shift_ss_100C_1v60.lib ] \
  && [ -s $top/6_final.def ]; then
  sed -f $cases/model_bad.sed $views/inola_cgra_ss_100C_1v60.lib > "$scratch/model_bad.lib"
  expect_failures "timing model with moved arcs" "model/setup model/hold" \
    env MODEL_LIB="$scratch/model_bad.lib" MODEL_RESULTS="$scratch/model_bad" \
    scripts/check_timing_model.sh ss_100C_1v60 func $suffix

  expect_failures "timing model without a model" "read" \
    env MODEL_LIB="$scratch/no_such.lib" MODEL_RESULTS="$scratch/model_none" \
    scripts/check_timing_model.sh ss_100C_1v60 func $suffix

  sed -f $cases/model_shift_bad.sed $views/inola_cgra_shift_ss_100C_1v60.lib > "$scratch/model_shift_bad.lib"
  expect_failures "shift timing model with scan_out[0] on the rising edge" \
    "model/setup model/hold model/edges model/chains" \
    env MODEL_LIB="$scratch/model_shift_bad.lib" MODEL_RESULTS="$scratch/model_shift_bad" \
    scripts/check_timing_model.sh ss_100C_1v60 shift $suffix

  expect_failures "shift timing model without a model" "read" \
    env MODEL_LIB="$scratch/no_such.lib" MODEL_RESULTS="$scratch/model_shift_none" \
    scripts/check_timing_model.sh ss_100C_1v60 shift $suffix

  awk -f $cases/strip_routes.awk $top/6_final.def > "$scratch/unrouted.def"
  expect_failures "long buses of the final DEF without routes" \
    "routes bus/bank_request bus/configuration bus/band bus/ring bus/scan" \
    python3 scripts/bus_layers.py "$scratch/unrouted.def" "$scratch/bus_layers_final.rst" \
    --lef "$kit_lef" build/inola_cgra/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef build/cgra_cluster$suffix/abstract/cgra_cluster.lef
else
  echo "FAIL views: no timing model or final DEF in the build to make bad inputs from; run make views${suffix:+ VIEW_SUFFIX=$suffix}"
  failed=$((failed + 1))
fi

echo "bad inputs: $passed passed, $failed failed"
[ $failed -eq 0 ]
