#!/bin/bash
# Intake equivalence proof

# With no argument, proves the intake equal at its ports to its reference
# copy and covers legal traffic. With "faults", plants each fault below in a
# copy of the intake and passes only when the proof fails on every copy with
# a counterexample.
set -u
build=${BUILD:-build}/top_units/intake_equiv
mode=${1:-proof}
sby_file=intake_equiv.sby

faults=(
  "s/assign head_data = head\[95:0\];/always_ff @(posedge clk) head_data <= head[95:0];/"
  "s/assign second_written = scan_en | (push \& (write_pointer == second_pointer));/assign second_written = scan_en;/"
  "s/head_held = entry\[0\];/head_held = head;/"
)

# Run one task of the proof in $1, from the sby file in $2, and print its summary
run_task() {
  local dir=$1
  local source=$2
  local task=$3
  rm -rf "$dir"
  mkdir -p "$(dirname "$dir")"
  (cd "$source" && timeout 900 sby -f -d "$dir" "$sby_file" "$task") > "$dir.log" 2>&1
  grep "summary:\|DONE" "$dir.log" | sed 's/^SBY [0-9:]* \[[^]]*\] /  /'
}

if [ "$mode" = proof ]; then
  mkdir -p "$build"
  build=$(cd "$build" && pwd)
  failures=0
  echo "top_units: intake equivalence, k-induction"
  run_task "$build/prove" tests/top_units prove
  if ! grep -q "successful proof by k-induction" "$build/prove.log" || ! grep -q "DONE (PASS, rc=0)" "$build/prove.log"; then
    echo "FAIL intake equivalence: the induction did not prove"
    failures=$((failures + 1))
  fi
  echo "top_units: intake equivalence, covers"
  run_task "$build/cover" tests/top_units cover
  if ! grep -q "DONE (PASS, rc=0)" "$build/cover.log"; then
    echo "FAIL intake equivalence: a cover was not reached"
    failures=$((failures + 1))
  fi
  if [ $failures -ne 0 ]; then
    exit 1
  fi
  echo "PASS intake equivalence"
  exit 0
fi

if [ "$mode" != faults ]; then
  echo "FAIL intake equivalence: unknown mode $mode"
  exit 1
fi

# Plant each fault in a copy of the sources and expect a counterexample
rm -rf "$build/faults"
mkdir -p "$build/faults"
build=$(cd "$build" && pwd)
failures=0
number=0
for edit in "${faults[@]}"; do
  number=$((number + 1))
  copy=$build/faults/$number
  mkdir -p "$copy/rtl" "$copy/tb/models" "$copy/tests/top_units"
  cp rtl/*.sv "$copy/rtl/"
  cp tb/models/ICGx1_ASAP7_75t_R.v "$copy/tb/models/"
  cp tests/top_units/$sby_file tests/top_units/kvg_intake_ref.sv tests/top_units/intake_equiv.sv "$copy/tests/top_units/"
  sed -i "$edit" "$copy/rtl/kvg_intake.sv"
  if cmp -s rtl/kvg_intake.sv "$copy/rtl/kvg_intake.sv"; then
    echo "MISS fault $number: the edit does not apply to kvg_intake.sv"
    failures=$((failures + 1))
    continue
  fi
  echo "top_units: intake equivalence, fault $number"
  diff rtl/kvg_intake.sv "$copy/rtl/kvg_intake.sv" | grep '^[<>]' | sed 's/^/  /'
  run_task "$copy/prove" "$copy/tests/top_units" prove
  if grep -q "DONE (FAIL, rc=2)" "$copy/prove.log" && grep -q "counterexample trace" "$copy/prove.log"; then
    echo "top_units: fault $number caught"
  else
    echo "MISS fault $number: the proof gave no counterexample"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "FAIL intake equivalence faults: $failures of $number not caught"
  exit 1
fi
echo "PASS intake equivalence faults: $number of $number caught"
