#!/bin/bash
# Four-state check on a copy of the RTL with one reset taken out
#
# The copy goes into build/, never into the tree. The check passes only if
# the four-state run fails, and fails for an unknown control output.

set -euo pipefail

out=${1:-build/bench/xfault}
design=${XFAULT_DESIGN:-designs/bgu.json}
file=${XFAULT_FILE:-rtl/spine/bgu_step_control.sv}
line=${XFAULT_LINE:-phase <= PHASE_LOAD;}

# Copy every RTL file of the top
rm -rf "$out"
mkdir -p "$out"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
copies=()
for source in $files; do
  mkdir -p "$out/$(dirname "$source")"
  cp "$source" "$out/$source"
  copies+=("$out/$source")
done

# Take out the first reset assignment that matches
awk -v text="$line" 'done == 0 && index($0, text) { done = 1; next } { print } END { exit done ? 0 : 1 }' \
  "$file" > "$out/$file" || { echo "xcheck fault: no line '$line' in $file"; exit 1; }
echo "xcheck fault: removed the first '$line' from $file"

if make --no-print-directory -f tools/sim.mk xcheck XCHECK_RTL="${copies[*]}" XCHECK_DIR="$out"; then
  echo "xcheck fault: FAIL, the four-state check passed with a reset taken out"
  exit 1
fi
if ! grep -q "is unknown" "$out/xcheck.log"; then
  echo "xcheck fault: FAIL, the four-state check failed for another reason:"
  tail -n 5 "$out/xcheck.log"
  exit 1
fi
echo "xcheck fault: PASS, the four-state check caught the missing reset"
