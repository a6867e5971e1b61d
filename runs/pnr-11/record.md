# Adaptive detection on the committed lock, second attempt

The window access registered at the engine's input (b779ed1) was placed and
routed with `make -j 8 release-pnr` twice. The first run stopped when the
build disk filled up during routing: nextpnr's logs ended inside the
placement report, and the runs were discarded without figures. The second
ran on e9c6dd6 (the same RTL and lock) from an empty `build/` in a clean
clone, both variants on seeds 1 to 4 with `--placer static`.

| Run | proc (112.51) | eth_tx (125) | link (120.02) | eth_rx (125) | ctrl (50) |
|---|---|---|---|---|---|
| forward-s1 | 113.37 | 155.50 | 187.44 | 144.49 | 128.75 |
| forward-s2 | 115.77 | 155.55 | 176.52 | 144.86 | 129.63 |
| forward-s3 | 115.13 | 155.55 | 183.18 | 144.05 | 131.42 |
| forward-s4 | 110.95 | 155.55 | 187.69 | 144.32 | 127.45 |
| proximity-s1 | 105.84 | 155.55 | 184.91 | 143.78 | 130.98 |
| proximity-s2 | 109.88 | 155.50 | 180.90 | 144.53 | 130.45 |
| proximity-s3 | 97.92 | 155.55 | 185.08 | 144.13 | 138.41 |
| proximity-s4 | 105.39 | 155.55 | 187.44 | 144.49 | 140.23 |

Forward seeds 1 to 3 met every clock, and no shell register starts a worst
path any more. The failures moved to the engine's block RAM outputs, whose
4.1 to 4.3 ns clock-to-output left too little of the cycle for the route:

```
proximity-s3: window_ram.0.0.DOB3          -> reg_rdata_TRELLIS_FF_Q_4.DI    5.16 ns logic, 5.05 ns routing
forward-s4:   u_profile.table_ram.0.0.DOA4 -> reg_rdata_TRELLIS_FF_Q_5.DI    4.82 ns logic, 4.19 ns routing
proximity-s1: window_ram.1.0.DOB2          -> g_copy[2].window_TRELLIS_FF_Q_2.M  4.44 ns logic, 5.01 ns routing
```

The passing forward seeds had their worst proc path from the registered
window address into the profile's complete flag, a 192-input AND behind the
write decode with about 7 ns of routing (forward seed 1, 8.83 ns).

## Fix

Three engine changes, the shell unchanged: the window access answers three
cycles after its strobe, and the window and profile RAM words are registered
before the last choice; the window coefficient reaches the eight lane copies
through one broadcast register, read a cycle earlier; the profile's complete
flag follows the written-entry record a cycle later, which the six-cycle
strobe spacing leaves unseen (specification sections 10 and 11.3).

Utilization of seed 1: forward 47,130 LUT4 and 148 DP16KD, proximity 48,638
LUT4 and 170 DP16KD, 112 MULT18X18D each. The run was stopped once every
seed was routed, before all hold and crossing reports were written.
The pictures are forward seed 1 and proximity seed 1.
