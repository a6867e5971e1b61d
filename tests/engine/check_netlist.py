#!/usr/bin/env python3
# ============================================================================
# check_netlist.py
# Engine netlist: kept geometry registers, cell counts and hold delay cells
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

# Output ports of the cell types of a synthesized engine, for netlists that
# carry no port directions (flow/synth_engine.tcl deletes the blackboxes)
OUTPUTS = {
    'TRELLIS_FF': re.compile(r'^Q$'),
    'LUT4': re.compile(r'^Z$'),
    'CCU2C': re.compile(r'^(S0|S1|COUT)$'),
    'DP16KD': re.compile(r'^DO[AB]\d+$'),
    'PDPW16KD': re.compile(r'^DO\d+$'),
    'TRELLIS_DPR16X4': re.compile(r'^DO$'),
    'MULT18X18D': re.compile(r'^(P\d+|SRO[AB]\d+|RO[ABC]\d+|SIGNEDP)$'),
}

# Synchronous inputs that a register must not reach directly (hold with the
# clock skew between tiles), by cell type, and the clock pins of the cell
HOLD_SINKS = {
    'TRELLIS_FF': (re.compile(r'^(DI|M)$'), ('CLK',)),
    'DP16KD': (re.compile(r'^(AD[AB]\d+|DI[AB]\d+|CS[AB]\d|CE[AB]|WE[AB])$'), ('CLKA', 'CLKB')),
    'TRELLIS_DPR16X4': (re.compile(r'^(WAD|DI|WRE)$'), ('WCK',)),
}
DELAY_SUFFIX = '_hold_delay'
DO_PIN = re.compile(r'^DO([AB])\d+$')


def is_output(cell, port):
    """Direction of a cell port, from the netlist or the table of cell types."""
    if 'port_directions' in cell:
        return cell['port_directions'].get(port) == 'output'
    pattern = OUTPUTS.get(cell['type'])
    if pattern is None:
        raise SystemExit('check_netlist: cell type %s has no port directions' % cell['type'])
    return bool(pattern.match(port))


def hold_delay_check(module, failures):
    """Delay cells, and a recount of the register connections that remain direct."""
    cells = module['cells']
    source = {}          # net bit -> (name, clock bit) of a flip-flop Q or an input port bit
    for name, cell in cells.items():
        if cell['type'] == 'TRELLIS_FF':
            for bit in cell['connections'].get('Q', []):
                clock = cell['connections'].get('CLK', [])
                source[bit] = (name, clock[0] if len(clock) == 1 else 'no clock of ' + name)
        if cell['type'] == 'MULT18X18D' and cell.get('parameters', {}).get('REG_OUTPUT_CLK', 'NONE') != 'NONE':
            clock = cell['connections'].get(cell['parameters']['REG_OUTPUT_CLK'], [])
            for port, bits in cell['connections'].items():
                if re.match(r'^P\d+$', port):
                    for bit in bits:
                        source[bit] = ('%s.%s' % (name, port), clock[0] if len(clock) == 1 else 'no clock of ' + name)
    clock_bits = set()
    for cell in cells.values():
        kind = HOLD_SINKS.get(cell['type'])
        for pin in (kind[1] if kind else ()):
            clock_bits.update(cell['connections'].get(pin, []))
    for port, info in module['ports'].items():
        if info.get('direction') != 'input':
            continue
        for index, bit in enumerate(info['bits']):
            if isinstance(bit, int) and bit not in clock_bits:
                source[bit] = ('input %s[%d]' % (port, index), None)

    direct = []
    for name, cell in sorted(cells.items()):
        kind = HOLD_SINKS.get(cell['type'])
        if kind is None:
            continue
        pins, clocks = kind
        cell_clocks = {bit for pin in clocks for bit in cell['connections'].get(pin, [])}
        for port, bits in sorted(cell['connections'].items()):
            if not pins.match(port):
                continue
            for index, bit in enumerate(bits):
                if bit not in source or not isinstance(bit, int):
                    continue
                launch, clock = source[bit]
                # a sink counts when any clock of its cell is the source's clock
                if clock is None or clock in cell_clocks:
                    direct.append('%s (%s) %s[%d] from %s' % (name, cell['type'], port, index, launch))

    sinks = Counter()
    for cell in cells.values():
        for bits in cell['connections'].values():
            sinks.update(bit for bit in bits if isinstance(bit, int))
    delays = 0
    for name, cell in sorted(cells.items()):
        if not name.endswith(DELAY_SUFFIX):
            continue
        delays += 1
        pins = cell['connections']
        init = str(cell.get('parameters', {}).get('INIT', ''))
        faults = []
        if cell['type'] != 'LUT4':
            faults.append('type %s' % cell['type'])
        # INIT is written MSB first: Z = A needs bit 1 set and bit 0 clear
        if len(init) != 16 or init[-2:] != '10':
            faults.append('INIT %s is not Z = A' % init)
        if any(pins.get(pin) != ['0'] for pin in ('B', 'C', 'D')):
            faults.append('B, C, D not tied to 0')
        if int(str(cell.get('attributes', {}).get('keep', '0')).strip() or '0', 2) != 1:
            faults.append('no keep attribute')
        a = pins.get('A', [None])
        if len(a) != 1 or (a[0] not in source and a[0] not in registered_outputs(cells)):
            faults.append('A not driven by a flip-flop, a multiplier or EBR output register or an input port')
        z = pins.get('Z', [None])
        if len(z) != 1 or sinks[z[0]] < 1:
            faults.append('Z drives nothing')
        if faults:
            failures.append('delay cell %s: %s' % (name, ', '.join(faults)))
    for line in direct[:10]:
        failures.append('direct register connection: ' + line)
    if direct:
        failures.append('%d direct register connections into flip-flop data, block RAM or LUT RAM write inputs '
                        'of their clock' % len(direct))
    return delays


