# CI time without full-size place and route

CI no longer places and routes. Each variant's linked netlist is packed with
`nextpnr-ecp5 --pack-only` and the real LPF files, and the constraint check
reads the packed I/O cells and the clock constraints from the log. Full-size
placement, routing and bitstreams stay in `make pnr` and `make release-pnr`.

The suite was run as CI runs it (`.ci/run` on a fresh clone of commit
90e4e2c, `build/` empty, an empty `HOME`) while seven other jobs loaded the
machine (load average 14 on 15 cores). Each recipe line was timed by a
wrapper shell passed through `MAKEFLAGS`.

| Figure | Before (stop CI, seed race) | This run |
|---|---|---|
| CI wall time | 2,231 s | 636 s |
| Place and route, both variants | most of the run | none |
| `ci-pack` (pack and check, after synthesis) | — | 35 s |

The longest recipe lines, all run side by side under `make -j 6`:

| Recipe | Wall time |
|---|---|
| planted-fault run (`tests/mutation/run.py`) | 600 s |
| engine netlist test (`tests/engine/run_netlist.sh test`) | 337 s |
| top-level testbench, all CI cases (`tests/top/run.sh`) | 284 s |
| ECP5 primitive unit tests | 242 s |
| engine unit tests | 174 s |
| link block testbench | 160 s |
| forward engine synthesis | 157 s |
| proximity engine synthesis | 139 s |

The planted-fault run sets the critical path: it starts at once and ends last.
The sum of all recipe lines is 3,630 s, so the suite needs the six parallel
jobs to stay within twenty minutes.

## After the fixes of the scheduler, link, Ethernet and engine

The same measurement on commit e65c1c1, which adds the scheduler block
testbench, the Ethernet netlist test, 19 top-level cases, lint of every
variant with six refused builds, and the flow tests of the shell lock and
comparison, took 935 s (load average 4 to 14, two full-size place and route
runs beside it). An intermediate run on commit 135cc59 took 1,029 s under a
heavier load.

| Recipe | 90e4e2c | e65c1c1 |
|---|---|---|
| CI wall time | 636 s | 935 s |
| planted-fault run | 600 s | 893 s |
| top-level testbench | 284 s | 322 s |
| engine netlist test | 337 s | 318 s |
| link block testbench | 160 s | 282 s |
| ECP5 primitive unit tests | 242 s | 254 s |

The planted-fault run is still the critical path. Its rows rerun the link
and control testbenches on mutated copies under Icarus, so its time follows
the link testbench, which grew with the self-restart cases.

## Commit 6e3e92d

A clean clone of commit 6e3e92d, which adds the numbering restart, the MISO
output enable, the input delays, the committed shell lock and its checks,
the hold, crossing, budget, coverage, four-state and netlist scripts with
their flow tests, and seven top-level cases, ran `.ci/run` with an empty
`HOME` in 762 s (12 min 42 s), beside the first release run (eight
place and route runs, the full-length runs and the coverage run; load
average 8 to 27). Every step passed: 51 top-level cases, 34 planted faults
of the testbench self-test, 129 flow tests, 303 model tests and the four
rows of the planted-fault run, which took 728 s and is still the critical
path. A run on commit 54909a1 took 794 s.

The same measurement on commit 0a8ab1c, the release record on top of the
release commit cf4a7be (documents and the netlist smoke test, which CI does
not run), took 770 s on an otherwise idle machine, and every step passed.

## Release 1.1

A clean clone of commit 9b5339a, the release 1.1 record on top of the
release commit 8054cd5, ran `.ci/run` with an empty `HOME` on an otherwise
idle machine in 727 s (12 min 7 s), and every step passed: 66 top-level
cases and one listed known miss, the engine testbench and its self-test
(5 planted faults), the testbench self-test and the five rows of the
planted-fault run, which took 686 s and is still the critical path. The same
suite on commit 4e94b71, beside the first release attempt (eight place and
route runs, load average up to 35), took 985 s, of which the planted-fault
run took 944 s.

## New build machine

The build machine was replaced by one with Debian 13 and 15 cores, with the
same tool versions. A clean clone of 3ef0286 ran `.ci/run` with an empty
`HOME` in 360 s, and a clean clone of 8864095, which adds the stricter
release checks, the engine cases `halves` and `meet`, the hold placement
analysis and their tests, in 380 s (6 min 20 s) on an otherwise idle
machine. Every step passed: 66 top-level cases and one listed known miss,
the engine testbench's ten cases and its self-test (8 planted faults), 291
flow tests, 464 model tests, the testbench self-test (38 plants) and the
five rows of the planted-fault run, which took 359 s and is still the
critical path.

## Release 1.2

