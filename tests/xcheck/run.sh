#!/usr/bin/env bash
# Four-state reset check of rwc_channel or rwc_top in Icarus, on the RTL or on a netlist
set -euo pipefail

usage() {
    cat <<'EOF'
usage: tests/xcheck/run.sh [options] channel|top
  --netlist FILE          simulate this netlist of the level instead of the RTL
  --channel-netlist FILE  rwc_channel netlist for a top netlist that keeps it as a black box
  --define NAME           testbench define (XCHECK_UNDRIVEN leaves ch0_tx_vc / tx_vc open)
  --expect-fail OUTPUT    pass only if the check runs and reports OUTPUT as unknown
  --out DIR               work folder (default build/xcheck)
  --timeout SECONDS       limit for each tool (default 900)
EOF
}

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/xcheck
netlists=()
defines=()
expect_fail=""
out=$root/build/xcheck
limit=900
level=""

while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlists=("$2" "${netlists[@]}"); shift 2 ;;
        --channel-netlist) netlists+=("$2"); shift 2 ;;
        --define) defines+=("-D$2"); shift 2 ;;
        --expect-fail) expect_fail=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --timeout) limit=$2; shift 2 ;;
        channel|top) level=$1; shift ;;
        -h|--help) usage; exit 0 ;;
        *) usage; echo "xcheck: unknown argument $1" >&2; exit 2 ;;
    esac
done

fail() {
    echo "XCHECK FAIL: $*" >&2
    exit 1
}

[ -n "$level" ] || { usage; fail "no level given"; }
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# Kit cell models are read in place. dff.v redefines three flops of the SEQ
# file for Verilator, so it is left out.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit=()
for file in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
    [ -f "$file" ] || fail "missing kit model $file"
    kit+=("$file")
done

kind=rtl
[ ${#netlists[@]} -gt 0 ] && kind=netlist
tag=$level-$kind${expect_fail:+-negative}
for define in "${defines[@]}"; do
    tag=$tag-${define#-D}
done
work=$out/$tag
rm -rf "$work"
mkdir -p "$work"

# design sources
sources=()
if [ $kind = rtl ]; then
    folders=(rtl/common rtl/mem rtl/channel)
    [ $level = top ] && folders+=(rtl/top)
    for folder in "${folders[@]}"; do
        for file in "$root/$folder"/*.sv; do
            [ -f "$file" ] || fail "no RTL in $folder"
            sources+=("$file")
        done
    done
else
    # The kit has behavioural models of the RVT cells only, and the LVT and
    # SLVT cells have the same function, so their names are mapped to RVT in a
    # work copy of each netlist. The top's synthesis keeps parameter values on
    # the rwc_channel black box, which the channel netlist no longer has.
    index=0
    for netlist in "${netlists[@]}"; do
        [ -f "$netlist" ] || fail "missing netlist $netlist"
        copy=$work/netlist$index.v
        sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$netlist" \
            | perl -0pe 's/\brwc_channel\s*#\s*\((?:[^()]|\([^()]*\))*\)/rwc_channel/g' > "$copy"
        sources+=("$copy")
        index=$((index + 1))
    done
fi
for file in "$root"/tb/models/*.sv; do
    [ -f "$file" ] || fail "missing SRAM models in tb/models"
    sources+=("$file")
done

bench=$here/xcheck_$level.sv
[ -f "$bench" ] || fail "missing $bench"

# compile
compile=(iverilog -g2012 -o "$work/sim.vvp" -s "xcheck_$level" -I "$here"
         "${defines[@]}" "$bench" "${sources[@]}" "${kit[@]}")
echo "xcheck: $level $kind${netlists[*]:+ (${netlists[*]})}"
echo "xcheck: ${compile[*]}" | sed "s|$root/||g; s|$cells/[^ ]*||g; s|  *| |g"
echo "xcheck: with the kit cell models ${#kit[@]} files in $cells"
status=0
timeout "$limit" "${compile[@]}" > "$work/compile.log" 2>&1 || status=$?

# The kit's specify blocks and wide always_comb sensitivities draw "sorry"
# notes. Neither changes zero-delay behaviour, so only the rest is shown.
grep -v -e 'ifnone with an edge-sensitive path' -e 'constant selects in always_' \
    "$work/compile.log" | head -40 || true
[ $status -eq 124 ] && fail "iverilog timed out after $limit s"
[ $status -eq 0 ] || fail "iverilog could not compile the $level $kind (log $work/compile.log)"

# simulate
echo "xcheck: vvp -n $work/sim.vvp"
status=0
timeout "$limit" vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || status=$?
cat "$work/sim.log"
[ $status -eq 124 ] && fail "vvp timed out after $limit s"

if [ -n "$expect_fail" ]; then
    grep -q "^XCHECK rwc_$level: " "$work/sim.log" || fail "the failing case did not run to its report"
    grep -Eq "^XCHECK FAIL rwc_$level\.$expect_fail is X or Z" "$work/sim.log" \
        || fail "the failing case did not report $expect_fail"
    [ $status -ne 0 ] || fail "the failing case exited 0"
    echo "XCHECK EXPECTED FAIL: $expect_fail was reported unknown, as intended"
    exit 0
fi

[ $status -eq 0 ] || fail "rwc_$level $kind (vvp exit $status)"
grep -q "^XCHECK PASS rwc_$level:" "$work/sim.log" || fail "no verdict from the testbench"
