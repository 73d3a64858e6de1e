#!/usr/bin/env bash
# ==========================================================================
# sim_bad_keep.sh : keep bench on the RTL without keep
# ==========================================================================

set -u -o pipefail
source "$(dirname "$0")/sim_common.sh"

work=$out/bad_keep
rm -rf "$work"
mkdir -p "$work"
export CHECK_PENDING=/dev/null

# ==========================================================================
# Keep bench on the RTL without keep
# ==========================================================================

# A case uses keep when one of the context words it loads has bit 27 set.
# Those must fail on a copy of the RTL with the change of eco/rtl.patch
# taken out, which reads the bit as 0; the others must pass there, which
# shows that the bench itself runs on that RTL.
keep_cases=$(python3 - tests/keep/*.hex <<'EOF'
import os
import sys

for path in sys.argv[1:]:
    uses_keep = False
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("//") or line[:2] != "02":
            continue
        address = int(line[2:8], 16)
        data = int(line[8:16], 16)
        if 0x1000 <= address < 0x1400 and address % 32 != 0 and data >> 27 & 1:
            uses_keep = True
    print(os.path.basename(path)[:-4], int(uses_keep))
EOF
)
if [ -z "$keep_cases" ]; then
  cannot_run bad/keep "no case could be read in tests/keep"
  finish "bad keep"
  exit 1
fi

source=$work/source
files=$(rtl_files inola_cgra) || { cannot_run bad/keep "designs/inola_cgra.json could not be read"; finish "bad keep"; exit 1; }
for name in $files; do
  mkdir -p "$source/$(dirname "$name")"
  cp "$name" "$source/$name"
done
if ! patch -R -p1 -d "$source" < eco/rtl.patch > "$work/patch.log" 2>&1; then
  cannot_run bad/keep "eco/rtl.patch could not be taken out of a copy of the RTL, see $work/patch.log"
  finish "bad keep"
  exit 1
fi

KEEP_LABEL=without_keep KEEP_WORK=$work/without_keep KEEP_SOURCE=$source scripts/sim_keep_bench.sh inola_cgra > "$work/without_keep.log" 2>&1
sed 's/^/    /' "$work/without_keep.log"

failing=""
passing=""
unrun=""
wrong=""
while read -r name uses_keep; do
  result=$(awk -v name="$name" '$1 == name {print $2}' "$work/without_keep/summary.txt" 2>/dev/null)
  case "$uses_keep:$result" in
    1:fail) failing="$failing $name" ;;
    0:pass) passing="$passing $name" ;;
    *:fail|*:pass) wrong="$wrong $name($result)" ;;
    *) unrun="$unrun $name" ;;
  esac
done <<< "$keep_cases"

if [ -n "$unrun" ]; then
  cannot_run bad/keep "no verdict on the RTL without keep for:$unrun"
else
  verdict bad/keep "$([ -z "$wrong" ] && [ -n "$failing" ] && echo 1 || echo 0)" \
    "keep cases failing on the RTL without keep:${failing:- none}; cases without keep passing:${passing:- none}; unexpected:${wrong:- none}"
fi

finish "bad keep"
