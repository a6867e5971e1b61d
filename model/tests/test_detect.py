# ============================================================================
# test_detect.py
# Adaptive detection tests and their cell list
# ============================================================================

import numpy as np
import pytest

from rdp_model import detect, engine, geometry, stimulus
from rdp_model.detect import Detection

from adapters import cell_tuples, same_pass
from scenes import expected_cells, model_pass, reference_pass, samples_of, threshold_for, window_of

NAMES = ["test", "forward", "proximity"]
KINDS = ["mixed", "random", "overrange"]
TOP = (1 << 21) - 1

# Largest valid window per geometry: (training count, guard count)
LARGEST = {"test": (2, 1), "forward": (8, 3), "proximity": (8, 3)}

PEAK = Detection(peak=True)


def frame(name, fill=0):
    geom = geometry.get(name)
    return geom, np.full((geom.nr, geom.nd), fill, dtype=np.int64)


def passed(geom, acc, setting):
    mask = detect.passing(geom, acc, setting)
    return {(int(r), int(n)) for r, n in zip(*np.nonzero(mask))}


def three_times_training_mean(geom, acc, setting, cell, training, step):
    """Scale 3.0 over training cells at 100: 300 fails, 301 passes, and raising
    any one training cell by step makes 301 fail."""
    acc[cell] = 300
    assert cell not in passed(geom, acc, setting)
    acc[cell] = 301
    assert cell in passed(geom, acc, setting)
    for other in training:
        raised = acc.copy()
        raised[other] += step
        assert cell not in passed(geom, raised, setting), other


# ---------------------------------------------------------------------------
# Register words and validity
# ---------------------------------------------------------------------------

def test_register_word_example():
    setting = Detection(doppler=True, range=False, greatest=True, peak=True,
                        doppler_training=8, doppler_guard=1, range_training=4, range_guard=3,
                        doppler_scale=0x123, range_scale=0xABC)
    assert setting.control_word() == 0xD6D
    assert setting.scale_word() == 0x0ABC0123
    assert Detection.from_words(0xD6D, 0x0ABC0123) == setting
    assert Detection.from_words(0xFFFFF000 | 0xD6D, 0xF000F000 | 0x0ABC0123) == setting
    assert Detection().control_word() == 0 and Detection().scale_word() == 0
    assert Detection.from_words(0, 0) == detect.OFF


def test_register_word_round_trip():
    for control in range(1 << 12):
        setting = Detection.from_words(control)
        assert setting.control_word() == control
        assert Detection.from_words(control | 0x5A5A5000) == setting
        assert setting.enabled == bool(control & 0xB)
    for scale in (0, 1, 0xFFF, 0x1000, 0xFFFF, 0x10000, 0x0FFF0000, 0xFFFFFFFF, 0x12345678):
        setting = Detection.from_words(0, scale)
        assert setting.scale_word() == scale & 0x0FFF0FFF
        assert setting.doppler_scale == scale & 0xFFF
        assert setting.range_scale == (scale >> 16) & 0xFFF


def test_register_fields_checked():
    for setting in (Detection(doppler_guard=4), Detection(range_guard=-1),
                    Detection(doppler_training=3), Detection(range_training=32)):
        with pytest.raises(ValueError):
            setting.control_word()
    for setting in (Detection(doppler_scale=0x1000), Detection(range_scale=-1)):
        with pytest.raises(ValueError):
            setting.scale_word()
    assert Detection(doppler_training=16).control_word() == 0x30


# (training, guard) pairs a geometry accepts, on each axis
ACCEPTED = {
    "test":      ({(2, 0), (2, 1)}, {(2, 0), (2, 1)}),
    "forward":   ({(t, g) for t in (2, 4, 8) for g in range(4)},
                  {(t, g) for t in (2, 4, 8) for g in range(4)}),
    "proximity": ({(t, g) for t in (2, 4, 8) for g in range(4)},
                  {(t, g) for t in (2, 4, 8) for g in range(4)}),
}


