#!/usr/bin/env python3
# =============================================================================
# check.py
# Full-rate run checks and figure summary
# =============================================================================

import argparse
import json
import os
import re
import sys

# Nominal frequency and the source whose offset each clock follows
CLOCK_TARGETS_MHZ = {
    'link_clk':  (240.0, 'link_ppm'),
    'link_sclk': (120.0, 'link_ppm'),
    'proc_clk':  (112.5, 'ref_ppm'),
    'tx_clk':    (125.0, 'ref_ppm'),
    'ctrl_clk':  (50.0,  'ref_ppm'),
    'eth_rxc':   (125.0, 'rxc_ppm'),
}
CLOCK_TOLERANCE_PPM = 1.0
WORST_RELATIVE_PPM  = 150.0
LINK_CLOCKS         = ('link_clk', 'link_sclk')
TIME_TOLERANCE_NS   = 0.5
PASS_LIMIT_US       = 80.0
PROC_MHZ            = 112.5
COMMIT_LEAD_NS      = 1000.0
SPI_OK              = 0xA0
COMMIT_ADDRESS      = 0x0804
MODE_ADDRESS        = 0x0805
CONTROL_ADDRESS     = 0x0806
SCALE_ADDRESS       = 0x0807
FACTOR_ADDRESS      = 0x0840
PROFILE_ADDRESS     = 0x0A00
FACTOR_IDENTITY     = 0x40000000
TYPE_MAP            = 1
TYPE_CELL           = 2
TYPE_STATUS         = 3
FLAG_LAST           = 0x8000

BENCH_RESULT = re.compile(r'^(\d+) passed, (\d+) failed$')
PASS_CYCLES  = re.compile(r'PASS_CYCLES (\d+) \(([0-9.]+) us\)')
SIM_SPEED    = re.compile(r'walltime ([0-9.]+) s; speed ([0-9.]+) (\w+)/s')


class Unchecked(Exception):
    """A check that cannot be made, which counts as a failure."""


# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

class Results:
    def __init__(self, variant):
        self.variant = variant
        self.records = []

    def add(self, kind, ok, **fields):
        fields['result'] = 'ok' if ok else 'FAIL'
        self.records.append(self.note(kind, **fields))
        return ok

    def note(self, kind, **fields):
        record = {'check': kind, 'variant': self.variant}
        record.update(fields)
        print(' '.join('%s=%s' % (key, format_value(value)) for key, value in record.items()))
        return record

    def counts(self):
        passed = sum(1 for record in self.records if record['result'] == 'ok')
        return passed, len(self.records) - passed


def format_value(value):
    if isinstance(value, float):
        return '%.3f' % value
    text = str(value)
    return '"%s"' % text if ' ' in text else text


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_json(path):
    if not os.path.isfile(path):
        raise Unchecked('no file %s' % path)
    with open(path) as handle:
        return json.load(handle)


