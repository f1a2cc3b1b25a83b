#!/bin/bash
# Seeded faults in the ECO logic

# Each line of eco/REV/mutants names an RTL file and a sed edit that plants one
# fault. The edit is applied to a copy of the patched revision, and the
# revision's testbench runs must fail on that copy. An edit that no longer
# matches the file, or a copy that does not build, counts as a miss.
set -u
rev=${REV:-eco1}
build=${BUILD:-build}
list=eco/$rev/mutants
source_copy=$build/eco/$rev
work=$build/eco/${rev}_mutants
chain=$rev
[ "$rev" = eco2 ] && chain="eco1 eco2"

if [ ! -f "$list" ]; then
  echo "FAIL eco mutants: $list is missing"
  exit 1
fi
make --no-print-directory eco-rtl REV="$rev" BUILD="$build" || exit 1

listed=${MUTANT_RUNS:-$(for r in $chain; do cat eco/$r/runs; done | tr '\n' ' ')}
rm -rf "$work"
mkdir -p "$work/clean"

# Run the unmutated copy first. A run that already fails there is a listed
# miss of the revision and tells nothing about a mutant, so it is left out.
cp -r "$source_copy/rtl" "$source_copy/tb" "$source_copy/model" "$work/clean/"
make --no-print-directory -C "$work/clean" -f "$PWD/mk/sim.mk" sim BUILD=. SIM_RUNS="$listed" > "$work/clean/sim.log" 2>&1
if ! grep -q ' passed, .* failed$' "$work/clean/sim.log"; then
  echo "FAIL eco mutants: the unmutated copy did not build or run, see $work/clean/sim.log"
  exit 1
fi
runs=""
for run in $listed; do
  test=${run%%:*}
  seed=${run##*:}
  if grep -q "^$test  *seed $seed  *pass " "$work/clean/sim.log"; then
    runs="$runs $run"
  else
    echo "eco $rev mutants: $run fails without a mutant and is left out"
  fi
done
if [ -z "$runs" ]; then
  echo "FAIL eco mutants: no run passes on the unmutated copy"
  exit 1
fi
echo "eco $rev mutants: runs$runs"
failures=0
number=0

while IFS= read -r line; do
  [ -z "$line" ] && continue
  number=$((number + 1))
  file=${line%% :: *}
  edit=${line#* :: }
  copy=$work/$number
  mkdir -p "$copy"
  cp -r "$source_copy/rtl" "$source_copy/tb" "$source_copy/model" "$copy/"
  sed -i "$edit" "$copy/rtl/$file"
  if cmp -s "$source_copy/rtl/$file" "$copy/rtl/$file"; then
    echo "MISS mutant $number: the edit does not apply to $file"
    failures=$((failures + 1))
    continue
  fi

  # Build and run the copy with the rules of make sim
  echo "eco $rev: mutant $number in $file: $edit"
  make --no-print-directory -C "$copy" -f "$PWD/mk/sim.mk" sim BUILD=. SIM_RUNS="$runs" > "$copy/sim.log" 2>&1
  status=$?
  failed=$(grep -c ' FAIL ' "$copy/sim.log")
  if [ ! -x "$copy/sim/obj/Vkvg_tb" ]; then
    echo "MISS mutant $number: the faulty copy does not build"
    failures=$((failures + 1))
  elif [ $status -eq 0 ]; then
    echo "MISS mutant $number: every run passed on the faulty copy"
    failures=$((failures + 1))
  elif [ "$failed" -eq 0 ] || ! grep -q ' passed, .* failed$' "$copy/sim.log"; then
    echo "MISS mutant $number: the runs did not complete, see $copy/sim.log"
    failures=$((failures + 1))
  else
    echo "eco $rev: mutant $number caught by $failed runs: $(grep -m1 '^    ERROR\|^    %Error' "$copy/sim.log" | sed 's/^ *//')"
  fi
done < "$list"

if [ $failures -ne 0 ]; then
  echo "FAIL eco $rev mutants: $failures of $number not caught"
  exit 1
fi
echo "PASS eco $rev mutants: $number of $number caught"
