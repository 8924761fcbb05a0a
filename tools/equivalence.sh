#!/usr/bin/env bash
# =============================================================================
# equivalence.sh
# eqcheck of a layout netlist against the RTL
# =============================================================================

set -euo pipefail

# A netlist damaged on purpose passes only when eqcheck finds the difference.
# --from-reset starts both designs from the two resets, held for eight rounds
# of both clocks; without it the candidate is judged from any power-up.
must_differ=0
from_reset=0
while [ $# -gt 0 ]; do
    case "$1" in
        --must-differ) must_differ=1; shift ;;
        --from-reset)  from_reset=1; shift ;;
        --*) echo "equivalence.sh: unknown option $1" >&2; exit 2 ;;
        *) break ;;
    esac
done

if [ $# -lt 5 ]; then
    echo "equivalence.sh: usage [--must-differ] [--from-reset] WORK_DIR NETLIST STAGES_DIR RTL_LIST LIBERTY..." >&2
    exit 2
fi

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so the job runs in the real folder with its inputs in in/.
work=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
rtl_list=$(realpath "$4")
shift 4

libs=()
lib_args=()
for lib in "$@"; do
    libs+=("$(realpath "$lib")")
    lib_args+=(--lib "$(realpath "$lib")")
done

for input in "$netlist" "$rtl_list" "${libs[@]}"; do
    [ -f "$input" ] || { echo "equivalence.sh: $input is missing" >&2; exit 2; }
done
[ -d "$stages" ] || { echo "equivalence.sh: $stages is missing" >&2; exit 2; }

rm -rf "$work"
mkdir -p "$work/in"

# -----------------------------------------------------------------------------
# Reference without the scan outputs
# -----------------------------------------------------------------------------

mapfile -t sources < "$rtl_list"
gatesyn ref --top dfse "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/in/ref.found" -o "$work/in/ref.v" "${sources[@]}" \
    > "$work/ref.log" 2>&1

# -----------------------------------------------------------------------------
# Netlist copy without the scan outputs
# -----------------------------------------------------------------------------

tclsh /dev/stdin "$netlist" "$work/in/net.v" <<'EOF'
lassign $argv source target
set channel [open $source r]
set text [read $channel]
close $channel

if {![regexp -indices {module\s+dfse\s*\(([^;]*)\);} $text whole ports]} {
    error "no module dfse in $source"
}
set names {}
foreach port [split [string range $text {*}$ports] ","] {
    set port [string trim $port]
    if {$port ne "scan_out"} {
        lappend names $port
    }
}
set header "module dfse ([join $names ",\n    "]);"
set text [string replace $text {*}$whole $header]

set count [regsub {\n\s*output\s+\[8:0\]\s+scan_out\s*;} $text "\n wire \[8:0\] scan_out;" text]
if {$count != 1} {
    error "no scan_out output in $source"
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
EOF

cp -r "$stages" "$work/in/st"

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

lib_list=$(printf "'%s', " "${libs[@]}")

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'dfse'
verilog_design2_top: 'dfse'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
constants: {scan_en: 0}
control_rule: off
hints: ['in/st']
budget_wall_s: 3600
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Each reset synchronizer has four stages, so eight rounds of both clocks
# flush them with a margin; the job without reset judges what the rounds hide.
if [ $from_reset = 1 ]; then
    cat >> "$work/job.yaml" <<EOF
reset: {rst_n: 0, presetn: 0}
reset_cycles: 8
settle_on: each_clock
EOF
fi

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -20 run.log
echo "equivalence.sh: exit $status"

if [ $must_differ = 1 ]; then
    if [ $status = 1 ]; then
        echo "equivalence.sh: the damaged netlist differs, as it must"
        exit 0
    fi
    echo "equivalence.sh: the damaged netlist was not found to differ"
    exit 1
fi
exit $status
