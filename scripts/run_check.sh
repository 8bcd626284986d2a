#!/bin/bash
# ----------------------------------------------------------------------
# run_check.sh    Run one check session with its log
# ----------------------------------------------------------------------

# scripts/run_check.sh LOG COMMAND...
# Shows the result lines. A session that ends without its summary line
# "N passed, 0 failed" fails, whatever its exit code.
set -uo pipefail

log=$1
shift

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|[0-9]+ passed)' "$log"
if ! grep -qE '^[0-9]+ passed, 0 failed$' "$log"; then
  if ! grep -q '^FAIL ' "$log"; then
    echo "FAIL $(basename "$log" .log): ended with exit $status and no result, see $log"
    tail -5 "$log"
  fi
  [ "$status" -ne 0 ] || status=1
fi
exit "$status"
