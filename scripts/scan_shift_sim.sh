#!/usr/bin/env bash
# Scan shift simulation

set -uo pipefail

fail() {
  echo "SCAN SIM FAIL: $*"
  exit 1
}

usage() {
  echo "usage: $0 --top MODULE --out DIR (--odb FILE | --netlist FILE)... [--seed N] [--timeout SECONDS]"
  echo "  --odb writes the netlist of a database, --netlist takes one as it is, and a top needs its partition's too"
  exit 2
}

# Read the options, and make their paths absolute before moving to the project root
top=""
out=""
seed=1
timeout_seconds=600
databases=()
netlists=()
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case "$1" in
    --top) top="$2" ;;
    --out) out="$(realpath -m "$2")" ;;
    --odb) databases+=("$(realpath -m "$2")") ;;
    --netlist) netlists+=("$(realpath -m "$2")") ;;
    --seed) seed="$2" ;;
    --timeout) timeout_seconds="$2" ;;
    *) usage ;;
  esac
  shift 2
done
[ -n "$top" ] && [ -n "$out" ] && [ $((${#databases[@]} + ${#netlists[@]})) -gt 0 ] || usage
cd "$(dirname "$0")/.."
start=$SECONDS

# Check the tools and inputs
for tool in openroad yosys iverilog vvp tclsh timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for file in "${databases[@]}" "${netlists[@]}"; do
  [ -f "$file" ] || fail "missing input $file"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's Liberty can't be found"
liberty_dir="$FLOW_HOME/platforms/asap7/lib/NLDM"
liberty_files=()
for flavor in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    matches=("$liberty_dir"/asap7sc7p5t_"${group}"_"${flavor}"_TT_nldm_*.lib*)
    [ -f "${matches[0]}" ] || fail "no $group $flavor Liberty in $liberty_dir"
    liberty_files+=("${matches[0]}")
  done
done
sram_models=(tb/models/*.v)
[ -f "${sram_models[0]}" ] || fail "no models in tb/models"
# Clock gate flavours that only the routed repair brings in (tests/cases/scan/cell_models)
sram_models+=(tests/cases/scan/cell_models/*.v)
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.svh "$out"/chains.txt "$out"/netlist_*.v "$out"/cells.v "$out"/scan_shift.vvp

# Write a netlist from each database
index=0
for database in "${databases[@]}"; do
  netlist="$out/netlist_$index.v"
  echo "== writing the netlist of $database"
  ODB="$database" NETLIST="$netlist" timeout 600 openroad -exit -no_splash -threads 2 scripts/scan_shift_sim.tcl \
    > "$out/netlist_$index.log" 2>&1 || { tail -n 5 "$out/netlist_$index.log"; fail "write_verilog failed on $database"; }
  [ -s "$netlist" ] || fail "no netlist written from $database"
  netlists+=("$netlist")
  index=$((index + 1))
done

# Build the cell models from the kit's Liberty, functions only. Merge each cell's shared terms (a flop's
# two state bits, repeated inverters), which takes a fifth to a third off the simulation time.
echo "== building cell models from ${#liberty_files[@]} Liberty files"
script=""
for file in "${liberty_files[@]}"; do script+="read_liberty -ignore_miss_func $file; "; done
timeout 600 yosys -q -l "$out/cells.log" -p "${script}opt_merge; opt_clean -purge; write_verilog -noattr $out/cells.v" > /dev/null 2>&1 \
  || { tail -n 5 "$out/cells.log"; fail "yosys could not write the cell models"; }

# Trace the chains and write the testbench parameters
echo "== tracing the chains of $top"
arguments=(-top "$top" -out "$out" -model "$out/cells.v")
for file in "${sram_models[@]}"; do arguments+=(-model "$file"); done
for file in "${netlists[@]}"; do arguments+=(-netlist "$file"); done
timeout 600 tclsh tests/scan/scan_tb_gen.tcl "${arguments[@]}" 2>&1 | tee "$out/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the chains of $top could not be traced"

# Compile and run
echo "== compiling"
timeout 600 iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" tests/scan/scan_shift_tb.sv \
  "$out/cells.v" "${sram_models[@]}" "${netlists[@]}" > "$out/compile.log" 2>&1 \
  || { tail -n 20 "$out/compile.log"; fail "iverilog could not compile the netlist"; }
echo "== simulating, $((SECONDS - start)) s so far"
timeout "$timeout_seconds" vvp -n "$out/scan_shift.vvp" +seed="$seed" | tee "$out/sim.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "the simulation ran past $timeout_seconds s"
[ "$status" -eq 0 ] || fail "vvp exited with $status"

# Pass only on a clean count line from the testbench
count="$(tail -n 1 "$out/sim.log")"
[[ "$count" =~ ^([0-9]+)\ passed,\ 0\ failed$ ]] && [ "${BASH_REMATCH[1]}" -gt 0 ] && ! grep -q FAIL "$out/sim.log" \
  || fail "$top: $count, $((SECONDS - start)) s"
echo "SCAN SIM PASS: $top, $count, $((SECONDS - start)) s"
