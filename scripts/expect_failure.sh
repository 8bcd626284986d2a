#!/bin/bash
# ----------------------------------------------------------------------
# expect_failure.sh    Run a check on a bad input and require its failure
# ----------------------------------------------------------------------

# scripts/expect_failure.sh NAME PATTERN LOG COMMAND...
# Passes only when COMMAND exits non-zero and prints a line
# "FAIL <item>:" whose item matches PATTERN (an extended regex).
set -uo pipefail

name=$1
pattern=$2
log=$3
shift 3

mkdir -p "$(dirname "$log")"
if "$@" > "$log" 2>&1; then
  echo "FAIL $name: the check passed a bad input, see $log"
  echo "0 passed, 1 failed"
  exit 1
fi
if ! grep -E "^FAIL ($pattern):" "$log"; then
  echo "FAIL $name: the check failed, but on no item matching '$pattern', see $log"
  tail -5 "$log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "PASS $name: the bad input was rejected"
echo "1 passed, 0 failed"
