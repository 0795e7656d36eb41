#!/usr/bin/env bash
# Scan shift simulation of a stitched database: tests/scan/run.sh [DATABASE] [CHAIN_LIST]
set -euo pipefail
cd "$(dirname "$0")/../.."
database=${1:-build/plrx/place.odb}
chains=${2:-$(dirname "$database")/scan_chains.tcl}
folder=build/scan_shift
mkdir -p "$folder"
[ -f "$database" ] || { echo "SCAN FAIL: no database $database"; exit 1; }
[ -f "$chains" ] || { echo "SCAN FAIL: no chain list $chains"; exit 1; }

# Netlist of the database
echo "read_db $database
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*} $folder/netlist.v" > "$folder/export.tcl"
openroad -no_init -exit "$folder/export.tcl" > "$folder/export.log" 2>&1

# Chain lengths from the stitching record
lengths=()
for chain in 0 1 2 3 4 5 6 7; do
    count=$(tclsh <(echo "source {$chains}; puts [llength [lindex \$SCAN_CHAIN($chain) 1]]"))
    lengths+=("+length$chain=$count")
done
echo "chain lengths: ${lengths[*]}"

# The kit's SRAM model uses its memory before declaring it, which Icarus refuses, so a run-time copy declares it first.
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
awk '/^reg \[DATA_WIDTH-1:0\] *mem/ {next} {print} /parameter T_HOLD/ {print "reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];"}' \
    "$sram" | sed -E 's/(parameter VERBOSE = )1/\10/' > "$folder/sram_model.v"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0.01 -o "$folder/scan_shift.vvp" -s scan_shift_tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$folder/sram_model.v" "$folder/netlist.v" tests/scan/scan_shift_tb.v
vvp -n "$folder/scan_shift.vvp" "${lengths[@]}"