@pytest.mark.parametrize("name", NAMES)
def test_validity_rule(name):
    geom = geometry.get(name)
    doppler_ok, range_ok = ACCEPTED[name]
    accepted = 0
    for control in range(1 << 12):
        setting = Detection.from_words(control, 0x0FFF0FFF)
        want = ((setting.doppler_training, setting.doppler_guard) in doppler_ok
                and (setting.range_training, setting.range_guard) in range_ok)
        assert detect.valid(geom, setting) == want, hex(control)
        accepted += want
    assert accepted == 16 * len(doppler_ok) * len(range_ok)
    assert detect.valid(geom, Detection.from_words(0, 0))
    assert not detect.valid(geom, Detection.from_words(0x030))
    assert not detect.valid(geom, Detection.from_words(0x300))


def test_invalid_setting_refused_by_the_engine():
    geom = geometry.get("test")
    wide = Detection(doppler_training=4)
    assert not detect.valid(geom, wide)
    acc = np.ones((geom.nr, geom.nd), dtype=np.int64)
    for setting in (wide, wide._replace(peak=True)):
        with pytest.raises(ValueError):
            engine.list_cells(geom, acc, 0, setting)
        with pytest.raises(ValueError):
            detect.passing(geom, acc, setting)
    with pytest.raises(ValueError):
        engine.doppler_pass(geom, samples_of("test", "mixed"), detection=wide)


# ---------------------------------------------------------------------------
# Every test off
# ---------------------------------------------------------------------------

OFF_SETTINGS = [None, detect.OFF,
                Detection(doppler_training=2, doppler_guard=1, range_training=2, range_guard=1,
                          doppler_scale=100, range_scale=0xFFF)]


def floors(name, kind):
    geom = geometry.get(name)
    scalar = threshold_for(name, kind, 300)
    low = threshold_for(name, kind, 40)
    return {"scalar": scalar, "profile": [scalar if r % 3 else low for r in range(geom.nr)]}


@pytest.mark.parametrize("floor", ["scalar", "profile"])
@pytest.mark.parametrize("kind", KINDS)
@pytest.mark.parametrize("name", NAMES)
def test_every_test_off_is_release_output(name, kind, floor):
    geom = geometry.get(name)
    threshold = floors(name, kind)[floor]
    release = engine.doppler_pass(geom, samples_of(name, kind).copy(), window=window_of(name, kind),
                                  threshold=threshold)
    want = expected_cells(geom, release.acc, threshold)
    assert want, "floor must list cells"
    assert cell_tuples(release) == want[:256]
    if floor == "scalar":
        assert cell_tuples(release) == reference_pass(name, kind, threshold)["cells"]
        same_pass(release, model_pass(name, kind, threshold))

    for setting in OFF_SETTINGS + [Detection(greatest=True)]:
        got = engine.doppler_pass(geom, samples_of(name, kind).copy(), window=window_of(name, kind),
                                  threshold=threshold, detection=setting)
        same_pass(got, release)
        assert np.array_equal(got.spectra, release.spectra)
        assert np.array_equal(got.acc, release.acc)
        assert got.detection == setting


# ---------------------------------------------------------------------------
# Doppler test
# ---------------------------------------------------------------------------

# (training bins, guard bins) of the largest valid window at n = N_d - 1 and n = 0
DOPPLER_WINDOWS = {
    ("test", 7):       ([1, 2, 4, 5], [0, 6]),
    ("test", 0):       ([2, 3, 5, 6], [1, 7]),
    ("forward", 31):   (list(range(3, 11)) + list(range(20, 28)), [0, 1, 2, 28, 29, 30]),
    ("forward", 0):    (list(range(4, 12)) + list(range(21, 29)), [1, 2, 3, 29, 30, 31]),
    ("proximity", 63): (list(range(3, 11)) + list(range(52, 60)), [0, 1, 2, 60, 61, 62]),
    ("proximity", 0):  (list(range(4, 12)) + list(range(53, 61)), [1, 2, 3, 61, 62, 63]),
}


