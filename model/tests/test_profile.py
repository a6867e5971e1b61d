# ============================================================================
# test_profile.py
# Range threshold profile in the model and the stimulus
# ============================================================================

import os

import numpy as np
import pytest

from rdp_model import engine, fixed, geometry, stimulus

from adapters import cell_tuples, same_pass
from scenes import expected_cells, model_pass, samples_of, threshold_for, window_of

NAMES = ["test", "forward", "proximity"]


def profile_pass(name, kind, profile):
    geom = geometry.get(name)
    return engine.doppler_pass(geom, samples_of(name, kind).copy(), window=window_of(name, kind),
                               threshold=profile)


# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("name", NAMES)
def test_flat_profile_equals_scalar(name):
    geom = geometry.get(name)
    threshold = threshold_for(name, "mixed", 40)
    scalar = model_pass(name, "mixed", threshold)
    flat = profile_pass(name, "mixed", [threshold] * geom.nr)
    assert scalar.cell_count > 0
    same_pass(flat, scalar)
    assert flat.threshold == (threshold,) * geom.nr


@pytest.mark.parametrize("name", NAMES)
def test_profile_lists_by_range_bin(name):
    geom = geometry.get(name)
    threshold = threshold_for(name, "mixed", 40)
    scalar = model_pass(name, "mixed", threshold)

    # Far range bins get a low threshold, near ones a threshold above every sum
    limits = [fixed.THRESHOLD_RESET if r < geom.nr // 2 else threshold // 4 for r in range(geom.nr)]
    result = profile_pass(name, "mixed", limits)
    cells = expected_cells(geom, result.acc, limits)
    assert cell_tuples(result) == cells[:256]
    assert result.cell_count == min(len(cells), 65535)
    assert all(cell[0] >= geom.nr // 2 for cell in cells)

    near = [cell for cell in cell_tuples(scalar) if cell[0] < geom.nr // 2]
    far_gained = set(cells) - set(cell_tuples(scalar))
    assert near, "scene must list a near cell with the scalar threshold"
    assert far_gained, "profile must list a far cell that the scalar threshold loses"

    # The map, the spectra and the cube contents do not depend on the threshold
    assert np.array_equal(result.map, scalar.map)
    assert np.array_equal(result.corrected, scalar.corrected)


@pytest.mark.parametrize("name", NAMES)
def test_profile_entry_is_strictly_greater(name):
    geom = geometry.get(name)
    acc = model_pass(name, "mixed").acc
    r, n = np.unravel_index(int(np.argmax(acc)), acc.shape)
    peak = int(acc[r, n])
    limits = np.full(geom.nr, fixed.THRESHOLD_RESET, dtype=np.int64)

    limits[r] = peak
    assert (int(r), int(n)) not in [c[:2] for c in cell_tuples(profile_pass(name, "mixed", limits))]
    limits[r] = peak - 1
    assert (int(r), int(n)) in [c[:2] for c in cell_tuples(profile_pass(name, "mixed", limits))]

    # The neighbour of the same pair keeps its own entry
    other = int(r) ^ 1
    limits[r] = fixed.THRESHOLD_RESET
    limits[other] = 0
    listed = cell_tuples(profile_pass(name, "mixed", limits))
    assert listed and all(cell[0] == other for cell in listed)


def test_profile_shape_and_range_checked():
    geom = geometry.get("test")
    with pytest.raises(ValueError):
        engine.range_thresholds(geom, [5] * (geom.nr - 1))
    with pytest.raises(ValueError):
        engine.range_thresholds(geom, [fixed.THRESHOLD_RESET + 1] * geom.nr)
    assert engine.range_thresholds(geom, 7).tolist() == [7] * geom.nr


# ---------------------------------------------------------------------------
# Stimulus
# ---------------------------------------------------------------------------

def test_profile_registers():
    assert stimulus.register("THRESHOLD_MODE") == 0x0805
    assert stimulus.register("PROFILE") == 0x0A00
    assert stimulus.register("PROFILE+191") == 0x0ABF
    assert stimulus.register("PROFILE+0x3f") == 0x0A3F


def writes(lines):
    return [(int(f[1], 16), int(f[2], 16)) for f in (line.split() for line in lines)
            if f[0] == "spi_write"]


def test_configure_writes_profile_then_mode_before_commit():
    geom = geometry.get("proximity")
    entries = [1000 + 7 * r for r in range(geom.nr)]
    lines = stimulus.configure_lines(geom, {"threshold": 77, "profile": {"entries": entries, "mode": 1}})
    expected = ([(0x801, 77)] + [(0xA00 + r, v) for r, v in enumerate(entries)]
                + [(0x805, 1), (0x804, 1)])
    assert writes(lines) == expected

    lines = stimulus.configure_lines(geom, {"profile": {"entries": 9, "count": 5}, "commit": False})
    assert writes(lines) == [(0xA00 + r, 9) for r in range(5)]
    assert writes(stimulus.configure_lines(geom, {"profile": {"mode": 0}})) == [(0x805, 0), (0x804, 1)]
    with pytest.raises(ValueError):
        stimulus.configure_lines(geom, {"profile": {"entries": entries[:-1]}})


@pytest.mark.parametrize("name", NAMES)
def test_frame_profile_settings(name):
    geom = geometry.get(name)
    samples = samples_of(name, "mixed")
    threshold = threshold_for(name, "mixed", 40)
    settings = stimulus.case_settings({"settings": {"threshold": threshold}})
    scalar = stimulus.frame_result(geom, {}, samples, settings)

    # Mode clear, or every entry equal to THRESHOLD: the scalar output
    lowered = [threshold // 4] * geom.nr
    for frame in ({"profile": {"entries": lowered, "mode": 0}},
                  {"profile": {"entries": threshold, "mode": 1}},
                  {"profile": {"entries": [threshold] * geom.nr}}):
        same_pass(stimulus.frame_result(geom, frame, samples, settings), scalar)

    # Table mode with lower entries lists more, from the frame or the settings
    frame_lowered = stimulus.frame_result(geom, {"profile": {"entries": lowered, "mode": 1}}, samples,
                                          settings)
    settings_lowered = stimulus.frame_result(
        geom, {}, samples,
        stimulus.case_settings({"settings": {"threshold": threshold,
                                             "profile": {"entries": lowered, "mode": 1}}}))
    assert frame_lowered.cell_count > scalar.cell_count
    same_pass(settings_lowered, frame_lowered)
    assert np.array_equal(frame_lowered.map, scalar.map)


def test_generate_with_profile(tmp_path):
    geom = geometry.get("test")
    far = [0x1FFFFF] * 4 + [3000] * 4
    case = {
        "geometry": "test",
        "settings": {"threshold": 20000},
        "frames": [
            {"number": 7, "scene": {"targets": [[1, 2, 0.5], [6, -3, 0.05]], "noise": 20}},
            {"number": 8, "idle_before": 450, "profile": {"entries": far, "mode": 1},
             "scene": {"targets": [[1, 2, 0.5], [6, -3, 0.05]], "noise": 20}},
        ],
        "host": [["wait_pass", 1], ["configure", {"profile": {"entries": far, "mode": 1}}],
                 ["wait_pass", 2], ["wait_idle", 20000]],
        "output": [{"gap": [0, None]}, {"frame": 0}, {"frame": 1}],
        "timeout_us": 600,
    }
    info = stimulus.generate(case, geom, str(tmp_path))
    first, second = info["frames"]
    assert first["cells"] > 0 and second["cells"] > 0

    # Near target listed only under the scalar threshold, the weak far one only
    # under the profile
    settings = stimulus.case_settings(case)
    samples = [stimulus.make_samples(geom, frame["scene"], 1000 + i) for i, frame in enumerate(case["frames"])]
    plain = stimulus.frame_result(geom, case["frames"][0], samples[0], settings)
    profiled = stimulus.frame_result(geom, case["frames"][1], samples[1], settings)
    assert {cell.r for cell in plain.cells} <= {0, 1, 2, 3}
    assert {cell.r for cell in profiled.cells} <= {4, 5, 6, 7}
    assert 6 in {cell.r for cell in profiled.cells}

    with open(os.path.join(tmp_path, "host.txt")) as handle:
        lines = handle.read().splitlines()
    profile_writes = [w for w in writes(lines) if 0xA00 <= w[0] < 0xA00 + geom.nr]
    assert profile_writes == [(0xA00 + r, v) for r, v in enumerate(far)]
    assert writes(lines)[-2:] == [(0x805, 1), (0x804, 1)]
