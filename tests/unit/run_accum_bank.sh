#!/bin/bash
# Accumulation bank unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
jobs=${JOBS:-4}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

echo "accum_bank unit test: building in $build"
mkdir -p "$build"
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --timescale 1ns/1ps --x-initial unique --x-assign unique \
  --top-module accum_bank_tb --Mdir "$build/accum_bank" \
  "$root/rtl/butterwort_pkg.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/sram_2p_512x32.sv" \
  "$root/rtl/mbist_collar.sv" \
  "$root/rtl/accum_bank.sv" \
  "$root/tests/unit/accum_bank_tb.sv" \
  "$memories/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" > "$build/accum_bank_build.log" 2>&1 \
  || { tail -30 "$build/accum_bank_build.log"; echo "0 passed, 1 failed"; exit 1; }

echo "accum_bank unit test: running"
"$build/accum_bank/Vaccum_bank_tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} | tee "$build/accum_bank_run.log"
grep -q "^1 passed, 0 failed" "$build/accum_bank_run.log"
