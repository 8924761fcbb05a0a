#!/usr/bin/env bash
# =============================================================================
# check_release.sh
# Withdrawn SRAM shape must stop synthesis and layout
# =============================================================================

set -uo pipefail

if [ $# -ne 2 ]; then
    echo "check-release: FAIL usage check_release.sh RELEASE_DIR WORK_DIR"
    exit 1
fi
release_dir=$1
work=$2
withdrawn=fakeram_256x128
platform=$FLOW_HOME/platforms/asap7

fail() {
    echo "check-release: FAIL $*"
    exit 1
}

[ -f "$release_dir/macros.mk" ] || fail "$release_dir/macros.mk is missing"

release_list() {
    sed -n "s/^$1 *:= *//p" "$release_dir/macros.mk"
}

release_libs=$(release_list RELEASE_LIBS_SS)
release_lefs=$(release_list RELEASE_LEFS)
[ -n "$release_libs" ] || fail "the release lists no Liberty view"
[ -n "$release_lefs" ] || fail "the release lists no LEF view"

rm -rf "$work"
mkdir -p "$work"

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

lib_args=(--lib "$platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"
          --lib "$platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz")
for lib in $release_libs; do
    lib_args+=(--lib "$lib")
done

synthesize() {
    gatesyn --top "release_$1" "${lib_args[@]}" -o "$work/$1.v" "tests/cases/release_$1.sv" > "$work/synth_$1.log" 2>&1
}

# The released shape passes, so a failure on the withdrawn one has no other
# cause than the missing macro.
synthesize current || fail "synthesis on fakeram_256x64 failed (see $work/synth_current.log)"

if synthesize withdrawn; then
    fail "synthesis accepted $withdrawn"
fi
grep -q "SV-001.*'$withdrawn'" "$work/synth_withdrawn.log" \
    || fail "synthesis failed without naming $withdrawn as missing (see $work/synth_withdrawn.log)"

# -----------------------------------------------------------------------------
# Layout link
# -----------------------------------------------------------------------------

link() {
    {
        echo "read_lef $platform/lef/asap7_tech_1x_201209.lef"
        echo "read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"
        for lef in $release_lefs; do
            echo "read_lef $lef"
        done
        echo "read_verilog tests/cases/release_$1.v"
        echo "link_design release_$1"
    } > "$work/link_$1.tcl"
    /usr/local/bin/laypnr -exit "$work/link_$1.tcl" > "$work/link_$1.log" 2>&1
}

link current || fail "the layout link on fakeram_256x64 failed (see $work/link_current.log)"

if link withdrawn; then
    fail "the layout link accepted $withdrawn"
fi
grep -q "ORD-2013.*master $withdrawn not found" "$work/link_withdrawn.log" \
    || fail "the layout link failed without naming $withdrawn as missing (see $work/link_withdrawn.log)"

echo "check-release: PASS, $withdrawn is refused by synthesis and by the layout link"
