#!/usr/bin/env bash
# ==========================================================================
# check_eco_start.sh : the ECO's start equals the released layout
# ==========================================================================
# usage: scripts/check_eco_start.sh [SUMS]
#
# SUMS (eco/start.sha256 by default) holds the SHA-256 of the frozen
# cluster's final DEF and stream as make rebuilds them from the frozen
# sources. The ECO runs only on a start whose files have those sums.

set -u -o pipefail

sums=${1:-eco/start.sha256}
if [ ! -s "$sums" ]; then
  echo "FAIL read: no sums file $sums"
  exit 1
fi

status=0
count=0
while read -r sum file; do
  case "$sum" in ''|'#'*) continue ;; esac
  count=$((count + 1))
  if [ ! -s "$file" ]; then
    echo "FAIL start: no $file"
    status=1
  elif [ "$(sha256sum < "$file" | cut -d' ' -f1)" != "$sum" ]; then
    echo "FAIL start: $file differs from the released layout"
    status=1
  fi
done < "$sums"
if [ "$count" -eq 0 ]; then
  echo "FAIL read: $sums lists no file"
  exit 1
fi
if [ $status -eq 0 ]; then
  echo "PASS start: $count files equal the released layout ($sums)"
fi
exit $status
