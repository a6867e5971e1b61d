#!/usr/bin/env python3
# ============================================================================
# make_profile_cases.py
# Writes the top-level range threshold profile cases
# ============================================================================

"""Writes tests/cases/top/profile_*.json.

    python3 tests/top/make_profile_cases.py           write every case
    python3 tests/top/make_profile_cases.py --check   fail if a file differs

Each case is built with the model's sums of its frames, and the scene and
profile properties that a case relies on are asserted while it is built, so
--check also fails if they no longer hold.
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
from make_cal_cases import ID_VALUE, factor_set  # noqa: E402

CASES = os.path.join(ROOT, 'tests', 'cases', 'top')
GENERATOR = 'tests/top/make_profile_cases.py'

# ENGINE_STATUS bits
PAGE, SWAP, COMPLETE, OWED, TABLE, CALIBRATED, WRITTEN = (1 << bit for bit in range(7))
PROFILE_SWAP, PROFILE_COMPLETE, PROFILE_PAGE, PROFILE_ACTIVE, TABLE_MODE = (1 << bit for bit in range(7, 12))
ALL_BITS = 0xFFF

REFUSED = [0xB1, 0xFF]
BLANK = fixed.THRESHOLD_RESET


# ---------------------------------------------------------------------------
# Scenes, sums and profiles
# ---------------------------------------------------------------------------

SCENES = [
    {'targets': [[1, 2, 0.5], [4, -3, 0.6], [6, 1, 0.3]], 'noise': 40},
    {'targets': [[3, 1, 0.5], [6, -1, 0.7], [0, -4, 0.3]], 'noise': 40},
    {'targets': [[5, -4, 0.6], [0, 3, 0.4], [2, 2, 0.3]], 'noise': 40},
    {'targets': [[2, 0, 0.5], [7, -2, 0.6], [4, 3, 0.3]], 'noise': 40},
]


def scene(index):
    """A scene whose samples are the same in every frame, so that profiles
    made from one frame's sums rank the cells of every frame alike."""
    return dict(SCENES[index % len(SCENES)], seed=2000 + index, phases=False)


def frame_sums(geom, frames, index):
    """Accumulated sums of a frame, from the samples the stimulus generator
    makes for it."""
    frame = frames[index]
    samples = stimulus.make_samples(geom, frame.get('scene', {}), seed=1000 + index)
    window = stimulus.window_values(geom, frame.get('window'))
    return engine.doppler_pass(geom, samples, window=window, calibration=frame.get('calibration')).acc


def listed(acc, entries):
    """(r, n) of every cell whose sum is greater than its range bin's entry."""
    return set(map(tuple, np.argwhere(acc > np.asarray(entries, dtype=np.int64)[:, None])))


