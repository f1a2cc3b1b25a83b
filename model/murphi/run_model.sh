#!/usr/bin/env bash
# Protocol model run

set -u

# EXPECT is "pass", or the text of the error that a broken rule must give
if [ $# -lt 4 ]; then
    echo "usage: run_model.sh NAME MODEL OUTDIR EXPECT [CONSTANT=VALUE ...]"
    exit 1
fi
name=$1
model=$2
outdir=$3
expect=$4
shift 4
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}

# Broken-rule runs keep page names fixed, so that their traces read plainly
symmetry=heuristic
[ "$expect" = pass ] || symmetry=off

fail() {
    echo "MODEL $name FAIL: $*"
    exit 1
}

# Check the tools
for tool in rumur gcc timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found (apt-get install rumur)"
done
[ -f "$model" ] || fail "model $model not found"

# Set the constants of this run
mkdir -p "$outdir"
source_copy=$outdir/$name.m
cp "$model" "$source_copy"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    grep -Eq "^  $constant: [0-9]+;" "$source_copy" || fail "constant $constant not found in $model"
    sed -i -E "s/^(  $constant: )[0-9]+;/\1$value;/" "$source_copy"
done

# Generate and compile the verifier
echo "MODEL $name: generating verifier ($*)"
rumur --threads "$threads" --deadlock-detection off --colour off --symmetry-reduction "$symmetry" \
    --output "$outdir/$name.c" "$source_copy" > "$outdir/$name.rumur.log" 2>&1 \
    || { cat "$outdir/$name.rumur.log"; fail "rumur could not generate the verifier"; }
gcc -std=gnu11 -O2 -mcx16 -o "$outdir/$name" "$outdir/$name.c" -lpthread \
    > "$outdir/$name.gcc.log" 2>&1 \
    || { cat "$outdir/$name.gcc.log"; fail "the verifier did not compile"; }

# Run the checker
echo "MODEL $name: checking with $threads threads, limit $limit s"
log=$outdir/$name.log
start=$(date +%s)
timeout "$limit" "$outdir/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ "$status" -eq 124 ] && fail "no result within $limit s"
summary=$(grep -E "^\s*[0-9]+ states, [0-9]+ rules fired" "$log" | tail -1 | sed -E 's/^\s+//; s/\.$//')
[ -n "$summary" ] || fail "no state count in $log (exit status $status)"

# Judge the result
if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
        echo "MODEL $name PASS: $summary, $seconds s wall"
        exit 0
    fi
    grep -E "Assertion failed|violated|failed invariant|undefined value" "$log" | head -3
    fail "error found, trace in $log"
fi
if [ "$status" -ne 0 ] && grep -q "error(s) found" "$log" && grep -qF "$expect" "$log"; then
    echo "MODEL $name PASS: broken rule gives \"$expect\" ($summary, $seconds s wall)"
    python3 "$(dirname "$0")/trace_summary.py" "$log" > "$outdir/$name.trace.txt"
    echo "MODEL $name: trace summary in $outdir/$name.trace.txt"
    exit 0
fi
grep -E "Assertion failed|violated|failed invariant|undefined value|No error found" "$log" | head -3
fail "expected \"$expect\", see $log"
