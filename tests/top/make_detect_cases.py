#!/usr/bin/env python3
# ============================================================================
# make_detect_cases.py
# Writes the top-level adaptive detection cases
# ============================================================================

"""Writes tests/cases/top/detect_*.json.

    python3 tests/top/make_detect_cases.py           write every case
    python3 tests/top/make_detect_cases.py --check   fail if a file differs

Every frame's list is worked out twice while a case is built, by the model
and by the listing rule of the specification as written below, and the two
must agree. The scene properties that a case relies on (ties, lists that a
test changes) are asserted as well, so --check also fails if they no longer
hold.
"""

import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rdp_model import engine, fixed, geometry, stimulus  # noqa: E402
from rdp_model.output import frame_payloads  # noqa: E402
import make_cal_cases  # noqa: E402
from make_cal_cases import ID_VALUE, changed, factor_set, word  # noqa: E402
from make_profile_cases import closing, every_frame, new_frame_after_reset, require  # noqa: E402

CASES = os.path.join(ROOT, 'tests', 'cases', 'top')
GENERATOR = 'tests/top/make_detect_cases.py'

# ENGINE_STATUS bits
TABLE, CALIBRATED, WRITTEN = 1 << 4, 1 << 5, 1 << 6

REFUSED = [0xB1, 0xFF]
BLANK = fixed.THRESHOLD_RESET
OFF = {'control': 0, 'scale': 0}


# ---------------------------------------------------------------------------
# Register words
# ---------------------------------------------------------------------------

TESTS = 'DRGP'
TRAINING_CODE = {2: 0, 4: 1, 8: 2}


def control_word(tests='', td=2, gd=0, tr=2, gr=0):
    """CFAR_CONTROL: D Doppler, R range, G greatest of, P peak."""
    word = sum(1 << TESTS.index(test) for test in tests)
    return word | TRAINING_CODE[td] << 4 | gd << 6 | TRAINING_CODE[tr] << 8 | gr << 10


def scale_word(doppler=0, range_=0):
    return range_ << 16 | doppler


def setting(tests='', doppler=0, range_=0, **windows):
    return {'control': control_word(tests, **windows), 'scale': scale_word(doppler, range_)}


# ---------------------------------------------------------------------------
# Listing rule
# ---------------------------------------------------------------------------

def passes(acc, control, scale):
    """Mask of the cells that pass every enabled test, floor left out."""
    s = np.asarray(acc, dtype=object)
    rows, columns = s.shape
    doppler_code, doppler_guard = control >> 4 & 3, control >> 6 & 3
    range_code, range_guard = control >> 8 & 3, control >> 10 & 3
    doppler_training, range_training = 2 << doppler_code, 2 << range_code
    doppler_scale, range_scale = scale & 0xFFF, scale >> 16 & 0xFFF
    mask = np.ones(s.shape, dtype=bool)

    if control & 1:
        window = range(doppler_guard + 1, doppler_guard + doppler_training + 1)
        training = sum(np.roll(s, -m, axis=1) + np.roll(s, m, axis=1) for m in window)
        mask &= s * 2 ** (doppler_code + 6) > doppler_scale * training

    if control & 2:
        window = range(range_guard + 1, range_guard + range_training + 1)
        for r in range(rows):
            sides = [sum(s[r + sign * m] for m in window) for sign in (-1, 1)
                     if 0 <= r + sign * window[-1] < rows]
            if len(sides) == 1:
                mask[r] &= s[r] * 2 ** (range_code + 5) > range_scale * sides[0]
            elif control & 4:
                mask[r] &= s[r] * 2 ** (range_code + 5) > range_scale * np.maximum(*sides)
            else:
                mask[r] &= s[r] * 2 ** (range_code + 6) > range_scale * (sides[0] + sides[1])

    # Rows beyond the frame hold -1, below every sum
    if control & 8:
        padded = np.full((rows + 2, columns), -1, dtype=object)
        padded[1:-1] = s
        for dr, dn in ((-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1)):
            other = np.roll(padded, -dn, axis=1)[1 + dr:rows + 1 + dr]
            mask &= s > other if (dr, dn) < (0, 0) else s >= other
    return mask