def width(value):
    """A Yosys JSON parameter as an integer: a binary string or a number."""
    text = str(value).strip()
    return int(text, 2) if text and set(text) <= {'0', '1'} and not isinstance(value, int) else int(text)


def registered_outputs(cells, cache={}):
    """Net bits of DP16KD outputs behind an output register (REGMODE OUTREG)."""
    key = id(cells)
    if key not in cache:
        bits = set()
        for cell in cells.values():
            if cell['type'] != 'DP16KD':
                continue
            wide = width(cell['parameters'].get('DATA_WIDTH_A', 18)) == 36
            for port, net in cell['connections'].items():
                match = DO_PIN.match(port)
                if match and cell['parameters'].get('REGMODE_' + ('B' if wide else match.group(1))) == 'OUTREG':
                    bits.update(bit for bit in net if isinstance(bit, int))
        cache[key] = bits
    return cache[key]


def tied(cell, pin, value):
    """True if a pin is tied to value after its inversion mux."""
    bits = cell['connections'].get(pin)
    if bits not in (['0'], ['1']):
        return False
    inverted = str(cell['parameters'].get(pin + 'MUX', pin)).strip() == 'INV'
    return ((bits == ['1']) != inverted) == value


def output_register_check(module, failures):
    """Registers moved into EBR output registers, and a recount of those left behind a NOREG port."""
    cells = module['cells']
    loads = {}
    outputs = set()
    for info in module['ports'].values():
        if info.get('direction') == 'output':
            outputs.update(info['bits'])
    for name, cell in cells.items():
        for port, bits in cell['connections'].items():
            if not is_output(cell, port):
                for bit in bits:
                    loads.setdefault(bit, []).append((name, port))

    moved, ports, left = 0, 0, []
    for name, cell in sorted(cells.items()):
        if cell['type'] != 'DP16KD':
            continue
        params = cell['parameters']
        wide = width(params.get('DATA_WIDTH_A', 18)) == 36
        halves = [('36-bit', 'AB')] if wide else [('A', 'A'), ('B', 'B')]
        for label, sides in halves:
            bits = [cell['connections'].get('DO%s%d' % (side, index), [None])[0]
                    for side in sides for index in range(18)]
            bits = [bit for bit in bits if isinstance(bit, int) and (bit in outputs or loads.get(bit))]
            if not bits:
                continue
            if all(params.get('REGMODE_' + side) == 'OUTREG' for side in sides):
                moved += len(bits)
                ports += 1
                continue
            clocks = {str(cell['connections'].get('CLK' + side)) for side in sides}
            if (len(clocks) != 1 or any(str(params.get('CLK%sMUX' % side, 'CLK' + side)) == 'INV' for side in sides)
                    or not tied(cell, 'OCE' + sides[-1], True)
                    or not all(tied(cell, 'RST' + side, False) for side in sides)
                    or any(params.get('REGMODE_' + side) != 'NOREG' for side in sides)):
                continue
            eligible = True
            for bit in bits:
                sinks = loads.get(bit, [])
                if bit in outputs or len(sinks) != 1 or sinks[0][1] != 'DI' or cells[sinks[0][0]]['type'] != 'TRELLIS_FF':
                    eligible = False
                    break
                flop = cells[sinks[0][0]]
                fp, fc = flop['parameters'], flop['connections']
                enabled = (str(fp.get('CEMUX', '1')).strip() == '1'
                           or (str(fp.get('CEMUX', '1')).strip() == 'CE' and fc.get('CE', ['1']) == ['1']))
                if (str(fc.get('CLK')) not in clocks or str(fp.get('CLKMUX', 'CLK')) != 'CLK' or not enabled
                        or fc.get('LSR', ['0']) != ['0'] or str(fp.get('LSRMUX', 'LSR')) != 'LSR'
                        or fp.get('REGSET', 'RESET') != 'RESET' or fp.get('GSR', 'ENABLED') != 'DISABLED'
                        or int(str(flop.get('attributes', {}).get('keep', '0')).strip() or '0', 2)
                        or fc.get('Q', [None])[0] in outputs):
                    eligible = False
                    break
            if eligible:
                left.append('%s %s' % (name, label))
    for line in left[:10]:
        failures.append('output register left behind a NOREG port: ' + line)
    if left:
        failures.append('%d EBR read ports in NOREG with a register that their output register can hold' % len(left))
    return moved, ports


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
    parser.add_argument('--hold-delay', action='store_true',
                        help='count the hold delay cells of flow/hold_delay.py and fail on any register '
                             'connection into a flip-flop, block RAM or LUT RAM write input that is left direct')
    parser.add_argument('--output-register', action='store_true',
                        help='count the registers moved into EBR output registers by flow/ebr_output_register.py '
                             'and fail on any such register left behind a NOREG port')
    args = parser.parse_args()

    with open(args.netlist) as f:
        module = json.load(f)['modules'][args.top]

    # Driver of every net bit
    drivers = {}
    for name, cell in module['cells'].items():
        for port, bits in cell['connections'].items():
            if not is_output(cell, port):
                continue
            for bit in bits:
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
                if is_output(cell, port):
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

    delays = hold_delay_check(module, failures) if args.hold_delay else 0
    moved, ports = output_register_check(module, failures) if args.output_register else (0, 0)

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
        if args.hold_delay:
            print('pass %d hold delay cells, no register connection left direct into a flip-flop, block RAM '
                  'or LUT RAM write input of its clock' % delays)
        if args.output_register:
            print('pass %d registers moved into the output registers of %d EBR read ports, none left behind a '
                  'NOREG port' % (moved, ports))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
