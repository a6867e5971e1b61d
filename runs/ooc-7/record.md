# Detector and whole engine out of context

## Detector alone

`make ooc OOC_UNITS="detect-forward detect-proximity" OOC_SEEDS="1 2 3"`
placed and routed `rdp_detect` alone with the proc LPF of the out-of-context
flow, 150 MHz, a third above proc. The RTL is that of adaptive detection as
merged (436795e; later commits changed only a lint declaration of the
detector). Every seed of both variants meets the target:

| Unit | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|---|
| detect-forward | 174.95 | 187.23 | 188.82 | 3,869 | 3,633 | 13 | 4 |
| detect-proximity | 184.30 | 181.62 | 189.90 | 3,866 | 3,657 | 15 | 4 |

The worst paths are block RAM outputs into their hold registers (4.26 ns of
the EBR's clock-to-output and about 1 ns of routing) and, on two proximity
seeds, the greatest-of select fanning out into the range test's left side:

```
detect-forward-s1 clk: 5.716 ns, logic 4.263, routing 1.453
  from delay_ram.0.0
  to   delay_held_TRELLIS_FF_Q_29
detect-proximity-s2 clk: 5.506 ns, logic 1.115, routing 4.391
  from greatest_TRELLIS_FF_Q
  to   left_range6_TRELLIS_FF_Q_5
```

## Whole engine

`make ooc-engine` on seeds 1 and 2, same RTL. The whole engine has never met
150 MHz out of context (144.09 MHz forward on seed 2 in `runs/ooc-4`), and
the detector was on none of its worst paths:

| Unit | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|
| engine-forward | 102.32 | 132.64 | `build_owed` to `profile_complete`, 8.1 and 6.1 ns of routing |
| engine-proximity | 132.40 | 125.88 | lane correction multiplier; table build phasor EBR into its multiplier |

An earlier run on b195a3f gave 142.73 MHz forward and 137.10 proximity on
seed 1. The forward worst path runs from the build flag through the FILL
entry and the profile's written-entry record into the 192-input AND of its
complete flag. That AND is now taken before the swap's clear, which a write
never meets, so the build flag reaches the flag through one gate
(24adf7a). The full-device runs then showed the window decode from the
shell's address register as the proc clock's worst path (`runs/pnr-10`),
and the engine registers the window access at its input since b779ed1.

## Not covered

The whole engine was not rerun out of context after those two changes; the
full-device runs of `runs/pnr-10` time them. Seeds above 3 were not run.
