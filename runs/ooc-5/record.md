# Link path entry stream out of context

`make -j 4 ooc OOC_SEEDS="1 2 3"` was run for the link path (`rdp_link_path`)
and the frame scheduler (`rdp_frame_sched`) with the options of
`runs/ooc-3`, first on main (2d2ac17) and then on commit 0cbd590, which
replaces the scheduler's entry register and skid buffer with a ring. The
cube was not changed and was not rerun.

## Cause

On main the link path's proc side met 150 MHz on every seed after routing,
but only just on seed 3, and the placement estimate of seed 1 was 140.27
MHz. The figure of 140.29 MHz in `runs/boundary-1` was measured on 13f3beb,
whose netlist differs from the merge. The worst path of seeds 2 and 3 ran
from a read-side register through the head select and the load decision,
six LUT levels in all, into a skid register, with three quarters of the
delay in routing:

```
link-s3 proc_clk: 6.652 ns, logic 1.655, routing 4.997
  from u_fifo.rrst_LUT4_Z_C_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_LUT4_Z_1_C_TRELLIS_FF_Q_1
  to   u_sched.skid_TRELLIS_FF_Q_317
```

The path is logic depth and fan-out of the scheduler's own making, not
placement forced by fixed EBRs. The head entry was a select between the
first skid entry and the entry register, its kind decided the load, and the
load decided the shift and the push slot of every skid entry. The last two
nets of the path reached the data selects of 432 skid registers, which the
placer spread over the unit (0.87 ns and 1.67 ns of routing on seed 2).

## Fix

The FIFO's EBR output is now written straight into a four-entry ring at the
write pointer, with an enable decoded from the write pointer and the valid
bit only. The head is read at the read pointer, and the load moves only that
pointer and the count. The ring holds the same entries in the same order as
the entry register and skid buffer did in every cycle, and the read enable
rule is unchanged, so the scheduler's behaviour and `PASS_CYCLES` do not
change. The scheduler uses 273 fewer LUT4 and 4 more flip-flops.

## Results

Achieved proc clock in MHz after routing, against 150.00 MHz.

| Unit | Seed | Main (2d2ac17) | Ring (0cbd590) |
|---|---|---|---|
| Link path | 1 | 156.84 | 163.53 |
| | 2 | 160.77 | 161.89 |
| | 3 | 150.33 | 165.13 |
| Frame scheduler | 1 | 175.25 (13f3beb, `runs/boundary-1`) | 194.86 |
| | 2 | not run | 190.95 |
| | 3 | not run | 184.67 |

The link path's link_sclk side reached 193.12, 207.34 and 190.73 MHz on
main and stays above its 160 MHz target. The worst proc path on every seed
is now the cube EBR's clock-to-output into its bank hold register, with no
logic between them:

```
link-s1 proc_clk: 6.115 ns, logic 4.263, routing 1.852
  from u_cube.g_lane[4].g_bank[3].u_bank.mem.0.0
  to   u_cube.g_lane[4].g_bank[3].bank_hold_TRELLIS_FF_Q_8
```

On the device the floorplan and the shell lock place that register beside
its EBR, so the out-of-context figure is the lower bound. The output
register in the cube banks would remove it at the cost of a cycle of read
latency and was not made.

## Not run

The cube unit, seeds above 3 and the full-size place and route were not
run. The pipeline model of the specification (section 8.11) still describes
the entry register and skid buffer and was not rewritten for the ring.
