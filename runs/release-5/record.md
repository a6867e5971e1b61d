# Release 1.3, first complete attempt

This run did not make the release: proximity seeds 3 and 4 missed the proc
clock. The release was made again on c8ff8ab (`runs/release-6`).

`make -j 10 release` ran on commit 02dc213 from a clean clone with `build/`
empty and took 36.9 minutes, with a CI rehearsal sharing the machine for
the first twelve. The release adds adaptive detection to the engine
(specification section 7.12) on the shell lock of release 1.2, which was not
written again. 13 of the 21 verdict rows pass (`verdict.md`, written by
`flow/release.py`). The two hold rows fail on the assumed clock skew, as in
every release. Proximity seeds 3 and 4 miss the proc clock, so those runs
stop after routing, and the five rows that need all eight runs and the
bitstream row fail with them.

## Earlier attempts

The same target on 4cc91d9, from a clean clone, failed both netlist rows at
the build: the gate-level wrapper did not name the synchronized ctrl reset
that the top-level testbench's first-write check reads
(`Can't find definition of 'cfg_rst' in dotted variable/method: 'dut.cfg_rst'`).
It was stopped during place and route, and ce281e9 adds the name. The run
on ce281e9 completed and failed the netlist rows again, at the configuration
check of the DP16KD test model, which did not model the 1-bit true
dual-port form that Yosys gives the detector's late-bit store
(`DP16KD ... late_ram.0.0: widths 1 and 1 are not modelled`). 02dc213 adds
that form to the model, with read before write and contents that must start
at zero. No RTL changed between the three attempts, and the place and route
figures of the two that routed are the same.

## Results

| Check | Figure |
|---|---|
| Full-length runs | 8 runs, 516 of 516 Ethernet frames equal to the model, each committing every detection test at the largest windows during a pass |
| Pass with the largest windows | at most 61.14 µs forward and 67.62 µs proximity in the full-length runs, limit 80 µs |
| Calibration acceptance | spread 0.047° and 0.007 dB forward, 0.045° and 0.007 dB proximity, SNR at `|g|` 0.3 61.7 and 60.9 dB |
| Settings cases | 23 top-level cases and the engine testbench at both full geometries, the detection cases included |
| Engine boundary rule | forward 600 engine output nets into 724 shell flip-flops and 302 shell register nets into the engine; proximity and the stub pass |
| Packed shell, both engines and the stub | 21,174 cells equal |
| Setup | forward seeds 1 to 4 and proximity seeds 1 and 2 meet every clock; proximity seeds 3 and 4 miss proc |
| Hold with 0.500 ns skew | every completed run misses, worst −0.180 ns, 1,988 to 2,144 proc endpoints per run |
| Hold without skew | worst 0.320 ns; nextpnr's own hold check clean |
| Crossings, pins, floorplan, lock, variants | pass on every completed run (613 crossing endpoints in 93 groups; 216 and 232 anchored cells; 21,174 shell cells) |
| Interface budgets | 6 per variant, smallest margin 0.280 ns (RGMII transmit), MDIO 19.979 ns |
| Coverage | 96.8 % of 3,347 lines over 199 runs |
| Netlist smoke test | forward 207 and proximity 267 checks, 0 failed |
| Four-state run | pass, with its self-test |
| PHY reset and wait at the default counts | 500,000 and 2,500,000 ctrl cycles, 60.141 ms simulated |
| Bitstreams | 6 of 8; the two failing runs make none |

Frequencies in MHz and router1 time:

| Run | proc | eth_tx | link | eth_rx | ctrl | Router1, s |
|---|---|---|---|---|---|---|
| forward-s1 | 125.87 | 155.38 | 177.43 | 143.72 | 129.53 | 518 |
| forward-s2 | 126.10 | 155.55 | 179.86 | 144.45 | 133.60 | 571 |
| forward-s3 | 118.37 | 155.55 | 186.60 | 145.45 | 128.09 | 1,153 |
| forward-s4 | 116.54 | 155.55 | 183.99 | 143.53 | 133.16 | 1,050 |
| proximity-s1 | 125.08 | 155.52 | 170.27 | 144.72 | 136.35 | 659 |
| proximity-s2 | 125.42 | 155.55 | 184.91 | 144.05 | 133.87 | 726 |
| proximity-s3 | 97.58 | 155.55 | 183.96 | 144.89 | 134.75 | 417 |
| proximity-s4 | 110.24 | 155.52 | 172.68 | 144.26 | 128.21 | 559 |

Proximity seed 3's worst path runs from the pass-start clear into the
detector's evaluation counters (0.94 ns of logic, 9.31 ns of routing), and
seed 4's from the accumulator's block RAM output into its read register
(4.28 ns of logic, 4.79 ns of routing):

```
proximity-s3: u_engine.lane_clear_TRELLIS_FF_Q.Q -> u_engine.u_detect.need_next_TRELLIS_FF_Q.DI
proximity-s4: u_engine.acc_ram.0.0.DOA0          -> u_engine.acc_read_TRELLIS_FF_Q_23.DI
```

Utilization of seed 1: forward 47,150 LUT4, 32,578 flip-flops, 148 DP16KD
and 112 MULT18X18D; proximity 48,838 LUT4, 33,425 flip-flops, 170 DP16KD and
112 MULT18X18D, 5.0 % above the customer's estimate of 46,500 LUTs (release
1.2: 42,737 and 44,707 LUT4, 135 and 153 DP16KD, 108 multipliers).

## Hold placement

`make hold-tiles` needs every release run, so `flow/hold_tiles.py` was run
by hand on the six completed runs after the release (41 s). 86.3 to 88.8 %
of each run's 2,382 to 2,525 violating endpoints (all clocks) join a launch
and a capture register in one tile. With the skew applied only between
tiles, 279 to 335 endpoints per run still miss, worst −0.183 ns (−0.122 ns
on proximity seed 1), all in lane logic of the engine: a lane's transmitter
register into its table RAM's address one tile away, and FFT delay-line
write slots into their LUT RAM write addresses. Without skew the smallest
hold slack is 0.30 to 0.35 ns on every run.

The placement pictures of seed 1 are `forward-placement.png` and
`proximity-placement.png`.
