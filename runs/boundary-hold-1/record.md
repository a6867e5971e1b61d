# Engine boundary registers against hold with the skew between tiles

With the primary clock skew of 0.500 ns applied only between tiles, the
engine outputs into the shell's input registers were the one group of hold
misses that the engine's placement alone can clear. Each is a single route
from an engine flip-flop's Q to a shell flip-flop's M (724 per run), and
the shell side is fixed by the lock. `make boundary-hold` on the eight
release 1.3 runs (`/var/cache/stade-rdp/rel9`, commit c8ff8ab) found 65
such misses, worst −0.098 ns:

| Run | Same tile | Within two tiles | Misses | Worst, ns |
|---|---|---|---|---|
| forward-s1 | 52 | 91 | 7 | −0.098 |
| forward-s2 | 63 | 91 | 2 | −0.091 |
| forward-s3 | 50 | 90 | 9 | −0.098 |
| forward-s4 | 57 | 95 | 7 | −0.098 |
| proximity-s1 | 39 | 112 | 10 | −0.098 |
| proximity-s2 | 53 | 102 | 14 | −0.098 |
| proximity-s3 | 46 | 99 | 6 | −0.098 |
| proximity-s4 | 56 | 90 | 10 | −0.098 |

Every miss was a pair in one row, 48 of them one column apart and 17 two
columns apart, with 0.304 to 0.358 ns of routing. They lay in the output
buffers' `cvec_data` (26), the cube writer's `cube_wdata` (23) and
`cube_waddr` (4) and eight other ports, so a fix for the instances of one
run would not have covered the next:

```
   -0.098  0.304   1   0  u_engine.cvec_data_TRELLIS_FF_Q_83 (X55/Y63/SLICEB.FF0)
                          to u_eth.u_buffers.cvec_data_q_TRELLIS_FF_Q_110.M (X54/Y63/SLICEC.FF1)
```

The least routed Q to M delay between any two flip-flops of the same eight
runs shows why (ns, columns across, rows down):

```
  rows      0      1      2      3      4      5
     0  0.261  0.304  0.308  0.473  0.480  0.504
     1  0.434  0.470  0.473  0.587  0.645  0.659
     2  0.439  0.484  0.484  0.587  0.644  0.690
```

A pair in two tiles needs 0.231 + 0.500 − 0.329 = 0.402 ns of routing. The
pre-place step of 5457fed now binds every engine flip-flop that drives a
shell flip-flop into that flip-flop's tile when nextpnr accepts it there,
and otherwise at the nearest valid site more than two columns or rows away,
where no route took less than 0.473 ns (specification section 16.7). The
slack is then 0.359 ns in a tile and at least 0.071 ns elsewhere. The
floorplan check fails a boundary register within that reach outside its
tile, and fails 91 of them on the release forward seed 1 run.

Forward and proximity seeds 1 and 2 were placed and routed on 5457fed
with the release options (`make build/pnr/<run>/done` and `hold.txt`).
Seed 1 is listed below:

| Figure | forward-s1 before | after | proximity-s1 before | after |
|---|---|---|---|---|
| Boundary pairs in one tile | 52 | 434 | 39 | 435 |
| Pairs within two tiles, not in one | 91 | 0 | 112 | 0 |
| Boundary misses, tile model | 7 | 0 | 10 | 0 |
| Worst boundary slack, tile model, ns | −0.098 | 0.071 | −0.098 | 0.071 |
| Worst shell into engine slack, tile model, ns | 0.056 | 0.034 | 0.033 | 0.050 |
| proc, MHz (112.51) | 125.45 | 127.03 | 125.08 | 125.50 |
| eth_tx, MHz (125.00) | 151.98 | 155.55 | 155.55 | 155.52 |
| link, MHz (120.02) | 189.18 | 172.41 | 187.44 | 183.79 |
| eth_rx, MHz (125.00) | 144.32 | 143.88 | 144.72 | 144.05 |
| ctrl, MHz (50.00) | 134.39 | 131.48 | 136.07 | 135.69 |
| Router1, s | 620 | 444 | 613 | 569 |
| nextpnr, s | 1,298 | 857 | 1,120 | 1,044 |

Seed 2 is listed below in the same way:

| Figure | forward-s2 before | after | proximity-s2 before | after |
|---|---|---|---|---|
| Boundary pairs in one tile | 63 | 434 | 53 | 435 |
| Pairs within two tiles, not in one | 91 | 0 | 102 | 0 |
| Boundary misses, tile model | 2 | 0 | 14 | 0 |
| Worst boundary slack, tile model, ns | −0.091 | 0.071 | −0.098 | 0.071 |
| Worst shell into engine slack, tile model, ns | 0.032 | 0.035 | 0.269 | 0.032 |
| proc, MHz (112.51) | 125.63 | 126.17 | 125.66 | 117.80 |
| eth_tx, MHz (125.00) | 155.52 | 155.52 | 151.98 | 151.81 |
| link, MHz (120.02) | 188.01 | 178.83 | 178.70 | 186.08 |
| eth_rx, MHz (125.00) | 144.43 | 143.39 | 152.04 | 143.91 |
| ctrl, MHz (50.00) | 134.41 | 132.54 | 138.24 | 133.94 |
| Router1, s | 488 | 733 | 580 | 587 |
| nextpnr, s | 1,127 | 1,172 | 1,044 | 1,031 |

Proximity seed 2 loses 7.86 MHz of proc margin. Its worst path is the
detector's record RAM into its hold register across the die, an engine path
of the same kind as the release's proximity seed 3 worst path:

```
Info:   clk-to-q  4.26  4.26 Source u_engine.u_detect.record_ram.0.0.DOB2
Info:    routing  4.23  8.49 Net u_engine.u_detect.record_out[20] (19,22) -> (92,45)
```

The step bound 600 registers in the forward variant (432 in their tile)
and 601 in the proximity variant (434). The table counts pairs, and a
register with two shell flip-flops in its tile makes two. Lock check, shell
comparison of each seed, floorplan check, constraint check, crossing check
and bitstreams passed on all four runs, and `make ci-pack` passed, the
stub comparison included. The seed 1 runs were routed a second time
after a comment change in the floorplan script and gave the same figures.

The hold report with the skew on every pair counts more violations than
before (proc 2,095 to 2,348 forward, 2,110 to 2,501 proximity), because
the registers now in a shell tile have 0.359 ns of slack, below that
uniform skew, and likewise on seed 2 (2,088 to 2,433 and 2,061 to 2,366).
With the skew between tiles only, `make hold-tiles` counts 282 to 284
misses on forward seed 1 (worst −0.183 to −0.117 ns), 324 to 314 on
proximity seed 1 (worst −0.119 to −0.183 ns), 330 to 303 on forward seed 2
(worst −0.183 to −0.111 ns) and 330 to 326 on proximity seed 2 (worst
−0.183 ns in both). Those are paths inside the engine and the shell, such
as the lanes' table RAM addresses, and are not changed here. No shell
register into the engine missed in any run (worst 0.032 ns), and those
paths are listed as figures only.

Not done: seeds 3 and 4 were not run, and `make test` was not run in full
(the flow tests, the document check and `make ci-pack` were). The 0.473 ns
bound was found in the eight release runs and holds in the four new ones,
but it was not taken from the device database, so it holds only as far as
those runs show. The worst boundary pair of each new run sits exactly on
it (0.071 ns of slack), so a faster route three columns away would take
that margin. The RAMW exclusion of section 16.6 now covers 1,464 tiles in
the forward pack, 7 more than before, from boundary registers bound in
SLICEC.
