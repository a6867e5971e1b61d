# Out-of-context timing with the range threshold profile

The threshold profile (`rdp_profile`) was added to `make ooc` as a unit of
its own in each variant, with N_r of 192 (forward) and 64 (proximity), and
run on seeds 1, 2 and 3 with `make -j 4 OOC_SEEDS="1 2 3"` on the six
report files of those units, on commit 5c84167 on LFE5U-85F-8BG381 at
150 MHz, a third above the proc clock. The unit holds both pages in one EBR, the host port
and the pass reads, and its RTL has not changed since. The other units were
not run again.

## Placer

The first attempt used the static placer, as every other unit does. Four
runs finished and two never converged, forward seed 1 and proximity seed 2,
which still had 34.0 % of their flip-flops overlapping after 8,900
iterations and were stopped after five minutes:

```
Info: iter=8758 steplen=1.852547 a=4381.989746 penalty=[8513.17, 8513.17, 8513.17, 8513.17]
Info: overlap: COMB=0.0%, FF=34.0%, RAM=0.0%, MUL=0.0%
```

The profile units are therefore placed by the heap placer
(`OOC_PLACER_profile-*` in `flow/ooc/ooc.mk`). A copy of the unit with a
register at every port converged with the static placer on forward seed 1
(198.37 MHz). The four static runs that finished agree with the heap
figures within 4 MHz.

## Results

Achieved frequencies in MHz against a target of 150.00.

| Unit | Top, parameters | Placer | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| Profile, forward | `rdp_profile`, NR 192 | heap | 199.72 | 203.38 | 199.72 |
| Profile, proximity | `rdp_profile`, NR 64 | heap | 198.53 | 194.86 | 199.72 |
| Profile, forward | `rdp_profile`, NR 192 | static | stalled | 195.85 | 200.12 |
| Profile, proximity | `rdp_profile`, NR 64 | static | 199.72 | stalled | 202.72 |

Every run meets the target, the lowest by 29.9 % (proximity seed 2). Each
unit uses one EBR, 53 flip-flops and 17 LUT4 (forward) or 51 and 15
(proximity). The worst path of every run is the EBR's read data, which has
no output register, into the pair's threshold register:

```
profile-proximity-s2 clk: 5.132 ns, logic 4.263, routing 0.869
  from table_ram.0.0
  to   threshold_odd_TRELLIS_FF_Q_20
```

## Whole engine

The forward engine was also placed and routed whole on seed 1
(`make ooc-engine`, static placer), which also times the read multiplexer,
the mode multiplexer in front of the threshold compare and the commit
decode. On the first profile RTL it reached 129.79 MHz, with its worst path
in the new logic: the 192-input AND of the profile's written-entry record
through the table-mode refusal and the commit decode into the reset of
`factor_written`, ten LUT levels.

```
engine-forward-s1 clk: 7.705 ns, logic 2.122, routing 5.583
  from profile_written_TRELLIS_FF_Q_154
  to   factor_written_TRELLIS_FF_Q
```

The complete flag is now a register loaded from the next record (commit
3d76208), so the commit decode sees a flip-flop. The engine before the
profile (1918417) reached 144.89 MHz on the same settings, with its worst
path in the table build (phasor EBR into a multiplier). The whole engine is
outside `make ooc` and was not expected to meet 150 MHz.

On 3d76208 the run on seed 1 did not finish. Its placement estimate was
83.34 MHz, and the router still had 71 overused wires after 143,000
iterations and 85 minutes, when it was stopped:

```
Info:     143000 |    12054     122240 |  515   479 |        71|    1110.20    1989.17|
```

Seed 2 finished at 144.09 MHz, with its worst path in a lane's FFT
butterfly and no profile cell on it:

```
engine-forward-s2 clk: 6.940 ns, logic 1.987, routing 4.953
  from g_lane[2].u_lane.u_fft.g_stage[1].g_bf.u_butterfly.rotate_TRELLIS_FF_Q
  to   g_lane[2].u_lane.u_fft.g_stage[1].g_bf.u_butterfly.out_im_TRELLIS_FF_Q_16
```

| Engine, forward | Commit | Seed | Achieved | Worst path |
|---|---|---|---|---|
| before the profile | 1918417 | 1 | 144.89 | table build phasor EBR to multiplier |
| first profile RTL | 5c84167 | 1 | 129.79 | profile complete flag to commit decode |
| complete flag registered | 3d76208 | 1 | not routed | — |
| complete flag registered | 3d76208 | 2 | 144.09 | lane FFT butterfly |

## Resources

The engine syntheses (`flow/synth_engine.tcl`) of both variants before and
after the profile are listed below. The profile adds one DP16KD and no LUT
RAM.

| Cell | Forward before | Forward after | Proximity before | Proximity after |
|---|---|---|---|---|
| DP16KD | 20 | 21 | 38 | 39 |
| TRELLIS_DPR16X4 | 170 | 170 | 144 | 144 |
| LUT4 | 17,857 | 18,136 | 19,254 | 19,355 |
| TRELLIS_FF | 16,284 | 16,539 | 17,422 | 17,547 |
| CCU2C | 7,236 | 7,228 | 7,577 | 7,577 |
| MULT18X18D | 108 | 108 | 108 | 108 |

## Not covered

Only paths inside the unit are timed. The host read path from the profile
EBR through the engine's read multiplexer into `reg_rdata`, and the mode
multiplexer in front of the compare, are timed only in the whole-engine run
above and in a full-size run, which was not made. Seeds above 3 were not
run. The whole engine ran on the forward variant only, before the profile on
seed 1 and with the registered flag on seed 2 alone, so the two figures do
not compare the same placement.
