#!/bin/bash
# Unit test runner

# Usage: run_unit.sh NAME TOP "PARAMETERS" FILE...
# Compiles with Icarus, runs under a 20 s limit and passes only on a PASS
# line with no ERROR line.
set -u
name=$1
top=$2
parameters=$3
shift 3

build=${BUILD:-build}/top_units/$name
mkdir -p "$build"
log=$build/run.log

echo "top_units: building $name"
options=()
for parameter in $parameters; do
  options+=("-P$top.$parameter")
done
if ! iverilog -g2012 -o "$build/sim" -s "$top" "${options[@]}" "$@" > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "FAIL $name: compile"
  exit 1
fi

echo "top_units: running $name"
start=$(date +%s)
timeout 20 vvp -n "$build/sim" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
cat "$log"
if [ $status -ne 0 ]; then
  echo "FAIL $name: simulator exit $status"
  exit 1
fi
if grep -q "ERROR\|FAIL\|Assertion\|assert" "$log"; then
  echo "FAIL $name: errors in the log"
  exit 1
fi
if ! grep -q "^PASS " "$log"; then
  echo "FAIL $name: no PASS line"
  exit 1
fi
echo "top_units: $name passed in $seconds s"
