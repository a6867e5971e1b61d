# Hold delay cells on the engine's direct register connections

Under the tile model of clock skew, two slice registers of one PLC tile
share one clock arrival, and every other pair of clocked cells gets the
whole assumed primary clock skew of 0.500 ns. The release 1.3 runs miss
hold inside the engine only on direct connections from an engine flip-flop
into a synchronous input of another clocked cell. Which pairs share a tile
depends on placement alone, so `flow/hold_delay.py` puts one LUT4 delay cell
(Z = A, B, C and D tied to 0, `keep`) on every such net of every engine
netlist, whatever the placement. Nothing here was placed or routed.

## Sizing from the SDF of the release 1.3 runs

`sizing.py` (this folder) reads the SDF and the routed netlist of one run
with `flow/sdf.py` and takes, per capture pin, the least delay of every arc
that a path through a delay cell can use. Its output for each of the eight
runs is in `sizing-<run>.txt`; the runs are
`/var/cache/stade-rdp/rel9/build/pnr/<run>` (read only). The figures common
to all eight runs:

| Arc | Least delay (ns) |
|---|---|
| TRELLIS_FF CLK to Q | 0.329 |
| LUT A, B, C or D to F | 0.153 |
| flip-flop Q to a LUT input, same tile | 0.121 |
| flip-flop Q to a LUT input, another tile | 0.273 |
| LUT F to the DI of its own slice's flip-flop | 0.024 |
| hold of a flip-flop's M / DI | 0.231 / 0.232 |
| LUT RAM write: RAMW output to the LUT RAM's WAD / WD | 0.048 |
| hold of a LUT RAM's WAD / WD / WRE | 0.278 / 0.224 / 0 |
| hold of a DP16KD ADA / ADB / DIA / DIB / CEB / WEA | 0.005 / 0.086 / 0.030 / 0.197 / 0.071 / 0.088 |

Slack = arrival − hold − skew, with the skew 0 only when source, delay cell
and capture sit in one PLC tile (S = L = C). Each placement of the delay
cell gives one sum; the least of them is the row's figure.

Flip-flop into flip-flop. Direct, in two tiles: 0.329 + 0.304 − 0.231 −
0.500 = −0.098 ns (forward-s1's least Q to M route 0.304; forward-s3 has a
route into M of 0.195 from another tile, −0.207 ns). With the delay cell the
packer can put the LUT into the capture flip-flop's slice, on DI, and the
hop after the LUT is then 0.024 ns, not a routed hop of about 0.26 ns:

    0.329 + 0.273 + 0.153 + 0.024 − 0.232 − 0.500 = +0.047 ns

This is the smallest flip-flop case in all eight runs. The delay cell in the
source's tile and the capture elsewhere gives 0.329 + 0.121 + 0.153 + 0.195
− 0.231 − 0.500 = +0.067 ns with forward-s3's shortest route into M.
Against forward-s1's direct path of 0.304 ns the packed pair adds
0.273 + 0.153 + 0.024 − 0.304 = 0.146 ns, not about 0.27 ns: that figure
assumes a routed hop after the LUT, which the DI path of a packed pair
avoids. It is still enough.

Flip-flop into a DP16KD (never in a PLC tile, so always with skew; the
least route from any slice output to the pin, delay cell in the source's
tile):

    ADB: direct 0.329 + 0.050 − 0.086 − 0.500 = −0.207 ns (forward-s4)
         one LUT 0.329 + 0.121 + 0.153 + 0.050 − 0.086 − 0.500 = +0.067 ns
    DIB: direct 0.329 + 0.128 − 0.197 − 0.500 = −0.240 ns (forward-s2)
         one LUT 0.329 + 0.121 + 0.153 + 0.128 − 0.197 − 0.500 = +0.034 ns

Flip-flop into a LUT RAM write input (through the TRELLIS_RAMW, whose input
to output delay is 0):

    D1 (WD2): direct 0.329 + 0.093 + 0.048 − 0.224 − 0.500 = −0.254 ns (forward-s1)
              one LUT 0.329 + 0.121 + 0.153 + 0.093 + 0.048 − 0.224 − 0.500 = +0.020 ns
    C1 (WD0): one LUT +0.051 ns; every WAD pin +0.152 ns or more; WRE +0.314 ns

The 0.093 ns route into D1 comes from a LUT in the next row (X70/Y17 into
the RAMW at X70/Y16 in forward-s1), so it is a real route, not a same-tile
one. Least figure with one delay cell, per pin, over the eight runs:

