#!/bin/bash
# Accumulation bank unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
jobs=${JOBS:-4}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# build and run the bench on one copy of the RTL
unit_run() {
  local name=$1
  local rtl=$2
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --timescale 1ns/1ps --x-initial unique --x-assign unique \
    --top-module accum_bank_tb --Mdir "$build/$name" \
    "$rtl/butterwort_pkg.sv" \
    "$rtl/clock_gate.sv" \
    "$rtl/sram_2p_512x32.sv" \
    "$rtl/mbist_collar.sv" \
    "$rtl/accum_bank.sv" \
    "$root/tests/unit/accum_bank_tb.sv" \
    "$memories/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" > "$build/${name}_build.log" 2>&1 \
    || { tail -30 "$build/${name}_build.log"; return 2; }
  "$build/$name/Vaccum_bank_tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} > "$build/${name}_run.log"
}

echo "accum_bank unit test: building in $build"
mkdir -p "$build"
status=0
unit_run accum_bank "$root/rtl" || status=$?
cat "$build/accum_bank_run.log" 2>/dev/null || true
if [ "$status" -eq 2 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
grep -q "^1 passed, 0 failed" "$build/accum_bank_run.log"

# Load occupied from the present flags instead of the next ones, which
# makes it one edge late, and expect the flags check to fail.
echo "accum_bank unit test: fault flags_late in accum_bank.sv"
copy="$build/flags_late.rtl"
rm -rf "$copy"
mkdir -p "$copy"
cp "$root"/rtl/*.sv "$copy/"
python3 - "$copy/accum_bank.sv" <<'PYTHON'
import sys
from pathlib import Path
path = Path(sys.argv[1])
text = path.read_text()
original = "occupied <= flags_next != '0;"
if text.count(original) != 1:
    sys.exit(f"accum_bank unit test: '{original}' is not found once in {path.name}")
path.write_text(text.replace(original, "occupied <= flags != '0;"))
PYTHON
unit_run flags_late "$copy" || true
if grep -q "^ERROR: occupied" "$build/flags_late_run.log" && grep -q "^0 passed, 1 failed" "$build/flags_late_run.log"; then
  echo "accum_bank unit test: fault flags_late caught: $(grep -m 1 '^ERROR: occupied' "$build/flags_late_run.log")"
else
  echo "accum_bank unit test: fault flags_late was not caught, see $build/flags_late_run.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
