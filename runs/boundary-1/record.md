# Engine boundary: check, stub comparison and unit timing

The runs below were made on the worktree of commit 13f3beb, which takes every
engine output into a plain shell register, drives the engine from shell
registers of its own, adds the boundary check and the stub comparison, and
leaves the committed shell lock as it was. `make synth` gave the linked
netlists of both variants and of the engine stub. A lock was written from
this shell with `make shell-lock SHELL_LOCK=build/shell_lock-test.txt`
(forward, seed 1, placement only, 7 minutes) and kept in the build folder,
and `make -j 6 ci-pack SHELL_LOCK=build/shell_lock-test.txt` packed and
compared the three netlists with it. The release 1.1 netlists are those of
`runs/release-3` (e90f6a8, shell SHA-256 `ad1b52a4…`).

## Cause and fix

The release 1.1 shell used engine outputs in its own logic. The read
multiplexer of the proc register page took `reg_done` and `reg_rdata` into
LUTs, with nine read data bits that the engine drove constant folded in,
and the buffer write enables came through an engine LUT that the packer
paired with the shell's enable flip-flops. The boundary check reads this as
463 violations in the forward netlist and 471 in the proximity netlist. The
same shell linked with the register-only stub and bound to the committed
lock differs from the forward variant in 12 cells, the same cells that
failed the lock check in `runs/pnr-7`:

```
FAIL  reg_done_LUT4_C_Z_LUT4_Z_10: parameter INITVAL 0000111100000000 against 1100111111000000
FAIL  u_eth.u_buffers.map_we_q_TRELLIS_FF_Q: parameter SD 1  against 0
FAIL: 12 differences over 20480 shell cells (forward against stub)
```

With the input registers, the separate engine copies of the FILL and pass
pulses and the engine's outputs all registers, every boundary net obeys the
rule and the packed shell no longer depends on the engine.

```
PASS: 587 engine output nets into 724 shell flip-flops, 302 shell register nets into the engine, shared nets proc_clk, proc_rst, cfg_rst (linked-forward.json)
PASS: 610 engine output nets into 724 shell flip-flops, 302 shell register nets into the engine, shared nets proc_clk, proc_rst, cfg_rst (linked-stub.json)
PASS: 20886 shell cells equal in name, type, parameters and location (forward against proximity, stub)
```

## Results

| Figure | Release 1.1 | This change |
|---|---|---|
| Shell LUT4 / flip-flops (`shell.stat`) | 6,963 / 11,549 | 7,014 / 11,986 |
| Forward engine LUT4 / flip-flops | 17,600 / 16,242 | 17,599 / 16,242 |
| Boundary check, forward / proximity | 463 / 471 violations | pass / pass |
| Stub comparison, lock of the same shell | 12 differences | pass, 20,886 cells |
| `PASS_CYCLES`, forward and proximity full cases | 6,779 and 7,100 | 6,779 and 7,100 |
| ci-pack wall time, 6 jobs, synthesis done | 17 s | 38 s |

Out-of-context place and route of the changed units (`make ooc`, seed 1,
and the link path also on seeds 2 and 3), in MHz against targets a third
above each clock. The release figures are those of `runs/ooc-3`.

| Unit | Clock | Target | Release, seeds 1 to 3 | This change |
|---|---|---|---|---|
| Cube | proc | 150.00 | 181.19, 158.65, 170.50 | 162.65 |
| Link path | link_sclk | 160.00 | 196.66, 204.71, 189.97 | 194.89, 186.88, 193.31 |
| | proc | 150.00 | 151.03, 152.77, **137.25** | **140.29**, 161.03, 156.01 |
| Frame scheduler | proc | 150.00 | 175.62, 183.18, 181.95 | 175.25 |
| Ethernet block | proc | 150.00 | 301.11, 302.94, 314.37 | 284.09 |
| | eth_tx | 166.67 | 181.16, 179.66, 176.37 | 174.98 |
| | eth_rx | 166.67 | 203.38, 214.59, 199.12 | 205.76 |

The link path's proc side misses its target on seed 1, as it did on seed 3
of the release. Its worst path on every seed is inside the scheduler, from
the FIFO read side into the skid buffer, and passes through none of the new
registers:

```
link-s1 proc_clk: 7.128 ns, logic 1.475, routing 5.653
  from u_sched.out_entry_TRELLIS_FF_Q_131
  to   u_sched.skid_TRELLIS_FF_Q_266
```

## Not run or not met

The committed lock was not rewritten, so `make ci-pack` and `make test` fail
at the lock binding of the stub comparison until it is (7,420 locked cells
are not in the netlist). `make pnr`, the release runs, the netlist smoke
test, the full-length runs and coverage were not run on this shell. The
four-state run passed. The link path's out-of-context target is missed on
seed 1.
