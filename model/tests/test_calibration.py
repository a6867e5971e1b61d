# ============================================================================
# test_calibration.py
# Calibration factors, coefficient table and calibrated pass
# ============================================================================

import json
import os

import numpy as np
import pytest

from rdp_model import engine, fixed, geometry, scene, stimulus

import spec_reference as ref
from adapters import same_pass
from scenes import model_pass, samples_of, threshold_for, window_of

NAMES = ["test", "forward", "proximity"]
KINDS = ["mixed", "random", "overrange"]

EXTREMES = [(-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768),
            (-32768, 0), (0, -32768), (32767, 0), (0, 32767), (16384, 0), (0, 0)]

# Multiples of 2048, 4096 and 8192 put products of either sign exactly on a
# half of 16,384, where R_14 rounds up and rounding away from zero differs.
HALVES = [(8192, 0), (0, -8192), (-4096, 0), (0, 4096), (0, -14336), (6144, -10240),
          (-8192, 24576), (4096, -12288), (-24576, -8192), (12288, 4096), (-2048, 30720), (8192, 8192)]


def random_parts(nv, seed, limit=32768):
    rng = np.random.default_rng(seed)
    return [tuple(int(v) for v in pair) for pair in rng.integers(-limit, limit, (nv, 2))]


def half_parts(nv, shift):
    return [HALVES[(v + shift) % len(HALVES)] for v in range(nv)]


def words_of(parts):
    return [((i & 0xFFFF) << 16) | (q & 0xFFFF) for i, q in parts]


# ---------------------------------------------------------------------------
# Factor words
# ---------------------------------------------------------------------------

def test_factor_word_layout():
    assert fixed.FACTOR_IDENTITY == 0x40000000
    assert fixed.factor_word(16384, 0) == fixed.FACTOR_IDENTITY
    assert fixed.factor_word(-1, -32768) == 0xFFFF8000
    assert fixed.factor_word(-32768, 32767) == 0x80007FFF
    assert fixed.factor_parts(0xFFFF8000) == (-1, -32768)
    assert fixed.factor_parts(0x80007FFF) == (-32768, 32767)
    assert fixed.factor_value(0xC0004000) == complex(-1.0, 1.0)
    assert fixed.quantize_factor(1.0) == fixed.FACTOR_IDENTITY
    assert fixed.quantize_factor(complex(0.5, -0.25)) == fixed.factor_word(8192, -4096)
    assert fixed.factor_parts(fixed.quantize_factor(complex(1 / 3, -2 / 3))) == (5461, -10923)
    for bad in [(32768, 0), (0, -32769)]:
        with pytest.raises(ValueError):
            fixed.factor_word(*bad)
    with pytest.raises(ValueError):
        fixed.quantize_factor(2.0)


@pytest.mark.parametrize("name", NAMES)
def test_factor_words_forms(name):
    geom = geometry.get(name)
    parts = random_parts(geom.nv, 5)
    words = words_of(parts)
    assert fixed.factor_words(geom, None) == [0x40000000] * geom.nv
    assert fixed.factor_words(geom, parts) == words
    assert fixed.factor_words(geom, words) == words
    assert fixed.factor_words(geom, np.array(parts)) == words
    assert [fixed.factor_parts(word) for word in words] == parts
    assert [ref.factor_parts(word) for word in words] == parts
    for bad in [words[:-1], words + [0], [1.5] * geom.nv, [(1, 2, 3)] * geom.nv, [1 << 32] * geom.nv]:
        with pytest.raises(ValueError):
            fixed.factor_words(geom, bad)


# ---------------------------------------------------------------------------
# Coefficient table
# ---------------------------------------------------------------------------

def transcribed_table(name, parts):
    g = ref.geometry_figures(name)
    ntx, nd = g["ntx"], g["nd"]
    c = np.zeros((ntx, 4, nd), dtype=np.int64)
    d = np.zeros((ntx, 4, nd), dtype=np.int64)
    for t in range(ntx):
        for n in range(nd):
            p_c, p_d = ref.correction_coefficient(ntx, nd, ref.signed_bin(n, nd), t)
            for a in range(4):
                c[t, a, n], d[t, a, n] = ref.table_entry(*parts[4 * t + a], p_c, p_d)
    return c, d


