# stade-rdp

stade-rdp is a radar Doppler processor for the LFE5U-85F FPGA (speed grade 8,
CABGA381). It receives range-transformed chirps from the sensor head over a
six-pair LVDS link, stores each frame as a cube of 49,152 complex samples in
96 block RAMs, and runs an eight-lane Doppler pass: corner-turn read, window,
radix-2² FFT, TDM phase correction with per-channel gain and phase
calibration, CORDIC magnitude and non-coherent channel sum. The host loads
the calibration factors over the register bus, and the engine folds them into
a coefficient table of its own in every lane. The range-Doppler map and a list of up to 256 detected cells with their
corrected channel vectors leave as UDP datagrams over gigabit RGMII, and the
vehicle controller reaches the register bus over SPI.

One SystemVerilog source builds two variants, selected by the engine parameter
`VARIANT`, which takes the macro `RDP_VARIANT` given on every lint, simulation
and synthesis command line. The engine has no default and refuses any other
value:

| Variant | Transmitters | Chirps per transmitter | Range bins |
|---|---|---|---|
| forward (1) | 2 | 32 | 192 |
| proximity (2) | 3 | 64 | 64 |
| test (0, simulation only) | 2 | 8 | 8 |

The documents are in `doc/`: the specification (`specification.rst`), the
interface description (`interface.rst`), the design review table
(`design_review.rst`) and the generated pin table (`pins.rst`). Run records
are in `runs/`.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | shell (`rtl/shell`, `rtl/top`, `rtl/common`) and engine (`rtl/engine`); file lists `rtl/shell.f`, `rtl/engine.f` |
| `sim/ecp5/` | behavioural models of the ECP5 primitives that Yosys does not model |
| `model/` | bit-exact Python model, double-precision reference, stimulus generator and their tests |
| `formal/` | Murphi models of the frame ownership protocol |
| `constraints/`, `flow/` | pin plan, clock constraints, the committed shell lock, synthesis, place and route, release checks |
| `tests/` | testbenches and test cases (`tests/cases/` written here, `tests/fixtures/` taken from elsewhere) |

## Build and test

The tools are those of the build machine: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11, ecppack, OpenSTA 3.1 (`sta`, for the hold check), Verilator
5.046, Icarus Verilog 13 and Python 3.11 with numpy and pytest. `.ci/run`
checks for them and installs pytest and numpy.

Test command (CI runs exactly this):

    make -j 6 test

It lints every variant (and checks that a build without a valid variant is
refused), checks the documents, runs the model tests, the flow scripts' tests,
the primitive and engine unit tests, the engine, link, scheduler, Ethernet
and control testbenches, the top-level testbench (every test-geometry case,
a proximity case of the calibration's commit timing, and one full forward
and one full proximity case of two frames each with and without a
calibration), the planted-fault self-tests of the engine and top-level
testbenches and the planted-fault run. It then synthesizes and links both variants, packs each linked netlist for the device
with `nextpnr-ecp5 --pack-only` and the real LPF files, and checks every port's
ball, bank and I/O standard and every clock constraint on the packed result.
CI does no full-size placement or routing.

Other targets, all outside CI:

| Target | What it does |
|---|---|
| `make model` | runs the Murphi models with rumur (`apt-get install rumur`) |
| `make fullrate` | both variants at full geometry and the sensor's timing in Verilator, each at both ends of the clock tolerances (link clock and `eth_rxc` 150 ppm fast and slow against the board oscillator's clocks), at nominal clocks and with the link clock and `eth_rxc` drifting from 150 ppm slow to 150 ppm fast; five frames, two link stops and a commit of calibration factors and a threshold profile during a pass per run, checked against the model and with a probe on the link FIFO fill, with its checks' planted-fault self-test (about 6 minutes) |
| `make coverage` | every testbench rebuilt with Verilator line coverage and all its cases run, the share of RTL lines hit reported per file and in total, failing below 90 % (about 10 minutes on four jobs) |
| `make four-state` | the top level under Icarus with unknown start values, a board reset and good-frames traffic, failing on any unknown output after the reset (`make four-state-selftest` plants a missing reset) |
| `make netlist-smoke` | the synthesized, linked netlist of each variant with Yosys's ECP5 cell models in the top-level testbench on its full-geometry case, about 80 minutes with both builds (`make netlist-smoke-selftest` plants a fault) |
| `make synth` | shell and engine syntheses and the link of both variants |
| `make shell-lock` | places the forward variant on the committed seed (placement only, fixed blocks bound) and writes the committed shell lock `constraints/shell_lock.txt`; no other target writes it |
| `make pnr` | places and routes both variants with the committed shell lock on the committed seed, checks each run's shell against the lock and the two variants against each other, and writes constraint, floorplan and lock checks, report, picture, SDF and bitstream |
| `make release-pnr` | the same on seeds 1 to 4, with each run's hold and clock-crossing reports and the seed verdict (committed seed and one other meet every clock, setup and hold) |
| `make release` | from a clean checkout: the full-length runs, the calibration acceptance tests, coverage, netlist smoke test, four-state run, `release-pnr`, the hold summary of every run, the interface budgets of the committed seed and the bitstreams, judged in one verdict table (`build/release/verdict.md`) in which every row gives its figure |
| `make hold-tiles` | places the launch and capture register of every endpoint of the release runs that misses hold with the assumed clock skew, and counts them by placement, by clock with the skew applied only between tiles, by slack without skew and by capture pin (`build/release/hold-tiles.txt`, every endpoint in `hold-tiles-endpoints.tsv`); figures only, outside the release verdict |
| `make ooc` | out-of-context place and route of one lane and the calibration build of each variant, the cube, the link path, the scheduler and the Ethernet block, a third above their clocks, on every seed of `OOC_SEEDS` (default 1) |
| `make pins` | regenerates `constraints/pins.lpf` and `doc/pins.rst` from the Trellis database |
| `make io-budget` | writes the routed I/O figures and interface timing budgets of a routed run (`IO_BUDGET_RUN`, a folder with `placed.json` and `routed.sdf`) into `doc/io_budget.rst` |

Results go to `build/`, which may be a link to a cache folder.

## Status

Release 1.1 is commit e90f6a8. It adds the channel calibration to release
1.0 (cf4a7be) with the shell netlist and the committed shell lock unchanged.
`make release` ran on it from a clean checkout with `build/` empty, and
every figure marked `runs/release-3` comes from that run; 13 of its 15
verdict rows pass, and the two hold rows fail on an assumed clock skew
(known issue 3). Its RTL, constraints and figures are those of the first
release 1.1 run on 8054cd5 (`runs/release-2`); the commits between add
stricter release checks and engine test cases. Other rows name the run or
test and commit that gave them. The commits after the release add the hold
placement analysis (`make hold-tiles`), documents and run records, and
simplify the engine self-test and the hold verdict's ranking without
changing what they report.

### Met

