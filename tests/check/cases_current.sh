#!/bin/bash
# Regenerate the testbench cases and compare them with the committed ones

set -euo pipefail

out=${1:-build/bench/cases_check}
cases=${CASES_DIR:-tests/cases}

rm -rf "$out"
mkdir -p "$out"
echo "cases: regenerating into $out"
python3 tests/gen/bgu_cases.py --out "$out"
if diff -rq "$cases" "$out"; then
  echo "cases: PASS, $cases matches the generator and the model"
else
  echo "cases: FAIL, $cases differs from what tests/gen/bgu_cases.py writes now"
  exit 1
fi
