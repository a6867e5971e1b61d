# Revised shell units out of context

On main at 25536bd, whose shell RTL is that of the lock commit 88e29c7,
`make -j 8 ooc OOC_SEEDS="1 2 3"` was
run for the Ethernet block and the cube, whose RTL changed with the event
toggles, the RGMII reset register and the engine boundary registers, and
`tests/shell/ctrl/ooc.sh` for the control block with the MDIO controller
(seed 1). The link path and the scheduler are in `runs/ooc-5`; the engine's
profile unit is in `runs/ooc-4`. Targets are a third above each clock.

| Unit | Clock | Target, MHz | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| Ethernet | proc | 150.00 | 333.33 | 342.11 | 283.21 |
| Ethernet | eth_rx | 166.67 | 207.60 | 227.27 | 202.35 |
| Ethernet | eth_tx | 166.67 | 173.07 | 177.02 | **165.26** |
| Cube | proc | 150.00 | 162.65 | 181.26 | 173.34 |
| Control | ctrl | 70.00 | 153.19 | | |
| Control | proc / link / eth_tx / eth_rx endpoints | 150 to 165 | 264.76 / 274.05 / 358.55 / 391.85 | | |

The Ethernet block's eth_tx side misses its target on seed 3 by 1.41 MHz
(0.85 %). Its worst path is the framer's own control logic, six LUT levels
from a register into the clock enable of the cell-list read address, with
4.58 of its 6.05 ns in routing:

```
eth-s3 tx_clk: 6.051 ns, logic 1.475, routing 4.576
  from u_rx_reset_sync.meta_TRELLIS_FF_DI
  to   u_framer.cell_raddr_TRELLIS_FF_Q_3
```

The framer's logic did not change in this revision, and release 1.1 reached
176.37 to 181.16 MHz on the same seeds (`runs/ooc-3`), so the miss comes
from a different placement of the same logic, not from a longer path. The
lock had been written before this run and is not written twice, so the
path was not shortened. On the device every run reaches 151.98 MHz or more
on eth_tx against 125 (`runs/pnr-9`).

The control block uses 1,846 LUT4, 85 CCU2C and 1,962 flip-flops out of
context. Seeds 2 and 3 of the control block were not run.
