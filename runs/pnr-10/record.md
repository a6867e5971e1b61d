# Adaptive detection on the committed lock, first attempt

`make -j 8 release-pnr` ran on a0e47ad, the first commit with the detector,
both variants on seeds 1 to 4 with the committed shell lock bound and
`--placer static`, from an empty `build/` in a clean clone. It took 31.8
minutes on a machine shared with a CI rehearsal and out-of-context runs.
Only forward seed 1 met every clock; the proc clock failed on the other
seven runs, which therefore stopped after routing:

| Run | proc (112.51) | eth_tx (125) | link (120.02) | eth_rx (125) | ctrl (50) |
|---|---|---|---|---|---|
| forward-s1 | 115.59 | 155.55 | 181.16 | 143.53 | 134.46 |
| forward-s2 | 109.22 | 155.55 | 181.29 | 140.45 | 130.17 |
| forward-s3 | 107.69 | 155.55 | 183.72 | 143.95 | 137.68 |
| forward-s4 | 108.31 | 155.55 | 182.88 | 152.07 | 125.90 |
| proximity-s1 | 110.02 | 151.86 | 182.65 | 144.18 | 130.74 |
| proximity-s2 | 101.12 | 155.38 | 187.58 | 143.95 | 133.48 |
| proximity-s3 | 112.15 | 155.52 | 184.91 | 144.40 | 137.42 |
| proximity-s4 | 111.43 | 155.55 | 184.77 | 144.20 | 132.75 |

## Cause

Every failing run had its worst proc path from the shell's window address
register into the engine's register decode, with 7 to 8 ns of its 9 to 11 ns
in routing. The shell register sits where the lock puts it, and the engine's
register block, now tied to the detector as well, was placed up to 34
columns away. The endpoints were the error flag, the profile's complete flag
and the word of the factor and detection registers chosen in the strobe
cycle:

```
proximity-s2:
  clk-to-q  0.40  0.40 Source u_ctrl.u_proc_page.reg_addr_TRELLIS_FF_Q_6.Q
   routing  3.46  3.86 Net reg_addr[1] (67,78) -> (101,55)
   ...       seven LUT levels of the host word's priority chain
   setup  0.00  9.89 Source u_engine.host_word_TRELLIS_FF_Q_4.DI
1.65 ns logic, 8.23 ns routing
forward-s2:   reg_addr -> u_engine.error_1,          2.02 ns logic, 7.14 ns routing
forward-s3:   fill_start -> u_engine.profile_complete, 1.65 ns logic, 7.63 ns routing
proximity-s1: reg_addr -> u_engine.profile_complete, 1.48 ns logic, 7.61 ns routing
```

## Fix

Two engine changes, both inside the engine and with the shell netlist
unchanged. The profile's complete flag takes its 192-input AND before the
swap's clear (24adf7a), which takes the FILL entry and the build flag out of
the AND. The engine registers the window access and `fill_start` at its
input (b779ed1), so no decode follows a shell register in the same cycle,
and the order of accesses and FILL entries is kept because both move by one
cycle. The answer still comes two cycles after the strobe, and only the two
RAM host reads keep the strobe cycle's address (specification section 10).

## Also seen

Forward seed 1 passed every check it reached. Its utilization, against
release 1.2's forward seed 1 (`runs/pnr-9`): 47,031 LUT4 against 42,737,
32,454 flip-flops, 149 DP16KD against 135 and 112 MULT18X18D against 108.
Proximity seed 1 placed 48,773 LUT4, 33,404 flip-flops, 169 DP16KD and 112
MULT18X18D. Hold with the assumed 0.500 ns skew missed on forward seed 1 as
in every release: worst −0.140 ns, 2,282 violating endpoints, 1,883 of them
on proc.
