#!/usr/bin/env bash
# Trunk stops seen to fail: the trunk stage on cts-27's trunk, and the routed-length check on a routed database
# that holds a long trunk net. tests/trunk/run.sh PLACED_DATABASE [ROUTED_DATABASE]
set -euo pipefail
cd "$(dirname "$0")/../.."
placed=${1:-build/plrx/place.odb}
routed=${2:-}
folder=build/trunk_test
rm -rf "$folder"
mkdir -p "$folder/flow/plrx"
[ -f "$placed" ] || { echo "TRUNK TEST FAIL: no database $placed"; exit 1; }

# The stage script with cts-27's trunk in place of its own, beside the flow library
ln -s "$PWD/flow/lib" "$folder/flow/lib"
cp flow/plrx/setup.tcl "$folder/flow/plrx/"
awk -v table=tests/trunk/cts27_trunk.tcl '
    /^set CLOCK_TRUNK \{/ { while ((getline line < table) > 0) print line; skip = 1; next }
    skip && /^\}/ { skip = 0; next }
    skip { next }
    /^set CLOCK_EXPRESS / { next }
    { print }' flow/plrx/trunk.tcl > "$folder/flow/plrx/trunk.tcl"
grep -q "^    c 1500 500  e" "$folder/flow/plrx/trunk.tcl" || { echo "TRUNK TEST FAIL: the trunk table was not replaced"; exit 1; }
cp "$placed" "$folder/place.odb"

status=0
PLRX_KIT=sky130hd PLRX_OUT=$folder openroad -no_init -exit "$folder/flow/plrx/trunk.tcl" > "$folder/trunk.log" 2>&1 || status=$?
sed -n '/clock trunk stops/,$p' "$folder/trunk.log"
missing=0
for stop in "clock_trunk_e_out: far loads" "clock_trunk_c_out: far loads" "clock_trunk_b: its planned path crosses the channel" \
    "clock_trunk_e_out: slew at ss" "clock_trunk_h: input at"; do
    grep -qF "$stop" "$folder/trunk.log" || { echo "not stopped: $stop"; missing=1; }
done
if [ "$status" = 0 ] || [ "$missing" = 1 ]; then
    echo "TRUNK TEST FAIL: the trunk stage did not stop on cts-27's trunk as expected (see $folder/trunk.log)"
    exit 1
fi
echo "TRUNK TEST PASS: the trunk stage stopped on cts-27's trunk"

# Routed lengths
[ -n "$routed" ] || exit 0
[ -f "$routed" ] || { echo "TRUNK TEST FAIL: no database $routed"; exit 1; }
cat > "$folder/lengths.tcl" <<'TCL'
source flow/lib/flow.tcl
source flow/lib/clock_nets.tcl
read_db $::env(CHECK_ODB)
source flow/plrx/setup.tcl
set long [clock_nets::long_trunk_nets [ord::get_db_block] $CLOCK_TRUNK_STRETCH $::env(CHECK_REPORT)]
if {[llength $long]} { flow::fail "trunk nets routed over $CLOCK_TRUNK_STRETCH times their planned length:\n[join $long \n]" }
TCL
status=0
CHECK_ODB=$routed CHECK_REPORT=$folder/trunk_lengths.txt openroad -no_init -exit "$folder/lengths.tcl" > "$folder/lengths.log" 2>&1 \
    || status=$?
cat "$folder/trunk_lengths.txt" 2>/dev/null || true
grep -h "FLOW FAIL\|times)" "$folder/lengths.log" || true
if [ "$status" = 0 ] || ! grep -q "FLOW FAIL: trunk nets routed over" "$folder/lengths.log"; then
    echo "TRUNK TEST FAIL: the routed-length check did not stop on a long trunk net in $routed (see $folder/lengths.log)"
    exit 1
fi
echo "TRUNK TEST PASS: the routed-length check stopped on $routed"
