#!/bin/sh
# Chip testbench runs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${TB_BUILD:-/var/cache/butterwort/tb}
threads=${TB_THREADS:-4}
period_ns=8.696
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
design=${TB_DESIGN:-$(cd "$root" && ls rtl/*_pkg.sv; ls rtl/*.sv | grep -v '_pkg\.sv$')}
tests="workload idle partial one_layer same_word noise window records spi mbist resets overflow quiet"
if [ $# -gt 0 ]; then
  tests="$*"
fi

# Kit models for the pads, the two standard cells and the SRAM. Sign-off
# supplies its own, so they are passed here and never listed with the RTL.
models="$kit/sg13g2_io/verilog/sg13g2_io.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"

bench="$root/tb/butterwort_tb_pkg.sv
$root/tb/rx_sender.sv
$root/tb/trigger_monitor.sv
$root/tb/spi_master.sv
$root/tb/butterwort_tb.sv"

# Bind the clock gate rules, which reach inside the RTL. Set TB_GATE_RULES=0
# for a netlist, whose internal names are gone.
if [ "${TB_GATE_RULES:-1}" != 0 ]; then
  bench="$bench
$root/tb/gate_rules.sv"
fi

# Bind the late synchronizer flops, which force first-stage flops inside the
# RTL in the runs that late_sync_run names. Set TB_LATE_SYNC=0 for a netlist.
if [ "${TB_LATE_SYNC:-1}" != 0 ]; then
  bench="$bench
$root/tb/late_sync.sv"
fi

# build once
echo "build: Verilator with $threads threads in $build"
mkdir -p "$build"
cd "$root" || exit 1
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -DFUNCTIONAL \
    -j "$threads" --top-module butterwort_tb -Mdir "$build/obj" -o butterwort_tb \
    $models $design $bench > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# run every test from the project root
passed=0
failed=0
total=0
for test in $tests; do
  log="$build/$test.log"
  start=$(date +%s.%N)
  "$build/obj/butterwort_tb" +test="$test" +period_ns="$period_ns" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '%-10s pass  %5.1f s  %s\n' "$test" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf '%-10s FAIL  %5.1f s  %s\n' "$test" "$seconds" "$(grep -m 1 'BENCH FAIL' "$log" || tail -n 1 "$log")"
  fi
done
printf 'total %0.1f s of runs\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
