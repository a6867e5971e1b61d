#!/usr/bin/env bash
# =============================================================================
# selftest.sh
# Planted faults that every testbench check must catch
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/tb/selftest
bases=(good_frames crc_error arp_during_output eth_tx_reset_output reset_access numbering_restart_zero
       mdio_host_read_write mdio_poll_command profile_near_far detect_doppler detect_reset_proc)

# Clean runs of the base cases, which also build the test variant
bash tests/top/run.sh "${bases[@]}" > "$out.log" 2>&1
if ! grep -q "^${#bases[@]} passed, 0 failed$" "$out.log"; then
    cat "$out.log"
    echo "the base cases must pass before faults are planted"
    echo "0 passed, 1 failed"
    exit 1
fi
sim=build/tb/test/obj/Vtb_top

# -----------------------------------------------------------------------------
# Faults: name, base case, edit (python on the file named in it), pattern
# -----------------------------------------------------------------------------

faults=(
  "expect_byte|good_frames|expect.txt|lines[0] = flip(lines[0], 52)|differs from expected 0"
  "expect_missing|good_frames|expect.txt|del lines[3]|extra transmit frame|differs from expected"
  "expect_extra|good_frames|expect.txt|lines.insert(-1, lines[-2])|never sent"
  "expect_order|good_frames|expect.txt|lines[1], lines[2] = lines[2], lines[1]|missing expected|differs from expected"
  "pass_limit|good_frames|case.txt|lines = [l.replace('pass_limit_ns 80000', 'pass_limit_ns 1000') for l in lines]|took .* limit"
  "pass_cycles|good_frames|case.txt|lines = [l.replace('proc_period_ps 8888.889', 'proc_period_ps 4000') for l in lines]|does not agree"
  "register_value|good_frames|host.txt|lines = [l.replace('spi_read 0102 00000003', 'spi_read 0102 00000004') for l in lines]|read 0x0102: data"
  "status_value|good_frames|host.txt|lines = [l.replace('spi_write 0801 00004e20 a0', 'spi_write 0801 00004e20 a1') for l in lines]|write 0x0801 = 0x00004e20: status"
  "timeout|good_frames|case.txt|lines = [l.replace('timeout_ns 600000', 'timeout_ns 60000') for l in lines]|time-out"
  "link_data|good_frames|link.txt|i = [n for n, l in enumerate(lines) if l.startswith('W ')][200]; lines[i] = lines[i][:-1] + ('0' if lines[i][-1] != '0' else '1')|differs from expected|missing expected"
  "host_end|good_frames|host.txt|del lines[-1]|host.txt ends without"
  "poll|good_frames|host.txt|lines.insert(3, 'poll 0000 12345678 ffffffff 3')|never succeeded"
  "require_before|good_frames|host.txt|lines.insert(-1, 'require_before 10')|host step late"
  "unexpected_pass|good_frames|frames.txt|lines[1] = lines[1][:-1] + '0'|without a frame expected to pass"
  "missing_pass|crc_error|frames.txt|lines[1] = lines[1][:-1] + '1'|expected to pass"
  "arp_deadline|arp_during_output|expect.txt|i = [n for n, l in enumerate(lines) if l.startswith('A ')][0]; f = lines[i].split(' '); f[2] = '10'; lines[i] = ' '.join(f)|us after its request"
  "arp_missing|arp_during_output|host.txt|lines = [l for l in lines if not l.startswith('rx ')]|never sent: expected .*ARP reply"
  "cut_frame|eth_tx_reset_output|expect.txt|i = [n for n, l in enumerate(lines) if l.startswith('T ')][0]; lines[i] = 'D' + lines[i][1:]|differs from expected|has .* bytes"
  "sweep_order|reset_access|host.txt|i = [n for n, l in enumerate(lines) if l.startswith('sweep_check 1 ')][0]; lines[i] = 'sweep_check 1 11 60'|sweep 1:"
  "sweep_data|reset_access|host.txt|i = [n for n, l in enumerate(lines) if l.startswith('finish_read_at 2 400')][0]; lines[i] = lines[i].replace(' 00000000 ffffffff', ' 00000001 ffffffff')|from the release of domain 2: status"
  "race_effect|reset_access|host.txt|i = [n for n, l in enumerate(lines) if l.startswith('race_effect')][-1]; f = lines[i].split(' '); f[3] = 'deadbeef'; lines[i] = ' '.join(f)|after a successful write"
  "pin_level|good_frames|host.txt|lines = [l.replace('pin irq_n 0', 'pin irq_n 1') for l in lines]|pin irq_n is 0"
  "mutate_tx_reset|good_frames|+tx_reset||active in the idle window"
  "mutate_ifg|good_frames|+ifg||follows only"
  "restart_count|numbering_restart_zero|host.txt|lines = [l.replace('spi_read 010b 00000001', 'spi_read 010b 00000002') for l in lines]|read 0x010b: data"
  "restart_status|numbering_restart_zero|expect.txt|del lines[5]|extra transmit frame|differs from expected"
  "mutate_miso_driven|good_frames|+miso_driven||spi_miso is 0 in the ctrl reset while spi_cs_n has been high"
  "mutate_miso_float|good_frames|+miso_float||spi_miso is z while spi_cs_n has been low"
  "mutate_reset_write|reset_access|+reset_write||cube write enable 0xff in proc reset cycle 2"
  "mutate_fcs|good_frames|+tx_byte||has a bad FCS"
  "mutate_tx_er|good_frames|+tx_er||TX_ER signalled"
  "mutate_release_gap|good_frames|+release_gap||eth_tx cycles after a reset"
  "mutate_geometry|good_frames|+geometry||out of reset with geometry"
  "mutate_buffer_write|good_frames|+buffer_write||writes the output buffers"
  "mutate_mdc_short|mdio_host_read_write|+mdc_short||MDC high for"
  "mutate_mdio_setup|mdio_host_read_write|+mdio_setup||MDIO changed .* before MDC rose"
  "mutate_mdio_drive_read|mdio_host_read_write|+mdio_drive_read||station drives MDIO in bit 47"
  "mutate_phy_reset_short|mdio_host_read_write|+phy_reset_short||eth_rst_n low for 1\\.[0-9]+ us"
  "phy_register|mdio_host_read_write|host.txt|lines = [l.replace('phy_expect 16 a5c3', 'phy_expect 16 a5c2') for l in lines]|PHY register 16 is 0xa5c3"
  "command_wait|mdio_poll_command|host.txt|i = [n for n, l in enumerate(lines) if l.startswith('mdio_wait 1 1 2 ')][0]; f = lines[i].split(' '); f[5] = '20000'; lines[i] = ' '.join(f)|command waited .* expected"
  "profile_ignored|profile_near_far|expect.txt|lines = expectation_without('profile_near_far', path, 'profile')|differs from expected"
  "detection_ignored|detect_doppler|expect.txt|lines = expectation_without('detect_doppler', path, 'detection')|differs from expected"
  "write_lag|detect_reset_proc|host.txt|lines = [l.replace('write_lag_check 16', 'write_lag_check 10') for l in lines]|earliest in proc cycle .* limit 10"
)

