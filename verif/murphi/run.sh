#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD_DIR:-$root/build/model}
threads=${MODEL_THREADS:-2}
limit=300
mkdir -p "$out"

if ! command -v rumur >/dev/null 2>&1; then
    echo "FAIL rumur not found (Debian package rumur)"
    exit 1
fi

failed=0
for entry in tile_fill:stuttering lookup_pipe:stuck; do
    model=${entry%%:*}
    deadlock=${entry#*:}
    log=$out/$model.log
    rm -f "$out/$model" "$out/$model.c" "$log"
    if ! rumur --threads "$threads" --deadlock-detection "$deadlock" \
            --output "$out/$model.c" "$here/$model.m" > "$out/$model.rumur.log" 2>&1; then
        echo "FAIL $model: rumur could not translate the model"
        failed=1
        continue
    fi
    if ! cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread; then
        echo "FAIL $model: the verifier did not compile"
        failed=1
        continue
    fi
    start=$(date +%s)
    timeout "$limit" "$out/$model" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
    if [ "$status" -eq 124 ]; then
        echo "FAIL $model: stopped after $limit s"
        failed=1
    elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
        echo "FAIL $model: see $log"
        grep -m 5 -i "assertion failed\|invariant\|liveness\|deadlock\|undefined\|unexpected" "$log"
        failed=1
    else
        echo "PASS $model: ${states:-?} states in $seconds s"
    fi
done
exit $failed
