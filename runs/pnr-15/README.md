# Place and route with the boundary rule and the EBR output registers

`make release-pnr` on main at f255763: the hold delay cells of
`runs/pnr-14`, the boundary register rule of specification section 16.7
(`runs/boundary-hold-1`) and the EBR output registers of specification
section 18.6 (`runs/outreg-1`, 569 registers per variant), seeds 1 to 4
of both variants with the committed shell lock, run side by side.

| Run | proc MHz (112.51) | Every pair: worst ns, endpoints | Tile model hold: worst ns, endpoints | Engine, shell, engine to shell | Passing only by sharing a tile | Tile model setup | nextpnr s |
|---|---|---|---|---|---|---|---|
| forward-s1 | 117.86 | -0.141, 1,171 | -0.102, 89 | 0, 89, 0 | 1,082 | -0.097, 2 | 1,374 |
| forward-s2 | 121.01 | -0.141, 1,164 | -0.102, 84 | 0, 84, 0 | 1,080 | no path below 0.5 ns | 942 |
| forward-s3 | 121.73 | -0.141, 1,177 | -0.102, 81 | 0, 81, 0 | 1,096 | no path below 0.5 ns | 1,055 |
| forward-s4 | 116.62 | -0.141, 1,164 | -0.102, 84 | 0, 84, 0 | 1,080 | -0.187, 3 | 1,011 |
| proximity-s1 | 123.55 | -0.141, 1,194 | -0.102, 87 | 0, 87, 0 | 1,107 | no path below 0.5 ns | 974 |
| proximity-s2 | 123.21 | -0.141, 1,186 | -0.102, 89 | 1, 88, 0 | 1,097 | no path below 0.5 ns | 1,141 |
| proximity-s3 | 123.93 | -0.141, 1,177 | -0.102, 83 | 0, 83, 0 | 1,094 | no path below 0.5 ns | 1,066 |
| proximity-s4 | 121.45 | -0.141, 1,166 | -0.102, 78 | 0, 78, 0 | 1,088 | no path below 0.5 ns | 1,028 |

Every run meets every clock in nextpnr, and every lock, floorplan,
crossing, constraint and shell comparison check passes. The block RAM
read paths that failed proximity seed 4 in `runs/pnr-14` are gone. The
every-pair count rose by about 350 per run because the boundary rule puts
about 434 engine registers into their shell flip-flops' tiles, where they
pass with the tile model and not with the skew on every pair.

## Hold

No boundary pair misses. The one engine miss is new in kind:

```
hold  proc_clk  0.4970  -0.0030  no  engine  u_engine.u_detect.g_test[0].u_low.u_dsp  u_engine.u_detect.g_test[0].right9_TRELLIS_FF_Q_20  M
```

A multiplier's output register launches 0.483 ns after the clock, and
0.245 ns of routing into a flip-flop leaves 0.497 ns. The delay cell step
now treats a registered multiplier output as a register (34 nets in
proximity), which adds at least 0.274 ns.

## Setup

Two forward runs miss setup with the skew on the reset net that the shell
shares with the engine: `u_resets.u_proc.rst` (X92/Y88, locked) into the
LSR pins of the engine's output slot registers (`slots`, `close_pos`,
`closing`, `outputs_done`), which the placer puts about 157 tiles away in
the opposite corner, beside the Ethernet buffers that they feed. Slack
without skew is 0.403 and 0.313 ns. The route from the locked register
dominates (7.32 ns to a LUT beside the slot registers on seed 4), and a
second reset register inside the engine would release it a cycle after the
shell, so this run gives no fix for it.
