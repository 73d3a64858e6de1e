#!/usr/bin/env bash
# ==========================================================================
# simulator.sh : four-state simulator command for the project's benches
# ==========================================================================

# Arguments: file list, top, threads, seed, then defines and plusargs.
# Timing checks are off, since netlists run with the kit's functional
# models and no delays.
set -u
files=$1
top=$2
threads=$3
seed=$4
shift 4

exec poppy sim -f "$files" -nospecify --top "$top" --seed "$seed" \
  --threads "$threads" --build-threads "$threads" "$@"
