# ============================================================================
# engine.py
# Doppler pass of one frame, bit-exact
# ============================================================================

from dataclasses import dataclass, field
from typing import NamedTuple, Optional

import numpy as np

from . import detect, fixed
from .geometry import LANES, RECEIVERS


class Cell(NamedTuple):
    r: int
    n: int
    k: int
    s: int


@dataclass
class PassResult:
    corrected:    np.ndarray
    spectra:      np.ndarray
    magnitude:    np.ndarray
    acc:          np.ndarray
    map:          np.ndarray
    cells:        list
    cell_count:   int
    cell_vectors: np.ndarray
    sat_count:    int
    cycles:       dict = field(default_factory=dict)
    fft:          Optional[np.ndarray] = None
    channel_sum:  Optional[np.ndarray] = None
    threshold:    object = fixed.THRESHOLD_RESET
    detection:    Optional[detect.Detection] = None


# ---------------------------------------------------------------------------
# Cube mapping and schedules
# ---------------------------------------------------------------------------

def cube_lane_address(geom, c, r, a):
    return RECEIVERS * (r % 2) + a, (c * geom.nr + r) // 2


def round_address(geom, p, t, d):
    half = geom.nr // 2
    return p + t * half + d * geom.ntx * half


def rounds(geom):
    for p in range(geom.nr // 2):
        for t in range(geom.ntx):
            yield p, t


def pass_read_schedule(geom):
    """(cycle, address) of every read of the read phase, cycle 0 first."""
    cycle = 0
    for p, t in rounds(geom):
        for d in range(geom.nd):
            yield cycle, round_address(geom, p, t, d)
            cycle += 1


def default_writeback_latency(geom):
    """Read address to write address of one stream position, a nominal figure."""
    return geom.nd + 16


def writeback_schedule(geom, latency=None):
    """(cycle, address, lanes) of every write-back, on the read phase's cycle count.

    The pipeline latency is set by the RTL; the default is a nominal value that
    keeps every write of a round after the last read of that round.
    """
    if latency is None:
        latency = default_writeback_latency(geom)
    if latency < geom.nd:
        raise ValueError('latency below N_d writes before the round is read')
    order = fixed.bitrev_table(geom.nd)
    lanes = tuple(range(LANES))
    for index, (p, t) in enumerate(rounds(geom)):
        start = index * geom.nd
        for j in range(geom.nd):
            yield start + latency + j, round_address(geom, p, t, int(order[j])), lanes


def gather_schedule(geom, cells):
    """(cycle, address, lanes, cell-vector address) of the gather."""
    cycle = 0
    for i, cell in enumerate(cells):
        lanes = tuple(range(RECEIVERS * (cell.r % 2), RECEIVERS * (cell.r % 2) + RECEIVERS))
        for t in range(geom.ntx):
            yield cycle, round_address(geom, cell.r // 2, t, cell.n), lanes, i * geom.ntx + t
            cycle += 1


def cube_image(geom, samples):
    """Lane memories (8, words) of 32-bit sample words, as the cube writer fills them."""
    samples = np.asarray(samples, dtype=np.int64)
    words = ((samples[..., 0] & 0xFFFF) << 16) | (samples[..., 1] & 0xFFFF)
    image = np.zeros((LANES, geom.cube_words_per_lane), dtype=np.int64)
    c, r, a = np.meshgrid(np.arange(geom.nc), np.arange(geom.nr), np.arange(RECEIVERS),
                          indexing='ij')
    image[RECEIVERS * (r % 2) + a, (c * geom.nr + r) // 2] = words
    return image


# ---------------------------------------------------------------------------
# Pass
# ---------------------------------------------------------------------------

def streams(geom, samples):
    """Slow-time streams as (N_tx, N_r, 4, N_d) arrays of I and Q."""
    samples = np.asarray(samples, dtype=np.int64)
    if samples.shape != (geom.nc, geom.nr, RECEIVERS, 2):
        raise ValueError('samples must have shape %s' % ((geom.nc, geom.nr, RECEIVERS, 2),))
    cube = samples.reshape(geom.nd, geom.ntx, geom.nr, RECEIVERS, 2)
    cube = cube.transpose(1, 2, 3, 0, 4)
    return cube[..., 0], cube[..., 1]


def range_thresholds(geom, threshold):
    """Threshold of every range bin, from one scalar or from N_r profile entries."""
    values = np.asarray(threshold, dtype=np.int64)
    if values.ndim == 0:
        return np.full(geom.nr, int(values), dtype=np.int64)
    if values.shape != (geom.nr,):
        raise ValueError('a threshold profile needs %d entries' % geom.nr)
    if values.min() < 0 or values.max() > fixed.THRESHOLD_RESET:
        raise ValueError('profile entries must lie in 0 to 0x%X' % fixed.THRESHOLD_RESET)
    return values


def list_cells(geom, acc, threshold, detection=None):
    """Listed cells in pass order, and the saturated total. A cell is listed
    above the threshold of its range bin (a scalar or N_r profile entries)
    and, when a detection setting has an enable set, if it passes every
    enabled test."""
    acc = np.asarray(acc, dtype=np.int64)
    listed = acc > range_thresholds(geom, threshold)[:, None]
    if detection is not None:
        detect.check(geom, detection)
        if detection.enabled:
            listed = listed & detect.passing(geom, acc, detection)

    order = fixed.bitrev_table(geom.nd)
    pairs = listed.reshape(geom.nr // 2, 2, geom.nd)[:, :, order]
    p, j, parity = np.nonzero(pairs.transpose(0, 2, 1))
    total = len(p)
    cells = []
    for pair, position, odd in zip(p[:fixed.CELL_LIST_SIZE], j[:fixed.CELL_LIST_SIZE],
                                   parity[:fixed.CELL_LIST_SIZE]):
        r = 2 * int(pair) + int(odd)
        n = int(order[position])
        cells.append(Cell(r, n, fixed.signed_bin(n, geom.nd), int(acc[r, n])))
    return cells, min(total, fixed.COUNT_MAX)


def doppler_pass(geom, samples, window=None, threshold=fixed.THRESHOLD_RESET, calibration=None,
                 detection=None):
    if window is None:
        window = fixed.default_window(geom)
    window = np.asarray(window, dtype=np.int64)
    if window.shape != (geom.nd,):
        raise ValueError('window needs %d coefficients' % geom.nd)

    # Window and FFT
    x_re, x_im = streams(geom, samples)
    w_re, w_im = fixed.window_apply(x_re, x_im, window)
    f_re, f_im = fixed.fft(w_re, w_im)

    # Position order to unsigned bin order
    order = fixed.bitrev_table(geom.nd)
    f_re = f_re[..., order]
    f_im = f_im[..., order]

    # Phase correction, with each receiver's table entry when calibrated
    if calibration is None:
        c, d = fixed.correction_table(geom)
        c = c[:, None, None, :]
        d = d[:, None, None, :]
    else:
        c, d = fixed.calibration_table(geom, calibration)
        c = c[:, None, :, :]
        d = d[:, None, :, :]
    v_re, v_im, saturated = fixed.phase_correct(f_re, f_im, c, d)
    sat_count = min(int(np.count_nonzero(saturated)), fixed.COUNT_MAX)

    # Magnitude, channel sum and accumulation
    magnitude = fixed.cordic_mag(v_re, v_im)
    channel_sum = magnitude.sum(axis=2)
    acc = channel_sum.sum(axis=0)

    # Map and cell list
    map_words = fixed.map_word(acc).reshape(-1).astype(np.uint16)
    cells, cell_count = list_cells(geom, acc, threshold, detection)

    # Results in the documented layouts
    spectra = np.stack([v_re, v_im], axis=-1).transpose(0, 3, 1, 2, 4)
    corrected = spectra.transpose(1, 0, 2, 3, 4).reshape(geom.nc, geom.nr, RECEIVERS, 2)
    fft_bins = np.stack([f_re, f_im], axis=-1).transpose(0, 3, 1, 2, 4)

    cell_vectors = np.zeros((len(cells), geom.nv, 2), dtype=np.int64)
    for i, cell in enumerate(cells):
        for t in range(geom.ntx):
            cell_vectors[i, RECEIVERS * t:RECEIVERS * (t + 1)] = corrected[cell.n * geom.ntx + t, cell.r]

    cycles = {'read': geom.read_cycles, 'gather': geom.ntx * len(cells)}

    return PassResult(corrected=np.ascontiguousarray(corrected),
                      spectra=np.ascontiguousarray(spectra),
                      magnitude=np.ascontiguousarray(magnitude.transpose(0, 3, 1, 2)),
                      acc=np.ascontiguousarray(acc),
                      map=map_words,
                      cells=cells,
                      cell_count=cell_count,
                      cell_vectors=cell_vectors,
                      sat_count=sat_count,
                      cycles=cycles,
                      fft=np.ascontiguousarray(fft_bins),
                      channel_sum=np.ascontiguousarray(channel_sum.transpose(0, 2, 1)),
                      threshold=int(threshold) if np.ndim(threshold) == 0
                      else tuple(int(v) for v in threshold),
                      detection=detection)


# ---------------------------------------------------------------------------
# Buffer words
# ---------------------------------------------------------------------------

def sample_word(re, im):
    return ((int(re) & 0xFFFF) << 16) | (int(im) & 0xFFFF)


def cell_entry(cell):
    return ((cell.r & 0xFF) << 28) | ((cell.k & 0x7F) << 21) | (cell.s & 0x1FFFFF)


def cell_vector_words(geom, result):
    """128-bit cell-vector buffer words at address i N_tx + t."""
    words = []
    for vector in result.cell_vectors:
        for t in range(geom.ntx):
            word = 0
            for a in range(RECEIVERS):
                re, im = vector[RECEIVERS * t + a]
                word |= sample_word(re, im) << (32 * a)
            words.append(word)
    return words