def exact_products(name, parts):
    """Unrounded products g p of every entry, 16,384 times the table value."""
    g = ref.geometry_figures(name)
    ntx, nd = g["ntx"], g["nd"]
    phasors = np.array([[ref.correction_coefficient(ntx, nd, ref.signed_bin(n, nd), t) for n in range(nd)]
                        for t in range(ntx)], dtype=np.int64)
    p_c, p_d = phasors[:, None, :, 0], phasors[:, None, :, 1]
    g_i, g_q = (np.array(parts, dtype=np.int64)[:, i].reshape(ntx, 4, 1) for i in range(2))
    return g_i * p_c - g_q * p_d, g_i * p_d + g_q * p_c


@pytest.mark.parametrize("name", NAMES)
def test_table_against_transcription(name):
    geom = geometry.get(name)
    tables = [(EXTREMES * 2)[:geom.nv], (EXTREMES * 2)[-geom.nv:]]
    tables += [random_parts(geom.nv, seed) for seed in range(6)]
    tables += [random_parts(geom.nv, seed, limit=16384) for seed in range(6, 9)]
    tables += [half_parts(geom.nv, shift) for shift in (0, 4, 8)]

    limits = {65535: 0, -65535: 0}
    beyond_two = 0
    halves = {"c": [0, 0], "d": [0, 0]}
    for parts in tables:
        c, d = fixed.calibration_table(geom, parts)
        want_c, want_d = transcribed_table(name, parts)
        for part, product in zip("cd", exact_products(name, parts)):
            on_half = product % 16384 == 8192
            halves[part][0] += int(np.count_nonzero(on_half & (product < 0)))
            halves[part][1] += int(np.count_nonzero(on_half & (product > 0)))
        assert c.shape == (geom.ntx, 4, geom.nd) and c.dtype == np.int64
        assert np.array_equal(c, want_c) and np.array_equal(d, want_d)
        assert np.abs(c).max() <= 65535 and np.abs(d).max() <= 65535
        assert np.abs(d - c).max() < 1 << 17 and np.abs(c + d).max() < 1 << 17
        for limit in limits:
            limits[limit] += int(np.count_nonzero(c == limit) + np.count_nonzero(d == limit))
        beyond_two += sum(1 for i, q in parts if i * i + q * q >= 32768 ** 2)
    assert min(limits.values()) > 5 and beyond_two > 5
    assert min(halves["c"] + halves["d"]) > 5, f"negative and positive halves of c and d: {halves}"


def test_table_half_rounds_up():
    """-2810.5 at forward t = 1, a = 0, n = 1, with the phasor (32610, -3212)."""
    geom = geometry.get("forward")
    parts = half_parts(geom.nv, 0)
    assert parts[4] == (0, -14336)
    assert fixed.correction_coef(geom, 1, 1) == (32610, -3212)
    assert exact_products("forward", parts)[0][1, 0, 1] == -2810 * 16384 - 8192
    c, d = fixed.calibration_table(geom, parts)
    assert c[1, 0, 1] == -2810 and d[1, 0, 1] == -28534


@pytest.mark.parametrize("name", NAMES)
def test_table_is_factor_times_phasor(name):
    geom = geometry.get(name)
    parts = random_parts(geom.nv, 40, limit=23000)
    c, d = fixed.calibration_table(geom, parts)
    p_c, p_d = fixed.correction_table(geom)
    g = np.array([complex(i, q) for i, q in parts]).reshape(geom.ntx, 4, 1) / 16384
    exact = g * (p_c + 1j * p_d)[:, None, :]
    assert np.abs((c + 1j * d) - exact).max() <= 0.71


