#!/usr/bin/env python3
# ============================================================================
# check_engine.py
# Engine testbench cases against the bit-exact model
# ============================================================================

import argparse
import math
import subprocess
import sys
from pathlib import Path
from typing import NamedTuple, Optional

import numpy as np

from rdp_model import engine, fixed, geometry, scene

WORDS = 6144
LANES = 8

# Engine register offsets
ENGINE_ID  = 0x000
THRESHOLD  = 0x001
STATUS     = 0x002
ACTIVE     = 0x003
COMMIT     = 0x004
MODE       = 0x005
CFAR_CONTROL        = 0x006
CFAR_SCALE          = 0x007
CFAR_CONTROL_ACTIVE = 0x008
CFAR_SCALE_ACTIVE   = 0x009
FACTOR     = 0x040
FACTOR_END = 0x050
WINDOW     = 0x100
PROFILE    = 0x200

# ENGINE_STATUS bits
PAGE       = 0x01
SWAP       = 0x02
COMPLETE   = 0x04
BUILD      = 0x08
TABLE_SWAP = 0x10
CALIBRATED = 0x20
WRITTEN    = 0x40

# ENGINE_STATUS bits of the threshold profile
PROFILE_SWAP     = 0x080
PROFILE_COMPLETE = 0x100
PROFILE_PAGE     = 0x200
PROFILE_ACTIVE   = 0x400
TABLE_MODE       = 0x800

FACTOR_ONE = fixed.FACTOR_IDENTITY

# Cycles allowed beyond 4 N_tx N_d from the commit's strobe edge to the
# strobe edge of the first status read that shows bit 3 clear
BUILD_LATENCY = 10

# Cycles from a window strobe to the edge at which the access takes effect,
# beyond the first
ACCESS_DELAY = 1


class Settings(NamedTuple):
    threshold: object       # scalar, or N_r profile entries in table mode
    window:    tuple
    factors:   Optional[tuple]
    detection: Optional[tuple] = None   # CFAR_CONTROL and CFAR_SCALE words


def build_cycles(geom):
    return 4 * geom.ntx * geom.nd


# ---------------------------------------------------------------------------
# Script
# ---------------------------------------------------------------------------

class Script:
    """Testbench commands, with the settings in effect for every pass."""

    def __init__(self, geom):
        self.geom = geom
        self.lines = []
        self.passes = {}
        self.aborts = {}
        self.factors = [FACTOR_ONE] * geom.nv

    def read(self, addr, value=0, error=False):
        self.lines.append('read %x %x %x' % (addr, value, int(error)))

    def write(self, addr, value, error=False):
        self.lines.append('write %x %x %x' % (addr, value & 0xFFFFFFFF, int(error)))
        if FACTOR <= addr < FACTOR + self.geom.nv and not error:
            self.factors[addr - FACTOR] = value & 0xFFFFFFFF

    def status(self, value):
        self.read(STATUS, value)

    def commit(self, error=False):
        self.write(COMMIT, 0, error)

    def write_factors(self, words, channels=None):
        for v in (range(len(words)) if channels is None else channels):
            self.write(FACTOR + v, words[v])

    def read_factors(self):
        for v in range(self.geom.nv):
            self.read(FACTOR + v, self.factors[v])

    def calibrate(self, factors):
        """Factors written, committed, built and swapped in."""
        self.write_factors(factors)
        self.commit()
        self.watch('build', BUILD, 0)
        self.fill()

    def build_swap(self, name, held):
        """Commit of written factors, measured build and table swap at a FILL
        entry. held: the ENGINE_STATUS bits that stay throughout."""
        self.status(held | WRITTEN)
        self.commit()
        self.status(held | BUILD)
        self.watch(name, BUILD, 0)
        self.status(held | TABLE_SWAP)
        self.fill()
        self.status(held | CALIBRATED)

    def write_window(self, window):
        for d, w in enumerate(window):
            self.write(WINDOW + d, int(w))

    def write_profile(self, entries):
        for r, value in enumerate(entries):
            self.write(PROFILE + r, int(value))

    def read_profile(self, entries):
        for r, value in enumerate(entries):
            self.read(PROFILE + r, int(value))

    def fill(self):
        self.lines.append('fill')

    def idle(self, cycles):
        self.lines.append('idle %d' % cycles)

    def reset(self, kind='proc', hold=1):
        self.lines.append('reset %s %d' % (kind, hold))
        if kind == 'ctrl':
            self.factors = [FACTOR_ONE] * self.geom.nv

    def reset_at(self, kind, base, offset, hold):
        self.lines.append('reset_at %s %s %d %d' % (kind, base, offset, hold))
        if kind == 'ctrl':
            self.factors = [FACTOR_ONE] * self.geom.nv

    def watch(self, name, mask, value):
        limit = 4 * build_cycles(self.geom) + 200
        self.lines.append('watch %s %x %x %d' % (name, mask, value, limit))

    def detection(self, words):
        """CFAR_CONTROL and CFAR_SCALE written, committed and made active
        at a FILL entry."""
        control, scale = words
        self.write(CFAR_CONTROL, control)
        self.write(CFAR_SCALE, scale)
        self.commit()
        self.fill()
        self.read(CFAR_CONTROL_ACTIVE, control & CONTROL_BITS)
        self.read(CFAR_SCALE_ACTIVE, scale & SCALE_BITS)

    def run_pass(self, name, settings):
        self.passes[name] = settings
        self.lines.append('pass %s' % name)

    def pass_commit(self, name, settings, count, refused=False):
        self.pass_write(name, settings, COMMIT, 0, refused, count=count)

    def pass_write(self, name, settings, addr, value, error=False, point='cycles', count=0, delay=0):
        """Pass with a register write `count` cycles after its start, or
        `delay` cycles after the count-th write or pass_done of a kind."""
        self.passes[name] = settings
        self.lines.append('pass_write %s %s %d %d %x %x %d'
                          % (name, point, count, delay, addr, value, int(error)))

    def pass_reads(self, name, settings, addr, value, count):
        self.passes[name] = settings
        self.lines.append('pass_reads %s %x %x %d' % (name, addr, value, count))

    def fill_commit(self, refused=False):
        self.lines.append('fill_commit %d' % int(refused))

    def fill_write(self, addr, value, error=False):
        self.lines.append('fill_write %x %x %x' % (addr, value, int(error)))

    def abort(self, name, settings, point, count, hold, delay=0):
        self.aborts[name] = (settings, point if delay == 0 else 'delayed')
        self.lines.append('abort %s %s %d %d %d' % (name, point, count, hold, delay))

    def arm_read(self, addr, value=0, error=False):
        """Read strobed in the first cycle after the next reset."""
        self.lines.append('arm_read %x %x %x' % (addr, value, int(error)))


# ---------------------------------------------------------------------------
# Scenes and settings
# ---------------------------------------------------------------------------

class Model:
    """Model passes of one case, each computed once."""

    def __init__(self, geom, samples):
        self.geom = geom
        self.samples = samples
        self.results = {}

    def run(self, settings):
        if settings not in self.results:
            options = {}
            if settings.detection is not None:
                from rdp_model import detect
                options['detection'] = detect.Detection.from_words(*settings.detection)
            self.results[settings] = engine.doppler_pass(
                self.geom, self.samples, window=np.array(settings.window, dtype=np.int64),
                threshold=settings.threshold,
                calibration=None if settings.factors is None else list(settings.factors),
                **options)
        return self.results[settings]

    def threshold(self, window, factors, rank):
        """Threshold with exactly the cells above the rank-th largest sum listed."""
        acc = self.run(Settings(fixed.THRESHOLD_RESET, tuple(window), factors)).acc
        values = np.unique(acc.reshape(-1))[::-1]
        return int(values[min(rank, len(values) - 1)])


def target_scene_targets(geom, rng):
    span = geom.nd // 2
    targets = []
    for _ in range(6):
        targets.append(scene.Target(
            range_bin=int(rng.integers(0, geom.nr)),
            doppler=float(rng.uniform(-span, span - 1)),
            amplitude=float(rng.uniform(0.05, 0.4)),
            channel_phase=list(rng.uniform(-np.pi, np.pi, geom.nv))))
    targets.append(scene.Target(range_bin=geom.nr - 1, doppler=-span, amplitude=0.3))
    targets.append(scene.Target(range_bin=0, doppler=span - 1, amplitude=0.3))
    return targets


def target_scene(geom, rng, seed):
    return scene.make_cube(geom, target_scene_targets(geom, rng), noise_rms=30.0, seed=seed)


def target_setup(geom, rng, seed):
    samples = target_scene(geom, rng, seed)
    return samples, Model(geom, samples), tuple(int(w) for w in fixed.default_window(geom))


def random_factors(geom, rng):
    """Factors of random phase and gain per channel. Channel 5 (t = 1) lies
    beyond the table's 17-bit limit, so its entries saturate at some bins."""
    words = []
    for _ in range(geom.nv):
        gain = rng.uniform(0.3, 1.9)
        phase = rng.uniform(-math.pi, math.pi)
        i = max(-32768, min(32767, round(16384 * gain * math.cos(phase))))
        q = max(-32768, min(32767, round(16384 * gain * math.sin(phase))))
        words.append(fixed.factor_word(i, q))
    words[5] = fixed.factor_word(-32768, 32767)
    return tuple(words)


def half_factors(geom, rng):
    """Odd multiples of 4096, which put many table products exactly on a
    half of 16,384, negative and positive."""
    odd = 2 * rng.integers(-4, 4, (geom.nv, 2)) + 1
    return tuple(fixed.factor_word(4096 * int(i), 4096 * int(q)) for i, q in odd)


def random_window(geom, rng):
    return tuple(int(w) for w in rng.integers(20000, 131072, geom.nd))


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

class Case(NamedTuple):
    samples: np.ndarray
    script:  Script
    verify:  object


def register_prologue(s, geom):
    hann = fixed.default_window(geom)
    s.read(ENGINE_ID, geom.engine_id)
    s.read(THRESHOLD, fixed.THRESHOLD_RESET)
    s.status(0)
    s.read(ACTIVE, fixed.THRESHOLD_RESET)
    s.read(COMMIT, 0)
    s.read(MODE, 0)
    s.read(0x00A, error=True)
    s.read(0x0FF, error=True)
    s.read(PROFILE + geom.nr, error=True)
    s.read(WINDOW + geom.nd, error=True)
    s.write(0x3FF, 1, error=True)
    s.write(ENGINE_ID, 1)
    s.read(ENGINE_ID, geom.engine_id)
    for d, w in enumerate(hann):
        s.read(WINDOW + d, int(w))
    s.read_factors()

    # Factor offsets beyond 4 N_tx are refused and leave no record
    for offset in range(FACTOR + geom.nv, FACTOR_END):
        s.read(offset, error=True)
        s.write(offset, 0x12345678, error=True)
    s.read(FACTOR_END, error=True)
    s.status(0)


