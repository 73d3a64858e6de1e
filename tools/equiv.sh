#!/usr/bin/env bash
# ==========================================================================
# equiv.sh : gatesyn reference and eqcheck proof of one netlist
# ==========================================================================

set -u -o pipefail

tools_dir=$(cd "$(dirname "$0")" && pwd)

: "${TOP:?}" "${RTL_FILES:?}" "${CELL_LIBS:?}" "${WORK_DIR:?}" "${CLOCKS:?}"
BLACKBOXES=${BLACKBOXES:-}
MACRO_LIBS=${MACRO_LIBS:-}
NETLIST=${NETLIST:-}
DATABASE=${DATABASE:-}
STAGES_DIR=${STAGES_DIR:-}
HELD_INPUTS=${HELD_INPUTS:-}
REMOVED_OUTPUTS=${REMOVED_OUTPUTS:-}
OPEN_BOX_PINS=${OPEN_BOX_PINS:-}
BOX_COUNT=${BOX_COUNT:-}
THREADS=${THREADS:-3}
BUDGET_S=${BUDGET_S:-900}

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real work folder with its inputs one below.
work=$(mkdir -p "$WORK_DIR" && realpath "$WORK_DIR")
inputs=$work/in
rm -rf "$inputs" "$work/job.yaml" "$work/eqcheck.log" "$work/eqcheck.out" "$work/report.json"
mkdir -p "$inputs"

real_paths() {
  local path
  for path in "$@"; do
    realpath -e "$path" || return 1
  done
}

quoted_list() {
  local item list=""
  for item in "$@"; do
    list="$list${list:+, }'$item'"
  done
  echo "[$list]"
}

libs=$(real_paths $CELL_LIBS $MACRO_LIBS) || { echo "equiv: a library is missing"; exit 5; }

# ==========================================================================
# Netlist of a stage database
# ==========================================================================

# Fill and tap cells carry no logic and are left out, as the final stage
# leaves them out of its own netlist.
if [ -n "$DATABASE" ]; then
  cat > "$work/stage_netlist.tcl" <<'EOF'
read_db $::env(STAGE_DATABASE)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match CORE_SPACER* [$master getType]] || [string match CORE_WELLTAP* [$master getType]] \
          || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(STAGE_NETLIST)
EOF
  STAGE_DATABASE=$(realpath "$DATABASE") STAGE_NETLIST=$work/stage.v \
    laypnr -exit -no_splash -threads "$THREADS" "$work/stage_netlist.tcl" > "$work/stage_netlist.log" 2>&1 \
    || { tail -20 "$work/stage_netlist.log"; echo "equiv: no netlist from $DATABASE"; exit 5; }
  NETLIST=$work/stage.v
fi
[ -s "$NETLIST" ] || { echo "equiv: no netlist at '$NETLIST'"; exit 5; }

# ==========================================================================
# Reference
# ==========================================================================

ref_options=()
for lib in $libs; do
  ref_options+=(--lib "$lib")
done
for box in $BLACKBOXES; do
  ref_options+=(--blackbox "$box")
done
for port in $REMOVED_OUTPUTS; do
  ref_options+=(--remove-port "$port")
done
gatesyn ref --top "$TOP" "${ref_options[@]}" --threads "$THREADS" --findings "$work/findings.txt" \
  -o "$inputs/ref.v" $RTL_FILES > "$work/reference.log" 2>&1 \
  || { tail -20 "$work/reference.log"; echo "equiv: the reference was not written"; exit 4; }
[ -s "$inputs/ref.v" ] || { echo "equiv: the reference is empty"; exit 4; }
if grep -q '^stop' "$work/findings.txt"; then
  grep '^stop' "$work/findings.txt"
  echo "equiv: the reference was refused"
  exit 4
fi

# ==========================================================================
# Candidate
# ==========================================================================

# Scan outputs are tied low in the source and driven by the chains in the
# netlist, so they leave both designs.
edit_options=()
for port in $REMOVED_OUTPUTS; do
  edit_options+=(--remove-output "$port")
done
python3 "$tools_dir/equiv_netlist.py" "$NETLIST" "$inputs/net.v" "${edit_options[@]}" > "$work/edit.log" 2>&1 \
  || { cat "$work/edit.log"; echo "equiv: the netlist copy failed"; exit 3; }

# Box pins that carry only scan, left open in both designs
if [ -n "$OPEN_BOX_PINS" ]; then
  for design in ref net; do
    python3 "$tools_dir/equiv_netlist.py" "$inputs/$design.v" "$inputs/$design.open.v" \
      --open-pins "$OPEN_BOX_PINS" ${BOX_COUNT:+--instances $BOX_COUNT} >> "$work/edit.log" 2>&1 \
      || { cat "$work/edit.log"; echo "equiv: box pins of $design.v were not opened"; exit 3; }
    mv "$inputs/$design.open.v" "$inputs/$design.v"
  done
fi
cat "$work/edit.log"

# Stages of the synthesis run guide the search and are not believed.
hints=()
if [ -n "$STAGES_DIR" ] && [ -d "$STAGES_DIR" ]; then
  cp -r "$(realpath "$STAGES_DIR")" "$inputs/stages"
  hints=(in/stages)

  # The stages get the same open box pins, or the search cannot follow them.
  if [ -n "$OPEN_BOX_PINS" ]; then
    for stage in "$inputs"/stages/*.v; do
      if python3 "$tools_dir/equiv_netlist.py" "$stage" "$stage.open" --open-pins "$OPEN_BOX_PINS" \
          > /dev/null 2>&1; then
        mv "$stage.open" "$stage"
      else
        rm -f "$stage.open"
        echo "equiv: stage $(basename "$stage") keeps its box pins"
      fi
    done
  fi
else
  echo "equiv: no synthesis stages, so the search runs without hints"
fi

# ==========================================================================
# Job
# ==========================================================================

held=""
for pair in $HELD_INPUTS; do
  held="$held${held:+, }${pair%%=*}: ${pair#*=}"
done

# Several clocks need control_rule off, so glitches and crossings between
# the clocks go unchecked.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: $(quoted_list $libs)"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted_list $CLOCKS)"
  if [ "$(wc -w <<<"$CLOCKS")" -gt 1 ]; then
    echo "control_rule: off"
  fi
  if [ -n "$held" ]; then
    echo "constants: {$held}"
  fi
  if [ ${#hints[@]} -gt 0 ]; then
    echo "hints: $(quoted_list "${hints[@]}")"
  fi
  echo "threads: $THREADS"
  echo "budget_wall_s: $BUDGET_S"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# ==========================================================================
# Proof
# ==========================================================================

# Exit 0 alone is a proof; 2 is no answer within the budget.
cd "$work"
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
grep -E 'Verdict|Found difference|diagnosis' eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'
exit $status
