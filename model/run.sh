#!/bin/sh
# ------------------------------------------------------------------------
# run.sh    Generate, compile and run the Murphi models
# ------------------------------------------------------------------------
#
# run.sh [-o DIR] [-t THREADS] [-c CPUS] [-f FAULT] MODEL.m ...
#
# Exit 0 only when every model ran to the end with no error. With -f the
# model's FAULT constant is set first, so a nonzero exit is the expected
# result and the counterexample is in DIR/NAME.log.

set -u

out=build/model
threads=4
cpus=
fault=0
limit=300

while getopts o:t:c:f: option; do
    case $option in
        o) out=$OPTARG ;;
        t) threads=$OPTARG ;;
        c) cpus=$OPTARG ;;
        f) fault=$OPTARG ;;
        *) exit 2 ;;
    esac
done
shift $((OPTIND - 1))

if [ $# -eq 0 ]; then
    echo "run.sh: no model given" >&2
    exit 2
fi
for tool in rumur gcc timeout; do
    if ! command -v $tool >/dev/null 2>&1; then
        echo "run.sh: $tool not found" >&2
        exit 2
    fi
done
mkdir -p "$out" || exit 2

pin=
if [ -n "$cpus" ]; then
    pin="taskset -c $cpus"
fi

status=0
for model in "$@"; do
    name=$(basename "$model" .m)
    if [ "$fault" != 0 ]; then
        name=$name.fault$fault
    fi
    source=$out/$name.m
    log=$out/$name.log
    if [ "$(readlink -f "$source")" = "$(readlink -f "$model")" ]; then
        echo "run.sh: the output folder holds $model itself" >&2
        exit 2
    fi

    # fault switch
    if ! grep -q '^  FAULT *: 0;' "$model"; then
        echo "run.sh: $model has no FAULT constant" >&2
        exit 2
    fi
    sed "s/^\(  FAULT *:\) 0;/\1 $fault;/" "$model" > "$source"

    # generate and compile
    if ! rumur --deadlock-detection stuck --pack-state off --threads "$threads" \
            "$source" --output "$out/$name.c" > "$out/$name.gen" 2>&1; then
        cat "$out/$name.gen" >&2
        echo "$name: FAIL (generation)"
        status=1
        continue
    fi
    if ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
            > "$out/$name.cc" 2>&1; then
        cat "$out/$name.cc" >&2
        echo "$name: FAIL (compile)"
        status=1
        continue
    fi

    # run, at most five minutes
    start=$(date +%s)
    $pin timeout $limit "$out/$name" > "$log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -1)

    # Only a finished run that printed its own verdict passes.
    if [ $code -eq 124 ]; then
        echo "$name: FAIL (not finished in $limit s)"
        status=1
    elif [ $code -eq 0 ] && grep -q 'No error found' "$log" && [ "${states:-0}" -gt 0 ]; then
        echo "$name: PASS ($states states, $seconds s)"
    else
        reason=$(grep -m1 -A2 'error trace for the error' "$log" | sed -n '3s/^[[:space:]]*//p')
        echo "$name: FAIL (${reason:-exit $code}; $states states, $seconds s; trace in $log)"
        status=1
    fi
done
exit $status
