# Release 1.5

The shell was revised for three defects: the link receiver's parser now
takes a clean header or tail word in the cycle in which alignment falls and
ends a cut packet only after its own header check (R84), the scheduler's
start-missed rule takes chirp 0 (R85), and the handshake cell keeps its held
data out of the source reset (R86). The engine did not change. Each defect
has testbench cases that fail on the RTL before the mend.

## Shell lock

The old lock no longer matched the revised shell, so `make shell-lock` wrote
`constraints/shell_lock.txt` once, from the forward variant on seed 1,
placement only (commit 0584605, RTL of b3ae532). It took 12 minutes,
synthesis included, and holds 21,169 shell cells (21,174 before). The
synthesized shell netlist has the SHA-256
`f99c6a9a243492b74e4e76783fb1aa7e84b7b88ecfe20d7d4633fe004ae4c512`. The
placement estimate of that run failed every clock but ctrl (proc 76.25 MHz),
as the placer's estimates do without routing. The lock was not written
again after the release run.

## Release run

`make -j 10 release` ran on 0584605 from a clean clone with `build/` empty
and took 46 minutes (2,780 s), with two CI runs sharing the machine. It is
the first release with the reset-reach rule of specification section 16.7.
19 of the 24 verdict rows pass (`verdict.md`), the same rows as in release
1.4. The shell netlist of the release build has the lock's SHA-256, and
every run's 21,169 shell cells equal the lock and the other variant's.

Frequencies in MHz, every clock met in nextpnr on all eight runs:

| Run | proc (112.51) | eth_tx (125) | link (120.02) | eth_rx (125) | ctrl (50) | Router1, s |
|---|---|---|---|---|---|---|
| forward-s1 | 115.33 | 150.04 | 152.46 | 157.58 | 135.83 | 621 |
| forward-s2 | 112.87 | 147.86 | 154.25 | 153.61 | 135.35 | 609 |
| forward-s3 | 115.67 | 147.34 | 150.47 | 154.25 | 132.82 | 489 |
| forward-s4 | 116.75 | 147.34 | 151.88 | 153.61 | 135.45 | 531 |
| proximity-s1 | 117.63 | 147.34 | 156.89 | 157.51 | 136.72 | 922 |
| proximity-s2 | 117.73 | 147.99 | 152.32 | 154.25 | 139.66 | 714 |
| proximity-s3 | 115.51 | 146.80 | 148.88 | 158.25 | 139.30 | 734 |
| proximity-s4 | 114.29 | 147.71 | 154.73 | 157.51 | 133.73 | 725 |

The proc margin is smaller than in release 1.4 (117.27 to 126.36 MHz). The
smallest setup slack is 0.028 ns (forward seed 2), on the engine's window
write decode from `u_engine.access_addr` into the window LUT RAM's write
enable, 7.30 ns of it routing. Five runs have their worst proc path in the
shell, from the scheduler's sample strobe to the cube's write enables:

```
forward-s1  slack 0.217 ns  u_link.u_sched.sample_2_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
                            to u_link.u_cube.wr_en_1_TRELLIS_FF_Q_32.DI
            routing 2.95 (59,72) -> (30,44), 0.34, 1.55 (30,44) -> (41,57), 2.60 (41,57) -> (63,77)
```

The lock holds the source at X59/Y72 and the sinks at X63/Y77, but the two
scheduler LUTs between them at X30/Y44 and X41/Y57, so the path crosses the
die and back. In release 1.4 the smallest proc slack was 0.361 ns, on the
shared reset net. The two proximity
runs with the smallest margin end in the threshold profile's table RAM
output (`u_engine.u_profile.table_ram` to `threshold_odd`).

## Hold and setup

| Run | Every pair: worst ns, endpoints | Tile model hold: worst ns, endpoints | Engine, shell, boundary | Passing only by sharing a tile | Tile model setup: worst ns, endpoints (engine, shell) |
|---|---|---|---|---|---|
| forward-s1 | -0.183, 1,083 | -0.183, 75 | 0, 75, 0 | 1,008 | -0.283, 3 (0, 3) |
| forward-s2 | -0.183, 1,069 | -0.183, 69 | 0, 69, 0 | 1,000 | -0.472, 63 (59, 4) |
| forward-s3 | -0.141, 1,088 | -0.102, 72 | 0, 72, 0 | 1,016 | -0.257, 14 (7, 7) |
| forward-s4 | -0.183, 1,053 | -0.183, 75 | 0, 75, 0 | 978 | -0.177, 3 (0, 3) |
| proximity-s1 | -0.183, 1,050 | -0.183, 72 | 0, 72, 0 | 978 | -0.113, 9 (4, 5) |
| proximity-s2 | -0.141, 1,065 | -0.102, 70 | 0, 70, 0 | 995 | -0.106, 3 (0, 3) |
| proximity-s3 | -0.141, 1,069 | -0.102, 79 | 0, 79, 0 | 990 | -0.269, 4 (0, 4) |
| proximity-s4 | -0.183, 1,071 | -0.183, 79 | 0, 79, 0 | 992 | -0.362, 24 (18, 6) |

Endpoints count every clock. Without skew the smallest hold slack is
0.317 ns, and nextpnr's own hold check is clean on every run. No engine or
boundary endpoint misses hold with the tile model, as in release 1.4. The
shell's own misses are of the same kinds as before (forward seed 1: 66
register to register, 6 into EBR addresses, 3 into EBR data), and the worst
is now a cube read address into its EBR:

```
 -0.183  proc_clk  u_link.u_cube.g_lane[5].rd_addr_1_TRELLIS_FF_Q_1
                   to u_link.u_cube.g_lane[5].g_bank[8].u_bank.mem.0.0.ADB6
```

The engine's registers on the shared proc reset stay within 140 tiles of the
reset register, now at X101/Y80 (676 forward and 706 proximity registers,
none beyond), and no setup path of that net is below 0.5 ns on any run. The
setup misses with the tile model are now the scheduler-to-cube path above on
every run (3 to 7 shell endpoints) and, on four runs, the engine's window
write decode (forward seeds 2 and 3) or the profile RAM output (proximity
seeds 1 and 4). In release 1.4 five runs passed this row.

## Other rows

Utilization of seed 1: forward 54,758 LUT4, 32,102 flip-flops, 148 DP16KD
and 112 MULT18X18D; proximity 56,174 LUT4 (67.2 %), 148 and 170 DP16KD.
Full-length runs (516 of 516 frames, the pass with the largest windows at
most 61.14 µs forward and 67.62 µs proximity), calibration acceptance,
settings cases (23), boundary rule, shell comparisons, crossings (613
endpoints in 92 groups), pins, floorplan (216 and 232 anchored cells),
interface budgets (smallest margin 0.280 ns, RGMII transmit; the tables of
specification section 17.3 come from forward seed 1 of this run), coverage
(96.8 % of 3,355 lines), netlist smoke test (207 and 267 checks), four-state
run, PHY defaults (60.141 ms) and the eight bitstreams pass.

## CI beside the run

The first CI run beside the release, on 04444db, failed in the flow tests:
the crossing check's routed test design still carried the old source lines
of the crossing library, and with the held data out of the reset synthesis
merged its held data bits with the test design's shift register. The test
design now shifts every cycle and its cases were regenerated by their
`make.sh` (627f9a8, flow tests only; the release commit 0584605 still has
the old cases). CI then passed in 1,068 s on 627f9a8 with an empty `HOME`,
the release run sharing the machine.
