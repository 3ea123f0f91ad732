#!/bin/bash
# Run make targets as checks and count them

set -uo pipefail

log_dir=${CHECK_LOG_DIR:-build/checks}
mkdir -p "$log_dir"
passed=()
failed=()
total=$#
index=0

for target in "$@"; do
  index=$((index + 1))
  echo "== check $index of $total: $target"
  start=$(date +%s)
  if make --no-print-directory "$target" 2>&1 | tee "$log_dir/$target.log"; then
    result=PASS
    passed+=("$target")
  else
    result=FAIL
    failed+=("$target")
  fi
  echo "== $result $target ($(( $(date +%s) - start )) s, log $log_dir/$target.log)"
done

echo
for target in "${failed[@]}"; do
  echo "failed: $target"
done
echo "${#passed[@]} passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
