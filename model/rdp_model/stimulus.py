# ============================================================================
# stimulus.py
# Top-level testbench case generator
# ============================================================================

"""Case directories for the top-level testbench.

A case is defined by a JSON file in tests/cases/top/. The generator builds
the link word streams, the host script, the link events, the receive frames
and the expected Ethernet frames from the bit-exact model, and writes them as
plain text files that the testbench reads with $fscanf.

    python3 -m rdp_model.stimulus --geometry G --case NAME --out DIR

Case directory, whitespace-separated text, hex without a prefix:

  case.txt    "key value" lines up to "end": variant, link_ppm, link_ppm_end,
              rxc_ppm, rxc_ppm_end, ref_ppm, link_phase_ps, timeout_ns,
              pass_limit_ns, proc_period_ps, settle_ns, stream_words,
              proc_start_ns
  link.txt    word times of the four pairs: "I n" n idle words, "W p0 p1 p2
              p3" one word per pair, "H k" idle words that are not counted
              until the host step "go k", "E" last. Stream word indices
              count the I and W words from 0.
  events.txt  "index stop ns" holds the link clock low before that word,
              "index corrupt pair bit" inverts bit 31..0 of that word on
              that pair, pair 4 being the frame pair (0xFFFF0000 in every
              word), "index slip bits" sends that many extra bit times
              before that word, "-1 end" last
  frames.txt  "F index number last_sample passes" per frame, "E" last
  host.txt    host steps in order, "end" last
  rx.txt      "R n bytes" frames to inject on RGMII receive, destination MAC
              to FCS, "E" last
  expect.txt  "kind n deadline_ns rx bytes" transmit frames in order,
              destination MAC to FCS: D exact, T cut by an eth_tx reset (a
              strict prefix with the preamble), A an ARP reply sent within
              deadline_ns of the end of receive frame rx, between any two
              datagrams. "E" last.
"""

import argparse
import json
import os
import sys

import numpy as np

from . import detect, engine, fixed, geometry, link, numbering, output, scene

# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

REGISTERS = {
    'ID':               0x0000,
    'SCRATCH':          0x0001,
    'SOFT_RESET':       0x0002,
    'DOMAIN_STATUS':    0x0003,
    'IRQ_STATUS':       0x0004,
    'IRQ_ENABLE':       0x0005,
    'MDIO_COMMAND':     0x0006,
    'MDIO_STATUS':      0x0007,
    'PHY_CONTROL':      0x0008,
    'PHY_STATUS':       0x0009,
    'DEV_MAC_HI':       0x0010,
    'DEV_MAC_LO':       0x0011,
    'HOST_MAC_HI':      0x0012,
    'HOST_MAC_LO':      0x0013,
    'DEV_IP':           0x0014,
    'HOST_IP':          0x0015,
    'UDP_PORTS':        0x0016,
    'GEOMETRY':         0x0100,
    'SCHED_STATUS':     0x0101,
    'FRAMES_PASSED':    0x0102,
    'FRAMES_DROPPED':   0x0103,
    'LAST_DROP':        0x0104,
    'PASS_CYCLES':      0x0105,
    'SAT_COUNT':        0x0106,
    'CELL_COUNT':       0x0107,
    'LINK_RESTARTS':    0x0108,
    'STATUS_LOST':      0x0109,
    'LINK_GAP':         0x010A,
    'NUMBER_RESTARTS':  0x010B,
    'LINK_STATUS':      0x0200,
    'PACKETS_OK':       0x0201,
    'CRC_ERRORS':       0x0202,
    'LENGTH_ERRORS':    0x0203,
    'HEADER_ERRORS':    0x0204,
    'FIFO_OVERFLOWS':   0x0205,
    'DATAGRAMS_SENT':   0x0300,
    'FRAMES_SENT':      0x0301,
    'OUTPUT_DROPPED':   0x0302,
    'ARP_REPLIES':      0x0303,
    'RX_FRAMES':        0x0400,
    'RX_FCS_ERRORS':    0x0401,
    'ARP_REQUESTS':     0x0402,
    'ARP_DROPPED':      0x0403,
    'ENGINE_ID':        0x0800,
    'THRESHOLD':        0x0801,
    'ENGINE_STATUS':    0x0802,
    'THRESHOLD_ACTIVE': 0x0803,
    'COMMIT':           0x0804,
    'THRESHOLD_MODE':   0x0805,
    'CFAR_CONTROL':     0x0806,
    'CFAR_SCALE':       0x0807,
    'CFAR_CONTROL_ACTIVE': 0x0808,
    'CFAR_SCALE_ACTIVE':   0x0809,
    'CAL_FACTOR':       0x0840,
    'WINDOW':           0x0900,
    'PROFILE':          0x0A00,
}

ID_VALUE        = 0x52445001