@pytest.mark.parametrize("name", NAMES)
def test_identity_table_is_the_phasor(name):
    geom = geometry.get(name)
    c, d = fixed.calibration_table(geom, None)
    p_c, p_d = fixed.correction_table(geom)
    assert np.array_equal(c, np.broadcast_to(p_c[:, None, :], c.shape))
    assert np.array_equal(d, np.broadcast_to(p_d[:, None, :], d.shape))


# ---------------------------------------------------------------------------
# Calibrated pass
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("name", NAMES)
@pytest.mark.parametrize("kind", KINDS)
def test_identity_factors_change_nothing(name, kind):
    geom = geometry.get(name)
    threshold = threshold_for(name, kind, 40)
    plain = model_pass(name, kind, threshold)
    assert plain.cell_count > 0
    for identity in ([[16384, 0]] * geom.nv, [0x40000000] * geom.nv):
        calibrated = engine.doppler_pass(geom, samples_of(name, kind).copy(), window=window_of(name, kind),
                                         threshold=threshold, calibration=identity)
        same_pass(calibrated, plain)


@pytest.mark.parametrize("name", NAMES)
@pytest.mark.parametrize("kind, limit", [("mixed", 32768), ("random", 16384), ("overrange", 32768)])
def test_calibrated_pass_against_reference(name, kind, limit):
    geom = geometry.get(name)
    parts = random_parts(geom.nv, 70 + len(kind), limit)
    samples = samples_of(name, kind)
    threshold = threshold_for(name, kind, 40)
    got = engine.doppler_pass(geom, samples.copy(), window=window_of(name, kind), threshold=threshold,
                              calibration=parts)
    want = ref.doppler_pass(name, samples, window=window_of(name, kind), threshold=threshold,
                            calibration=parts)
    assert np.array_equal(got.corrected, want["corrected"])
    assert np.array_equal(got.map, want["map"])
    assert [tuple(cell) for cell in got.cells] == want["cells"]
    assert got.cell_count == want["cell_count"]
    assert np.array_equal(got.cell_vectors, want["cell_vectors"])
    assert got.sat_count == want["sat_count"]
    assert not np.array_equal(got.corrected, model_pass(name, kind, threshold).corrected)


@pytest.mark.parametrize("name", NAMES)
def test_scene_channel_gain(name):
    geom = geometry.get(name)
    rng = np.random.default_rng(8)
    gain = rng.uniform(0.3, 1.2, geom.nv) * np.exp(1j * rng.uniform(-np.pi, np.pi, geom.nv))
    phases = rng.uniform(-np.pi, np.pi, geom.nv)
    target = scene.Target(range_bin=2, doppler=1.7, amplitude=0.7, channel_phase=list(phases))
    samples = scene.make_cube(geom, [target], channel_gain=gain)
    assert np.array_equal(samples, ref.target_cube(name, 2, 1.7, 0.7, phases, channel_gain=gain))
    assert np.array_equal(scene.make_cube(geom, [target], channel_gain=np.ones(geom.nv)),
                          scene.make_cube(geom, [target]))
    with pytest.raises(ValueError):
        scene.make_cube(geom, [target], channel_gain=gain[1:])


# ---------------------------------------------------------------------------
# Stimulus
# ---------------------------------------------------------------------------

def factor_writes(lines, start=0, stop=None):
    writes = []
    for line in lines[start:stop]:
        fields = line.split()
        if fields[0] == "spi_write" and 0x840 <= int(fields[1], 16) < 0x850:
            writes.append((int(fields[1], 16), int(fields[2], 16)))
    return writes


def commits(lines):
    return [i for i, line in enumerate(lines) if line.startswith("spi_write 0804 ")]


def test_stimulus_registers():
    assert stimulus.REGISTERS["CAL_FACTOR"] == 0x0840
    assert stimulus.register("CAL_FACTOR") == 0x0840
    assert stimulus.register("CAL_FACTOR+11") == 0x084B
    assert stimulus.register("CAL_FACTOR+0x7") == 0x0847


