#!/bin/sh
# Build and run the Murphi models, or their broken variants
# usage: run_model.sh BUILD_DIR THREADS CFLAGS check|variants...
set -eu

build=$1
threads=$2
cflags=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)
failed=0

command -v rumur >/dev/null || { echo "rumur not found" >&2; exit 1; }
command -v cc >/dev/null || { echo "cc not found" >&2; exit 1; }
mkdir -p "$build"

# Run one model with VARIANT (and CONFIG, if given) set and expect pass or
# fail. A result other than the one expected is reported and the runs go on,
# so that every line is seen, and the script fails at the end.
run() {
    model=$1
    variant=$2
    expect=$3
    config=${4:-}
    name=${model}_v${variant}
    if [ -n "$config" ]; then
        name=${model}_c${config}_v${variant}
    fi

    sed -e "s/^  VARIANT: 0;/  VARIANT: ${variant};/" \
        -e "s/^  CONFIG: 0;/  CONFIG: ${config:-0};/" "$here/$model.m" > "$build/$name.m"
    grep -q "^  VARIANT: ${variant};" "$build/$name.m" || { echo "$name: VARIANT not set" >&2; exit 1; }
    if [ -n "$config" ]; then
        grep -q "^  CONFIG: ${config};" "$build/$name.m" || { echo "$name: CONFIG not set" >&2; exit 1; }
    fi
    rumur --threads "$threads" --output "$build/$name.c" "$build/$name.m"
    cc $cflags -o "$build/$name" "$build/$name.c" -lpthread

    start=$(date +%s)
    status=0
    "$build/$name" > "$build/$name.log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)

    if [ "$expect" = pass ]; then
        if [ $status -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
            error=$(grep -A 2 'error trace for' "$build/$name.log" | sed -n '3s/^[[:space:]]*//p' \
                | sed 's/^Assertion failed: [^ ]* //')
            echo "FAIL $name (error found, $states, ${seconds} s: $error), see $build/$name.log"
            failed=1
            return
        fi
        echo "ok   $name (pass, $states, ${seconds} s)"
    else
        if [ $status -eq 0 ] || ! grep -q 'error trace for' "$build/$name.log"; then
            echo "FAIL $name (broken variant passed, $states, ${seconds} s), see $build/$name.log"
            failed=1
            return
        fi
        error=$(grep -A 2 'error trace for' "$build/$name.log" | sed -n '3s/^[[:space:]]*//p' \
            | sed 's/^Assertion failed: [^ ]* //')
        echo "ok   $name (fail, $states, ${seconds} s: $error)"
    fi
}

for mode in "$@"; do
    case $mode in
        check)
            run credit_link 0 pass
            for config in 0 1 2 3 4 5 6; do
                run alloc_pipeline 0 pass $config
            done
            ;;
        variants)
            run credit_link 1 fail
            run credit_link 2 fail
            run credit_link 3 fail
            for variant in 1 2 3 4; do
                run alloc_pipeline $variant fail 0
            done
            for variant in 5 6 7 8 9 10; do
                run alloc_pipeline $variant fail 1
            done
            run alloc_pipeline 11 fail 4
            run alloc_pipeline 11 fail 5
            run alloc_pipeline 13 fail 4
            run alloc_pipeline 14 fail 2
            run alloc_pipeline 14 fail 6
            ;;
        *)
            echo "unknown mode $mode" >&2
            exit 1
            ;;
    esac
done

exit $failed
