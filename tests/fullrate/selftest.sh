#!/usr/bin/env bash
# =============================================================================
# selftest.sh
# Planted faults that the full-rate checks must catch
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."
export PYTHONPATH=$PWD/model

runs=build/fullrate/forward
out=build/fullrate/selftest

# -----------------------------------------------------------------------------
# Faults: name, forward run, file, edit (python on its lines), expected
# failing check
# -----------------------------------------------------------------------------

faults=(
  "pass_limit|fast|||pass"
  "expect_byte|fast|expect.txt|i = [n for n, l in enumerate(lines) if len(l.split()) > 1000][0]; f = lines[i].split(); f[100] = '%02x' % (int(f[100], 16) ^ 0x10); lines[i] = ' '.join(f)|bench"
  "datagram_order|fast|timing.txt|i = [n for n, l in enumerate(lines) if l.startswith('datagram ')][5]; lines[i], lines[i + 1] = lines[i + 1], lines[i]|datagrams"
  "datagram_missing|fast|timing.txt|i = [n for n, l in enumerate(lines) if l.startswith('datagram ')][-1]; del lines[i]|datagrams"
  "late_output|fast|timing.txt|i = [n for n, l in enumerate(lines) if l.startswith('datagram ') and l.split()[4] == '4094'][-1]; f = lines[i].split(); f[1] = '%.3f' % (float(f[1]) + 3.0e6); lines[i] = ' '.join(f)|output"
  "chirp_period|fast|waveform.json|lines = [l.replace('\"chirp_period_us\": 40.0', '\"chirp_period_us\": 41.0') for l in lines]|waveform"
  "clock_rate|fast|timing.txt|i = [n for n, l in enumerate(lines) if l.startswith('clock proc_clk')][0]; f = lines[i].split(); f[2] = str(int(f[2]) - 500); lines[i] = ' '.join(f)|clock"
  "clock_corner|fast|waveform.json|lines = [l.replace('\"link_ppm\": 100', '\"link_ppm\": 0') for l in lines]|clock"
  "scenario|fast|waveform.json|lines = [l.replace('\"kind\": \"link_stop\"', '\"kind\": \"corrupt\"') for l in lines]|scenario"
  "one_stop|fast|waveform.json|import json; w = json.loads('\\n'.join(lines)); w['events'] = [e for e in w['events'] if e['place'] != 'between frames']; lines = json.dumps(w).splitlines()|scenario"
  "fifo_fill|fast|timing.txt|i = [n for n, l in enumerate(lines) if l.startswith('fifo f2end')][0]; f = lines[i].split(); f[2] = '513'; lines[i] = ' '.join(f)|fifo"
  "fifo_count|fast|timing.txt|i = [n for n, l in enumerate(lines) if l.startswith('fifo f2end')][0]; f = lines[i].split(); f[4] = '1'; lines[i] = ' '.join(f)|fifo"
  "fifo_window|fast|timing.txt|i = [n for n, l in enumerate(lines) if l.startswith('fifo f3end')][0]; del lines[i]|fifo"
  "probe_depth|fast|+fifo_depth||fifo"
  "probe_overflow|fast|+fifo_overflow||fifo"
  "truncated_log|fast|timing.txt|lines = lines[:len(lines) // 2]|simulation"
  "unreadable_line|fast|timing.txt|lines.insert(3, 'mark f0c1 seven')|inputs"
  "missing_summary|fast|summary.json|lines = None|inputs"
  "uncalibrated|fast|expect.txt|lines = open(os.path.join(os.path.dirname(path), 'expect_uncalibrated.txt')).read().splitlines()|bench"
  "commit_late|fast|timing.txt|w = [n for n, l in enumerate(lines) if l.startswith('write ')]; i = [n for n in w if n > [m for m in w if lines[m].split()[3] == '0840'][0] and lines[n].split()[3] == '0804'][0]; f = lines[i].split(); f[1:3] = ['%.3f' % (float(t) + 4.0e4) for t in f[1:3]]; lines[i] = ' '.join(f)|calibration"
  "factor_word|fast|timing.txt|i = [n for n, l in enumerate(lines) if l.startswith('write ') and l.split()[3] == '0847'][-1]; f = lines[i].split(); f[4] = '40000000'; lines[i] = ' '.join(f)|calibration"
  "build_late|fast|timing.txt|i = [n for n, l in enumerate(lines) if l.startswith('build ')][0]; f = lines[i].split(); f[1:3] = ['%.3f' % (float(t) + 4.0e4) for t in f[1:3]]; lines[i] = ' '.join(f)|calibration"
  "swap_early|fast|timing.txt|i = [n for n, l in enumerate(lines) if l.startswith('table_swap ')][0]; f = lines[i].split(); f[1] = '%.3f' % (float(f[1]) - 5.0e4); lines[i] = ' '.join(f)|calibration"
  "swap_frame|fast|waveform.json|import json; w = json.loads('\\n'.join(lines)); w['frames'][1]['calibrated'] = False; lines = json.dumps(w).splitlines()|calibration"
  "unchanged_output|fast|waveform.json|import json; w = json.loads('\\n'.join(lines)); w['frames'][2]['calibration_changes'] = 0; lines = json.dumps(w).splitlines()|calibration"
  "scalar|fast|expect.txt|lines = open(os.path.join(os.path.dirname(path), 'expect_scalar.txt')).read().splitlines()|bench"
  "profile_word|fast|timing.txt|i = [n for n, l in enumerate(lines) if l.startswith('write ') and l.split()[3] == '0a05'][-1]; f = lines[i].split(); f[4] = '001fffff'; lines[i] = ' '.join(f)|profile"
  "profile_apart|fast|waveform.json|import json; w = json.loads('\\n'.join(lines)); w['frames'][4]['profiled'] = False; lines = json.dumps(w).splitlines()|profile"
  "unprofiled|fast|waveform.json|import json; w = json.loads('\\n'.join(lines)); w['frames'][2]['profile_changes'] = 0; lines = json.dumps(w).splitlines()|profile"
  "nominal_offset|nominal|waveform.json|lines = [l.replace('\"link_ppm\": 0', '\"link_ppm\": 150') for l in lines]|clocking"
  "drift_flat|drift|waveform.json|lines = [l.replace('_end\": 150', '_end\": -150') for l in lines]|clocking"
  "drift_reversed|drift|waveform.json|import json; w = json.loads('\\n'.join(lines)); c = w['clocks']; c['link_ppm'], c['link_ppm_end'] = c['link_ppm_end'], c['link_ppm']; lines = json.dumps(w).splitlines()|waveform"
  "rxc_fixed|drift|timing.txt|c = {l.split()[4]: l.split() for l in lines if l.startswith('clock eth_rxc')}; i = lines.index(' '.join(c['4'])); c['4'][2] = str(round(int(c['0'][2]) / float(c['0'][3]) * float(c['4'][3]))); lines[i] = ' '.join(c['4'])|clock"
  "detection_pass|fast|timing.txt|i = [n for n, l in enumerate(lines) if l.startswith('pass ')][-1]; f = lines[i].split(); f[2] = '%.3f' % (float(f[2]) + 2.0e4); lines[i] = ' '.join(f)|detection"
  "detection_word|fast|timing.txt|i = [n for n, l in enumerate(lines) if l.startswith('write ') and l.split()[3] == '0806'][-1]; f = lines[i].split(); f[4] = '%08x' % (int(f[4], 16) ^ 0x40); lines[i] = ' '.join(f)|detection"
  "detection_scale|fast|timing.txt|i = [n for n, l in enumerate(lines) if l.startswith('write ') and l.split()[3] == '0807'][-1]; f = lines[i].split(); f[4] = '00200010'; lines[i] = ' '.join(f)|detection"
  "undetected|fast|expect.txt|lines = open(os.path.join(os.path.dirname(path), 'expect_undetected.txt')).read().splitlines()|bench"
  "detection_frame|fast|waveform.json|import json; w = json.loads('\\n'.join(lines)); w['frames'][3]['detected'] = False; lines = json.dumps(w).splitlines()|detection"
  "detection_unchanged|fast|waveform.json|import json; w = json.loads('\\n'.join(lines)); w['frames'][4]['detection_changes'] = 0; lines = json.dumps(w).splitlines()|detection"
  "small_windows|fast|waveform.json|import json; w = json.loads('\\n'.join(lines)); w['detection']['control'] = 0x99b; lines = json.dumps(w).splitlines(); t = os.path.join(os.path.dirname(path), 'timing.txt'); s = open(t).read().splitlines(); i = [n for n, l in enumerate(s) if l.startswith('write ') and l.split()[3] == '0806'][-1]; f = s[i].split(); f[4] = '0000099b'; s[i] = ' '.join(f); open(t, 'w').write('\\n'.join(s) + '\\n')|detection"
  "profile_with_factor|proximity/fast|timing.txt|i = [n for n, l in enumerate(lines) if l.startswith('write ') and l.split()[3] == '0805'][-1]; f = lines[i].split(); f[3:5] = ['0840', '40000000']; lines.insert(i + 1, ' '.join(f))|profile"
  "profile_frame|proximity/fast|waveform.json|import json; w = json.loads('\\n'.join(lines)); w['frames'][2]['profiled'] = False; lines = json.dumps(w).splitlines()|profile"
)

