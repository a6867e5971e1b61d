# ============================================================================
# detect.py
# Adaptive detection tests on the accumulated sums
# ============================================================================

from typing import NamedTuple

import numpy as np

TRAINING_COUNTS = (2, 4, 8)
GUARD_MAX       = 3
SCALE_MAX       = 0xFFF
SCALE_ONE       = 16


class Detection(NamedTuple):
    doppler:          bool = False
    range:            bool = False
    greatest:         bool = False
    peak:             bool = False
    doppler_training: int  = 2
    doppler_guard:    int  = 0
    range_training:   int  = 2
    range_guard:      int  = 0
    doppler_scale:    int  = 0
    range_scale:      int  = 0

    @property
    def enabled(self):
        """A test enabled (CFAR_CONTROL bit 0, 1 or 3); bit 2 is the range form only."""
        return bool(self.doppler or self.range or self.peak)

    def control_word(self):
        word = (int(bool(self.doppler)) | int(bool(self.range)) << 1
                | int(bool(self.greatest)) << 2 | int(bool(self.peak)) << 3)
        word |= training_code(self.doppler_training) << 4 | guard_code(self.doppler_guard) << 6
        word |= training_code(self.range_training) << 8 | guard_code(self.range_guard) << 10
        return word

    def scale_word(self):
        return scale_code(self.range_scale) << 16 | scale_code(self.doppler_scale)

    @classmethod
    def from_words(cls, control, scale=0):
        """Setting of a CFAR_CONTROL and CFAR_SCALE pair; unused bits are ignored.

        Training code 3 gives a count of 16, which no geometry accepts.
        """
        control, scale = int(control), int(scale)
        return cls(doppler=bool(control & 1),
                   range=bool(control >> 1 & 1),
                   greatest=bool(control >> 2 & 1),
                   peak=bool(control >> 3 & 1),
                   doppler_training=2 << (control >> 4 & 3),
                   doppler_guard=control >> 6 & 3,
                   range_training=2 << (control >> 8 & 3),
                   range_guard=control >> 10 & 3,
                   doppler_scale=scale & SCALE_MAX,
                   range_scale=scale >> 16 & SCALE_MAX)


OFF = Detection()


# ---------------------------------------------------------------------------
# Register fields
# ---------------------------------------------------------------------------

def training_code(count):
    if count not in (2, 4, 8, 16):
        raise ValueError('training count %r has no code' % (count,))
    return int(count).bit_length() - 2


def guard_code(count):
    if count not in range(GUARD_MAX + 1):
        raise ValueError('guard count %r outside 0..%d' % (count, GUARD_MAX))
    return int(count)


def scale_code(scale):
    if scale not in range(SCALE_MAX + 1):
        raise ValueError('scale %r outside 0..%d' % (scale, SCALE_MAX))
    return int(scale)


# ---------------------------------------------------------------------------
# Validity
# ---------------------------------------------------------------------------

def valid(geom, setting):
    """The engine's acceptance rule for a CFAR_CONTROL write, whatever the enables."""
    return (setting.doppler_training in TRAINING_COUNTS
            and setting.range_training in TRAINING_COUNTS
            and setting.doppler_guard in range(GUARD_MAX + 1)
            and setting.range_guard in range(GUARD_MAX + 1)
            and setting.doppler_scale in range(SCALE_MAX + 1)
            and setting.range_scale in range(SCALE_MAX + 1)
            and 2 * (setting.doppler_guard + setting.doppler_training) + 1 <= geom.nd
            and 2 * (setting.range_guard + setting.range_training) + 1 <= geom.nr)


def check(geom, setting):
    if not valid(geom, setting):
        raise ValueError('detection setting %r is not valid for the %s geometry'
                         % (setting, geom.name))


# ---------------------------------------------------------------------------
# Tests of one cell
# ---------------------------------------------------------------------------

def doppler_sum(geom, sums, setting, r, n):
    """D(r, n), both Doppler training windows, indices modulo N_d."""
    first = setting.doppler_guard + 1
    last = setting.doppler_guard + setting.doppler_training
    total = 0
    for m in range(first, last + 1):
        total += sums[r][(n + m) % geom.nd] + sums[r][(n - m) % geom.nd]
    return total


def range_sides(geom, sums, setting, r, n):
    """(L, U) along range; a side that runs off the frame is None."""
    first = setting.range_guard + 1
    last = setting.range_guard + setting.range_training
    lag = lead = None
    if r - last >= 0:
        lag = sum(sums[r - m][n] for m in range(first, last + 1))
    if r + last <= geom.nr - 1:
        lead = sum(sums[r + m][n] for m in range(first, last + 1))
    return lag, lead


def doppler_passes(geom, sums, setting, r, n):
    code = training_code(setting.doppler_training)
    return sums[r][n] << (code + 6) > setting.doppler_scale * doppler_sum(geom, sums, setting, r, n)


def range_passes(geom, sums, setting, r, n):
    code = training_code(setting.range_training)
    s = sums[r][n]
    lag, lead = range_sides(geom, sums, setting, r, n)
    if lag is not None and lead is not None:
        if setting.greatest:
            return s << (code + 5) > setting.range_scale * max(lag, lead)
        return s << (code + 6) > setting.range_scale * (lag + lead)
    if lag is None and lead is None:
        raise ValueError('range bin %d has no complete training side' % r)
    side = lead if lag is None else lag
    return s << (code + 5) > setting.range_scale * side


def peak_passes(geom, sums, r, n):
    """Strictly above the four earlier neighbours in (r, n) order, at least the four later."""
    s = sums[r][n]
    before, after = (n - 1) % geom.nd, (n + 1) % geom.nd
    earlier = [(r, before)]
    later = [(r, after)]
    if r > 0:
        earlier += [(r - 1, before), (r - 1, n), (r - 1, after)]
    if r < geom.nr - 1:
        later += [(r + 1, before), (r + 1, n), (r + 1, after)]
    return (all(s > sums[i][j] for i, j in earlier)
            and all(s >= sums[i][j] for i, j in later))


# ---------------------------------------------------------------------------
# Whole frame
# ---------------------------------------------------------------------------

def passing(geom, acc, setting):
    """Mask [r, n] of the cells that pass every enabled test; the floor is not applied."""
    acc = np.asarray(acc)
    if acc.shape != (geom.nr, geom.nd):
        raise ValueError('sums must have shape %s' % ((geom.nr, geom.nd),))
    if acc.size and (acc.min() < 0 or acc.max() >= 1 << 21):
        raise ValueError('sums must be 21-bit unsigned')
    check(geom, setting)

    sums = [[int(v) for v in row] for row in acc]
    mask = np.ones((geom.nr, geom.nd), dtype=bool)
    for r in range(geom.nr):
        for n in range(geom.nd):
            if setting.doppler and not doppler_passes(geom, sums, setting, r, n):
                mask[r, n] = False
            elif setting.range and not range_passes(geom, sums, setting, r, n):
                mask[r, n] = False
            elif setting.peak and not peak_passes(geom, sums, r, n):
                mask[r, n] = False
    return mask
