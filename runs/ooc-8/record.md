# Whole engine out of context on the release 1.3 RTL

`make -j 6 ooc-engine OOC_SEEDS="1 2 3"` ran on a clean clone of c8ff8ab,
the release 1.3 commit, at 150 MHz, a third above proc, with `--placer
static` and the engine's ports cut from the pins. The whole engine had not
been run out of context after the window access, profile flag and
accumulator changes (`runs/ooc-7` was on 436795e). Four of the six runs
finished; forward seed 2 and proximity seed 1 were still in router1's last
hundred arcs after 82 minutes, where 1,000 router iterations took 20 to 30
minutes, and were stopped.

| Unit | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|---|
| engine-forward | 143.53 | stopped | 145.90 | 37,765 | 20,456 | 33 | 112 |
| engine-proximity | stopped | 138.91 | 118.54 | 39,334 | 21,303 | 55 | 112 |

No run meets 150 MHz, as in every earlier whole-engine run (best 144.09 MHz
forward in `runs/ooc-4`), and the forward figures are above those of
`runs/ooc-7` (102.32 and 132.64). The worst paths are long routes that the
free placer makes where the full-device runs anchor the lane multipliers and
EBRs in their bands (specification section 16), and the host window's
commit decode:

```
engine-forward-s1:   FFT stage 1 delay output -> adder -> LUT RAM write data   2.01 ns logic, 4.96 ns routing
engine-forward-s3:   twiddle multiplier P2 (96,58) -> sum register (22,52)     2.25 ns logic, 4.61 ns routing
engine-proximity-s2: access_addr -> commit decode -> build_set[1] enable       1.29 ns logic, 5.90 ns routing
engine-proximity-s3: table build phasor EBR (69,82) -> multiplier B (8,58)     4.14 ns logic, 4.30 ns routing
```

None of them is in the detector or on the two paths changed for
`runs/pnr-13`. In the full device, where the same RTL is placed with its
anchors, every run met proc (`runs/release-6`), the worst by 0.149 ns.

## Detector alone

`make -j 6 ooc OOC_UNITS="detect-forward detect-proximity" OOC_SEEDS="1 2 3"`
on a clean clone of c8ff8ab gave the figures of `runs/ooc-7` to the
hundredth, since only comments and a lint declaration of the detector
changed in between: 174.95, 187.23 and 188.82 MHz forward, 184.30, 181.62
and 189.90 MHz proximity against 150, every seed met; 3,869 and 3,866 LUT4,
13 and 15 EBRs, 4 multipliers.
