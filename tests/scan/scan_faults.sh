#!/usr/bin/env bash
# Scan shift simulation on faulty netlists

set -uo pipefail
[ $# -eq 2 ] || { echo "usage: $0 ODB OUT_DIR"; exit 2; }
odb="$(realpath -m "$1")"
out="$(realpath -m "$2")"
cd "$(dirname "$0")/../.."
mkdir -p "$out"

# Write the fault-free netlist once
echo "== writing the netlist of $odb"
ODB="$odb" NETLIST="$out/good.v" openroad -exit -no_splash -threads 2 scripts/scan_shift_sim.tcl > "$out/good.log" 2>&1 \
  || { tail -5 "$out/good.log"; echo "FAIL: no netlist from $odb"; exit 1; }
top="$(sed -n 's/^module \([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$out/good.v" | head -n 1)"
[ -n "$top" ] || { echo "FAIL: no module in $out/good.v"; exit 1; }

matched=0
missed=0

# Run one case, which must end as expected (fail or pass) and print a line matching its pattern
run_case() {
  local name="$1" expected="$2" pattern="$3"
  shift 3
  local log="$out/$name.log"
  local outcome=pass
  echo "== case $name, expected to $expected"
  "$@" > "$log" 2>&1 || outcome=fail
  if [ "$outcome" = "$expected" ] && grep -q -E "$pattern" "$log"; then
    matched=$((matched + 1))
    echo "case $name: ${expected}ed as expected"
    grep -E -e '^scan_fault:' -e "$pattern" "$log" | head -n 3 | sed 's/^/    /'
  else
    missed=$((missed + 1))
    echo "case $name: MISSED, the run ended in $outcome"
    tail -n 3 "$log" | sed 's/^/    /'
  fi
}

run_case missing_database fail 'SCAN SIM FAIL: missing input' \
  scripts/scan_shift_sim.sh --top "$top" --odb "$out/missing.odb" --out "$out/missing_database"

# Inject each fault into a copy of the netlist
cases=(
  "cut_si:fail:SCAN TRACE FAIL: .*pin SI of .* is unconnected"
  "swap_si:fail:SCAN TRACE FAIL: .* starts at scan_in"
  "bypass_flop:fail:SCAN TRACE FAIL: .* is on no chain"
  "flop_se_low:fail:^chain +[0-9]+: .* FAIL"
  "gate_se_low:fail:^chain +[0-9]+: .* FAIL"
  "insert_inverter:pass:^chain +[0-9]+: .* inverted, pass"
)
for entry in "${cases[@]}"; do
  IFS=: read -r kind expected pattern <<< "$entry"
  run_case "$kind" "$expected" "$pattern" bash -c "tclsh tests/scan/scan_fault.tcl $kind '$out/good.v' '$out/$kind.v' && \
    scripts/scan_shift_sim.sh --top $top --netlist '$out/$kind.v' --out '$out/$kind'"
done

echo "$matched as expected, $missed missed"
[ "$missed" -eq 0 ]
