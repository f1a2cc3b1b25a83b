#!/bin/bash
# ECO patch derived and proven on a netlist

set -euo pipefail
[[ $# -eq 4 || $# -eq 5 ]] || { echo "usage: $0 REVISION BASE_NETLIST SYNTH_NETLIST OUT_DIR [BASE_SYNTH]"; exit 2; }
revision=$1
base=$2
synth=$3
out=$4
origin=${5:-}
rounds=${ECO_ROUNDS:-8}
read -ra hold <<< "${ECO_HOLD:-}"
mkdir -p "$out"

# Read both netlists as Yosys JSON
# The flow's settings find the partition's views beside OUT_DIR, so it lies one level below them.
to_json() {
  OUT_DIR=$out NETLIST=$1 JSON=$2 yosys -q -c flow/eco_json.tcl > "$2.log" 2>&1 || { tail -20 "$2.log"; exit 1; }
}
echo "eco_derive: $revision, reading $base and $synth"
if [[ $base == *.json ]]; then
  cp "$base" "$out/base.json"
else
  to_json "$base" "$out/base.json"
fi
to_json "$synth" "$out/synth.json"

# The base's own synthesis names the nets between units that a final netlist knows by number only
origin_args=()
if [[ -n $origin ]]; then
  to_json "$origin" "$out/origin.json"
  origin_args=(--origin "$out/origin.json")
fi

# Derive, apply and prove, adding each failed proof's state to the patch script's stimulus
# The random states of the derivation can miss a change that needs a rare match, and the proof's
# counterexample then shows the derivation that state.
: > "$out/patterns"
for round in $(seq 1 "$rounds"); do
  echo "eco_derive: $revision round $round"
  python3 flow/eco_patch.py --liberty "$out/synth.json.libs" --base "$out/base.json" --eco "$out/synth.json" \
    --revision "$revision" --hold "${hold[@]}" "${origin_args[@]}" --patterns "$out/patterns" --out "$out/eco.patch.new" \
    > "$out/patch_$round.log" 2>&1 || { tail -20 "$out/patch_$round.log"; exit 1; }
  grep -v "^eco_patch:   " "$out/patch_$round.log"
  python3 flow/eco_netlist.py --netlist "$out/base.json" --patch "$out/eco.patch.new" \
    --out "$out/patched.json" --renames "$out/renames"
  rm -f "$out/cec.log"
  if OUT_DIR=$out GOLD=$synth GATE=$out/patched.json RENAMES=$out/renames \
      yosys -c flow/eco_equiv.tcl > "$out/equiv_$round.log" 2>&1; then
    grep "^eco_equiv" "$out/equiv_$round.log"
    mv "$out/eco.patch.new" "$out/eco.patch"
    echo "eco_derive: $revision PASS in round $round, $(grep -c '^\(cell\|flop\|tie\) ' "$out/eco.patch") cells"
    exit 0
  fi
  grep "^eco_equiv\|ERROR" "$out/equiv_$round.log" | cut -c1-300
  pattern=$(sed -n 's/^Input pattern: *//p' "$out/cec.log" 2>/dev/null || true)
  if [[ -z $pattern ]]; then
    echo "eco_derive: $revision FAIL, the proof gave no counterexample to learn from"
    exit 1
  fi
  echo "$pattern" >> "$out/patterns"
done
echo "eco_derive: $revision FAIL, no proven patch in $rounds rounds"
exit 1
