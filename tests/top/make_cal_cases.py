#!/usr/bin/env python3
# ============================================================================
# make_cal_cases.py
# Writes the top-level calibration cases
# ============================================================================

"""Writes tests/cases/top/cal_*.json.

    python3 tests/top/make_cal_cases.py           write every case
    python3 tests/top/make_cal_cases.py --check   fail if a file differs
"""

import argparse
import json
import math
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))
from rdp_model import fixed, geometry  # noqa: E402

CASES = os.path.join(ROOT, 'tests', 'cases', 'top')
GENERATOR = 'tests/top/make_cal_cases.py'

IDENTITY = [fixed.FACTOR_ONE, 0]
ID_VALUE = 0x52445001

# ENGINE_STATUS bits
PAGE, SWAP, COMPLETE, OWED, TABLE, CALIBRATED, WRITTEN = (1 << bit for bit in range(7))
ALL_BITS = 0x7F


# ---------------------------------------------------------------------------
# Factors and scenes
# ---------------------------------------------------------------------------

def factor_set(name, seed):
    """Gains uniform in 0.5 to 1.9, phases uniform over the circle."""
    channels = geometry.get(name).nv
    rng = np.random.default_rng(seed)
    gains = rng.uniform(0.5, 1.9, channels)
    phases = rng.uniform(-math.pi, math.pi, channels)
    return [list(fixed.factor_parts(fixed.quantize_factor(g * complex(math.cos(p), math.sin(p)))))
            for g, p in zip(gains, phases)]


def word(factor):
    return fixed.factor_word(*factor)


def changed(factors, channel, seed):
    """The set with one channel's factor replaced."""
    result = [list(f) for f in factors]
    result[channel] = factor_set('test', seed)[channel]
    return result


def inverse_errors(factors):
    """Channel gain and phase errors that the factors correct."""
    errors = []
    for re, im in factors:
        g = complex(re, im) / fixed.FACTOR_ONE
        e = 1.0 / g
        errors.append([round(abs(e), 6), round(math.degrees(math.atan2(e.imag, e.real)), 4)])
    return errors


SCENES = [
    {'targets': [[1, 2, 0.5], [4, -3, 0.6]], 'noise': 40},
    {'targets': [[3, 1, 0.5], [6, -1, 0.7]], 'noise': 40},
    {'targets': [[5, -4, 0.6], [0, 3, 0.4]], 'noise': 40},
    {'targets': [[2, 0, 0.5], [7, -2, 0.6]], 'noise': 40},
]


def scene(index):
    return SCENES[index % len(SCENES)]


# ---------------------------------------------------------------------------
# Case file
# ---------------------------------------------------------------------------

def dump(case):
    """JSON in the layout of the hand-written cases: one frame, host step or
    output entry a line, None in the host list for a blank line."""
    parts = []
    for key, value in case.items():
        if key in ('frames', 'host', 'output'):
            lines, blank = [], False
            for item in value:
                if item is None:
                    blank = True
                    continue
                lines.append(('\n' if blank else '') + '    ' + json.dumps(item))
                blank = False
            parts.append('  "%s": [\n%s\n  ]' % (key, ',\n'.join(lines)))
        else:
            parts.append('  "%s": %s' % (key, json.dumps(value)))
    return '{\n' + ',\n'.join(parts) + '\n}\n'


def make_case(description, name, settings, frames, host, output, timeout_us, ci=None,
              generator=GENERATOR):
    case = {'description': description + ' Written by %s.' % generator, 'geometry': name}
    if ci is not None:
        case['ci'] = ci
    case.update({'settings': settings, 'frames': frames, 'host': host, 'output': output,
                 'timeout_us': timeout_us})
    return case


def status(value, mask=ALL_BITS):
    return ['read', 'ENGINE_STATUS', value, mask]


def swap_and_frame(point):
    """Host steps that check a finished build, send the held frame and
    check its table swap."""
    return [status(TABLE | CALIBRATED),
            ['poll', 'LINK_STATUS', 1, 1],
            ['go', point],
            ['wait_pass', point + 1],
            status(CALIBRATED),
            ['wait_idle', 5000]]


