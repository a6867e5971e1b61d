# Shell lock made from release 1.4's lock

## Cause

Release 1.5's lock (f99c6a9a…, 21,169 cells) came from a fresh placement of
the revised shell, not from the placement that its unchanged cells already
had. That placement left many shell cells outside the box of the cells they
are wired to, which lengthens every path through them. The scheduler's path
from the sample strobe to the cube write enables crossed the die and back
(X59/Y72 to X30/Y44 to X41/Y57 to X63/Y77), and cube bank registers sat up to
48 tiles from their RAMs. Counted by `flow/detour.py` on each lock packed as
CI packs it (shell cells only, nets of at most 32 pins):

| Lock | Shell cells more than 8 tiles outside their box | Largest, tiles |
|---|---|---|
| release 1.4 (88e29c7) | 205 | 27 |
| release 1.5 (0584605) | 772 | 37 |
| this lock (c802dd6) | 0 | 8 |

## Run

`make shell-lock SHELL_PRIOR_COMMIT=c25ae97` on c91b323, forward seed 1:

```
shell_prior: 15979 of 21169 shell cells matched (7765 by name, 8214 by connections;
  shell cells by name 14158, dropped 6999, by connections 8129, by matched connections 561,
  by connections 119, by matched connections 11), 5190 left to the placer
floorplan: 13705 shell cells bound at their place in build/prior/prior-c25ae97.txt, 7464 left to the placer
floorplan: repair round 1, 210 shell cells more than 8 tiles outside the box of their shell
  neighbours, 206 moved, 0 on a chain or paired with the engine, 0 without a free valid slot, 0 left
PASS: 0 of 21130 cells more than 8 tiles outside the box of their neighbours and movable,
  0 held by slice rules, largest 8
```

Release 1.4's commit was built in `build/prior` from `git archive` and its
forward variant packed with its own lock. Of the 14,158 names that both
shells share, 6,999 belonged to cells whose neighbours disagreed, because
Yosys names a LUT after a net and the revision renamed cells in blocks that
did not change (the framer among them). Matched cells whose packed group was
not matched whole were left to the placer, so 13,705 cells were bound. The
second pass binds the whole shell as the first placed it and repairs it
without placing the engine; it took about a minute, the first pass about
eight. The shell netlist is unchanged (SHA-256 `f99c6a9a…`). The lock holds
18,148 BELs that release 1.4's lock also used.

## Checks

The detour check runs in CI on the committed lock, packed with the floorplan
as every run packs it, and passes (largest 8 tiles). With `--limit 5` the
same lock fails on 206 cells, and the release 1.5 lock fails at the limit of
8 on 772. The flow tests of the check, the matching and the repair were
written apart from the scripts (`tests/flow/test_detour.py`,
`test_shell_prior.py`, `test_detour_repair.py`); two defects they found
(I/O cells missing from the detour bands, the repair failing when imported)
were mended before the lock was used.

The lock's effect on timing is in `runs/pnr-16` and `runs/release-9`.
