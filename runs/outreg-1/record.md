# EBR output registers in the engine netlist

Yosys maps every inferred block RAM with REGMODE NOREG, whose clock to
output is 4.07 to 4.26 ns in the Trellis speed-8 database, and the engine
reads every RAM into a plain register of the RAM's clock. The placer puts
that register near its loads, so the RAM read path carries the slow clock to
output and a long route. The proximity seed 4 run with the hold delay cells
failed the proc clock on exactly such a path
(`u_detect.capture_ram.0.0.DOB5 -> u_detect.sweep_held_TRELLIS_FF_Q_23.M`,
4.26 ns clock to output and 5.11 ns of routing, 106.70 MHz against 112.51).
`flow/ebr_output_register.py` now moves each such register into the EBR's
output register after the hold delay cells, under the rules of
specification section 18.6. Nothing here was placed or routed at full size.

## Registers moved

The step moves 569 registers in each variant.

| RAM | Forward | Proximity |
|---|---|---|
| `g_lane[0..7].u_lane.table_ram.0.0`, 36-bit | 8 × 34 | 8 × 34 |
| `u_detect.capture_ram.0.0`, `.0.1` | 36, 8 | 36, 8 |
| `u_detect.delay_ram.0.0`, `.0.1` | 36, 6 | 36, 6 |
| `u_detect.previous_ram.0.0`, `.0.1` | 36, 6 | 36, 6 |
| `u_detect.record_ram.0.0`, `.0.1`, `.0.2` | 36, 36, 24 | 36, 36, 24 |
| `u_detect.column_ram.0.0` | 24 | 24 |
| `u_detect.window_even_ram`, `window_odd_ram` | 24 each (36-bit) | 18 + 6 each (18-bit port B) |
| `u_detect.late_ram.0.0`, 1-bit port B | 1 | 1 |
| Read ports | 21 | 23 |

The ports left alone, by the first reason found:

| Reason | Forward | Proximity | RAMs |
|---|---|---|---|
| flip-flop with a clock enable | 8 | 16 | FFT delay lines of stages 0 and 1 |
| 36-bit port A without the read clock | 1 | 9 | correction ROM, stage 2 twiddle ROMs |
| DO bit with more than one load | 2 | 2 | profile table, phasor table |
| DO bit into logic | 1 | 5 | gather list, accumulator and window RAMs |

The linked netlists change as listed below (`build/synth/linked-*.stat`).

| Cells | Forward before | Forward after | Proximity before | Proximity after |
|---|---|---|---|---|
| LUT4 | 35,644 | 35,644 | 36,744 | 36,744 |
| TRELLIS_FF | 32,671 | 32,102 | 33,518 | 32,949 |
| DP16KD | 148 | 148 | 170 | 170 |

## Timing figures

A small design (`tests/cases/flow/ebr_output_register/outreg_timing.v`) was
placed and routed with nextpnr-ecp5 0.11 (`--85k --package CABGA381
--speed 8`). Its SDF gives the database figures for each REGMODE:

    (INSTANCE narrow_outreg)  (IOPATH CLKB DOB0 (679:698:718) (679:698:718))
    (INSTANCE narrow_noreg)   (IOPATH CLKB DOB0 (4246:4254:4263) (4246:4254:4263))
    (INSTANCE wide_outreg)    (IOPATH CLKB DOA0 (698:718:738) (698:718:738))

At 36 bits nextpnr times DOA from CLKB with the REGMODE_A figure. The test
`test_nextpnr_outreg_timing` repeats this and failed once with the first RAM
set back to NOREG.

## Checks

| Check | Result |
|---|---|
| Netlist smoke test, forward | `forward_full, 207 passed, 0 failed, 211 s` |
| Netlist smoke test, proximity | `proximity_full, 267 passed, 0 failed, 259 s` |
| Netlist smoke self-test, forward | the planted map bit caught (`FAIL transmit frame 1 ... differs from expected`) |
| Engine netlist check, both variants | 569 registers counted; the netlists without the step fail with 21 and 23 ports left |
| Flow tests | 400 passed |
| `make ci-pack` | both variants 102 checks, 21,174 shell cells equal across forward, proximity and stub |

The smoke test ran the linked netlists of commit 06b659d, built with
`TB_JOBS=2` side by side (1,867 s and 1,357 s to build).

## Not checked

The timing gain was not measured, because no full-size run was placed or
routed. What OCE, RST and the power-up state do to the output register, and
which port's controls act on the DOA half at 36 bits, was not confirmed on
silicon or in a vendor document. The step only converts ports on which those
questions cannot change the result, and the gate-level model stops on any
other 36-bit use. The delay cells behind the moved registers were kept,
though an EBR output register launches 0.35 ns later than a flip-flop.