| Capture pin | Direct, least | One LUT, least |
|---|---|---|
| DP16KD ADA | −0.102 | +0.172 |
| DP16KD ADB | −0.207 | +0.067 |
| DP16KD DIA | −0.116 | +0.158 |
| DP16KD DIB | −0.240 | +0.034 |
| DP16KD CEB / WEA | +0.069 / +0.227 | +0.343 / +0.501 |
| flip-flop M, DI | −0.207 | +0.047 |
| LUT RAM WRE | +0.040 | +0.314 |
| RAMW A0 / B0 / C0 / D0 (WAD) | −0.122 at worst | +0.152 at worst |
| RAMW A1 / B1 / C1 / D1 (WD) | −0.254 at worst | +0.020 at worst |

One LUT is therefore enough for every pin on the arc minima seen in eight
runs, with the least margin +0.020 ns (LUT RAM write data). A bound that
takes the shortest route seen into any EBR pin (0.050 ns, an address pin)
with the largest EBR hold (0.197 ns, DIB) gives −0.044 ns; no DIB route
shorter than 0.128 ns occurs in the eight runs, so that bound is not met by
any routed path, but nothing keeps the router from a shorter DIB route.

## Netlists

Engine netlists of the present RTL, `make synth` on the branch:

| Netlist | Delay cells | on flip-flops | on input ports | Inputs moved |
|---|---|---|---|---|
| forward | 7,310 | 7,263 | 47 | 7,795 FF DI, 1,102 DP16KD (306 ADA, 185 ADB, 357 DIA, 245 DIB, 8 CEB, 1 WEA), 1,066 LUT RAM (840 WAD, 82 DI, 144 WRE) |
| proximity | 7,427 | 7,380 | 47 | 7,860 FF DI, 1,472 DP16KD (450 ADA, 305 ADB, 435 DIA, 251 DIB, 24 CEB, 7 WEA), 720 LUT RAM (576 WAD, 144 WRE) |
| stub | 302 | 0 | 302 | 302 FF DI |

No sink was on another clock. The independent recount of
`tests/engine/check_netlist.py --hold-delay` finds 9,963 direct
connections in the forward netlist without the step (equal to the inputs
moved above), and none with it.

LUT cost, from the Yosys `stat` of the linked netlists
(`build/synth/linked-<variant>.stat`):

| Linked netlist | LUT4 before | LUT4 after | Added |
|---|---|---|---|
| forward | 28,177 | 35,487 | 7,310 (+25.9 %) |
| proximity | 29,438 | 36,865 | 7,427 (+25.2 %) |
| stub | 7,009 | 7,311 | 302 |

nextpnr's count before packing (`build/ci/forward/pack.log`) is 53,399
LUT4 of 83,640 (63 %) forward with the delay cells. The routed release
runs placed 47,246 LUT4 forward and 48,839 proximity, so the delay cells
take them to about 54,600 and 56,300, 65 % and 67 % of the device.

Every delay cell survives the link (`link.tcl` flattens only) and
`nextpnr-ecp5 --pack-only` in `make ci-pack`: 7,310 forward and 7,427
proximity `TRELLIS_COMB` cells named `*_hold_delay` in both the plain and
the lock-bound packs and 302 in the stub's, each with `INITVAL`
1010101010101010 and only A connected (the packer folds the tied inputs).
The boundary check passes on all three linked netlists, and the packed
shell is equal across forward, proximity and the stub (21,174 cells).

The gate-level smoke test (`bash tests/netlist/run.sh forward` and
`proximity`, run apart with `TB_JOBS=6`) passes on the linked netlists with
the delay cells (7,310 and 7,427 `LUT4` instances in `netlist.v`):
`forward_full` 207 passed, 0 failed (240 s after a 1,237 s build) and
`proximity_full` 267 passed, 0 failed (271 s after 1,118 s).

## Not shown

Hold and setup on routed runs with the delay cells: no place and route was
run here. The delay cells add a LUT and a hop to about 10,000 paths that
were direct; their setup slack is unknown until the next routed run, and
so is the router's time with 7,300 more cells.

The sizing holds under the tile model only. `flow/hold.py` on this branch
still puts the 0.500 ns skew on every pair as hold uncertainty, and with it
a delay cell packed on DI with its source in the same tile gives 0.329 +
0.121 + 0.153 + 0.024 − 0.232 − 0.500 = −0.105 ns, so the release hold rows
pass with the delay cells only once the check uses the tile model. The
shell's own misses (the control block's bridges on ctrl_clk, eth_rxc,
link_sclk and tx_clk in the release runs) are untouched: the shell is
locked.
