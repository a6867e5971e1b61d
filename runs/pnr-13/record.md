# Adaptive detection on the committed lock, fourth attempt

The release run of 02dc213 (`runs/release-5`) left proximity seeds 3 and 4
short of the proc clock, at 97.58 and 110.24 MHz. Their worst paths were
both single routes from one register or block RAM across the engine:

```
proximity-s3: u_engine.lane_clear_TRELLIS_FF_Q.Q -> u_engine.u_detect.need_next_TRELLIS_FF_Q.DI   (0.94 ns logic, 9.31 ns routing)
proximity-s4: u_engine.acc_ram.0.0.DOA0          -> u_engine.acc_read_TRELLIS_FF_Q_23.DI      (4.28 ns logic, 4.79 ns routing)
```

`lane_clear` loads every lane's FFT reset and the output slot counters, so
the placer keeps it among the lanes, far from the detector. `acc_read` is the
first register behind the accumulator RAM and feeds the adders of the
channel sums, so the placer keeps it beside the sums, far from the RAM.
c8ff8ab changes both:

- the detector takes the pass-start clear from `detect_clear`, a register
  of its own that equals `lane_clear` in every cycle (asserted in
  simulation) and is written in another form so that synthesis keeps the
  two apart (both are separate flip-flops in the linked netlists of both
  variants). A planted copy that is never set stops every engine case at
  that assertion (`detector clear 0 differs from the lane clear 1`);
- the accumulator RAM is read one slot stage earlier, with `acc_near`
  behind it as the RAM output's only load and `acc_read` after it, so the
  sums see the same word in the same cycle. The write-back now follows the
  read by five cycles, still fewer than the smallest N_d of 8.

The engine cases, the top-level cases and the planted-fault run passed on
a clean clone of c8ff8ab (`runs/ci-time`).

`make -j 8 release-pnr` then ran on a clean clone of c8ff8ab, both variants
on seeds 1 to 4 with the committed lock bound and `--placer static`. Every
run met every clock in setup. Every run misses hold with the assumed
0.500 ns skew, as in every release (worst −0.180 ns, 1,975 to 2,110 proc
endpoints per run); without the skew the worst hold slack is 0.320 ns (the
same check less its uniform 0.500 ns uncertainty; `make hold-tiles` on these
runs puts the smallest slack without skew between 0.30 and 0.35 ns) and
nextpnr's own hold report is clean:

| Run | proc (112.51) | eth_tx | link | eth_rx | ctrl | Router1, s | nextpnr, s |
|---|---|---|---|---|---|---|---|
| forward-s1 | 125.45 | 151.98 | 189.18 | 144.32 | 134.39 | 633 | 1,140 |
| forward-s2 | 125.63 | 155.52 | 188.01 | 144.43 | 134.41 | 503 | 981 |
| forward-s3 | 123.58 | 155.55 | 182.58 | 147.75 | 130.43 | 450 | 1,013 |
| forward-s4 | 129.18 | 155.55 | 183.82 | 145.50 | 133.60 | 465 | 920 |
| proximity-s1 | 125.08 | 155.55 | 187.44 | 144.72 | 136.07 | 598 | 1,046 |
| proximity-s2 | 125.66 | 151.98 | 178.70 | 152.04 | 138.24 | 582 | 1,038 |
| proximity-s3 | 114.43 | 155.55 | 183.45 | 144.49 | 132.75 | 897 | 1,343 |
| proximity-s4 | 127.06 | 155.55 | 179.82 | 144.40 | 135.78 | 696 | 1,161 |

The two changed paths are gone from every run. Proximity seed 3 now passes
by 0.149 ns; its worst path is another detector block RAM into its hold
register across the die:

```
Info:   clk-to-q  4.10  4.10 Source u_engine.u_detect.previous_ram.0.1.DOA2
Info:    routing  4.64  8.74 Net u_engine.u_detect.previous_out[38] (6,22) -> (58,71)
Info:                          Sink u_engine.u_detect.previous_held_TRELLIS_FF_Q_38.M
```

The worst proc paths of the other runs are the proc reset into engine
registers (forward seeds 1 and 2), the scheduler's sample into the cube
write enable (forward seeds 3 and 4, proximity seed 1, all in the frozen
shell), the active CFAR control into the detector's look-ahead count
(proximity seed 2) and an FFT butterfly into the next stage's delay RAM
(proximity seed 4).

Utilization: forward 47,246 LUT4, 32,629 flip-flops, 148 DP16KD and 112
MULT18X18D; proximity 48,839 LUT4, 33,476 flip-flops, 170 DP16KD and 112
MULT18X18D (02dc213: 47,150 and 48,838 LUT4, 32,578 and 33,425 flip-flops).

The machine was new for this session and ran the eight routes in 15 to 23
minutes each, beside a CI run and the out-of-context runs of the engine.
The release run of the same commit follows in `runs/release-6`.