def new_frame_after_reset(index):
    """Output of a frame after a proc or link reset between frames: the link
    gap datagram names it and the frame before."""
    return [{'gap': [index, index - 1]}, {'frame': index}]


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def commit_lead():
    """Proximity: a commit with factors inside the lead time, a proc reset in
    mid-build and commits refused while a build is owed or a swap pending."""
    g0, g1 = factor_set('proximity', 11), factor_set('proximity', 12)
    t0, t1, t2 = 70000, 100000, 40000
    targets = {'targets': [[5, 3, 0.4], [20, -10, 0.5], [40, 25, 0.3], [41, -31, 0.45]], 'noise': 30}
    frames = [
        {'number': 20, 'hold': 1, 'calibration': g0, 'scene': targets},
        {'number': 21, 'idle_before': 1500, 'calibration': g0, 'scene': targets},
        {'number': 22, 'idle_before': 1500, 'calibration': g1, 'threshold': t2, 'scene': targets},
    ]
    host = [
        status(SWAP | COMPLETE),
        ['factors', g0],
        status(SWAP | COMPLETE | WRITTEN),
        ['arm_reset', 'proc', 'commit', 300, 1000, 1000],
        ['write', 'COMMIT', 1],
        ['wait_armed'],
        status(SWAP | COMPLETE | OWED),
        ['write', 'COMMIT', 1, 'refusal'],
        status(SWAP | COMPLETE | TABLE),
        ['poll', 'LINK_STATUS', 1, 1],
        ['go', 1],
        None,
        ['wait_word', {'frame': 0, 'chirp': 2}],
        status(PAGE | CALIBRATED),
        ['read', 'THRESHOLD_ACTIVE', t0],
        ['factors', g1],
        ['write', 'THRESHOLD', t1],
        status(PAGE | CALIBRATED | WRITTEN),
        ['wait_pass', 1],
        ['split_write', 'COMMIT', 1],
        ['wait_word', {'frame': 1, 'chirp': 0, 'after': -45}],
        ['finish_write'],
        ['require_before', {'frame': 1, 'chirp': 0, 'after': -16}],
        None,
        ['wait_word', {'frame': 1, 'chirp': 4}],
        status(PAGE | TABLE | CALIBRATED),
        ['read', 'THRESHOLD_ACTIVE', t0],
        ['write', 'THRESHOLD', t2],
        ['write', 'COMMIT', 1, 'refusal'],
        status(PAGE | TABLE | CALIBRATED),
        ['wait_pass', 2],
        ['read', 'THRESHOLD_ACTIVE', t0],
        None,
        ['wait_pass', 3],
        ['read', 'THRESHOLD_ACTIVE', t2],
        status(PAGE | CALIBRATED),
        ['wait_idle', 20000],
        ['read', 'FRAMES_PASSED', 3],
        ['read', 'FRAMES_DROPPED', 0],
    ]
    output = [{'gap': [0, None]}, {'frame': 0}, {'frame': 1}, {'frame': 2}]
    return make_case(
        'Proximity variant. A proc reset in the middle of a build keeps the build owed and restarts it, '
        'and COMMIT is refused while it is owed and while its table swap is pending. A commit with new '
        'factors and threshold accepted about 3 us before a chirp-0 header, inside the 7.9 us lead time, '
        'leaves that frame with the old table and threshold, and the next frame takes both. A threshold '
        'written after the build has ended is pending, so the swap loads it, while its own commit is '
        'refused.',
        'proximity', {'threshold': t0, 'window': 'hamming'}, frames, host, output, 6000, ci=True)


def proc_reset_build():
    """Proc resets at chosen cycles after a commit with factors: one in the
    middle of the build, the rest around its end."""
    g = factor_set('test', 21)
    delays = [32] + list(range(58, 79))
    frames = [{'number': 100, 'calibration': g, 'scene': scene(0)}]
    host = [['wait_pass', 1], ['wait_idle', 5000], status(CALIBRATED)]
    output = [{'gap': [0, None]}, {'frame': 0}]
    for point, delay in enumerate(delays, 1):
        g = changed(g, point % 8, 100 + point)
        channel = point % 8
        frames.append({'number': 100 + point, 'hold': point, 'calibration': g, 'scene': scene(point)})
        host += [
            None,
            ['write', 'CAL_FACTOR+%d' % channel, word(g[channel])],
            ['arm_reset', 'proc', 'commit', delay, 1000, 1000],
            ['write', 'COMMIT', 1],
            ['wait_armed'],
        ] + swap_and_frame(point)
        output += new_frame_after_reset(point)
    host += [['read', 'FRAMES_DROPPED', 0]]
    return make_case(
        'proc soft reset set 1 ns after proc cycle 32 and after each of cycles 58 to 78 following the '
        'commit of a changed factor, so it meets the build in its middle and in the cycles around its '
        'end, the first cycle after the end included. Each time the build is finished after the '
        'release, the table swap is pending, and the next frame uses the new factors.',
        'test', {'threshold': 20000, 'calibration': frames[0]['calibration']}, frames, host, output,
        3000)


