# Tile model on the release 1.3 runs

The new hold and setup check (specification section 18) ran on the eight
routed runs of release 1.3 (commit c8ff8ab, `runs/release-6`), whose folders
were still in the build cache. It is the baseline for the engine fixes.
The check took 36 s per run. No run was placed or routed again.

The every-pair figure is the same path as before. Release 1.3 reported it as
-0.180 ns because OpenSTA's end report printed two decimals; with four it is
-0.183 ns, the figure that the earlier placement study gave for the worst
path crossing tiles, so the two hold figures of the plan were one path.

| Run | Every pair: worst ns, endpoints | Tile model hold: worst ns, endpoints | Engine, shell, engine to shell | Passing only by sharing a tile | Tile model setup |
|---|---|---|---|---|---|
| forward-s1 | -0.183, 2,481 | -0.183, 278 | 199, 72, 7 | 2,199 | no path below 0.5 ns |
| forward-s2 | -0.183, 2,491 | -0.183, 330 | 242, 86, 2 | 2,161 | no path below 0.5 ns |
| forward-s3 | -0.183, 2,446 | -0.183, 313 | 222, 82, 9 | 2,133 | no path below 0.5 ns |
| forward-s4 | -0.183, 2,455 | -0.183, 326 | 249, 71, 6 | 2,125 | no path below 0.5 ns |
| proximity-s1 | -0.141, 2,515 | -0.119, 324 | 234, 81, 9 | 2,191 | no path below 0.5 ns |
| proximity-s2 | -0.183, 2,442 | -0.183, 330 | 239, 77, 14 | 2,112 | no path below 0.5 ns |
| proximity-s3 | -0.183, 2,366 | -0.183, 285 | 194, 85, 6 | 2,081 | -0.351, 3 |
| proximity-s4 | -0.183, 2,469 | -0.183, 304 | 217, 77, 10 | 2,165 | no path below 0.5 ns |

No shell-to-engine pair missed on any run. Every path below 0.5 ns ended in
one path per endpoint on these runs, so the worst path per endpoint would have
given the same counts here.

## Kinds of path (forward seed 1)

```
  kind of path, violations                                  count  worst slack ns
  TRELLIS_FF Q to TRELLIS_FF M                                199          -0.098
  TRELLIS_FF Q to TRELLIS_COMB WAD                             60          -0.117
  TRELLIS_FF Q to DP16KD DIB                                   11          -0.045
  TRELLIS_FF Q to DP16KD ADA                                    6          -0.102
  TRELLIS_FF Q to DP16KD ADB                                    1          -0.183
  TRELLIS_FF Q to TRELLIS_COMB WD                               1          -0.038

  passing only by sharing a tile, by class and kind         count
  engine           TRELLIS_FF Q to TRELLIS_FF M              1465
  shell            TRELLIS_FF Q to TRELLIS_FF M               440
  engine           TRELLIS_FF Q to TRELLIS_FF DI              174
  shell            TRELLIS_FF Q to TRELLIS_FF DI               76
  engine to shell  TRELLIS_FF Q to TRELLIS_FF M                42
  shell            TRELLIS_FF Q to TRELLIS_FF CE                2
```

Every miss is a register driving a synchronous input directly, with no logic
between. The plan expected only the lanes' table RAM addresses and the FFT
delay-line write slots. The largest group is the plain register-to-register
connection between two tiles (0.402 ns without skew), in every unit of the
engine and of the shell. The engine has about 7,300 such source nets per
variant, and which of them end up between two tiles depends on placement.

## Shell

The shell misses on 71 to 86 endpoints per run, worst -0.102 ns, with the
same kinds: cube bank write enables into their EBR addresses, register page
read data into the bridges, deserializer shift registers, scheduler sample
registers. The shell netlist and placement are bound to the committed lock
(SHA-256 e769da59...), and nextpnr has no minimum-delay routing, so no
change within this work can add delay to them.

## Setup

Only proximity seed 3 has setup paths below 0.5 ns: three bits of the
detector's previous-row RAM output into `u_detect.previous_held`, worst
-0.351 ns with the skew (0.149 ns without, as nextpnr reported).

## Not checked here

The boundary pairs were not yet tied to placement, and no engine fix was in
these runs.