def read_timing(path):
    if not os.path.isfile(path):
        raise Unchecked('no timing log %s' % path)
    timing = {'declared': None, 'marks': {}, 'clocks': {}, 'passes': [], 'datagrams': [],
              'arps': [], 'others': [], 'end': None, 'fifo_depth': None, 'fifo': [],
              'fifo_faults': [], 'writes': [], 'builds': [], 'swaps': []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                kind = fields[0]
                if kind == 'marks':
                    timing['declared'] = int(fields[1])
                elif kind == 'mark':
                    timing['marks'][fields[1]] = (int(fields[2]), int(fields[3]), float(fields[4]))
                elif kind == 'clock':
                    window = timing['clocks'].setdefault(int(fields[4]), {})
                    window[fields[1]] = (int(fields[2]), float(fields[3]))
                elif kind == 'pass':
                    timing['passes'].append(float(fields[2]))
                elif kind == 'datagram':
                    timing['datagrams'].append({
                        'end': float(fields[1]), 'length': int(fields[2]), 'type': int(fields[3]),
                        'frame': int(fields[4]), 'seq': int(fields[5]), 'flags': int(fields[6])})
                elif kind == 'write':
                    timing['writes'].append({
                        'start': float(fields[1]), 'end': float(fields[2]),
                        'address': int(fields[3], 16), 'data': int(fields[4], 16),
                        'status': int(fields[5], 16)})
                elif kind == 'build':
                    timing['builds'].append((float(fields[1]), float(fields[2])))
                elif kind == 'table_swap':
                    timing['swaps'].append(float(fields[1]))
                elif kind == 'arp':
                    timing['arps'].append(float(fields[1]))
                elif kind == 'frame':
                    timing['others'].append((float(fields[1]), int(fields[2])))
                elif kind == 'fifo_depth':
                    timing['fifo_depth'] = int(fields[1])
                elif kind == 'fifo':
                    timing['fifo'].append((fields[1], int(fields[2]), int(fields[3]), int(fields[4])))
                elif kind in ('fifo_exceeded', 'fifo_overflow'):
                    timing['fifo_faults'].append(line.strip())
                elif kind == 'end':
                    timing['end'] = (float(fields[1]), int(fields[2]), int(fields[3]))
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                raise Unchecked('%s line %d not understood: %s' % (path, number, line.strip()))
    return timing


def mark(timing, label):
    if label not in timing['marks']:
        raise Unchecked('link mark %s was never reached' % label)
    return timing['marks'][label]


def mark_time(timing, label):
    return mark(timing, label)[2]


def mark_word(timing, label):
    return mark(timing, label)[0]


# -----------------------------------------------------------------------------
# Link clock plan
# -----------------------------------------------------------------------------

class LinkPlan:
    """Word times and offsets of the link clock as the testbench drives it.

    The offset of word w is interpolated over the stream, and words after
    the stream keep the end offset."""

    def __init__(self, waveform):
        clocks = waveform['clocks']
        self.total = waveform['stream_words']
        self.word_ns = waveform['word_ns']
        self.ramps = {'link': (clocks['link_ppm'], clocks['link_ppm_end']),
                      'rxc': (clocks['rxc_ppm'], clocks['rxc_ppm_end'])}
        self.starts = [0.0]
        for word in range(self.total):
            self.starts.append(self.starts[-1] + self.word_ns / (1.0 + self.ppm('link', word) * 1.0e-6))

    def ppm(self, source, word):
        first, last = self.ramps[source]
        return first + (last - first) * min(word, self.total) / self.total

    def start_ns(self, word):
        if word <= self.total:
            return self.starts[word]
        return self.starts[-1] + (word - self.total) * self.word_ns / (1.0 + self.ppm('link', word) * 1.0e-6)

    def span_ns(self, first, last):
        return self.start_ns(last) - self.start_ns(first)

    def mean_ppm(self, source, first, last):
        """Time-weighted offset over words first to last - 1."""
        weighted = sum(self.ppm(source, word) * (self.starts[word + 1] - self.starts[word])
                       for word in range(first, last))
        return weighted / self.span_ns(first, last)


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_run(results, case_dir, timing):
    run_path = os.path.join(case_dir, 'run.txt')
    if not os.path.isfile(run_path):
        raise Unchecked('no run record %s' % run_path)
    with open(run_path) as handle:
        fields = dict(line.split(None, 1) for line in handle.read().splitlines() if line.strip())
    status = int(fields['exit'])
    wall = float(fields['wall_s'])

    bench = None
    speed = None
    with open(os.path.join(case_dir, 'sim.log'), errors='replace') as handle:
        for line in handle:
            match = BENCH_RESULT.match(line.strip())
            if match:
                bench = (int(match.group(1)), int(match.group(2)))
            match = SIM_SPEED.search(line)
            if match:
                speed = '%s %s/s' % (match.group(2), match.group(3))
            match = PASS_CYCLES.search(line)
            if match:
                results.note('pass_cycles', cycles=int(match.group(1)), us=float(match.group(2)))
    end = timing['end']
    results.add('simulation', status == 0 and end is not None, exit=status, wall_s=wall,
                simulated_ms=end[0] / 1.0e6 if end else 'none', speed=speed or 'none')
    if bench is None:
        results.add('bench', False, reason='no closing count in sim.log')
    else:
        results.add('bench', bench[1] == 0 and bench[0] > 0, passed=bench[0], failed=bench[1])


def check_marks(results, timing):
    declared = timing['declared']
    seen = timing['marks']
    skipped = [label for label, (word, at, _) in seen.items() if word != at]
    ok = declared is not None and len(seen) == declared and not skipped
    results.add('marks', ok, declared=declared if declared is not None else 'none', seen=len(seen),
                skipped=len(skipped))


def check_clocking(results, waveform):
    clocks = waveform['clocks']
    clocking = waveform['clocking']
    relative = {source: (clocks[source + '_ppm'] - clocks['ref_ppm'],
                         clocks[source + '_ppm_end'] - clocks['ref_ppm'])
                for source in ('link', 'rxc')}
    wanted = {'fast': (WORST_RELATIVE_PPM, WORST_RELATIVE_PPM),
              'slow': (-WORST_RELATIVE_PPM, -WORST_RELATIVE_PPM),
              'nominal': (0.0, 0.0),
              'drift': (-WORST_RELATIVE_PPM, WORST_RELATIVE_PPM)}.get(clocking)
    ok = wanted is not None and all(pair == wanted for pair in relative.values())
    if clocking in ('nominal', 'drift'):
        ok = ok and clocks['ref_ppm'] == 0
    results.add('clocking', ok, clocking=clocking, ref_ppm=clocks['ref_ppm'],
                link_ppm='%g to %g' % (clocks['link_ppm'], clocks['link_ppm_end']),
                rxc_ppm='%g to %g' % (clocks['rxc_ppm'], clocks['rxc_ppm_end']))


def check_clocks(results, waveform, timing, plan):
    stops = [event['word'] for event in waveform['events'] if event['kind'] == 'link_stop']
    windows = {}
    for frame in waveform['frames']:
        index = frame['index']
        if index not in timing['clocks']:
            raise Unchecked('no clock window for frame %d' % index)
        first, last = mark_word(timing, 'f%dc0' % index), mark_word(timing, 'f%dend' % index)
        windows[index] = {'ref_ppm': float(waveform['clocks']['ref_ppm']),
                          'link_ppm': plan.mean_ppm('link', first, last),
                          'rxc_ppm': plan.mean_ppm('rxc', first, last),
                          'stopped': any(first < word <= last for word in stops)}

    for name, (nominal, source) in CLOCK_TARGETS_MHZ.items():
        offsets = []
        worst = 0.0
        for index, window in windows.items():
            # A stopped link clock has no rate over the window
            if name in LINK_CLOCKS and window['stopped']:
                continue
            if name not in timing['clocks'][index]:
                raise Unchecked('%s not measured over frame %d' % (name, index))
            edges, window_ns = timing['clocks'][index][name]
            if window_ns <= 0.0:
                raise Unchecked('empty %s window over frame %d' % (name, index))
            offset_ppm = (edges / window_ns * 1000.0 - nominal) / nominal * 1.0e6
            offsets.append(offset_ppm)
            worst = max(worst, abs(offset_ppm - window[source]))
            results.note('clock_window', name=name, frame=index, offset_ppm=offset_ppm,
                         planned_ppm=window[source])
        results.add('clock', bool(offsets) and worst <= CLOCK_TOLERANCE_PPM, name=name,
                    windows=len(offsets), first_ppm=offsets[0] if offsets else 'none',
                    last_ppm=offsets[-1] if offsets else 'none', worst_error_ppm=worst)

    # Offsets that the FIFO and the receive path see
    for index in windows:
        measured = {name: edges / window_ns * 1000.0 / CLOCK_TARGETS_MHZ[name][0]
                    for name, (edges, window_ns) in timing['clocks'][index].items()
                    if name in CLOCK_TARGETS_MHZ and window_ns > 0.0}
        for name, against in (('link_clk', 'proc_clk'), ('eth_rxc', 'tx_clk')):
            if name in measured and against in measured and not (
                    name in LINK_CLOCKS and windows[index]['stopped']):
                results.note('clock_offset', clock=name, against=against, frame=index,
                             ppm=(measured[name] / measured[against] - 1.0) * 1.0e6)


def check_waveform(results, waveform, timing, plan):
    frames = waveform['frames']
    events = waveform['events']
    stops = [event for event in events if event['kind'] == 'link_stop']
    corrupts = [event for event in events if event['kind'] == 'corrupt']

    within = [event for event in stops if event['place'] == 'frame 1']
    between = [event for event in stops if event['place'] == 'between frames']
    shape_ok = (len(frames) >= 3 and len(stops) == 2 and len(within) == 1 and len(between) == 1
                and 0 < within[0]['chirp'] < waveform['chirps'] - 1
                and any(event['frame'] != 1 for event in corrupts))
    results.add('scenario', shape_ok, frames=len(frames), clocking=waveform['clocking'],
                link_stop=','.join('%s word %d' % (event['place'], event['word']) for event in stops)
                or 'none',
                crc_error=','.join('frame %d chirp %d' % (event['frame'], event['chirp'])
                                   for event in corrupts) or 'none')

    # A stop before word w delays the mark of w and every later one. The
    # expected interval is the waveform's spacing in words from the first
    # mark, so that a stream built with another spacing fails here.
    def error_ns(first, last, words):
        start, end = mark_word(timing, first), mark_word(timing, last)
        stopped = sum(event['ns'] for event in stops if start < event['word'] <= end)
        interval = mark_time(timing, last) - mark_time(timing, first)
        return abs(interval - plan.span_ns(start, start + words) - stopped)

    def spacing_words(microseconds):
        return round(microseconds * 1000.0 / waveform['word_ns'])

    periods = []
    worst = 0.0
    period_words = spacing_words(waveform['chirp_period_us'])
    for index in range(len(frames)):
        for chirp in range(waveform['chirps'] - 1):
            first, last = 'f%dc%d' % (index, chirp), 'f%dc%d' % (index, chirp + 1)
            periods.append(mark_time(timing, last) - mark_time(timing, first))
            worst = max(worst, error_ns(first, last, period_words))
    gaps = []
    gap_words = spacing_words(waveform['frame_gap_us'])
    for index in range(len(frames) - 1):
        first, last = 'f%dend' % index, 'f%dc0' % (index + 1)
        gaps.append(mark_time(timing, last) - mark_time(timing, first))
        worst = max(worst, error_ns(first, last, gap_words))
    results.add('waveform', worst <= TIME_TOLERANCE_NS,
                median_chirp_us=sorted(periods)[len(periods) // 2] / 1000.0,
                shortest_chirp_us=min(periods) / 1000.0, longest_chirp_us=max(periods) / 1000.0,
                longest_gap_us=max(gaps) / 1000.0, worst_error_ns=worst)


def check_fifo(results, waveform, timing):
    depth = timing['fifo_depth']
    if depth is None:
        raise Unchecked('no FIFO depth in the timing log')
    expected = ['f%dend' % frame['index'] for frame in waveform['frames']] + ['tail']
    labels = [entry[0] for entry in timing['fifo']]
    for label, peak, view, overflows in timing['fifo']:
        results.note('fifo_window', window=label, peak=peak, write_view_peak=view, overflows=overflows)
    peak = max((entry[1] for entry in timing['fifo']), default=0)
    view = max((entry[2] for entry in timing['fifo']), default=0)
    overflows = sum(entry[3] for entry in timing['fifo'])
    ok = labels == expected and peak <= depth and overflows == 0 and not timing['fifo_faults']
    results.add('fifo', ok, peak=peak, write_view_peak=view, depth=depth, overflows=overflows,
                windows=len(labels), expected_windows=len(expected),
                fault=timing['fifo_faults'][0] if timing['fifo_faults'] else 'none')


def check_datagrams(results, summary, timing):
    expected = [(item['type'], item['frame'] & 0xFFF, item['seq'] & 0xFFFF)
                for item in summary['expected'] if item['kind'] != 'A']
    sent = [(item['type'], item['frame'], item['seq']) for item in timing['datagrams']]
    first = next((index for index, pair in enumerate(zip(expected, sent)) if pair[0] != pair[1]),
                 None)
    if first is None and len(expected) != len(sent):
        first = min(len(expected), len(sent))
    results.add('datagrams', first is None and not timing['others'], sent=len(sent),
                expected=len(expected), undecoded=len(timing['others']),
                first_difference=first if first is not None else 'none')


def pass_windows(waveform, timing):
    """Start (last sample) and end of each passing frame's pass, None for a
    frame whose pass never ended."""
    passes = list(timing['passes'])
    windows = {}
    for frame in waveform['frames']:
        if frame['outcome'] != 'passed':
            continue
        last = mark_time(timing, 'f%dlast' % frame['index'])
        following = [end for end in passes if end > last]
        windows[frame['index']] = (last, following[0]) if following else None
        if following:
            passes.remove(following[0])
    return windows


def check_passes(results, waveform, timing, limit_us):
    frames = waveform['frames']
    passing = [frame for frame in frames if frame['outcome'] == 'passed']
    if len(timing['passes']) != len(passing):
        results.add('pass_count', False, passes=len(timing['passes']), expected=len(passing))
    windows = pass_windows(waveform, timing)
    for frame in passing:
        if windows[frame['index']] is None:
            results.add('pass', False, frame=frame['number'], reason='no pass end after its last sample')
            continue
        last, end = windows[frame['index']]
        elapsed_us = (end - last) / 1000.0
        results.add('pass', elapsed_us <= limit_us, frame=frame['number'], time_us=elapsed_us,
                    limit_us=limit_us, margin_us=limit_us - elapsed_us)


def check_output(results, waveform, timing):
    frames = waveform['frames']
    nominal_ns = ((waveform['frame_gap_us'] * 1000.0
                   + (waveform['chirps'] - 1) * waveform['chirp_period_us'] * 1000.0
                   + waveform['packet_words'] * waveform['word_ns'])
                  / (1.0 + waveform['clocks']['link_ppm_end'] * 1.0e-6))
    for frame in frames:
        index = frame['index']
        number = frame['number'] & 0xFFF
        if frame['outcome'] == 'passed':
            ends = [item['end'] for item in timing['datagrams']
                    if item['type'] in (TYPE_MAP, TYPE_CELL) and item['frame'] == number
                    and item['flags'] & FLAG_LAST]
        else:
            ends = [item['end'] for item in timing['datagrams']
                    if item['type'] == TYPE_STATUS and item['frame'] == number]
        if len(ends) != 1:
            results.add('output', False, frame=frame['number'], outcome=frame['outcome'],
                        reason='%d closing datagrams' % len(ends))
            continue
        own_end = mark_time(timing, 'f%dend' % index)
        if index + 1 < len(frames):
            deadline = mark_time(timing, 'f%dend' % (index + 1))
            basis = 'measured'
        else:
            deadline = own_end + nominal_ns
            basis = 'nominal'
        results.add('output', ends[0] <= deadline, frame=frame['number'], outcome=frame['outcome'],
                    done_us=(ends[0] - own_end) / 1000.0, deadline_us=(deadline - own_end) / 1000.0,
                    margin_us=(deadline - ends[0]) / 1000.0, deadline_basis=basis)


def calibration_writes(words, writes):
    """The first COMMIT after the factor writes, and the last write of each
    factor before it. No factor may be written after it."""
    channels = [write['address'] - FACTOR_ADDRESS for write in writes]
    first = next((index for index, channel in enumerate(channels) if 0 <= channel < len(words)), None)
    if first is None:
        raise Unchecked('no factor write')
    commits = [index for index, write in enumerate(writes[first:], first)
               if write['address'] == COMMIT_ADDRESS]
    if not commits:
        raise Unchecked('no COMMIT after the first factor write')
    if any(0 <= channel < len(words) for channel in channels[commits[0]:]):
        raise Unchecked('a factor write after the COMMIT that takes the factors')
    factor_writes = [(channel, write) for write, channel
                     in zip(writes[first:commits[0]], channels[first:commits[0]])
                     if 0 <= channel < len(words)]
    return writes[commits[0]], factor_writes


def numbers(values):
    return ','.join(str(value) for value in values) or 'none'


def commit_window(waveform, timing, commit):
    """The pass in which the commit's SPI frame lies, or None."""
    return next((window for window in pass_windows(waveform, timing).values()
                 if window and window[0] < commit['start'] and commit['end'] < window[1]), None)


def check_calibration(results, waveform, timing):
    words = waveform['calibration']['words']
    frames = waveform['frames']
    commit, factor_writes = calibration_writes(words, timing['writes'])
    pending = dict(factor_writes)
    factors_ok = all(channel in pending and pending[channel]['data'] == word
                     and pending[channel]['status'] == SPI_OK for channel, word in enumerate(words))
    identity = [channel for channel, word in enumerate(words) if word == FACTOR_IDENTITY]

    # The commit and the table build it starts must lie inside one pass,
    # with factor writes in it too
    window = commit_window(waveform, timing, commit)

    def inside(start, end):
        return window is not None and window[0] < start and end < window[1]

    in_pass = [write for _, write in factor_writes if inside(write['start'], write['end'])]
    builds = timing['builds']
    build_ok = (len(builds) == 1 and inside(*builds[0])
                and commit['start'] < builds[0][0] < commit['end'])

    # A frame whose chirp-0 header comes before the commit keeps the old
    # table, and one that comes the lead time after its end takes the new
    lead_ns = (COMMIT_LEAD_NS + waveform['calibration']['build_cycles'] * 1000.0 / PROC_MHZ
               / (1.0 + waveform['clocks']['ref_ppm'] * 1.0e-6))
    mismatched = []
    for frame in frames:
        header = mark_time(timing, 'f%dc0' % frame['index'])
        expected = (False if header < commit['start'] else
                    True if header > commit['end'] + lead_ns else None)
        if frame['calibrated'] != expected:
            mismatched.append(frame['number'])
    calibrated = [frame for frame in frames if frame['calibrated'] and frame['outcome'] == 'passed']
    unchanged = [frame['number'] for frame in calibrated if frame['calibration_changes'] == 0]

    # One table swap, at the chirp-0 header of the first calibrated frame
    first = next((frame['index'] for frame in frames if frame['calibrated']), None)
    swaps = timing['swaps']
    header = mark_time(timing, 'f%dc0' % first) if first is not None else None
    swap_ok = (header is not None and len(swaps) == 1
               and header <= swaps[0] < mark_time(timing, 'f%dc1' % first))

    ok = (factors_ok and not identity and commit['status'] == SPI_OK and window is not None
          and bool(in_pass) and build_ok and swap_ok and not mismatched and bool(calibrated)
          and not unchanged)
    results.add('calibration', ok, factors=len(pending), factors_ok=factors_ok,
                identity=len(identity), factor_writes_in_pass=len(in_pass),
                commit_status='%02x' % commit['status'],
                commit_in_pass_us=(commit['start'] - window[0]) / 1000.0 if window else 'none',
                pass_end_after_commit_us=(window[1] - commit['end']) / 1000.0 if window else 'none',
                builds=len(builds),
                build_in_pass_us=('%.3f to %.3f' % tuple((time - window[0]) / 1000.0 for time in builds[0])
                                  if builds and window else 'none'),
                lead_ns=lead_ns, swaps=len(swaps),
                swap_after_header_us=(swaps[0] - header) / 1000.0 if swaps and header else 'none',
                calibrated_frames=numbers(frame['number'] for frame in calibrated),
                changed_datagrams=numbers(frame['calibration_changes'] for frame in calibrated),
                mismatched=numbers(mismatched), unchanged=numbers(unchanged))


def commit_after(writes, first, what):
    """The first COMMIT write after write index first."""
    commits = [write for write in writes[first + 1:] if write['address'] == COMMIT_ADDRESS]
    if not commits:
        raise Unchecked('no COMMIT after the %s writes' % what)
    return commits[0]


def committed_frames(waveform, timing, commit, key):
    """Frames whose setting does not match the commit: one whose chirp-0
    header comes before the commit must be without it, one whose header
    comes the lead time after the commit's end must have it."""
    lead_ns = COMMIT_LEAD_NS / (1.0 + waveform['clocks']['ref_ppm'] * 1.0e-6)
    mismatched = []
    for frame in waveform['frames']:
        header = mark_time(timing, 'f%dc0' % frame['index'])
        expected = (False if header < commit['start'] else
                    True if header > commit['end'] + lead_ns else None)
        if frame[key] != expected:
            mismatched.append(frame['number'])
    return mismatched


def check_profile(results, waveform, timing):
    """Every profile entry and table mode written before the commit that
    takes them, which is the calibration's or one of its own, in a pass with
    the calibration, and the profile used from the first frame after that
    commit, changing every profiled frame that passes."""
    entries = waveform['profile']['entries']
    frames = waveform['frames']
    writes = timing['writes']
    if waveform['profile']['own_commit']:
        last = max((index for index, write in enumerate(writes)
                    if 0 <= write['address'] - PROFILE_ADDRESS < len(entries)), default=None)
        if last is None:
            raise Unchecked('no profile write')
        commit = commit_after(writes, last, 'profile')
    else:
        commit, _ = calibration_writes(waveform['calibration']['words'], writes)
    written = {}
    modes = []
    factors = []
    for write in writes:
        if write['end'] >= commit['start']:
            break
        if 0 <= write['address'] - PROFILE_ADDRESS < len(entries):
            written[write['address'] - PROFILE_ADDRESS] = write
        elif write['address'] == MODE_ADDRESS:
            modes.append(write)
        elif write['address'] == COMMIT_ADDRESS:
            factors = []
        elif 0 <= write['address'] - FACTOR_ADDRESS < len(waveform['calibration']['words']):
            factors.append(write)
    entries_ok = all(r in written and written[r]['data'] == value and written[r]['status'] == SPI_OK
                     for r, value in enumerate(entries))
    mode_ok = bool(modes) and modes[-1]['data'] == 1 and modes[-1]['status'] == SPI_OK
    alone = waveform['profile']['own_commit']
    in_pass = commit_window(waveform, timing, commit) is not None
    mismatched = committed_frames(waveform, timing, commit, 'profiled')
    apart = [frame['number'] for frame in frames if frame['profiled'] != frame['calibrated']]
    profiled = [frame for frame in frames if frame['profiled'] and frame['outcome'] == 'passed']
    unchanged = [frame['number'] for frame in profiled if frame['profile_changes'] == 0]

    # A profile of its own is committed with no factor written since the
    # commit before it; one taken by the calibration's commit comes in a
    # pass and with the calibrated frames
    if alone:
        placed = not factors and commit['status'] == SPI_OK
    else:
        placed = in_pass and not apart
    ok = entries_ok and mode_ok and placed and not mismatched and bool(profiled) and not unchanged
    results.add('profile', ok, entries=len(written), entries_ok=entries_ok, mode_ok=mode_ok,
                commit='own' if alone else 'calibration', factors_in_commit=len(factors) if alone else 'all',
                commit_in_pass=in_pass, profiled_frames=numbers(frame['number'] for frame in profiled),
                changed_datagrams=numbers(frame['profile_changes'] for frame in profiled),
                apart_from_calibration=numbers(apart), mismatched=numbers(mismatched),
                unchanged=numbers(unchanged))


def largest_windows(control):
    """Doppler, range and peak tests enabled, and both windows at T 8, G 3."""
    return control & 0xB == 0xB and control >> 4 & 0xFF == 0xEE


def check_detection(results, waveform, timing, limit_us):
    """The CFAR_CONTROL and CFAR_SCALE writes and their commit in a pass, the
    setting used from the first frame after it and changing every frame
    that passes with it, every test enabled with the largest windows, and
    the pass time of those frames against the limit."""
    detection = waveform['detection']
    writes = timing['writes']
    taken = [index for index, write in enumerate(writes)
             if write['address'] == CONTROL_ADDRESS and write['data'] == detection['control']]
    if not taken:
        raise Unchecked('no CFAR_CONTROL write of 0x%08x' % detection['control'])
    control = writes[taken[-1]]
    commit = commit_after(writes, taken[-1], 'CFAR_CONTROL')
    scales = [write for write in writes if write['address'] == SCALE_ADDRESS and write['end'] < commit['start']]
    words_ok = (control['status'] == SPI_OK and bool(scales) and scales[-1]['data'] == detection['scale']
                and scales[-1]['status'] == SPI_OK and commit['status'] == SPI_OK)
    window = commit_window(waveform, timing, commit)
    mismatched = committed_frames(waveform, timing, commit, 'detected')
    detected = [frame for frame in waveform['frames'] if frame['detected'] and frame['outcome'] == 'passed']
    unchanged = [frame['number'] for frame in detected if frame['detection_changes'] == 0]
    windows = pass_windows(waveform, timing)
    times = [(windows[frame['index']][1] - windows[frame['index']][0]) / 1000.0
             for frame in detected if windows.get(frame['index'])]
    longest = max(times) if times else None
    ok = (words_ok and largest_windows(detection['control']) and window is not None and not mismatched
          and bool(detected) and not unchanged and len(times) == len(detected) and longest <= limit_us)
    results.add('detection', ok, control='%03x' % detection['control'], scale='%08x' % detection['scale'],
                largest_windows=largest_windows(detection['control']), words_ok=words_ok,
                commit_in_pass_us=(commit['start'] - window[0]) / 1000.0 if window else 'none',
                detected_frames=numbers(frame['number'] for frame in detected),
                changed_datagrams=numbers(frame['detection_changes'] for frame in detected),
                mismatched=numbers(mismatched), unchanged=numbers(unchanged),
                pass_us=longest if longest is not None else 'none', limit_us=limit_us,
                margin_us=limit_us - longest if longest is not None else 'none')


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description='Check one full-rate run')
    parser.add_argument('case_dir', help='case directory with the run outputs')
    parser.add_argument('--pass-limit-us', type=float, default=PASS_LIMIT_US)
    parser.add_argument('--commit', default='unknown')
    args = parser.parse_args(argv)

    results = Results('unknown')
    try:
        waveform = read_json(os.path.join(args.case_dir, 'waveform.json'))
        summary = read_json(os.path.join(args.case_dir, 'summary.json'))
        results.variant = '%s-%s' % (waveform['geometry'], waveform['clocking'])
        timing = read_timing(os.path.join(args.case_dir, 'timing.txt'))
        plan = LinkPlan(waveform)
    except (Unchecked, KeyError, ValueError) as error:
        results.add('inputs', False, reason=str(error))
    else:
        results.note('run', commit=args.commit)
        steps = [
            ('simulation',   lambda: check_run(results, args.case_dir, timing)),
            ('marks',        lambda: check_marks(results, timing)),
            ('clocking',     lambda: check_clocking(results, waveform)),
            ('clock',        lambda: check_clocks(results, waveform, timing, plan)),
            ('waveform',     lambda: check_waveform(results, waveform, timing, plan)),
            ('fifo',         lambda: check_fifo(results, waveform, timing)),
            ('datagrams',    lambda: check_datagrams(results, summary, timing)),
            ('pass',         lambda: check_passes(results, waveform, timing, args.pass_limit_us)),
            ('output',       lambda: check_output(results, waveform, timing)),
            ('calibration',  lambda: check_calibration(results, waveform, timing)),
            ('profile',      lambda: check_profile(results, waveform, timing)),
            ('detection',    lambda: check_detection(results, waveform, timing, args.pass_limit_us)),
        ]
        for name, step in steps:
            try:
                step()
            except (Unchecked, KeyError, ValueError, OSError, ZeroDivisionError) as error:
                results.add(name, False, reason=str(error))

    if os.path.isdir(args.case_dir):
        with open(os.path.join(args.case_dir, 'results.json'), 'w') as handle:
            json.dump({'variant': results.variant, 'commit': args.commit, 'records': results.records},
                      handle, indent=1)
    passed, failed = results.counts()
    print('%s: %d passed, %d failed' % (results.variant, passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == '__main__':
    sys.exit(main())