def ctrl_reset_access():
    """Factor writes and COMMIT in the first frame after a board reset, then
    a commit of one factor and the next frame."""
    g = changed([IDENTITY] * 8, 2, 31)
    offsets = [-150, -100, -50, 0, 20, 40, 60, 80, 100, 150, 250, 400]
    host = [['wait_pass', 1], ['wait_idle', 5000]]

    # A write that is done sets the written record
    for index, offset in enumerate(offsets):
        value = word([9000 + 7 * index, -3000 - index])
        host += [['reset_race_write', 'CAL_FACTOR+5', value, offset, 1],
                 ['poll', 'ID', ID_VALUE],
                 ['race_effect', 'ENGINE_STATUS', 1, WRITTEN, 0]]
    host += [['sweep_check', 1, 1, 60], None]
    for offset in offsets:
        host += [['write', 'CAL_FACTOR+2', word(g[2])],
                 status(WRITTEN),
                 ['reset_race_write', 'COMMIT', 1, offset, 2],
                 ['poll', 'ID', ID_VALUE],
                 ['race_effect', 'ENGINE_STATUS', 2, 0, 0]]
    host += [['sweep_check', 2, 1, 60], None]

    # The frame shows the other factors at 1.0 after the reset
    host += [
        ['board_reset', 300],
        ['poll', 'ID', ID_VALUE],
        status(0),
        ['read', 'CAL_FACTOR+0', word(IDENTITY)],
        ['read', 'CAL_FACTOR+7', word(IDENTITY)],
        ['write', 'THRESHOLD', 20000],
        ['write', 'CAL_FACTOR+2', word(g[2])],
        status(WRITTEN),
        ['write', 'COMMIT', 1],
        status(TABLE),
        ['poll', 'LINK_STATUS', 1, 1],
        ['go', 1],
        ['wait_pass', 2], ['wait_idle', 20000],
        status(CALIBRATED),
        ['read', 'FRAMES_PASSED', 1],
    ]
    frames = [
        {'number': 200, 'calibration': factor_set('test', 30), 'scene': scene(0)},
        {'number': 201, 'hold': 1, 'calibration': g, 'scene': scene(1)},
    ]
    output = [{'gap': [0, None]}, {'frame': 0}, {'seq_reset': True}, {'gap': [1, None]}, {'frame': 1}]
    return make_case(
        'Factor writes and COMMIT in SPI frames begun from 150 ns before the end of a board reset to '
        '400 ns after it: a write is refused and leaves the written record clear, or done and sets '
        'it. A refused or done COMMIT finds the written record clear and starts no build. Factor '
        'reads after the reset return 1.0. One factor committed after a later board reset counts for the next '
        'frame, built with every other factor at 1.0.',
        'test', {'threshold': 20000, 'calibration': frames[0]['calibration']}, frames, host, output,
        3000)


def proc_reset_access():
    """COMMIT or a factor write in the first cycles after a proc reset ends."""
    g = factor_set('test', 41)
    offsets = [-150, -120, -60, -30, 0, 20, 40, 80, 150, 250]
    frames = [{'number': 300, 'calibration': g, 'scene': scene(0)},
              {'number': 301, 'hold': 1, 'calibration': g, 'scene': scene(1)}]
    host = [
        ['wait_pass', 1], ['wait_idle', 5000],
        ['reset_pulse', 'proc', 500],
        ['calibrate', 'proc'],
        ['poll', 'LINK_STATUS', 1, 1],
        ['go', 1], ['wait_pass', 2], ['wait_idle', 5000],
    ]
    output = [{'gap': [0, None]}, {'frame': 0}] + new_frame_after_reset(1)
    for point, offset in enumerate(offsets, 2):
        channel = point % 8
        g = changed(g, channel, 400 + point)
        if point % 2 == 0:
            host += [
                None,
                ['write', 'CAL_FACTOR+%d' % channel, word(g[channel])],
                ['split_write', 'COMMIT', 1],
                ['arm_reset', 'proc', 'now', 0, 0, 500],
                ['finish_write_at', 'proc', offset, 1],
                ['wait_armed'],
                ['race_effect', 'ENGINE_STATUS', 1, TABLE | CALIBRATED, CALIBRATED | WRITTEN],
                ['write', 'COMMIT', 1, 'any'],
            ]
        else:
            host += [
                None,
                ['split_write', 'CAL_FACTOR+%d' % channel, word(g[channel])],
                ['arm_reset', 'proc', 'now', 0, 0, 500],
                ['finish_write_at', 'proc', offset, 2],
                ['wait_armed'],
                ['race_effect', 'ENGINE_STATUS', 2, CALIBRATED | WRITTEN, CALIBRATED],
                ['write', 'CAL_FACTOR+%d' % channel, word(g[channel])],
                ['write', 'COMMIT', 1],
            ]
        host += swap_and_frame(point)
        frames.append({'number': 300 + point, 'hold': point, 'calibration': g, 'scene': scene(point)})
        output += new_frame_after_reset(point)
    host += [None, ['sweep_check', 1, 1, 60], ['sweep_check', 2, 1, 60]]
    return make_case(
        'COMMIT with a factor written, or a factor write, finished from 150 ns before to 250 ns after '
        'the end of a proc soft reset: refused with no effect or done. A done COMMIT starts the build '
        'and a later one is refused while the swap is pending, a refused one leaves the written record '
        'set and the later one is done. A done factor write sets the written record and a refused one '
        'leaves it clear. Every next frame uses the new factor.',
        'test', {'threshold': 20000, 'calibration': frames[0]['calibration']}, frames, host, output,
        3000)


