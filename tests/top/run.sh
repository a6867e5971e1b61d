#!/usr/bin/env bash
# =============================================================================
# run.sh
# Top-level testbench, build and run cases
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
export PYTHONPATH=$root/model

jobs=${TB_JOBS:-4}
wall_limit=${TB_WALL_LIMIT:-1800}
out=${TB_OUT:-build/tb}
case_dir=${TB_CASES:-tests/cases/top}

# -----------------------------------------------------------------------------
# Case list
# -----------------------------------------------------------------------------

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
    mapfile -t cases < <(python3 - "$case_dir" <<'EOF'
import glob, json, os, sys
names = []
for path in sorted(glob.glob(os.path.join(sys.argv[1], '*.json'))):
    case = json.load(open(path))
    if case.get('ci', case['geometry'] == 'test'):
        names.append(os.path.basename(path)[:-5])
print('\n'.join(names))
EOF
)
fi

declare -A geometry_of
variants=()
missing=0

# -----------------------------------------------------------------------------
# Known misses
# -----------------------------------------------------------------------------

# A listed case is reported as a miss only if it fails exactly the listed
# number of checks and every FAIL line carries the listed message. A listed
# case that passes or fails otherwise, or one without a case file, fails the
# run, so the list cannot outlive the fault it names or hide another.
misses_file=${TB_KNOWN_MISSES:-tests/top/known_misses.txt}
declare -A miss_reason miss_count miss_message
if [ -f "$misses_file" ]; then
    while IFS= read -r line; do
        [[ -z ${line//[[:space:]]/} || $line == \#* ]] && continue
        IFS=$'\x1f' read -r name count message reason <<< "${line// | /$'\x1f'}"
        if [[ -z $name || ! $count =~ ^[1-9][0-9]*$ || -z $message || -z $reason || $reason == *$'\x1f'* ]]; then
            echo "FAIL  entry of $misses_file is not 'case | failed checks | FAIL message | reason': $line"
            missing=$((missing + 1))
            continue
        fi
        if [ ! -f "$case_dir/$name.json" ]; then
            echo "FAIL  $name is listed in $misses_file but has no case file"
            missing=$((missing + 1))
        fi
        miss_reason[$name]=$reason
        miss_count[$name]=$count
        miss_message[$name]=$message
    done < "$misses_file"
fi
for name in "${cases[@]}"; do
    if [ ! -f "$case_dir/$name.json" ]; then
        echo "FAIL  $name (no case file)"; missing=$((missing + 1)); continue
    fi
    geometry=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['geometry'])" \
               "$case_dir/$name.json")
    geometry_of[$name]=$geometry
    [[ " ${variants[*]} " == *" $geometry "* ]] || variants+=("$geometry")
done

# -----------------------------------------------------------------------------
# Build, once per variant
# -----------------------------------------------------------------------------

mapfile -t shell_files  < <(grep -v '^\s*#' rtl/shell.f  | sed '/^\s*$/d')
mapfile -t engine_files < <(grep -v '^\s*#' rtl/engine.f | sed '/^\s*$/d')

declare -A built
for geometry in "${variants[@]}"; do
    case $geometry in
        test) variant=0 ;; forward) variant=1 ;; proximity) variant=2 ;;
        *) echo "FAIL  unknown geometry $geometry"; continue ;;
    esac
    build=$out/$geometry
    mkdir -p "$build"

    start=$(date +%s)
    if verilator --binary --timing -j "$jobs" --top-module tb_top -Mdir "$build/obj" \
        --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Werror-USERFATAL \
        +define+RDP_VARIANT=$variant ${TB_DEFINES:-} +incdir+tests/top \
        sim/ecp5/*.v "${shell_files[@]}" "${engine_files[@]}" tests/top/tb_top.sv \
        > "$build/verilator.log" 2>&1; then
        built[$geometry]=1
        echo "built $geometry in $(( $(date +%s) - start )) s"
    else
        echo "FAIL  build of the $geometry testbench, see $build/verilator.log"
        grep -E '%Error' "$build/verilator.log" | head -n 20
    fi
done

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

run_case() {
    local name=$1 geometry=$2
    local dir=$out/$geometry/cases/$name
    rm -rf "$dir"; mkdir -p "$dir"
    local start; start=$(date +%s)
    if ! python3 -m rdp_model.stimulus --geometry "$geometry" --case "$name" --cases "$case_dir" --out "$dir" \
        > "$dir/generate.log" 2>&1; then
        echo "FAIL  $name (generation, see $dir/generate.log)" > "$dir/result"
        return
    fi
    timeout "$wall_limit" "$out/$geometry/obj/Vtb_top" +case="$dir" > "$dir/sim.log" 2>&1
    local status=$?
    local seconds=$(( $(date +%s) - start ))
    local summary; summary=$(tail -n 5 "$dir/sim.log" | grep -E '^[0-9]+ passed, [0-9]+ failed$' | tail -n 1)
    if [ $status -eq 0 ] && [[ $summary =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
        printf 'pass  %-32s %5d s  %s\n' "$name" "$seconds" "$summary" > "$dir/result"
    else
        [ $status -eq 124 ] && summary="wall-clock limit of $wall_limit s"
        printf 'FAIL  %-32s %5d s  %s\n' "$name" "$seconds" "${summary:-no summary, exit $status}" \
            > "$dir/result"
        grep -m 3 ' FAIL ' "$dir/sim.log" | sed 's/^/      /' >> "$dir/result"
    fi
}

start_all=$(date +%s)
running=0
for name in "${cases[@]}"; do
    geometry=${geometry_of[$name]:-}
    [ -n "$geometry" ] || continue
    if [ -z "${built[$geometry]:-}" ]; then
        mkdir -p "$out/$geometry/cases/$name"
        echo "FAIL  $name (testbench did not build)" > "$out/$geometry/cases/$name/result"
        continue
    fi
    run_case "$name" "$geometry" &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

# How a listed case's failure differs from its entry, empty if it does not
miss_difference() {
    local name=$1 result=$2 log=$3 count message
    count=$(head -n 1 "$result" | sed -nE 's/.* [0-9]+ passed, ([0-9]+) failed$/\1/p')
    if [ -z "$count" ]; then
        echo "no count of failed checks, ${miss_count[$name]} listed"
        return
    fi
    if [ "$count" -ne "${miss_count[$name]}" ]; then
        echo "$count failed checks, ${miss_count[$name]} listed"
        return
    fi
    if ! grep -Eq '^\[[0-9]+\] FAIL ' "$log"; then
        echo "no FAIL line in $log"
        return
    fi
    while IFS= read -r message; do
        if [ "$message" != "${miss_message[$name]}" ]; then
            echo "FAIL line '$message', listed '${miss_message[$name]}'"
            return
        fi
    done < <(sed -nE 's/^\[[0-9]+\] FAIL //p' "$log")
}

passed=0
failed=$missing
known=0
for name in "${cases[@]}"; do
    geometry=${geometry_of[$name]:-}
    [ -n "$geometry" ] || continue
    result=$out/$geometry/cases/$name/result
    listed=${miss_reason[$name]+x}
    if [ ! -f "$result" ]; then
        echo "FAIL  $name (no result)"
        failed=$((failed + 1))
    elif head -n 1 "$result" | grep -q '^pass'; then
        if [ -n "$listed" ]; then
            sed '1s/^pass/FAIL/' "$result"
            echo "      passes but is listed as a known miss in $misses_file"
            failed=$((failed + 1))
        else
            cat "$result"
            passed=$((passed + 1))
        fi
    elif [ -n "$listed" ]; then
        difference=$(miss_difference "$name" "$result" "$out/$geometry/cases/$name/sim.log")
        if [ -z "$difference" ]; then
            sed '1s/^FAIL/MISS/' "$result"
            echo "      known miss: ${miss_reason[$name]}"
            known=$((known + 1))
        else
            cat "$result"
            echo "      differs from its known miss in $misses_file: $difference"
            failed=$((failed + 1))
        fi
    else
        cat "$result"
        failed=$((failed + 1))
    fi
done

echo "wall time $(( $(date +%s) - start_all )) s"
[ "$known" -eq 0 ] || echo "$known known misses ($misses_file)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