caught=0
missed=0

# A run is a forward clocking, or variant/clocking for another variant
run_dir() {
    case $1 in
        */*) echo "build/fullrate/$1" ;;
        *)   echo "$runs/$1" ;;
    esac
}

run_name() {
    case $1 in
        */*) echo "${1/\//-}" ;;
        *)   echo "forward-$1" ;;
    esac
}

# Every run that faults are planted in must pass, and so must an unchanged
# copy of it, so that each failure below is the fault's own
for clocking in $(printf '%s\n' "${faults[@]}" | cut -d'|' -f2 | sort -u); do
    base=$(run_dir "$clocking")
    name=$(run_name "$clocking")
    if ! tail -n 1 "$base/check.txt" 2> /dev/null | grep -Eq "^$name: [1-9][0-9]* passed, 0 failed$"; then
        echo "a passing $name run must exist before faults are planted (make fullrate)"
        echo "0 passed, 1 failed"
        exit 1
    fi
    control=$out/control-$name
    rm -rf "$control"; mkdir -p "$control"
    cp "$base"/*.txt "$base"/*.json "$base/sim.log" "$control/"
    if ! python3 tests/fullrate/check.py "$control" > "$control/check.txt" 2>&1; then
        echo "the unchanged copy of the $name run fails, see $control/check.txt"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Faults are planted side by side, because some of them run the simulation
# again
parallel=${FULLRATE_PARALLEL:-8}

plant() {
    local name=$1 clocking=$2 file=$3 edit=$4 expected=$5
    local base dir=$out/$1
    base=$(run_dir "$clocking")
    rm -rf "$dir"; mkdir -p "$dir"
    cp "$base"/*.txt "$base"/*.json "$base/sim.log" "$dir/"
    local options=()
    [ "$name" = pass_limit ] && options=(--pass-limit-us 58)
    if [ "${file:0:1}" = + ]; then
        "$base/../obj/Vtb_fullrate" +case="$dir" +marks="$dir/marks.txt" \
            +timing="$dir/timing.txt" +mutate="${file:1}" > "$dir/sim.log" 2>&1
        printf 'exit %d\nwall_s 0\n' $? > "$dir/run.txt"
    elif [ -n "$file" ]; then
        python3 - "$dir/$file" "$edit" <<'EOF'
import os
import sys
path, edit = sys.argv[1], sys.argv[2]
lines = open(path).read().splitlines()
exec(edit)
if lines is None:
    os.remove(path)
else:
    open(path, 'w').write('\n'.join(lines) + '\n')
EOF
    fi

    # A fault in the expected bytes needs the simulation run again
    if [ "$file" = expect.txt ]; then
        "$base/../obj/Vtb_fullrate" +case="$dir" +marks="$dir/marks.txt" \
            +timing="$dir/timing.txt" > "$dir/sim.log" 2>&1
        printf 'exit %d\nwall_s 0\n' $? > "$dir/run.txt"
    fi

    python3 tests/fullrate/check.py "$dir" "${options[@]}" > "$dir/check.txt" 2>&1
    local status=$?
    local report
    report=$(grep -Em 1 "^check=$expected .*result=FAIL" "$dir/check.txt")
    if [ $status -ne 0 ] && [ -n "$report" ]; then
        printf 'caught  %-17s %s\n' "$name" "${report:0:120}" > "$dir/verdict"
    else
        printf 'MISSED  %-17s exit %d, no failing %s check\n' "$name" "$status" "$expected" > "$dir/verdict"
    fi
}

for entry in "${faults[@]}"; do
    IFS='|' read -r name clocking file edit expected <<< "$entry"
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
        wait -n
    done
    plant "$name" "$clocking" "$file" "$edit" "$expected" &
done
wait

for entry in "${faults[@]}"; do
    name=${entry%%|*}
    if grep -q '^caught ' "$out/$name/verdict" 2> /dev/null; then
        caught=$((caught + 1))
        cat "$out/$name/verdict"
    else
        missed=$((missed + 1))
        cat "$out/$name/verdict" 2> /dev/null || printf 'MISSED  %-17s no verdict\n' "$name"
    fi
done

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
