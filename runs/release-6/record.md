# Release 1.3

`make -j 10 release` ran on commit c8ff8ab from a clean clone with `build/`
empty and took 41.3 minutes, with out-of-context runs of the whole engine
sharing the machine. The release adds adaptive detection to the engine
(specification section 7.12) on the shell lock of release 1.2, which was not
written again. 19 of the 21 verdict rows pass (`verdict.md`, written by
`flow/release.py`). The two hold rows fail on the assumed clock skew, as in
every release (the README's known issue on timing analysis limits).

## Earlier attempts

The release run of 02dc213 (`runs/release-5`) passed 13 rows: proximity
seeds 3 and 4 missed the proc clock at 97.58 and 110.24 MHz, so those runs
stopped after routing and the five rows that need all eight runs and the
bitstream row failed with them. c8ff8ab gives the detector its own copy of
the pass-start clear and puts a second register behind the accumulator RAM
(`runs/pnr-13`, which is this run's place and route: nextpnr gave the same
figures on the same commit). Before that, 4cc91d9 and ce281e9 failed the
netlist rows at the build and at the configuration check of the DP16KD
test model (`runs/release-5`).

## Results

| Check | Figure |
|---|---|
| Full-length runs | 8 runs, 516 of 516 Ethernet frames equal to the model, each committing every detection test at the largest windows during a pass; the proximity runs commit a threshold profile alone |
| Pass with the largest windows | at most 61.14 µs forward and 67.62 µs proximity in the full-length runs, limit 80 µs |
| Calibration acceptance | spread 0.047° and 0.007 dB forward, 0.045° and 0.007 dB proximity, SNR at `|g|` 0.3 61.7 and 60.9 dB |
| Settings cases | 23 top-level cases and the engine testbench at both full geometries, the detection cases included |
| Engine boundary rule | forward 600 engine output nets into 724 shell flip-flops and 302 shell register nets into the engine; proximity and the stub pass |
| Packed shell, both engines and the stub | 21,174 cells equal; `sha256sum build/synth/shell.json` gives `e769da5974244819…`, the lock's `e769da59…` |
| Setup | every clock met on all eight runs |
| Hold with 0.500 ns skew | every run misses, worst −0.180 ns, 1,975 to 2,110 proc endpoints per run |
| Hold without skew | worst 0.320 ns; nextpnr's own hold check clean |
| Crossings, pins, floorplan, lock, variants | pass on every run (613 crossing endpoints in 93 groups; 216 and 232 anchored cells; 21,174 shell cells equal to the lock and between the variants on every seed) |
| Interface budgets | 6 per variant, smallest margin 0.280 ns (RGMII transmit), MDIO 19.979 ns |
| Coverage | 96.8 % of 3,352 lines over 199 runs |
| Netlist smoke test | forward 207 and proximity 267 checks, 0 failed |
| Four-state run | pass, with its self-test |
| PHY reset and wait at the default counts | 500,000 and 2,500,000 ctrl cycles, 60.141 ms simulated |
| Bitstreams | 8 of 8 |

Frequencies in MHz and router1 time:

| Run | proc | eth_tx | link | eth_rx | ctrl | Router1, s |
|---|---|---|---|---|---|---|
| forward-s1 | 125.45 | 151.98 | 189.18 | 144.32 | 134.39 | 620 |
| forward-s2 | 125.63 | 155.52 | 188.01 | 144.43 | 134.41 | 488 |
| forward-s3 | 123.58 | 155.55 | 182.58 | 147.75 | 130.43 | 437 |
| forward-s4 | 129.18 | 155.55 | 183.82 | 145.50 | 133.60 | 450 |
| proximity-s1 | 125.08 | 155.55 | 187.44 | 144.72 | 136.07 | 613 |
| proximity-s2 | 125.66 | 151.98 | 178.70 | 152.04 | 138.24 | 580 |
| proximity-s3 | 114.43 | 155.55 | 183.45 | 144.49 | 132.75 | 934 |
| proximity-s4 | 127.06 | 155.55 | 179.82 | 144.40 | 135.78 | 748 |

The smallest setup slack is 0.149 ns on proximity seed 3, a detector block
RAM output into its hold register across the die (4.10 ns clock-to-output,
4.64 ns of routing).

Utilization of seed 1: forward 47,246 LUT4, 32,629 flip-flops, 148 DP16KD
and 112 MULT18X18D; proximity 48,839 LUT4, 33,476 flip-flops, 170 DP16KD and
112 MULT18X18D, 5.0 % above the customer's estimate of 46,500 LUTs (release
1.2: 42,737 and 44,707 LUT4, 135 and 153 DP16KD, 108 multipliers).

## Hold placement

`make hold-tiles` on the eight runs (92 s):

| Run | Violators | Same tile | Skew between tiles only: violators | worst, ns |
|---|---|---|---|---|
| forward-s1 | 2,481 | 88.6 % | 282 | −0.183 |
| forward-s2 | 2,491 | 86.8 % | 330 | −0.183 |
| forward-s3 | 2,446 | 87.2 % | 313 | −0.183 |
| forward-s4 | 2,455 | 86.6 % | 330 | −0.183 |
| proximity-s1 | 2,515 | 87.1 % | 324 | −0.119 |
| proximity-s2 | 2,442 | 86.5 % | 330 | −0.183 |
| proximity-s3 | 2,366 | 88.0 % | 285 | −0.183 |
| proximity-s4 | 2,469 | 87.7 % | 304 | −0.183 |

Violators count every clock. With the skew applied only between tiles the
endpoints that still miss are lane logic of the engine: a lane's
transmitter register into its table RAM's address one tile away, and FFT
delay-line write slots into their LUT RAM write addresses. Without skew the
smallest hold slack is between 0.30 and 0.35 ns on every run.

The placement pictures of seed 1 are `forward-placement.png` and
`proximity-placement.png`.
