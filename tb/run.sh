#!/usr/bin/env bash
# =============================================================================
# run.sh
# Build the testbench and run each of its runs
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/tb}
design=$root/design.json
cd "$root"

# Sources: the design's files and the simulation models of its macros
if [[ -n "${RTL_FILES:-}" ]]; then
  rtl=($RTL_FILES)
elif [[ -f $design ]]; then
  mapfile -t rtl < <(python3 - "$design" signoff/dfse.toml <<'PY'
import json, sys, tomllib
files = json.load(open(sys.argv[1]))["files"]
def macros(path):
    with open(path, "rb") as config:
        settings = tomllib.load(config)
    included = settings.get("include", [])
    found = settings.get("macro", [])
    for name in [included] if isinstance(included, str) else included:
        found += macros(name)
    return found
models = [path for macro in macros(sys.argv[2]) for path in macro.get("model", [])]
if not models:
    sys.exit("run.sh: the sign-off configuration names no macro model")
print("\n".join(models + files))
PY
)
else
  echo "run.sh: no design.json and no RTL_FILES" >&2
  exit 1
fi

# Runs: those of design.json unless named on the command line
if [[ $# -gt 0 ]]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
fi

# The reset net assertion is bound inside the design, which the sign-off
# bench may not do, so it is built here alone (RESET_NETS=0 leaves it out).
extra=()
if [[ ${RESET_NETS:-1} != 0 ]]; then
  extra=(tb/dfse_reset_edges.sv)
fi

# Kit cells that the RTL instantiates, as plain behavioural models
mkdir -p "$build"
cat > "$build/cells.sv" <<'SV'
module ICGx2_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule
SV

# Build
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --timescale 1ns/1ps --top-module dfse_tb --Mdir "$build/obj" -o bench \
  -CFLAGS -O1 "$build/cells.sv" model/dfse_model_pkg.sv "${rtl[@]}" tb/dfse_tb.sv "${extra[@]}" > "$build/build.log" 2>&1 || {
  grep -m 5 "%Error" "$build/build.log" >&2
  exit 1
}

# Runs
status=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' /' ',_')
  log=$build/run.$name.log
  start=$(date +%s.%N)
  "$build/obj/bench" $plusargs +period_ns=1.0 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH PASS$|BENCH FAIL" "$log" | tail -1 || true)
  errors=$(grep -c "%Error" "$log" || true)
  if [[ $verdict == "BENCH PASS" && $errors -gt 0 ]]; then
    verdict="BENCH PASS, but $errors errors"
  fi
  summary=$(grep "^SUMMARY" "$log" || true)
  printf '%-28s %6.2f s  %s\n' "$name" "$seconds" "${verdict:-no verdict}"
  [[ -n $summary ]] && echo "    $summary"
  grep -E "^FIGURE|^RESET NETS|^DUPLICATES|%Error" "$log" | head -8 | sed 's/^/    /' || true
  [[ $verdict == "BENCH PASS" ]] || status=1
done
exit $status
