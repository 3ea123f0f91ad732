#!/bin/bash
# Equivalence of a netlist against the RTL

set -euo pipefail

# Read TOP NETLIST STAGES WORK -- RTL..., with THREADS, LEC_LIBS, LEC_PARAMETERS and LEC_BUDGET from make
top=$1
netlist=$2
stages=$3
work=$4
shift 5
root=$(pwd)

# The checker refuses linked paths and inputs beside its job, so work in the real folder with inputs below it
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

echo "equivalence: reference of $top from the RTL"
parameters=()
for parameter in ${LEC_PARAMETERS:-}; do
  parameters+=(-G "$parameter")
done
libs=()
for lib in $LEC_LIBS; do
  libs+=(--lib "$lib")
done
# Name the array bits as synthesis does, or its stages no longer guide the proof
gatesyn ref --top "$top" --names slang "${libs[@]}" "${parameters[@]}" --remove-port scan_out \
  --findings "$work/in/reference.findings" -o "$work/in/reference.v" "$@" > "$work/reference.log" 2>&1 \
  || { tail -n 20 "$work/reference.log"; exit 1; }

echo "equivalence: $netlist without its scan outputs"
"$root/scripts/strip_ports.py" "$netlist" "$work/in/netlist.v" --top "$top" --port scan_out
cp -r "$stages" "$work/in/stages"

# Let an x of the RTL match any value where the reference has one, as a read past the end of an array
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings"; then
  golden_x=dont_care
  echo "equivalence: the reference has x values, so they may take any value:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings" | sed 's/^/  /'
fi

liberty=$(printf "'%s', " $LEC_LIBS)
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|${THREADS:-2}|" \
    -e "s|@BUDGET@|${LEC_BUDGET:-900}|" -e "s|@GOLDEN_X@|$golden_x|" \
    "$root/tools/equivalence.yaml.in" > "$work/job.yaml"

echo "equivalence: proving $top from 2 cycles of reset (budget ${LEC_BUDGET:-900} s)"
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -n 5 eqcheck.out
case $status in
  0) echo "equivalence: $top PASS" ;;
  1) echo "equivalence: $top FAIL, not equivalent (see $work/eqcheck.log)" ;;
  2) echo "equivalence: $top FAIL, no answer within the budget" ;;
  *) echo "equivalence: $top FAIL, the checker refused the job or could not run (exit $status)" ;;
esac
exit $status
