--- a/tb/run.sh
+++ b/tb/run.sh
@@ -2,7 +2,9 @@
 # Build the plrx testbench with Verilator and run its cases from the project's root
 set -euo pipefail
 
-cd "$(dirname "$0")/.."
+# This copy lies in build/eco1/tb and runs the patched bench from the project's root.
+cd "$(dirname "$0")/../../.."
+bench=build/eco1/tb/plrx_tb.sv
 
 # A design JSON or a plain list of RTL files, then the runs to make (all by default)
 design=${1:-designs/plrx.json}
@@ -15,6 +17,7 @@
   kit=$(jq -r '.platform // "sky130hd"' "$design")
   period=$(jq -r '.clocks[0].period_ns // 12.5' "$design")
   mapfile -t runs < <(jq -r '(.bench.plusargs // [])[]' "$design")
+  defines=()
 else
   mapfile -t rtl < <(grep -v '^\s*\(#\|$\)' "$design")
   include=()
@@ -22,9 +25,12 @@
   [[ $design == *ihp* ]] && kit=ihp-sg13g2
   period=12.5
   runs=()
+  defines=(-DPLRX_NETLIST)
 fi
 if [[ ${#runs[@]} -eq 0 ]]; then
-  for name in workload robo dbpsk dqpsk fc_noise config backpressure reset_core reset_frontend reset_both errors burst; do
+  # fc_errors_saturation needs the deposit, which only the RTL takes
+  for name in workload robo dbpsk dqpsk fc_noise config backpressure reset_core reset_frontend reset_both errors burst \
+    fc_errors_uncorrected fc_errors_corrected fc_errors_readback fc_errors_reset; do
     runs+=("+test=$name")
   done
 fi
@@ -67,9 +73,9 @@
   flags+=("-I$(dirname "$path")")
 done
 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
-  -DFUNCTIONAL -DUNIT_DELAY=#0 --x-initial unique --x-assign unique \
+  -DFUNCTIONAL -DUNIT_DELAY=#0 "${defines[@]}" --x-initial unique --x-assign unique \
   --top-module plrx_tb --Mdir "$folder/obj" -o plrx_tb "${flags[@]}" \
-  tb/plrx_tb.sv "${rtl[@]}" "${models[@]}" > "$folder/build.log" 2>&1 || {
+  "$bench" "${rtl[@]}" "${models[@]}" > "$folder/build.log" 2>&1 || {
   grep -m 5 '^%Error' "$folder/build.log" || tail -n 20 "$folder/build.log"
   echo "bench build failed, see $folder/build.log"
   exit 1
