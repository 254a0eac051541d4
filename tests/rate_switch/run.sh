#!/usr/bin/env bash
# Rate switches of rwc_channel under traffic in Icarus, on a netlist (default) or the RTL
set -euo pipefail

usage() {
    cat <<'EOF'
usage: tests/rate_switch/run.sh --netlist FILE | --rtl [options]
  --netlist FILE       simulate this rwc_channel netlist (synthesized or final)
  --rtl                simulate the RTL instead
  --seed N             traffic seed (default 1)
  --plusarg ARG        extra plusarg for the testbench, e.g. half_half_period_ns=0.2
  --define NAME        testbench define (RATE_SWITCH_NO_PAUSE holds the pause off)
  --expect-fail TEXT   pass only if the run ends in failure with TEXT in its report
  --out DIR            work folder (default build/rate_switch)
  --timeout SECONDS    limit for each tool (default 1800)
  --no-late-outputs    netlist on the kit's flop models as they are, whose outputs
                       race the clock tree (shows that the guard matters)
EOF
}

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/rate_switch
netlist=""
kind=""
seed=1
plusargs=()
defines=()
expect_fail=""
out=$root/build/rate_switch
limit=1800
late_outputs=1

while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2; kind=netlist; shift 2 ;;
        --rtl) kind=rtl; shift ;;
        --seed) seed=$2; shift 2 ;;
        --plusarg) plusargs+=("+$2"); shift 2 ;;
        --define) defines+=("-D$2"); shift 2 ;;
        --expect-fail) expect_fail=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --timeout) limit=$2; shift 2 ;;
        --no-late-outputs) late_outputs=0; shift ;;
        -h|--help) usage; exit 0 ;;
        *) usage; echo "rate_switch: unknown argument $1" >&2; exit 2 ;;
    esac
done

fail() {
    echo "RATE_SWITCH FAIL: $*" >&2
    exit 1
}

[ -n "$kind" ] || { usage; fail "give --netlist FILE or --rtl"; }
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# Kit cell models, read in place. dff.v duplicates three SEQ flops.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit=()
for file in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
    [ -f "$file" ] || fail "missing kit model $file"
    kit+=("$file")
done

tag=$kind-seed$seed${expect_fail:+-negative}
[ $kind = netlist ] && [ $late_outputs = 0 ] && tag=$tag-no-late-outputs
for define in "${defines[@]}"; do
    tag=$tag-${define#-D}
done
work=$out/$tag
rm -rf "$work"
mkdir -p "$work"

# design sources
sources=()
if [ $kind = rtl ]; then
    for folder in rtl/common rtl/channel; do
        for file in "$root/$folder"/*.sv; do
            [ -f "$file" ] || fail "no RTL in $folder"
            sources+=("$file")
        done
    done
else
    # LVT and SLVT cells share the RVT cells' function, and the kit models
    # only RVT, so a work copy of the netlist uses RVT names.
    [ -f "$netlist" ] || fail "missing netlist $netlist"
    sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$netlist" > "$work/netlist.v"
    sources+=("$work/netlist.v")
fi

# Flop outputs late in the time step
# With zero delay a flop near the clock pins (the rate mux's own) changes its
# output before a flop deep in the routed clock tree has seen the same edge,
# so a work copy of the kit's sequential models moves every flop output by a
# nonblocking assignment, after the edge has reached every flop. A delay in
# time cannot be used: the models' 1ns/10ps timescale allows 10 ps at least,
# and the testbench needs rate_now and the port outputs to move at the mux
# output edge itself. Clock gates keep zero delay, because their output is a
# clock.
if [ $kind = netlist ] && [ $late_outputs = 1 ]; then
    sequential=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
    [ -f "$sequential" ] || fail "missing kit model $sequential"
    awk '/^module (DFF|SDF)/ { flop = 1 }
         /^module (DHL|DLL|ICG)/ { flop = 0 }
         flop && /^\tbuf \(Q/ {
             split($0, parts, /[(,) ]+/)
             print "\treg late;"
             print "\talways @(" parts[3] ") late <= " parts[3] ";"
             print "\tbuf (" parts[2] ", late);"
             delayed++
             next
         }
         { print }
         END { print "// flop outputs moved late: " delayed + 0 }' \
        "$sequential" > "$work/sequential_cells.v"
    flops=$(grep -c '^module \(DFF\|SDF\)' "$sequential")
    grep -q "^// flop outputs moved late: $flops\$" "$work/sequential_cells.v" \
        || fail "the late output did not reach all $flops flop models"
    for index in "${!kit[@]}"; do
        [ "${kit[$index]}" = "$sequential" ] && kit[$index]=$work/sequential_cells.v
    done
    echo "rate_switch: every flop output moves after the clock tree ($flops flop models)"
fi

echo "rate_switch: $kind${netlist:+ $netlist}"
python3 "$here/find_mux.py" "$work/rate_mux_paths.svh" "${sources[@]}" \
    || fail "rate mux cells not found"

# compile
compile=(iverilog -g2012 -o "$work/sim.vvp" -s rate_switch_tb -I "$work" -I "$here"
         "${defines[@]}" "$here/rate_switch_tb.sv" "${sources[@]}" "${kit[@]}")
echo "rate_switch: ${compile[*]}" | sed "s|$root/||g; s|$cells/[^ ]*||g; s|  *| |g"
echo "rate_switch: with the kit cell models ${#kit[@]} files in $cells"
status=0
timeout "$limit" "${compile[@]}" > "$work/compile.log" 2>&1 || status=$?
grep -v -e 'ifnone with an edge-sensitive path' -e 'constant selects in always_' \
    "$work/compile.log" | head -40 || true
[ $status -eq 124 ] && fail "iverilog timed out after $limit s"
[ $status -eq 0 ] || fail "iverilog could not compile the $kind (log $work/compile.log)"

# simulate
run=(vvp -n "$work/sim.vvp" "+seed=$seed" "${plusargs[@]}")
echo "rate_switch: ${run[*]}"
status=0
start=$(date +%s)
timeout "$limit" "${run[@]}" > "$work/sim.log" 2>&1 || status=$?
grep -v '^VCD' "$work/sim.log" || true
echo "rate_switch: simulation took $(( $(date +%s) - start )) s"
[ $status -eq 124 ] && fail "vvp timed out after $limit s"

if [ -n "$expect_fail" ]; then
    grep -q "^RATE_SWITCH switches:" "$work/sim.log" || fail "the failing case did not run to its report"
    grep -q -- "$expect_fail" "$work/sim.log" || fail "the failing case did not report: $expect_fail"
    [ $status -ne 0 ] || fail "the failing case exited 0"
    echo "RATE_SWITCH EXPECTED FAIL: reported '$expect_fail', as intended"
    exit 0
fi

[ $status -eq 0 ] || fail "$kind (vvp exit $status)"
grep -q "^RATE_SWITCH PASS" "$work/sim.log" || fail "no verdict from the testbench"