def listed(geom, acc, floor, detection):
    """(r, n) of every listed cell in list order."""
    above = np.asarray(acc) > np.asarray(engine.range_thresholds(geom, floor))[:, None]
    if detection['control'] & 0xF:
        above &= passes(acc, detection['control'], detection['scale'])
    order = [int(n) for n in fixed.bitrev_table(geom.nd)]
    return [(2 * p + odd, order[j]) for p in range(geom.nr // 2) for j in range(geom.nd)
            for odd in (0, 1) if above[2 * p + odd, order[j]]]


# ---------------------------------------------------------------------------
# Frames and model results
# ---------------------------------------------------------------------------

def quiet(targets):
    """Scene without noise, the same in every frame."""
    return {'targets': targets, 'noise': 0, 'phases': False}


def frame_sums(geom, frames, index):
    frame = frames[index]
    samples = stimulus.make_samples(geom, frame.get('scene', {}), seed=1000 + index)
    window = stimulus.window_values(geom, frame.get('window'))
    return engine.doppler_pass(geom, samples, window=window, calibration=frame.get('calibration')).acc


def model_results(geom, settings, frames):
    """Model result of every frame, checked against the listing rule."""
    defaults = stimulus.case_settings({'settings': settings})
    results = []
    for index, frame in enumerate(frames):
        samples = stimulus.make_samples(geom, frame.get('scene', {}), seed=1000 + index)
        result = stimulus.frame_result(geom, frame, samples, defaults)
        threshold = stimulus.frame_threshold(geom, frame, defaults)
        detection = frame.get('detection', defaults['detection']) or OFF
        cells = listed(geom, result.acc, threshold, detection)
        require([(cell.r, cell.n) for cell in result.cells] == cells[:fixed.CELL_LIST_SIZE]
                and result.cell_count == min(len(cells), fixed.COUNT_MAX),
                'frame %d: the model lists other cells than the listing rule' % index)
        results.append(result)
    return results


def changes(geom, acc, floor, one, other, text):
    """The two settings list different cells."""
    require(listed(geom, acc, floor, one) != listed(geom, acc, floor, other), text)


def floor_cells(geom, acc, floor):
    return listed(geom, acc, floor, OFF)


# ---------------------------------------------------------------------------
# Host steps and case file
# ---------------------------------------------------------------------------

def make_case(*fields, **options):
    return make_cal_cases.make_case(*fields, generator=GENERATOR, **options)


def write_detection(detection, commit=True):
    steps = [['write', 'CFAR_CONTROL', detection['control']], ['write', 'CFAR_SCALE', detection['scale']]]
    return steps + ([['write', 'COMMIT', 1]] if commit else [])


def read_active(detection):
    return [['read', 'CFAR_CONTROL_ACTIVE', detection['control']],
            ['read', 'CFAR_SCALE_ACTIVE', detection['scale']]]


def read_pending(detection):
    return [['read', 'CFAR_CONTROL', detection['control']], ['read', 'CFAR_SCALE', detection['scale']]]


def status(value):
    return ['read', 'ENGINE_STATUS', value, 0x7F]


def pass_and_count(passes, frame, results):
    return [['wait_pass', passes], ['read', 'CELL_COUNT', results[frame].cell_count]]


def run_frames(frames, results, first, settings):
    """Host steps that commit each frame's setting and threshold, run the
    frame and read the active copies, from frame first on."""
    host = []
    for index in range(first, len(frames)):
        frame = frames[index]
        detection = frame['detection']
        host += [None, *write_detection(detection, commit=False)]
        host.append(['write', 'THRESHOLD', frame.get('threshold', settings['threshold'])])
        host += [['write', 'COMMIT', 1],
                 ['go', index],
                 *pass_and_count(index + 1, index, results),
                 ['pass_cycles', index + 1],
                 *read_active(detection)]
    return host


def frame_by_frame(description, settings, frames, steps=()):
    """Test-geometry case whose first frame runs with the configuration and
    every later one with a commit of its own; steps come after the first."""
    geom = geometry.get('test')
    results = model_results(geom, settings, frames)
    host = [*pass_and_count(1, 0, results),
            ['pass_cycles', 1],
            *read_pending(settings.get('detection', OFF)),
            *read_active(settings.get('detection', OFF)),
            *steps]
    host += run_frames(frames, results, 1, settings)
    host += closing(len(frames))
    return make_case(description, 'test', settings, frames, host, every_frame(len(frames)), 2000)


def held_frames(base, scenes, threshold):
    """Frames sent one at a time, the first right after the configuration."""
    frames = [{'number': base + index, 'hold': index, 'threshold': threshold, 'scene': view}
              for index, view in enumerate(scenes)]
    del frames[0]['hold']
    return frames


# ---------------------------------------------------------------------------
# Scenes of the test geometry
# ---------------------------------------------------------------------------

# Main lobes with their Hann sidelobes, a weak target beside a strong one in
# range bin 4 and a target on bin 0, whose sidelobe lies across the wrap
DOPPLER_TARGETS = [[1, 2, 0.5], [4, -3, 0.6], [4, 1, 0.12], [6, 0, 0.3], [3, -4, 0.4]]

# A ridge over range bins 2 to 4, targets in the edge bins 0, 1, 6 and 7 and
# one in bin 5
RANGE_TARGETS = [[0, 3, 0.3], [1, -1, 0.15], [2, 1, 0.5], [3, 1, 0.45], [4, 1, 0.5], [5, -2, 0.35],
                 [6, -3, 0.2], [7, -1, 0.4]]

NOISE = 40
LOW_FLOOR = 150


def noisy(targets, seed):
    return {'targets': targets, 'noise': NOISE, 'seed': seed, 'phases': False}


def doppler_tie(geom, acc, floor, guard):
    """Cells above the floor with 64 s equal to a D for a whole scale a."""
    window = range(guard + 1, guard + 3)
    training = sum(np.roll(acc, -m, axis=1) + np.roll(acc, m, axis=1) for m in window)
    return tie_scales(acc, 64 * acc, training, floor)


def range_tie(geom, acc, floor, guard, greatest):
    """Cells above the floor of range bins with both sides complete where the
    range test's two sides of the comparison are equal for a whole scale."""
    window = range(guard + 1, guard + 3)
    lag = sum(np.roll(acc, m, axis=0) for m in window)
    lead = sum(np.roll(acc, -m, axis=0) for m in window)
    complete = np.zeros(acc.shape, dtype=bool)
    complete[window[-1]:geom.nr - window[-1]] = True
    training = np.maximum(lag, lead) if greatest else lag + lead
    left = (32 if greatest else 64) * acc
    return {cell: scale for cell, scale in tie_scales(acc, left, training, floor).items() if complete[cell]}


def tie_scales(acc, left, training, floor):
    ties = {}
    for r, n in np.argwhere((acc > floor) & (training > 0)):
        if left[r, n] % training[r, n] == 0 and 0 < left[r, n] // training[r, n] <= 0xFFF:
            ties[(int(r), int(n))] = int(left[r, n] // training[r, n])
    return ties


def tie_frame(geom, frames, index, floor, detection, find, text):
    """Sets the frame's scale to a tie of the first cell that has one: that
    cell fails at the tie and passes one step below it."""
    acc = frame_sums(geom, frames, index)
    ties = find(acc)
    require(ties, '%s: no tie in frame %d' % (text, index))
    cell, scale = sorted(ties.items())[0]
    tied = dict(detection, scale=detection['scale'](scale))
    below = dict(detection, scale=detection['scale'](scale - 1))
    require(cell not in listed(geom, acc, floor, tied) and cell in listed(geom, acc, floor, below),
            '%s: the tie of cell %r does not decide it' % (text, cell))
    frames[index]['detection'] = tied
    return cell, scale


# ---------------------------------------------------------------------------
# Cases of one test
# ---------------------------------------------------------------------------

def doppler():
    """The Doppler test alone at both guard counts of the test geometry, a
    tie, the scale limits and the register rules."""
    geom = geometry.get('test')
    frames = held_frames(1500, [noisy(DOPPLER_TARGETS, 11), noisy(DOPPLER_TARGETS, 11),
                                noisy(DOPPLER_TARGETS, 11), noisy(DOPPLER_TARGETS, 3006),
                                quiet(DOPPLER_TARGETS)], LOW_FLOOR)
    frames[0]['detection'] = OFF
    frames[1]['detection'] = setting('D', doppler=32)
    frames[2]['detection'] = setting('D', doppler=32, gd=1)
    tie = tie_frame(geom, frames, 3, LOW_FLOOR, {'control': control_word('D'), 'scale': scale_word},
                    lambda acc: doppler_tie(geom, acc, LOW_FLOOR, 0), 'doppler')
    frames[4]['detection'] = setting('D', doppler=0xFFF, gd=1)

    # Sidelobes fail at guard 0 and pass at guard 1, where the weak target
    # in range bin 4 loses to its neighbour's lobe
    acc = frame_sums(geom, frames, 0)
    floor = floor_cells(geom, acc, LOW_FLOOR)
    near = listed(geom, acc, LOW_FLOOR, frames[1]['detection'])
    far = listed(geom, acc, LOW_FLOOR, frames[2]['detection'])
    require((1, 1) in floor and (1, 1) not in near and (1, 1) in far, 'doppler: sidelobe (1, 1)')
    require((4, 1) in near and (4, 1) not in far, 'doppler: weak target (4, 1)')
    require((6, 7) in floor and (6, 7) not in near, 'doppler: sidelobe (6, 7) across the wrap')

    # Without noise the training cells of a lone target's main lobe are
    # empty, so the largest scale keeps those lobes alone
    acc = frame_sums(geom, frames, 4)
    alone = {(r, k % geom.nd) for r, k, _ in DOPPLER_TARGETS
             if [row for row, _, _ in DOPPLER_TARGETS].count(r) == 1}
    require(set(listed(geom, acc, LOW_FLOOR, frames[4]['detection'])) == alone,
            'doppler: the largest scale lists other cells than the lone main lobes')

    # Refused writes: a training code of 3, and windows that the test
    # geometry cannot hold, with and without a test enabled
    refused = [control_word('D') | 3 << 4, control_word('D', td=4), control_word('D', gd=2),
               control_word('', tr=4), control_word('', gr=3), control_word('DRGP', gd=1, gr=1) | 3 << 8]
    steps = [None]
    for value in refused:
        steps += [['write', 'CFAR_CONTROL', value, REFUSED], ['read', 'CFAR_CONTROL', 0]]
    steps += [
        ['write', 'CFAR_CONTROL', 0xFFFFF000 | control_word('D', gd=1)],
        ['read', 'CFAR_CONTROL', control_word('D', gd=1)],
        ['write', 'CFAR_CONTROL', control_word('D', gd=2), REFUSED],
        ['read', 'CFAR_CONTROL', control_word('D', gd=1)],
        ['write', 'CFAR_SCALE', 0xFFFFFFFF],
        ['read', 'CFAR_SCALE', 0x0FFF0FFF],
        ['write', 'CFAR_SCALE', 0xF000F000 | scale_word(5, 7)],
        ['read', 'CFAR_SCALE', scale_word(5, 7)],
        ['write', 'CFAR_CONTROL_ACTIVE', 0xFFF],
        ['write', 'CFAR_SCALE_ACTIVE', 0x0FFF0FFF],
        *read_active(OFF),
    ]
    return frame_by_frame(
        'The Doppler test alone on a scene with main lobes and Hann sidelobes, a weak target beside a '
        'strong one and a sidelobe across the index wrap, above a floor of 150 that most noise cells '
        'pass. A scale of 2.0 at guard 0 drops the sidelobes and keeps the weak target, guard 1 keeps '
        'the sidelobes and masks the weak target, a scale at which 64 s equals a_d D for cell %r of '
        'a frame drops that cell, and the largest scale without noise keeps the main lobes only. '
        'Writes of CFAR_CONTROL with a training code of 3 or a setting that the test geometry cannot '
        'hold are refused with 0xB1 whatever the enable bits, the unused bits of both registers read '
        'zero, and writes of the active copies have no effect.' % (tie[0],),
        {'threshold': LOW_FLOOR}, frames, steps)


def range_case(greatest):
    """The range test alone in one form at both guard counts of the test
    geometry, with a tie where both sides are complete."""
    geom = geometry.get('test')
    form = 'RG' if greatest else 'R'
    other = 'R' if greatest else 'RG'
    seed, guard = (2515, 1) if greatest else (2484, 0)
    frames = held_frames(1600 if greatest else 1700,
                         [noisy(RANGE_TARGETS, 21), noisy(RANGE_TARGETS, 21), noisy(RANGE_TARGETS, 21),
                          noisy(RANGE_TARGETS, seed), quiet(RANGE_TARGETS)], LOW_FLOOR)
    frames[0]['detection'] = setting('G' if greatest else '')
    frames[1]['detection'] = setting(form, range_=32)
    frames[2]['detection'] = setting(form, range_=32, gr=1)
    tie = tie_frame(geom, frames, 3, LOW_FLOOR,
                    {'control': control_word(form, gr=guard), 'scale': lambda scale: scale_word(0, scale)},
                    lambda acc: range_tie(geom, acc, LOW_FLOOR, guard, greatest), 'range')
    frames[4]['detection'] = setting(form, range_=0xFFF)

    acc = frame_sums(geom, frames, 0)
    floor = floor_cells(geom, acc, LOW_FLOOR)
    require(listed(geom, acc, LOW_FLOOR, frames[0]['detection']) == floor,
            'range: the form bit alone changes the list')
    for index in (1, 2):
        mine = frames[index]['detection']
        changes(geom, acc, LOW_FLOOR, mine, OFF, 'range: frame %d keeps the floor list' % index)
        changes(geom, acc, LOW_FLOOR, mine, dict(mine, control=mine['control'] ^ control_word(form)
                                                 ^ control_word(other)),
                'range: frame %d lists the same cells in the other form' % index)
    changes(geom, acc, LOW_FLOOR, frames[1]['detection'], frames[2]['detection'],
            'range: both guard counts list the same cells')

    # Edge bins have one complete side, which decides them in either form
    ridge = listed(geom, acc, LOW_FLOOR, frames[1]['detection'])
    require({(0, 3), (7, 7)} <= set(ridge) and (3, 1) not in ridge, 'range: edge targets or ridge')
    acc = frame_sums(geom, frames, 4)
    cells = set(listed(geom, acc, LOW_FLOOR, frames[4]['detection']))
    require(cells and cells < set(floor_cells(geom, acc, LOW_FLOOR)),
            'range: the largest scale lists no cell or every cell of the floor')

    name = 'greatest of' if greatest else 'cell averaging'
    return frame_by_frame(
        'The range test alone in the %s form on a scene with a ridge over range bins 2 to 4 and '
        'targets in the edge bins, whose one complete side decides them, above a floor of 150 that '
        'most noise cells pass. The form bit alone with no test enabled lists the floor\'s cells. '
        'A scale of 2.0 at guard 0 and 1 lists other cells than the floor and than the other form, '
        'a scale at which the two sides of the comparison are equal for cell %r at guard %d drops '
        'that cell, and the largest scale, on a frame without noise, lists some of the cells above the '
        'floor.' % (name, tie[0], guard),
        {'threshold': LOW_FLOOR, 'detection': frames[0]['detection']}, frames)


# PASS_CYCLES of the range scene with seed 21 and 38 listed cells, measured
# with CFAR_CONTROL 0, which takes the list path of release 1.2
RELEASE_CYCLES = 209


def form_alone():
    """The greatest-of bit without any test leaves the list and the pass
    cycle count as they are with CFAR_CONTROL 0."""
    geom = geometry.get('test')
    frames = held_frames(1750, [noisy(RANGE_TARGETS, 21)] * 2, LOW_FLOOR)
    frames[0]['detection'] = OFF
    frames[1]['detection'] = setting('G', range_=32, gr=1)
    acc = frame_sums(geom, frames, 0)
    require(listed(geom, acc, LOW_FLOOR, frames[1]['detection']) == floor_cells(geom, acc, LOW_FLOOR),
            'form_alone: the form bit changes the list')
    settings = {'threshold': LOW_FLOOR}
    results = model_results(geom, settings, frames)
    require(results[0].cell_count == 38, 'form_alone: the scene lists %d cells' % results[0].cell_count)
    host = [
        *pass_and_count(1, 0, results),
        ['read', 'PASS_CYCLES', RELEASE_CYCLES],
        *write_detection(frames[1]['detection']),
        ['go', 1],
        *pass_and_count(2, 1, results),
        ['read', 'PASS_CYCLES', RELEASE_CYCLES],
        *read_active(frames[1]['detection']),
        *closing(2),
    ]
    return make_case(
        'CFAR_CONTROL with the greatest-of bit set and every test disabled. Specification section 7.12 '
        'keeps the output and the pass cycle count of section 7.7 with every test disabled, so the '
        'frame lists the floor\'s cells and its pass takes the %d cycles of the same frame with '
        'CFAR_CONTROL 0.' % RELEASE_CYCLES,
        'test', settings, frames, host, every_frame(2), 1500)


# Peak scenes without noise: rows 2 and 3 the same, a target between two
# Doppler bins in row 5 and one across the index wrap in row 0
TIED = [[0, -0.5, 0.325], [2, 1, 0.5], [3, 1, 0.5], [5, 1.5, 0.3]]

# Rows 1 and 2 the same with a target between two bins (a 2 x 2 plateau),
# and targets one bin apart in rows 5 and 6 (a diagonal tie)
PLATEAU = [[1, -2.5, 0.38], [2, -2.5, 0.38], [5, 1, 0.31], [6, 2, 0.31]]


def peak():
    """The peak test alone on ties in every direction and on a noisy scene."""
    geom = geometry.get('test')
    floor = 1000
    frames = held_frames(1800, [quiet(TIED), quiet(TIED), quiet(PLATEAU), noisy(DOPPLER_TARGETS, 31)], floor)
    frames[0]['detection'] = OFF
    frames[1]['detection'] = frames[2]['detection'] = setting('P')
    frames[3]['detection'] = setting('P')
    frames[3]['threshold'] = LOW_FLOOR

    acc = frame_sums(geom, frames, 1)
    cells = set(listed(geom, acc, floor, frames[1]['detection']))
    pairs = [((2, 1), (3, 1)), ((5, 1), (5, 2)), ((0, 7), (0, 0))]
    for first, second in pairs:
        require(acc[first] == acc[second] and acc[first] > floor, 'peak: no tie of %r and %r' % (first, second))
        require(first in cells and second not in cells, 'peak: tie of %r and %r' % (first, second))
    acc = frame_sums(geom, frames, 2)
    cells = set(listed(geom, acc, floor, frames[2]['detection']))
    plateau = [(1, 5), (1, 6), (2, 5), (2, 6)]
    require(len({int(acc[cell]) for cell in plateau}) == 1, 'peak: no plateau')
    require(cells & set(plateau) == {(1, 5)}, 'peak: plateau')
    require(acc[5, 1] == acc[6, 2] and (5, 1) in cells and (6, 2) not in cells, 'peak: diagonal tie')
    acc = frame_sums(geom, frames, 3)
    changes(geom, acc, LOW_FLOOR, frames[3]['detection'], OFF, 'peak: the noisy frame keeps the floor list')

    return frame_by_frame(
        'The peak test alone. Without noise, rows 2 and 3 hold the same sums, a target between two '
        'Doppler bins gives two equal cells in row 5 and another in row 0 across the index wrap, '
        'and of each tie only the cell that comes first in (r, n) order is listed. Rows 1 and 2 '
        'with a target between two bins make a 2 x 2 plateau, of which cell (1, 5) is listed, and '
        'targets one bin apart in rows 5 and 6 a diagonal tie. The last frame has targets in noise '
        'above a floor of 150.',
        {'threshold': floor}, frames)


def combined():
    """Every test together at both guard counts and in both range forms."""
    geom = geometry.get('test')
    targets = [[1, 2, 0.5], [3, 1, 0.15], [3, -3, 0.6], [5, -1, 0.4], [6, -1, 0.45], [7, -1, 0.4]]
    frames = held_frames(1900, [noisy(targets, seed) for seed in (47, 47, 61, 66)], LOW_FLOOR)
    frames[0]['detection'] = setting('DRP', doppler=16, range_=12, gd=1, gr=1)
    frames[1]['detection'] = setting('DRGP', doppler=12, range_=20)
    frames[2]['detection'] = setting('DRGP', doppler=12, range_=20, gd=1)
    frames[3]['detection'] = setting('DRP', doppler=12, range_=20, gr=1)
    for index, frame in enumerate(frames):
        acc = frame_sums(geom, frames, index)
        mine = frame['detection']
        for test in 'DRP':
            changes(geom, acc, LOW_FLOOR, mine, dict(mine, control=mine['control'] & ~control_word(test)),
                    'combined: frame %d lists the same cells without test %s' % (index, test))

    return frame_by_frame(
        'Every test together on targets in noise above a floor of 150: a weak target beside a strong '
        'one in Doppler, a ridge along range at the last range bins and a lone target. The frames have '
        'guard 1 on both axes and cell averaging, guard 0 and greatest of, guard 1 in Doppler only '
        'with greatest of, and guard 1 in range only. In each frame every test drops a cell that the '
        'other two keep.',
        {'threshold': LOW_FLOOR, 'detection': frames[0]['detection']}, frames)


# ---------------------------------------------------------------------------
# Commit and resets
# ---------------------------------------------------------------------------

def written_in_pass(frame, register, value):
    return [['split_write', register, value],
            ['wait_word', {'frame': frame, 'last_sample': True, 'after': 6}],
            ['finish_write'],
            ['written_in_pass', register, 1]]


def commit_in_pass():
    """A setting written in one pass and committed in the next takes effect
    at the FILL entry after the commit, and a scale written after that
    commit needs one of its own."""
    geom = geometry.get('test')
    view = noisy(DOPPLER_TARGETS + [[2, 1, 0.45], [3, 1, 0.4]], 51)
    a = setting('D', doppler=32, range_=24)
    b_control = control_word('RP', gr=1)
    c_scale = scale_word(32, 40)
    b = {'control': b_control, 'scale': a['scale']}
    c = {'control': b_control, 'scale': c_scale}
    used = [a, a, a, b, c]
    frames = held_frames(2000, [view] * len(used), LOW_FLOOR)
    for frame, detection in zip(frames, used):
        frame['detection'] = detection

    acc = frame_sums(geom, frames, 0)
    changes(geom, acc, LOW_FLOOR, a, b, 'commit: A and B list the same cells')
    changes(geom, acc, LOW_FLOOR, b, c, 'commit: B and C list the same cells')

    settings = {'threshold': LOW_FLOOR, 'detection': a}
    results = model_results(geom, settings, frames)
    host = [
        *pass_and_count(1, 0, results),
        *read_active(a),
        None,
        ['go', 1],
        *written_in_pass(0 + 1, 'CFAR_CONTROL', b_control),
        *pass_and_count(2, 1, results),
        ['read', 'CFAR_CONTROL', b_control],
        *read_active(a),
        None,
        ['go', 2],
        *written_in_pass(2, 'COMMIT', 1),
        *pass_and_count(3, 2, results),
        *read_active(a),
        ['write', 'CFAR_SCALE', c_scale],
        ['wait_idle', 5000],
        None,
        ['go', 3],
        *pass_and_count(4, 3, results),
        *read_active(b),
        *read_pending(c),
        None,
        ['write', 'COMMIT', 1],
        ['go', 4],
        *pass_and_count(5, 4, results),
        *read_active(c),
        *closing(len(frames)),
    ]
    return make_case(
        'With setting A active, the CFAR_CONTROL of setting B is written during one pass and the '
        'commit is made during the next. Both passes and the one between keep A, and the FILL entry '
        'after the commit makes B active. A scale written after that commit is pending only, so the '
        'next frame has B with the old scale, and a commit of its own brings the new scale. Every '
        'frame has the same samples, and each of the settings lists other cells.',
        'test', settings, frames, host, every_frame(len(frames)), 2000)


ALL_TESTS = setting('DRP', doppler=24, range_=20, gd=1, gr=1)

# Settings cycled through by the sweeps, valid in the test geometry
SWEEP_CONTROLS = [control_word(tests, gd=gd, gr=gr) for tests, gd, gr in
                  (('D', 1, 0), ('RG', 0, 1), ('P', 1, 1), ('DR', 0, 0), ('DRGP', 1, 0), ('RP', 0, 1),
                   ('DP', 1, 1), ('R', 1, 0))]


# Proc cycle after the end of the engine's reset by which the earliest write
# of a sweep must reach the engine. After a proc reset the ctrl side refuses
# accesses until it sees the release, so about 11 cycles is the earliest an
# SPI write can come. After a board reset the SPI frame must begin after its
# end and lasts 6.4 us, so the earliest is about 646 cycles.
PROC_LAG = 16
CTRL_LAG = 660


def sweep_setting(point):
    return {'control': SWEEP_CONTROLS[point % len(SWEEP_CONTROLS)], 'scale': scale_word(16 + point, 12 + 2 * point)}


def reset_proc():
    """A proc reset in mid-frame and in the passes with every test on, then
    CFAR_CONTROL writes and commits finished around the end of a proc reset."""
    geom = geometry.get('test')
    write_offsets = list(range(-100, -35, 5)) + [-20, 0, 40, 120]
    commit_offsets = [-100, -90, -85, -80, -75, -70, -65, -60, 0, 100]
    aborts = [20, 60, 100, 130, 160, 190]
    g = factor_set('test', 61)
    settings = {'threshold': LOW_FLOOR, 'calibration': g, 'detection': ALL_TESTS}
    targets = DOPPLER_TARGETS + [[2, 1, 0.45], [3, 1, 0.4]]
    frames = [{'number': 2100, 'scene': noisy(targets, 61)}]
    host = [['wait_pass', 1], ['wait_idle', 5000], status(CALIBRATED)]
    output = [{'gap': [0, None]}, {'frame': 0}]
    passes = 1

    # Proc reset in the middle of a frame
    frames += [{'number': 2101, 'hold': 1, 'scene': noisy(targets, 62)},
               {'number': 2102, 'hold': 2, 'scene': noisy(targets, 63)}]
    host += [
        None,
        ['go', 1],
        ['split_write', 'SOFT_RESET', 1],
        ['wait_word', {'frame': 1, 'chirp': 5, 'word': 3}],
        ['finish_write'],
        ['write', 'SOFT_RESET', 0],
        *read_pending(ALL_TESTS),
        *read_active(ALL_TESTS),
        ['poll', 'LINK_STATUS', 1, 1],
        ['wait_idle', 5000],
        ['go', 2],
        ['wait_pass', 2],
        ['wait_idle', 5000],
    ]
    output += [{'gap': [1, 0]}, {'status': 1, 'reason': 'proc_reset'}, {'frame': 2}]
    passes += 1

    # Proc resets at points of the pass from the capture to the evaluation
    # of the last pairs, each followed by a frame that must start clean
    for cycles in aborts:
        aborted = len(frames)
        frames += [{'number': 2100 + aborted, 'hold': aborted, 'scene': noisy(targets, 60 + aborted)},
                   {'number': 2101 + aborted, 'hold': aborted + 1, 'scene': noisy(targets, 61 + aborted)}]
        host += [None,
                 ['arm_reset', 'proc', 'pass', cycles, 1000, 1000],
                 ['go', aborted],
                 ['wait_armed'],
                 *read_active(ALL_TESTS),
                 ['poll', 'LINK_STATUS', 1, 1],
                 ['go', aborted + 1],
                 ['wait_pass', passes + 1],
                 ['pass_cycles', passes + 1],
                 ['wait_idle', 5000]]
        output += [{'gap': [aborted, aborted - 1]}, {'status': aborted, 'reason': 'proc_reset'},
                   {'frame': aborted + 1}]
        passes += 1

    # CFAR_CONTROL writes finished around the release of proc_rst; each is
    # written back afterwards, so a refused write finds the old value
    host += [None, ['reset_pulse', 'proc', 500], ['calibrate', 'proc']]
    for point, offset in enumerate(write_offsets):
        value = sweep_setting(point)['control']
        host += [['split_write', 'CFAR_CONTROL', value],
                 ['arm_reset', 'proc', 'now', 0, 0, 500],
                 ['finish_write_at', 'proc', offset, 1],
                 ['wait_armed'],
                 ['race_effect', 'CFAR_CONTROL', 1, value, ALL_TESTS['control']],
                 ['write', 'CFAR_CONTROL', ALL_TESTS['control']]]
    host += [['sweep_check', 1, 1, 60], ['write_lag_check', PROC_LAG], ['poll', 'LINK_STATUS', 1, 1]]

    # Commits finished around the release, each with a new setting and a
    # changed factor. A commit that is taken starts a build, which refuses
    # the second commit, so the setting of the frame is always taken by the
    # first commit that the engine accepts.
    for point, offset in enumerate(commit_offsets):
        index = len(frames)
        detection = sweep_setting(point + 3)
        channel = point % 8
        g = changed(g, channel, 700 + point)
        frames.append({'number': 2100 + index, 'hold': index, 'calibration': g, 'detection': detection,
                       'scene': noisy(targets, 60 + index)})
        host += [None,
                 *write_detection(detection, commit=False),
                 ['write', 'CAL_FACTOR+%d' % channel, word(g[channel])],
                 ['split_write', 'COMMIT', 1],
                 ['arm_reset', 'proc', 'now', 0, 0, 500],
                 ['finish_write_at', 'proc', offset, 2],
                 ['wait_armed'],
                 ['race_effect', 'ENGINE_STATUS', 2, TABLE | CALIBRATED, CALIBRATED | WRITTEN],
                 ['write', 'COMMIT', 1, 'any'],
                 status(TABLE | CALIBRATED),
                 ['poll', 'LINK_STATUS', 1, 1],
                 ['go', index],
                 ['wait_pass', passes + 1],
                 status(CALIBRATED),
                 *read_active(detection),
                 ['wait_idle', 5000]]
        output += new_frame_after_reset(index)
        passes += 1
    host += [None, ['sweep_check', 2, 1, 60], ['write_lag_check', PROC_LAG], ['wait_idle', 20000]]

    for frame in frames:
        frame.setdefault('calibration', settings['calibration'])
        frame.setdefault('detection', ALL_TESTS)
    results = model_results(geom, settings, frames)
    require(all(result.cell_count > 0 for result in results), 'reset_proc: a frame lists nothing')
    return make_case(
        'Every test enabled. A proc soft reset in the middle of a frame and proc soft resets %s proc '
        'cycles after the start of a pass keep the setting, and the next frame after each starts '
        'clean. CFAR_CONTROL writes finished from 100 ns before to 120 ns after the end of a proc '
        'soft reset, 5 ns apart around the first that is taken, are refused with no effect or '
        'taken. Commits of a new setting with a changed factor finished from 100 ns before to 100 ns '
        'after it are refused or start a build, which refuses the second commit that follows, and '
        'the next frame has the setting of the commit that was taken. In each sweep the earliest '
        'write taken must reach the engine within %d proc cycles of the end of its reset.'
        % (', '.join(str(cycles) for cycles in aborts), PROC_LAG),
        'test', settings, frames, host, output, 4000)


def reset_ctrl():
    """A board reset during the output of a frame with every test on, one
    between a commit and its FILL entry, then CFAR_CONTROL writes and commits
    in SPI frames around the end of a board reset."""
    geom = geometry.get('test')
    offsets = [-150, -50, 0, 20, 40, 45, 50, 55, 60, 70, 80, 150, 400]
    threshold = LOW_FLOOR
    targets = DOPPLER_TARGETS + [[2, 1, 0.45], [3, 1, 0.4]]
    settings = {'threshold': threshold, 'detection': ALL_TESTS}
    other = setting('RGP', range_=30, gr=1)
    frames = [{'number': 2200, 'scene': noisy(targets, 71)},
              {'number': 2201, 'hold': 1, 'scene': noisy(targets, 72)},
              {'number': 2202, 'hold': 2, 'detection': OFF, 'scene': noisy(targets, 73)},
              {'number': 2203, 'hold': 3, 'detection': OFF, 'threshold': BLANK, 'scene': noisy(targets, 74)},
              {'number': 2204, 'hold': 4, 'detection': OFF, 'scene': noisy(targets, 75)}]
    acc = frame_sums(geom, frames, 2)
    changes(geom, acc, threshold, ALL_TESTS, OFF, 'reset_ctrl: every test on keeps the floor list')
    changes(geom, acc, threshold, other, OFF, 'reset_ctrl: the setting committed before the reset keeps the floor list')
    results = model_results(geom, dict(settings), frames)
    sent = 1 + len(frame_payloads(geom, frames[0]['number'], results[0], 1))

    # Board reset in the first datagram of frame 1
    host = [
        *pass_and_count(1, 0, results),
        *read_active(ALL_TESTS),
        None,
        ['go', 1],
        ['wait_tx', sent, 600],
        ['board_reset', 300],
        ['poll', 'ID', ID_VALUE],
        *read_pending(OFF),
        *read_active(OFF),
        ['write', 'THRESHOLD', threshold],
        ['write', 'COMMIT', 1],
        ['poll', 'LINK_STATUS', 1, 1],
        ['go', 2],
        *pass_and_count(3, 2, results),
        *read_active(OFF),
        ['wait_idle', 20000],
    ]
    output = [{'gap': [0, None]}, {'frame': 0}, {'frame': 1, 'cut': 0}, {'seq_reset': True},
              {'gap': [2, None]}, {'frame': 2}]

    # A setting committed and then cleared by a board reset before its FILL
    # entry; the next frame runs with the default threshold, the one after
    # with a threshold and every test off
    host += [
        None,
        *write_detection(other),
        ['board_reset', 300],
        ['poll', 'ID', ID_VALUE],
        *read_pending(OFF),
        ['poll', 'LINK_STATUS', 1, 1],
        ['go', 3],
        *pass_and_count(4, 3, results),
        *read_active(OFF),
        ['write', 'THRESHOLD', threshold],
        ['write', 'COMMIT', 1],
        ['go', 4],
        *pass_and_count(5, 4, results),
        *read_active(OFF),
        ['wait_idle', 20000],
    ]
    output += [{'seq_reset': True}, {'gap': [3, None]}, {'frame': 3}, {'frame': 4}]

    # CFAR_CONTROL writes around the release. Each is committed, and a frame
    # with the default threshold, which lists nothing with any setting,
    # shows whether it became active.
    for point, offset in enumerate(offsets):
        index = len(frames)
        value = sweep_setting(point)['control']
        frames.append({'number': 2200 + index, 'hold': index, 'threshold': BLANK,
                       'detection': {'control': value, 'scale': 0}, 'scene': noisy(targets, 70 + index)})
        host += [None,
                 ['reset_race_write', 'CFAR_CONTROL', value, offset, 1],
                 ['poll', 'ID', ID_VALUE],
                 ['race_effect', 'CFAR_CONTROL', 1, value, 0],
                 ['write', 'COMMIT', 1],
                 ['poll', 'LINK_STATUS', 1, 1],
                 ['go', index],
                 ['wait_pass', index + 1],
                 ['race_effect', 'CFAR_CONTROL_ACTIVE', 1, value, 0],
                 ['wait_idle', 5000]]
        output += [{'seq_reset': True}, {'gap': [index, None]}, {'frame': index}]
    host += [None, ['sweep_check', 1, 1, 60], ['write_lag_check', CTRL_LAG]]

    # Commits around the release with a setting written before it: the
    # reset clears the pending setting, so neither outcome activates it
    for point, offset in enumerate([-150, 0, 40, 45, 50, 55, 60, 80, 400]):
        index = len(frames)
        frames.append({'number': 2200 + index, 'hold': index, 'threshold': BLANK, 'detection': OFF,
                       'scene': noisy(targets, 70 + index)})
        host += [None,
                 *write_detection(sweep_setting(point), commit=False),
                 ['reset_race_write', 'COMMIT', 1, offset, 2],
                 ['poll', 'ID', ID_VALUE],
                 *read_pending(OFF),
                 ['poll', 'LINK_STATUS', 1, 1],
                 ['go', index],
                 ['wait_pass', index + 1],
                 ['race_effect', 'CFAR_CONTROL_ACTIVE', 2, 0, 0],
                 ['wait_idle', 5000]]
        output += [{'seq_reset': True}, {'gap': [index, None]}, {'frame': index}]
    host += [None, ['sweep_check', 2, 1, 60], ['write_lag_check', CTRL_LAG], ['wait_idle', 20000]]

    results = model_results(geom, settings, frames)
    require(all(result.cell_count == 0 for result in results[5:]), 'reset_ctrl: a sweep frame lists cells')
    return make_case(
        'A board reset during the first datagram of a frame with every test enabled clears the pending '
        'and active setting, so the next frame, committed with a threshold alone, lists the floor\'s '
        'cells. A setting committed before a board reset and not yet active is cleared with the '
        'commit record. CFAR_CONTROL writes in SPI frames begun from 150 ns before to 400 ns after the '
        'end of a board reset, 5 ns apart around the first that is taken, are refused or taken, and a '
        'taken one is active after a commit and a frame. A setting written before a board reset is '
        'never made active by a commit begun around its end. An SPI frame lasts 6.4 us, so in each '
        'sweep the earliest write taken must reach the engine within %d proc cycles of the end of '
        'its reset.' % CTRL_LAG,
        'test', settings, frames, host, output, 6000)


# ---------------------------------------------------------------------------
# Full geometries
# ---------------------------------------------------------------------------

def full(name, number):
    """Full geometry with every test on and the largest windows, in both
    range forms, on clutter, targets and noise above a low floor."""
    geom = geometry.get(name)
    floor = 100
    mid = geom.nr // 2
    near = [[r, k, 0.2] for r in range(6) for k in (-1, 0, 1)]
    weak = [[2, 6, 0.03], [4, -7, 0.04]]
    spread = [[r, (5 * r) % geom.nd - geom.nd // 2, 0.1 + 0.02 * (r % 7)] for r in range(8, geom.nr, 9)]
    ridge = [[mid + d, 5, 0.2 - 0.015 * abs(d)] for d in range(-8, 9)]
    pair = [[mid + 12, 3, 0.3], [mid + 13, 3, 0.3], [geom.nr - 1, -geom.nd // 2, 0.2]]
    view = {'targets': near + weak + spread + ridge + pair, 'noise': 30, 'seed': 1, 'phases': False}
    largest = {'td': 8, 'gd': 3, 'tr': 8, 'gr': 3}
    frames = [{'number': number, 'threshold': floor, 'window': 'hamming', 'scene': view,
               'detection': setting('DRP', doppler=64, range_=48, **largest)},
              {'number': (number + 1) % 4096, 'hold': 1, 'idle_before': 1500, 'threshold': floor,
               'window': 'hamming', 'scene': view,
               'detection': setting('DRGP', doppler=40, range_=56, **largest)},
              {'number': (number + 2) % 4096, 'hold': 2, 'idle_before': 1500, 'threshold': 50,
               'window': 'hamming', 'scene': view,
               'detection': setting('DRP', doppler=12, range_=16, **largest)},
              {'number': (number + 3) % 4096, 'hold': 3, 'idle_before': 1500, 'threshold': floor,
               'window': 'hamming', 'scene': view,
               'detection': setting('DRGP', doppler=24, range_=24, td=4, gd=2, tr=2, gr=1)}]

    # Weak targets beside the clutter fail the Doppler test, the ridge's
    # crest the range test at these scales, and sidelobes the peak test.
    # The last frame lists more cells than the list holds, which gives the
    # longest gather.
    acc = frame_sums(geom, frames, 0)
    for frame in frames[:2] + frames[3:]:
        mine = frame['detection']
        cells = listed(geom, acc, floor, mine)
        require(10 <= len(cells) <= fixed.CELL_LIST_SIZE, 'full %s: %d cells listed' % (name, len(cells)))
        for test in 'DRP':
            changes(geom, acc, floor, mine, dict(mine, control=mine['control'] & ~control_word(test)),
                    'full %s: the list does not need test %s' % (name, test))
    require(len(listed(geom, acc, 50, frames[2]['detection'])) > fixed.CELL_LIST_SIZE,
            'full %s: the last frame fills no list' % name)

    settings = {'threshold': floor, 'window': 'hamming', 'detection': frames[0]['detection']}
    results = model_results(geom, settings, frames)
    host = [*pass_and_count(1, 0, results), ['pass_cycles', 1], *read_active(frames[0]['detection'])]
    for index in (1, 2, 3):
        host += [*write_detection(frames[index]['detection'], commit=False),
                 ['write', 'THRESHOLD', frames[index]['threshold']],
                 ['write', 'COMMIT', 1],
                 ['go', index],
                 *pass_and_count(index + 1, index, results),
                 ['pass_cycles', index + 1],
                 *read_active(frames[index]['detection'])]
    host += [['wait_idle', 20000], ['read', 'FRAMES_PASSED', 4], ['read', 'FRAMES_DROPPED', 0]]
    return make_case(
        '%s variant, one scene four times with every test enabled, three times with the largest '
        'windows (T_d = T_r = 8, G_d = G_r = 3): clutter around zero Doppler in range bins 0 to 5 with two weak targets '
        'beside it, targets spread over range and Doppler, a ridge along range, two equal targets in '
        'neighbouring range bins and one in the last range bin, in noise. The first frame uses cell '
        'averaging in range and a floor of 100, the second greatest of with other scales, and in '
        'each every test drops a cell that the other two keep. The third, with a floor of 50 and '
        'low scales, lists more cells than the cell list holds, so its gather is the longest. The '
        'fourth has T_d = 4, G_d = 2, T_r = 2 and G_r = 1 with greatest of. Every pass must end '
        'within 80 us of the last sample.' % name.capitalize(),
        name, settings, frames, host, every_frame(4), 8000, ci=True)


def cases():
    return {
        'detect_doppler': doppler(),
        'detect_range_ca': range_case(False),
        'detect_range_go': range_case(True),
        'detect_form_alone': form_alone(),
        'detect_peak': peak(),
        'detect_all': combined(),
        'detect_commit_in_pass': commit_in_pass(),
        'detect_reset_proc': reset_proc(),
        'detect_reset_ctrl': reset_ctrl(),
        'detect_forward_full': full('forward', 3200),
        'detect_proximity_full': full('proximity', 3300),
    }


def main(argv=None):
    return make_cal_cases.write_cases(cases(), GENERATOR, __doc__, argv)


if __name__ == '__main__':
    sys.exit(main())