def other_reset_access():
    """Engine accesses in the first cycles after eth_tx, eth_rx and link resets."""
    g = factor_set('test', 51)
    g1 = changed(g, 3, 501)
    g2 = changed(g1, 6, 502)
    offsets = [-60, -20, 0, 20, 40, 80, 150]
    host = [['wait_pass', 1], ['wait_idle', 5000], ['reset_pulse', 'eth_tx', 300], ['calibrate', 'eth_tx']]
    for index, offset in enumerate(offsets):
        value = word([12000 + 11 * index, 2000 + index])
        host += [['split_write', 'CAL_FACTOR+3', value],
                 ['arm_reset', 'eth_tx', 'now', 0, 0, 300],
                 ['finish_write_at', 'eth_tx', offset, 1],
                 ['wait_armed']]
    host += [
        ['sweep_check', 1, 0, 0],
        ['write', 'CAL_FACTOR+3', word(g1[3])],
        ['split_write', 'COMMIT', 1],
        ['arm_reset', 'eth_tx', 'now', 0, 0, 300],
        ['finish_write_at', 'eth_tx', 0, 2],
        ['wait_armed'],
        ['sweep_check', 2, 0, 0],
        status(TABLE | CALIBRATED),
        None,
        ['link_release_sweep', {'register': 'ENGINE_STATUS', 'value': TABLE | CALIBRATED, 'slot': 3,
                                'min_refused': 0, 'tolerance': 0,
                                'offsets': [-400, -100, -50, 0, 50, 100, 400]}],
        ['rx_release_sweep', {'register': 'ENGINE_STATUS', 'value': TABLE | CALIBRATED, 'slot': 4,
                              'min_refused': 0, 'tolerance': 0,
                              'offsets': [-300, -100, -30, 0, 30, 60, 150]}],
        ['poll', 'LINK_STATUS', 1, 1],
        ['go', 1], ['wait_pass', 2], ['wait_idle', 5000],
        status(CALIBRATED),
        None,
        ['write', 'CAL_FACTOR+6', word(g2[6])],
        ['split_write', 'COMMIT', 1],
        ['rxc_stop', 2000],
        ['finish_write_at', 'eth_rx', 0, 5],
        ['rxc_resume_wait'],
        ['sweep_check', 5, 0, 0],
        status(TABLE | CALIBRATED),
        ['go', 2], ['wait_pass', 3], ['wait_idle', 20000],
        status(CALIBRATED),
    ]
    frames = [{'number': 400, 'calibration': g, 'scene': scene(0)},
              {'number': 401, 'hold': 1, 'calibration': g1, 'scene': scene(1)},
              {'number': 402, 'hold': 2, 'calibration': g2, 'scene': scene(2)}]
    output = [{'gap': [0, None]}, {'frame': 0}, {'seq_reset': True}, {'gap': [1, 0]}, {'frame': 1},
              {'frame': 2}]
    return make_case(
        'Engine accesses from the first cycles after eth_tx, link and eth_rx resets, whose releases do '
        'not touch proc: factor writes and COMMIT after an eth_tx soft reset and ENGINE_STATUS reads '
        'after link and eth_rx clock stops are all done, and the next frames use the committed '
        'factors.',
        'test', {'threshold': 20000, 'calibration': g}, frames, host, output, 3000)


