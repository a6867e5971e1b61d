# Revised shell units out of context

After the three shell mends of release 1.5 (link receiver, scheduler and
handshake cell), `make -j 9 ooc OOC_UNITS="link sched eth" OOC_SEEDS="1 2 3"`
was run on main at 705b59b, whose RTL is that of the release commit 0584605,
and `tests/shell/ctrl/ooc.sh` for the control block (seed 1). The link path
holds the receiver and the scheduler, the Ethernet block and the control
block hold the handshake cell. The cube did not change and was not run.
Targets are a third above each clock. Figures in MHz after routing:

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 | Before |
|---|---|---|---|---|---|---|
| Link path | link | 160.00 | 195.77 | 196.19 | 200.04 | 190.73 or more (`runs/ooc-5`, main) |
| Link path | proc | 150.00 | 168.72 | 160.15 | **133.73** | 161.89 or more (`runs/ooc-5`) |
| Scheduler | proc | 150.00 | 184.33 | 190.11 | 191.72 | 184.67 or more (`runs/ooc-5`) |
| Ethernet | proc | 150.00 | 308.36 | 311.33 | 299.94 | 283.21 or more (`runs/ooc-6`) |
| Ethernet | eth_rx | 166.67 | 197.43 | 189.47 | 190.40 | 202.35 or more (`runs/ooc-6`) |
| Ethernet | eth_tx | 166.67 | 177.65 | 178.89 | 169.41 | 165.26 on seed 3 (`runs/ooc-6`) |
| Control | ctrl | 70.00 | 148.37 | | | 153.19 (`runs/ooc-6`) |
| Control | proc / link / eth_tx / eth_rx endpoints | 150 to 165 | 261.30 / 314.96 / 357.27 / 401.77 | | | |

The link path misses its proc target on seed 3. The worst path is the one
that `runs/ooc-5` named on every seed, a cube EBR's clock-to-output into its
bank hold register with no logic between them, here with the register
placed 35 columns from its EBR:

```
link-s3 proc_clk: 7.478 ns, logic 4.263, routing 3.215
  from u_cube.g_lane[1].g_bank[2].u_bank.mem.0.0.DOB9
  to   u_cube.g_lane[1].g_bank[2].bank_hold_TRELLIS_FF_Q_4.M   (75,46) -> (40,44)
```

Neither the cube nor this path changed in the revision, so the miss comes
from the free placer's spread, not from the mends. In the release runs the
lock holds those registers and no run has this path as its worst. The
cube's output register, which would remove it, costs a cycle of engine read
latency and was not made. The mended receiver logic reaches 195.77 MHz or
more on link. The worst proc path of seed 2 runs through the scheduler's
decision logic (`u_sched.frame_1` to a register of the `resolved_posted`
term, 160.15 MHz) and meets its target.

The Ethernet block now meets eth_tx on all three seeds. Its framer logic did
not change, so this is the same placement spread in the other direction.
Control seeds 2 and 3 and the cube were not run.
