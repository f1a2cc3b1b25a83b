#!/bin/bash
# Seeded faults for the unit tests

# Each entry below names a unit test, an RTL file and a sed edit that plants
# one fault. The edit is applied to a copy of rtl/, and the unit test must
# fail on that copy. An edit that no longer matches the file counts as a miss.
set -u
build=${BUILD:-build}/top_units/mutants
rm -rf "$build"
mkdir -p "$build"

models=tb/models
failures=0

mutants=(
  "window :: kvg_dedup_window.sv :: s/lane_hit\[l\] = |(lane_match\[l\] \& ~handed);/lane_hit[l] = |lane_match[l];/"
  "window :: kvg_dedup_window.sv :: s/lane_merged\[i\] = lane_merged\[i\] | ({8{same}} \& lane_mask\[j\]);/lane_merged[i] = lane_mask[i];/"
  "window :: kvg_dedup_window.sv :: s/entry_older\[pair_index(i, j)\] <= next_older\[pair_index(i, j)\];/entry_older[pair_index(i, j)] <= ~next_older[pair_index(i, j)];/"
  "window :: kvg_dedup_window.sv :: s/page_selected\[e\] = page_selected\[e\] | (oldest\[i\] \& entry_same_page\[pair_index(i, e)\]);/page_selected[e] = page_selected[e];/"
  "intake :: kvg_intake.sv :: s/(free_after_pop >= (COUNT_WIDTH + 1)'(2))/(free_after_pop >= (COUNT_WIDTH + 1)'(1))/"
  "fetch :: kvg_fetch_port.sv :: s/take_incoming\[i\] = push \& (pop ? (COUNT_WIDTH'(i + 1) == count)/take_incoming[i] = push \& (pop ? (COUNT_WIDTH'(i) == count)/"
  "distributor :: kvg_distributor.sv :: s/assign hit_taken = hit_valid \& ~release_valid \& credit_available\[hit_group\[64:63\]\];/assign hit_taken = hit_valid \& ~release_valid;/"
  "fill :: kvg_fill_port.sv :: s/stage_load\[s\] = stage_valid\[s-1\] \& (stage_partition\[s-1\] >= 2'(s));/stage_load[s] = stage_valid[s-1] \& (stage_partition[s-1] > 2'(s));/"
  "config :: kvg_config.sv :: s/error <= (error \& ~error_clear) | error_set;/error <= error | error_set;/"
  "translate :: kvg_slot_manager.sv :: s/pointer_free_q <= ~slot_filling\[pointer\] \& slot_idle\[pointer\];/pointer_free_q <= ~slot_filling[pointer];/"
  "translate :: kvg_park.sv :: s/releasable\[e\] = entry_valid\[e\] \& entry_ready\[e\] \& credit_available\[entry_group\[e\]\[64:63\]\];/releasable[e] = entry_valid[e] \& entry_ready[e];/"
  "translate :: kvg_translate.sv :: s/assign squash = decision_valid \& (decision_miss | ~advance);/assign squash = decision_valid \& ~advance;/"
)

# Run one unit test on the mutated copy of rtl/
run_test() {
  local test=$1
  local rtl=$2
  local gate="$rtl/kvg_pkg.sv $rtl/kvg_clock_gate.sv $models/ICGx1_ASAP7_75t_R.v"
  local sram="$rtl/kvg_sram_2048x39.sv $rtl/kvg_sram_64x28.sv $models/fakeram7_2048x39.v $models/fakeram7_64x28.v"
  case $test in
    window) tests/top_units/run_unit.sh "mutant_$test" window_tb "DEPTH=16 CYCLES=600 SEED=1" $gate $rtl/kvg_dedup_window.sv tests/top_units/window_tb.sv ;;
    intake) tests/top_units/run_unit.sh "mutant_$test" intake_tb "" $gate $rtl/kvg_intake.sv tests/top_units/intake_tb.sv ;;
    fetch) tests/top_units/run_unit.sh "mutant_$test" fetch_tb "" $gate $rtl/kvg_fetch_port.sv tests/top_units/fetch_tb.sv ;;
    distributor) tests/top_units/run_unit.sh "mutant_$test" distributor_tb "" $rtl/kvg_pkg.sv $rtl/kvg_distributor.sv tests/top_units/distributor_tb.sv ;;
    fill) tests/top_units/run_unit.sh "mutant_$test" fill_tb "" $gate $rtl/kvg_fill_port.sv tests/top_units/fill_tb.sv ;;
    config) tests/top_units/run_unit.sh "mutant_$test" config_tb "" $rtl/kvg_pkg.sv $sram $rtl/kvg_config.sv tests/top_units/config_tb.sv ;;
    translate) tests/top_units/run_unit.sh "mutant_$test" translate_tb "" $gate $sram $rtl/kvg_translate.sv $rtl/kvg_park.sv $rtl/kvg_slot_manager.sv $rtl/kvg_distributor.sv $rtl/kvg_fetch_port.sv tests/top_units/translate_tb.sv ;;
    *) echo "unknown test $test"; return 0 ;;
  esac
}

number=0
for mutant in "${mutants[@]}"; do
  number=$((number + 1))
  test=${mutant%% :: *}
  rest=${mutant#* :: }
  file=${rest%% :: *}
  edit=${rest#* :: }
  copy=$build/$number/rtl
  mkdir -p "$copy"
  cp rtl/*.sv "$copy/"
  sed -i "$edit" "$copy/$file"
  if cmp -s "rtl/$file" "$copy/$file"; then
    echo "MISS mutant $number ($test): the edit does not apply to $file"
    failures=$((failures + 1))
    continue
  fi
  echo "top_units: mutant $number in $file, test $test"
  if BUILD=$build/$number run_test "$test" "$copy" > "$build/$number/test.log" 2>&1; then
    echo "MISS mutant $number ($test): the test passed on the faulty copy"
    failures=$((failures + 1))
  elif grep -q ": compile$" "$build/$number/test.log"; then
    echo "MISS mutant $number ($test): the faulty copy does not compile"
    failures=$((failures + 1))
  else
    echo "top_units: mutant $number caught: $(grep -m1 'ERROR\|FAIL' "$build/$number/test.log")"
  fi
done

if [ $failures -ne 0 ]; then
  echo "FAIL top_units mutants: $failures of $number not caught"
  exit 1
fi
echo "PASS top_units mutants: $number of $number caught"