def spi_during_pass():
    """Factor writes and COMMIT over SPI while a pass runs."""
    g0, g1 = factor_set('test', 61), factor_set('test', 62)
    t0, t1 = 60000, 100000
    frames = [
        {'number': 500, 'hold': 1, 'calibration': g0, 'scene': scene(0)},
        {'number': 501, 'hold': 2, 'calibration': g0, 'scene': scene(1)},
        {'number': 502, 'hold': 3, 'calibration': g1, 'threshold': t1, 'scene': scene(2)},
    ]
    host = [
        status(TABLE),
        ['go', 1],
        ['split_write', 'CAL_FACTOR+3', word(g1[3])],
        ['wait_word', {'frame': 0, 'last_sample': True, 'after': 6}],
        ['finish_write'],
        ['written_in_pass', 'CAL_FACTOR+3', 1],
        ['wait_pass', 1],
        ['factors', g1],
        ['write', 'THRESHOLD', t1],
        status(CALIBRATED | WRITTEN),
        None,
        ['go', 2],
        ['split_write', 'COMMIT', 1],
        ['wait_word', {'frame': 1, 'last_sample': True, 'after': 6}],
        ['finish_write'],
        ['written_in_pass', 'COMMIT', 1],
        ['wait_pass', 2],
        ['read', 'THRESHOLD_ACTIVE', t0],
        status(TABLE | CALIBRATED),
        ['wait_idle', 5000],
        None,
        ['go', 3],
        ['wait_pass', 3],
        ['read', 'THRESHOLD_ACTIVE', t1],
        status(CALIBRATED),
        ['wait_idle', 20000],
        ['read', 'FRAMES_PASSED', 3],
    ]
    output = [{'gap': [0, None]}, {'frame': 0}, {'frame': 1}, {'frame': 2}]
    return make_case(
        'A factor written during a pass does not change that pass, and factors written without a '
        'commit do not change the next frame. A COMMIT during a pass leaves the pass its table and '
        'threshold, and the next FILL entry after the build swaps the table and loads the threshold.',
        'test', {'threshold': t0, 'calibration': g0}, frames, host, output, 1500)


def window_commits():
    """Window pages and factors committed apart and together."""
    g1, g2, g3 = factor_set('test', 71), factor_set('test', 72), factor_set('test', 73)
    t0, t1, t3 = 60000, 100000, 40000
    frames = [
        {'number': 600, 'hold': 1, 'scene': scene(0)},
        {'number': 601, 'hold': 2, 'scene': scene(1)},
        {'number': 602, 'hold': 3, 'calibration': g1, 'threshold': t1, 'window': 'flat', 'scene': scene(2)},
        {'number': 603, 'hold': 4, 'calibration': g2, 'threshold': t1, 'window': 'flat', 'scene': scene(3)},
        {'number': 604, 'hold': 5, 'calibration': g2, 'threshold': t1, 'window': 'hamming',
         'scene': scene(0)},
        {'number': 605, 'hold': 6, 'calibration': g3, 'threshold': t3, 'window': 'blackman',
         'scene': scene(1)},
    ]
    host = [
        status(0),
        ['split_write', 'COMMIT', 1],
        ['go', 1],
        ['finish_at_fill', {'frame': 0, 'chirp': 0}, 5],
        ['wait_pass', 1], ['wait_idle', 5000],
        None,
        ['configure', {'window': 'flat', 'threshold': t1}],
        status(SWAP | COMPLETE),
        ['factors', g1],
        status(SWAP | COMPLETE | WRITTEN),
        ['split_write', 'COMMIT', 1],
        ['go', 2],
        ['finish_at_fill', {'frame': 1, 'chirp': 0}, -20],
        ['fill_offset_range', -40, -5],
        status(SWAP | COMPLETE | TABLE),
        ['read', 'THRESHOLD_ACTIVE', t0],
        ['wait_pass', 2], ['wait_idle', 5000],
        None,
        ['go', 3],
        ['wait_pass', 3],
        status(PAGE | CALIBRATED),
        ['read', 'THRESHOLD_ACTIVE', t1],
        ['factors', g2],
        ['write', 'COMMIT', 1],
        status(PAGE | TABLE | CALIBRATED),
        ['configure', {'window': 'hamming', 'commit': False}],
        ['write', 'COMMIT', 1, 'refusal'],
        status(PAGE | COMPLETE | TABLE | CALIBRATED),
        ['wait_idle', 5000],
        None,
        ['go', 4],
        ['wait_word', {'frame': 3, 'chirp': 2}],
        status(PAGE | COMPLETE | CALIBRATED),
        ['write', 'COMMIT', 1],
        status(PAGE | SWAP | COMPLETE | CALIBRATED),
        ['wait_pass', 4], ['wait_idle', 5000],
        ['go', 5],
        ['wait_pass', 5], ['wait_idle', 5000],
        status(CALIBRATED),
        None,
        ['configure', {'window': 'blackman', 'threshold': t3, 'calibration': g3}],
        status(SWAP | COMPLETE | TABLE | CALIBRATED),
        ['go', 6],
        ['wait_pass', 6], ['wait_idle', 20000],
        status(PAGE | CALIBRATED),
        ['read', 'THRESHOLD_ACTIVE', t3],
    ]
    output = [{'gap': [0, None]}] + [{'frame': index} for index in range(6)]
    return make_case(
        'Window and factors committed apart and together. A complete window page committed well ahead '
        'waits with the threshold when a commit with factors comes 20 proc cycles before the FILL '
        'entry, and all three take effect together one frame later. A window page written after a '
        'commit with factors cannot be committed while the table swap is pending, and is committed '
        'after it. A window page, threshold and factors in one commit take effect together.',
        'test', {'threshold': t0}, frames, host, output, 2000)


