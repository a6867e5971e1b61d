# ============================================================================
# scenes.py
# Common test scenes and cached Doppler passes
# ============================================================================

import functools

import numpy as np

from rdp_model import engine, geometry, scene

import spec_reference as ref


def rect_window(nd):
    return np.full(nd, 131071, dtype=np.int64)


def channel_phases(nv, seed):
    return np.random.default_rng(seed).uniform(-np.pi, np.pi, nv)


def single_target(name, range_bin, doppler, amplitude, seed, channel_gain=None):
    geom = geometry.get(name)
    phases = channel_phases(geom.nv, seed)
    target = scene.Target(range_bin=range_bin, doppler=doppler, amplitude=amplitude,
                          channel_phase=list(phases))
    return scene.make_cube(geom, [target], channel_gain=channel_gain), phases


@functools.lru_cache(maxsize=None)
def samples_of(name, kind):
    geom = geometry.get(name)
    nr = geom.nr
    if kind == "mixed":
        targets = [
            scene.Target(range_bin=1, doppler=2.0, amplitude=0.4,
                         channel_phase=list(channel_phases(geom.nv, 21))),
            scene.Target(range_bin=nr // 2, doppler=-3.4, amplitude=0.3,
                         channel_phase=list(channel_phases(geom.nv, 22))),
            scene.Target(range_bin=nr // 2 + 1, doppler=-3.4, amplitude=0.3,
                         channel_phase=list(channel_phases(geom.nv, 23))),
            scene.Target(range_bin=nr - 2, doppler=geom.nd / 2 - 1.5, amplitude=0.05,
                         channel_phase=None),
        ]
        return scene.make_cube(geom, targets, noise_rms=150.0, seed=1)
    if kind == "random":
        rng = np.random.default_rng(17)
        return rng.integers(-32768, 32768, (geom.nc, nr, 4, 2)).astype(np.int64)
    if kind == "overrange":
        samples = np.zeros((geom.nc, nr, 4, 2), dtype=np.int64)
        samples[:, 0] = 32767
        samples[:, 3, :, 0] = -32768
        samples[:, 3, :, 1] = 32767
        samples[:, 1] = ref.target_cube(name, 1, 3.0, 1.4142)[:, 1]
        return samples
    raise KeyError(kind)


def expected_cells(geom, acc, threshold):
    """Cells in pass order against a scalar threshold or one per range bin."""
    limits = np.broadcast_to(np.asarray(threshold), (geom.nr,))
    cells = []
    for p in range(geom.nr // 2):
        for j in range(geom.nd):
            n = ref.bit_reverse(j, geom.log2nd)
            for r in (2 * p, 2 * p + 1):
                if acc[r, n] > limits[r]:
                    k = n - geom.nd if n >= geom.nd // 2 else n
                    cells.append((r, n, k, int(acc[r, n])))
    return cells


def window_of(name, kind):
    return rect_window(geometry.get(name).nd) if kind == "overrange" else None


def threshold_for(name, kind, listed):
    """A threshold that lets at most `listed` cells of the reference pass through."""
    acc = np.sort(reference_pass(name, kind)["acc"].ravel())
    return 0 if listed >= acc.size else int(acc[-(listed + 1)])


@functools.lru_cache(maxsize=None)
def reference_pass(name, kind, threshold=0x1FFFFF):
    return ref.doppler_pass(name, samples_of(name, kind), window=window_of(name, kind),
                            threshold=threshold)


@functools.lru_cache(maxsize=None)
def model_pass(name, kind, threshold=0x1FFFFF):
    geom = geometry.get(name)
    return engine.doppler_pass(geom, samples_of(name, kind).copy(), window=window_of(name, kind),
                               threshold=threshold)