@pytest.mark.parametrize("name, n", list(DOPPLER_WINDOWS))
def test_doppler_window_across_the_wrap(name, n):
    training_count, guard = LARGEST[name]
    training, guards = DOPPLER_WINDOWS[(name, n)]
    assert len(training) == 2 * training_count and len(guards) == 2 * guard
    setting = Detection(doppler=True, doppler_training=training_count, doppler_guard=guard,
                        doppler_scale=48)

    # Training bins at 100, every other sum at full scale
    geom, acc = frame(name, TOP)
    r = geom.nr // 2 + 1
    acc[r, training] = 100
    sums = acc.tolist()
    assert detect.doppler_sum(geom, sums, setting, r, n) == 200 * training_count

    three_times_training_mean(geom, acc, setting, (r, n), [(r, m) for m in training],
                              training_count)


@pytest.mark.parametrize("name", NAMES)
def test_doppler_test_at_full_width(name):
    training_count, guard = LARGEST[name]
    geom, acc = frame(name, TOP)
    r, n = 2, 3
    for scale, want in ((16, False), (15, True), (0xFFF, False), (0, True)):
        setting = Detection(doppler=True, doppler_training=training_count, doppler_guard=guard,
                            doppler_scale=scale)
        assert ((r, n) in passed(geom, acc, setting)) == want, scale
    acc[r, n] = 0
    assert (r, n) not in passed(geom, acc, Detection(doppler=True))


def test_doppler_test_alone_on_a_whole_frame():
    geom, acc = frame("test")
    acc[3] = [10, 20, 400, 20, 10, 0, 0, 0]
    setting = Detection(doppler=True, doppler_training=2, doppler_guard=0, doppler_scale=64)

    # Scale 4.0 passes a cell above the sum of its four training bins
    assert passed(geom, acc, setting) == {(3, 2)}
    assert passed(geom, acc, setting._replace(doppler_guard=1)) == {(3, 2)}

    # Scale 0.125 also passes the 20s (640 against 430) but not the 10s (320 against 420)
    assert passed(geom, acc, setting._replace(doppler_scale=2)) == {(3, 1), (3, 2), (3, 3)}


# ---------------------------------------------------------------------------
# Range test
# ---------------------------------------------------------------------------

# Complete side and its training rows for the largest valid window
RANGE_EDGES = {
    ("test", 0):        ("lead", [2, 3]),
    ("test", 1):        ("lead", [3, 4]),
    ("test", 6):        ("lag", [3, 4]),
    ("test", 7):        ("lag", [4, 5]),
    ("forward", 0):     ("lead", list(range(4, 12))),
    ("forward", 1):     ("lead", list(range(5, 13))),
    ("forward", 190):   ("lag", list(range(179, 187))),
    ("forward", 191):   ("lag", list(range(180, 188))),
    ("proximity", 0):   ("lead", list(range(4, 12))),
    ("proximity", 1):   ("lead", list(range(5, 13))),
    ("proximity", 62):  ("lag", list(range(51, 59))),
    ("proximity", 63):  ("lag", list(range(52, 60))),
}


@pytest.mark.parametrize("greatest", [False, True])
@pytest.mark.parametrize("name, r", list(RANGE_EDGES))
def test_range_edge_uses_one_side(name, r, greatest):
    training_count, guard = LARGEST[name]
    side, rows = RANGE_EDGES[(name, r)]
    setting = Detection(range=True, greatest=greatest, range_training=training_count,
                        range_guard=guard, range_scale=48)
    geom, acc = frame(name, TOP)
    n = 3
    acc[rows, n] = 100

    lag, lead = detect.range_sides(geom, acc.tolist(), setting, r, n)
    assert (lag, lead) == ((None, 100 * training_count) if side == "lead"
                           else (100 * training_count, None))

    three_times_training_mean(geom, acc, setting, (r, n), [(q, n) for q in rows], training_count)


