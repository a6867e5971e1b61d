#!/usr/bin/env python3
# =============================================================================
# prepare.py
# Full-rate case directory from a waveform case
# =============================================================================

import argparse
import copy
import json
import os
import shutil
import sys
from fractions import Fraction

import numpy as np

from rdp_model import fixed, geometry, stimulus
from rdp_model.geometry import RECEIVERS

WORDS_PER_US = Fraction(480, 32)


def words_of(microseconds, what):
    words = Fraction(microseconds).limit_denominator(1000) * WORDS_PER_US
    if words.denominator != 1:
        raise ValueError('%s of %s us is not a whole number of link words' % (what, microseconds))
    return int(words)


# -----------------------------------------------------------------------------
# Waveform to stream spacing
# -----------------------------------------------------------------------------

def expand(case, geom):
    """Stimulus case with the idle words that give the waveform's timing."""
    waveform = case['waveform']
    period_words = words_of(waveform['chirp_period_us'], 'chirp period')
    gap_words = words_of(waveform['frame_gap_us'], 'frame gap')
    packet_words = geom.nr + 2
    if period_words <= packet_words:
        raise ValueError('chirp period shorter than a packet')

    expanded = copy.deepcopy(case)
    for index, frame in enumerate(expanded['frames']):
        if 'chirp_gap' in frame or 'idle_before' in frame or 'chirps' in frame:
            raise ValueError('frame %d sets its own spacing' % index)
        frame['chirp_gap'] = period_words - packet_words

        # build_stream already follows every frame with one idle word
        if index > 0:
            frame['idle_before'] = gap_words - 1
    return expanded, period_words, gap_words, packet_words


# -----------------------------------------------------------------------------
# Link word marks
# -----------------------------------------------------------------------------

def stream_positions(case, geom):
    # Positions do not depend on the sample values, so zero cubes are enough
    zeros = [np.zeros((geom.nc, geom.nr, RECEIVERS, 2), dtype=np.int64) for _ in case['frames']]
    _, positions = stimulus.build_stream(case, geom, case['frames'], zeros)
    return positions


def mark_lines(positions):
    marks = []
    for index, position in enumerate(positions):
        for chirp, start in position['starts'].items():
            marks.append((start, 'f%dc%d' % (index, chirp)))
        marks.append((position['last_sample'] + 1, 'f%dlast' % index))
        marks.append((position['last_sample'] + 2, 'f%dend' % index))
    marks.sort()
    return ['%d %s' % mark for mark in marks]


def event_summary(case, positions, geom):
    events = []
    for event in case.get('events', []):
        at = event['at']
        entry = {'kind': event['kind'], 'frame': at['frame'], 'chirp': at.get('chirp', 0),
                 'word': stimulus.resolve_position(at, positions, geom)}
        if event['kind'] == 'link_stop':
            entry['ns'] = event['ns']
        inside = [index for index, position in enumerate(positions)
                  if min(position['starts'].values()) < entry['word'] <= position['last_sample']]
        entry['place'] = 'frame %d' % inside[0] if inside else 'between frames'
        events.append(entry)
    return events


def frame_outcomes(case):
    outcomes = {}
    for entry in case.get('output', []):
        if 'frame' in entry:
            outcomes[entry['frame']] = 'passed'
        elif 'status' in entry and entry['status'] is not None:
            outcomes[entry['status']] = entry['reason']
    return outcomes


# -----------------------------------------------------------------------------
# Clocking
# -----------------------------------------------------------------------------

def corner_offsets(clocks, corner):
    """Offsets in ppm of one corner, each clock at the edge of its tolerance."""
    sign = clocks['corners'][corner]
    tolerance = clocks['tolerance_ppm']
    return {'ref_ppm': -sign * tolerance['ref'],
            'link_ppm': sign * tolerance['link'],
            'rxc_ppm': sign * tolerance['rxc']}


