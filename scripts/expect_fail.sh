#!/bin/bash
# Fault case runner

# Usage: expect_fail.sh NAME LOG PATTERN COMMAND... The command must exit non-zero and print PATTERN.
name=$1
log=$2
pattern=$3
shift 3
mkdir -p "$(dirname "$log")"
echo "$name: running a case that must fail"
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
if [ "$status" -eq 0 ]; then
  echo "$name: FAIL, the fault passed the check"
  exit 1
fi
if ! grep -q -- "$pattern" "$log"; then
  echo "$name: FAIL, the check stopped (status $status) without reporting '$pattern'"
  exit 1
fi
echo "$name: PASS, the check caught the fault"
