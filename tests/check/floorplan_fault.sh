#!/bin/bash
# The floorplan check on copies of the placed partition with one fault each
#
# Usage: floorplan_fault.sh PLACED.odb OUT_DIR. Each copy goes into OUT_DIR, never into the tree. For each
# fault the check runner must report the layout items of check-gplace-bgu_bank as failed, not as an open
# item of signoff/pending, and the check's log must show the item that the fault breaks.

set -uo pipefail

placed=$1
out=$2
rm -rf "$out"
mkdir -p "$out"

faults=("turned_macro:FAIL  every macro is R0" \
        "east_pin:FAIL  every signal pin is on the west edge" \
        "broken_chain:FAIL  2 chains run from scan_in to scan_out")
status=0
for entry in "${faults[@]}"; do
  fault=${entry%%:*}
  expected=${entry#*:}
  copy=$out/$fault.odb
  if ! make --no-print-directory floorplan-fault-db FAULT=$fault FAULT_IN="$placed" FAULT_OUT="$copy" \
       > "$out/$fault.make.log" 2>&1; then
    echo "floorplan fault: FAIL, the copy with $fault could not be written"
    tail -n 5 "$out/$fault.make.log"
    status=1
    continue
  fi
  CHECK_DB="$copy" CHECK_LOG_DIR="$out/$fault" scripts/run_checks.sh check-gplace-bgu_bank > "$out/$fault.log" 2>&1
  result=$?
  if [ $result -eq 0 ]; then
    echo "floorplan fault: FAIL, the check runner passed the copy with $fault"
    status=1
  elif ! grep -q "^failed: check-gplace-bgu_bank" "$out/$fault.log"; then
    echo "floorplan fault: FAIL, the check runner did not count the copy with $fault as failed"
    status=1
  elif ! grep -qF "$expected" "$out/$fault.log"; then
    echo "floorplan fault: FAIL, the check failed the copy with $fault without the line '$expected'"
    status=1
  else
    echo "floorplan fault: $fault caught: $(grep -F "$expected" "$out/$fault.log" | head -n 1)"
  fi
done
if [ $status -eq 0 ]; then
  echo "floorplan fault: PASS, every fault failed the check"
fi
exit $status
