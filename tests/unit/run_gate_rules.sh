#!/bin/bash
# Clock gate rules and their fault cases

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/gate_rules
tests=${GATE_TESTS:-idle quiet partial}
mkdir -p "$build"

passed=0
failed=0

# The first two faults hold a gate enable at 1, which changes only power, so
# that only the gate rules can catch them. The bank fault holds every
# accumulation bank's gate open. The memory fault wakes the macro branch for
# the memory test alone, so that its gate stops the macros in traffic. The
# close fault wakes the merge ahead of every boundary, quiet or not, and the
# quiet fault sends a marker at every close, as before the quiet close.
names=(ingest_enable bank_gate memory_wake close_soon quiet_off)
files=(clock_reset.sv accum_bank.sv butterwort_core.sv rx_merge.sv rx_merge.sv)
originals=("ingest_enable_reg <= ingest_wake;" ".enable      (bank_active || resetting)," \
  ".memory_wake      (ingest_wake || accum_wake || mbist_wake)," \
  "phase >= 5'(BIN_CYCLES - 3) && !banks_clear;" "assign quiet_now = banks_clear && credits == '0 && !send;")
faults=("ingest_enable_reg <= 1'b1;" ".enable      (1'b1)," ".memory_wake      (mbist_wake)," \
  "phase >= 5'(BIN_CYCLES - 3);" "assign quiet_now = 1'b0;")

# list a design's files, package first
design_of() {
  ls "$1"/*_pkg.sv
  ls "$1"/*.sv | grep -v '_pkg\.sv$'
}

# run the chip bench with the gate rules on one design
bench() {
  TB_BUILD="$build/$1" TB_DESIGN="$2" TB_GATE_RULES=1 sh "$root/tb/run.sh" $tests > "$build/$1.log" 2>&1
}

# pass on the RTL as it is
echo "gate rules: chip bench on the RTL ($tests)"
if bench rtl "$(design_of "$root/rtl")"; then
  echo "gate rules: RTL passed"
  passed=$((passed + 1))
else
  tail -n 5 "$build/rtl.log"
  echo "gate rules: RTL failed, see $build/rtl.log"
  failed=$((failed + 1))
fi

# fail on each held enable
for index in "${!names[@]}"; do
  name=${names[$index]}
  copy="$build/$name.rtl"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$root"/rtl/*.sv "$copy/"
  echo "gate rules: fault $name in ${files[$index]}"
  if ! python3 - "$copy/${files[$index]}" "${originals[$index]}" "${faults[$index]}" <<'EOF'
import sys
from pathlib import Path
path, original, fault = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
text = path.read_text()
if text.count(original) != 1:
    sys.exit(f"gate rules: '{original}' is not found once in {path.name}")
path.write_text(text.replace(original, fault))
EOF
  then
    failed=$((failed + 1))
    continue
  fi
  if bench "$name" "$(design_of "$copy")"; then
    echo "gate rules: fault $name was not caught"
    failed=$((failed + 1))
  elif grep -q "BENCH FAIL gate rules" "$build/$name"/*.log; then
    echo "gate rules: fault $name caught: $(grep -h 'BENCH FAIL gate rules' "$build/$name"/*.log | head -n 1)"
    passed=$((passed + 1))
  else
    echo "gate rules: fault $name failed the bench for another reason, see $build/$name.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
