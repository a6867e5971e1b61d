# Release 1.6

Release 1.5 mended three shell defects but lost timing that the project had
stated before it, because its shell lock was placed afresh. This release
changes the layout only: the lock is made again from release 1.4's lock
(`runs/shell-lock-1`), and every run repairs the cells that its placer left
astray (block RAMs far from their neighbours, flip-flops far behind an
unregistered RAM output, slice cells outside the box of their neighbours).
The RTL and the shell netlist (SHA-256 `f99c6a9a…`) are those of release 1.5.

## Release run

`make -j 10 release` ran on faf0c15 from a clean clone with `build/` empty
and an empty `HOME`, and took 45 minutes (08:35 to 09:19), with
out-of-context runs sharing the machine. 20 of the 24 verdict rows pass
(`verdict.md`), one more than in releases 1.4 and 1.5: setup with the tile
model now passes on every run. The four rows that fail are the hold rows
with the assumed skew and the two seed rules that include them. Every run's
21,169 shell cells equal the lock and the other variant's.

Frequencies in MHz, every clock met in nextpnr on all eight runs:

| Run | proc (112.51) | eth_tx (125) | link (120.02) | eth_rx (125) | ctrl (50) | Router1, s |
|---|---|---|---|---|---|---|
| forward-s1 | 122.82 | 154.51 | 164.12 | 160.57 | 126.90 | 608 |
| forward-s2 | 125.03 | 154.01 | 163.99 | 155.86 | 125.99 | 626 |
| forward-s3 | 125.88 | 151.98 | 164.07 | 159.24 | 126.44 | 427 |
| forward-s4 | 122.96 | 154.97 | 163.85 | 158.38 | 125.03 | 510 |
| proximity-s1 | 123.23 | 155.50 | 164.07 | 160.75 | 125.87 | 494 |
| proximity-s2 | 122.26 | 152.18 | 162.95 | 159.34 | 126.90 | 580 |
| proximity-s3 | 120.88 | 155.55 | 162.95 | 153.92 | 129.94 | 509 |
| proximity-s4 | 124.39 | 155.55 | 162.92 | 157.08 | 129.02 | 799 |

The smallest setup slack is 0.615 ns (proximity seed 3, proc). The worst
proc path of the forward runs is still the locked scheduler-to-cube path,
now with 0.746 ns or more of slack (forward seed 1: sample strobe at X28/Y74,
where release 1.4's lock had it, 4.18 ns of routing to a lane 5 write enable
at X78/Y76); the proximity runs end in engine paths.

## Against the figures before release 1.5

| Figure | Release 1.4 and the studies before 1.5 | Release 1.5 (`runs/release-8`) | This release |
|---|---|---|---|
| proc clock, every run | 117.27 to 126.36 MHz; forward 123.17 to 128.85 with the reset-reach rule | 112.87 to 117.73 MHz | 120.88 to 125.88 MHz |
| smallest proc setup slack | 0.361 ns | 0.028 ns | 0.615 ns |
| Setup with the tile model | no path below 0.5 ns on every run with the reset-reach rule | misses on all eight runs, worst −0.472 ns | no path below 0.5 ns on all eight runs |
| Hold with the tile model | worst −0.102 ns | worst −0.183 ns | worst −0.102 ns, 75 to 82 shell endpoints |
| Hold with the skew on every pair | worst −0.141 ns | worst −0.183 ns | worst −0.141 ns, 990 to 1,034 endpoints |
| Link path out of context, proc side | 161.89 MHz or more, target 150 | 133.73 MHz on seed 3 | 153.05 MHz or more (`runs/ooc-10`) |
| link clock, every run | 177.37 to 187.44 MHz | 148.88 to 156.89 MHz | 162.92 to 164.12 MHz |
| ctrl clock, every run | 131.48 to 141.74 MHz | 132.82 to 139.66 MHz | 125.03 to 129.94 MHz |

The link and ctrl clocks stay below release 1.4's figures against targets of
120.02 and 50 MHz. The link clock's worst path is the revised receiver's
header check (`u_link.u_rx.g_word[0].word_q` into the header-check chain),
logic that the release 1.5 mend added and whose cells were placed afresh.
The ctrl clock's worst path runs from a register bridge's request data into
the MDIO controller's status; its cause was not traced.

## Hold and setup with the tile model

No engine or boundary endpoint misses hold with the tile model on any run.
The shell misses on 75 to 82 endpoints per run, worst −0.102 ns, on the same
kinds as in release 1.4 (forward seed 1: 68 register to register, 7 into EBR
addresses, 3 into EBR data):

```
 -0.102  proc_clk  u_eth.u_buffers.cell_addr_q_TRELLIS_FF_Q_1
                   to u_eth.u_buffers.u_cell.memory.0.0.ADA6
```

912 to 953 endpoints per run pass only because their two registers share a
tile. Setup with the tile model has no path below 0.5 ns on any run.

## Repair after placement

Each run's `repair.txt` gives its counts; forward seed 1:

```
detour_repair: 3 block RAMs more than 16 tiles from the middle of their neighbours, 1 moved nearer
detour_repair: 816 of 4277 flip-flops on unregistered block RAM outputs more than 5 columns or rows from the RAM, 85 moved, 731 bound left, 0 without a free valid site, 790 still beyond
detour_repair: 51 cells more than 8 tiles outside the box of their neighbours, 25 moved, 8 bound or on a chain left, 2 without a free valid site, 8 still beyond the limit
```

The 731 flip-flops left are shell registers held by the lock, most of them
the scheduler's ring behind the link FIFO's RAM (58 tiles apart, as in
release 1.4's lock). The RAM rule is applied to engine cells on the device
and to every cell out of context, not to the lock.

## Other rows

Utilization of seed 1: forward 54,758 LUT4, 32,102 flip-flops, 148 DP16KD
and 112 MULT18X18D; proximity 56,174 LUT4 (67.2 %), unchanged. Full-length
runs (516 of 516 frames, the pass with the largest windows at most
61.14 µs forward and 67.62 µs proximity), calibration acceptance, settings
cases (23), boundary rule, shell comparisons, crossings (613 endpoints in 92
groups), pins, floorplan (216 and 232 anchored cells), interface budgets
(smallest margin 0.280 ns, RGMII transmit; the tables of specification
section 17.3 come from forward seed 1 of this run), coverage (96.9 % of
3,355 lines), netlist smoke test (207 and 267 checks), four-state run, PHY
defaults (60.141 ms) and the eight bitstreams pass.

## Not changed

The hold delay cells, the EBR output registers, the boundary rule and the
reset-reach rule all still run in the build; none was taken out, and
whether the new layout meets its figures without one of them was not tried.
The trial round before the block RAM step is `runs/pnr-16`.