caught=0
missed=0
for entry in "${faults[@]}"; do
    IFS='|' read -r name base file edit pattern extra <<< "$entry"
    [ -n "${extra:-}" ] && pattern="$pattern|$extra"
    dir=$out/$name
    rm -rf "$dir"; mkdir -p "$dir"
    cp build/tb/test/cases/$base/*.txt "$dir/"
    plusargs=()
    if [[ $file == +* ]]; then
        plusargs=(+mutate="${file#+}")
    else
        python3 - "$dir/$file" "$edit" <<'EOF'
import sys
path, edit = sys.argv[1], sys.argv[2]
lines = open(path).read().splitlines()

def flip(line, index):
    fields = line.split(' ')
    fields[4 + index] = '%02x' % (int(fields[4 + index], 16) ^ 0x01)
    return ' '.join(fields)

# Expected frames of a case with a setting taken out of every frame and of
# the configuration, as if the engine ignored it
def expectation_without(name, path, setting):
    import os
    sys.path.insert(0, 'model')
    from rdp_model import stimulus
    case = stimulus.load_case(name)
    for frame in case['frames'] + [case.get('settings', {})]:
        frame.pop(setting, None)
    folder = os.path.join(os.path.dirname(path), 'without')
    stimulus.generate(case, stimulus.geometry.get(case['geometry']), folder)
    return open(os.path.join(folder, 'expect.txt')).read().splitlines()

exec(edit)
open(path, 'w').write('\n'.join(lines) + '\n')
EOF
    fi
    timeout 600 "$sim" +case="$dir" "${plusargs[@]}" > "$dir/sim.log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -Eq "FAIL .*($pattern)" "$dir/sim.log"; then
        caught=$((caught + 1))
        printf 'caught  %-18s %s\n' "$name" "$(grep -Em 1 "FAIL .*($pattern)" "$dir/sim.log" | cut -c1-110)"
    else
        missed=$((missed + 1))
        printf 'MISSED  %-18s exit %d, no failure matching "%s"\n' "$name" "$status" "$pattern"
    fi
done

# -----------------------------------------------------------------------------
# Faults planted in a copy of the shell RTL: name, base case, file, pattern.
# Every FAIL line of the case must match the pattern, so the check named by
# it catches the fault alone.
# -----------------------------------------------------------------------------

# window_read_twice: the proc endpoint repeats each engine window read
# strobe in the next cycle
plant() {
    case $1 in
        window_read_twice)
            sed -i -e 's/^\( *\)logic        reg_error_q;$/&\n\1logic        read_again;/' \
                   -e "s/^\( *\)reg_read        <= 1'b0;$/&\n\1read_again      <= 1'b0;/" \
                   -e 's/^\( *\)reg_read  <= \(access && access_addr\[10\] && !access_write\);$/\1reg_read  <= \2 || read_again;\n\1read_again <= \2;/' \
                   "$2"
            [ "$(grep -c read_again "$2")" -eq 4 ] ;;
        *) false ;;
    esac
}

rtl_faults=(
  "window_read_twice|good_frames|rtl/shell/ctrl/rdp_reg_endpoint.sv|engine window read strobe 1 proc cycle after a read strobe"
)

for entry in "${rtl_faults[@]}"; do
    IFS='|' read -r name base file pattern <<< "$entry"
    copy=$out/$name
    rm -rf "$copy"; mkdir -p "$copy/tests/cases"
    cp -r rtl sim model "$copy/"
    cp -r tests/top "$copy/tests/"
    cp -r tests/cases/top "$copy/tests/cases/"
    if ! plant "$name" "$copy/$file"; then
        missed=$((missed + 1))
        printf 'MISSED  %-18s the fault could not be planted in %s\n' "$name" "$file"
        continue
    fi
    bash "$copy/tests/top/run.sh" "$base" > "$copy/run.log" 2>&1
    status=$?
    log=$copy/build/tb/test/cases/$base/sim.log
    others=$(grep -E '^\[[0-9]+\] FAIL ' "$log" 2>/dev/null | grep -vE "FAIL .*($pattern)" | head -n 1)
    if [ $status -ne 0 ] && grep -Eq "FAIL .*($pattern)" "$log" && [ -z "$others" ]; then
        caught=$((caught + 1))
        printf 'caught  %-18s %s\n' "$name" "$(grep -Em 1 "FAIL .*($pattern)" "$log" | cut -c1-110)"
    else
        missed=$((missed + 1))
        printf 'MISSED  %-18s exit %d, no failure matching "%s"%s\n' "$name" "$status" "$pattern" \
            "${others:+, or another failure: $others}"
    fi
done

# -----------------------------------------------------------------------------
# Known-miss list: a listed case that passes, a name without a case file and a
# listed case that fails otherwise than listed must each fail the run
# -----------------------------------------------------------------------------

# The listed case is good_frames with one read expected wrong, so it fails
# one check whether or not the project lists a known miss
cases=$out/cases
rm -rf "$cases"; mkdir -p "$cases"
cp tests/cases/top/good_frames.json "$cases/"
python3 - "$cases/planted_miss.json" <<'EOF'
import json, sys
case = json.load(open('tests/cases/top/good_frames.json'))
case['host'] = [step[:2] + [step[2] + 1] if step[:2] == ['read', 'FRAMES_SENT'] else step for step in case['host']]
json.dump(case, open(sys.argv[1], 'w'), indent=2)
EOF
: > "$out/no_misses.txt"
TB_CASES=$cases TB_KNOWN_MISSES=$out/no_misses.txt bash tests/top/run.sh planted_miss > "$out/planted_miss.log" 2>&1
miss_case=planted_miss
miss_count=1
miss_message=$(sed -nE 's/^\[[0-9]+\] FAIL //p' build/tb/test/cases/planted_miss/sim.log)
if ! grep -q '^FAIL  planted_miss .* 1 failed$' "$out/planted_miss.log" || [ -z "$miss_message" ]; then
    cat "$out/planted_miss.log"
    echo "the planted case must fail exactly one check"
    miss_case=""
fi

plants=(
  "passes|good_frames|good_frames | 1 | planted | planted entry|passes but is listed as a known miss"
  "no_case|good_frames|no_such_case | 1 | planted | planted entry|is listed in .* but has no case file"
  "message|$miss_case|$miss_case | $miss_count | $miss_message, planted | planted entry|differs from its known miss in .*: FAIL line"
  "count|$miss_case|$miss_case | $((miss_count + 1)) | $miss_message | planted entry|differs from its known miss in .*: $miss_count failed checks"
)

for entry in "${plants[@]}"; do
    name=${entry%%|*}; entry=${entry#*|}
    case_name=${entry%%|*}; entry=${entry#*|}
    pattern=${entry##*|}; line=${entry%|*}
    dir=$out/known_miss_$name
    rm -rf "$dir"; mkdir -p "$dir"
    if [ -z "$case_name" ]; then
        missed=$((missed + 1))
        printf 'MISSED  %-18s no failing case to plant on\n' "list_$name"
        continue
    fi
    echo "$line" > "$dir/known_misses.txt"
    TB_CASES=$cases TB_KNOWN_MISSES=$dir/known_misses.txt bash tests/top/run.sh "$case_name" > "$dir/run.log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -Eq "$pattern" "$dir/run.log"; then
        caught=$((caught + 1))
        printf 'caught  %-18s %s\n' "list_$name" "$(grep -Em 1 "$pattern" "$dir/run.log" | cut -c1-110)"
    else
        missed=$((missed + 1))
        printf 'MISSED  %-18s exit %d, no failure matching "%s"\n' "list_$name" "$status" "$pattern"
    fi
done

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