# Expected SPI status byte {101, engine refusal, time-out, no clock, in
# reset, error}: value under a mask, and bits of which at least one is set
STATUS = {
    'ok':      (0xA0, 0xFF, 0x00),
    'error':   (0xA1, 0xFF, 0x00),
    'reset':   (0xA3, 0xFB, 0x00),
    'noclock': (0xA5, 0xFD, 0x00),
    'down':    (0xA1, 0xF9, 0x06),
    'refusal': (0xB0, 0xFE, 0x00),
    'none':    (0x00, 0xFF, 0x00),
    'any':     (0x00, 0x00, 0x00),
}

# Drop reasons carried in bits 3..0 of a status datagram's flags
REASONS = {
    'crc':            1,
    'length':         2,
    'header':         3,
    'chirp_order':    4,
    'chirp_missing':  5,
    'link_lost':      6,
    'start_missed':   7,
    'overrun':        8,
    'output_busy':    9,
    'proc_reset':     10,
    'frame_mismatch': 11,
    'numbering_restart': numbering.RESTART_REASON,
}

DOMAINS = {'ctrl': 0, 'proc': 1, 'link': 2, 'eth_tx': 3, 'eth_rx': 4}

WORD_NS         = 32 * 1000.0 / 480.0
PROC_PERIOD_PS  = 1.0e6 / 112.5
PASS_LIMIT_NS   = 80000.0


def register(name):
    if isinstance(name, int):
        return name
    for base in ('WINDOW', 'CAL_FACTOR', 'PROFILE'):
        if name.startswith(base + '+'):
            return REGISTERS[base] + int(name.split('+')[1], 0)
    if name in REGISTERS:
        return REGISTERS[name]
    return int(name, 0)


# ---------------------------------------------------------------------------
# Windows and scenes
# ---------------------------------------------------------------------------

def window_values(geom, spec):
    if spec is None or spec == 'hann':
        return [int(v) for v in fixed.default_window(geom)]
    if isinstance(spec, list):
        if len(spec) != geom.nd:
            raise ValueError('window needs %d coefficients' % geom.nd)
        return [int(v) for v in spec]
    d = np.arange(geom.nd)
    if spec == 'hamming':
        values = fixed.WINDOW_MAX * (0.54 - 0.46 * np.cos(2 * np.pi * d / geom.nd))
    elif spec == 'blackman':
        values = fixed.WINDOW_MAX * (0.42 - 0.5 * np.cos(2 * np.pi * d / geom.nd)
                                     + 0.08 * np.cos(4 * np.pi * d / geom.nd))
    elif spec == 'flat':
        values = np.full(geom.nd, fixed.WINDOW_MAX, dtype=np.float64)
    elif spec == 'ramp':
        values = fixed.WINDOW_MAX * (d + 1) / geom.nd
    else:
        raise ValueError('unknown window %r' % (spec,))
    return [min(max(int(v), 0), fixed.WINDOW_MAX) for v in fixed.round_coef(values)]


