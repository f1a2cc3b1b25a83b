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

runs=${MUTANT_RUNS:-$(for r in $chain; do cat eco/$r/runs; done)}
echo "eco $rev mutants: runs $runs"
rm -rf "$work"
mkdir -p "$work"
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
  if [ ! -x "$copy/sim/obj/Vkvg_tb" ]; then
    echo "MISS mutant $number: the faulty copy does not build"
    failures=$((failures + 1))
  elif [ $status -eq 0 ]; then
    echo "MISS mutant $number: every run passed on the faulty copy"
    failures=$((failures + 1))
  else
    echo "eco $rev: mutant $number caught by $(grep -c ' FAIL ' "$copy/sim.log") runs: $(grep -m1 '^    ERROR\|^    %Error' "$copy/sim.log" | sed 's/^ *//')"
  fi
done < "$list"

if [ $failures -ne 0 ]; then
  echo "FAIL eco $rev mutants: $failures of $number not caught"
  exit 1
fi
echo "PASS eco $rev mutants: $number of $number caught"