def ranked_profile(acc, ranks):
    """Entry of range bin r halfway between the ranks[r]-th and the next
    distinct sum of that bin, counted from the largest."""
    entries = []
    for r, rank in enumerate(ranks):
        sums = np.unique(acc[r])[::-1]
        entries.append((int(sums[rank - 1]) + int(sums[rank])) // 2)
    return entries


def rank_pattern(geom, seed):
    return [1 + (seed + 3 * r) % 4 for r in range(geom.nr)]


def require(condition, text):
    if not condition:
        raise ValueError(text)


class Pages:
    """Contents of the two profile pages as the host wrote them."""

    def __init__(self, geom):
        self.pages = [[BLANK] * geom.nr, [BLANK] * geom.nr]
        self.active = 0

    def write(self, entries):
        self.pages[1 - self.active] = list(entries)

    def swap(self):
        self.active = 1 - self.active

    def ctrl_reset(self):
        self.active = 0

    @property
    def inactive(self):
        return self.pages[1 - self.active]


# ---------------------------------------------------------------------------
# Host steps and case file
# ---------------------------------------------------------------------------

def make_case(*fields, **options):
    return make_cal_cases.make_case(*fields, generator=GENERATOR, **options)


def status(value):
    return ['read', 'ENGINE_STATUS', value, ALL_BITS]


def write_profile(entries, outcome='ok'):
    return [['write', 'PROFILE+%d' % r, value, outcome] for r, value in enumerate(entries)]


def read_profile(entries):
    return [['read', 'PROFILE+%d' % r, value] for r, value in enumerate(entries)]


def commit_table(entries):
    """Host steps that write a complete page, select table mode and commit."""
    return write_profile(entries) + [['write', 'THRESHOLD_MODE', 1], ['write', 'COMMIT', 1]]


def pass_and_count(passes, frame, results):
    return [['wait_pass', passes], ['read', 'CELL_COUNT', results[frame].cell_count]]


def model_results(geom, settings, frames):
    """Model result of every frame with its threshold or profile."""
    defaults = stimulus.case_settings({'settings': settings})
    return [stimulus.frame_result(geom, frame,
                                  stimulus.make_samples(geom, frame.get('scene', {}), seed=1000 + index),
                                  defaults)
            for index, frame in enumerate(frames)]


def cells_of(result):
    return {(cell.r, cell.n) for cell in result.cells}


def distinct_lists(results, pairs, case):
    for one, other in pairs:
        require(cells_of(results[one]) != cells_of(results[other]),
                '%s: frames %d and %d list the same cells' % (case, one, other))


def new_frame_after_reset(index):
    return [{'gap': [index, index - 1]}, {'frame': index}]


def closing(count):
    """Last host steps of a case whose frames all pass."""
    return [['wait_idle', 20000], ['read', 'FRAMES_PASSED', count]]


def every_frame(count):
    return [{'gap': [0, None]}] + [{'frame': index} for index in range(count)]


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def near_far():
    """Strong near-range returns and weak far targets: the scalar threshold
    lists the near returns and loses the far targets, a profile that falls
    with range lists the far targets and leaves the near returns out."""
    geom = geometry.get('test')
    threshold = 20000
    profile = [150000, 120000, 100000, 20000, 10000, 6000, 4000, 3000]
    near = [[0, 0, 0.6], [1, 1, 0.5], [2, -1, 0.45]]
    far = [[6, 2, 0.05], [7, -3, 0.04]]
    view = {'targets': near + far, 'noise': 40}
    settings = {'threshold': threshold}
    frames = [
        {'number': 900, 'threshold': threshold, 'scene': view},
        {'number': 901, 'hold': 1, 'threshold': threshold, 'profile': {'entries': profile}, 'scene': view},
        {'number': 902, 'hold': 2, 'threshold': threshold, 'scene': view},
    ]
    results = model_results(geom, settings, frames)

    # The scalar frames list every near return and no far target, the
    # profile frame the far targets and nothing in the near range bins
    def cells(targets):
        return {(r, k % geom.nd) for r, k, _ in targets}
    for index in (0, 2):
        require(cells(near) <= cells_of(results[index]), 'near_far: frame %d misses a near return' % index)
        require(not cells(far) & cells_of(results[index]), 'near_far: frame %d lists a far target' % index)
    require(cells(far) <= cells_of(results[1]), 'near_far: the profile frame misses a far target')
    near_bins = {r for r, _, _ in near}
    require(not {cell for cell in cells_of(results[1]) if cell[0] in near_bins},
            'near_far: the profile frame lists a cell in the near range bins')

    host = [
        status(0),
        *pass_and_count(1, 0, results),
        None,
        *write_profile(profile),
        status(PROFILE_COMPLETE),
        *read_profile(profile),
        ['write', 'THRESHOLD_MODE', 1],
        ['read', 'THRESHOLD_MODE', 1],
        ['write', 'COMMIT', 1],
        status(PROFILE_SWAP | PROFILE_COMPLETE),
        ['go', 1],
        *pass_and_count(2, 1, results),
        status(PROFILE_PAGE | PROFILE_ACTIVE | TABLE_MODE),
        ['read', 'THRESHOLD_ACTIVE', threshold],
        None,
        ['write', 'THRESHOLD_MODE', 0],
        ['write', 'COMMIT', 1],
        status(PROFILE_PAGE | PROFILE_ACTIVE | TABLE_MODE),
        ['go', 2],
        *pass_and_count(3, 2, results),
        status(PROFILE_PAGE | PROFILE_ACTIVE),
        *closing(3),
    ]
    output = every_frame(3)
    return make_case(
        'Strong near-range returns in range bins 0 to 2 and weak far targets in bins 6 and 7. The '
        'scalar threshold of 20,000 lists the near returns and none of the far targets. A profile '
        'that falls from 150,000 in bin 0 to 3,000 in bin 7, committed in table mode, lists the far '
        'targets and nothing in the near bins, and with the mode cleared again the next frame is '
        'the scalar one.',
        'test', settings, frames, host, output, 1500)


def lists_differ(geom, frames, index, entries, mixed=(), whole=()):
    """Any one entry of each mixed profile, and each whole profile, would
    change the frame's list."""
    acc = frame_sums(geom, frames, index)
    own = listed(acc, entries)
    for other in mixed:
        for r in range(geom.nr):
            require(listed(acc, entries[:r] + [other[r]] + entries[r + 1:]) != own,
                    'entry %d of another profile leaves frame %d unchanged' % (r, index))
    for other in whole:
        require(listed(acc, other) != own, 'another profile leaves frame %d unchanged' % index)


def write_after_commit():
    """A profile written after the commit of another, before its FILL entry,
    is refused, and so is one written while the swap waits for a build."""
    geom = geometry.get('test')
    threshold = 20000
    g = factor_set('test', 131)
    frames = [{'number': 910 + index, 'hold': index + 1, 'threshold': threshold, 'scene': scene(0)}
              for index in range(4)]
    sums = [frame_sums(geom, frames, index) for index in range(4)]
    a = ranked_profile(sums[0], rank_pattern(geom, 0))
    b = ranked_profile(sums[1], rank_pattern(geom, 1))
    c = ranked_profile(sums[2], rank_pattern(geom, 2))
    frames[3]['calibration'] = g
    d = ranked_profile(frame_sums(geom, frames, 3), rank_pattern(geom, 3))
    e = ranked_profile(frame_sums(geom, frames, 3), rank_pattern(geom, 0))
    for frame, entries in zip(frames, (a, b, c, d)):
        frame['profile'] = {'entries': entries}
    lists_differ(geom, frames, 1, b, (a, c))
    lists_differ(geom, frames, 3, d, (e,), (c,))
    settings = {'threshold': threshold}
    results = model_results(geom, settings, frames)
    table = PROFILE_ACTIVE | TABLE_MODE

    host = [
        *commit_table(a),
        status(PROFILE_SWAP | PROFILE_COMPLETE),
        ['go', 1],
        *pass_and_count(1, 0, results),
        status(PROFILE_PAGE | table),
        None,
        *write_profile(b),
        ['write', 'COMMIT', 1],
        status(PROFILE_PAGE | table | PROFILE_SWAP | PROFILE_COMPLETE),
        *write_profile(c, REFUSED),
        *read_profile(b),
        status(PROFILE_PAGE | table | PROFILE_SWAP | PROFILE_COMPLETE),
        ['go', 2],
        *pass_and_count(2, 1, results),
        status(table),
        *read_profile(a),
        None,
        *write_profile(c),
        ['write', 'COMMIT', 1],
        ['go', 3],
        *pass_and_count(3, 2, results),
        status(PROFILE_PAGE | table),
        None,
        *write_profile(d),
        ['factors', g],
        status(PROFILE_PAGE | table | PROFILE_COMPLETE | WRITTEN),
        ['write', 'COMMIT', 1],
        status(PROFILE_PAGE | table | TABLE | PROFILE_SWAP | PROFILE_COMPLETE),
        *write_profile(e, REFUSED),
        *read_profile(d),
        status(PROFILE_PAGE | table | TABLE | PROFILE_SWAP | PROFILE_COMPLETE),
        ['go', 4],
        *pass_and_count(4, 3, results),
        status(table | CALIBRATED),
        *closing(4),
    ]
    output = every_frame(4)
    return make_case(
        'Profile B is committed in table mode while profile A is active, and every write of profile C '
        'before the next FILL entry is refused with 0xB1 and leaves page B as written, so the next '
        'frame runs with B alone. C written after the swap is taken. Profile D committed with new '
        'factors waits with the table swap, and profile E written meanwhile is refused in the same '
        'way, so the next frame has D and the new table.',
        'test', settings, frames, host, output, 2000)


def table_incomplete():
    """Table mode committed before any page is complete is refused, and the
    refused commit loads nothing."""
    geom = geometry.get('test')
    first, second = 20000, 40000
    frames = [{'number': 920, 'threshold': first, 'scene': scene(1)},
              {'number': 921, 'hold': 1, 'threshold': first, 'scene': scene(1)},
              {'number': 922, 'hold': 2, 'threshold': second, 'scene': scene(1)}]
    profile = ranked_profile(frame_sums(geom, frames, 2), rank_pattern(geom, 1))
    frames[2]['profile'] = {'entries': profile}
    settings = {'threshold': first}
    results = model_results(geom, settings, frames)

    # A page taken as it was left would list other cells than the scalar
    # threshold, whether its last entry read 0 or 0x1FFFFF
    acc = frame_sums(geom, frames, 1)
    for last in (0, BLANK):
        require(listed(acc, profile[:-1] + [last]) != cells_of(results[1]),
                'table_incomplete: the incomplete page lists the scalar frame\'s cells')

    host = [
        status(0),
        ['read', 'THRESHOLD_MODE', 0],
        *read_profile([BLANK] * geom.nr),
        *pass_and_count(1, 0, results),
        ['read', 'THRESHOLD_ACTIVE', first],
        None,
        ['write', 'THRESHOLD', second],
        ['write', 'THRESHOLD_MODE', 1],
        ['write', 'COMMIT', 1, REFUSED],
        status(0),
        *write_profile(profile[:-1]),
        status(0),
        ['write', 'COMMIT', 1, REFUSED],
        status(0),
        ['go', 1],
        *pass_and_count(2, 1, results),
        ['read', 'THRESHOLD_ACTIVE', first],
        status(0),
        None,
        ['write', 'PROFILE+%d' % (geom.nr - 1), profile[-1]],
        status(PROFILE_COMPLETE),
        ['write', 'COMMIT', 1],
        status(PROFILE_SWAP | PROFILE_COMPLETE),
        ['go', 2],
        *pass_and_count(3, 2, results),
        ['read', 'THRESHOLD_ACTIVE', second],
        status(PROFILE_PAGE | PROFILE_ACTIVE | TABLE_MODE),
        *closing(3),
    ]
    output = every_frame(3)
    return make_case(
        'After configuration, with both pages at 0x1FFFFF and neither complete, a commit of table mode '
        'is refused with 0xB1, and so is one after every profile entry but the last. The refused '
        'commits load neither the mode nor the new threshold, so the next frame is the scalar one '
        'with the threshold committed before. Once the last entry is written the commit is taken '
        'and the next frame uses the profile.',
        'test', settings, frames, host, output, 1500)


def written_in_pass(frame, register, value):
    """A write held until the pass of the frame runs, then checked as taken
    during it."""
    return [['split_write', register, value],
            ['wait_word', {'frame': frame, 'last_sample': True, 'after': 6}],
            ['finish_write'],
            ['written_in_pass', register, 1]]


def commit_in_pass():
    """A profile entry written and a commit made while a pass runs change
    that pass in nothing, and the commit takes effect at the next FILL entry."""
    geom = geometry.get('test')
    threshold = 20000
    frames = [{'number': 930 + index, 'hold': index + 1, 'threshold': threshold, 'scene': scene(2)}
              for index in range(4)]
    a = ranked_profile(frame_sums(geom, frames, 0), rank_pattern(geom, 0))
    b = ranked_profile(frame_sums(geom, frames, 3), rank_pattern(geom, 1))
    for index, entries in enumerate((a, a, a, b)):
        frames[index]['profile'] = {'entries': entries}
    for index in (1, 2):
        lists_differ(geom, frames, index, a, (b,))
    lists_differ(geom, frames, 3, b, (a,))
    settings = {'threshold': threshold}
    results = model_results(geom, settings, frames)
    table = PROFILE_ACTIVE | TABLE_MODE
    last = 'PROFILE+%d' % (geom.nr - 1)

    host = [
        *commit_table(a),
        ['go', 1],
        *pass_and_count(1, 0, results),
        None,
        *write_profile(b[:-1]),
        status(PROFILE_PAGE | table),
        ['go', 2],
        *written_in_pass(1, last, b[-1]),
        *pass_and_count(2, 1, results),
        status(PROFILE_PAGE | table | PROFILE_COMPLETE),
        None,
        ['go', 3],
        *written_in_pass(2, 'COMMIT', 1),
        *pass_and_count(3, 2, results),
        status(PROFILE_PAGE | table | PROFILE_SWAP | PROFILE_COMPLETE),
        ['wait_idle', 5000],
        None,
        ['go', 4],
        *pass_and_count(4, 3, results),
        status(table),
        *closing(4),
    ]
    output = every_frame(4)
    return make_case(
        'With profile A active, the last entry of profile B is written during one pass and the '
        'commit is made during the next. Both passes keep A, the commit marks the swap, and the '
        'next FILL entry swaps in B for the frame after.',
        'test', settings, frames, host, output, 1500)


def sweep_profiles(geom, frames, first, count):
    """A profile for each of the frames from first on, each changing the
    list of its frame against the one before it."""
    profiles = []
    for index in range(first, first + count):
        entries = ranked_profile(frame_sums(geom, frames, index), rank_pattern(geom, index + 1))
        frames[index]['profile'] = {'entries': entries}
        if index > 0 and 'profile' in frames[index - 1]:
            lists_differ(geom, frames, index, entries, (frames[index - 1]['profile']['entries'],))
        profiles.append(entries)
    return profiles


def reset_proc():
    """A proc reset in mid-frame with a profile active, then profile writes
    and commits finished around the end of a proc reset."""
    geom = geometry.get('test')
    threshold = 20000
    write_offsets = [-150, -120, -60, -30, 0, 20, 40, 80, 150, 250]
    commit_offsets = [-120, -60, 0, 20, 80, 250]
    count = 4 + len(commit_offsets)
    frames = [{'number': 940 + index, 'hold': index + 1, 'threshold': threshold, 'scene': scene(3)}
              for index in range(count)]
    a = ranked_profile(frame_sums(geom, frames, 0), rank_pattern(geom, 0))
    for index in range(4):
        frames[index]['profile'] = {'entries': a}
    sweep_profiles(geom, frames, 4, len(commit_offsets))
    settings = {'threshold': threshold}
    results = model_results(geom, settings, frames)
    pages = Pages(geom)
    table = PROFILE_ACTIVE | TABLE_MODE

    # Profile A, and a proc reset in the middle of the next frame
    host = [*commit_table(a), ['go', 1], *pass_and_count(1, 0, results)]
    pages.write(a)
    pages.swap()
    host += [
        status(PROFILE_PAGE | table),
        None,
        ['go', 2],
        ['split_write', 'SOFT_RESET', 1],
        ['wait_word', {'frame': 1, 'chirp': 5, 'word': 3}],
        ['finish_write'],
        ['write', 'SOFT_RESET', 0],
        status(PROFILE_PAGE | table),
        ['read', 'THRESHOLD_MODE', 1],
        *read_profile(pages.inactive),
        ['poll', 'LINK_STATUS', 1, 1],
        ['wait_idle', 5000],
        ['go', 3],
        *pass_and_count(2, 2, results),
        status(PROFILE_PAGE | table),
    ]
    output = [{'gap': [0, None]}, {'frame': 0}, {'gap': [1, 0]}, {'status': 1, 'reason': 'proc_reset'},
              {'frame': 2}]

    # Profile writes finished around the release; each entry is written
    # back afterwards, so a refused write finds its old value
    host.append(None)
    for point, offset in enumerate(write_offsets):
        r = point % geom.nr
        register = 'PROFILE+%d' % r
        value = 0x100000 + 0x1111 * point
        old = pages.inactive[r]
        host += [['split_write', register, value],
                 ['arm_reset', 'proc', 'now', 0, 0, 500],
                 ['finish_write_at', 'proc', offset, 1],
                 ['wait_armed'],
                 ['race_effect', register, 1, value, old],
                 ['write', register, old]]
    host += [['sweep_check', 1, 1, 60],
             ['poll', 'LINK_STATUS', 1, 1],
             ['go', 4],
             *pass_and_count(3, 3, results)]
    output += new_frame_after_reset(3)

    # Commits finished around the release, each with a complete page. A
    # second commit is taken either way and marks the swap.
    page = PROFILE_PAGE
    for point, offset in enumerate(commit_offsets):
        index = 4 + point
        host += [None,
                 *write_profile(frames[index]['profile']['entries']),
                 status(page | table | PROFILE_COMPLETE),
                 ['split_write', 'COMMIT', 1],
                 ['arm_reset', 'proc', 'now', 0, 0, 500],
                 ['finish_write_at', 'proc', offset, 2],
                 ['wait_armed'],
                 ['race_effect', 'ENGINE_STATUS', 2, page | table | PROFILE_SWAP | PROFILE_COMPLETE,
                  page | table | PROFILE_COMPLETE],
                 ['write', 'COMMIT', 1],
                 status(page | table | PROFILE_SWAP | PROFILE_COMPLETE),
                 ['poll', 'LINK_STATUS', 1, 1],
                 ['go', index + 1],
                 *pass_and_count(index, index, results)]
        page ^= PROFILE_PAGE
        host.append(status(page | table))
        output += new_frame_after_reset(index)
    host += [None, ['sweep_check', 2, 1, 60], ['wait_idle', 20000]]
    return make_case(
        'A proc soft reset in the middle of a frame with a profile active keeps the profile, the mode '
        'and both pages, and the next frame uses the profile. Profile writes finished from 150 ns '
        'before to 250 ns after the end of a proc soft reset are refused with no effect or taken, and '
        'commits of a complete page finished from 120 ns before to 250 ns after it are refused or '
        'mark the swap. Every next frame uses the newly committed profile.',
        'test', settings, frames, host, output, 4000)


def reset_ctrl():
    """A board reset during the output of a frame with a profile active,
    then profile writes and commits in SPI frames around the end of a board
    reset."""
    geom = geometry.get('test')
    threshold = 20000
    offsets = [-150, -50, 0, 20, 40, 80, 150, 400]
    frames = [{'number': 960 + index, 'hold': index + 1, 'threshold': threshold, 'scene': scene(0)}
              for index in range(4)]
    a = ranked_profile(frame_sums(geom, frames, 0), rank_pattern(geom, 0))
    frames[0]['profile'] = frames[1]['profile'] = {'entries': a}
    frames[2]['threshold'] = BLANK
    b = sweep_profiles(geom, frames, 3, 1)[0]
    settings = {'threshold': threshold}
    results = model_results(geom, settings, frames)
    require(results[2].cell_count == 0, 'reset_ctrl: the default threshold lists cells')
    pages = Pages(geom)
    table = PROFILE_ACTIVE | TABLE_MODE
    sent = 1 + len(frame_payloads(geom, frames[0]['number'], results[0], 1))

    # Board reset in the first datagram of frame 1: mode, flags and page
    # select cleared, the pages kept
    host = [*commit_table(a), ['go', 1], *pass_and_count(1, 0, results)]
    pages.write(a)
    pages.swap()
    host += [
        status(PROFILE_PAGE | table),
        None,
        ['go', 2],
        ['wait_tx', sent, 600],
        ['board_reset', 300],
        ['poll', 'ID', ID_VALUE],
        status(0),
        ['read', 'THRESHOLD_MODE', 0],
        ['read', 'THRESHOLD', BLANK],
    ]
    pages.ctrl_reset()
    host += [
        *read_profile(pages.inactive),
        ['write', 'THRESHOLD_MODE', 1],
        ['write', 'COMMIT', 1, REFUSED],
        status(0),
        ['poll', 'LINK_STATUS', 1, 1],
        ['go', 3],
        *pass_and_count(3, 2, results),
        status(0),
        ['wait_idle', 20000],
    ]
    output = [{'gap': [0, None]}, {'frame': 0}, {'frame': 1, 'cut': 0}, {'seq_reset': True},
              {'gap': [2, None]}, {'frame': 2}]

    # Profile writes around the release, each to an entry of its own
    host.append(None)
    for point, offset in enumerate(offsets):
        register = 'PROFILE+%d' % point
        value = 0x0F0000 + 0x0101 * point
        host += [['reset_race_write', register, value, offset, 1],
                 ['poll', 'ID', ID_VALUE],
                 ['race_effect', register, 1, value, pages.inactive[point]]]
    host += [['sweep_check', 1, 1, 60], None]

    # Commits around the release with a complete page written before it:
    # the reset clears the record, so neither outcome marks a swap
    for offset in offsets:
        host += [*write_profile(b),
                 ['write', 'THRESHOLD_MODE', 1],
                 status(PROFILE_COMPLETE),
                 ['reset_race_write', 'COMMIT', 1, offset, 2],
                 ['poll', 'ID', ID_VALUE],
                 ['race_effect', 'ENGINE_STATUS', 2, 0, 0],
                 ['read', 'THRESHOLD_MODE', 0]]
    host += [['sweep_check', 2, 1, 60], None]

    # A profile committed after a later board reset
    host += [
        ['board_reset', 300],
        ['poll', 'ID', ID_VALUE],
        status(0),
        *commit_table(b),
        status(PROFILE_SWAP | PROFILE_COMPLETE),
        ['poll', 'LINK_STATUS', 1, 1],
        ['go', 4],
        *pass_and_count(4, 3, results),
        status(PROFILE_PAGE | table),
        ['wait_idle', 20000],
    ]
    output += [{'seq_reset': True}, {'gap': [3, None]}, {'frame': 3}]
    return make_case(
        'A board reset during the first datagram of a frame with a profile active clears the mode, '
        'the complete flags and the page select, so PROFILE reads return page 1, a commit of table '
        'mode is refused and the next frame uses the default threshold. Profile writes and commits '
        'in SPI frames begun from 150 ns before to 400 ns after the end of a board reset are refused '
        'or taken, a taken write lands in page 1, and no commit finds the page written before the '
        'reset complete. A profile committed after a later board reset is used by the next frame.',
        'test', settings, frames, host, output, 4000)


def full(name, number):
    """Full geometry: a scalar frame and a profile frame of one scene with
    near-range clutter and far targets."""
    geom = geometry.get(name)
    threshold = 20000
    far_bins = range(geom.nr - geom.nr // 4, geom.nr)
    near = [[r, k, 0.5] for r in range(4) for k in (-2, 0, 3)]
    far = [[r, (7 * r) % geom.nd - geom.nd // 2, 0.015] for r in far_bins[::4]]
    view = {'targets': near + far, 'noise': 30}
    frames = [{'number': number, 'threshold': threshold, 'window': 'hamming', 'scene': view},
              {'number': (number + 1) % 4096, 'hold': 1, 'idle_before': 1500, 'threshold': threshold,
               'window': 'hamming', 'scene': view}]

    # Entries above every sum of their range bin, except in the far
    # targets' bins, where three quarters of the target's sum lists the
    # target's own cell
    sums = frame_sums(geom, frames, 1)
    profile = [int(sums[r].max()) + 1 for r in range(geom.nr)]
    for r, k, _ in far:
        profile[r] = int(sums[r, k % geom.nd]) * 3 // 4
    frames[1]['profile'] = {'entries': profile}
    settings = {'threshold': threshold, 'window': 'hamming'}
    results = model_results(geom, settings, frames)
    far_cells = {(r, k % geom.nd) for r, k, _ in far}
    near_bins = {r for r, _, _ in near}
    require(far_cells.isdisjoint(cells_of(results[0])), 'full %s: the scalar frame lists a far target' % name)
    require(far_cells <= cells_of(results[1]), 'full %s: the profile frame misses a far target' % name)
    require(not {cell for cell in cells_of(results[1]) if cell[0] in near_bins},
            'full %s: the profile frame lists a near cell' % name)
    require({cell for cell in cells_of(results[0]) if cell[0] in near_bins},
            'full %s: the scalar frame lists no near cell' % name)

    host = [
        *pass_and_count(1, 0, results),
        *commit_table(profile),
        status(PAGE | PROFILE_SWAP | PROFILE_COMPLETE),
        ['go', 1],
        *pass_and_count(2, 1, results),
        ['pass_cycles', 2],
        status(PAGE | PROFILE_PAGE | PROFILE_ACTIVE | TABLE_MODE),
        ['wait_idle', 20000],
        ['read', 'FRAMES_PASSED', 2],
        ['read', 'FRAMES_DROPPED', 0],
    ]
    output = every_frame(2)
    return make_case(
        '%s variant, one scene twice: near-range clutter in range bins 0 to 3 and weak targets in the '
        'last quarter of the range bins. The scalar threshold lists the clutter and loses the far '
        'targets. A profile committed between the frames, above every sum of each range bin but at '
        'three quarters of the target\'s sum in the far targets\' bins, lists the far targets and '
        'none of the clutter.' % name.capitalize(),
        name, settings, frames, host, output, 4000, ci=True)


def cases():
    return {
        'profile_near_far': near_far(),
        'profile_write_after_commit': write_after_commit(),
        'profile_table_incomplete': table_incomplete(),
        'profile_commit_in_pass': commit_in_pass(),
        'profile_reset_proc': reset_proc(),
        'profile_reset_ctrl': reset_ctrl(),
        'profile_forward_full': full('forward', 3000),
        'profile_proximity_full': full('proximity', 3100),
    }


def main(argv=None):
    return make_cal_cases.write_cases(cases(), GENERATOR, __doc__, argv)


if __name__ == '__main__':
    sys.exit(main())
