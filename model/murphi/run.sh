#!/usr/bin/env bash
# Check the rwc protocol models with rumur at each of their sizes
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/model}
limit=300
threads=2
mkdir -p "$build"

if ! command -v rumur > /dev/null; then
    apt-get update && apt-get install -y rumur
fi
if ! command -v rumur > /dev/null; then
    echo "rumur is not installed"
    exit 1
fi

# name, model, then constant=value pairs that set its size
runs=(
    "messages_two_lines   rwc_messages    LINES=2 HOST_REQUESTS=2 LINE_REQUESTS=1 WRITER_SNOOPED=0 RESETS=0 CONFIGS=0"
    "messages_own_line    rwc_messages    LINES=1 HOST_REQUESTS=2 LINE_REQUESTS=2 WRITER_SNOOPED=1 RESETS=1 CONFIGS=1"
    "messages_link_reset  rwc_messages    LINES=2 HOST_REQUESTS=1 LINE_REQUESTS=1 WRITER_SNOOPED=0 RESETS=1 CONFIGS=0"
    "messages_remap       rwc_messages    LINES=1 HOST_REQUESTS=1 RESETS=1 CONFIGS=1"
    "sf_single_upset      rwc_sf_pipeline HOSTS=2 SETS=2 CORRECTABLE_UPSETS=1 UNCORRECTABLE_UPSETS=0"
    "sf_double_upset      rwc_sf_pipeline HOSTS=2 SETS=2 CORRECTABLE_UPSETS=0 UNCORRECTABLE_UPSETS=1"
    "sf_three_sets        rwc_sf_pipeline HOSTS=1 SETS=3 CORRECTABLE_UPSETS=1 UNCORRECTABLE_UPSETS=1"
)

status=0
for run in "${runs[@]}"; do
    read -r name model sizes <<< "$run"
    source=$build/$name.m

    # set the size constants
    cp "$here/$model.m" "$source"
    for pair in $sizes; do
        sed -i "s/^  ${pair%%=*}: [0-9]*;/  ${pair%%=*}: ${pair#*=};/" "$source"
        if ! grep -q "^  ${pair%%=*}: ${pair#*=};" "$source"; then
            echo "$name: no constant ${pair%%=*} in $model.m"
            status=1
            continue 2
        fi
    done

    if ! rumur --threads "$threads" --deadlock-detection stuck --colour off \
            --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
        echo "$name: FAIL (rumur could not generate the verifier, see $build/$name.rumur.log)"
        status=1
        continue
    fi
    if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
            > "$build/$name.cc.log" 2>&1; then
        echo "$name: FAIL (verifier does not compile, see $build/$name.cc.log)"
        status=1
        continue
    fi

    start=$(date +%s)
    timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -n 1 | cut -d' ' -f1)

    if [ "$code" -eq 124 ]; then
        verdict="FAIL (over ${limit} s)"
    elif [ "$code" -ne 0 ]; then
        reason=$(grep -A 2 'error trace for the error' "$build/$name.log" | grep -v '^\s*$' | sed -n 2p | sed 's/^\s*//')
        verdict="FAIL (${reason:-exit $code})"
    elif grep -q 'No error found' "$build/$name.log"; then
        verdict="PASS"
    else
        verdict="FAIL (no verdict in the log)"
    fi
    if [ "$verdict" != "PASS" ]; then
        status=1
    fi
    printf '%-22s states %10s  %4d s  %s\n' "$name" "${states:-?}" "$seconds" "$verdict"
done

exit $status
