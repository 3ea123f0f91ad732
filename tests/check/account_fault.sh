#!/bin/bash
# Workload run with one line taken out of the cycle accounting
#
# The copy goes into build/, never into the tree. The check passes only if
# the run fails, and fails for the accounting's own check.

set -euo pipefail

out=${1:-build/bench/account_fault}
file=${ACCOUNT_FAULT_FILE:-tb/bgu_tb_account.sv}
line=${ACCOUNT_FAULT_LINE:-lane_count[lane][TAIL] += }

# Copy the accounting without the first line that matches
rm -rf "$out"
mkdir -p "$out"
awk -v text="$line" 'done == 0 && index($0, text) { done = 1; next } { print } END { exit done ? 0 : 1 }' \
  "$file" > "$out/$(basename "$file")" || { echo "account fault: no line '$line' in $file"; exit 1; }
echo "account fault: removed the first '$line' from $file"

if make --no-print-directory -f tools/sim.mk bench-run BENCH_TEST=workload BENCH_DIR="$out" \
     BENCH_ACCOUNT="$out/$(basename "$file")"; then
  echo "account fault: FAIL, the workload run passed with the accounting broken"
  exit 1
fi
# The simulator's log, in the folder that tools/sim.mk gives it under BENCH_DIR
log=$(ls "$out"/*/workload.log 2> /dev/null | head -n 1)
if [ -z "$log" ]; then
  echo "account fault: FAIL, the workload run left no log under $out"
  exit 1
fi
if ! grep -q "^ERROR.*account: " "$log"; then
  echo "account fault: FAIL, the workload run failed for another reason:"
  tail -n 5 "$log"
  exit 1
fi
grep "^ERROR.*account: " "$log" | head -n 3
echo "account fault: PASS, the accounting's check caught the broken count"
