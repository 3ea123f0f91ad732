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

# Say which failures are open items of signoff/pending, where a project check is listed under its target
echo
for target in "${failed[@]}"; do
  if grep -qE "^$target[[:space:]]" signoff/pending 2>/dev/null; then
    echo "failed: $target (listed in signoff/pending)"
  else
    echo "failed: $target"
  fi
done
echo "${#passed[@]} passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
