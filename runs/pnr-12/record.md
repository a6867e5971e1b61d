# Adaptive detection on the committed lock, third attempt

`make -j 8 release-pnr` ran on the engine with the three-cycle window answer,
the broadcast window register and the lagging profile complete flag
(3112c3e), both variants on
seeds 1 to 4 with the committed lock bound and `--placer static`. Six runs
had routed when the release run of the same RTL was started, and the run
was stopped to give the release the machine. nextpnr is deterministic for
the same netlist, constraints and seed, so the release run's place and
route of the same commit completes these figures (`runs/release-5`).

| Run | proc (112.51) | nextpnr, s |
|---|---|---|
| forward-s1 | 125.87 | 990 |
| forward-s2 | 126.10 | 994 |
| forward-s3 | 118.37 | 1,390 |
| forward-s4 | 116.54 | 1,411 |
| proximity-s1 | 125.08 | 1,009 |
| proximity-s2 | 125.42 | 1,057 |
| proximity-s3 | still routing | — |
| proximity-s4 | still routing | — |

Every routed run met the proc clock, by 3.6 to 12.1 %, where the second
attempt (`runs/pnr-11`) had met it on three forward seeds only. The nextpnr
column is nextpnr's whole run time, with a CI rehearsal sharing the machine.
