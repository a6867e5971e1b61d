# Out-of-context runs with the repair after placement

`make ooc` with `OOC_SEEDS="1 2 3"` on main, with the flow of faf0c15: every
run now moves block RAMs far from the median of their neighbours, flip-flops
straight behind an unregistered block RAM output within 5 tiles of it, and
slice cells more than 8 tiles outside the box of their neighbours
(`flow/detour_repair.py`, specification section 16.4). The RTL is that of
release 1.5. Targets are a third above each clock. Figures in MHz after
routing:

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 | Before the repair |
|---|---|---|---|---|---|---|
| Link path | proc | 150.00 | 172.09 | 159.31 | 153.05 | 168.72, 160.15, **133.73** (`runs/ooc-9`); 161.89 or more before release 1.5 (`runs/ooc-5`) |
| Link path | link | 160.00 | 201.37 | 196.89 | 194.48 | 195.77 or more (`runs/ooc-9`) |
| Cube | proc | 150.00 | 187.79 | 185.08 | 186.57 | 162.65 or more (`runs/ooc-6`) |
| Scheduler | proc | 150.00 | 184.33 | 190.11 | 185.84 | 184.33, 190.11, 191.72 (`runs/ooc-9`) |

The repair's counts on the link path (from each run's `repair.txt`):

```
s3: detour_repair: 63 block RAMs more than 16 tiles from the middle of their neighbours, 18 moved nearer
    detour_repair: 1712 of 3600 flip-flops on unregistered block RAM outputs more than 5 columns or rows
                   from the RAM, 1712 moved, ...
    detour_repair: 61 cells more than 8 tiles outside the box of their neighbours, 61 moved, ...
```

On seed 3 the bank register that missed in `runs/ooc-9` (7.478 ns, 3.215 ns
of routing, 35 columns from its RAM) is now beside its RAM, and the worst
proc path is the scheduler's frame compare chain (`u_sched.candidate` into
its carry chain, 153.05 MHz). The scheduler unit has no block RAM, so only
the slice rule acts on it, and seeds 1 and 2 placed and routed as in
`runs/ooc-9`; seed 3 is 5.88 MHz lower than there and 1.17 MHz above the
lowest figure of `runs/ooc-5`.

The engine units and the Ethernet block were run again with the same flow
(`make -j 4 ooc` beside the release run), so that every unit's figure comes
from the flow that the build now uses:

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 | Before the repair |
|---|---|---|---|---|---|---|
| Lane, forward | proc | 150.00 | 179.21 | 177.62 | 175.22 | a third above proc (`runs/ooc-3`) |
| Lane, proximity | proc | 150.00 | 171.53 | 166.94 | 170.88 | a third above proc (`runs/ooc-3`) |
| Table build, forward | proc | 150.00 | 165.43 | 164.85 | 161.94 | a third above proc (`runs/ooc-3`) |
| Table build, proximity | proc | 150.00 | 169.03 | 161.06 | 167.20 | a third above proc (`runs/ooc-3`) |
| Profile, forward | proc | 150.00 | 199.72 | 203.38 | 200.12 | 194.86 or more (`runs/ooc-4`) |
| Profile, proximity | proc | 150.00 | **194.63** | 194.86 | 199.72 | 194.86 or more (`runs/ooc-4`) |
| Detector, forward | proc | 150.00 | 179.69 | 178.32 | 190.29 | 174.95 or more (`runs/ooc-7`) |
| Detector, proximity | proc | 150.00 | 186.43 | 186.36 | 189.11 | 174.95 or more (`runs/ooc-7`) |
| Ethernet | proc | 150.00 | 304.60 | 308.55 | 300.48 | 299.94 or more (`runs/ooc-9`) |
| Ethernet | eth_rx | 166.67 | 192.64 | 191.13 | 190.51 | 189.47 or more (`runs/ooc-9`) |
| Ethernet | eth_tx | 166.67 | 176.58 | 180.02 | 170.10 | 169.41 or more (`runs/ooc-9`) |

Every unit meets its target on every seed (`make ooc`'s report, PASS). The
proximity profile's seed 1 is 0.23 MHz below the lowest figure of
`runs/ooc-4`, and the link path's proc side stays below the 161.89 MHz of
`runs/ooc-5` on seeds 2 and 3; both are listed in the README. The control
block and the whole engine were not run again.

An intermediate round without the block RAM step (flow of 8d6c44a) gave the
link path 171.59, 158.65 and 152.00 MHz and the cube 185.60, 185.08 and
189.18 MHz.
