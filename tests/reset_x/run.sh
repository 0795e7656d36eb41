#!/usr/bin/env bash
# Four-state reset check on a netlist with Icarus: tests/reset_x/run.sh [NETLIST] [+no_reset]
set -euo pipefail
cd "$(dirname "$0")/../.."
netlist=${1:-build/plrx/synth.v}
shift || true
folder=build/reset_x
mkdir -p "$folder"

# The kit's SRAM model uses its memory before declaring it, which Icarus refuses, so a run-time copy declares it first.
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
awk '/^reg \[DATA_WIDTH-1:0\] *mem/ {next} {print} /parameter T_HOLD/ {print "reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];"}' \
    "$sram" | sed -E 's/(parameter VERBOSE = )1/\10/' > "$folder/sram_model.v"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0.01 -o "$folder/reset_x.vvp" -s reset_x_tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$folder/sram_model.v" "$netlist" tests/reset_x/reset_x_tb.v
vvp -n "$folder/reset_x.vvp" "$@"
