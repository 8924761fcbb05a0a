#!/usr/bin/env bash
# =============================================================================
# case_reader_fails.sh
# Duplicate run fails on a bad or absent case
# =============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/tb}/case_reader
cd "$root"

bad=tests/cases/duplicate_burst_bad.txt
absent=tests/cases/duplicate_burst_absent.txt
if [[ -e $absent ]]; then
  echo "case_reader_fails.sh: $absent must not exist" >&2
  exit 1
fi

BUILD=$build tb/run.sh "+test=duplicates +seed=10 +case=$bad" "+test=duplicates +seed=10 +case=$absent" > "$build.log" 2>&1
cat "$build.log"

# Each run must end in BENCH FAIL, with the reason
status=0
for pair in "$bad:unread line" "$absent:cannot read"; do
  file=${pair%%:*}
  reason=${pair#*:}
  log=$build/run.test=duplicates,seed=10,case=${file//\//_}.log
  if grep -q "BENCH FAIL" "$log" && grep -q "$reason" "$log" && ! grep -q "^BENCH PASS$" "$log"; then
    echo "case_reader_fails.sh: $file fails the run ($reason)"
  else
    echo "case_reader_fails.sh: $file did not fail the run as it must" >&2
    status=1
  fi
done
exit $status
