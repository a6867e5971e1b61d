#!/usr/bin/env python3
# ============================================================================
# check_netlist.py
# Engine netlist: kept geometry registers and cell counts
# ============================================================================

import argparse
import json
import re
import sys
from collections import Counter

GEOMETRY_PORTS = ('geom_variant', 'geom_ntx', 'geom_nd', 'geom_nr', 'geom_nc', 'geom_map_words')
REPORTED = ('LUT4', 'CCU2C', 'TRELLIS_FF', 'TRELLIS_DPR16X4', 'MULT18X18D', 'DP16KD', 'PDPW16KD')
LANES = 8
TABLE_RAM = re.compile(r'g_lane\[(\d)\]\.u_lane\.table_ram\.')
PROFILE = 'u_profile.'
DETECTOR = 'u_detect.'
DETECTOR_STORES = ('capture_ram', 'delay_ram', 'column_ram', 'window_even_ram', 'window_odd_ram',
                   'record_ram', 'late_ram', 'previous_ram')
DETECTOR_RAMS = 28
DETECTOR_MULTIPLIERS = 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist', help='Yosys JSON netlist of rdp_engine')
    parser.add_argument('--top', default='rdp_engine')
    parser.add_argument('--multipliers', type=int, help='expected MULT18X18D count')
    parser.add_argument('--tables', action='store_true',
                        help='expect one coefficient table block RAM in every lane')
    parser.add_argument('--profile', action='store_true',
                        help='expect the threshold profile in one block RAM and no LUT RAM')
    parser.add_argument('--detector', action='store_true',
                        help='expect every detector store in block RAM, no LUT RAM and the '
                             'detector budget of block RAMs and multipliers')
    args = parser.parse_args()

    with open(args.netlist) as f:
        module = json.load(f)['modules'][args.top]

    # Driver of every net bit
    drivers = {}
    for name, cell in module['cells'].items():
        for port, direction in cell.get('port_directions', {}).items():
            if direction != 'output':
                continue
            for bit in cell['connections'][port]:
                if isinstance(bit, int):
                    drivers[bit] = (cell['type'], port, name)

    failures = []
    for port in GEOMETRY_PORTS:
        if port not in module['ports']:
            failures.append('port %s missing' % port)
            continue
        for index, bit in enumerate(module['ports'][port]['bits']):
            driver = drivers.get(bit) if isinstance(bit, int) else None
            if driver is None or driver[0] != 'TRELLIS_FF' or driver[1] != 'Q':
                what = 'constant %s' % bit if not isinstance(bit, int) else str(driver)
                failures.append('%s[%d] is driven by %s, not a TRELLIS_FF' % (port, index, what))

    # LUT RAM address pins tied to a constant are routed from nextpnr's one
    # constant driver across the die
    for name, cell in sorted(module['cells'].items()):
        if cell['type'] != 'TRELLIS_DPR16X4':
            continue
        for port in ('WAD', 'RAD'):
            bits = cell['connections'].get(port, [])
            tied = [index for index, bit in enumerate(bits) if not isinstance(bit, int)]
            if len(bits) != 4 or tied:
                failures.append('%s %s has %d of 4 address bits, %s tied to a constant'
                                % (name, port, len(bits), tied or 'none'))

    # The two lanes of a receiver hold the same table, so each lane must keep
    # its own block RAM, fed only by its own registers
    table_lanes = Counter()
    if args.tables:
        for name, cell in sorted(module['cells'].items()):
            match = TABLE_RAM.match(name)
            if not match or cell['type'] not in ('DP16KD', 'PDPW16KD'):
                continue
            lane = match.group(1)
            table_lanes[lane] += 1
            outside = []
            for port, bits in sorted(cell['connections'].items()):
                if cell['port_directions'].get(port) != 'input':
                    continue
                for bit in bits:
                    driver = drivers.get(bit) if isinstance(bit, int) else None
                    if driver is not None and not driver[2].startswith('g_lane[%s].u_lane.' % lane):
                        outside.append((port, driver[2]))
            if outside:
                failures.append('%s has %d input pins driven from outside its lane, %s by %s first'
                                % (name, len(outside), outside[0][0], outside[0][1]))
        for lane in range(LANES):
            if table_lanes[str(lane)] != 1:
                failures.append('lane %d has %d table block RAMs, expected 1'
                                % (lane, table_lanes[str(lane)]))

    # Both profile pages share one block RAM
    profile_cells = Counter(cell['type'] for name, cell in module['cells'].items()
                            if name.startswith(PROFILE))
    profile_rams = profile_cells['DP16KD'] + profile_cells['PDPW16KD']
    if args.profile:
        if profile_rams != 1:
            failures.append('threshold profile has %d block RAMs, expected 1' % profile_rams)
        if profile_cells['TRELLIS_DPR16X4']:
            failures.append('threshold profile has %d LUT RAMs, expected none'
                            % profile_cells['TRELLIS_DPR16X4'])

    # Detector stores, each in block RAM of its own
    detector_cells = Counter()
    store_rams = Counter()
    for name, cell in module['cells'].items():
        if not name.startswith(DETECTOR):
            continue
        detector_cells[cell['type']] += 1
        if cell['type'] in ('DP16KD', 'PDPW16KD'):
            store_rams[name[len(DETECTOR):].split('.')[0]] += 1
    detector_rams = detector_cells['DP16KD'] + detector_cells['PDPW16KD']
    if args.detector:
        for store in DETECTOR_STORES:
            if store_rams[store] == 0:
                failures.append('detector store %s has no block RAM' % store)
        for store in sorted(set(store_rams) - set(DETECTOR_STORES)):
            failures.append('detector block RAM %s is not a known store' % store)
        if detector_cells['TRELLIS_DPR16X4']:
            failures.append('detector has %d LUT RAMs, expected none'
                            % detector_cells['TRELLIS_DPR16X4'])
        if detector_rams > DETECTOR_RAMS:
            failures.append('detector has %d block RAMs, at most %d allowed'
                            % (detector_rams, DETECTOR_RAMS))
        if detector_cells['MULT18X18D'] != DETECTOR_MULTIPLIERS:
            failures.append('detector has %d MULT18X18D, expected %d'
                            % (detector_cells['MULT18X18D'], DETECTOR_MULTIPLIERS))

    counts = Counter(cell['type'] for cell in module['cells'].values())
    print(' '.join('%s %d' % (kind, counts.get(kind, 0)) for kind in REPORTED))
    if args.multipliers is not None and counts.get('MULT18X18D', 0) != args.multipliers:
        failures.append('%d MULT18X18D, expected %d' % (counts.get('MULT18X18D', 0),
                                                        args.multipliers))

    for failure in failures:
        print('FAIL ' + failure)
    if not failures:
        print('pass every geometry output bit is driven by a TRELLIS_FF')
        print('pass every LUT RAM address pin is driven by logic')
        if args.tables:
            print('pass every lane has its own table block RAM, fed by its own registers')
        if args.profile:
            print('pass the threshold profile is one block RAM without LUT RAM')
        if args.detector:
            print('pass the detector stores are %d block RAMs without LUT RAM, with %d MULT18X18D'
                  % (detector_rams, detector_cells['MULT18X18D']))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
