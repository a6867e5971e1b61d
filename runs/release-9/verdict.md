Release verdict, commit faf0c15

| Check                                                                    | Result | Figure or cause |
|--------------------------------------------------------------------------|--------|-----------------|
| Full-length runs                                                         | pass   | 8 runs (forward-drift, forward-fast, forward-nominal, forward-slow, proximity-drift, proximity-fast, proximity-nominal, proximity-slow), 516 of 516 Ethernet frames equal to the model, 0 failed checks, pass at most 67.62 µs (proximity-fast), last datagram at most 260.9 µs after the frame's chirps (forward-fast) (build/release/fullrate.txt, figure build/release/fullrate-figure.txt) |
| Pass with the largest detection windows, forward                         | pass   | forward pass with every test and T 8, G 3 at most 61.14 µs (forward-fast, longest of 4 runs), limit 80 µs (build/release/detection-pass-forward.txt) |
| Pass with the largest detection windows, proximity                       | pass   | proximity pass with every test and T 8, G 3 at most 67.62 µs (proximity-fast, longest of 4 runs), limit 80 µs (build/release/detection-pass-proximity.txt) |
| Calibration acceptance tests                                             | pass   | calibration, |g| 0.3 to 1.999: forward 0.047 deg 0.007 dB 32/32 bins SNR 61.7 dB, proximity 0.045 deg 0.007 dB 64/64 bins SNR 60.9 dB (build/release/calibration.txt, figure build/release/calibration-figure.txt) |
| Calibration and threshold profile cases, full geometries included        | pass   | 23 top-level cases and the engine testbench at both full geometries pass (build/release/settings-cases.txt) |
| Engine boundary rule, both variants and the engine stub                  | pass   | all 3 pass; boundary-forward: 600 engine output nets into 724 shell flip-flops, 302 shell register nets into the engine, shared nets proc_clk, proc_rst, cfg_rst (linked-forward.json) (3 files) |
| Packed shell equal with both engines and the stub                        | pass   | 21169 shell cells equal in name, type, parameters and location (forward against proximity, stub) (build/ci/shell-compare.txt) |
| Committed seed and one other meet every clock, setup and hold            | FAIL   | forward-s1 proc_clk +9.2 % (slack 0.746 ns), hold -0.141 ns (proc_clk), proc_clk misses hold with slack -0.141 ns and 657 violating endpoints; forward-s2 proc_clk +11.1 % (slack 0.890 ns), hold -0.141 ns (proc_clk), proc_clk misses hold with slack -0.141 ns and 674 violating endpoints; forward-s3 proc_clk +11.9 % (slack 0.944 ns), hold -0.141 ns (proc_clk), proc_clk misses hold with slack -0.141 ns and 684 violating endpoints; forward-s4 proc_clk +9.3 % (slack 0.755 ns), hold -0.141 ns (proc_clk), proc_clk misses hold with slack -0.141 ns and 667 violating endpoints; proximity-s1 proc_clk +9.5 % (slack 0.773 ns), hold -0.141 ns (proc_clk), proc_clk misses hold with slack -0.141 ns and 681 violating endpoints; proximity-s2 proc_clk +8.7 % (slack 0.709 ns), hold -0.141 ns (proc_clk), proc_clk misses hold with slack -0.141 ns and 692 violating endpoints; proximity-s3 proc_clk +7.4 % (slack 0.615 ns), hold -0.141 ns (proc_clk), proc_clk misses hold with slack -0.141 ns and 680 violating endpoints; proximity-s4 proc_clk +10.6 % (slack 0.849 ns), hold -0.141 ns (proc_clk), proc_clk misses hold with slack -0.141 ns and 675 violating endpoints; hold with 0.500 ns clock skew, assumed (build/release/seeds.txt) |
| Hold with clock skew, every run                                          | FAIL   | 8 of 8 runs miss hold (forward-s1: proc_clk misses hold with slack -0.141 ns and 657 violating endpoints; forward-s2: proc_clk misses hold with slack -0.141 ns and 674 violating endpoints; forward-s3: proc_clk misses hold with slack -0.141 ns and 684 violating endpoints; forward-s4: proc_clk misses hold with slack -0.141 ns and 667 violating endpoints; proximity-s1: proc_clk misses hold with slack -0.141 ns and 681 violating endpoints; proximity-s2: proc_clk misses hold with slack -0.141 ns and 692 violating endpoints; proximity-s3: proc_clk misses hold with slack -0.141 ns and 680 violating endpoints; proximity-s4: proc_clk misses hold with slack -0.141 ns and 675 violating endpoints); worst hold slack -0.141 ns (forward-s1 proc_clk) over 8 runs, with 0.500 ns clock skew, assumed (build/release/hold.txt) |
| Hold with the tile model, every run                                      | FAIL   | worst -0.102 ns (forward-s1), 8 runs, 0.500 ns clock skew between tiles, assumed (build/release/tile-hold.txt) |
| Setup with the tile model, every run                                     | pass   | no path below 0.500 ns without skew, 8 runs, 0.500 ns clock skew between tiles, assumed (build/release/tile-setup.txt) |
| Committed seed and one other with the tile model                         | FAIL   | a variant misses the rule, 0.500 ns clock skew between tiles, assumed (build/release/tile-seeds.txt) |
| Clock domain crossings, every run                                        | pass   | all 8 pass; forward-s1: 613 crossing endpoints in 92 groups, 0 faults (8 files) |
| Pins, standards and clock constraints                                    | pass   | all 8 pass; forward-s1: 47 checks passed, 0 failure(s) (8 files) |
| Anchored cube EBRs, lane EBRs, table RAMs and multipliers in their bands | pass   | all 8 pass; forward-s1: 216 anchored cells with 8 table RAMs, 0 faults (8 files) |
| Shell equal to the committed lock                                        | pass   | all 8 pass; forward-s1: 21169 shell cells equal in name, type, parameters and location (lock against forward-s1) (8 files) |
| Shell equal in both variants                                             | pass   | all 4 pass; shell-compare-s1: 21169 shell cells equal in name, type, parameters and location (forward-s1 against proximity-s1) (4 files) |
| Interface timing budgets, forward                                        | pass   | every interface margin positive in 6 budgets, smallest 0.280 ns (build/release/io-budget-forward.txt) |
| Interface timing budgets, proximity                                      | pass   | every interface margin positive in 6 budgets, smallest 0.280 ns (build/release/io-budget-proximity.txt) |
| Line coverage of at least 90 %                                           | pass   | total 96.9% of 3355 lines, threshold 90% (build/release/coverage.txt) |
| Netlist smoke test                                                       | pass   | all 2 pass; netlist-smoke-forward: pass  netlist forward: forward_full, 207 passed, 0 failed, 214 s (2 files) |
| Four-state run after reset                                               | pass   | 3 passed, 0 failed (build/release/four-state.txt) |
| PHY reset and wait at the default counts                                 | pass   | phy_defaults: eth_rst_n low 500000 and wait 2500000 ctrl cycles, 60.141 ms simulated in 487 s (build/release/phy-defaults.txt) |
| Bitstreams                                                               | pass   | 8 bitstreams packed (build/release/bitstreams.txt) |

FAIL: 4 of 24 checks failed: Committed seed and one other meet every clock, setup and hold, Hold with clock skew, every run, Hold with the tile model, every run, Committed seed and one other with the tile model
