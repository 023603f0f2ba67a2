#!/bin/bash
# Periphery unit tests

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
threads=${THREADS:-4}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

passed=0
failed=0

# Record one run
judge() {
  local name=$1
  local log=$2
  if grep -q "^1 passed, 0 failed" "$log"; then
    echo "unit: $name passed"
    passed=$((passed + 1))
  else
    grep "ERROR" "$log" | head -10
    echo "unit: $name failed, see $log"
    failed=$((failed + 1))
  fi
}

# Build and run one testbench
# Every bench runs in Verilator from zeros and from two random starts, and in Icarus with four states.
run_test() {
  local top=$1
  shift
  local sources=("$root/tests/unit/$top.sv")
  for module in "$@"; do
    sources+=("$root/rtl/$module.sv")
  done
  sources+=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")

  echo "unit: building $top in Verilator"
  if verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
      --x-initial unique --x-assign unique --top-module "$top" -Mdir "$build/$top" "${sources[@]}" \
      > "$build/$top.build.log" 2>&1; then
    timeout 120 "$build/$top/V$top" > "$build/$top.zero.log" 2>&1
    judge "$top from zeros" "$build/$top.zero.log"
    for seed in 1 2; do
      timeout 120 "$build/$top/V$top" +verilator+rand+reset+2 +verilator+seed+$seed > "$build/$top.random$seed.log" 2>&1
      judge "$top from random start $seed" "$build/$top.random$seed.log"
    done
  else
    echo "unit: $top failed to build, see $build/$top.build.log"
    failed=$((failed + 3))
  fi

  echo "unit: building $top in Icarus"
  if iverilog -g2012 -gno-specify -o "$build/$top.vvp" "${sources[@]}" > "$build/$top.icarus.build.log" 2>&1; then
    timeout 300 vvp -n "$build/$top.vvp" > "$build/$top.icarus.log" 2>&1
    judge "$top in four states" "$build/$top.icarus.log"
  else
    echo "unit: $top failed to build in Icarus, see $build/$top.icarus.build.log"
    failed=$((failed + 1))
  fi
}

run_test rx_port_tb rx_port clock_gate
run_test rx_fifo_tb rx_fifo sync_2ff clock_gate
run_test spi_regs_tb spi_slave reg_file clock_reset clock_mux sync_2ff clock_gate
run_test mbist_ctrl_tb mbist_ctrl clock_reset clock_mux sync_2ff clock_gate
run_test mbist_collar_tb mbist_collar clock_gate
run_test trigger_tx_tb trigger_tx clock_reset clock_mux sync_2ff clock_gate

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
