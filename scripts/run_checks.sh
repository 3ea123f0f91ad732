#!/bin/bash
# Run make targets as checks and count them

set -uo pipefail

log_dir=${CHECK_LOG_DIR:-build/checks}
mkdir -p "$log_dir"

side_by_side=0
if [ "${1:-}" = --side-by-side ]; then
  side_by_side=1
  shift
fi

# Split the arguments into groups. Each argument is a check, or with --side-by-side a group written
# "THREADS:target target ...", whose checks run in order with their own THREADS while the groups run at once.
groups=()
shares=()
if [ $side_by_side -eq 1 ]; then
  for group in "$@"; do
    shares+=("${group%%:*}")
    groups+=("${group#*:}")
  done
else
  for target in "$@"; do
    shares+=("")
    groups+=("$target")
  done
fi

total=0
for group in "${groups[@]}"; do
  for target in $group; do
    total=$((total + 1))
  done
done

# Run one check and leave its result and time beside its log
run_check() {
  local index=$1 target=$2 threads=$3
  local start result args=()
  [ -n "$threads" ] && args=("THREADS=$threads")
  echo "== check $index of $total: $target${threads:+ (THREADS=$threads)}"
  start=$(date +%s)
  if [ $side_by_side -eq 1 ]; then
    make --no-print-directory "$target" "${args[@]}" > "$log_dir/$target.log" 2>&1
  else
    make --no-print-directory "$target" "${args[@]}" 2>&1 | tee "$log_dir/$target.log"
  fi
  if [ "${PIPESTATUS[0]}" -eq 0 ]; then
    result=PASS
  else
    result=FAIL
  fi
  echo "$result $(( $(date +%s) - start ))" > "$log_dir/$target.result"
  echo "== $result $target ($(( $(date +%s) - start )) s, log $log_dir/$target.log)"
  if [ $side_by_side -eq 1 ] && [ $result = FAIL ]; then
    tail -n 20 "$log_dir/$target.log" | sed "s/^/$target: /"
  fi
}

run_group() {
  local index=$1 group=$2 threads=$3
  for target in $group; do
    run_check "$index" "$target" "$threads"
    index=$((index + 1))
  done
}

# Start every group, each in the background when side by side
wall_start=$(date +%s)
index=1
pids=()
for number in "${!groups[@]}"; do
  rm -f $(for target in ${groups[$number]}; do echo "$log_dir/$target.result"; done)
  if [ $side_by_side -eq 1 ]; then
    run_group "$index" "${groups[$number]}" "${shares[$number]}" &
    pids+=($!)
  else
    run_group "$index" "${groups[$number]}" "${shares[$number]}"
  fi
  for target in ${groups[$number]}; do
    index=$((index + 1))
  done
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# Time of each check, then the failures, saying which are open items of signoff/pending, where a project
# check is listed under its target
passed=()
failed=()
echo
printf '%-34s %-6s %8s\n' check result seconds
for group in "${groups[@]}"; do
  for target in $group; do
    if [ -f "$log_dir/$target.result" ]; then
      read -r result seconds < "$log_dir/$target.result"
    else
      result=FAIL
      seconds=-
    fi
    printf '%-34s %-6s %8s\n' "$target" "$result" "$seconds"
    if [ "$result" = PASS ]; then
      passed+=("$target")
    else
      failed+=("$target")
    fi
  done
done
echo "wall time $(( $(date +%s) - wall_start )) s"
echo
# A failure that signoff/pending lists is an open item, as sign-off itself counts it, and any other fails the run
open_items=()
unlisted=()
for target in "${failed[@]}"; do
  if grep -qE "^$target[[:space:]]" signoff/pending 2>/dev/null; then
    echo "open: $target (failed, listed in signoff/pending)"
    open_items+=("$target")
  else
    echo "failed: $target"
    unlisted+=("$target")
  fi
done
echo "${#passed[@]} passed, ${#open_items[@]} open, ${#unlisted[@]} failed"
[ ${#unlisted[@]} -eq 0 ]
