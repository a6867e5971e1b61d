# Release 1.2

`make -j 10 release` ran on commit 193a866 from a clean clone with `build/`
empty and took 22.2 minutes. The release adds the shell revision (PHY
management over MDIO, interrupt events that survive resets, the engine
boundary registers, the scheduler's entry ring and the RGMII pins idle from
the first eth_tx edge of a reset) and the range threshold profile, on the
shell lock written once from the revised shell (88e29c7, `runs/pnr-9`).
16 of the 18 verdict rows pass (`verdict.md`). The two hold rows fail on
the assumed clock skew, as in release 1.1.

## First attempt

The same target on a518846, also from a clean clone, took 24.9 minutes and
failed three rows: the two hold rows and the netlist smoke test, which
stopped at the build of the netlist testbench:

```
%Error: tests/top/tb_phy.svh:175:22: Can't find definition of 'eth_mdio_oe' in dotted variable/method: 'dut.eth_mdio_oe'
FAIL  netlist forward: build, see build/netlist/forward/verilator.log
```

The PHY model of the top-level testbench names the MDIO output and enable,
the PLL B lock and the event toggles, and the gate-level wrapper of the
netlist run did not provide them. 193a866 adds them to the wrapper; a
forward netlist run by hand then passed (171 checks). The only other change
between the two commits, the timing of one planted fault in the top-level
self-test (0a4d0df), is outside the release checks. Every place and route
report of the two attempts is identical byte for byte.

## Results

| Check | Figure |
|---|---|
| Full-length runs | 8 runs, 604 of 604 Ethernet frames equal to the model, each committing calibration factors and a threshold profile during a pass; pass at most 63.37 µs, last datagram at most 260.9 µs after its chirps |
| Calibration acceptance | spread 0.047° and 0.007 dB forward, 0.045° and 0.007 dB proximity, SNR at `|g|` 0.3 61.7 and 60.9 dB |
| Calibration and profile cases | 23 top-level cases with both full geometries, and the engine testbench at forward and proximity geometry |
| Engine boundary rule | forward 595 engine output nets into 724 shell flip-flops and 302 shell register nets into the engine; proximity and the stub pass |
| Packed shell, both engines and the stub | 21,174 cells equal |
| Setup, all eight runs | every clock met, smallest slack 0.237 ns (proximity seed 3, proc) |
| Hold with 0.500 ns skew | every run misses, worst −0.180 ns, 1,583 to 1,898 endpoints per run |
| Hold without skew | worst 0.320 ns; nextpnr's own hold check clean on all eight |
| Crossings | 613 endpoints in 93 groups, 0 faults, every run |
| Lock and variant comparison | 21,174 shell cells, every run and seed |
| Interface budgets | 6 per variant, smallest margin 0.280 ns (RGMII transmit), MDIO 19.979 ns (MDC period) |
| Coverage | 96.4 % of 2,977 lines over 172 runs |
| Netlist smoke test | forward 171 and proximity 199 checks, 0 failed |
| Four-state run | pass, with its self-test |
| Bitstreams | 8 packed |

The synthesized shell netlist has the SHA-256 `e769da59…` of the lock
commit, so the threshold profile, an engine-only change, left the shell
netlist as the lock took it.

Frequencies in MHz, router1 time and whole run time:

| Run | proc | eth_tx | link | eth_rx | ctrl | Router1, s | Run, s |
|---|---|---|---|---|---|---|---|
| forward-s1 | 125.47 | 155.52 | 180.80 | 143.91 | 133.90 | 271 | 638 |
| forward-s2 | 127.99 | 155.50 | 181.16 | 143.41 | 135.81 | 279 | 663 |
| forward-s3 | 123.21 | 155.52 | 187.44 | 147.49 | 128.58 | 325 | 784 |
| forward-s4 | 124.24 | 155.55 | 187.44 | 145.03 | 132.14 | 366 | 763 |
| proximity-s1 | 123.46 | 155.55 | 180.57 | 150.58 | 130.63 | 439 | 865 |
| proximity-s2 | 120.13 | 155.55 | 187.69 | 144.13 | 129.74 | 457 | 788 |
| proximity-s3 | 115.59 | 152.09 | 187.90 | 143.70 | 131.13 | 655 | 949 |
| proximity-s4 | 121.34 | 155.52 | 193.39 | 145.03 | 131.79 | 261 | 553 |

The proc margin of proximity seed 3 is 2.7 %. Its worst path runs from an
FFT butterfly's rotate register to the data input of its delay-line block
RAM, with 1.93 ns on the first net between columns 12 and 23; the same
kind of path leaves 0.788 ns on seed 1.

`make hold-tiles` was not run on these runs. The placement pictures of
seed 1 are `forward-placement.png` and `proximity-placement.png`.