@pytest.mark.parametrize("name", NAMES)
def test_range_both_sides_averaged_or_greatest(name):
    training_count, guard = LARGEST[name]
    geom, acc = frame(name, TOP)
    r, n = geom.nr // 2, 1
    lag_rows = list(range(r - guard - training_count, r - guard))
    lead_rows = list(range(r + guard + 1, r + guard + training_count + 1))
    acc[lag_rows, n] = 0
    acc[lead_rows, n] = 100
    average = Detection(range=True, range_training=training_count, range_guard=guard, range_scale=48)
    greatest = average._replace(greatest=True)
    assert detect.range_sides(geom, acc.tolist(), average, r, n) == (0, 100 * training_count)

    # Cell averaging: 3.0 times (0 + 100) / 2; greatest of: 3.0 times 100
    for s, want_average, want_greatest in ((150, False, False), (151, True, False),
                                           (300, True, False), (301, True, True)):
        acc[r, n] = s
        assert ((r, n) in passed(geom, acc, average)) == want_average, s
        assert ((r, n) in passed(geom, acc, greatest)) == want_greatest, s

    # Every training row counts, and greatest of takes the lead side here
    for s, setting, rows in ((151, average, lag_rows + lead_rows), (301, greatest, lead_rows)):
        acc[r, n] = s
        for q in rows:
            raised = acc.copy()
            raised[q, n] += training_count
            assert (r, n) not in passed(geom, raised, setting), (s, q)


@pytest.mark.parametrize("name", NAMES)
def test_range_side_completes_at_the_window_edge(name):
    training_count, guard = LARGEST[name]
    reach = guard + training_count
    setting = Detection(range=True, range_training=training_count, range_guard=guard, range_scale=48)
    geom, _ = frame(name)
    n = 2

    # 200 passes the average of an empty and a 100 side, not the 100 side alone
    cases = [(reach, True), (reach - 1, False), (geom.nr - 1 - reach, True), (geom.nr - reach, False)]
    for r, both in cases:
        _, acc = frame(name)
        acc[:, n] = 100
        near = range(r - reach, r - guard) if r < geom.nr // 2 else range(r + guard + 1, r + reach + 1)
        for q in near:
            if 0 <= q < geom.nr:
                acc[q, n] = 0
        acc[r, n] = 200
        lag, lead = detect.range_sides(geom, acc.tolist(), setting, r, n)
        assert (lag is not None and lead is not None) == both, r
        assert ((r, n) in passed(geom, acc, setting)) == both, r


@pytest.mark.parametrize("name, edge, guard", [("forward", 100, 1), ("forward", 100, 3),
                                                ("proximity", 32, 1), ("proximity", 32, 0)])
def test_greatest_of_at_a_clutter_edge(name, edge, guard):
    geom, acc = frame(name)
    n = 5
    acc[edge:, n] = 1000
    target = edge + (geom.nr - edge) // 2
    acc[target, n] = 2000
    average = Detection(range=True, range_training=8, range_guard=guard, range_scale=24)

    # 1.5 times the mean: cell averaging lists the clutter rows whose lag side
    # holds at most two clutter rows, greatest of only the target
    edge_rows = {(r, n) for r in range(edge, edge + guard + 3)}
    assert passed(geom, acc, average) == edge_rows | {(target, n)}
    assert passed(geom, acc, average._replace(greatest=True)) == {(target, n)}


# ---------------------------------------------------------------------------
# Peak test
# ---------------------------------------------------------------------------

