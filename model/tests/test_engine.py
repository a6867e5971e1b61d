# ============================================================================
# test_engine.py
# Doppler pass results, map, threshold and cell list
# ============================================================================

import numpy as np
import pytest

from rdp_model import engine, geometry, reference, scene

import spec_reference as ref
from adapters import cell_tuples, complex_of
from scenes import expected_cells, model_pass, reference_pass, samples_of, threshold_for

NAMES = ["test", "forward", "proximity"]
KINDS = ["mixed", "random", "overrange"]


# ---------------------------------------------------------------------------
# Scene generator
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("name", NAMES)
def test_make_cube_target_model(name):
    geom = geometry.get(name)
    phases = np.random.default_rng(4).uniform(-np.pi, np.pi, geom.nv)
    target = scene.Target(range_bin=3, doppler=-2.3, amplitude=0.613, channel_phase=list(phases))
    samples = scene.make_cube(geom, [target])
    assert samples.shape == (geom.nc, geom.nr, 4, 2)
    assert samples.dtype == np.int64
    assert np.array_equal(samples, ref.target_cube(name, 3, -2.3, 0.613, phases))

    loud = scene.Target(range_bin=0, doppler=1.0, amplitude=1.5, channel_phase=None)
    samples = scene.make_cube(geom, [loud])
    assert samples.max() == 32767 and samples.min() == -32768
    assert np.array_equal(samples, ref.target_cube(name, 0, 1.0, 1.5))


def test_make_cube_noise_is_seeded():
    geom = geometry.get("test")
    first = scene.make_cube(geom, [], noise_rms=100.0, seed=5)
    again = scene.make_cube(geom, [], noise_rms=100.0, seed=5)
    other = scene.make_cube(geom, [], noise_rms=100.0, seed=6)
    assert np.array_equal(first, again)
    assert not np.array_equal(first, other)
    assert 50 < np.sqrt(np.mean(first.astype(float) ** 2)) * np.sqrt(2) < 200


# ---------------------------------------------------------------------------
# Bit-exact pass
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("kind", KINDS)
@pytest.mark.parametrize("name", NAMES)
def test_pass_bit_exact(name, kind):
    threshold = threshold_for(name, kind, 300)
    got = model_pass(name, kind, threshold)
    want = reference_pass(name, kind, threshold)
    geom = geometry.get(name)

    assert np.array_equal(got.corrected, want["corrected"])
    assert np.array_equal(got.spectra, want["spectra"])
    assert np.array_equal(got.magnitude, want["magnitude"])
    assert np.array_equal(got.acc, want["acc"])
    assert np.array_equal(np.asarray(got.map, dtype=np.int64), want["map"])
    assert cell_tuples(got) == want["cells"]
    assert got.cell_count == want["cell_count"]
    assert np.array_equal(got.cell_vectors, want["cell_vectors"])
    assert got.sat_count == want["sat_count"]
    assert got.corrected.shape == (geom.nc, geom.nr, 4, 2)


@pytest.mark.parametrize("name", NAMES)
def test_pass_leaves_input_alone(name):
    samples = samples_of(name, "mixed").copy()
    engine.doppler_pass(geometry.get(name), samples)
    assert np.array_equal(samples, samples_of(name, "mixed"))


# ---------------------------------------------------------------------------
# Internal consistency of one pass
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("name", NAMES)
def test_spectra_magnitude_and_sums(name):
    geom = geometry.get(name)
    result = model_pass(name, "mixed")
    assert result.spectra.shape == (geom.ntx, geom.nd, geom.nr, 4, 2)
    assert result.magnitude.shape == (geom.ntx, geom.nd, geom.nr, 4)
    assert result.acc.shape == (geom.nr, geom.nd)
    for t in range(geom.ntx):
        for n in range(geom.nd):
            assert np.array_equal(result.spectra[t, n], result.corrected[n * geom.ntx + t])
    assert np.array_equal(result.magnitude,
                          ref.cordic_magnitude(result.spectra[..., 0], result.spectra[..., 1]))
    channel_sum = result.magnitude.sum(axis=3)
    assert channel_sum.max() < 1 << 19
    assert np.array_equal(result.acc, channel_sum.sum(axis=0).T)
    assert result.acc.max() < 1 << 21


