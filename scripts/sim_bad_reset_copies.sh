#!/usr/bin/env bash
# ==========================================================================
# sim_bad_reset_copies.sh : reset copy check on copies without plain stages
# ==========================================================================

set -u -o pipefail
source "$(dirname "$0")/sim_common.sh"

work=$out/bad_reset_copies
rm -rf "$work"
mkdir -p "$work"
export CHECK_PENDING=/dev/null

# ==========================================================================
# RTL copy
# ==========================================================================

# Each copy leaves its cleared synchronizer straight for the readers, as
# before the two plain stages were added, so it is asserted at an edge of
# the other clock. The copy fails when the stages are not found, so that
# the run below cannot pass on an unchanged RTL.
files=$(rtl_files inola_cgra) || { cannot_run bad/reset_copies "the RTL files could not be read"; finish "bad reset copies"; exit 1; }
if ! python3 scripts/rtl_before_mend.py reset "$work/before" $files > "$work/edit.log" 2>&1; then
  sed 's/^/    /' "$work/edit.log"
  cannot_run bad/reset_copies "no RTL copy without the plain stages, see $work/edit.log"
  finish "bad reset copies"
  exit 1
fi

# ==========================================================================
# Run
# ==========================================================================

# The check must fail with copies of both resets changing between rising
# edges of their reading clocks; any other end shows nothing.
RESET_COPY_LABEL=before RESET_COPY_WORK=$work/run scripts/sim_reset_copies.sh --rtl "$work/before" > "$work/run.log" 2>&1
sed 's/^/    /' "$work/run.log"

log=$work/run/sim.log
closing=$(grep -E '^BENCH (PASS|FAIL)' "$log" 2>/dev/null | tail -1)
core=$(sed -n 's/^RESET COPIES core reset: .*, \([0-9]*\) between edges.*/\1/p' "$log" 2>/dev/null)
ring=$(sed -n 's/^RESET COPIES ring reset: .*, \([0-9]*\) between edges.*/\1/p' "$log" 2>/dev/null)
if [ -z "$closing" ] || [ -z "$core" ] || [ -z "$ring" ]; then
  cannot_run bad/reset_copies "no verdict without the plain stages, see $work/run.log"
else
  verdict bad/reset_copies "$([ "$closing" != "BENCH PASS" ] && [ "$core" -gt 0 ] && [ "$ring" -gt 0 ] && echo 1 || echo 0)" \
    "without the plain stages: $closing, with $core changes of the core reset's copies and $ring of the ring reset's between edges of their reading clocks"
fi

finish "bad reset copies"