def clocking_plan(path, clocking):
    """Offsets in ppm at the start and end of the stream.

    A ramp holds the reference at nominal and moves the link clock and
    eth_rxc from one corner's offset against the reference's clocks to the
    other's."""
    with open(path) as handle:
        clocks = json.load(handle)
    if clocking in clocks['corners']:
        offsets = corner_offsets(clocks, clocking)
        return dict(offsets, link_ppm_end=offsets['link_ppm'], rxc_ppm_end=offsets['rxc_ppm'])
    if clocking not in clocks.get('ramps', {}):
        raise ValueError('no clocking %s in %s' % (clocking, path))
    first, last = [corner_offsets(clocks, corner) for corner in clocks['ramps'][clocking]]
    return {'ref_ppm': 0,
            'link_ppm': first['link_ppm'] - first['ref_ppm'],
            'link_ppm_end': last['link_ppm'] - last['ref_ppm'],
            'rxc_ppm': first['rxc_ppm'] - first['ref_ppm'],
            'rxc_ppm_end': last['rxc_ppm'] - last['ref_ppm']}


# -----------------------------------------------------------------------------
# Calibration commit
# -----------------------------------------------------------------------------

def commit_calibration(case, geom):
    """Host steps that write the factors and commit them, and the frames
    that the case expects to be calibrated."""
    spec = case.pop('calibration_commit')
    factors = spec['factors']
    case['host'] = [['wait_word', spec['writes_from']], ['factors', factors],
                    ['write', 'COMMIT', 1]] + case['host']
    for index, frame in enumerate(case['frames']):
        if 'calibration' in frame:
            raise ValueError('frame %d sets its own calibration' % index)
        if index >= spec['first_frame']:
            frame['calibration'] = factors
    return {'words': fixed.factor_words(geom, factors), 'first_frame': spec['first_frame'],
            'build_cycles': 4 * geom.ntx * geom.nd}


# -----------------------------------------------------------------------------
# Profile and detection commits
# -----------------------------------------------------------------------------

def passes_before(case, index):
    """Frames before frame index that the case expects to pass."""
    outcomes = frame_outcomes(case)
    return sum(1 for frame in range(index) if outcomes.get(frame) == 'passed')


def insert_steps(case, steps, position):
    """Host steps placed before the wait for the pass of the first passing
    frame at or after the position's frame, so that they run in order with
    the case's own steps."""
    wait = ['wait_pass', passes_before(case, position['frame']) + 1]
    index = case['host'].index(wait) if wait in case['host'] else 0
    case['host'][index:index] = [['wait_word', position]] + steps


def mark_frames(case, key, value, first_frame):
    for index, frame in enumerate(case['frames']):
        if key in frame:
            raise ValueError('frame %d sets its own %s' % (index, key))
        if index >= first_frame:
            frame[key] = value


def commit_profile(case, geom):
    """Host steps that write a profile and select table mode, and the frames
    that the case expects to use the profile. The entries join the case's
    points (range bin, entry) by straight lines. The profile is taken by the
    calibration's commit, or with own_commit by a COMMIT of its own after
    the writes."""
    spec = case.pop('profile_commit')
    bins, values = zip(*spec['points'])
    entries = [int(round(value)) for value in np.interp(np.arange(geom.nr), bins, values)]
    steps = [['write', 'PROFILE+%d' % r, value] for r, value in enumerate(entries)]
    steps.append(['write', 'THRESHOLD_MODE', 1])
    own = bool(spec.get('own_commit'))
    if own:
        insert_steps(case, steps + [['write', 'COMMIT', 1]], spec['writes_from'])
    else:
        case['host'] = [['wait_word', spec['writes_from']]] + steps + case['host']
    mark_frames(case, 'profile', {'entries': entries}, spec['first_frame'])
    return {'entries': entries, 'first_frame': spec['first_frame'], 'own_commit': own}


def commit_detection(case):
    """Host steps that write CFAR_CONTROL and CFAR_SCALE and commit them, and
    the frames that the case expects to use the setting."""
    spec = case.pop('detection_commit')
    words = {'control': spec['control'], 'scale': spec['scale']}
    steps = [['write', 'CFAR_CONTROL', words['control']], ['write', 'CFAR_SCALE', words['scale']],
             ['write', 'COMMIT', 1]]
    insert_steps(case, steps, spec['writes_from'])
    mark_frames(case, 'detection', words, spec['first_frame'])
    return dict(words, first_frame=spec['first_frame'])


def expected_datagrams(path, info):
    """Bytes of every expected datagram, by frame number, type and sequence."""
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip() != 'E']
    return {(item['frame'], item['type'], item['seq']): line[4:]
            for item, line in zip(info['expected'], lines) if item['kind'] == 'D'}


