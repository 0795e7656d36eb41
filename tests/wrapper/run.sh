#!/usr/bin/env bash
# SRAM wrapper comparison, sky130 against IHP SG13G2
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
pdk=${PDK_ROOT:-/opt/pdk}
out=$root/build/wrapper

# kit models and wrappers
sky130_macro=$pdk/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
ihp_models=$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

sky130_files=(
  "$root/rtl/sky130/plrx_sram_sp.sv"
  "$root/rtl/sky130/plrx_sram_2p.sv"
  "$sky130_macro"
)
ihp_files=(
  "$root/rtl/ihp/plrx_sram_sp.sv"
  "$root/rtl/ihp/plrx_sram_2p.sv"
  "$ihp_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$ihp_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$ihp_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$ihp_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

# tools and files
command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
for file in "$here/sram_wrapper_tb.sv" "${sky130_files[@]}" "${ihp_files[@]}"; do
  [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"

# builds
# Only errors stop the build because the kit models are not lint-clean. The
# explicit X that the sky130 model drives after each edge becomes a random
# value, which shows up in the trace when a data register loads outside a read.
verilator_flags=(--binary --timing --assert --timescale 1ns/1ps --x-assign unique --x-initial unique
                 -Wno-fatal -Wno-lint -Wno-style --top-module sram_wrapper_tb)

verilator "${verilator_flags[@]}" -Mdir "$out/sky130" -o sim \
  "$here/sram_wrapper_tb.sv" "${sky130_files[@]}" > "$out/sky130_build.log" 2>&1 \
  || { tail -20 "$out/sky130_build.log"; echo "FAIL: sky130 build"; exit 1; }
verilator "${verilator_flags[@]}" -DFUNCTIONAL -Mdir "$out/ihp" -o sim \
  "$here/sram_wrapper_tb.sv" "${ihp_files[@]}" > "$out/ihp_build.log" 2>&1 \
  || { tail -20 "$out/ihp_build.log"; echo "FAIL: IHP build"; exit 1; }

# runs against the contract
status=0
for kit in sky130 ihp; do
  if "$out/$kit/sim" +verilator+seed+1 +verilator+rand+reset+2 +trace="$out/$kit.trace" > "$out/$kit.log" 2>&1; then
    grep '^RESULT' "$out/$kit.log" | sed "s/^/$kit: /"
  else
    grep -E '^(MISMATCH|RESULT)|Assertion|%Error' "$out/$kit.log" | sed "s/^/$kit: /" | head -12
    echo "FAIL: $kit wrappers differ from the contract"
    status=1
  fi
done

# Cycle by cycle comparison of the two builds
if [ ! -s "$out/sky130.trace" ] || [ ! -s "$out/ihp.trace" ]; then
  echo "FAIL: a trace is missing"
  exit 1
fi
if ! cmp -s "$out/sky130.trace" "$out/ihp.trace"; then
  echo "first differing cycles (sky130 <, IHP >):"
  diff "$out/sky130.trace" "$out/ihp.trace" | head -12 || true
  echo "FAIL: the builds differ"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "PASS: both kits' wrappers match the contract and each other over $(wc -l < "$out/sky130.trace") cycles"
fi
exit "$status"
