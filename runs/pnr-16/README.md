# Place and route on the new lock, before the block RAM step

`make -j 8 release-pnr` on main at 8d6c44a, with the lock of c802dd6 (made
from release 1.4's lock, `runs/shell-lock-1`) and the repair after placement
in its first form: flip-flops behind unregistered block RAM outputs within
5 tiles of the RAM, then slice cells more than 8 tiles outside the box of
their neighbours moved into it. The runs were overwritten by the next round,
so the figures below come from the make output.

| Run | proc MHz (112.51) | Tile-model setup |
|---|---|---|
| forward-s1 | 122.80 | pass |
| forward-s2 | 127.67 | pass |
| forward-s3 | 122.25 | pass |
| forward-s4 | 122.96 | pass |
| proximity-s1 | 125.05 | pass |
| proximity-s2 | **111.93**, run failed | no report |
| proximity-s3 | 125.80 | pass |
| proximity-s4 | 118.40 | **−0.058 ns**, 1 endpoint |

Hold with the tile model was −0.102 ns at worst and hold with the skew on
every pair −0.141 ns, both equal to release 1.4.

## Cause

Both misses are engine block RAMs that the placer left far from the logic
they serve, and that the box rule cannot see, because the RAM lies inside
the box of neighbours spread on both sides of it:

```
proximity-s2  5.13 ns  u_engine.u_detect.late_ram.0.0_WEA (48,93) -> (118,46)
proximity-s4  3.80 ns  u_engine.profile_odd[2] (114,47) -> (67,78)
```

The detector's late RAM sat at X118/Y46 while the median tile of its
neighbours was near X50/Y85. On proximity seed 4 the profile RAM sat at
X114/Y47, and the RAM step had moved its output registers (`threshold_odd`)
beside it, so the long route moved to the register's output. In release 1.5
the same profile RAM output was that run's setup miss with the tile model
(−0.362 ns).

## Fix

The repair's first step now moves a block RAM bound below user strength
that lies more than 16 tiles from the median tile of its neighbours to the
free block RAM site nearest that tile, when that site is at least 8 tiles
nearer. The anchored cube, lane and table RAMs are bound at user strength
and stay. The next round is `runs/release-9`.