def peak_cases(geom):
    """(name, cells set to one value, cells expected to pass)"""
    r, n, last = geom.nr // 2 - 1, geom.nd // 2, geom.nd - 1
    bottom = geom.nr - 1
    return [
        ("range", [(r, n), (r + 1, n)], [(r, n)]),
        ("doppler", [(r, n), (r, n + 1)], [(r, n)]),
        ("diagonal", [(r, n), (r + 1, n + 1)], [(r, n)]),
        ("antidiagonal", [(r, n + 1), (r + 1, n)], [(r, n + 1)]),
        ("wrap", [(r, last), (r, 0)], [(r, last)]),
        ("wrap diagonal", [(r, last), (r + 1, 0)], [(r, last)]),
        ("wrap antidiagonal", [(r, 0), (r + 1, last)], [(r, 0)]),
        ("plateau", [(r, n), (r, n + 1), (r + 1, n), (r + 1, n + 1)], [(r, n)]),
        ("wrap plateau", [(r, last), (r, 0), (r + 1, last), (r + 1, 0)], [(r, last)]),
        ("first rows", [(0, n), (1, n)], [(0, n)]),
        ("last rows", [(bottom - 1, n), (bottom, n)], [(bottom - 1, n)]),
        ("corners", [(0, 0), (bottom, last)], [(0, 0), (bottom, last)]),
        ("range edges", [(0, n), (bottom, n)], [(0, n), (bottom, n)]),
    ]


@pytest.mark.parametrize("name", NAMES)
def test_peak_with_equal_neighbours(name):
    geom = geometry.get(name)
    for case, cells, want in peak_cases(geom):
        for value in (1, TOP):
            _, acc = frame(name)
            for cell in cells:
                acc[cell] = value
            assert passed(geom, acc, PEAK) == set(want), case


@pytest.mark.parametrize("name", NAMES)
def test_peak_against_each_neighbour(name):
    geom, _ = frame(name)
    r, n = geom.nr // 2, geom.nd - 1
    neighbours = [(r + dr, (n + dn) % geom.nd) for dr in (-1, 0, 1) for dn in (-1, 0, 1)
                  if (dr, dn) != (0, 0)]
    later = [(r, 0), (r + 1, n - 1), (r + 1, n), (r + 1, 0)]
    assert len(neighbours) == 8 and set(later) < set(neighbours)
    for neighbour in neighbours:
        _, acc = frame(name, 7)
        acc[r, n] = 500
        acc[neighbour] = 501
        assert (r, n) not in passed(geom, acc, PEAK), neighbour
        acc[neighbour] = 500
        assert ((r, n) in passed(geom, acc, PEAK)) == (neighbour in later), neighbour
        acc[neighbour] = 499
        assert (r, n) in passed(geom, acc, PEAK), neighbour

    # No neighbour across the range ends
    for first, last in ((5, 4), (4, 5)):
        _, acc = frame(name)
        acc[0, n] = first
        acc[geom.nr - 1, n] = last
        assert passed(geom, acc, PEAK) == {(0, n), (geom.nr - 1, n)}

    # A flat frame has no peak
    _, acc = frame(name, 7)
    assert passed(geom, acc, PEAK) == set()


# ---------------------------------------------------------------------------
# Listing rule, order and count
# ---------------------------------------------------------------------------

def settings_for(name):
    training_count, guard = LARGEST[name]
    doppler = Detection(doppler=True, doppler_training=training_count, doppler_guard=guard,
                        doppler_scale=20)
    ranged = Detection(range=True, range_training=training_count, range_guard=guard - 1,
                       range_scale=20)
    return [doppler, ranged, ranged._replace(greatest=True), PEAK,
            doppler._replace(range=True, peak=True, range_training=training_count,
                             range_guard=guard, doppler_scale=18, range_scale=18)]


