#!/bin/sh
# usage: run_model.sh NAME SOURCE EXPECT [CONST=VALUE | -e SED_SCRIPT]...
# EXPECT is "pass" or the text of the error that the run must report.
set -u

name=$1
source=$2
expect=$3
shift 3

build=${MODEL_BUILD:-build/model}
limit=${MODEL_LIMIT:-300}
mkdir -p "$build"
model="$build/$name.m"
cp "$source" "$model"

edit=no
for argument in "$@"; do
    if [ $edit = yes ]; then
        before=$(md5sum < "$model")
        sed -i "$argument" "$model"
        after=$(md5sum < "$model")
        [ "$before" != "$after" ] || { echo "MODEL FAIL $name: edit changed nothing: $argument"; exit 1; }
        edit=no
    elif [ "$argument" = -e ]; then
        edit=yes
    else
        key=${argument%%=*}
        value=${argument#*=}
        grep -q "^  $key: " "$model" || { echo "MODEL FAIL $name: no constant $key"; exit 1; }
        sed -i "s/^  $key: [^;]*;/  $key: $value;/" "$model"
    fi
done

# rumur reports a waiting header as stuttering, so the pipeline model runs without
deadlock=${MODEL_DEADLOCK:-off}
case $(basename "$source") in
message.m | handshake.m) deadlock=${MODEL_DEADLOCK:-stuttering} ;;
esac

rumur --threads 4 --deadlock-detection "$deadlock" --output "$build/$name.c" "$model" || { echo "MODEL FAIL $name: rumur"; exit 1; }
gcc -O2 -mcx16 -std=gnu11 -o "$build/$name" "$build/$name.c" -lpthread || { echo "MODEL FAIL $name: gcc"; exit 1; }

start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)

if [ $status -eq 124 ]; then
    echo "MODEL FAIL $name: over $limit s"
    exit 1
fi

if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
        echo "MODEL PASS $name: $states states in $seconds s"
        exit 0
    fi
    reason=$(grep -m 1 -A 2 'error trace for the error' "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
    [ -n "$reason" ] || reason=$(grep -m 1 'liveness property' "$build/$name.log" | sed 's/^[[:space:]]*//')
    [ -n "$reason" ] || reason=$(grep -m 1 'not hit' "$build/$name.log" | sed 's/^[[:space:]]*//')
    [ -n "$reason" ] || reason="no result (status $status)"
    echo "MODEL FAIL $name: $reason"
    echo "  trace in $build/$name.log"
    exit 1
fi

if [ $status -ne 0 ] && grep -q "$expect" "$build/$name.log"; then
    echo "MODEL PASS $name: fails as expected ($expect) after $states states in $seconds s"
    exit 0
fi
echo "MODEL FAIL $name: expected a failure with \"$expect\""
exit 1