@pytest.mark.parametrize("kind", KINDS)
@pytest.mark.parametrize("name", NAMES)
def test_map_word_rule(name, kind):
    geom = geometry.get(name)
    result = model_pass(name, kind)
    words = np.asarray(result.map)
    assert words.dtype == np.uint16
    assert words.shape == (geom.map_words,)
    expected = np.minimum((result.acc.astype(np.int64) + 8) >> 4, 65535)
    for r in (0, 1, geom.nr // 2, geom.nr - 1):
        for n in range(geom.nd):
            assert int(words[r * geom.nd + n]) == int(expected[r, n])
    assert np.array_equal(words.astype(np.int64), expected.reshape(-1))


@pytest.mark.parametrize("name", NAMES)
def test_default_threshold_lists_nothing(name):
    result = model_pass(name, "overrange")
    assert result.acc.max() > 0
    assert result.cells == [] or len(result.cells) == 0
    assert result.cell_count == 0
    assert len(result.cell_vectors) == 0


# ---------------------------------------------------------------------------
# Threshold and cell list
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("name", NAMES)
def test_threshold_is_strictly_greater(name):
    geom = geometry.get(name)
    acc = model_pass(name, "mixed").acc
    r, n = np.unravel_index(int(np.argmax(acc)), acc.shape)
    peak = int(acc[r, n])

    at_peak = engine.doppler_pass(geom, samples_of(name, "mixed"), threshold=peak)
    assert (int(r), int(n)) not in [(cell[0], cell[1]) for cell in cell_tuples(at_peak)]
    assert at_peak.cell_count == int(np.sum(acc > peak))

    below_peak = engine.doppler_pass(geom, samples_of(name, "mixed"), threshold=peak - 1)
    assert (int(r), int(n)) in [(cell[0], cell[1]) for cell in cell_tuples(below_peak)]
    assert below_peak.cell_count == int(np.sum(acc > peak - 1))


@pytest.mark.parametrize("listed", [5, 40, 300])
@pytest.mark.parametrize("name", NAMES)
def test_cell_list_order_limit_and_count(name, listed):
    geom = geometry.get(name)
    threshold = threshold_for(name, "mixed", listed)
    result = model_pass(name, "mixed", threshold)
    cells = expected_cells(geom, result.acc, threshold)
    assert cell_tuples(result) == cells[:256]
    assert len(result.cells) <= 256
    assert result.cell_count == min(len(cells), 65535)


@pytest.mark.parametrize("name", ["forward", "proximity"])
def test_cell_list_keeps_256_and_counts_all(name):
    geom = geometry.get(name)
    result = model_pass(name, "random", 0)
    cells = expected_cells(geom, result.acc, 0)
    assert len(cells) > 256
    assert len(result.cells) == 256
    assert cell_tuples(result) == cells[:256]
    assert result.cell_count == len(cells)
    assert result.cell_vectors.shape == (256, geom.nv, 2)


@pytest.mark.parametrize("name", NAMES)
def test_cell_list_even_range_bin_first_in_one_cycle(name):
    geom = geometry.get(name)
    result = model_pass(name, "mixed", threshold_for(name, "mixed", 40))
    cells = cell_tuples(result)
    even = geom.nr // 2
    pairs = [(i, cell) for i, cell in enumerate(cells) if cell[0] in (even, even + 1)]
    both = {cell[1] for _, cell in pairs if cell[0] == even} & {cell[1] for _, cell in pairs if cell[0] == even + 1}
    assert both, "scene must qualify both range bins of one pair at one bin"
    for n in both:
        first = cells.index(next(cell for cell in cells if cell[0] == even and cell[1] == n))
        assert cells[first + 1][:2] == (even + 1, n)


# ---------------------------------------------------------------------------
# Cell vectors and gather
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("name", NAMES)
def test_cell_vectors_follow_gather_address(name):
    geom = geometry.get(name)
    result = model_pass(name, "mixed", threshold_for(name, "mixed", 40))
    assert len(result.cells) > 0
    assert result.cell_vectors.shape == (len(result.cells), geom.nv, 2)
    for i, cell in enumerate(result.cells):
        r, n = int(cell.r), int(cell.n)
        for t in range(geom.ntx):
            address = r // 2 + t * geom.nr // 2 + n * geom.ntx * geom.nr // 2
            for a in range(4):
                c = n * geom.ntx + t
                assert tuple(engine.cube_lane_address(geom, c, r, a)) == (4 * (r % 2) + a, address)
                assert np.array_equal(result.cell_vectors[i, 4 * t + a], result.corrected[c, r, a])


# ---------------------------------------------------------------------------
# Saturation count
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("name", NAMES)
def test_saturation_count_on_over_range_input(name):
    result = model_pass(name, "overrange")
    want = reference_pass(name, "overrange")["sat_count"]
    assert want > 0
    assert result.sat_count == want
    assert model_pass(name, "mixed").sat_count == 0


# ---------------------------------------------------------------------------
# Double-precision reference
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("name", NAMES)
def test_double_reference(name):
    geom = geometry.get(name)
    samples = samples_of(name, "mixed")
    got = reference.doppler_pass_double(geom, samples)
    want = ref.doppler_pass_double(name, samples)
    scale = np.abs(want["spectra"]).max()
    assert np.asarray(got["spectra"]).shape == want["spectra"].shape
    assert np.abs(np.asarray(got["spectra"]) - want["spectra"]).max() <= 1e-4 * scale
    assert np.abs(np.asarray(got["magnitude"]) - want["magnitude"]).max() <= 2e-4 * scale
    assert np.abs(np.asarray(got["acc"]) - want["acc"]).max() <= 2e-4 * scale * geom.nv
    fixed_spectra = complex_of(model_pass(name, "mixed").spectra)
    assert np.abs(fixed_spectra - np.asarray(got["spectra"])).max() <= 4