def changes_without(case, geom, out, info, setting, name):
    """Datagrams of each frame that differ from the model's without the
    frames' setting. That expectation is kept as expect_<name>.txt, and the
    frames' limits on the cell count apply to the case's own."""
    plain = copy.deepcopy(case)
    for frame in plain['frames']:
        frame.pop(setting, None)
        frame.pop('cells', None)
    reference = os.path.join(out, name)
    plain_info = stimulus.generate(plain, geom, reference)
    kept = os.path.join(out, 'expect_%s.txt' % name)
    shutil.move(os.path.join(reference, 'expect.txt'), kept)
    shutil.rmtree(reference)
    own = expected_datagrams(os.path.join(out, 'expect.txt'), info)
    other = expected_datagrams(kept, plain_info)

    changes = {}
    for key in set(own) | set(other):
        if own.get(key) != other.get(key):
            changes[key[0]] = changes.get(key[0], 0) + 1
    return changes


# -----------------------------------------------------------------------------
# Case directory
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description='Write a full-rate testbench case directory')
    parser.add_argument('--case', required=True, help='waveform case JSON file')
    parser.add_argument('--out', required=True, help='case directory to write')
    parser.add_argument('--clocks', required=True, help='clock tolerance JSON file')
    parser.add_argument('--clocking', required=True, help='corner or ramp name in the clock file')
    args = parser.parse_args(argv)

    with open(args.case) as handle:
        case = json.load(handle)
    if 'clocks' in case:
        raise ValueError('the full-rate case sets its own clocks')
    case['clocks'] = clocking_plan(args.clocks, args.clocking)
    geom = geometry.get(case['geometry'])
    calibration = commit_calibration(case, geom)
    profile = commit_profile(case, geom)
    detection = commit_detection(case)
    expanded, period_words, gap_words, packet_words = expand(case, geom)

    info = stimulus.generate(expanded, geom, args.out)
    changes = changes_without(expanded, geom, args.out, info, 'calibration', 'uncalibrated')
    profile_changes = changes_without(expanded, geom, args.out, info, 'profile', 'scalar')
    detection_changes = changes_without(expanded, geom, args.out, info, 'detection', 'undetected')
    positions = stream_positions(expanded, geom)
    for frame, position in zip(info['frames'], positions):
        if frame['last_sample'] != position['last_sample']:
            raise ValueError('stream positions disagree with the generated stream')

    with open(os.path.join(args.out, 'marks.txt'), 'w') as handle:
        for line in mark_lines(positions):
            handle.write(line + '\n')
        handle.write('-1 E\n')

    outcomes = frame_outcomes(case)
    waveform = {
        'geometry': geom.name,
        'clocking': args.clocking,
        'clocks': case['clocks'],
        'chirps': geom.nc,
        'chirp_period_us': float(case['waveform']['chirp_period_us']),
        'frame_gap_us': float(case['waveform']['frame_gap_us']),
        'word_ns': 1000.0 / float(WORDS_PER_US),
        'packet_words': packet_words,
        'period_words': period_words,
        'gap_words': gap_words,
        'stream_words': info['stream_words'],
        'frames': [{'index': index, 'number': frame['number'],
                    'outcome': outcomes.get(index, 'none'),
                    'calibrated': 'calibration' in frame,
                    'calibration_changes': changes.get(frame['number'], 0),
                    'profiled': 'profile' in frame,
                    'profile_changes': profile_changes.get(frame['number'], 0),
                    'detected': 'detection' in frame,
                    'detection_changes': detection_changes.get(frame['number'], 0),
                    'cells': summary['cells'], 'saturated': summary['sat']}
                   for index, (frame, summary) in enumerate(zip(case['frames'], info['frames']))],
        'calibration': calibration,
        'profile': profile,
        'detection': detection,
        'events': event_summary(expanded, positions, geom),
    }
    with open(os.path.join(args.out, 'waveform.json'), 'w') as handle:
        json.dump(waveform, handle, indent=1)

    print('%s, %s clocking: %d frames, %d words (%.1f us), %d expected frames' % (
        os.path.basename(args.case), args.clocking, len(case['frames']), info['stream_words'],
        info['stream_us'], len(info['expected'])))
    return 0


if __name__ == '__main__':
    sys.exit(main())
