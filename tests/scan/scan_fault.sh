#!/bin/bash
# Scan shift on a partition netlist with two chain connections swapped
#
# The copy goes into build/, never into the tree. The check passes only if
# the scan shift run fails on the copy.

set -euo pipefail

netlist=${1:-build/scan/bgu_bank/netlist.v}
out=${2:-build/scan/fault}

mkdir -p "$out"
tests/scan/break_chain.py "$netlist" "$out/netlist.v"

if make --no-print-directory scan-shift SCAN_LEVEL=bgu_bank SCAN_NETLIST="$out/netlist.v" SCAN_OUT="$out"; then
  echo "scan fault: FAIL, the scan shift passed with two chain connections swapped"
  exit 1
fi
if ! grep -qE '^[0-9]+ passed, [1-9][0-9]* failed' "$out/sim.log"; then
  echo "scan fault: FAIL, the scan shift stopped before it compared the chains:"
  tail -n 5 "$out/sim.log"
  exit 1
fi
echo "scan fault: PASS, the scan shift caught the swapped connections"
