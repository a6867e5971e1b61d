# Both variants on the new shell lock, seeds 1 to 4

The shell was revised once: an MDIO controller and PHY reset in ctrl, event
toggles that no reset clears, plain shell registers at every engine output
and engine-only registers into the engine (the boundary rule of specification
section 16.6), and the scheduler's entry ring. The lock of release 1.1 named
cells that the revised shell no longer has (`7068 locked cells are not in
the netlist`), so `make shell-lock` wrote `constraints/shell_lock.txt` again,
once, on d741d19 from the forward variant on the committed seed (placement
only, 7.1 minutes). It holds 21,174 shell cells. The synthesized shell netlist has the
SHA-256 `e769da5974244819fa57696a488897b2b41df1e4aaf1e03fde0a9c652add008c`.
The lock was committed as 88e29c7 and has not been written again.

`make -j 8 release-pnr` then ran on 88e29c7, both variants on seeds 1 to 4
with `--placer static`, the lock bound and no allow-fail option. It took
19.9 minutes with other test runs on the machine. The engine is that of
release 1.1 with the `CAL_FACTOR` read-back; the threshold profile came
later and is in the release run.

## Results

Every clock meets setup on all eight runs. Frequencies in MHz:

| Run | proc (112.51) | eth_tx (125) | link (120.02) | eth_rx (125) | ctrl (50) | Router1, s |
|---|---|---|---|---|---|---|
| forward-s1 | 128.25 | 152.09 | 184.47 | 143.53 | 132.87 | 415 |
| forward-s2 | 124.24 | 155.55 | 178.73 | 144.05 | 130.21 | 714 |
| forward-s3 | 126.79 | 151.98 | 183.35 | 144.68 | 134.35 | 361 |
| forward-s4 | 126.12 | 155.55 | 185.19 | 144.55 | 126.41 | 626 |
| proximity-s1 | 123.00 | 155.38 | 184.57 | 143.70 | 129.94 | 588 |
| proximity-s2 | 126.41 | 155.52 | 182.98 | 144.32 | 129.70 | 460 |
| proximity-s3 | 127.80 | 155.52 | 178.64 | 144.49 | 130.87 | 450 |
| proximity-s4 | 127.08 | 155.55 | 182.48 | 144.51 | 128.02 | 461 |

The smallest setup slack is 0.758 ns (proximity seed 1, proc, an FFT
butterfly's rotate register into its delay-line RAM). Utilization of seed 1:

| Figure | Forward | Proximity |
|---|---|---|
| LUT4 / flip-flops | 42,737 / 28,456 | 44,707 / 29,594 |
| DP16KD / MULT18X18D | 135 / 108 | 153 / 108 |

```
PASS: 21174 shell cells equal in name, type, parameters and location (lock against forward-s1)
PASS: 21174 shell cells equal in name, type, parameters and location (lock against proximity-s1)
PASS: 21174 shell cells equal in name, type, parameters and location (forward-s1 against proximity-s1)
PASS: 613 crossing endpoints in 93 groups, 0 faults
PASS: every interface margin positive in 6 budgets, smallest 0.280 ns
```

The lock check, the variant comparison, the crossing check and the
floorplan check (216 and 232 anchored cells) pass on every run, and the
interface budgets of both seed-1 runs, now with the MDIO budget, pass.

Hold was reported as in release 1.1. nextpnr's own hold report is clean on
every run, and without clock skew the worst OpenSTA hold slack is 0.320 ns
(the reported figures plus the 0.500 ns uncertainty, which every path takes
alike). With the assumed primary clock skew of 0.500 ns every
run misses, worst −0.180 ns on proc, with 1,576 to 1,776 violating
endpoints per run, so the seed verdict fails on hold exactly as before:

```
forward    seed 1   FAIL  setup: every clock met, least margin proc_clk +14.0 % (128.25 against 112.51 MHz, slack 1.091 ns); hold -0.140 ns (proc_clk) with 0.500 ns clock skew, assumed
proximity  seed 1   FAIL  setup: every clock met, least margin proc_clk +9.3 % (123.00 against 112.51 MHz, slack 0.758 ns); hold -0.180 ns (proc_clk) with 0.500 ns clock skew, assumed
```

The placement pictures of seed 1 are `forward-placement.png` and
`proximity-placement.png`.
