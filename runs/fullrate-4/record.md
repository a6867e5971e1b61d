# Full-length runs with adaptive detection and a profile committed alone

## 1 Run

`make fullrate` was run on commit 4e32034 from an empty `build/fullrate`
with `FULLRATE_PARALLEL=4` and `FULLRATE_JOBS=4` in about 4 min 10 s,
on a machine shared with other builds. The two testbench builds took 19 s
each, the forward runs 42 to 49 s and the proximity runs 65 to 77 s. The
commit holds the engine's detector (`rdp_detect`) and the model's detection
setting.

Both variants now commit adaptive detection with every test enabled and the
largest windows (`T_d = T_r = 8`, `G_d = G_r = 3`, scales of 2.0) in a
COMMIT of its own during the third frame's pass, about 15.1 µs after its
last sample. The forward runs use cell averaging in range (`CFAR_CONTROL`
0xEEB), the proximity runs greatest of (0xEEF). The fifth frame is the only
passing frame after the commit, so its pass is the one measured with the
largest windows. The proximity profile is written over the second frame's
chirps and committed alone, so the third frame is the first in table mode,
while the forward profile is still taken by the calibration's commit.

## 2 Results

All eight runs passed their 25 checks, with every Ethernet frame equal to
the model's (66 forward, 63 proximity), and the self-test caught 42 of 42
planted faults.

    forward-fast: 25 passed, 0 failed
    ...
    proximity-drift: 25 passed, 0 failed
    8 passed, 0 failed
    42 passed, 0 failed

The pass of the detected frame is listed below for the worst clocking of
each variant. The figures of the other clockings lie within 0.012 µs.

| Variant | Listed cells | Pass from the last sample | `PASS_CYCLES` | Margin to 80 µs |
|---|---|---|---|---|
| forward, fast | 45 | 61.140 µs | 6,849 | 18.860 µs |
| proximity, fast | 102 | 67.621 µs | 7,578 | 12.379 µs |

The release figure files read as follows.

    PASS: forward pass with every test and T 8, G 3 at most 61.14 µs (forward-fast, longest of 4 runs), limit 80 µs
    PASS: proximity pass with every test and T 8, G 3 at most 67.62 µs (proximity-fast, longest of 4 runs), limit 80 µs

The detected frames list fewer cells than the cell list holds. The top-level
cases `detect_forward_full` and `detect_proximity_full` add a frame with a
full list at the same windows, whose pass took 64.88 µs (7,271 cycles) and
71.72 µs (8,040 cycles), the figures of specification section 7.12.5.

## 3 Cause and fix of the first attempt

The first `make fullrate` on 3b96bee failed the calibration and profile
checks in all eight runs. `check.py` required exactly one COMMIT after the
first factor write, and the runs now have two (forward) or three
(proximity). The calibration now takes the first COMMIT after its factor
writes and fails on any factor written after it, and the late-commit plant
moves that COMMIT instead of the last one (469e764).

| Figure | 3b96bee | 4e32034 |
|---|---|---|
| Runs passing | 0 of 8 | 8 of 8 |
| Checks per run | 25, 1 or 2 failing | 25 |
| Plants caught | 41 of 42 | 42 of 42 |

## 4 Checks seen to fail

The new plants and the checks that caught them:

| Fault | Failing check |
|---|---|
| pass of the detected frame 20 µs later | detection (`pass_us` above 80) |
| `CFAR_CONTROL` write with another guard | detection, no write of the setting |
| `CFAR_SCALE` write changed | detection, `words_ok=False` |
| expected bytes taken from the model without detection | bench |
| detected frame marked undetected | detection, `mismatched` |
| no datagram changed by the detection | detection, `unchanged` |
| setting and write both at T 4, G 2 | detection, `largest_windows=False` |
| factor written before the profile's own COMMIT | profile, `factors_in_commit=1` |
| profiled frame marked unprofiled | profile, `mismatched` |

## 5 Not covered

Only one frame per run passes with detection, and it does not fill the cell
list, so the longest pass with the largest windows is shown by the
top-level cases and not at the sensor's timing. Each run commits detection
once, well inside a pass. The detection plants are in the fast forward run
only and the profile plants in the fast proximity run only.
