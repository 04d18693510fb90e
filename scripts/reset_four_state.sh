#!/bin/bash
# Four-state reset check in Icarus
# Usage: scripts/reset_four_state.sh [output folder] [RTL folder]

out=${1:-build/checks}
rtl=${2:-rtl}
name=reset_four_state
mkdir -p "$out"

fail() {
  echo "FAIL $name $1"
  exit 1
}

# take the RTL list from design.json, from another folder if asked
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "design.json not read"
files=$(for file in $files; do echo "$rtl/${file#rtl/}"; done)

echo "$name: compiling $(echo $files | wc -w) RTL files from $rtl with the models in sim/"
iverilog -g2012 -o "$out/$name.vvp" -s $name scripts/$name.sv sim/*.sv $files > "$out/$name.compile.log" 2>&1 \
  || { grep -v "sorry: constant selects" "$out/$name.compile.log" | head -20; fail "Icarus did not compile the design"; }

# Icarus reports a construct that it handles in part as "sorry" and goes on
if grep -v "sorry: constant selects in always_\* processes" "$out/$name.compile.log" | grep -q "sorry"; then
  grep "sorry" "$out/$name.compile.log" | head -10
  fail "Icarus left a construct unsupported"
fi

echo "$name: simulating"
vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
status=$?
grep -v "\$finish called" "$out/$name.log"
last=$(grep -E "^(PASS|FAIL) $name" "$out/$name.log" | tail -1)
[ $status -eq 0 ] || fail "vvp ended with status $status"
[ -n "$last" ] || fail "the simulation printed no verdict"
case "$last" in
  PASS*) exit 0 ;;
  *) exit 1 ;;
esac
