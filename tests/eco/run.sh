#!/usr/bin/env bash
# Clock wire comparison of the repair after routing, seen to fail on one altered net: tests/eco/run.sh [DATABASE] [NET]
set -euo pipefail
cd "$(dirname "$0")/../.."
database=${1:-build/plrx/route.odb}
net=${2:-clk}
folder=build/eco_test
mkdir -p "$folder"
[ -f "$database" ] || { echo "ECO TEST FAIL: no database $database"; exit 1; }

# The session must stop on exactly the altered net.
status=0
CHECK_ODB=$database CHECK_NET=$net PLRX_KIT=sky130hd PLRX_OUT=$folder openroad -no_init -exit tests/eco/clock_wires.tcl \
    > "$folder/clock_wires.log" 2>&1 || status=$?
grep -h "^wires of\|^clock nets\|dropped\|FLOW FAIL" "$folder/clock_wires.log" || true
report=$folder/reports/clock_wires_altered.txt
if [ "$status" = 0 ] || ! grep -q "^nets that differ: 1$" "$report" || ! grep -q "^  $net: " "$report" \
    || ! grep -q "^nets that differ: 0$" "$folder/reports/clock_wires_released.txt"; then
    echo "ECO TEST FAIL: the comparison did not single out $net (see $folder/clock_wires.log)"
    exit 1
fi
cat "$report"
echo "ECO TEST PASS: the comparison failed on the altered net $net and on no other"
