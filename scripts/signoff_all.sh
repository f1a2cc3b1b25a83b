#!/usr/bin/env bash
# Sign-off of every level
set -uo pipefail
cd "$(dirname "$0")/.."
MAKE="${MAKE:-make}"
BUILD="${BUILD:-build}"
THREADS="${THREADS:-8}"
LOGS="$BUILD/signoff/items"
SUMMARY="$BUILD/signoff/summary.txt"
mkdir -p "$LOGS"
rm -f "$LOGS"/*.log

# DRY_RUN=1 prints what each make item would run, and runs nothing
make_flags=(--no-print-directory BUILD="$BUILD" THREADS="$THREADS")
[ "${DRY_RUN:-0}" = 1 ] && make_flags+=(-n)

# SIGNOFF_ITEMS=REGEX runs the matching items only
selected="${SIGNOFF_ITEMS:-.}"

rows=()
failed=0
not_run=0
start_all=$SECONDS

# Squeeze the report lines that PATTERN picks into a figure for the table
figure_of() {
  grep -E -- "$1" "$2" | sed -E \
    -e 's/^(pass|FAIL|note)  //' -e 's/ +/ /g' \
    -e 's/^[0-9]+ registers, (insertion mean [-0-9.]+ ps).*/\1/' \
    -e 's/ at [^ ,]+,/,/' -e 's/ worst [^ ]+ -> [^ ]+$//' -e 's/, in [^ ]+ of [0-9-]+ [0-9:]+$//' \
    | paste -s -d ';' | sed 's/;/; /g' | cut -c 1-200
}

# Run one item, going on past a failure
#   item NAME PATTERN STREAM COMMAND...
# PATTERN picks the lines of the log that make the figure, and STREAM=1 prints the whole output as it comes.
item() {
  local name="$1" pattern="$2" stream="$3"
  shift 3
  local log="$LOGS/${name// /_}.log"
  local start=$SECONDS
  if ! [[ "$name" =~ $selected ]]; then
    not_run=$((not_run + 1))
    rows+=("$(printf '%-24s %-7s %8s  %s' "$name" "not run" "" "left out by SIGNOFF_ITEMS")")
    return
  fi
  echo "== $name: $*"
  if [ "$stream" = 1 ]; then
    "$@" 2>&1 | tee "$log"
    status=${PIPESTATUS[0]}
  else
    "$@" > "$log" 2>&1
    status=$?
  fi
  local seconds=$((SECONDS - start))
  local figure=""
  [ -n "$pattern" ] && figure="$(figure_of "$pattern" "$log")"
  [ -z "$figure" ] && [ "$status" -ne 0 ] && figure="$(figure_of '^FAIL|ERROR|Error' "$log" | cut -c 1-120)"
  local verdict=PASS
  [ "$status" -eq 0 ] || verdict=FAIL
  # A level is signed off only by SIGNOFF PASS, so an OPEN or PARTIAL verdict fails the item.
  if [[ "$name" == signoff\ * ]] && [ "${DRY_RUN:-0}" != 1 ] && ! grep -q '^SIGNOFF PASS' "$log"; then verdict=FAIL; fi
  [ "${DRY_RUN:-0}" = 1 ] && [ "$verdict" = PASS ] && verdict="dry run"
  if [ "$verdict" = FAIL ]; then
    failed=$((failed + 1))
    echo "   FAIL ($seconds s), exit $status, log $log"
    [ "$stream" = 1 ] || tail -n 15 "$log" | sed 's/^/   | /'
  else
    echo "   pass ($seconds s) $figure"
  fi
  rows+=("$(printf '%-24s %-7s %6d s  %s' "$name" "$verdict" "$seconds" "${figure:-"(see $log)"}")")
}

run_make() {
  "$MAKE" "${make_flags[@]}" "$@"
}

# Build each level to GDS, the partition and its views first
item "flow kvg_part" '' 0 run_make part-final
item "abstract kvg_part" '' 0 run_make part-abstract
item "flow kvg_top" '' 0 run_make top-final

# Run sign-off on each level, into a folder of its own
item "signoff kvg_part" '^SIGNOFF ' 1 run_make signoff-kvg_part
item "signoff kvg_top" '^SIGNOFF ' 1 run_make signoff-kvg_top

# Write each level's hand-off views from its sign-off and read them back
for level in kvg_part kvg_top; do
  item "views $level" 'read-backs pass' 0 run_make views-$level
done

# Compare the flow's and sign-off's netlists with the final database
for level in kvg_part kvg_top; do
  for from in flow signoff; do
    item "netlist $level $from" 'ports connected|block instances connected' 0 \
      run_make netlist-check LEVEL=$level NETLIST_FROM=$from
  done
done

# Time the unit flat, one corner in each session
for corner in SS FF; do
  item "flat timing $corner" '^(pass|FAIL)  (setup|hold) +all' 0 run_make flat-timing FLAT_FROM=signoff OWN_CORNERS=$corner
done

# Measure clock arrival at the port registers of each level and across the levels
for level in kvg_part kvg_top flat; do
  for corner in SS FF; do
    item "clock $level $corner" '^[0-9]+ registers, insertion|over the bar' 0 \
      run_make clock-report LEVEL=$level CLOCK_FROM=signoff OWN_CORNERS=$corner
  done
done

# Count SLVT cells on the final databases
item "slvt share" 'cells are SLVT' 0 run_make vt-share VT_PART_ODB="$BUILD/kvg_part/final.odb" VT_TOP_ODB="$BUILD/kvg_top/final.odb"

# Shift through every chain of the routed levels
item "scan kvg_part" '^SCAN SIM' 0 run_make scan-sim-part-final
item "scan kvg_top" '^SCAN SIM' 0 run_make scan-sim-top-final

# Simulate the four-state run
item "xcheck" '^XCHECK' 0 run_make xcheck

# Hold the final databases to the floorplan targets
for level in kvg_part kvg_top; do
  item "floorplan $level" 'utilization [0-9.]+ % within|^(pass|FAIL)  channel|hardened blocks' 0 \
    run_make floorplan-final LEVEL=$level
done

# Build each ECO revision on the previous one's final database, then sign it off and run its own checks
for rev in eco1 eco2; do
  item "flow kvg_top-$rev" '' 0 run_make $rev
  item "signoff kvg_top-$rev" '^SIGNOFF ' 1 run_make eco-signoff-$rev
  item "checks kvg_top-$rev" '' 0 run_make eco-checks-$rev
done

# Hand off the last revision as well, from its own sign-off
item "views kvg_top-eco2" 'read-backs pass' 0 run_make views-kvg_top-eco2

# Print the summary of every item
{
  echo "make signoff, $(date -u '+%Y-%m-%d %H:%M') UTC, $(( (SECONDS - start_all) / 60 )) min"
  printf '%-24s %-7s %8s  %s\n' item verdict time figure
  printf '%s\n' "${rows[@]}"
  echo "${#rows[@]} items, $failed failed, $not_run not run"
} | tee "$SUMMARY"
[ "$failed" -eq 0 ] && [ "$not_run" -eq 0 ]
