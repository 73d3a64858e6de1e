#!/usr/bin/env bash
# ==========================================================================
# simulator.sh : four-state simulator command for the project's benches
# ==========================================================================

set -u

# file list, top, threads and seed come first
files=$1
top=$2
threads=$3
seed=$4
shift 4

# Timing checks are off, since netlists run with the kit's functional
# models and no delays.
exec poppy sim -f "$files" -nospecify --top "$top" --seed "$seed" \
  --threads "$threads" --build-threads "$threads" "$@"