The shell revision made the control testbench simulate the PHY's full reset
width and wait (146 ms of ctrl time), which took about 4.5 minutes under
Icarus, and `make test` ran it three times, so `make -j 6 test` took 16
minutes. The planted-fault run now builds the control testbench with a
shortened PHY reset and wait, and only the control block's own run keeps
the full counts, which brought `make -j 6 test` back to 7.7 minutes on a
lightly loaded machine. A first clean clone, of a518846, failed in the top-level
self-test: the plant that moves MDIO 5 ns before an MDC rise was timed for
the 400 ns period and fell inside the 420 ns one, so no check caught it
(`MISSED  mutate_mdio_setup`). 0a4d0df times it from the PHY's sample for
420 ns, and a clean clone of it ran `.ci/run` with an empty `HOME` in 572 s
(9.5 min) while a release run shared the machine.
Every step passed: 84 top-level cases with no listed known miss, 45
self-test plants, 478 control and shell block checks and the six drawn rows
of the planted-fault run (the seventh is equivalent and not run), which took
549 s and is still the critical path.
A clean clone of 55aa6a8, the release 1.2 record on top of the release
commit 193a866, then ran `.ci/run` with an empty `HOME` on an otherwise idle
machine in 584 s (9.7 min), every step passing; the planted-fault run took
560 s of it.

## Release 1.3

Adaptive detection adds eight engine cases to the CI engine runs, eleven
top-level cases (two of them full-geometry cases of four frames), five
engine self-test plants and the planted-fault row M008. Four clean clones
ran `.ci/run` with an empty `HOME` while place and route runs shared the
machine:

| Commit | Time | Result | Cause and fix |
|---|---|---|---|
| first detector merge | 1.2 min, stopped | fail | lint: an unread bit of the detector's lead row address; declared unread |
| after the lint fix, ahead of the window access change | 12.2 min | pass | — |
| e9c6dd6 | 11.7 min | fail | engine self-test: the unguarded profile write plant no longer matched the registered access; plants moved to it |
| 4cc91d9 | 11.7 min | pass | 95 top-level cases, 20 engine plants, 578 model and 333 flow tests; the planted-fault run took 653 s and is still the critical path |

A fifth run, on a commit between the second and third, stopped when the
build disk filled up and is not counted. A clean clone of the release
commit 02dc213 then ran `.ci/run` with an empty `HOME` in 692 s (11.5 min)
while the release run shared the machine, every step passing: 95 top-level
cases with no listed known miss and the seven drawn rows of the
planted-fault run, which took 640 s.

The release was then made again on c8ff8ab, after the engine timing change
of `runs/pnr-13`, on a new machine (15 cores). A clean clone of 9d63f7c, the
release record of 02dc213, ran `.ci/run` with an empty `HOME` in 711 s
(11.9 min), and a clean clone of the new release commit c8ff8ab in 704 s
(11.7 min), both while the eight release-pnr runs of `runs/pnr-13` shared
the machine, every step passing in both: 95
top-level cases with no listed known miss and the seven drawn rows of the
planted-fault run, which took 655 and 657 s.
A clean clone of 00d9fde, the release records on top of c8ff8ab, then ran
`.ci/run` with an empty `HOME` in 800 s (13.3 min) with nothing else on the
machine, every step passing; the planted-fault run took 736 s of it. The
spread of the three runs on this machine, 704 to 800 s, is not explained by
load.

Release 1.4 is c25ae97. A clean clone of it ran `.ci/run` with an empty
`HOME` in 782 s (13.0 min) while `make release` of the same commit shared
the machine, every step passing, the engine netlist checks of the hold
delay cells and EBR output registers and the three-way shell comparison
included.

Release 1.5 is 0584605. A clean clone of 04444db, the tests of the three
shell mends on top of it, failed `.ci/run` in 1,039 s: eight crossing check
flow tests failed on routed test cases that still carried the old source
lines of the crossing library (fixed in 627f9a8, `runs/release-8`). A clean
clone of 627f9a8 then ran `.ci/run` with an empty `HOME` in 1,068 s
(17.8 min) while `make release` shared the machine, every step passing: 102
top-level cases with no listed known miss, 1,868 control testbench checks and
the seven drawn rows of the planted-fault run, which took 843 s of it and is
still the critical path.
A clean clone of 8a9df07, the release records and README on top, then ran
`.ci/run` with an empty `HOME` in 1,017 s (17.0 min) with nothing else on
the machine, every step passing. The planted-fault run took 901 s of it,
against 736 s on 00d9fde. Its reference run of the control testbench and
the planted row caught there now carry the domain-reset sweep, about 25 s
each; the rest of the difference was not traced.

Release 1.6 is faf0c15. A clean clone of 315d3f6, its records and README on
top, ran `.ci/run` with an empty `HOME` in 1,113 s (18.6 min) with nothing
else on the machine, every step passing, the new detour check of the
committed lock (largest 8 tiles) and the 56 flow cases of the lock run and
the repair included. The planted-fault run took 965 s of it, against 901 s
on 8a9df07 with the same RTL and testbenches; the difference was not traced.