| Item | Figure | Source |
|---|---|---|
| Bit-exact output, both variants | every Ethernet frame byte equal to the model in 66 of the 67 top-level cases of the CI list (62 of the test geometry, a proximity case of the calibration's commit timing and two full-geometry cases per variant, one of them calibrated); the other is the listed known miss of known issue 14 | top-level testbench, CI |
| Calibration at the engine | every output word equal to the model with random, identity and saturating factors and with factors whose table products lie exactly on a half, over every Doppler position (test geometry in CI, forward and proximity by hand), commits refused while a build is owed or a swap pending, a build restarted after a proc reset, factors at 1.0 after a ctrl reset, a build beside a pass and commits in the cycle of a FILL entry; bit 3 reads clear 71, 263 and 775 cycles after the accepted commit (`4 N_tx N_d` + 7) | engine testbench and its self-test |
| Calibration accuracy | with channel errors whose inverses span `|g|` 0.3 to 1.999 over the whole circle, every target's channel vector within 1° and 0.1 dB across all virtual channels and every Doppler bin centre in its range and Doppler bin (asserted by the model acceptance tests); over the calibration report's targets the worst spread is 0.047° and 0.007 dB, and the SNR of a full-scale target at `|g|` 0.3 is 61.69 dB forward and 60.88 dB proximity (channel sum, a target half a bin off centre) | model acceptance tests; `model/tools/snr_report.py --calibration` in `runs/release-3` |
| Uncalibrated output unchanged | factors of 1.0 + j0 give the uncalibrated output word for word (model, engine testbench), and all 51 cases of release 1.0 pass unchanged | model tests, engine and top-level testbenches |
| 60 dB quantization SNR | 68.9 dB worst on the corrected spectra, 64.3 dB on the accumulated sums, uncalibrated | model acceptance tests |
| Bins and phase within 1° | all 104 Doppler bin centres in their range and Doppler bins, worst phase error 0.016°, uncalibrated | model acceptance tests |
| Pass within 80 µs | 60.5 µs forward, 63.4 µs proximity with 256 cells listed (`PASS_CYCLES` 6,779 and 7,100), unchanged by a table build during the pass | top-level testbench; full-length runs of `runs/release-3` |
| Full-length runs at the sensor's timing | both variants at nominal clocks, at both ends of the clock tolerances and with the link clock and `eth_rxc` drifting from −150 to +150 ppm within the run, each with a calibration committed during a pass; 608 of 608 Ethernet frames equal to the model, the last datagram at most 260.9 µs after its chirps, link FIFO fill at most 1 of 512 | `runs/release-3`; `runs/fullrate-3/record.md` |
| Stopped link clock | next frame equal to the model after a stop mid-frame, between frames and during the pass; mid-frame and during a pass also at full length | top-level testbench, full-length runs |
| Recovery and reset cases | CRC, length and header errors, lost headers, repeated, corrupted and restarted frame numbers, missing chirp, overrun, gearing slips with the link's own restart, link, proc and eth_tx soft resets at chosen points of the output handshake, board resets at four phases of a byte, a late PLL A, register access in and after each reset, MISO released while deselected; each domain's reset in mid-build and in mid-traffic with a calibration loaded, and factor writes and commits swept across the first cycles after each release | top-level, link, scheduler, Ethernet and control testbenches |
| Protocol model | scheduler 9.5 million, its numbering restart configuration 26.8 million and pipeline 1.4 million states, no violation; all 42 mutated models caught; every counterexample of the protocol as first stated has a named directed case, and the three overlaps that the restart configuration found are known issue 7 | `runs/model-check.md` |
| Every clock met (setup), committed seed and three others | all eight runs (two variants, seeds 1 to 4) meet every clock; seed 1: forward proc 126.92, eth_tx 154.77, link 175.47, eth_rx 153.21, ctrl 129.94 MHz; proximity proc 122.04, eth_tx 156.59, link 183.42, eth_rx 145.99, ctrl 132.31 MHz; smallest setup slack 0.655 ns (forward seed 3, proc); no allow-fail or allow-unconstrained option | `runs/release-3` |
| Hold without clock skew | all eight runs, worst 0.260 ns; nextpnr's own check clean | `runs/release-3` |
| Shell unchanged and kept | shell netlist equal to release 1.0's (SHA-256 `ad1b52a4…`); every run's 20,480 shell cells equal to the committed lock (`constraints/shell_lock.txt`, placed from c5d70c0, unchanged) and to the other variant's on the same seed, in name, type, parameters and location | `runs/release-3` |
| Every port on its pin and standard | every port's ball, bank, I/O standard, direction and clock constraint checked on the packed and the routed design | constraint check, CI and `runs/release-3` |
| Clock domain crossings | 643 crossing endpoints in 92 groups, each a listed crossing of specification section 12, every bounded crossing within its bound, in all eight runs | `runs/release-3` |
| Interface timing budgets | every margin positive, the smallest 0.280 ns (RGMII transmit), with the assumed figures marked (specification section 17) | `runs/release-3` |
| Floorplan | every cube EBR, lane EBR, table RAM and lane multiplier in its band, each table RAM within 16 tiles of its correction multipliers (216 anchored cells forward, 232 proximity) | `runs/release-3` |
| 90 % line coverage | 96.1 % of the 2,714 RTL lines with a coverage point, over every testbench and case but the listed known miss (150 runs) | `runs/release-3` |
| Linked netlist at the top | `forward_full` and `proximity_full` bit-exact on the synthesized, linked netlists with Yosys's ECP5 cell models | `runs/release-3` |
| Known outputs after the board reset | no unknown value at any output from the end of the board reset through 241 µs of good-frames traffic, with every register unknown at the start except the power-up values listed in `tests/fourstate/power_up.txt` | four-state run, `runs/release-3` |
| Bitstreams | all eight runs packed | `runs/release-3` |
| Out-of-context unit timing | both lanes and both table builds a third above the proc clock on seeds 1 to 3 (lowest 161.06 MHz against 150) on the lane and build RTL of the release | `runs/ooc-3/record.md` (commits e6b6a1c, 74d4ba9) |
| CI within twenty minutes | 6.3 min (380 s) on a clean clone of 8864095 with `build/` empty and an empty `HOME` on the present machine; 12.1 min (727 s) on 9b5339a on the previous one; no full-size place and route in CI | `runs/ci-time/record.md` |

### Not met or not shown

| Item | State |
|---|---|
| Hold with clock skew | every release run misses hold with the assumed primary clock skew of 0.500 ns: worst −0.240 ns, 1,398 to 1,597 endpoints per run; the runs pass only below 0.260 ns of skew, and the seed verdict fails with them; with no skew between registers of one tile, 178 to 240 endpoints per run still miss, worst −0.183 ns (known issue 3, `runs/release-3`) |
| Interrupt at a proc reset | a map posted as the proc reset asserts is sent without its `IRQ_STATUS` bit; the case is a listed miss and the fix is in the frozen shell (known issue 14) |
| Shell in regions | the shell lies where the forward placement put it, spread over the lower half of the die; only the cube EBRs, lane EBRs, table RAMs and lane multipliers are held in their bands (known issue 1) |
| Out-of-context link path on every seed | the link path's proc side reaches 137.25 MHz on seed 3 against 150 (known issue 2) |

## Known issues

Missed targets, failing or missing checks and unbuilt parts, each with its
reason.

1. **Shell not held in regions.** nextpnr's static placer applies region
   constraints only in its final legalisation, which did not finish in 35
   minutes with shell regions, and a shell compressed into regions missed
   every clock by about half in the placement estimate (`runs/pnr-4`). The
   committed lock therefore holds the shell where the forward placement put
   it, with shell cells in every lane band (5.2 % to 17.3 % of a band's LUT4
   sites, specification section 16.5). The exclusion of engine LUT RAMs
   beside bound flip-flops rests on a hazard that is not shown (R47).
2. **Routing time and margins.** Router1 took 289 to 407 s on the eight
   release runs of the present machine, a spread of 1.4 (`runs/release-3`),
   and 406 to 705 s on the previous one (`runs/release-2`). The smallest setup
   slack is 0.655 ns (forward seed 3, proc). The link path's proc side
   meets its out-of-context target on seeds 1 to 3 with 161.89 MHz or more
   since the scheduler's entry ring (`runs/ooc-5`). Its worst path is now
   the cube EBR's output into its bank register, which the free placer puts
   further from the EBR than the lock does on the device. The output
   register in the cube banks, which would remove it, is not made.
3. **Timing analysis limits.** Hold is computed by OpenSTA from nextpnr's
   SDF, in which the global and edge clock networks have no delay and the
   I/O registers no hold time. The hold check therefore applies a primary
   clock skew within the device of 0.500 ns to every clock as hold
   uncertainty, assumed because the data sheet's figure could not be read
   here. With it every release run misses hold by up to 0.240 ns on 1,398
   to 1,597 endpoints, on paths from one register straight into the next in
   the shell and the engine (`runs/release-3`, `runs/hold-skew-1`), and the
   runs pass only if the real figure is below 0.260 ns. The device-wide
   figure overstates the skew between neighbouring cells, for which the
   flow has no figure. `make hold-tiles` shows that 84 to 87 % of the
   violating endpoints join two registers of one tile, which take their
   clock from the same tile clock input, but with no skew inside a tile
   178 to 240 endpoints per run still miss, worst −0.183 ns: the lane's
   transmitter count into the coefficient table RAM's address, the FFT
   delay lines' write slot into LUT RAM write addresses, and register pairs
   one or two tiles apart in every clock domain, the shell's included. The
   shell is frozen and nextpnr has no hold repair for the device, so the
   paths are not changed. The crossing check matches crossings to
   specification section 12 by domain pair and cell type, not by signal,
   and cannot time the `ECLKSYNCB` stop and `CLKDIVF` reset, which have no
   timing arcs.
4. **Read-half order of 36-bit RAMs.** nextpnr lowers an instantiated
   PDPW16KD with the opposite read halves from Yosys's inferred 512 × 36
   RAMs. Every RAM is now inferred, so the design depends on Yosys's order
   alone, which is not confirmed on silicon (R32).
5. **RGMII pins at an eth_tx reset.** The pins change only at byte
   boundaries, so a cut frame carries on for up to three whole bytes after
   the reset asserts, and a reset shorter than four eth_tx edges (a glitch of
   `rst_n` or of PLL B lock) can leave the last byte at the pins in the first
   cycle after the release (interface description, section 4.1).
6. **Link self-restart.** Gearing faults are injected in the testbenches
   through the `ALIGNWD` ports of the primitive models, because those models
   do not turn a glitch on the pin into a gearing fault. A shift of every
   pair by whole bytes is not detected, no register gives the cause of a
   restart, the link restarts about every 44 µs while a fault lasts, and the
   idle bound of 4,096 link cycles is sized for N_r up to 192.
7. **Repeated frame numbers.** After the sensor head restarts its numbering
   at a number older than the last report, the first frame of the new
   numbering is dropped and named only by the reason-12 status, and the
   frames after it are processed. A single repeated frame, or a restart at
   the last reported number, is dropped without a report. Around a restart
   the two numberings overlap: a frame of the new numbering can be lost in a
   link gap without being named, and a report can name a frame that an
   earlier gap datagram covered (specification, section 8.4).
8. **Protocol model limits.** The pipeline model has no frame numbers and
   spaces link writes at least six cycles apart. The scheduler model's restart
   configuration restarts the numbering once per run, leaves out eth_tx
   resets, commits and the progress property and bounds the lag to three
   frames, because the full model with restarts did not finish within the
   five-minute limit. After a restart it does not check the two overlap
   effects of known issue 7.
9. **Test hooks.** Some top-level cases apply an eth_tx reset or a proc clock
   stall through internal signals rather than through SPI or a PLL, and the
   calibration cases set the `SOFT_RESET` bits directly and time resets and
   commits from the engine's frame control, register window and frame-output
   nets, so they depend on internal names. The full-length runs probe the
   engine's `build_owed` and `table_page`. The netlist smoke test keeps no
   descriptor handshake and no cube port write enable, and its `SOFT_RESET`
   probe drives nothing, so the top-level checks on them are not applied in
   the netlist run.
10. **Pin plan and budget assumptions.** Bank 8 has no ball free of a
    configuration function, so the SPI target uses D4 to D7 and CS1N and
    assumes SPI-flash boot from a 3.3 V flash. PLL A receives the reference
    over general routing (19 wires, 4.5 to 5.1 ns), which the assumed input
    jitter limit of the PLL covers; a dedicated path is described in
    specification section 3.1 and not built. The device figures of the
    interface budgets, the sensor head, board and PHY figures and the buffer
    delays are assumed, and nextpnr gives the clock networks and I/O buffers
    no delay, so the budgets rest on those assumptions (specification
    section 17). `spi_miso` has no pull, so its released level is the
    board's.
11. **Planted faults.** The table has five active rows, one of them in the
    calibration logic (the lane's transmitter count left without its reset),
    which only `cal_reset_proc` catches. Faults in the nextpnr place and
    route options of `flow/flow.mk` cannot be drawn, because CI packs but
    does not place or route.
12. **Calibration limits.** `CAL_FACTOR` is write-only, because the shell's
    read multiplexer, frozen by the lock, has the engine's read data bits
    31 to 26 and 23 to 21 folded in as constants (R58); the host sees a
    write taken only through `ENGINE_STATUS` bit 6. The usable range of
    `|g|` is 0.3 to 1.999, and at its lower end the proximity channel-sum
    SNR is 60.88 dB over the calibration report's targets, close to the
    60 dB bar (specification section 7.11.5). The reset sweeps of
    `cal_ctrl_reset_access` and `cal_proc_reset_access` tell a taken write
    from a refused one by bit 6, not by the value written, and a board
    reset cannot be followed by an SPI access in its first proc cycle, so
    the ctrl case sweeps frames started from −150 to +400 ns around the
    release. A commit aimed at a FILL entry's cycle lands there in 3 of 8
    tries in `cal_fill_race`, which needs 2. The engine testbench's
    calibration cases of the full geometries run outside CI.
13. **Full-length runs.** Only the RTL was run. The drifting run sweeps the
    link clock and `eth_rxc` across 300 ppm in one run of 13 or 20 ms, far
    faster than an oscillator drifts, with the board oscillator at nominal,
    and no run moves the board oscillator's offset. The link FIFO never held
    more than one entry, so its depth is checked as a bound and never
    approached. Each run commits the calibration once, about 25 µs into a
    pass and long before the next frame, so a commit near the lead time of
    specification section 7.11.4 or one refused while a build is owed is not
    exercised at full length.
14. **Interrupts at a proc reset.** A map posted as the proc reset asserts
    is sent, but its `IRQ_STATUS` bit 0 is not set, because the scheduler's
    event flip-flop is cleared by the proc reset before its toggle reaches
    ctrl. The top-level case `proc_reset_output_irq` shows it (a reset 1 ns
    after the post) and is a listed miss of the top-level run
    (`tests/top/known_misses.txt`); with the reset one cycle later it
    passes. The fix belongs to the scheduler, and the shell is held as
    released by the committed lock, so it is not made (R60). The power-up
    link restart reaches the event synchronizer about 6.7 ns after its three
    ignored ctrl cycles end, so an earlier proc release would lose
    `IRQ_STATUS` bit 2 (interface description, section 8).
15. **Coverage and four-state limits.** Coverage counts lines only (no
    toggle, expression or state coverage); the lines not hit in release 1.0
    are grouped by cause in `runs/coverage-1`. The coverage run leaves out
    the top-level run's listed known misses, whose failing simulation
    writes no data. The four-state run starts 60 values at their configured
    power-up state (`tests/fourstate/power_up.txt`), so it does not show
    what they would do if unknown.
16. **Engine synthesis check of the test geometry.** `tests/engine/synth.sh
    test`, which is run by hand only, fails its LUT RAM address check on the
    accumulator RAM: the test geometry's 8 entries leave address bit 3 of
    the 16-entry RAM constant. It failed in the same way in release 1.0.
    The forward and proximity syntheses pass the check, and CI's engine
    netlist test does not run it.