def signed_span(geom):
    return list(range(-geom.nd // 2, geom.nd // 2))


def scene_targets(geom, spec, rng):
    """Targets of a scene description."""
    targets = []
    for entry in spec.get('targets', []):
        r, k, amplitude = entry[0], entry[1], entry[2]
        targets.append((r, k, amplitude))

    sweep = spec.get('sweep')
    if sweep:
        first = sweep.get('first_range', 0)
        step = sweep.get('range_step', 1)
        repeat = sweep.get('repeat', 1)
        offset = sweep.get('repeat_offset', 1)
        amplitude = sweep.get('amplitude', 0.25)
        index = 0
        for copy in range(repeat):
            for k in signed_span(geom):
                r = (first + copy * offset + index * step) % geom.nr
                targets.append((r, k, amplitude))
                index += 1

    result = []
    for r, k, amplitude in targets:
        phase = None
        if spec.get('phases', True):
            phase = list(rng.uniform(-np.pi, np.pi, geom.nv))
        result.append(scene.Target(range_bin=int(r), doppler=float(k), amplitude=float(amplitude),
                                   channel_phase=phase))
    return result


def channel_errors(geom, spec):
    """Complex gains of a scene's [gain, phase in degrees] channel errors."""
    errors = spec.get('channel_errors')
    if errors is None:
        return None
    if len(errors) != geom.nv:
        raise ValueError('channel_errors needs %d [gain, degrees] pairs' % geom.nv)
    return [float(gain) * np.exp(1j * np.radians(float(degrees))) for gain, degrees in errors]


def make_samples(geom, spec, seed):
    rng = np.random.default_rng(seed)
    targets = scene_targets(geom, spec, rng)
    return scene.make_cube(geom, targets, noise_rms=float(spec.get('noise', 0.0)),
                           seed=int(spec.get('seed', seed)),
                           channel_gain=channel_errors(geom, spec))


# ---------------------------------------------------------------------------
# Link stream
# ---------------------------------------------------------------------------

class Stream:
    """Word times of the four pairs, kept as runs of idle words and words."""

    def __init__(self):
        self.items = []
        self.length = 0

    def idle(self, count):
        if count <= 0:
            return
        if self.items and self.items[-1][0] == 'I':
            self.items[-1] = ('I', self.items[-1][1] + count)
        else:
            self.items.append(('I', count))
        self.length += count

    def word(self, words):
        self.items.append(('W', tuple(int(w) & 0xFFFFFFFF for w in words)))
        self.length += 1

    def hold(self, key):
        self.items.append(('H', key))

    def lines(self):
        for kind, value in self.items:
            if kind == 'I':
                yield 'I %d' % value
            elif kind == 'W':
                yield 'W %08x %08x %08x %08x' % value
            else:
                yield 'H %d' % value


def build_stream(case, geom, frames, samples):
    """Stream of every frame and the word positions of each chirp."""
    stream = Stream()
    stream.idle(case.get('lead_idle', 64))
    stream.hold(0)
    stream.idle(case.get('after_hold', 16))

    positions = []
    for index, frame in enumerate(frames):
        stream.idle(frame.get('idle_before', 64))
        if frame.get('hold') is not None:
            stream.hold(frame['hold'])
            stream.idle(16)
        chirps = frame.get('chirps')
        if chirps is None:
            chirps = list(range(geom.nc))
        gap = frame.get('chirp_gap', 1)
        starts = {}
        last_sample = None
        for position, c in enumerate(chirps):
            packets = link.packet_words(geom, frame['number'], c, samples[index])
            starts[c] = stream.length
            for words in zip(*packets):
                stream.word(words)
            last_sample = starts[c] + geom.nr
            stream.idle(max(1, gap) if position + 1 < len(chirps) else 1)
        positions.append({'starts': starts, 'last_sample': last_sample, 'end': stream.length})
    stream.idle(case.get('tail_idle', 64))
    return stream, positions


def resolve_position(ref, positions, geom):
    """Stream word index of a position reference."""
    if isinstance(ref, int):
        return ref
    frame = positions[ref['frame']]
    if ref.get('last_sample'):
        base = frame['last_sample']
    elif ref.get('end'):
        base = frame['end']
    else:
        chirp = ref.get('chirp', 0)
        if chirp not in frame['starts']:
            raise ValueError('chirp %d of frame %d is not sent' % (chirp, ref['frame']))
        base = frame['starts'][chirp] + ref.get('word', 0)
    return base + ref.get('after', 0)


# ---------------------------------------------------------------------------
# Expected output
# ---------------------------------------------------------------------------

def profile_entries(geom, spec):
    """The N_r entries of a profile setting, given as a list or as one value
    for every range bin."""
    entries = spec.get('entries')
    if entries is None:
        raise ValueError('profile setting without entries')
    if isinstance(entries, int):
        entries = [entries] * geom.nr
    return [int(v) for v in engine.range_thresholds(geom, entries)]


def frame_threshold(geom, frame, settings):
    """Scalar threshold, or N_r entries while the profile's mode is set."""
    threshold = frame.get('threshold', settings['threshold'])
    profile = frame.get('profile', settings['profile'])
    if profile is None or not profile.get('mode', 1):
        return threshold
    return profile_entries(geom, profile)


def frame_detection(frame, settings):
    """Detection setting of a frame from its CFAR_CONTROL and CFAR_SCALE words."""
    spec = frame.get('detection', settings['detection'])
    if spec is None:
        return None
    return detect.Detection.from_words(spec.get('control', 0), spec.get('scale', 0))


def frame_result(geom, frame, samples, settings):
    threshold = frame_threshold(geom, frame, settings)
    window = window_values(geom, frame.get('window', settings['window']))
    calibration = frame.get('calibration', settings['calibration'])
    return engine.doppler_pass(geom, samples, window=window, threshold=threshold,
                               calibration=calibration, detection=frame_detection(frame, settings))


def numbered_entries(frames, first, last, numbers):
    """Output entries of intact frames, from their numbers alone."""
    entries = []
    for index in range(first, last + 1):
        for report in numbers.frame(frames[index]['number']):
            if report[0] == 'map':
                entries.append({'frame': index})
            else:
                named = [i for i in range(first, index) if frames[i]['number'] == report[1]]
                entries.append({'status': named[-1], 'reason': 'numbering_restart'})
    return entries


def build_expected(case, geom, frames, samples, rx_frames, numbers):
    """Expected Ethernet frames in order, with their kinds."""
    cfg = output.NetConfig()
    settings = case_settings(case)
    expected = []
    summary = []
    seq = 0
    results = {}
    entries = []
    for entry in case.get('output', []):
        if 'numbered' in entry:
            entries += numbered_entries(frames, entry['numbered'][0], entry['numbered'][1], numbers)
        else:
            entries.append(entry)
    for entry in entries:
        if 'frame' in entry:
            index = entry['frame']
            frame = frames[index]
            result = frame_result(geom, frame, samples[index], settings)
            results[index] = result
            payloads = output.frame_payloads(geom, frame['number'], result, seq)
            cut = entry.get('cut')
            for position, payload in enumerate(payloads):
                if cut is not None and position > cut:
                    break
                kind = 'T' if cut is not None and position == cut else 'D'
                expected.append((kind, output.ethernet_frame(payload, cfg, seq), 0, -1))
                summary.append({'kind': kind, 'type': payload[2], 'frame': frame['number'],
                                'seq': seq, 'items': int.from_bytes(payload[12:14], 'big'),
                                'total': int.from_bytes(payload[14:16], 'big')})
                seq += 1
            summary[-1]['cells'] = result.cell_count
        elif 'status' in entry:
            number = entry.get('number', frames[entry['status']]['number']
                               if entry['status'] is not None else None)
            reason = REASONS[entry['reason']]
            payload = output.status_payload(geom, number, reason, seq)
            kind = 'T' if entry.get('cut') else 'D'
            expected.append((kind, output.ethernet_frame(payload, cfg, seq), 0, -1))
            summary.append({'kind': kind, 'type': 3, 'frame': number, 'seq': seq,
                            'reason': entry['reason']})
            seq += 1
        elif 'gap' in entry:
            # A before of null means no frame reported since the ctrl reset
            after, before = entry['gap']
            after = frames[after]['number'] if isinstance(after, int) else int(after['number'])
            if before is not None:
                before = frames[before]['number'] if isinstance(before, int) else int(before['number'])
            payload = output.gap_payload(geom, after, before, seq)
            expected.append(('D', output.ethernet_frame(payload, cfg, seq), 0, -1))
            summary.append({'kind': 'D', 'type': 4, 'frame': after,
                            'before': output.NO_FRAME_BEFORE if before is None else before, 'seq': seq})
            seq += 1
        elif 'seq_reset' in entry:
            seq = 0
        elif 'arp' in entry:
            if entry['arp'] >= len(rx_frames):
                raise ValueError('ARP reply to receive frame %d, which is not defined' % entry['arp'])
            reply = output.arp_reply(cfg)
            deadline = float(entry.get('deadline_us', 30.0)) * 1000.0
            expected.append(('A', reply, deadline, entry['arp']))
            summary.append({'kind': 'A', 'rx': entry['arp'], 'deadline_ns': deadline})
        else:
            raise ValueError('unknown output entry %r' % (entry,))
    return expected, summary, results, seq


def build_rx(case):
    cfg = output.NetConfig()
    frames = []
    for entry in case.get('rx', []):
        kind = entry.get('kind', 'arp_request')
        if kind == 'arp_request':
            frame = output.arp_request(cfg)
        elif kind == 'arp_other':
            frame = output.arp_request(cfg, target_ip=0x0A0000FE)
        elif kind == 'bad_fcs':
            frame = bytearray(output.arp_request(cfg))
            frame[-1] ^= 0x01
            frame = bytes(frame)
        else:
            raise ValueError('unknown receive frame %r' % (kind,))
        frames.append(frame)
    return frames


# ---------------------------------------------------------------------------
# Host script
# ---------------------------------------------------------------------------

def case_settings(case):
    settings = case.get('settings', {})
    return {'threshold': settings.get('threshold', fixed.THRESHOLD_RESET),
            'window': settings.get('window', 'hann'),
            'calibration': settings.get('calibration'),
            'profile': settings.get('profile'),
            'detection': settings.get('detection')}


def status_of(name):
    if isinstance(name, list):
        return tuple(name) + (0,) * (3 - len(name))
    return STATUS[name]


def factor_lines(geom, factors):
    return ['spi_write %04x %08x %02x %02x %02x' % ((REGISTERS['CAL_FACTOR'] + v, word) + STATUS['ok'])
            for v, word in enumerate(fixed.factor_words(geom, factors))]


def profile_lines(geom, spec):
    """Entries 0 to count - 1 of the inactive page, then the mode if given."""
    lines = []
    if 'entries' in spec:
        entries = profile_entries(geom, spec)
        for r in range(spec.get('count', geom.nr)):
            lines.append('spi_write %04x %08x %02x %02x %02x' % ((REGISTERS['PROFILE'] + r, entries[r])
                                                             + STATUS['ok']))
    if 'mode' in spec:
        lines.append('spi_write %04x %08x %02x %02x %02x' % ((REGISTERS['THRESHOLD_MODE'], spec['mode'])
                                                         + STATUS['ok']))
    return lines


def configure_lines(geom, spec):
    lines = []
    if 'window' in spec:
        values = window_values(geom, spec['window'])
        count = spec.get('window_count', geom.nd)
        for d in range(count):
            lines.append('spi_write %04x %08x %02x %02x %02x' % ((REGISTERS['WINDOW'] + d, values[d])
                                                             + STATUS['ok']))
    if 'threshold' in spec:
        lines.append('spi_write %04x %08x %02x %02x %02x' % ((REGISTERS['THRESHOLD'], spec['threshold'])
                                                         + STATUS['ok']))
    if 'calibration' in spec:
        lines += factor_lines(geom, spec['calibration'])
    if 'profile' in spec:
        lines += profile_lines(geom, spec['profile'])
    if 'detection' in spec:
        for name in ('control', 'scale'):
            lines.append('spi_write %04x %08x %02x %02x %02x' % ((REGISTERS['CFAR_' + name.upper()],
                                                              spec['detection'].get(name, 0))
                                                             + STATUS['ok']))
    if spec.get('commit', True):
        lines.append('spi_write %04x %08x %02x %02x %02x' % ((REGISTERS['COMMIT'], 1) + STATUS['ok']))
    return lines


def host_lines(case, geom, positions, context):
    """Translate the case's host steps into testbench commands."""
    def value_of(value):
        if isinstance(value, str) and value.startswith('@'):
            return context[value[1:]]
        return value

    lines = [
        'wait_ns 1000',
        'board_reset 500',
        'poll %04x %08x ffffffff 400' % (REGISTERS['ID'], ID_VALUE),
        'spi_read %04x %08x ffffffff %02x %02x %02x' % ((REGISTERS['GEOMETRY'], geom.engine_id)
                                                  + STATUS['ok']),
        'spi_read %04x %08x ffffffff %02x %02x %02x' % ((REGISTERS['ENGINE_ID'], geom.engine_id)
                                                  + STATUS['ok']),
    ]
    settings = case.get('settings', {})
    if settings:
        spec = {}
        if 'window' in settings:
            spec['window'] = settings['window']
        if 'threshold' in settings:
            spec['threshold'] = settings['threshold']
        if 'calibration' in settings:
            spec['calibration'] = settings['calibration']
        if 'profile' in settings:
            spec['profile'] = settings['profile']
        if 'detection' in settings:
            spec['detection'] = settings['detection']
        lines += configure_lines(geom, spec)
    lines.append('poll %04x 00000001 00000001 400' % REGISTERS['LINK_STATUS'])
    lines.append('go 0')

    def pos(ref):
        return resolve_position(ref, positions, geom)

    for step in case.get('host', []):
        op, args = step[0], step[1:]
        if op == 'wait_us':
            lines.append('wait_ns %d' % round(args[0] * 1000))
        elif op == 'wait_ns':
            lines.append('wait_ns %d' % round(args[0]))
        elif op == 'wait_ps':
            lines.append('wait_ps %d' % round(args[0]))
        elif op == 'wait_word':
            lines.append('wait_word %d' % pos(args[0]))
        elif op == 'require_before':
            lines.append('require_before %d' % pos(args[0]))
        elif op == 'wait_tx':
            lines.append('wait_tx %d %d' % (args[0], round(args[1] if len(args) > 1 else 0)))
        elif op == 'wait_tx_end':
            lines.append('wait_tx_end %d' % args[0])
        elif op == 'wait_pass':
            lines.append('wait_pass %d' % args[0])
        elif op == 'wait_idle':
            lines.append('wait_idle %d' % round(args[0] if args else 20000))
        elif op == 'go':
            lines.append('go %d' % args[0])
        elif op == 'write':
            status = status_of(args[2] if len(args) > 2 else 'ok')
            lines.append('spi_write %04x %08x %02x %02x %02x' % ((register(args[0]), args[1]) + status))
        elif op == 'read':
            value = value_of(args[1])
            mask = args[2] if len(args) > 2 and args[2] is not None else 0xFFFFFFFF
            if value is None:
                value, mask = 0, 0
            status = status_of(args[3] if len(args) > 3 else 'ok')
            lines.append('spi_read %04x %08x %08x %02x %02x %02x' % ((register(args[0]), value, mask)
                                                               + status))
        elif op == 'poll':
            mask = args[2] if len(args) > 2 else 0xFFFFFFFF
            tries = args[3] if len(args) > 3 else 400
            lines.append('poll %04x %08x %08x %d' % (register(args[0]), args[1], mask, tries))
        elif op == 'configure':
            lines += configure_lines(geom, args[0])
        elif op == 'factors':
            lines += factor_lines(geom, args[0])
        elif op == 'rx':
            lines.append('rx %d' % args[0])
        elif op == 'rxc_stop':
            lines.append('rxc_stop %d' % round(args[0]))
        elif op == 'rxc_resume_wait':
            lines.append('rxc_resume_wait')
        elif op == 'link_stop':
            lines.append('link_stop %d' % round(args[0]))
        elif op == 'link_resume_wait':
            lines.append('link_resume_wait')
        elif op == 'arm_startup_slip':
            lines.append('arm_startup_slip %d' % round(args[0]))
        elif op == 'gearing_slip':
            lines.append('gearing_slip %d' % (-1 if args[0] == 'divider' else args[0]))
        elif op == 'arm_tx_reset':
            lines.append('arm_tx_reset %d %d' % (round(args[0] * 1000), round(args[1])))
        elif op == 'arm_proc_stall':
            lines.append('arm_proc_stall %d' % round(args[0]))
        elif op == 'tx_reset':
            lines.append('tx_reset %d' % round(args[0]))
        elif op == 'board_reset_phase':
            lines.append('board_reset_phase %d %d' % (round(args[0]), round(args[1])))
        elif op == 'board_reset':
            lines.append('board_reset %d' % round(args[0]))
        elif op == 'pin':
            lines.append('pin %s %d' % (args[0], args[1]))
        elif op == 'pass_cycles':
            lines.append('pass_cycles %d' % args[0])
        elif op == 'split_read':
            lines.append('split_read %04x' % register(args[0]))
        elif op == 'finish_read':
            value = args[0]
            mask = args[1] if value is not None else 0
            status = status_of(args[2] if len(args) > 2 else 'ok')
            lines.append('finish_read %08x %08x %02x %02x %02x' % ((value or 0, mask) + status))
        elif op == 'finish_read_at':
            domain, offset, slot, value, mask = args
            lines.append('finish_read_at %d %d %d %08x %08x' % (DOMAINS[domain], round(offset),
                                                                slot, value, mask))
        elif op == 'split_write':
            lines.append('split_write %04x %08x' % (register(args[0]), args[1]))
        elif op == 'finish_write':
            status = status_of(args[0] if args else 'ok')
            lines.append('finish_write %02x %02x %02x' % status)
        elif op == 'calibrate':
            lines.append('calibrate %d' % DOMAINS[args[0]])
        elif op == 'reset_race_write':
            reg, value, offset, slot = args
            lines.append('reset_race_write %04x %08x %d %d' % (register(reg), value, round(offset),
                                                               slot))
        elif op == 'race_effect':
            reg, slot, success_value, refused_value = args
            lines.append('race_effect %04x %d %08x %08x' % (register(reg), slot, success_value,
                                                            refused_value))
        elif op == 'finish_write_at':
            domain, offset, slot = args
            lines.append('finish_write_at %d %d %d' % (DOMAINS[domain], round(offset), slot))
        elif op == 'reset_pulse':
            lines.append('reset_pulse %d %d' % (DOMAINS[args[0]], round(args[1])))
        elif op == 'arm_reset':
            domain, event, cycles, delay_ps, hold_ns = args
            lines.append('arm_reset %d %s %d %d %d' % (DOMAINS[domain], event, cycles, round(delay_ps),
                                                      round(hold_ns)))
        elif op == 'sweep_check':
            lines.append('sweep_check %d %d %d' % (args[0], args[1], args[2]))
        elif op == 'write_lag_check':
            lines.append('write_lag_check %d' % args[0])
        elif op == 'wait_armed':
            lines.append('wait_armed')
        elif op == 'finish_at_fill':
            lines.append('finish_at_fill %d %d' % (pos(args[0]), args[1]))
        elif op == 'fill_offset_range':
            lines.append('fill_offset_range %d %d' % (args[0], args[1]))
        elif op == 'fill_race_check':
            lines.append('fill_race_check %d' % args[0])
        elif op == 'written_in_pass':
            lines.append('written_in_pass %04x %d' % (register(args[0]), 1 if args[1] else 0))
        elif op in PHY_STEPS:
            lines.append(phy_line(op, args))
        elif op == 'phase_reads':
            spec = args[0]
            for phase in range(spec.get('phases', 8)):
                for entry in spec['reads']:
                    lines.append('wait_ps %d' % spec.get('step_ps', 2300))
                    value = value_of(entry[1])
                    mask = entry[2] if len(entry) > 2 else 0xFFFFFFFF
                    status = status_of(entry[3] if len(entry) > 3 else 'ok')
                    lines.append('spi_read %04x %08x %08x %02x %02x %02x'
                                 % ((register(entry[0]), value, mask) + status))
        elif op in ('link_release_sweep', 'rx_release_sweep'):
            spec = args[0]
            domain = 'link' if op == 'link_release_sweep' else 'eth_rx'
            stop = 'link' if domain == 'link' else 'rxc'
            slot = spec['slot']
            stop_ns = spec.get('stop_ns', 2000)
            lines += ['%s_stop %d' % (stop, stop_ns), '%s_resume_wait' % stop,
                      'calibrate %d' % DOMAINS[domain]]
            for offset in spec['offsets']:
                lines += ['split_read %04x' % register(spec['register']),
                          '%s_stop %d' % (stop, stop_ns),
                          'finish_read_at %d %d %d %08x %08x' % (DOMAINS[domain], offset, slot,
                                                                 spec.get('value', 0),
                                                                 spec.get('mask', 0xFFFFFFFF)),
                          '%s_resume_wait' % stop]
            lines.append('sweep_check %d %d %d' % (slot, spec.get('min_refused', 1),
                                                   spec.get('tolerance', 60)))
        elif op == 'board_reset_sweep':
            spec = args[0]
            slot = spec['slot']
            reg = register(spec['register'])
            for index, offset in enumerate(spec['offsets']):
                value = spec['base'] + index
                lines += ['reset_race_write %04x %08x %d %d' % (reg, value, offset, slot),
                          'poll %04x %08x ffffffff 400' % (REGISTERS['ID'], ID_VALUE),
                          'race_effect %04x %d %08x %08x' % (reg, slot, value, spec.get('default', 0))]
            lines.append('sweep_check %d %d %d' % (slot, spec.get('min_refused', 1),
                                                   spec.get('tolerance', 60)))
        else:
            raise ValueError('unknown host step %r' % (step,))
    lines.append('end')
    return lines


# ---------------------------------------------------------------------------
# PHY model and shell revision steps
# ---------------------------------------------------------------------------

# Step name and the format of its arguments: "status" is expanded to the
# three status fields, "domain" to the domain's number, "access" to 1 for a
# read and 0 for a write, and "outcome" to the sum of the outcomes allowed
PHY_STEPS = {
    'phy_set':            '%d %04x',
    'phy_link':           '%d',
    'phy_delay':          '%d',
    'phy_address':        '%d',
    'phy_expect':         '%d %04x %04x',
    'phy_mark':           '',
    'phy_count':          '%s %d',
    'phy_wait_burst':     '',
    'phy_wait_ready':     '',
    'phy_low_count':      '%d',
    'phy_wait_count':     '%d',
    'finish_write_timed': 'status',
    'mdio_wait':          'access %d %d %d %d',
    'mdio_cut':           '%d %s %d %d',
    'ctrl_reset':         '%s %d',
    'pll_b_loss':         '%d',
    'arm_event_reset':    'domain %s %d %d',
    'wait_reset':         '',
    'in_reset':           'domain %d',
    'toggles':            '%x',
    'ctrl_race':          'access %04x %08x %d outcome %08x %08x',
    'finish_stated':      'access domain %d outcome %08x %08x',
}

# Outcomes of a stated access: ignored (a frame begun in the ctrl reset,
# status 0x00), reset (0xA3), error (0xA1) and done (0xA0, read data equal
# under the mask)
OUTCOMES = {'ignored': 1, 'reset': 2, 'done': 4, 'error': 8}


def phy_line(op, args):
    formats = PHY_STEPS[op].split()
    if op == 'phy_expect' and len(args) == 2:
        args = list(args) + [0xFFFF]
    if op == 'finish_write_timed' and not args:
        args = ['ok']
    if len(args) != len(formats):
        raise ValueError('step %s needs %d arguments: %r' % (op, len(formats), args))
    fields = []
    for form, value in zip(formats, args):
        if form == 'status':
            fields.append('%02x %02x %02x' % status_of(value))
        elif form == 'domain':
            fields.append('%d' % DOMAINS[value])
        elif form == 'access':
            fields.append({'read': '1', 'write': '0'}[value])
        elif form == 'outcome':
            fields.append('%d' % sum(OUTCOMES[name] for name in value.split('|')))
        elif form == '%s':
            fields.append(str(value))
        else:
            fields.append(form % (register(value) if isinstance(value, str) else round(value)))
    return ' '.join([op] + fields)


# ---------------------------------------------------------------------------
# Events
# ---------------------------------------------------------------------------

def event_lines(case, geom, positions):
    events = []
    for event in case.get('events', []):
        at = resolve_position(event['at'], positions, geom)
        if event['kind'] == 'corrupt':
            pairs = event['pair'] if isinstance(event['pair'], list) else [event['pair']]
            for pair in pairs:
                if pair not in range(5) or event['bit'] not in range(32):
                    raise ValueError('corrupt needs a pair 0 to 4 and a bit 0 to 31: %r' % (event,))
                events.append((at, 'corrupt %d %d' % (pair, event['bit'])))
        elif event['kind'] == 'link_stop':
            events.append((at, 'stop %d' % round(event['ns'])))
        elif event['kind'] == 'slip':
            events.append((at, 'slip %d' % event['bits']))
        else:
            raise ValueError('unknown event %r' % (event,))
    events.sort(key=lambda item: item[0])
    return ['%d %s' % item for item in events]


# ---------------------------------------------------------------------------
# Case directory
# ---------------------------------------------------------------------------

def hex_bytes(data):
    return ' '.join('%02x' % b for b in data)


def generate(case, geom, out):
    os.makedirs(out, exist_ok=True)
    frames = case['frames']
    samples = [make_samples(geom, frame.get('scene', {}), seed=1000 + index)
               for index, frame in enumerate(frames)]

    stream, positions = build_stream(case, geom, frames, samples)
    rx_frames = build_rx(case)
    numbers = numbering.Numbering()
    expected, summary, results, datagrams = build_expected(case, geom, frames, samples, rx_frames,
                                                           numbers)
    context = {'datagrams': datagrams,
               'frames_passed': numbers.passed,
               'frames_dropped': numbers.dropped,
               'last_drop': numbers.last_drop,
               'number_restarts': numbers.restarts,
               'last_reported': (numbers.last or 0) << 16,
               'irq_dropped': 2 if numbers.dropped else 0}

    passing = set(results)

    for index, frame in enumerate(frames):
        limits = frame.get('cells')
        if limits and index in results:
            count = results[index].cell_count
            if count < limits[0] or count > limits[1]:
                raise ValueError('frame %d detects %d cells, outside %r' % (index, count, limits))

    clocks = case.get('clocks', {})
    timeout_ns = case.get('timeout_us', 2000) * 1000.0
    with open(os.path.join(out, 'case.txt'), 'w') as handle:
        handle.write('variant %d\n' % geom.variant)
        handle.write('link_ppm %g\n' % clocks.get('link_ppm', 0))
        handle.write('link_ppm_end %g\n' % clocks.get('link_ppm_end', clocks.get('link_ppm', 0)))
        handle.write('rxc_ppm %g\n' % clocks.get('rxc_ppm', 0))
        handle.write('rxc_ppm_end %g\n' % clocks.get('rxc_ppm_end', clocks.get('rxc_ppm', 0)))
        handle.write('ref_ppm %g\n' % clocks.get('ref_ppm', 0))
        handle.write('link_phase_ps %d\n' % clocks.get('link_phase_ps', 0))
        handle.write('timeout_ns %d\n' % timeout_ns)
        handle.write('pass_limit_ns %d\n' % PASS_LIMIT_NS)
        handle.write('proc_period_ps %.3f\n' % (PROC_PERIOD_PS / (1.0 + clocks.get('ref_ppm', 0) * 1.0e-6)))
        handle.write('settle_ns %d\n' % (case.get('settle_us', 30) * 1000))
        handle.write('stream_words %d\n' % stream.length)
        handle.write('proc_start_ns %d\n' % round(clocks.get('proc_start_us', 0) * 1000))
        handle.write('end\n')

    with open(os.path.join(out, 'link.txt'), 'w') as handle:
        for line in stream.lines():
            handle.write(line + '\n')
        handle.write('E\n')

    with open(os.path.join(out, 'frames.txt'), 'w') as handle:
        for index, frame in enumerate(frames):
            handle.write('F %d %d %d %d\n' % (index, frame['number'], positions[index]['last_sample'],
                                             1 if index in passing else 0))
        handle.write('E\n')

    with open(os.path.join(out, 'events.txt'), 'w') as handle:
        for line in event_lines(case, geom, positions):
            handle.write(line + '\n')
        handle.write('-1 end\n')

    with open(os.path.join(out, 'host.txt'), 'w') as handle:
        for line in host_lines(case, geom, positions, context):
            handle.write(line + '\n')

    with open(os.path.join(out, 'rx.txt'), 'w') as handle:
        for frame in rx_frames:
            handle.write('R %d %s\n' % (len(frame), hex_bytes(frame)))
        handle.write('E\n')

    with open(os.path.join(out, 'expect.txt'), 'w') as handle:
        for kind, frame, deadline, rx_index in expected:
            handle.write('%s %d %d %d %s\n' % (kind, len(frame), round(deadline), rx_index,
                                               hex_bytes(frame)))
        handle.write('E\n')

    with open(os.path.join(out, 'summary.json'), 'w') as handle:
        info = {
            'geometry': geom.name,
            'stream_words': stream.length,
            'stream_us': stream.length * WORD_NS / 1000.0,
            'frames': [{'number': f['number'], 'last_sample': p['last_sample'],
                        'passes': i in passing,
                        'cells': results[i].cell_count if i in results else None,
                        'sat': results[i].sat_count if i in results else None}
                       for i, (f, p) in enumerate(zip(frames, positions))],
            'expected': summary,
        }
        json.dump(info, handle, indent=1)
    return info


def load_case(name, cases_dir=None):
    if os.path.isfile(name):
        path = name
    else:
        if cases_dir is None:
            here = os.path.dirname(os.path.abspath(__file__))
            cases_dir = os.path.join(here, '..', '..', 'tests', 'cases', 'top')
        path = os.path.join(cases_dir, name + '.json')
    with open(path) as handle:
        return json.load(handle)


def main(argv=None):
    parser = argparse.ArgumentParser(description='Write a top-level testbench case directory')
    parser.add_argument('--geometry', help='test, forward or proximity (checked against the case)')
    parser.add_argument('--case', required=True, help='case name in tests/cases/top or a JSON path')
    parser.add_argument('--out', required=True, help='case directory to write')
    parser.add_argument('--cases', help='directory of case files')
    args = parser.parse_args(argv)

    case = load_case(args.case, args.cases)
    geom = geometry.get(case['geometry'])
    if args.geometry and geometry.get(args.geometry) != geom:
        parser.error('case %s is for the %s geometry' % (args.case, geom.name))
    info = generate(case, geom, args.out)
    print('%s: %d words (%.1f us), %d expected frames' % (args.case, info['stream_words'],
                                                          info['stream_us'], len(info['expected'])))
    return 0


if __name__ == '__main__':
    sys.exit(main())