def fill_race():
    """COMMIT with factors, threshold and a window page aimed at the cycle of
    a FILL entry."""
    windows = ['flat', 'hamming', 'blackman', 'ramp', 'hann', 'flat', 'hamming', 'ramp']
    thresholds = [100000, 40000, 80000, 50000, 120000, 70000, 90000, 60000]
    g0, t0 = factor_set('test', 81), 60000
    g, threshold, window = g0, t0, 'hann'
    frames = [{'number': 700, 'hold': 1, 'calibration': g, 'scene': scene(0)}]
    host = [['go', 1], ['wait_pass', 1], ['wait_idle', 5000]]
    for attempt, (window_next, threshold_next) in enumerate(zip(windows, thresholds)):
        old = (g, threshold, window)
        channel = attempt % 8
        g = changed(g, channel, 800 + attempt)
        threshold, window = threshold_next, window_next
        race, swap = 2 * attempt + 1, 2 * attempt + 2
        frames.append({'number': 700 + race, 'hold': race + 1, 'calibration': old[0], 'threshold': old[1],
                       'window': old[2], 'scene': scene(race)})
        frames.append({'number': 700 + swap, 'hold': swap + 1, 'calibration': g, 'threshold': threshold,
                       'window': window, 'scene': scene(swap)})
        host += [
            None,
            ['configure', {'window': window, 'threshold': threshold, 'commit': False}],
            ['write', 'CAL_FACTOR+%d' % channel, word(g[channel])],
            ['split_write', 'COMMIT', 1],
            ['go', race + 1],
            ['finish_at_fill', {'frame': race, 'chirp': 0}, 0],
            ['wait_pass', race + 1], ['wait_idle', 5000],
            status(PAGE * (attempt % 2) | SWAP | COMPLETE | TABLE | CALIBRATED),
            ['go', swap + 1],
            ['wait_pass', swap + 1], ['wait_idle', 5000],
            status(PAGE * ((attempt + 1) % 2) | CALIBRATED),
            ['read', 'THRESHOLD_ACTIVE', threshold],
        ]
    host += [None, ['fill_race_check', 2]]
    output = [{'gap': [0, None]}] + [{'frame': index} for index in range(len(frames))]
    return make_case(
        'A COMMIT with a changed factor, a new threshold and a complete window page aimed at the cycle '
        'of a FILL entry, eight times: that frame keeps the old table, threshold and window, the build '
        'runs, and the next FILL entry swaps all three. At least two commits must reach the engine in '
        'the cycle of the FILL entry.',
        'test', {'threshold': t0, 'calibration': g0}, frames, host, output, 3000)


# Factor seed and first frame number of each domain's case
RESET_CASES = {'ctrl': (91, 1100), 'proc': (92, 1200), 'link': (93, 1300), 'eth_tx': (94, 1400),
               'eth_rx': (95, 1500)}


