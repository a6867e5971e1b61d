# Release 1.4

`make -j 10 release` ran on commit c25ae97 from a clean clone with `build/`
empty and took 37 minutes, with a CI run of the same commit sharing the
machine for its first 13. The release times hold and setup with the tile
model of clock skew (specification section 18) and carries the engine
netlist changes for it: a delay cell on every direct register connection of
the engine, the register behind each block RAM read moved into the EBR's
output register, and the engine registers that drive shell flip-flops bound
by the floorplan. The shell lock of release 1.2 was not written again:
`sha256sum build/synth/shell.json` gives `e769da5974244819…`, the lock's
`e769da59…`, and every run's 21,174 shell cells equal the lock.

19 of the 24 verdict rows pass (`verdict.md`, written by `flow/release.py`).
The two rows with the skew on every pair fail as in every release, and so do
the three new rows with the tile model: hold on the locked shell's own
paths, setup on the reset net that the shell shares with the engine in three
forward runs, and the seed rule with them.

## Place and route

Frequencies in MHz, every clock met in nextpnr on all eight runs:

| Run | proc | eth_tx | link | eth_rx | ctrl | Router1, s |
|---|---|---|---|---|---|---|
| forward-s1 | 120.66 | 155.55 | 187.44 | 143.91 | 133.14 | 392 |
| forward-s2 | 117.27 | 151.98 | 184.33 | 152.56 | 131.48 | 413 |
| forward-s3 | 117.95 | 155.55 | 182.68 | 147.49 | 132.14 | 389 |
| forward-s4 | 119.01 | 155.55 | 187.13 | 144.09 | 137.12 | 367 |
| proximity-s1 | 122.84 | 155.55 | 180.18 | 144.59 | 138.20 | 426 |
| proximity-s2 | 126.36 | 152.09 | 180.60 | 143.70 | 141.74 | 404 |
| proximity-s3 | 124.88 | 155.55 | 177.37 | 144.55 | 136.99 | 402 |
| proximity-s4 | 125.17 | 155.52 | 178.95 | 143.95 | 134.93 | 475 |

The smallest setup slack in nextpnr is 0.361 ns (forward seed 2, proc).

Hold and setup by the two models:

| Run | Every pair: worst ns, endpoints | Tile model hold: worst ns, endpoints | Engine, shell, boundary | Passing only by sharing a tile | Tile model setup |
|---|---|---|---|---|---|
| forward-s1 | -0.141, 1,166 | -0.102, 84 | 0, 84, 0 | 1,082 | no path below 0.5 ns |
| forward-s2 | -0.141, 1,144 | -0.102, 80 | 0, 80, 0 | 1,064 | -0.139, 4 |
| forward-s3 | -0.141, 1,130 | -0.102, 77 | 0, 77, 0 | 1,053 | -0.090, 2 |
| forward-s4 | -0.141, 1,166 | -0.102, 82 | 0, 82, 0 | 1,084 | -0.015, 1 |
| proximity-s1 | -0.141, 1,137 | -0.102, 80 | 0, 80, 0 | 1,057 | no path below 0.5 ns |
| proximity-s2 | -0.141, 1,167 | -0.102, 85 | 0, 85, 0 | 1,082 | no path below 0.5 ns |
| proximity-s3 | -0.141, 1,174 | -0.102, 81 | 0, 81, 0 | 1,093 | no path below 0.5 ns |
| proximity-s4 | -0.141, 1,158 | -0.102, 86 | 0, 86, 0 | 1,072 | no path below 0.5 ns |

Endpoints count every clock. Without skew the smallest hold slack is
0.359 ns on every run, and nextpnr's own hold check is clean. Every run's
report finds the every-pair figure and the tile model's paths equal
(-0.141 ns), with the worst path in one tile.

## Worst paths before and after

Release 1.3, forward seed 1 (`runs/tile-model-1`), the tile model's worst:

```
 -0.183  proc_clk  u_engine.g_lane[3].u_lane.tx_TRELLIS_FF_Q_1
                   to u_engine.g_lane[3].u_lane.table_ram.0.0.ADB11
```

Release 1.4, forward seed 1: no engine or boundary endpoint misses, and the
worst is the shell's own:

```
 -0.102  proc_clk  u_eth.u_buffers.cell_addr_q_TRELLIS_FF_Q_1
                   to u_eth.u_buffers.u_cell.memory.0.0.ADA6
 -0.102  proc_clk  u_link.u_cube.g_lane[2].g_bank[1].u_bank.we_TRELLIS_FF_Q
                   to u_link.u_cube.g_lane[2].g_bank[1].u_bank.mem.0.0.ADA3
```

Kinds of the shell misses on forward seed 1: 73 register to register, 9
register into an EBR address, 2 into EBR data. The endpoints that pass only
by sharing a tile are 442 and 70 of the shell, 396 boundary registers bound
into their shell flip-flop's tile, and 171 of the engine: 170 flip-flops
behind a delay cell packed into their own slice and one clock enable.

The setup misses are all of one kind, `u_resets.u_proc.rst` into the LSR
pins of the engine's output slot registers about 157 tiles away:

```
 -0.139  proc_clk  u_resets.u_proc.rst_TRELLIS_FF_Q
                   to u_engine.close_pos_TRELLIS_FF_Q_1.LSR      (forward-s2)
```

## Utilization and other rows

Seed 1: forward 54,763 LUT4, 32,102 flip-flops, 148 DP16KD and 112
MULT18X18D; proximity 56,179 LUT4 (67 % of the device), 32,949
flip-flops, 170 DP16KD and 112 MULT18X18D, 20.8 % above the customer's
estimate of 46,500 LUTs (release 1.3: 47,246 and 48,839 LUT4). The delay
cells are 7,386 and 7,503 of them.

Full-length runs (516 of 516 frames, pass at most 61.14 µs forward and
67.62 µs proximity with the largest windows), calibration acceptance,
settings cases, boundary rule, shell comparisons, crossings (613 endpoints
in 93 groups), pins, floorplan (216 and 232 anchored cells), interface
budgets (smallest 0.280 ns), coverage (96.8 % of 3,353 lines), netlist
smoke test (207 and 267 checks), four-state run, PHY defaults (60.141 ms)
and the eight bitstreams pass.

The placement pictures of seed 1 are `forward-placement.png` and
`proximity-placement.png`.
