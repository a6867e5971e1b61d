# Place and route with the hold delay cells

`make release-pnr` on main after commit 2549381 (hold delay cells in both
engine netlists, the detector's previous-row RAM read a stage early, and the
tile-model check), with the committed shell lock, seeds 1 to 4 of both
variants, run side by side. Utilization rose to 54,729 LUT4 forward and
56,145 proximity (65 % and 67 % of 83,640) from 47,246 and 48,839.

| Run | proc MHz (112.51) | Every pair: worst ns, endpoints | Tile model hold: worst ns, endpoints | Engine, shell, engine to shell | Tile model setup | nextpnr s |
|---|---|---|---|---|---|---|
| forward-s1 | 120.99 | -0.141, 830 | -0.102, 87 | 0, 83, 4 | no path below 0.5 ns | 1,362 |
| forward-s2 | 121.62 | -0.141, 823 | -0.102, 81 | 0, 77, 4 | no path below 0.5 ns | 1,071 |
| forward-s3 | 123.53 | -0.141, 814 | -0.102, 85 | 0, 77, 8 | no path below 0.5 ns | 1,058 |
| forward-s4 | 117.27 | -0.141, 831 | -0.102, 91 | 0, 87, 4 | -0.139, 4 | 1,112 |
| proximity-s1 | 125.90 | -0.141, 823 | -0.102, 90 | 0, 86, 4 | no path below 0.5 ns | 1,467 |
| proximity-s2 | 122.13 | -0.141, 811 | -0.102, 82 | 0, 80, 2 | no path below 0.5 ns | 1,242 |
| proximity-s3 | 124.39 | -0.141, 822 | -0.102, 81 | 0, 74, 7 | no path below 0.5 ns | 1,329 |
| proximity-s4 | **106.70** | -0.141, 811 | -0.102, 90 | 0, 87, 3 | -0.984, 1 | failed |

The every-pair endpoints are all clocks together. Before the delay cells the
release 1.3 runs had 2,366 to 2,515 (`runs/tile-model-1`).

## Hold

No engine endpoint misses with the tile model on any run, against 194 to 249
per run before. The misses left are the locked shell's (74 to 87 per run,
worst -0.102 ns, the same kinds as before) and 2 to 8 engine-to-shell
boundary pairs (worst -0.094 ns), for which no cell may sit on the net. The
engine keeps 168 endpoints per run that pass only by sharing a tile, all a
flip-flop behind a delay cell packed into the capture slice. Moved to another
tile, such a launch register gets at least 0.273 ns of routing to the delay
cell, and the pair passes with the skew.

## Setup

Proximity seed 4 failed the proc clock in nextpnr, and nextpnr stopped
without a bitstream:

```
Info:   clk-to-q  4.26  4.26 Source u_engine.u_detect.capture_ram.0.0.DOB5
Info:    routing  5.11  9.37 Net u_engine.u_detect.sweep_out[23] (114,46) -> (39,85)
Info:                          Sink u_engine.u_detect.sweep_held_TRELLIS_FF_Q_23.M
```

It is the kind that the previous-row RAM showed on release 1.3: a block RAM
in NOREG mode (4.07 ns clock to output) into the register that holds its
output, placed beside that register's loads. Yosys never uses the EBR's
output register, so every RAM of the engine reads this way. The fix for the
next run moves each such holding register into its EBR (REGMODE OUTREG,
0.68 ns clock to output), which keeps the cycle timing.

Forward seed 4 misses setup with the tile model on four engine reset pins
(`u_resets.u_proc.rst` into `u_engine.close_pos` and `outputs_done` LSR,
0.361 ns without skew, -0.139 ns with it). The reset net is shared by the
shell and the engine (2,420 sinks) and no engine cell may sit on it.

## Not checked here

The boundary placement rule was not in this run. No bitstream was checked
beyond the packing that each completed run did.