def domain_reset(domain):
    """One domain's reset in the middle of a build and during traffic. A
    test-geometry frame with few cells sends two datagrams."""
    seed, base = RESET_CASES[domain]
    g0 = factor_set('test', seed)
    g1 = changed(g0, 2, seed + 10)
    g2 = changed([IDENTITY] * 8, 5, seed + 20)
    g3 = changed(g1, 6, seed + 30)
    threshold = 20000
    uncalibrated = {'calibration': [IDENTITY] * 8, 'threshold': fixed.THRESHOLD_RESET}
    frames = [{'number': base, 'calibration': g0, 'scene': scene(0)}]
    host = [['wait_pass', 1], ['wait_idle', 5000],
            ['write', 'CAL_FACTOR+2', word(g1[2])],
            ['arm_reset', domain, 'commit', 32, 1000, 2000],
            ['write', 'COMMIT', 1, 'any' if domain == 'ctrl' else 'ok'],
            ['wait_armed']]
    output = [{'gap': [0, None]}, {'frame': 0}]

    # Reset in the middle of the build
    if domain == 'ctrl':
        host += [['poll', 'ID', ID_VALUE],
                 status(0),
                 ['read', 'CAL_FACTOR+2', word(IDENTITY)],
                 ['read', 'THRESHOLD', fixed.THRESHOLD_RESET]]
        frames.append(dict({'number': base + 1, 'hold': 1, 'scene': scene(1)}, **uncalibrated))
        output += [{'seq_reset': True}, {'gap': [1, None]}, {'frame': 1}]
    else:
        host += [status(TABLE | CALIBRATED), ['read', 'CAL_FACTOR+2', word(g1[2])]]
        frames.append({'number': base + 1, 'hold': 1, 'calibration': g1, 'scene': scene(1)})
        output += {'proc': new_frame_after_reset(1), 'link': new_frame_after_reset(1),
                   'eth_tx': [{'seq_reset': True}, {'frame': 1}], 'eth_rx': [{'frame': 1}]}[domain]
    host += [['poll', 'LINK_STATUS', 1, 1],
             ['go', 1], ['wait_pass', 2], ['wait_idle', 5000],
             status(0 if domain == 'ctrl' else CALIBRATED)]

    # Reset during traffic with the table loaded
    host.append(None)
    if domain == 'ctrl':
        frames.append({'number': base + 2, 'hold': 2, 'calibration': g2, 'threshold': threshold,
                       'scene': scene(2)})
        frames.append(dict({'number': base + 3, 'hold': 3, 'scene': scene(3)}, **uncalibrated))
        host += [['write', 'THRESHOLD', threshold],
                 ['write', 'CAL_FACTOR+5', word(g2[5])],
                 status(WRITTEN),
                 ['write', 'COMMIT', 1],
                 ['go', 2],
                 ['wait_tx', 6, 600],
                 ['board_reset', 300],
                 ['poll', 'ID', ID_VALUE],
                 status(0),
                 ['read', 'CAL_FACTOR+0', word(IDENTITY)]]
        output += [{'frame': 2, 'cut': 0}, {'seq_reset': True}, {'gap': [3, None]}, {'frame': 3}]
    else:
        frames.append({'number': base + 2, 'hold': 2, 'calibration': g1, 'scene': scene(2)})
        frames.append({'number': base + 3, 'hold': 3, 'calibration': g1, 'scene': scene(3)})
        host.append(['go', 2])
        if domain == 'proc':
            host += [['split_write', 'SOFT_RESET', 1],
                     ['wait_word', {'frame': 2, 'chirp': 5, 'word': 3}],
                     ['finish_write'],
                     ['write', 'SOFT_RESET', 0]]
            output += [{'gap': [2, 1]}, {'status': 2, 'reason': 'proc_reset'}, {'frame': 3}]
        elif domain == 'link':
            host += [['wait_word', {'frame': 2, 'chirp': 5, 'word': 2}],
                     ['arm_reset', 'link', 'now', 0, 0, 2000],
                     ['wait_armed']]
            output += [{'status': 2, 'reason': 'link_lost'}, {'gap': [3, 2]}, {'frame': 3}]
        elif domain == 'eth_tx':
            host += [['wait_tx', 5, 600],
                     ['tx_reset', 500]]
            output += [{'frame': 2, 'cut': 0}, {'seq_reset': True}, {'frame': 3}]
        else:
            host += [['wait_word', {'frame': 2, 'chirp': 5, 'word': 2}],
                     ['arm_reset', 'eth_rx', 'now', 0, 0, 2000],
                     ['wait_armed']]
            output += [{'frame': 2}, {'frame': 3}]
        host.append(status(CALIBRATED))
    passes = 3 if domain in ('proc', 'link') else 4
    host += [['poll', 'LINK_STATUS', 1, 1],
             ['wait_idle', 5000],
             ['go', 3], ['wait_pass', passes], ['wait_idle', 20000],
             status(0 if domain == 'ctrl' else CALIBRATED)]

    # A proc reset during a pass, at two points 8 cycles apart so that the
    # spectra in flight belong to either transmitter
    if domain == 'proc':
        for aborted, cycles in ((4, 60), (6, 68)):
            frames.append({'number': base + aborted, 'hold': aborted, 'calibration': g1,
                           'scene': scene(aborted)})
            frames.append({'number': base + aborted + 1, 'hold': aborted + 1, 'calibration': g1,
                           'scene': scene(aborted + 1)})
            host += [None,
                     ['arm_reset', 'proc', 'pass', cycles, 1000, 1000],
                     ['go', aborted],
                     ['wait_armed'],
                     status(CALIBRATED),
                     ['poll', 'LINK_STATUS', 1, 1],
                     ['go', aborted + 1], ['wait_pass', passes + 1], ['wait_idle', 20000]]
            output += [{'gap': [aborted, aborted - 1]}, {'status': aborted, 'reason': 'proc_reset'},
                       {'frame': aborted + 1}]
            passes += 1

    # The pending factors kept through the resets, built with one more
    if domain != 'ctrl':
        last = len(frames)
        frames.append({'number': base + last, 'hold': last, 'calibration': g3, 'scene': scene(last)})
        host += [None,
                 ['write', 'CAL_FACTOR+6', word(g3[6])],
                 status(CALIBRATED | WRITTEN),
                 ['write', 'COMMIT', 1],
                 status(TABLE | CALIBRATED),
                 ['go', last], ['wait_pass', passes + 1], ['wait_idle', 20000],
                 status(CALIBRATED)]
        output.append({'frame': last})

    effects = {
        'ctrl': 'clears the factors, the written record, the build and the calibrated flags, so the next '
                'frame is uncalibrated with the default threshold until factors are committed again. One '
                'factor committed after the reset is built with every other factor at 1.0',
        'proc': 'abandons the build, which runs again after the release, and keeps the factors and the '
                'table through resets during a frame and during two passes. A factor committed after the '
                'resets is built with the factors written before them',
    }
    how = 'board reset' if domain == 'ctrl' else '%s soft reset' % domain
    return make_case(
        'A %s 32 proc cycles after a commit with a changed factor, in the middle of the build, and '
        'another during traffic with the table loaded. It %s.'
        % (how, effects.get(domain, 'leaves the build, the factors and the table alone. A factor '
                                    'committed after the resets is built with the factors written '
                                    'before them')),
        'test', {'threshold': threshold, 'calibration': g0}, frames, host, output, 2000)