@pytest.mark.parametrize("kind", ["mixed", "random"])
@pytest.mark.parametrize("name", NAMES)
def test_listed_above_floor_and_every_test(name, kind):
    geom = geometry.get(name)
    acc = model_pass(name, kind).acc
    floor = threshold_for(name, kind, geom.nr * geom.nd // 3)
    profile = [floor if r % 2 else floor // 2 for r in range(geom.nr)]
    for threshold in (floor, profile):
        above = expected_cells(geom, acc, threshold)
        for setting in settings_for(name):
            mask = detect.passing(geom, acc, setting)
            want = [cell for cell in above if mask[cell[0], cell[1]]]
            cells, count = engine.list_cells(geom, acc, threshold, setting)
            assert 0 < len(want) < len(above), setting
            assert [tuple(cell) for cell in cells] == want[:256]
            assert count == len(want)


@pytest.mark.parametrize("name", ["forward", "proximity"])
def test_detection_list_keeps_256_and_counts_all(name):
    geom = geometry.get(name)
    samples = samples_of(name, "random")
    result = engine.doppler_pass(geom, samples, threshold=0, detection=PEAK)
    mask = detect.passing(geom, result.acc, PEAK)
    want = [cell for cell in expected_cells(geom, result.acc, 0) if mask[cell[0], cell[1]]]
    assert len(want) > 256
    assert cell_tuples(result) == want[:256]
    assert result.cell_count == len(want)
    for i, cell in enumerate(result.cells):
        for t in range(geom.ntx):
            assert np.array_equal(result.cell_vectors[i, 4 * t:4 * t + 4],
                                  result.corrected[cell.n * geom.ntx + t, cell.r])
    assert result.cycles["gather"] == 256 * geom.ntx


# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

def target_range_bin(geom, k, rows):
    return (7 * (k + geom.nd) + 3) % (geom.nr - rows + 1)


def target_pass(geom, targets):
    samples = stimulus.make_samples(geom, {"targets": targets, "phases": False}, 1)
    result = engine.doppler_pass(geom, samples)
    assert result.sat_count == 0
    return result.acc


@pytest.mark.parametrize("offset", ["centre", "doppler", "range", "both"])
@pytest.mark.parametrize("name", NAMES)
def test_full_scale_target_listed_once(name, offset):
    geom = geometry.get(name)
    split_range = offset in ("range", "both")
    half = 0.5 if offset in ("doppler", "both") else 0.0
    amplitude = 0.85 if split_range else 1.0
    for k in range(-geom.nd // 2, geom.nd // 2):
        rows = 2 if split_range else 1
        r = target_range_bin(geom, k, rows)
        acc = target_pass(geom, [[r + i, k + half, amplitude] for i in range(rows)])
        floor = int(acc.max()) // 4

        # The main lobe spreads over several cells above a quarter of the peak
        _, plain = engine.list_cells(geom, acc, floor)
        assert plain > 1, k

        cells, count = engine.list_cells(geom, acc, floor, PEAK)
        assert count == 1, (k, [tuple(cell) for cell in cells])
        cell = cells[0]
        assert cell.s == acc.max()
        assert cell.r == r, k
        bins = {int(np.floor(k + half)) % geom.nd, int(np.ceil(k + half)) % geom.nd}
        assert cell.n in bins, k


def signed(k, nd):
    return (k + nd // 2) % nd - nd // 2


@pytest.mark.parametrize("name", NAMES)
def test_targets_two_bins_apart_both_listed(name):
    geom = geometry.get(name)
    for k in (-geom.nd // 2, -2, -1, 0, geom.nd // 2 - 2):
        r = target_range_bin(geom, k, 3)
        for other in ((r, k + 2), (r + 2, k), (r + 2, k + 2)):
            targets = [[r, k, 1.0], [other[0], other[1], 1.0]]
            acc = engine.doppler_pass(geom, stimulus.make_samples(geom, {"targets": targets},
                                                                  100 + k)).acc
            cells, _ = engine.list_cells(geom, acc, int(acc.max()) // 4, PEAK)
            listed = {(cell.r, cell.k) for cell in cells}
            assert listed == {(r, k), (other[0], signed(other[1], geom.nd))}, (k, other, listed)
