#!/usr/bin/env bash
# =============================================================================
# burst_census_fails.sh
# Burst run fails when its traffic leaves no duplicates
# =============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/tb}/burst_census
cd "$root"

# Without bursts the noise stays below the decision distance, so some pair
# of survivor indices never holds one path
plusargs="+test=bursts +seed=21 +burst_permille=0"
mkdir -p "$build"
BUILD=$build tb/run.sh "$plusargs" > "$build.log" 2>&1
cat "$build.log"

log=$build/run.test=bursts,seed=21,burst_permille=0.log
if grep -q "BENCH FAIL" "$log" && grep -q "never held one path" "$log" && ! grep -q "^BENCH PASS$" "$log"; then
  echo "burst_census_fails.sh: the run without bursts fails (never held one path)"
  exit 0
fi
echo "burst_census_fails.sh: the run without bursts did not fail as it must" >&2
exit 1