def full(name, number, seed):
    """Full geometry, two frames, calibration committed before the first."""
    factors = factor_set(name, seed)
    errors = inverse_errors(factors)
    if name == 'forward':
        sweeps = [{'first_range': 0, 'range_step': 1, 'repeat': 4, 'repeat_offset': 32, 'amplitude': 0.25},
                  {'first_range': 3, 'range_step': 5, 'amplitude': 0.3}]
    else:
        sweeps = [{'first_range': 0, 'range_step': 1, 'repeat': 2, 'repeat_offset': 32, 'amplitude': 0.25},
                  {'first_range': 1, 'range_step': 1, 'amplitude': 0.3}]
    frames = [
        {'number': number, 'cells': [256, 65535],
         'scene': {'sweep': sweeps[0], 'noise': 30, 'channel_errors': errors}},
        {'number': (number + 1) % 4096, 'idle_before': 1500, 'cells': [1, 256],
         'scene': {'sweep': sweeps[1], 'noise': 30, 'channel_errors': errors}},
    ]
    host = [
        ['wait_pass', 1], ['pass_cycles', 1],
        ['wait_pass', 2], ['pass_cycles', 2],
        ['read', 'THRESHOLD_ACTIVE', 20000],
        status(PAGE | CALIBRATED),
        ['read', 'CAL_FACTOR+%d' % (len(factors) - 1), word(factors[-1])],
        ['wait_idle', 20000],
        ['read', 'FRAMES_PASSED', 2],
        ['read', 'FRAMES_DROPPED', 0],
        ['read', 'FRAMES_SENT', 2],
    ]
    output = [{'gap': [0, None]}, {'frame': 0}, {'frame': 1}]
    return make_case(
        '%s variant, two back-to-back frames with targets on every signed Doppler bin centre, '
        'channel gain and phase errors, a Hamming window, and a threshold and the factors that '
        'correct the errors (gains 0.5 to 1.9, phases over the circle) committed over SPI.'
        % name.capitalize(),
        name, {'threshold': 20000, 'window': 'hamming', 'calibration': factors}, frames, host, output,
        4000, ci=True)


def cases():
    result = {
        'cal_commit_lead': commit_lead(),
        'cal_proc_reset_build': proc_reset_build(),
        'cal_ctrl_reset_access': ctrl_reset_access(),
        'cal_proc_reset_access': proc_reset_access(),
        'cal_other_reset_access': other_reset_access(),
        'cal_spi_during_pass': spi_during_pass(),
        'cal_window_commits': window_commits(),
        'cal_fill_race': fill_race(),
        'cal_forward_full': full('forward', 4000, 111),
        'cal_proximity_full': full('proximity', 4094, 112),
    }
    for domain in ('ctrl', 'proc', 'link', 'eth_tx', 'eth_rx'):
        result['cal_reset_%s' % domain] = domain_reset(domain)
    return result


def write_cases(written, generator, description, argv=None):
    parser = argparse.ArgumentParser(description=description, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--check', action='store_true', help='compare instead of writing')
    args = parser.parse_args(argv)
    stale = []
    for name, case in written.items():
        path = os.path.join(CASES, name + '.json')
        text = dump(case)
        if args.check:
            if not os.path.isfile(path) or open(path).read() != text:
                stale.append(name)
        else:
            with open(path, 'w') as handle:
                handle.write(text)
    if stale:
        print('not as written by %s: %s' % (generator, ' '.join(stale)))
        return 1
    return 0


def main(argv=None):
    return write_cases(cases(), GENERATOR, __doc__, argv)


if __name__ == '__main__':
    sys.exit(main())