def scene_case(geom, name, rng, seed):
    """One pass of a scene, the register rules of the window and threshold,
    and passes cut by a proc reset at chosen points."""
    span = geom.nd // 2
    window = fixed.default_window(geom)
    use_window = False
    if name == 'targets':
        samples = target_scene(geom, rng, seed)
        rank = 40
    elif name == 'dense':
        targets = [scene.Target(range_bin=int(rng.integers(0, geom.nr)),
                                doppler=float(rng.uniform(-span, span - 1)),
                                amplitude=float(rng.uniform(0.02, 0.2)))
                   for _ in range(12)]
        samples = scene.make_cube(geom, targets, noise_rms=2000.0, seed=seed)
        rank = 400
    else:
        use_window = True
        window = np.full(geom.nd, 131071, dtype=np.int64)
        window[::5] = rng.integers(60000, 131072, len(window[::5]))
        targets = [scene.Target(range_bin=int(rng.integers(0, geom.nr)),
                                doppler=float(k),
                                amplitude=1.6,
                                channel_phase=list(rng.uniform(-np.pi, np.pi, geom.nv)))
                   for k in (-span, -span + 1, -1, 1, span // 2 + 0.5, span - 1)]
        samples = scene.make_cube(geom, targets, noise_rms=500.0, seed=seed)
        rank = 100
    window = tuple(int(w) for w in window)

    model = Model(geom, samples)
    threshold = model.threshold(window, None, rank)
    page = PAGE if use_window else 0

    s = Script(geom)
    register_prologue(s, geom)

    # Threshold, committed without a complete page
    s.write(THRESHOLD, threshold)
    s.read(THRESHOLD, threshold)
    if use_window:
        s.write_window(window[:-1])
        s.commit()
        s.status(0)
        s.write(WINDOW + geom.nd - 1, window[-1])
        s.status(COMPLETE)
        s.commit()
        s.status(SWAP | COMPLETE)

        # Refused while the swap is pending, and unchanged
        s.write(WINDOW, 0x1234, error=True)
        s.read(WINDOW, window[0])
    else:
        s.commit()
        s.status(0)
    s.read(ACTIVE, fixed.THRESHOLD_RESET)

    s.fill()
    s.read(ACTIVE, threshold)
    s.status(page)

    # A later FILL entry without a commit changes nothing
    s.write(THRESHOLD, 5)
    s.fill()
    s.read(ACTIVE, threshold)
    s.write(THRESHOLD, threshold)

    active = Settings(threshold, window, None)
    s.run_pass('main', active)

    # Proc reset keeps the settings
    s.reset('proc', 1)
    s.read(ACTIVE, threshold)
    s.status(page)

    # Passes cut in the read phase, in the write-back held for five cycles,
    # and in the cycle of a map, cell list or cell-vector write or of
    # pass_done
    result = model.run(active)
    s.abort('cut_read', active, 'cycles', geom.read_cycles + geom.nd + 40, 1)
    s.abort('cut_writeback', active, 'writes', geom.read_cycles // 2, 5)
    s.abort('cut_map', active, 'map', geom.map_words // 2, 2)
    s.abort('cut_cell', active, 'cell', min(3, len(result.cells)), 2)
    s.abort('cut_cvec', active, 'cvec', min(3 * geom.ntx, len(result.cells) * geom.ntx) - 1, 2)
    s.abort('cut_done', active, 'done', 1, 2)

    # Ctrl reset restores the defaults
    s.reset('ctrl', 1)
    s.read(THRESHOLD, fixed.THRESHOLD_RESET)
    s.status(0)
    s.read(ACTIVE, fixed.THRESHOLD_RESET)

    def exercised(check, tb, results):
        if name == 'dense' and results['main'].cell_count <= min(256, geom.map_words - 8):
            check.fail('dense case lists only %d cells' % results['main'].cell_count)
        if name == 'overrange' and results['main'].sat_count == 0:
            check.fail('overrange case saturates nothing')
        if results['main'].cell_count == 0:
            check.fail('case detects no cell')

    return Case(samples, s, exercised)


def factor_case(geom, rng, seed, name):
    """Factors written, committed, built and swapped in at a FILL entry.
    Factors of 1.0 must give the uncalibrated output word for word."""
    identity = name == 'identity'
    if name == 'halves':
        # Full-scale noise on every cell, so that a table entry one LSB off
        # changes some corrected word
        samples = rng.integers(-32768, 32768, (geom.nc, geom.nr, 4, 2))
        model = Model(geom, samples)
        hann = tuple(int(w) for w in fixed.default_window(geom))
        factors = half_factors(geom, rng)
    else:
        samples, model, hann = target_setup(geom, rng, seed)
        factors = (FACTOR_ONE,) * geom.nv if identity else random_factors(geom, rng)
    threshold = model.threshold(hann, factors, 40)

    s = Script(geom)
    s.status(0)
    s.write(THRESHOLD, threshold)
    s.write_factors(factors)
    s.status(WRITTEN)
    s.read_factors()
    s.commit()
    s.status(BUILD)
    s.watch('build', BUILD, 0)
    s.status(TABLE_SWAP)
    s.read(ACTIVE, fixed.THRESHOLD_RESET)
    s.fill()
    s.status(CALIBRATED)
    s.read(ACTIVE, threshold)
    s.run_pass(name, Settings(threshold, hann, None if identity else factors))

    def exercised(check, tb, results):
        check_build_time(check, geom, tb, 'build')
        if results[name].cell_count == 0:
            check.fail('%s pass detects no cell' % name)
        if name == 'calibrated':
            check_table_discrimination(check, geom, samples, factors)
        elif name == 'halves':
            check_half_discrimination(check, geom, samples, factors)

    return Case(samples, s, exercised)


def commit_case(geom, rng, seed):
    """Commit refusals, FILL entries during the build, the joint swap, factor
    writes during the build, a commit without factors and refused factor
    offsets."""
    samples, model, hann = target_setup(geom, rng, seed)
    window = random_window(geom, rng)
    first = random_factors(geom, rng)
    later = random_factors(geom, rng)
    changed = (0, geom.nv - 1)
    mixed = tuple(later[v] if v in changed else first[v] for v in range(geom.nv))
    last = tuple(later[v] if v == 1 else mixed[v] for v in range(geom.nv))
    default = Settings(fixed.THRESHOLD_RESET, hann, None)
    swapped = Settings(model.threshold(window, first, 40), window, first)
    rebuilt = Settings(model.threshold(window, mixed, 20), window, mixed)
    kept = Settings(model.threshold(window, mixed, 60), window, mixed)
    final = Settings(model.threshold(window, last, 40), window, last)

    s = Script(geom)

    # Threshold, window page and factors in one commit
    s.write(THRESHOLD, swapped.threshold)
    s.write_window(window)
    s.status(COMPLETE)
    s.write_factors(first)
    s.status(COMPLETE | WRITTEN)
    s.commit()

    # FILL entry during the build: no swap of any kind, no threshold load
    s.fill()
    s.status(SWAP | COMPLETE | BUILD)
    s.read(ACTIVE, fixed.THRESHOLD_RESET)
    s.commit(error=True)

    # Factor writes during the build are pending and wait for a commit
    s.write_factors(later, changed)
    s.status(SWAP | COMPLETE | BUILD | WRITTEN)
    s.read(FACTOR, later[0])
    s.commit(error=True)
    s.status(SWAP | COMPLETE | BUILD | WRITTEN)
    s.write(WINDOW, 0x1234, error=True)

    s.watch('build', BUILD, 0)
    s.status(SWAP | COMPLETE | TABLE_SWAP | WRITTEN)
    s.commit(error=True)
    s.status(SWAP | COMPLETE | TABLE_SWAP | WRITTEN)
    s.read(ACTIVE, fixed.THRESHOLD_RESET)
    s.run_pass('pending', default)

    # Table swap, window swap and threshold load at one FILL entry
    s.fill()
    s.status(PAGE | CALIBRATED | WRITTEN)
    s.read(ACTIVE, swapped.threshold)
    s.run_pass('swapped', swapped)

    # The factors written during the first build, built by the next commit
    s.write(THRESHOLD, rebuilt.threshold)
    s.build_swap('second_build', PAGE | CALIBRATED)
    s.read(ACTIVE, rebuilt.threshold)
    s.run_pass('rebuilt', rebuilt)

    # A commit without factor writes loads the threshold and keeps the table
    s.write(THRESHOLD, kept.threshold)
    s.commit()
    s.status(PAGE | CALIBRATED)
    s.fill()
    s.status(PAGE | CALIBRATED)
    s.read(ACTIVE, kept.threshold)
    s.run_pass('kept', kept)

    # Offsets beyond the factors refused, with no record
    for offset in range(FACTOR + geom.nv, FACTOR_END):
        s.write(offset, 0x40000000, error=True)
        s.read(offset, error=True)
    s.status(PAGE | CALIBRATED)
    s.read_factors()

    # One factor written after the refusals: a refused write that reached a
    # pending factor would show in the table built from them
    s.write(FACTOR + 1, later[1])
    s.write(THRESHOLD, final.threshold)
    s.build_swap('third_build', PAGE | CALIBRATED)
    s.read(ACTIVE, final.threshold)
    s.run_pass('after_refused', final)

    def exercised(check, tb, results):
        check_build_time(check, geom, tb, 'build')
        check_build_time(check, geom, tb, 'second_build')
        check_build_time(check, geom, tb, 'third_build')
        for name in ('swapped', 'rebuilt', 'kept', 'after_refused'):
            if results[name].cell_count == 0:
                check.fail('%s pass detects no cell' % name)

    return Case(samples, s, exercised)


def reset_case(geom, rng, seed):
    """Proc reset in the middle of a build and around its end."""
    samples, model, hann = target_setup(geom, rng, seed)
    window = random_window(geom, rng)
    start = random_factors(geom, rng)
    cut = random_factors(geom, rng)
    first = Settings(model.threshold(hann, start, 40), hann, start)
    restarted = Settings(model.threshold(window, cut, 40), window, cut)

    s = Script(geom)
    s.write(THRESHOLD, first.threshold)
    s.calibrate(start)
    s.status(CALIBRATED)
    s.run_pass('first', first)

    # Reset halfway through a build that carries a window and a threshold
    s.write_window(window)
    s.write(THRESHOLD, restarted.threshold)
    s.write_factors(cut)
    s.commit()
    s.status(SWAP | COMPLETE | BUILD | CALIBRATED)
    s.reset_at('proc', '-', build_cycles(geom) // 2, 3)
    s.status(SWAP | COMPLETE | BUILD | CALIBRATED)
    s.watch('rebuild', BUILD, 0)
    s.status(SWAP | COMPLETE | TABLE_SWAP | CALIBRATED)
    s.read(ACTIVE, first.threshold)
    s.fill()
    s.status(PAGE | CALIBRATED)
    s.read(ACTIVE, restarted.threshold)
    s.run_pass('restarted', restarted)

    # Resets around the end of the build: a build cut before its end starts
    # again, one that has ended waits for its swap
    offsets = range(-3, 4)
    for k in offsets:
        factors = random_factors(geom, rng)
        name = 'end%+d' % k
        s.write_factors(factors)
        s.commit()
        s.status(PAGE | BUILD | CALIBRATED)
        s.reset_at('proc', 'build', k, 2)
        s.watch('after' + name, BUILD, 0)
        s.status(PAGE | TABLE_SWAP | CALIBRATED)
        s.fill()
        s.status(PAGE | CALIBRATED)
        s.run_pass(name, Settings(restarted.threshold, window, factors))

    def exercised(check, tb, results):
        build = check_build_time(check, geom, tb, 'build')
        rebuild = tb.get('rebuild')
        if build is None or rebuild is None:
            return
        # A whole build counts from the commit's strobe, which the engine
        # registers at its input, and a rebuild from the end of the reset
        build -= ACCESS_DELAY
        if abs(rebuild - build) > 1:
            check.fail('build after a proc reset in its middle took %d cycles, a whole build %d'
                       % (rebuild, build))
        outcome = []
        for k in offsets:
            after = tb.get('after' + 'end%+d' % k)
            if after is None:
                return
            restart = after > 2
            outcome.append(restart)
            if restart and abs(after - build) > 1:
                check.fail('reset at the build end %+d: rebuild took %d cycles, a whole build %d'
                           % (k, after, build))
        if True not in outcome or False not in outcome:
            check.fail('resets around the build end missed it: restart %s' % outcome)
        elif outcome != sorted(outcome, reverse=True):
            check.fail('resets around the build end: restart %s is not one run then none'
                       % outcome)
        if False in outcome:
            tb['end_offset'] = list(offsets)[outcome.index(False)]

    return Case(samples, s, exercised)


def ctrl_case(geom, rng, seed):
    """Ctrl reset during a build and with a calibrated table."""
    samples, model, hann = target_setup(geom, rng, seed)
    first = random_factors(geom, rng)
    second = random_factors(geom, rng)
    threshold = model.threshold(hann, None, 40)
    default = Settings(fixed.THRESHOLD_RESET, hann, None)
    plain = Settings(threshold, hann, None)
    calibrated = Settings(threshold, hann, second)
    single = tuple(first[2] if v == 2 else FACTOR_ONE for v in range(geom.nv))
    single_threshold = model.threshold(hann, single, 40)

    s = Script(geom)

    # In the middle of a build, with a factor written since the commit
    s.write(THRESHOLD, threshold)
    s.write_factors(first)
    s.commit()
    s.status(BUILD)
    s.write(FACTOR, first[1])
    s.reset_at('ctrl', '-', build_cycles(geom) // 2, 2)
    s.read_factors()
    s.status(0)
    s.read(THRESHOLD, fixed.THRESHOLD_RESET)
    s.read(ACTIVE, fixed.THRESHOLD_RESET)
    s.idle(2 * build_cycles(geom) + 40)
    s.status(0)
    s.run_pass('after_build', default)
    s.write(THRESHOLD, threshold)
    s.commit()
    s.status(0)
    s.fill()
    s.read(ACTIVE, threshold)
    s.run_pass('plain_after_build', plain)

    # One factor written after the reset is built with the others at 1.0
    s.write(FACTOR + 2, first[2])
    s.write(THRESHOLD, single_threshold)
    s.build_swap('single_build', 0)
    s.read(ACTIVE, single_threshold)
    s.run_pass('single_after_build', Settings(single_threshold, hann, single))

    # With a calibrated table and a factor written since
    s.write(THRESHOLD, threshold)
    s.calibrate(second)
    s.status(CALIBRATED)
    s.read(ACTIVE, threshold)
    s.run_pass('calibrated', calibrated)
    s.write(FACTOR, second[0])
    s.status(CALIBRATED | WRITTEN)
    s.reset('ctrl', 2)
    s.read_factors()
    s.status(0)
    s.read(ACTIVE, fixed.THRESHOLD_RESET)
    s.run_pass('after_table', default)

    # A table built from a single write of 1.0 gives the plain output only
    # if the reset set every other factor to 1.0
    s.write(THRESHOLD, threshold)
    s.write(FACTOR, FACTOR_ONE)
    s.build_swap('identity_build', 0)
    s.read(ACTIVE, threshold)
    s.run_pass('plain_after_table', plain)

    def exercised(check, tb, results):
        for name in ('build', 'single_build', 'identity_build'):
            check_build_time(check, geom, tb, name)
        if results['calibrated'].map.tolist() == results['plain_after_table'].map.tolist():
            check.fail('calibrated and plain passes give the same map')
        if results['single_after_build'].map.tolist() == results['plain_after_build'].map.tolist():
            check.fail('single-factor and plain passes give the same map')

    return Case(samples, s, exercised)


def meet_case(geom, rng, seed):
    """Requests that meet: a build beside a pass, commits in the cycle of a
    FILL entry, window and factors committed apart, a proc reset cutting a
    pass and a build."""
    samples, model, hann = target_setup(geom, rng, seed)
    window = random_window(geom, rng)
    fa, fb, fc, fd = (random_factors(geom, rng) for _ in range(4))
    a = Settings(model.threshold(hann, fa, 40), hann, fa)
    b = Settings(model.threshold(hann, fb, 30), hann, fb)
    c = Settings(model.threshold(hann, fc, 50), hann, fc)
    d = Settings(model.threshold(window, fd, 40), window, fd)

    s = Script(geom)
    s.write(THRESHOLD, a.threshold)
    s.calibrate(fa)
    s.status(CALIBRATED)
    s.run_pass('a', a)

    # Build during a pass: the pass keeps its table
    s.write_factors(fb)
    s.write(THRESHOLD, b.threshold)
    s.pass_commit('during', a, 20)
    s.status(TABLE_SWAP | CALIBRATED)
    s.fill()
    s.status(CALIBRATED)
    s.read(ACTIVE, b.threshold)
    s.run_pass('b', b)

    # Commit with factors in the cycle of a FILL entry
    s.write_factors(fc)
    s.write(THRESHOLD, c.threshold)
    s.fill_commit()
    s.status(BUILD | CALIBRATED)
    s.read(ACTIVE, b.threshold)
    s.watch('build', BUILD, 0)
    s.status(TABLE_SWAP | CALIBRATED)
    # Commit in the cycle of the FILL entry that makes the table swap
    s.fill_commit(refused=True)
    s.status(CALIBRATED)
    s.read(ACTIVE, c.threshold)
    s.run_pass('c', c)

    # Window committed, then factors committed while its swap is pending
    s.write(THRESHOLD, d.threshold)
    s.write_window(window)
    s.commit()
    s.status(SWAP | COMPLETE | CALIBRATED)
    s.write_factors(fd)
    s.commit()
    s.status(SWAP | COMPLETE | BUILD | CALIBRATED)
    s.fill()
    s.read(ACTIVE, c.threshold)
    s.watch('build2', BUILD, 0)
    s.status(SWAP | COMPLETE | TABLE_SWAP | CALIBRATED)
    s.fill()
    s.status(PAGE | CALIBRATED)
    s.read(ACTIVE, d.threshold)
    s.run_pass('d', d)

    # Proc reset 30 cycles into a pass and the build beside it. The abort
    # waits 2,000 cycles for late writes, so the rebuild is shown by pass e
    # and not timed.
    fe = random_factors(geom, rng)
    e = Settings(model.threshold(window, fe, 40), window, fe)
    s.write(THRESHOLD, e.threshold)
    s.write_factors(fe)
    s.commit()
    s.abort('cut', d, 'cycles', 30, 2)
    s.watch('after_cut', BUILD, 0)
    s.status(PAGE | TABLE_SWAP | CALIBRATED)
    s.fill()
    s.read(ACTIVE, e.threshold)
    s.run_pass('e', e)

    def exercised(check, tb, results):
        check_build_time(check, geom, tb, 'build')
        check_build_time(check, geom, tb, 'build2')
        for name in ('a', 'during', 'b', 'c', 'd', 'e'):
            if results[name].cell_count == 0:
                check.fail('%s pass detects no cell' % name)

    return Case(samples, s, exercised)


def per_range(acc):
    """Profile that lists the largest sum of every range bin, and its ties."""
    return tuple(max(int(v) - 1, 0) for v in acc.max(axis=1))


def profile_case(geom, rng, seed):
    """Threshold profile over every range bin: configuration contents, the
    commit refusals, a profile swap held for a build, host reads beside the
    pass reads, and the scalar output with the mode clear or a flat profile."""
    samples, model, hann = target_setup(geom, rng, seed)
    factors = random_factors(geom, rng)
    threshold = model.threshold(hann, None, 40)
    scalar = Settings(threshold, hann, None)
    entries = per_range(model.run(Settings(fixed.THRESHOLD_RESET, hann, None)).acc)
    held_entries = per_range(model.run(Settings(fixed.THRESHOLD_RESET, hann, factors)).acc)
    profiled = Settings(entries, hann, None)
    held = Settings(held_entries, hann, factors)
    unwritten = [fixed.THRESHOLD_RESET] * geom.nr
    last = PROFILE + geom.nr - 1

    s = Script(geom)

    # Both pages at the largest threshold; table mode refused without a
    # complete page, also with all but one entry written
    s.status(0)
    s.read(MODE, 0)
    s.read_profile(unwritten)
    s.write(MODE, 1)
    s.read(MODE, 1)
    s.commit(error=True)
    s.write_profile(entries[:-1])
    s.status(0)
    s.commit(error=True)
    s.write(last, entries[-1])
    s.status(PROFILE_COMPLETE)
    s.read_profile(entries)

    # Accepted commit; later writes refused and without effect
    s.write(THRESHOLD, threshold)
    s.commit()
    s.status(PROFILE_SWAP | PROFILE_COMPLETE)
    s.write(PROFILE, 5, error=True)
    s.write(last, 5, error=True)
    s.read(PROFILE, entries[0])
    s.read(last, entries[-1])
    s.fill()
    s.status(PROFILE_PAGE | PROFILE_ACTIVE | TABLE_MODE)
    s.read(ACTIVE, threshold)
    s.read_profile(unwritten)

    # Host reads of the inactive page all through the pass
    s.pass_reads('profile', profiled, last, fixed.THRESHOLD_RESET, (geom.read_cycles + 200) // 4)

    # Mode clear with the profile still active
    s.write(MODE, 0)
    s.commit()
    s.status(PROFILE_PAGE | PROFILE_ACTIVE | TABLE_MODE)
    s.fill()
    s.status(PROFILE_PAGE | PROFILE_ACTIVE)
    s.run_pass('mode_clear', scalar)

    # Table mode again on the complete active page, without a swap
    s.write(MODE, 1)
    s.commit()
    s.fill()
    s.status(PROFILE_PAGE | PROFILE_ACTIVE | TABLE_MODE)

    # Every entry equal to THRESHOLD
    s.write_profile([threshold] * geom.nr)
    s.commit()
    s.status(PROFILE_PAGE | PROFILE_ACTIVE | TABLE_MODE | PROFILE_SWAP | PROFILE_COMPLETE)
    s.fill()
    s.status(PROFILE_ACTIVE | TABLE_MODE)
    s.run_pass('flat', scalar)

    # Profile and factors in one commit: the swap waits for the build
    s.write_profile(held_entries)
    s.write_factors(factors)
    s.commit()
    base = PROFILE_ACTIVE | TABLE_MODE | PROFILE_SWAP | PROFILE_COMPLETE
    s.status(base | BUILD)
    s.fill()
    s.status(base | BUILD)
    s.write(PROFILE, 5, error=True)
    s.watch('build', BUILD, 0)
    s.status(base | TABLE_SWAP)
    s.fill()
    s.status(PROFILE_PAGE | PROFILE_ACTIVE | TABLE_MODE | CALIBRATED)
    s.run_pass('held', held)

    # Proc reset keeps the settings, ctrl reset clears all but the pages
    s.reset('proc', 1)
    s.status(PROFILE_PAGE | PROFILE_ACTIVE | TABLE_MODE | CALIBRATED)
    s.reset('ctrl', 1)
    s.status(0)
    s.read(MODE, 0)
    s.read_profile(held_entries)
    s.write(MODE, 1)
    s.commit(error=True)
    s.status(0)

    # A mode written after an accepted commit does not join its record
    s.write(MODE, 0)
    s.commit()
    s.write(MODE, 1)
    s.fill()
    s.status(0)
    s.read(MODE, 1)

    def exercised(check, tb, results):
        check_build_time(check, geom, tb, 'build')
        for name in ('profile', 'held'):
            ranges = {cell.r for cell in results[name].cells}
            if geom.nr <= 256 and ranges != set(range(geom.nr)):
                check.fail('%s pass lists cells in %d of %d range bins' % (name, len(ranges), geom.nr))
        listed = results['profile'].cells
        if results['mode_clear'].cells == listed:
            check.fail('profile and scalar passes list the same cells')
        pairs_swapped = tuple(entries[r ^ 1] for r in range(geom.nr))
        pair_late = tuple(entries[max(r - 2, r % 2)] for r in range(geom.nr))
        for other, fault in ((pairs_swapped, 'even and odd entries swapped'),
                             (pair_late, 'entries of the previous pair')):
            if model.run(Settings(other, hann, None)).cells == listed:
                check.fail('a pass with %s lists the same cells' % fault)

    return Case(samples, s, exercised)


def listed_cells(acc, entries):
    return set(map(tuple, np.argwhere(acc > np.asarray(entries, dtype=np.int64)[:, None])))


def pair_entries(near, far, allowed, used):
    """Entry s - 1 for a cell of the near bin and s for a cell of the far bin
    with a sum no smaller, listing at most the allowed number of cells."""
    for v in sorted(set(near.tolist()), reverse=True):
        shown = int(np.count_nonzero(near >= v))
        if shown > allowed or v < 1:
            return None
        if v - 1 in used:
            continue
        for u in sorted(set(far.tolist())):
            total = shown + int(np.count_nonzero(far > u))
            if u >= v and u not in used and total <= allowed:
                return v - 1, u, total
    return None


def profile_around(geom, acc, start=0):
    """Entries at the sums of chosen cells. In each range pair one bin lists
    its cell by one count (entry s - 1) and the other misses its cell by one
    count (entry s). The listing bin's sum is no greater than the other's,
    so a bin that read its neighbour's entry would change both outcomes.
    The listing bin alternates from pair to pair where the sums allow it,
    beginning with the given parity."""
    pairs = geom.nr // 2
    budget = max(2, fixed.CELL_LIST_SIZE // pairs)
    used = set()
    entries = [0] * geom.nr
    listing = []
    shown = 0
    for p in range(pairs):

        # Cells left over by earlier pairs may be spent where entries collide
        spare = fixed.CELL_LIST_SIZE - shown - budget * (pairs - p - 1)
        choice = None
        for allowed in range(budget, max(budget, spare) + 1):
            for low in ((p + start) % 2, 1 - (p + start) % 2):
                found = pair_entries(acc[2 * p + low], acc[2 * p + 1 - low], allowed, used)
                if found:
                    choice = (low,) + found
                    break
            if choice:
                break
        if choice is None:
            raise ValueError('no profile entries around the sums of range pair %d' % p)

        low, listed, missed, count = choice
        shown += count
        entries[2 * p + low] = listed
        entries[2 * p + 1 - low] = missed
        used.update((listed, missed))
        listing.append(low)
    return tuple(entries), listing


def profile_bins_case(geom, rng, seed):
    """Profiles committed in table mode, the refusals of table mode without a
    complete page and of writes while a profile swap is pending or held for
    a build, the status bits where they change, a profile committed during
    a pass, writes and a commit in the cycle of a FILL entry, and proc and
    ctrl resets."""
    # Noise well above the targets' sidelobes spreads the sums, so that
    # every range bin finds distinct entries
    samples = scene.make_cube(geom, target_scene_targets(geom, rng), noise_rms=2000.0, seed=seed)
    model = Model(geom, samples)
    hann = tuple(int(w) for w in fixed.default_window(geom))
    factors = random_factors(geom, rng)
    plain = model.run(Settings(fixed.THRESHOLD_RESET, hann, None)).acc
    calibrated = model.run(Settings(fixed.THRESHOLD_RESET, hann, factors)).acc
    first, first_listing = profile_around(geom, plain)
    second, second_listing = profile_around(geom, plain, 1)
    third, third_listing = profile_around(geom, calibrated)
    fourth, fourth_listing = profile_around(geom, calibrated, 1)
    scalar = model.threshold(hann, None, 40)
    kept_threshold = model.threshold(hann, None, 20)
    held_threshold = model.threshold(hann, factors, 30)
    nr = geom.nr
    blank = (fixed.THRESHOLD_RESET,) * nr
    flat = (scalar,) * nr
    table = PROFILE_ACTIVE | TABLE_MODE

    s = Script(geom)

    # Both pages at configuration, offsets beyond the last range bin
    s.status(0)
    s.read(MODE, 0)
    s.read_profile(blank)
    for offset in (PROFILE + nr, PROFILE + nr + 1, PROFILE + 0xFF):
        s.read(offset, error=True)
        s.write(offset, first[0], error=True)

    # Table mode without a complete page: refused, nothing loaded
    s.write(THRESHOLD, scalar)
    s.write(MODE, 1)
    s.read(MODE, 1)
    s.commit(error=True)
    s.write_profile(first[:-1])
    s.status(0)
    s.commit(error=True)
    s.fill()
    s.read(ACTIVE, fixed.THRESHOLD_RESET)
    s.status(0)

    # The last entry completes the page
    s.write(PROFILE + nr - 1, first[-1])
    s.status(PROFILE_COMPLETE)
    for offset in (PROFILE + nr, PROFILE + 0xFF):
        s.write(offset, first[0] ^ 1, error=True)
    s.read_profile(first)
    s.commit()
    s.status(PROFILE_SWAP | PROFILE_COMPLETE)

    # Writes refused while the swap is pending
    s.write(PROFILE, first[0] + 1, error=True)
    s.write(PROFILE + nr - 1, 0, error=True)
    s.read(PROFILE, first[0])
    s.read(PROFILE + nr - 1, first[-1])
    s.read(ACTIVE, fixed.THRESHOLD_RESET)
    s.status(PROFILE_SWAP | PROFILE_COMPLETE)

    # Swap, mode and threshold at one FILL entry
    s.fill()
    s.status(PROFILE_PAGE | table)
    s.read(ACTIVE, scalar)
    s.read_profile(blank)
    s.run_pass('table', Settings(first, hann, None))

    s.reset('proc', 1)
    s.status(PROFILE_PAGE | table)
    s.read(MODE, 1)
    s.read(ACTIVE, scalar)

    # Mode clear, then every entry equal to THRESHOLD
    scalar_settings = Settings(scalar, hann, None)
    s.write(MODE, 0)
    s.commit()
    s.status(PROFILE_PAGE | table)
    s.fill()
    s.status(PROFILE_PAGE | PROFILE_ACTIVE)
    s.run_pass('scalar', scalar_settings)

    s.write_profile(flat)
    s.status(PROFILE_PAGE | PROFILE_ACTIVE | PROFILE_COMPLETE)
    s.write(MODE, 1)
    s.commit()
    s.status(PROFILE_PAGE | PROFILE_ACTIVE | PROFILE_SWAP | PROFILE_COMPLETE)
    s.fill()
    s.status(table)
    s.read_profile(first)
    s.run_pass('flat', scalar_settings)

    # Table mode kept with the active page complete, while a page written
    # in part waits for its last entry
    s.write_profile(second[:-1])
    s.write(THRESHOLD, kept_threshold)
    s.commit()
    s.status(table)
    s.fill()
    s.status(table)
    s.read(ACTIVE, kept_threshold)
    s.run_pass('kept', Settings(flat, hann, None))
    s.write(PROFILE + nr - 1, second[-1])
    s.status(table | PROFILE_COMPLETE)
    s.read_profile(second)
    s.commit()
    s.status(table | PROFILE_SWAP | PROFILE_COMPLETE)
    s.fill()
    s.status(PROFILE_PAGE | table)
    s.run_pass('second', Settings(second, hann, None))

    # A profile swap held with a calibration build
    s.write_profile(third)
    s.write_factors(factors)
    s.write(THRESHOLD, held_threshold)
    s.status(PROFILE_PAGE | table | PROFILE_COMPLETE | WRITTEN)
    s.commit()
    held = PROFILE_PAGE | table | PROFILE_SWAP | PROFILE_COMPLETE
    s.status(held | BUILD)
    s.write(PROFILE + 1, first[1], error=True)
    s.fill()
    s.status(held | BUILD)
    s.read(ACTIVE, kept_threshold)
    s.watch('build', BUILD, 0)
    s.status(held | TABLE_SWAP)
    s.write(PROFILE + nr - 2, first[nr - 2], error=True)
    s.read(PROFILE + 1, third[1])
    s.read(PROFILE + nr - 2, third[nr - 2])
    s.fill()
    s.status(table | CALIBRATED)
    s.read(ACTIVE, held_threshold)
    held_settings = Settings(third, hann, factors)
    s.run_pass('held', held_settings)

    # A profile committed during a pass counts from the next FILL entry
    s.write_profile(fourth)
    s.status(table | CALIBRATED | PROFILE_COMPLETE)
    s.pass_commit('during', held_settings, 20)
    s.status(table | CALIBRATED | PROFILE_SWAP | PROFILE_COMPLETE)
    s.fill()
    s.status(PROFILE_PAGE | table | CALIBRATED)
    s.run_pass('next', Settings(fourth, hann, factors))

    # Profile writes in the cycle of a FILL entry: refused if it makes the
    # swap, taken into the inactive page if not
    s.write_profile(second)
    s.commit()
    s.status(PROFILE_PAGE | table | CALIBRATED | PROFILE_SWAP | PROFILE_COMPLETE)
    s.fill_write(PROFILE + 1, first[1], error=True)
    s.status(table | CALIBRATED)
    s.write(PROFILE + 2, first[2])
    s.read(PROFILE + 1, fourth[1])
    s.read(PROFILE + 2, first[2])
    s.fill_write(PROFILE + 3, first[3])
    s.read(PROFILE + 3, first[3])
    s.status(table | CALIBRATED)

    # A commit in the cycle of the FILL entry that makes the swap: that
    # entry keeps the mode committed before, the next one loads the new
    # mode, and no second swap is made
    s.write_profile(first)
    s.commit()
    s.write(MODE, 0)
    s.fill_commit()
    s.status(PROFILE_PAGE | table | CALIBRATED)
    s.run_pass('fill_swap', Settings(first, hann, factors))
    s.fill()
    s.status(PROFILE_PAGE | PROFILE_ACTIVE | CALIBRATED)

    # Ctrl reset with page 1 active and a swap pending: mode, flags and the
    # swap cleared, page 0 active, the contents of both pages kept
    s.write(MODE, 1)
    s.write_profile(fourth)
    s.commit()
    s.status(PROFILE_PAGE | PROFILE_ACTIVE | CALIBRATED | PROFILE_SWAP | PROFILE_COMPLETE)
    s.reset('ctrl', 1)
    s.status(0)
    s.read(MODE, 0)
    s.read(THRESHOLD, fixed.THRESHOLD_RESET)
    s.read(ACTIVE, fixed.THRESHOLD_RESET)
    s.read_profile(first)
    s.write(MODE, 1)
    s.commit(error=True)
    s.fill()
    s.status(0)
    s.read(ACTIVE, fixed.THRESHOLD_RESET)
    s.run_pass('after_ctrl', Settings(fixed.THRESHOLD_RESET, hann, None))

    s.write_profile(second)
    s.write(THRESHOLD, scalar)
    s.status(PROFILE_COMPLETE)
    s.commit()
    s.status(PROFILE_SWAP | PROFILE_COMPLETE)
    s.fill()
    s.status(PROFILE_PAGE | table)
    s.read_profile(fourth)
    s.run_pass('after_ctrl_table', Settings(second, hann, None))

    def exercised(check, tb, results):
        check_build_time(check, geom, tb, 'build')
        if tb.get('cycles.flat') != tb.get('cycles.scalar'):
            check.fail('pass time with every entry at THRESHOLD %s, scalar %s'
                       % (tb.get('cycles.flat'), tb.get('cycles.scalar')))
        flat_model = engine.doppler_pass(geom, samples, window=np.array(hann, dtype=np.int64),
                                         threshold=list(flat))
        if flat_model.cells != results['scalar'].cells:
            check.fail('model: every entry at THRESHOLD lists other cells than the scalar')
        for one, other in (('table', 'scalar'), ('kept', 'second'), ('during', 'next'),
                           ('next', 'fill_swap'), ('after_ctrl', 'after_ctrl_table')):
            if results[one].cells == results[other].cells:
                check.fail('%s and %s passes list the same cells' % (one, other))
        for name, entries, listing, acc in (('table', first, first_listing, plain),
                                            ('second', second, second_listing, plain),
                                            ('held', third, third_listing, calibrated),
                                            ('next', fourth, fourth_listing, calibrated)):
            check_profile_discrimination(check, geom, name, acc, entries, listing, results[name])

    return Case(samples, s, exercised)


# ---------------------------------------------------------------------------
# Adaptive detection: settings and the tests of the specification
# ---------------------------------------------------------------------------

CONTROL_BITS   = 0x00000FFF
SCALE_BITS     = 0x0FFF0FFF
TRAINING_CODES = {2: 0, 4: 1, 8: 2}
SCALE_ONE      = 16

# Pass time added by the tests: the detector's latency beyond the sweep and
# evaluation after the last pair, and the total with the largest windows
DETECT_LATENCY = 22
TAIL_LARGEST   = {'test': 76, 'forward': 492, 'proximity': 940}

# Cycles from the last sample word on the link pins to the pass start, and
# the limit of 80 us in proc cycles
PASS_FRONT = 24
PASS_LIMIT = 9000


class Cfar(NamedTuple):
    """Tests d (Doppler), r (range, cell averaging), g (range, greatest of)
    and p (peak), training and guard counts, and scales."""
    tests: str = ''
    td:    int = 2
    gd:    int = 0
    tr:    int = 2
    gr:    int = 0
    ad:    int = SCALE_ONE
    ar:    int = SCALE_ONE

    @property
    def control(self):
        return (int('d' in self.tests) | int('r' in self.tests or 'g' in self.tests) << 1
                | int('g' in self.tests) << 2 | int('p' in self.tests) << 3
                | TRAINING_CODES[self.td] << 4 | self.gd << 6
                | TRAINING_CODES[self.tr] << 8 | self.gr << 10)

    @property
    def scale(self):
        return self.ar << 16 | self.ad

    @property
    def words(self):
        return (self.control, self.scale)


class Fields(NamedTuple):
    doppler:  bool
    range:    bool
    greatest: bool
    peak:     bool
    td:       int
    gd:       int
    tr:       int
    gr:       int
    ad:       int
    ar:       int


def fields(words):
    control, scale = words
    return Fields(bool(control & 1), bool(control & 2), bool(control & 4), bool(control & 8),
                  2 << (control >> 4 & 3), control >> 6 & 3, 2 << (control >> 8 & 3),
                  control >> 10 & 3, scale & 0xFFF, scale >> 16 & 0xFFF)


def tests_on(words):
    f = fields(words)
    return f.doppler or f.range or f.peak


def valid_control(geom, control):
    f = fields((control, 0))
    return (control >> 4 & 3 != 3 and control >> 8 & 3 != 3
            and 2 * (f.gd + f.td) + 1 <= geom.nd and 2 * (f.gr + f.tr) + 1 <= geom.nr)


def windows(geom):
    """Smallest and largest valid (training, guard) counts along Doppler and range."""
    def largest(size):
        return max((t, g) for t in TRAINING_CODES for g in range(4) if 2 * (g + t) + 1 <= size)
    return (2, 0), largest(geom.nd), largest(geom.nr)


def pairs_after(words):
    """E of the evaluation order, the pairs whose sweeps a pair waits for."""
    f = fields(words)
    return max(0, int(f.peak), (f.gr + f.tr + 1) // 2 if f.range else 0)


def tail_cycles(geom, words):
    """Pass time added by the sweep of the last pair and the evaluation of
    the E + 1 pairs after it, against the closing block."""
    f = fields(words)
    return geom.nd + 2 * (f.gd + f.td) + (pairs_after(words) + 1) * 2 * geom.nd - geom.nd


def shifted_rows(values, m):
    """values[r + m] at row r, zero where that row does not exist."""
    out = np.zeros_like(values)
    rows = values.shape[0]
    low, high = max(0, -m), min(rows, rows - m)
    out[low:high] = values[low + m:high + m]
    return out


def shifted_columns(values, m, wrap=True):
    """values[:, n + m] at column n, modulo N_d, or zero beyond the axis."""
    if wrap:
        return np.roll(values, -m, axis=1)
    return shifted_rows(values.T, m).T


def doppler_terms(f, s, wrap=True):
    """Left-hand side and training sum D of the Doppler test."""
    d = sum(shifted_columns(s, m, wrap) + shifted_columns(s, -m, wrap)
            for m in range(f.gd + 1, f.gd + f.td + 1))
    return 32 * f.td * s, d


def range_terms(f, s):
    """Left-hand side and training sum of the range test, with the
    one-sided rule where only one side is complete."""
    rows = np.arange(s.shape[0])[:, None]
    span = range(f.gr + 1, f.gr + f.tr + 1)
    lag = sum(shifted_rows(s, -m) for m in span)
    lead = sum(shifted_rows(s, m) for m in span)
    lag_complete = rows >= f.gr + f.tr
    lead_complete = rows + f.gr + f.tr <= s.shape[0] - 1
    both = lag_complete & lead_complete
    if f.greatest:
        lhs, total = 16 * f.tr * s, np.maximum(lag, lead)
    else:
        lhs, total = 32 * f.tr * s, lag + lead
    return (np.where(both, lhs, 16 * f.tr * s),
            np.where(both, total, np.where(lag_complete, lag, lead)))


# Peak neighbours (dr, dn) and whether the comparison is strict
PEAK_NEIGHBOURS = ((-1, -1, True), (-1, 0, True), (-1, 1, True), (0, -1, True),
                   (0, 1, False), (1, -1, False), (1, 0, False), (1, 1, False))


def peak_passes(s):
    rows = np.arange(s.shape[0])[:, None]
    passes = np.ones(s.shape, dtype=bool)
    for dr, dn, strict in PEAK_NEIGHBOURS:
        other = shifted_rows(shifted_columns(s, dn), dr)
        outside = (rows + dr < 0) | (rows + dr >= s.shape[0])
        passes &= outside | ((s > other) if strict else (s >= other))
    return passes


def spec_passing(acc, words):
    """Cells that pass every enabled test, floor aside."""
    f = fields(words)
    s = np.asarray(acc, dtype=np.int64)
    passes = np.ones(s.shape, dtype=bool)
    if f.doppler:
        lhs, total = doppler_terms(f, s)
        passes &= lhs > f.ad * total
    if f.range:
        lhs, total = range_terms(f, s)
        passes &= lhs > f.ar * total
    if f.peak:
        passes &= peak_passes(s)
    return passes


def floor_passing(geom, acc, threshold):
    return np.asarray(acc) > engine.range_thresholds(geom, threshold)[:, None]


def spec_listing(geom, acc, settings):
    """Listed cells (r, n) in pass order, from the floor and the tests."""
    listed = floor_passing(geom, acc, settings.threshold)
    if settings.detection is not None:
        listed &= spec_passing(acc, settings.detection)
    position = np.argsort(fixed.bitrev_table(geom.nd))
    return sorted(((int(r), int(n)) for r, n in np.argwhere(listed)),
                  key=lambda cell: (cell[0] // 2, position[cell[1]], cell[0] % 2))


def median_scale(lhs, total, mask):
    """Scale that passes about half of the masked cells."""
    ratios = lhs[mask] / np.maximum(total[mask], 1)
    return int(np.clip(np.median(ratios), 1, 0xFFF))


def scaled(acc, above, tests, td, gd, tr, gr, share=1.0):
    """Setting whose Doppler and range scales each pass about half of the
    cells above the floor, or a share of those scales."""
    f = fields(Cfar(tests, td, gd, tr, gr).words)
    ad = median_scale(*doppler_terms(f, acc), above)
    ar = median_scale(*range_terms(f, acc), above)
    return Cfar(tests, td, gd, tr, gr, max(1, int(ad * share)), max(1, int(ar * share)))


# ---------------------------------------------------------------------------
# Adaptive detection: scenes
# ---------------------------------------------------------------------------

def noise_field(geom, rms, seed):
    """Complex Gaussian noise with an RMS per range bin, in LSB per I and Q."""
    rng = np.random.default_rng(seed)
    rms = np.broadcast_to(np.asarray(rms, dtype=np.float64), (geom.nr,))[None, :, None]
    shape = (geom.nc, geom.nr, geometry.RECEIVERS)
    return rms * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))


def compose(geom, targets, noise, copies=()):
    """Cube of targets over noise; each (source, destination) range bin copy
    gives two range bins of equal sums."""
    field = noise.copy()
    for target in targets:
        field[:, target.range_bin] += scene.target_field(geom, target)
    samples = np.stack([scene.round_half_away(field.real), scene.round_half_away(field.imag)], axis=-1)
    samples = np.clip(samples, -32768, 32767)
    for source, destination in copies:
        samples[:, destination] = samples[:, source]
    return samples


def sums(geom, samples):
    return engine.doppler_pass(geom, samples).acc


def tune(geom, make, target, attribute, low, high, first, second):
    """Sets one attribute of a target within low to high so that the model's
    sums of two cells are equal, by bisection on their difference. The
    difference can step over zero where one rounded sample changes several
    magnitudes, so the other attribute is moved a little between tries."""
    def difference(value):
        setattr(target, attribute, value)
        acc = sums(geom, make())
        return int(acc[first]) - int(acc[second])

    other = 'doppler' if attribute == 'amplitude' else 'amplitude'
    start = getattr(target, other)
    for attempt in range(40):
        setattr(target, other, start + 1e-4 * attempt * (1 if other == 'doppler' else start))
        lower, upper = low, high
        below = difference(lower)
        if below == 0:
            return
        if (difference(upper) < 0) == (below < 0):
            raise ValueError('cells %s and %s keep their order from %s to %s' % (first, second, low, high))
        for _ in range(60):
            middle = (lower + upper) / 2
            found = difference(middle)
            if found == 0:
                return
            if (found < 0) == (below < 0):
                lower = middle
            else:
                upper = middle
    raise ValueError('no %s gives equal sums at %s and %s' % (attribute, first, second))


def random_phases(geom, rng):
    return list(rng.uniform(-np.pi, np.pi, geom.nv))


# ---------------------------------------------------------------------------
# Adaptive detection: checks
# ---------------------------------------------------------------------------

def check_detection(check, geom, script, results):
    """The model's cell list against the tests written out above."""
    for name, settings in script.passes.items():
        cells = spec_listing(geom, results[name].acc, settings)
        model = [(cell.r, cell.n) for cell in results[name].cells]
        if model != cells[:fixed.CELL_LIST_SIZE] or results[name].cell_count != min(len(cells), fixed.COUNT_MAX):
            missing = sorted(set(cells[:fixed.CELL_LIST_SIZE]) - set(model))
            extra = sorted(set(model) - set(cells))
            check.fail('%s: the model lists %d cells, section 7.12 %d (model misses %s, adds %s)'
                       % (name, results[name].cell_count, len(cells), missing[:4], extra[:4]))


def check_pass_times(check, geom, tb, script, results):
    """Pass time less the gather: the same in every pass without tests, and
    longer with tests by the sweep of the last pair and the evaluation of
    the E + 1 pairs after it, up to one fixed latency in every pass.
    Returns the time without tests."""
    plain, added = set(), {}
    for name, settings in script.passes.items():
        cycles = tb.get('cycles.' + name)
        listed = len(results[name].cells)
        if cycles is None or listed == 0:
            continue
        body = cycles - geom.ntx * listed
        if settings.detection is not None and tests_on(settings.detection):
            added[name] = (body, settings.detection)
        else:
            plain.add(body)
    if len(plain) != 1:
        check.fail('passes without tests take %s cycles beside the gather, one figure expected'
                   % sorted(plain))
        return None
    base = plain.pop()
    offsets = {}
    for name, (body, words) in sorted(added.items()):
        f = fields(words)
        offsets['%s (E %d, sweep %d)' % (name, pairs_after(words), geom.nd + 2 * (f.gd + f.td))] = \
            body - base - tail_cycles(geom, words)
    if set(offsets.values()) - {DETECT_LATENCY}:
        check.fail('pass time beyond the sweep and evaluation after the last pair is not %d: %s'
                   % (DETECT_LATENCY, ', '.join('%s %+d' % item for item in offsets.items())))
    if offsets:
        tb['tail_offset'] = min(offsets.values())
    return base


def require(check, condition, text):
    if not condition:
        check.fail(text)


def listed_set(result):
    return {(cell.r, cell.n) for cell in result.cells}


def check_plateaus(check, geom, acc, plateaus):
    """Each plateau's cells have equal sums, above every other neighbour."""
    for cells in plateaus:
        values = {int(acc[cell]) for cell in cells}
        require(check, len(values) == 1, 'plateau %s has sums %s' % (cells, sorted(values)))
        around = {(r + dr, (n + dn) % geom.nd) for r, n in cells for dr in (-1, 0, 1) for dn in (-1, 0, 1)
                  if 0 <= r + dr < geom.nr} - set(cells)
        higher = [cell for cell in around if acc[cell] >= min(values)]
        require(check, not higher, 'plateau %s is not above its neighbours %s' % (cells, higher))


def check_winners(check, name, result, winners, losers):
    listed = listed_set(result)
    require(check, set(winners) <= listed, '%s: the model does not list %s'
            % (name, sorted(set(winners) - listed)))
    require(check, not set(losers) & listed, '%s: the model lists %s'
            % (name, sorted(set(losers) & listed)))


# ---------------------------------------------------------------------------
# Adaptive detection: cases
# ---------------------------------------------------------------------------

def detection_script(geom, floor, tests):
    """Script that sets a scalar floor or a profile, runs a pass without
    tests, the reference of the pass time, and one pass with each setting."""
    hann = tuple(int(w) for w in fixed.default_window(geom))
    s = Script(geom)
    if np.ndim(floor) == 0:
        s.write(THRESHOLD, int(floor))
    else:
        s.write_profile(floor)
        s.write(MODE, 1)
    s.commit()
    s.fill()
    s.run_pass('plain', Settings(floor, hann, None))
    for name, words in tests.items():
        s.detection(words)
        s.run_pass(name, Settings(floor, hann, None, words))
    return s


def profile_floor(geom, acc, rows, percentile):
    """Floor at a percentile of each chosen range bin's sums, the largest
    threshold elsewhere."""
    entries = [fixed.THRESHOLD_RESET] * geom.nr
    for r in rows:
        entries[r] = int(np.percentile(acc[r], percentile))
    return tuple(entries)


def tests_case(geom, rng, seed):
    """Each test alone and all together, with the smallest and largest
    training and guard counts, and targets in range bins 0, 1, N_r - 2 and
    N_r - 1. A profile floor leaves the edge bins and two middle bins to
    the tests."""
    nr, half = geom.nr, geom.nd // 2
    edges = (0, 1, nr - 2, nr - 1)
    targets = [scene.Target(r, float(rng.uniform(-half, half - 1)), float(rng.uniform(0.02, 0.06)),
                            random_phases(geom, rng)) for r in edges]
    targets += [scene.Target(int(rng.integers(2, nr - 2)), float(rng.uniform(-half, half - 1)),
                             float(rng.uniform(0.02, 0.06)), random_phases(geom, rng)) for _ in range(4)]
    samples = compose(geom, targets, noise_field(geom, 200.0, seed))
    model = Model(geom, samples)
    acc = sums(geom, samples)

    rows = sorted({0, 1, 2, 3, nr // 2 - 1, nr // 2, nr - 4, nr - 3, nr - 2, nr - 1})
    percentile = float(np.clip(100 - 100 * 200 / (len(rows) * geom.nd), 30, 90))
    floor = profile_floor(geom, acc, rows, percentile)
    above = floor_passing(geom, acc, floor)

    small, doppler_large, range_large = windows(geom)
    low = small + small
    high = doppler_large + range_large
    tests = {
        'doppler_small':  scaled(acc, above, 'd', *low).words,
        'doppler_large':  scaled(acc, above, 'd', *high).words,
        'average_small':  scaled(acc, above, 'r', *low).words,
        'average_large':  scaled(acc, above, 'r', *high).words,
        'greatest_small': scaled(acc, above, 'g', *low).words,
        'greatest_large': scaled(acc, above, 'g', *high).words,
        'peak':           Cfar('p').words,
        'all_small':      scaled(acc, above, 'dgp', *low, share=0.6).words,
        'all_large':      scaled(acc, above, 'drp', *high, share=0.6).words,
        'mixed':          scaled(acc, above, 'dgp', doppler_large[0], 0, 2, range_large[1], share=0.6).words,
    }
    if valid_control(geom, Cfar('', 4, 2, 4, 1).control):
        tests['middle'] = scaled(acc, above, 'drp', 4, 2, 4, 1, share=0.6).words

    s = detection_script(geom, floor, tests)

    def exercised(check, tb, results):
        check_detection(check, geom, s, results)
        plain = listed_set(results['plain'])
        for name in tests:
            count = len(listed_set(results[name]))
            require(check, 0 < count < len(plain), '%s: the model lists %d of the %d cells above the floor'
                    % (name, count, len(plain)))

        # Both outcomes of the range test in each edge bin, in each form
        for form in ('average', 'greatest'):
            for r in edges:
                above_row = {(r, n) for n in range(geom.nd) if above[r, n]}
                listed = set().union(*(listed_set(results['%s_%s' % (form, size)]) for size in ('small', 'large')))
                kept = above_row & listed
                require(check, kept and kept != above_row,
                        '%s: range bin %d lists %d of its %d cells above the floor'
                        % (form, r, len(kept), len(above_row)))

    return Case(samples, s, exercised)


def plateau_case(geom, rng, seed):
    """Peak test on plateaus of equal sums: along Doppler in the first and
    last range bins, along range within a pair, and 2 x 2 across two pairs."""
    nr, half = geom.nr, geom.nd // 2
    noise = noise_field(geom, 20.0, seed)
    first = scene.Target(0, 1.5, 0.25, random_phases(geom, rng))
    column = scene.Target(2, 1 - half, 0.25, random_phases(geom, rng))
    square = scene.Target(5, 1.5, 0.25, random_phases(geom, rng))
    last = scene.Target(nr - 1, 1.5 - half, 0.25, random_phases(geom, rng))

    def make():
        return compose(geom, [first, column, square, last], noise, ((2, 3), (5, 6)))

    tune(geom, make, first, 'doppler', 1.3, 1.7, (0, 1), (0, 2))
    tune(geom, make, square, 'doppler', 1.3, 1.7, (5, 1), (5, 2))
    tune(geom, make, last, 'doppler', 1.3 - half, 1.7 - half, (nr - 1, half + 1), (nr - 1, half + 2))
    samples = make()
    acc = sums(geom, samples)

    plateaus = (((0, 1), (0, 2)),
                ((2, half + 1), (3, half + 1)),
                ((5, 1), (5, 2), (6, 1), (6, 2)),
                ((nr - 1, half + 1), (nr - 1, half + 2)))
    winners = [cells[0] for cells in plateaus]
    losers = [cell for cells in plateaus for cell in cells[1:]]
    floor = int(min(acc[cells[0]] for cells in plateaus)) * 3 // 10

    small, doppler_large, range_large = windows(geom)
    tests = {
        'peak':      Cfar('p').words,
        'all_small': Cfar('dgp', *small, *small).words,
        'all_large': Cfar('drp', *doppler_large, *range_large).words,
    }

    s = detection_script(geom, floor, tests)

    def exercised(check, tb, results):
        check_detection(check, geom, s, results)
        check_plateaus(check, geom, results['plain'].acc, plateaus)
        check_winners(check, 'plain', results['plain'], winners + losers, [])
        check_winners(check, 'peak', results['peak'], winners, losers)

    return Case(samples, s, exercised)


def doppler_flips(geom, acc, above, words, signed):
    """Masks of the cells above the floor whose Doppler test changes, for
    each scale, if the training sum does not wrap at n = 0 (unsigned) or at
    k = -N_d/2 (signed)."""
    f = fields(words)
    order = np.roll(np.arange(geom.nd), geom.nd // 2) if signed else np.arange(geom.nd)
    lhs, wrapped = doppler_terms(f, acc)
    cut = np.empty_like(wrapped)
    cut[:, order] = doppler_terms(f, acc[:, order], wrap=False)[1]
    cells = above & (cut != wrapped)
    scales = np.arange(1, 0x1000)[:, None]
    return scales[:, 0], (lhs[cells] > scales * wrapped[cells]) != (lhs[cells] > scales * cut[cells])


def wrap_case(geom, rng, seed):
    """Peak and Doppler tests at the Doppler index wrap (n = N_d - 1 beside
    n = 0) and the velocity wrap (k = N_d/2 - 1 beside -N_d/2), with the
    largest Doppler window: plateaus along Doppler at both wraps, a
    diagonal plateau across the index wrap and two range pairs, an
    anti-diagonal one within a pair, and targets at the wraps."""
    nd, half = geom.nd, geom.nd // 2
    _, doppler_large, _ = windows(geom)
    across = doppler_large[1] + 1 + doppler_large[0] // 2
    noise = noise_field(geom, 20.0, seed)
    index = scene.Target(1, -0.5, 0.25, random_phases(geom, rng))
    velocity = scene.Target(3, half - 0.5, 0.25, random_phases(geom, rng))
    diagonal = scene.Target(6, 0, 0.25, random_phases(geom, rng))
    anti = scene.Target(7, half - 1, 0.25, random_phases(geom, rng))
    targets = [index, velocity, diagonal, anti,
               scene.Target(5, -1, 0.25, random_phases(geom, rng)),
               scene.Target(6, -half, 0.25, random_phases(geom, rng))]

    # Targets at n = 0, N_d - 1 and N_d/2 - 1 with clutter in the middle of
    # the training cells that lie across the wrap
    for r, doppler, clutter in ((0, 0, -across), (2, -1, across - 1), (4, half - 1, half - 1 + across)):
        targets.append(scene.Target(r, doppler, 0.1, random_phases(geom, rng)))
        targets.append(scene.Target(r, clutter, 0.1, random_phases(geom, rng)))

    def make():
        return compose(geom, targets, noise)

    tune(geom, make, index, 'doppler', -0.7, -0.3, (1, nd - 1), (1, 0))
    tune(geom, make, velocity, 'doppler', half - 0.7, half - 0.3, (3, half - 1), (3, half))
    tune(geom, make, diagonal, 'amplitude', 0.2, 0.3, (6, 0), (5, nd - 1))
    tune(geom, make, anti, 'amplitude', 0.2, 0.3, (7, half - 1), (6, half))
    samples = make()
    acc = sums(geom, samples)

    plateaus = (((1, nd - 1), (1, 0)),
                ((3, half - 1), (3, half)),
                ((5, nd - 1), (6, 0)),
                ((6, half), (7, half - 1)))
    winners = [cells[0] for cells in plateaus]
    losers = [cells[1] for cells in plateaus]
    floor = int(min(acc[cells[0]] for cells in plateaus)) * 3 // 10
    above = floor_passing(geom, acc, floor)

    # Doppler scales at which most cells change if the training sum does
    # not wrap
    tests = {'peak': Cfar('p').words}
    for name, signed in (('doppler_index', False), ('doppler_velocity', True)):
        words = Cfar('d', *doppler_large).words
        scales, flips = doppler_flips(geom, acc, above, words, signed)
        tests[name] = Cfar('d', *doppler_large, ad=int(scales[np.argmax(flips.sum(axis=1))])).words
    tests['all'] = Cfar('dgp', *doppler_large, ad=fields(tests['doppler_index']).ad).words

    s = detection_script(geom, floor, tests)

    def exercised(check, tb, results):
        check_detection(check, geom, s, results)
        acc = results['plain'].acc
        check_plateaus(check, geom, acc, plateaus)
        check_winners(check, 'plain', results['plain'], winners + losers, [])
        check_winners(check, 'peak', results['peak'], winners, losers)
        for name, signed in (('doppler_index', False), ('doppler_velocity', True)):
            words = tests[name]
            scales, flips = doppler_flips(geom, acc, above, words, signed)
            changed = int(flips[fields(words).ad - 1].sum())
            require(check, changed > 0, '%s: no cell changes if the training sum does not wrap' % name)
            tb['%s_changes' % name] = changed

    return Case(samples, s, exercised)


def targets_case(geom, rng, seed):
    """Peak test on a single target's main lobe, on two targets two bins
    apart in Doppler and in range, and on a target between bin centres in
    range and Doppler, each listed once."""
    half = geom.nd // 2
    phases = random_phases(geom, rng)
    turned = [phase + np.pi / 2 for phase in phases]
    single = scene.Target(0, 1 - half, 0.3, random_phases(geom, rng))
    targets = [single,
               scene.Target(1, 1, 0.3, phases), scene.Target(1, 3, 0.3, turned),
               scene.Target(3, 1 - half, 0.3, phases), scene.Target(5, 1 - half, 0.3, turned),
               scene.Target(6, 1.45, 0.3, phases), scene.Target(7, 1.45, 0.27, phases)]
    samples = compose(geom, targets, noise_field(geom, 20.0, seed))
    acc = sums(geom, samples)
    floor = int(acc[0, half + 1]) * 4 // 10

    lobe = [(0, half), (0, half + 1), (0, half + 2)]
    pairs = [(1, 1), (1, 3), (3, half + 1), (5, half + 1)]
    block = [(6, 1), (6, 2), (7, 1), (7, 2)]
    small, doppler_large, range_large = windows(geom)
    tests = {
        'peak':      Cfar('p').words,
        'all_small': Cfar('dgp', *small, *small).words,
        'all_large': Cfar('drp', *doppler_large, *range_large, ad=8, ar=8).words,
    }

    s = detection_script(geom, floor, tests)

    def exercised(check, tb, results):
        check_detection(check, geom, s, results)
        check_winners(check, 'plain', results['plain'], lobe + pairs + block, [])
        for name in tests:
            listed = listed_set(results[name])
            check_winners(check, name, results[name], pairs + [lobe[1]], [lobe[0], lobe[2]])
            found = listed & set(block)
            require(check, len(found) == 1, '%s: the model lists %s of the target between bin centres'
                    % (name, sorted(found)))
        acc = results['plain'].acc
        require(check, max(block, key=lambda cell: acc[cell]) in listed_set(results['peak']),
                'peak: the largest sum between bin centres is not listed')

    return Case(samples, s, exercised)


def clutter_case(geom, rng, seed):
    """Range test at a clutter edge: cell averaging lists cells on the
    clutter side of the edge that greatest of does not."""
    nr, half = geom.nr, geom.nd // 2
    edge = nr // 2
    rms = np.where(np.arange(nr) < edge, 3000.0, 100.0)
    targets = [scene.Target(int(r), float(rng.uniform(-half, half - 1)), 0.05, random_phases(geom, rng))
               for r in rng.integers(edge + 1, nr, 3)]
    samples = compose(geom, targets, noise_field(geom, rms, seed))
    rows = range(max(0, edge - 4), min(nr, edge + 4))
    floor = tuple(0 if r in rows else fixed.THRESHOLD_RESET for r in range(nr))

    small, _, range_large = windows(geom)
    tests = {}
    for size, counts in (('small', small), ('large', range_large)):
        tests['average_' + size] = Cfar('r', *small, *counts, ar=20).words
        tests['greatest_' + size] = Cfar('g', *small, *counts, ar=20).words

    s = detection_script(geom, floor, tests)

    def exercised(check, tb, results):
        check_detection(check, geom, s, results)
        for size, counts in (('small', small), ('large', range_large)):
            average = listed_set(results['average_' + size])
            greatest = listed_set(results['greatest_' + size])
            near = set(range(edge - sum(counts), edge))
            require(check, greatest <= average, '%s: greatest of lists %s, cell averaging not'
                    % (size, sorted(greatest - average)))
            only = {cell for cell in average - greatest if cell[0] in near}
            require(check, only, '%s: no cell at the clutter edge listed by cell averaging alone' % size)
            tb['edge_cells_' + size] = len(only)

    return Case(samples, s, exercised)


def full_case(geom, rng, seed):
    """More cells pass than the list holds, the 256th listed in the
    evaluation after the last pair, the pass time against the sweep and
    the evaluation after the last pair for E of 0, 1 and the largest, and
    with the largest windows and every test enabled."""
    nr, nd, half = geom.nr, geom.nd, geom.nd // 2
    small, doppler_large, range_large = windows(geom)
    largest = Cfar('drp', *doppler_large, *range_large)
    tail_rows = 2 * (pairs_after(largest.words) + 1)
    rows = range(max(0, nr - tail_rows - (160 + nd - 1) // nd), nr)
    floor = tuple(0 if r in rows else fixed.THRESHOLD_RESET for r in range(nr))
    targets = [scene.Target(int(r), float(rng.uniform(-half, half - 1)), float(rng.uniform(0.1, 0.3)),
                            random_phases(geom, rng)) for r in rng.integers(0, nr, 8)]
    samples = compose(geom, targets, noise_field(geom, 1000.0, seed))

    tests = {
        'range_zero':   largest._replace(tests='r', ar=0).words,
        'largest':      largest._replace(ad=12, ar=12).words,
        'largest_zero': largest._replace(ad=0, ar=0).words,
        'doppler_zero': Cfar('d', *doppler_large, ad=0).words,
        'doppler_small': Cfar('d', *small, ad=0).words,
        'peak':         Cfar('p').words,
        'range_small':  Cfar('g', *small, *small, ar=0).words,
    }

    s = detection_script(geom, floor, tests)

    def exercised(check, tb, results):
        check_detection(check, geom, s, results)
        base = check_pass_times(check, geom, tb, s, results)
        result = results['range_zero']
        require(check, result.cell_count == len(rows) * nd,
                'range_zero: %d cells pass, %d above the floor' % (result.cell_count, len(rows) * nd))
        if len(rows) * nd > fixed.CELL_LIST_SIZE:
            last = result.cells[-1]
            first_tail = nr // 2 - 1 - pairs_after(tests['range_zero'])
            require(check, last.r // 2 >= first_tail,
                    'range_zero: the last listed cell is in pair %d, before the evaluation after the last pair'
                    % (last.r // 2))

        # Largest windows, every test enabled, with a full gather
        cycles = tb.get('cycles.largest')
        if base is None or cycles is None:
            check.fail('pass time with the largest windows not measured')
            return
        added = cycles - geom.ntx * len(results['largest'].cells) - base
        require(check, added == TAIL_LARGEST[geom.name], 'largest windows add %d cycles, not %d'
                % (added, TAIL_LARGEST[geom.name]))
        full = base + added + geom.ntx * fixed.CELL_LIST_SIZE
        require(check, full + PASS_FRONT <= PASS_LIMIT,
                'largest windows with a full gather take %d cycles, over the 80 us limit' % (full + PASS_FRONT))
        tb['largest_added'] = added
        tb['largest_full'] = full

    return Case(samples, s, exercised)


def registers_case(geom, rng, seed):
    """CFAR_CONTROL and CFAR_SCALE: zero at configuration, ignored bits,
    refused settings, read-only copies, the commit record, writes and
    commits during a pass and in the cycle of a FILL entry, a commit while a
    build is owed, proc and ctrl resets with a read in the first cycle after
    each, and every test disabled again by a commit."""
    samples = compose(geom, target_scene_targets(geom, rng), noise_field(geom, 300.0, seed))
    model = Model(geom, samples)
    hann = tuple(int(w) for w in fixed.default_window(geom))
    acc = sums(geom, samples)
    threshold = int(np.sort(acc, axis=None)[-min(200, acc.size // 2)])
    plain = Settings(threshold, hann, None)
    above = floor_passing(geom, acc, threshold)
    small, doppler_large, range_large = windows(geom)
    first = scaled(acc, above, 'd', *small, *small)
    second = scaled(acc, above, 'r', *doppler_large, *range_large)
    third = scaled(acc, above, 'gp', *small, *range_large, share=0.5)
    fourth = scaled(acc, above, 'dp', *doppler_large, *small, share=1.5)
    identity = (FACTOR_ONE,) * geom.nv
    off = (Cfar('', *doppler_large, *range_large).control | 0x4, SCALE_BITS)

    def detected(words, factors=None):
        return Settings(threshold, hann, factors, words)

    s = Script(geom)

    # Zero at configuration
    for addr in (CFAR_CONTROL, CFAR_SCALE, CFAR_CONTROL_ACTIVE, CFAR_SCALE_ACTIVE):
        s.read(addr, 0)
    s.run_pass('unlisted', Settings(fixed.THRESHOLD_RESET, hann, None))
    s.write(THRESHOLD, threshold)
    s.commit()
    s.fill()
    s.run_pass('plain', plain)

    # Bits outside the fields ignored and read as zero
    s.write(CFAR_SCALE, 0xFFFFFFFF)
    s.read(CFAR_SCALE, SCALE_BITS)
    s.write(CFAR_SCALE, first.scale | 0xF000F000)
    s.read(CFAR_SCALE, first.scale)
    s.write(CFAR_CONTROL, first.control | 0xFFFFF000)
    s.read(CFAR_CONTROL, first.control)

    # Every window field with random enables: a refused write leaves the
    # pending word, whatever the enables
    pending = first.control
    refused = 0
    for window_bits in rng.permutation(256):
        control = int(window_bits) << 4 | int(rng.integers(0, 16)) | int(rng.integers(0, 1 << 20)) << 12
        accepted = valid_control(geom, control)
        s.write(CFAR_CONTROL, control, error=not accepted)
        if accepted:
            pending = control & CONTROL_BITS
        else:
            refused += 1
        s.read(CFAR_CONTROL, pending)
    for control in (0x30, 0x300, 0x330 | 0xF):
        s.write(CFAR_CONTROL, control, error=True)
    s.write(CFAR_CONTROL, first.control)

    # Read-only copies take no write
    s.write(CFAR_CONTROL_ACTIVE, first.control)
    s.write(CFAR_SCALE_ACTIVE, first.scale)
    s.read(CFAR_CONTROL_ACTIVE, 0)
    s.read(CFAR_SCALE_ACTIVE, 0)

    # Active from the FILL entry after the commit
    s.commit()
    s.read(CFAR_CONTROL_ACTIVE, 0)
    s.fill()
    s.read(CFAR_CONTROL_ACTIVE, first.control)
    s.read(CFAR_SCALE_ACTIVE, first.scale)
    s.run_pass('first', detected(first.words))

    # A later write needs a commit of its own
    s.write(CFAR_CONTROL, second.control)
    s.write(CFAR_SCALE, second.scale)
    s.fill()
    s.read(CFAR_CONTROL_ACTIVE, first.control)
    s.read(CFAR_SCALE_ACTIVE, first.scale)
    s.run_pass('uncommitted', detected(first.words))

    # A commit early in a pass, and a write and a commit in the evaluation
    # after the last pair: each pass keeps its setting to the end
    s.pass_commit('during', detected(first.words), 20)
    s.read(CFAR_CONTROL_ACTIVE, first.control)
    s.fill()
    s.read(CFAR_CONTROL_ACTIVE, second.control)
    s.read(CFAR_SCALE_ACTIVE, second.scale)
    middle = tail_cycles(geom, second.words) // 2
    s.pass_write('written', detected(second.words), CFAR_CONTROL, third.control,
                 point='map', count=geom.map_words, delay=middle)
    s.write(CFAR_SCALE, third.scale)
    s.pass_write('committed', detected(second.words), COMMIT, 0,
                 point='map', count=geom.map_words, delay=middle)
    s.read(CFAR_CONTROL_ACTIVE, second.control)
    s.fill()
    s.read(CFAR_CONTROL_ACTIVE, third.control)
    s.read(CFAR_SCALE_ACTIVE, third.scale)
    s.run_pass('third', detected(third.words))

    # A write after a commit stays out of its record, writes in the cycle
    # of a FILL entry are pending only, and a commit in that cycle counts
    # from the next entry
    s.write(CFAR_CONTROL, fourth.control)
    s.commit()
    s.write(CFAR_CONTROL, second.control)
    s.fill_write(CFAR_SCALE, fourth.scale)
    s.read(CFAR_CONTROL_ACTIVE, fourth.control)
    s.read(CFAR_SCALE_ACTIVE, third.scale)
    s.read(CFAR_CONTROL, second.control)
    s.read(CFAR_SCALE, fourth.scale)
    s.run_pass('fill_write', detected((fourth.control, third.scale)))
    s.fill_write(CFAR_CONTROL, first.control)
    s.read(CFAR_CONTROL_ACTIVE, fourth.control)
    s.read(CFAR_CONTROL, first.control)
    s.fill_commit()
    s.read(CFAR_CONTROL_ACTIVE, fourth.control)
    s.read(CFAR_SCALE_ACTIVE, third.scale)
    s.fill()
    s.read(CFAR_CONTROL_ACTIVE, first.control)
    s.read(CFAR_SCALE_ACTIVE, fourth.scale)
    s.run_pass('fill_commit', detected((first.control, fourth.scale)))

    # A commit refused while a build is owed leaves the record, which the
    # table swap makes active
    s.write(CFAR_CONTROL, second.control)
    s.write(CFAR_SCALE, second.scale)
    s.write_factors(identity)
    s.commit()
    s.status(BUILD)
    s.write(CFAR_CONTROL, third.control)
    s.write(CFAR_SCALE, third.scale)
    s.commit(error=True)
    s.fill()
    s.read(CFAR_CONTROL_ACTIVE, first.control)
    s.read(CFAR_SCALE_ACTIVE, fourth.scale)
    s.watch('build', BUILD, 0)
    s.commit(error=True)
    s.fill()
    s.status(CALIBRATED)
    s.read(CFAR_CONTROL_ACTIVE, second.control)
    s.read(CFAR_SCALE_ACTIVE, second.scale)
    s.read(CFAR_CONTROL, third.control)
    s.read(CFAR_SCALE, third.scale)
    s.run_pass('built', detected(second.words, identity))

    # Proc reset keeps every value
    s.arm_read(CFAR_CONTROL_ACTIVE, second.control)
    s.reset('proc', 1)
    s.read(CFAR_SCALE_ACTIVE, second.scale)
    s.read(CFAR_CONTROL, third.control)
    s.read(CFAR_SCALE, third.scale)
    s.run_pass('after_proc', detected(second.words, identity))

    # Ctrl reset with a setting committed: every value cleared, the record
    # included
    s.commit()
    s.arm_read(CFAR_CONTROL, 0)
    s.reset('ctrl', 2)
    for addr in (CFAR_SCALE, CFAR_CONTROL_ACTIVE, CFAR_SCALE_ACTIVE):
        s.read(addr, 0)
    s.fill()
    s.read(CFAR_CONTROL_ACTIVE, 0)
    s.read(CFAR_SCALE_ACTIVE, 0)
    s.run_pass('after_ctrl', Settings(fixed.THRESHOLD_RESET, hann, None))
    s.write(THRESHOLD, threshold)
    s.commit()
    s.fill()
    s.read(CFAR_CONTROL_ACTIVE, 0)
    s.run_pass('plain_after_ctrl', plain)

    # Enabled, then every test disabled by commits: the form bit, windows
    # and scales alone, then zero
    s.detection(first.words)
    s.run_pass('enabled', detected(first.words))
    s.detection(off)
    s.run_pass('forms_only', detected(off))
    s.detection((0, 0))
    s.run_pass('disabled', detected((0, 0)))

    def exercised(check, tb, results):
        check_detection(check, geom, s, results)
        check_build_time(check, geom, tb, 'build')
        require(check, refused > 0, 'no window field refused')
        for one, other in (('unlisted', 'after_ctrl'), ('plain', 'plain_after_ctrl'),
                           ('plain', 'forms_only'), ('plain', 'disabled'), ('first', 'enabled')):
            require(check, tb.get('cycles.' + one) == tb.get('cycles.' + other),
                    'pass time of %s %s, of %s %s' % (one, tb.get('cycles.' + one), other,
                                                      tb.get('cycles.' + other)))
        for name in ('forms_only', 'disabled', 'plain_after_ctrl'):
            require(check, results[name].cells == results['plain'].cells,
                    '%s: the model lists other cells than without tests' % name)

        # Each pass that keeps a setting lists other cells than the setting
        # written or committed beside it
        cells = {name: listed_set(result) for name, result in results.items()}
        cells['second_setting'] = listed_set(model.run(detected(second.words)))
        cells['fourth_setting'] = listed_set(model.run(detected(fourth.words)))
        for one, other in (('plain', 'first'), ('during', 'second_setting'), ('written', 'third'),
                           ('fill_write', 'fourth_setting'), ('fill_write', 'fill_commit'),
                           ('fill_commit', 'built'), ('built', 'third')):
            require(check, cells[one] != cells[other], '%s and %s list the same cells' % (one, other))

    return Case(samples, s, exercised)


def cut_case(geom, rng, seed):
    """Proc resets in the sweep of the last pair, in the evaluation after
    it, in the cycle of a cell write there and in the cycle of pass_done,
    with a read in the first cycle after the reset, and passes after them
    with another setting and the same one."""
    samples, model, hann = target_setup(geom, rng, seed)
    threshold = model.threshold(hann, None, 60)
    small, doppler_large, range_large = windows(geom)
    largest = Cfar('drp', *doppler_large, *range_large, ad=8, ar=8)
    other = Cfar('g', *small, *small, ar=12)
    active = Settings(threshold, hann, None, largest.words)
    changed = Settings(threshold, hann, None, other.words)
    first_tail = geom.nr // 2 - 1 - pairs_after(largest.words)
    tail = [i for i, cell in enumerate(model.run(active).cells) if cell.r // 2 >= first_tail]

    s = Script(geom)
    s.write(THRESHOLD, threshold)
    s.commit()
    s.fill()
    s.run_pass('plain', Settings(threshold, hann, None))
    s.detection(largest.words)
    s.run_pass('whole', active)

    s.arm_read(CFAR_CONTROL_ACTIVE, largest.control)
    s.abort('cut_sweep', active, 'map', geom.map_words, 2, delay=2)
    s.arm_read(CFAR_SCALE_ACTIVE, largest.scale)
    s.abort('cut_tail', active, 'map', geom.map_words, 2, delay=tail_cycles(geom, largest.words) // 2)
    s.abort('cut_cell', active, 'cell', tail[0] + 1 if tail else 1, 2)
    s.abort('cut_done', active, 'done', 1, 2)
    s.read(CFAR_CONTROL_ACTIVE, largest.control)

    s.detection(other.words)
    s.run_pass('after_cut', changed)
    s.detection(largest.words)
    s.abort('cut_again', active, 'map', geom.map_words, 1, delay=geom.nd)
    s.run_pass('again', active)

    def exercised(check, tb, results):
        check_detection(check, geom, s, results)
        require(check, tail, 'no cell listed in the evaluation after the last pair')
        require(check, listed_set(results['whole']) != listed_set(results['after_cut']),
                'the passes after the cut list the same cells')

    return Case(samples, s, exercised)


CASES = {
    'targets':     lambda geom, rng, seed: scene_case(geom, 'targets', rng, seed),
    'dense':       lambda geom, rng, seed: scene_case(geom, 'dense', rng, seed),
    'overrange':   lambda geom, rng, seed: scene_case(geom, 'overrange', rng, seed),
    'calibration': lambda geom, rng, seed: factor_case(geom, rng, seed, 'calibrated'),
    'identity':    lambda geom, rng, seed: factor_case(geom, rng, seed, 'identity'),
    'halves':      lambda geom, rng, seed: factor_case(geom, rng, seed, 'halves'),
    'commit':      commit_case,
    'reset':       reset_case,
    'meet':        meet_case,
    'ctrl':        ctrl_case,
    'profile':     profile_case,
    'profile_bins': profile_bins_case,
    'detect_tests':     tests_case,
    'detect_plateau':   plateau_case,
    'detect_wrap':      wrap_case,
    'detect_targets':   targets_case,
    'detect_clutter':   clutter_case,
    'detect_full':      full_case,
    'detect_registers': registers_case,
    'detect_cut':       cut_case,
}


# ---------------------------------------------------------------------------
# Case checks
# ---------------------------------------------------------------------------

def check_build_time(check, geom, tb, name):
    build = tb.get(name)
    if build is None:
        check.fail('%s not measured' % name)
        return None
    low = build_cycles(geom)
    if not low <= build <= low + BUILD_LATENCY:
        check.fail('%s took %d cycles, expected %d to %d' % (name, build, low, low + BUILD_LATENCY))
    return build


def seen_entries(geom, samples, table, other):
    """Entries (t, a, n) at which the other table changes some corrected
    word of the Hann-windowed samples."""
    order = fixed.bitrev_table(geom.nd)
    x_re, x_im = engine.streams(geom, samples)
    f_re, f_im = fixed.fft(*fixed.window_apply(x_re, x_im, fixed.default_window(geom)))
    f_re, f_im = f_re[..., order], f_im[..., order]
    good_re, good_im, _ = fixed.phase_correct(f_re, f_im, table[0][:, None], table[1][:, None])
    other_re, other_im, _ = fixed.phase_correct(f_re, f_im, other[0][:, None], other[1][:, None])
    return ((good_re != other_re) | (good_im != other_im)).any(axis=1)


def check_table_discrimination(check, geom, samples, factors):
    """A table read one position late multiplies each value by the entry of
    the position before it. Every entry that differs from the one before it
    must then change some output word, so the pass compare would catch the
    fault. Entries of t = 0 are alike at every position, since the phasor
    is 1 there."""
    c, d = fixed.calibration_table(geom, list(factors))
    order = fixed.bitrev_table(geom.nd)
    late_c = np.roll(c[..., order], 1, axis=-1)[..., order]
    late_d = np.roll(d[..., order], 1, axis=-1)[..., order]
    seen = seen_entries(geom, samples, (c, d), (late_c, late_d))
    changed = (late_c != c) | (late_d != d)
    misses = np.argwhere(changed & ~seen)
    if not changed[1:].all():
        check.fail('a late table read leaves %d entries of t >= 1 unchanged'
                   % np.count_nonzero(~changed[1:]))
    if len(misses):
        t, a, n = misses[0]
        check.fail('a late table read goes unseen at %d entries, first t %d a %d bin %d'
                   % (len(misses), t, a, n))
    if not (np.abs(c) == fixed.TABLE_MAX).any() or not (np.abs(d) == fixed.TABLE_MAX).any():
        check.fail('no table entry reaches the 17-bit limit')


def check_half_discrimination(check, geom, samples, factors):
    """R_14 rounds an exact half up. A table that rounds negative halves
    away from zero, or positive halves down, must change the corrected words
    at three quarters of the entries where it differs, or more."""
    parts = np.array([fixed.factor_parts(word) for word in factors], dtype=np.int64)
    g_i = parts[:, 0].reshape(geom.ntx, 4, 1)
    g_q = parts[:, 1].reshape(geom.ntx, 4, 1)
    p_c, p_d = (p[:, None, :] for p in fixed.correction_table(geom))
    products = (g_i * p_c - g_q * p_d, g_i * p_d + g_q * p_c)
    table = fixed.calibration_table(geom, list(factors))

    for sign, rounding in ((-1, 'negative halves away from zero'), (1, 'positive halves down')):
        other = []
        for part, product in zip('cd', products):
            on_half = (product % 16384 == 8192) & (np.sign(product) == sign)
            if not on_half.any():
                check.fail('no %s product of %s on a half' % ('negative' if sign < 0 else 'positive', part))
            rounded = fixed.round_shift(product, 14) - on_half
            other.append(np.clip(rounded, -fixed.TABLE_MAX, fixed.TABLE_MAX))
        changed = (other[0] != table[0]) | (other[1] != table[1])
        seen = seen_entries(geom, samples, table, other)
        if np.count_nonzero(changed & seen) * 4 < np.count_nonzero(changed) * 3:
            check.fail('a table that rounds %s changes the output at %d of its %d entries'
                       % (rounding, np.count_nonzero(changed & seen), np.count_nonzero(changed)))



def check_profile_discrimination(check, geom, name, acc, entries, listing, result):
    """The pass lists exactly the cells above their bin's entry. Entries read
    from the other bin of the pair would change the list in every range bin,
    a comparison of greater or equal in every bin that misses its cell, and
    entries of the next pair somewhere."""
    entries = np.asarray(entries, dtype=np.int64)
    cells = listed_cells(acc, entries)
    if len(cells) > fixed.CELL_LIST_SIZE:
        check.fail('%s: %d cells listed, more than the cell list holds' % (name, len(cells)))
    if {(c.r, c.n) for c in result.cells} != cells:
        check.fail('%s: the model lists other cells than the sums above their entries' % name)

    def changed(other):
        return {r for r in range(geom.nr)
                if listed_cells(acc[r:r + 1], other[r:r + 1]) != listed_cells(acc[r:r + 1], entries[r:r + 1])}

    missing = set(range(geom.nr)) - changed(entries.reshape(-1, 2)[:, ::-1].reshape(-1))
    if missing:
        check.fail('%s: entries of the other bin of the pair go unseen in range bins %s'
                   % (name, sorted(missing)))
    missing = {2 * p + 1 - low for p, low in enumerate(listing)} - changed(entries - 1)
    if missing:
        check.fail('%s: greater or equal goes unseen in range bins %s' % (name, sorted(missing)))
    if not changed(np.roll(entries, -2)):
        check.fail('%s: entries of the next pair list the same cells' % name)
    if sorted(set(listing)) != [0, 1]:
        check.fail('%s: the listing bin is %s in every range pair'
                   % (name, 'odd' if listing[0] else 'even'))
    if len(set(entries.tolist())) != geom.nr:
        check.fail('%s: profile entries are not distinct' % name)

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def write_inputs(work, geom, samples, script, filler):
    image = filler.copy()
    used = geom.cube_words_per_lane
    image[:, :used] = engine.cube_image(geom, samples)
    with open(work / 'cube_in.hex', 'w') as f:
        for word in image.reshape(-1):
            f.write('%08x\n' % int(word))
    (work / 'script.txt').write_text('\n'.join(script.lines) + '\n')
    for name in list(script.passes) + list(script.aborts):
        (work / name).mkdir(exist_ok=True)
        for stale in (work / name).iterdir():
            stale.unlink()
    return image


def read_pairs(path):
    values, hits = [], []
    for line in open(path):
        fields = line.split()
        if len(fields) != 2:
            raise ValueError('unparsed line in %s: %r' % (path, line))
        values.append(int(fields[0], 16))
        hits.append(int(fields[1]))
    return np.array(values, dtype=object), np.array(hits)


def read_keys(path):
    result = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 2:
            raise ValueError('unparsed line in %s: %r' % (path, line))
        result[fields[0]] = int(fields[1])
    return result


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

class Checker:
    def __init__(self):
        self.failures = []
        self.prefix = ''

    def fail(self, text):
        self.failures.append(self.prefix + text)

    def equal(self, what, got, want):
        if got != want:
            self.fail('%s: got %s, expected %s' % (what, got, want))

    def arrays(self, what, got, want):
        got = np.asarray(got, dtype=object)
        want = np.asarray(want, dtype=object)
        if got.shape != want.shape:
            self.fail('%s: shape %s, expected %s' % (what, got.shape, want.shape))
            return
        bad = np.nonzero(got != want)[0]
        if len(bad):
            first = bad[0]
            self.fail('%s: %d of %d differ, first at %d: got %x, expected %x'
                      % (what, len(bad), len(want), first, got[first], want[first]))


def expected_cube(geom, result, image_in):
    expected = image_in.copy()
    expected[:, :geom.cube_words_per_lane] = engine.cube_image(geom, result.corrected)
    return expected


def compare_pass(check, folder, geom, result, image_in):
    used = geom.cube_words_per_lane

    # Cube after write-back, untouched outside the frame
    words, hits = read_pairs(folder / 'cube_out.hex')
    expected_hits = np.zeros((LANES, WORDS), dtype=np.int64)
    expected_hits[:, :used] = 1
    check.arrays('cube words', words, [int(v) for v in expected_cube(geom, result, image_in).reshape(-1)])
    check.arrays('cube writes per word', hits, expected_hits.reshape(-1))

    # Map
    words, hits = read_pairs(folder / 'map.hex')
    check.arrays('map words', words, [int(v) for v in result.map])
    check.arrays('map writes per word', hits, np.ones(geom.map_words, dtype=np.int64))

    # Cell list
    words, hits = read_pairs(folder / 'cells.hex')
    listed = len(result.cells)
    check.arrays('cell entries', words[:listed], [engine.cell_entry(c) for c in result.cells])
    check.arrays('cell writes', hits, [1] * listed + [0] * (256 - listed))

    # Cell vectors
    words, hits = read_pairs(folder / 'cvec.hex')
    vectors = engine.cell_vector_words(geom, result)
    check.arrays('cell-vector words', words[:len(vectors)], vectors)
    check.arrays('cell-vector writes', hits, [1] * len(vectors) + [0] * (1024 - len(vectors)))

    counts = read_keys(folder / 'counts.txt')
    check.equal('cell_count', counts['cell_count'], result.cell_count)
    check.equal('sat_count', counts['sat_count'], result.sat_count)


def compare_reset_writes(check, folder, geom, result, image_in, point):
    """Writes held into the first cycle of a proc reset are writes of the
    cut pass, and the reset met the kind of write it was aimed at."""
    kinds = {'writes': 'cube', 'map': 'map', 'cell': 'cell', 'cvec': 'cvec', 'done': 'done'}
    cube = expected_cube(geom, result, image_in)
    vectors = engine.cell_vector_words(geom, result)
    seen = set()
    for line in open(folder / 'reset_writes.txt'):
        kind, lanes, addr, data = line.split()
        lanes, addr, data = int(lanes, 16), int(addr), int(data, 16)
        seen.add(kind)
        if kind == 'cube':
            for lane in range(LANES):
                word = (data >> (32 * lane)) & 0xFFFFFFFF
                if lanes >> lane & 1 and word != int(cube[lane, addr]):
                    check.fail('cube write in the reset, lane %d at %d: %08x, expected %08x'
                               % (lane, addr, word, int(cube[lane, addr])))
        elif kind == 'map':
            if addr >= geom.map_words or data != int(result.map[addr]):
                check.fail('map write in the reset at %d: %04x' % (addr, data))
        elif kind == 'cell':
            if addr >= len(result.cells) or data != engine.cell_entry(result.cells[addr]):
                check.fail('cell write in the reset at %d: %09x' % (addr, data))
        elif kind == 'cvec':
            if addr >= len(vectors) or data != vectors[addr]:
                check.fail('cell-vector write in the reset at %d: %032x' % (addr, data))
    if point in kinds and kinds[point] not in seen:
        check.fail('no %s held into the first reset cycle' % kinds[point])


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--geometry', required=True)
    parser.add_argument('--case', required=True, choices=sorted(CASES))
    parser.add_argument('--sim', required=True, help='testbench executable')
    parser.add_argument('--work', required=True)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    geom = geometry.get(args.geometry)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / 'tb_result.txt').unlink(missing_ok=True)

    rng = np.random.default_rng(args.seed)
    case = CASES[args.case](geom, rng, args.seed)
    filler = np.random.default_rng(args.seed + 100).integers(0, 1 << 32, (LANES, WORDS))
    image_in = write_inputs(work, geom, case.samples, case.script, filler)

    run = subprocess.run([args.sim, '+dir=%s' % work], capture_output=True, text=True)
    (work / 'sim.log').write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not (work / 'tb_result.txt').exists():
        print('FAIL %s %s: simulation did not finish, see %s' % (args.geometry, args.case,
                                                                  work / 'sim.log'))
        return 1

    check = Checker()
    tb = read_keys(work / 'tb_result.txt')
    check.equal('testbench errors', tb['errors'], 0)

    model = Model(geom, case.samples)
    results = {}
    for name, settings in case.script.passes.items():
        check.prefix = name + ': '
        if not (work / name / 'counts.txt').exists():
            check.fail('no results')
            continue
        results[name] = model.run(settings)
        compare_pass(check, work / name, geom, results[name], image_in)
    for name, (settings, point) in case.script.aborts.items():
        check.prefix = name + ': '
        if not (work / name / 'reset_writes.txt').exists():
            check.fail('no record of the reset')
            continue
        compare_reset_writes(check, work / name, geom, model.run(settings), image_in, point)
    check.prefix = ''
    if len(results) == len(case.script.passes):
        case.verify(check, tb, results)

    last = list(results.values())[-1] if results else None
    figures = ['%d passes' % len(case.script.passes)]
    if last is not None:
        figures.append('%d cells (%d listed)' % (last.cell_count, len(last.cells)))
        figures.append('%d saturations' % last.sat_count)
    figures += ['%s %d' % (key, value) for key, value in sorted(tb.items()) if key != 'errors']
    summary = '%s %s: %s' % (args.geometry, args.case, ', '.join(figures))
    if check.failures:
        print('FAIL ' + summary)
        for failure in check.failures:
            print('    ' + failure)
        return 1
    print('pass ' + summary)
    return 0


if __name__ == '__main__':
    sys.exit(main())
