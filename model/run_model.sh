#!/bin/sh
# Murphi model run

set -u

if [ $# -lt 4 ]; then
    echo "usage: run_model.sh NAME SOURCE pass|fail BUILD_DIR [SED_EXPRESSION ...]" >&2
    exit 2
fi
name=$1
source=$2
expect=$3
build=$4
shift 4
limit=${MODEL_TIMEOUT:-300}

mkdir -p "$build" || exit 1
model="$build/$name.m"
log="$build/$name.log"

# Apply the variant's edits and make sure each one took
cp "$source" "$model" || exit 1
for expression in "$@"; do
    before=$(cksum < "$model")
    sed -i -e "$expression" "$model" || exit 1
    if [ "$(cksum < "$model")" = "$before" ]; then
        echo "FAIL $name: edit '$expression' matched nothing in $source"
        exit 1
    fi
done

# Generate and compile the verifier
echo "model $name: generating"
rumur --deadlock-detection stuck --output "$build/$name.c" "$model" > "$log" 2>&1 || { echo "FAIL $name: rumur failed, see $log"; exit 1; }
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >> "$log" 2>&1 || { echo "FAIL $name: gcc failed, see $log"; exit 1; }

# Run it within the time limit
echo "model $name: checking, limit ${limit} s"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]*[0-9]+ states' "$log" | tail -1 | sed 's/^[[:space:]]*//')
finding=$(grep -A2 'error trace for the error' "$log" | sed -n '3s/^[[:space:]]*//p')

if [ $status -eq 124 ]; then
    echo "FAIL $name: did not finish within $limit s"
    exit 1
fi
if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
    result=pass
elif [ -n "$finding" ]; then
    result=fail
else
    echo "FAIL $name: verifier ended with status $status and no result, see $log"
    exit 1
fi

if [ "$result" = "$expect" ]; then
    echo "ok   $name: $result in $seconds s, $states ${finding:+(found: $finding)}"
    exit 0
fi
echo "FAIL $name: expected $expect, got $result in $seconds s ${finding:+(found: $finding)}, see $log"
exit 1
