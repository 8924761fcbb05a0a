#!/usr/bin/env bash
# =============================================================================
# eco_compare.sh
# eqcheck of two synthesized netlists, register by register
# =============================================================================

set -euo pipefail

if [ $# -lt 5 ]; then
    echo "eco_compare.sh: usage WORK_DIR OLD_NETLIST NEW_NETLIST POINTS_FILE LIBERTY..." >&2
    exit 2
fi

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so the job runs in the real folder with its inputs in in/.
work=$(realpath -m "$1")
old=$(realpath "$2")
new=$(realpath "$3")
points=$(realpath -m "$4")
shift 4

libs=()
for lib in "$@"; do
    libs+=("$(realpath "$lib")")
done
for input in "$old" "$new" "${libs[@]}"; do
    [ -f "$input" ] || { echo "eco_compare.sh: $input is missing" >&2; exit 2; }
done

rm -rf "$work" "$points"
mkdir -p "$work/in"
cp "$old" "$work/in/old.v"
cp "$new" "$work/in/new.v"

lib_list=$(printf "'%s', " "${libs[@]}")

# Registers are paired by name, so each point that differs is a register's
# next state or an output. Every difference is listed, not the first 16.
cat > "$work/job.yaml" <<EOF
input_paths: ['in/old.v', 'in/new.v']
verilog_design1_top: 'dfse'
verilog_design2_top: 'dfse'
liberty_files: [${lib_list%, }]
registers: paired
clock: ['clk', 'pclk']
constants: {scan_en: 0}
control_rule: off
max_reported_differences: 100000
budget_wall_s: 1800
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict|points that differ" run.log || true

# Exit 1 (not equivalent) is the expected answer. Equal netlists leave no
# change to make, and any other exit is no answer at all.
case $status in
    1) ;;
    0) echo "eco_compare.sh: the netlists are equal, so there is no change set"; exit 1 ;;
    *) echo "eco_compare.sh: eqcheck gave no answer (exit $status), see $work/run.log"; exit 1 ;;
esac

python3 - report.json "$points" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
comparison = report["comparison"]
diagnosis = report["diagnosis"]
if comparison["differences_truncated"] or diagnosis["undecided"]:
    sys.exit("eco_compare.sh: the list of differences is cut short or has undecided points")
names = []
for difference in comparison["differences"]:
    if difference["golden"] != difference["candidate"]:
        sys.exit(f"eco_compare.sh: {difference['golden']} is paired with {difference['candidate']}")
    names.append(difference["candidate"])
if not names or len(names) != comparison["differences_found"]:
    sys.exit("eco_compare.sh: the report lists no differences, or fewer than it found")
with open(sys.argv[2], "w") as channel:
    channel.write("\n".join(sorted(names)) + "\n")
print(f"eco_compare.sh: {len(names)} points differ")
EOF
