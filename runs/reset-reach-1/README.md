# Engine registers kept within reach of the proc reset

Release 1.4's first run (`runs/release-7`, c25ae97) missed setup with the
skew between tiles on forward seeds 2, 3 and 4, every miss the shell's proc
reset register (X92/Y88, bound by the lock) into the LSR pins of the
engine's output slot registers, placed about 157 tiles away beside the
Ethernet buffers. The reset took 7.32 ns of routing there (forward seed 4 of
`runs/pnr-15`). The pre-place step now keeps every unbound engine register
that takes the reset on LSR, directly or through one LUT, and that LUT,
within 140 tiles (columns plus rows) of the reset register, in a region of
BELs. In the release runs 123 to 187 forward registers sat beyond that
reach, most of them the output slots.

The forward linked netlist of the release run was placed and routed again
with the rule on seeds 1 to 4, with the committed lock and the release
options, side by side (nextpnr commands as the release's, the netlist copied
from its build). The rule constrained 639 registers.

| Seed | proc MHz, release | proc MHz, with the rule | Tile model setup, release | Tile model setup, with the rule | Tile model hold | Router1 s |
|---|---|---|---|---|---|---|
| 1 | 120.66 | 128.85 | no path below 0.5 ns | no path below 0.5 ns | shell 74, engine 0, boundary 0 | 714 |
| 2 | 117.27 | 125.94 | -0.139 ns, 4 | no path below 0.5 ns | shell 79, engine 0, boundary 0 | 718 |
| 3 | 117.95 | 123.17 | -0.090 ns, 2 | no path below 0.5 ns | shell 80, engine 0, boundary 0 | 783 |
| 4 | 119.01 | 128.58 | -0.015 ns, 1 | no path below 0.5 ns | shell 86, engine 0, boundary 0 | 834 |

Every run met every clock, its shell equalled the lock (21,174 cells) and
its floorplan check passed; the floorplan check with the reset reach fails
on the release run of forward seed 2 (187 registers beyond 140 tiles).
Router1 took about 1.8 times as long as in the release runs (367 to 475 s).

Not run here: the proximity variant, which met setup with the skew on all
four seeds without the rule, and the other release checks.
