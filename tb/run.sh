#!/usr/bin/env bash
# Build the plrx testbench with Verilator and run its cases from the project's root
set -euo pipefail

cd "$(dirname "$0")/.."

# A design JSON or a plain list of RTL files, then the runs to make (all by default)
design=${1:-designs/plrx.json}
shift || true

# RTL files, include folders, kit and runs
if [[ $design == *.json ]]; then
  mapfile -t rtl < <(jq -r '.files[]' "$design")
  mapfile -t include < <(jq -r '(.inc // [])[]' "$design")
  kit=$(jq -r '.platform // "sky130hd"' "$design")
  period=$(jq -r '.clocks[0].period_ns // 12.5' "$design")
  mapfile -t runs < <(jq -r '(.bench.plusargs // [])[]' "$design")
else
  mapfile -t rtl < <(grep -v '^\s*\(#\|$\)' "$design")
  include=()
  kit=sky130hd
  [[ $design == *ihp* ]] && kit=ihp-sg13g2
  period=12.5
  runs=()
fi
if [[ ${#runs[@]} -eq 0 ]]; then
  for name in workload robo dbpsk dqpsk fc_noise config backpressure reset_core reset_frontend reset_both errors burst; do
    runs+=("+test=$name")
  done
fi
if [[ $# -gt 0 ]]; then
  picked=()
  for name in "$@"; do
    picked+=("+test=$name")
  done
  runs=("${picked[@]}")
fi

folder=build/bench/$(basename "$design" .json)
mkdir -p "$folder"

# Kit models, read where they lie
models=()
case $kit in
  sky130*)
    # The OpenRAM model prints every access unless VERBOSE is 0, so the run uses a quiet copy under build/.
    sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
    sed -E 's/(parameter VERBOSE = )1/\10/' "$sram" > "$folder/sky130_sram_1kbyte_1rw1r_32x256_8.v"
    cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
    models+=(-v "$folder/sky130_sram_1kbyte_1rw1r_32x256_8.v" -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v")
    ;;
  ihp*)
    sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
    models+=(-v "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" -v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    models+=(-v "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" -v "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    models+=(-v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v")
    ;;
esac

# Build
flags=()
for path in "${include[@]}"; do
  flags+=("-I$path")
done
for path in "${rtl[@]}"; do
  flags+=("-I$(dirname "$path")")
done
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
  -DFUNCTIONAL -DUNIT_DELAY=#0 --x-initial unique --x-assign unique \
  --top-module plrx_tb --Mdir "$folder/obj" -o plrx_tb "${flags[@]}" \
  tb/plrx_tb.sv "${rtl[@]}" "${models[@]}" > "$folder/build.log" 2>&1 || {
  grep -m 5 '^%Error' "$folder/build.log" || tail -n 20 "$folder/build.log"
  echo "bench build failed, see $folder/build.log"
  exit 1
}

# Runs
failed=0
printf '%-16s %-5s %12s %8s  %s\n' run result sim_ns wall_s figures
for entry in "${runs[@]}"; do
  name=$(sed -E 's/^\+//; s/ \+/,/g' <<< "$entry")
  log=$folder/run.$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$folder/obj/plrx_tb" $entry "+period_ns=$period" > "$log" 2>&1 || true
  wall=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e '^FIGURE ' -e '^- ' -e '^\s*$' "$log" | tail -n 1)
  result=FAIL
  if [[ $last == "BENCH PASS" ]] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    result=PASS
  fi
  [[ $result == PASS ]] || failed=1
  simulated=$(sed -n -E 's/^run .* ended at ([0-9]+) ns.*/\1/p' "$log" | tail -n 1)
  figures=$(sed -n -E 's/^FIGURE ([a-z_]+) (.*)/\1=\2/p' "$log" | tr '\n' ' ')
  printf '%-16s %-5s %12s %8.2f  %s\n' "$name" "$result" "${simulated:--}" "$wall" "$figures"
done
exit $failed