def test_configure_writes_factors_before_commit():
    geom = geometry.get("proximity")
    parts = random_parts(geom.nv, 3)
    lines = stimulus.configure_lines(geom, {"threshold": 77, "calibration": parts})
    assert factor_writes(lines) == [(0x840 + v, word) for v, word in enumerate(words_of(parts))]
    assert commits(lines) == [len(lines) - 1]
    assert lines[0].startswith("spi_write 0801 0000004d")

    lines = stimulus.configure_lines(geom, {"calibration": None, "commit": False})
    assert factor_writes(lines) == [(0x840 + v, 0x40000000) for v in range(geom.nv)]
    assert commits(lines) == []
    assert factor_writes(stimulus.configure_lines(geom, {"threshold": 5})) == []
    with pytest.raises(ValueError):
        stimulus.configure_lines(geom, {"calibration": parts[:8]})


def calibration_case(frame_factors, settings_factors):
    case = {
        "geometry": "test",
        "settings": {"threshold": 20000, "calibration": settings_factors},
        "frames": [
            {"number": 7, "scene": {"targets": [[1, 2, 0.5], [5, -3, 0.4]], "noise": 20,
                                    "channel_errors": [[1.0 + 0.1 * v, 40.0 * v] for v in range(8)]}},
            {"number": 8, "idle_before": 450, "calibration": frame_factors,
             "scene": {"targets": [[3, 1, 0.6]], "noise": 20}},
        ],
        "host": [["wait_pass", 1], ["factors", frame_factors], ["write", "COMMIT", 1],
                 ["wait_pass", 2], ["wait_idle", 20000]],
        "output": [{"gap": [0, None]}, {"frame": 0}, {"frame": 1}],
        "timeout_us": 600,
    }
    return json.loads(json.dumps(case))


def test_case_settings_frames_and_host(tmp_path):
    geom = geometry.get("test")
    first = random_parts(geom.nv, 11, limit=20000)
    second = words_of(random_parts(geom.nv, 12, limit=20000))
    case = calibration_case(second, first)
    info = stimulus.generate(case, geom, str(tmp_path))
    assert [frame["passes"] for frame in info["frames"]] == [True, True]

    # host script: settings factors before the first commit, the step's without one
    with open(os.path.join(tmp_path, "host.txt")) as handle:
        lines = handle.read().splitlines()
    first_commit, step_commit = commits(lines)
    assert factor_writes(lines, 0, first_commit) == [(0x840 + v, w) for v, w in enumerate(words_of(first))]
    assert factor_writes(lines, first_commit, step_commit) == [(0x840 + v, w) for v, w in enumerate(second)]
    assert factor_writes(lines, step_commit) == []

    # expected passes: settings factors for frame 0, the frame's own for frame 1
    settings = stimulus.case_settings(case)
    errors = [(1.0 + 0.1 * v) * np.exp(1j * np.radians(40.0 * v)) for v in range(8)]
    samples = [stimulus.make_samples(geom, frame["scene"], 1000 + i) for i, frame in enumerate(case["frames"])]
    rng = np.random.default_rng(1000)
    targets = stimulus.scene_targets(geom, case["frames"][0]["scene"], rng)
    assert np.array_equal(samples[0], scene.make_cube(geom, targets, noise_rms=20.0, seed=1000,
                                                      channel_gain=errors))
    for index, factors in enumerate([first, second]):
        got = stimulus.frame_result(geom, case["frames"][index], samples[index], settings)
        want = engine.doppler_pass(geom, samples[index], threshold=20000, calibration=factors)
        plain = engine.doppler_pass(geom, samples[index], threshold=20000)
        same_pass(got, want)
        assert not np.array_equal(got.corrected, plain.corrected)

    uncalibrated = json.loads(json.dumps(case))
    del uncalibrated["settings"]["calibration"]
    del uncalibrated["frames"][1]["calibration"]
    stimulus.generate(uncalibrated, geom, str(tmp_path / "plain"))
    with open(os.path.join(tmp_path, "expect.txt")) as calibrated_file, \
            open(os.path.join(tmp_path, "plain", "expect.txt")) as plain_file:
        assert calibrated_file.read() != plain_file.read()
