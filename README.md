# stade-rdp

stade-rdp is a radar Doppler processor for the LFE5U-85F FPGA (speed grade 8,
CABGA381). It receives range-transformed chirps from the sensor head over a
six-pair LVDS link, stores each frame as a cube of 49,152 complex samples in
96 block RAMs, and runs an eight-lane Doppler pass: corner-turn read, window,
radix-2² FFT, TDM phase correction with per-channel gain and phase
calibration, CORDIC magnitude and non-coherent channel sum. The host loads
the calibration factors over the register bus, and the engine folds them into
a coefficient table of its own in every lane. A cell is listed if its sum
exceeds the host's threshold, either one value or a profile of one threshold
per range bin, and passes the adaptive tests that the host enables:
cell-averaging CFAR along Doppler, cell-averaging or greatest-of CFAR along
range and an eight-neighbour peak test. The range-Doppler map and a list of up to 256 detected cells
with their corrected channel vectors leave as UDP datagrams over gigabit
RGMII, the vehicle controller reaches the register bus over SPI, and the
host manages the Ethernet PHY over MDIO through the same registers.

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

## Registers

The host reaches every register over SPI, in 32-bit words addressed by word
(specification sections 11.2 and 11.3, interface description section 7).
The engine's registers sit behind the window at 0x0800:

| Address | Name | Access | Content |
|---|---|---|---|
| 0x0800 | `ENGINE_ID` | RO | variant, `N_tx`, `N_d`, `N_r` |
| 0x0801 | `THRESHOLD` | RW | pending threshold, 21 bits |
| 0x0802 | `ENGINE_STATUS` | RO | pages, swaps, build, calibration, profile and mode flags |
| 0x0803 | `THRESHOLD_ACTIVE` | RO | threshold of the current or last pass |
| 0x0804 | `COMMIT` | WO | commit of the pending settings as one record |
| 0x0805 | `THRESHOLD_MODE` | RW | scalar threshold or range profile |
| 0x0806 | `CFAR_CONTROL` | RW | adaptive tests, training and guard counts |
| 0x0807 | `CFAR_SCALE` | RW | scales `a_r` and `a_d`, 16 = 1.0 |
| 0x0808 | `CFAR_CONTROL_ACTIVE` | RO | detection setting of the current or last pass |
| 0x0809 | `CFAR_SCALE_ACTIVE` | RO | scales of the current or last pass |
| 0x0840 + `v` | `CAL_FACTOR` | RW | calibration factor of virtual channel `v` |
| 0x0900 + `d` | `WINDOW` | RW | window coefficient of the inactive page |
| 0x0A00 + `r` | `PROFILE` | RW | threshold of range bin `r` in the inactive profile page |

The engine answers a window access three proc cycles after its strobe.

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
and control testbenches, the top-level testbench with its clause 22 PHY
model (every test-geometry case, a proximity case of the calibration's
commit timing, and full forward and proximity cases without settings, with
a calibration, with a threshold profile and with adaptive detection at the
largest windows), with an assertion on the spacing of the engine window
strobes in every case, the planted-fault self-tests of the engine and
top-level testbenches and the planted-fault run. It then synthesizes and links both variants and a
register-only engine stub, puts a LUT4 hold delay cell on every direct
register connection in each engine netlist (`flow/hold_delay.py`), moves the
register behind each block RAM read into the EBR's output register where it
is equivalent (`flow/ebr_output_register.py`), checks that no direct
connection and no such register is left, checks the engine boundary rule on each linked
netlist, packs each with `nextpnr-ecp5 --pack-only`, the real LPF files and
the committed shell lock bound, compares every packed shell cell across the
three, checks that no locked shell cell lies more than 8 tiles outside the
box of its shell neighbours (`flow/detour.py`), and checks every port's
ball, bank and I/O standard and every clock constraint on the packed
variants. CI does no full-size placement or
routing.

Other targets, all outside CI:

| Target | What it does |
|---|---|
| `make model` | runs the Murphi models with rumur (`apt-get install rumur`) |
| `make fullrate` | both variants at full geometry and the sensor's timing in Verilator, each at both ends of the clock tolerances (link clock and `eth_rxc` 150 ppm fast and slow against the board oscillator's clocks), at nominal clocks and with the link clock and `eth_rxc` drifting from 150 ppm slow to 150 ppm fast; five frames, two link stops and a commit of calibration factors and a threshold profile during a pass per run, checked against the model and with a probe on the link FIFO fill, with its checks' planted-fault self-test (about 6 minutes) |
| `make coverage` | every testbench rebuilt with Verilator line coverage and all its cases run, the share of RTL lines hit reported per file and in total, failing below 90 % (about 10 minutes on four jobs) |
| `make four-state` | the top level under Icarus with unknown start values, a board reset and good-frames traffic, failing on any unknown output after the reset (`make four-state-selftest` plants a missing reset) |
| `make phy-defaults` | the top-level testbench built with `rdp_top`'s own PHY reset and wait counts (500,000 and 2,500,000 ctrl cycles) and a PHY model of 10 and 50 ms, on one case that counts both phases after the board reset, has MDIO commands refused with 0xA3 in each and two reads answered after the wait (60 ms simulated, about 4 minutes) |
| `make netlist-smoke` | the synthesized, linked netlist of each variant with Yosys's ECP5 cell models in the top-level testbench on its full-geometry case, about 80 minutes with both builds (`make netlist-smoke-selftest` plants a fault) |
| `make synth` | shell and engine syntheses, the engines' hold delay cells and EBR output registers with their check, and the link of both variants |
| `make shell-lock` | places the forward variant on the committed seed (placement only, fixed blocks bound), with `SHELL_PRIOR_COMMIT=<commit>` first binding every shell cell matched to that commit's lock where it was, moves every shell cell more than 8 tiles outside the box of its shell neighbours into it, and writes the committed shell lock `constraints/shell_lock.txt` only when the detour check passes; no other target writes it |
| `make pnr` | places and routes both variants with the committed shell lock on the committed seed, checks each run's shell against the lock and the two variants against each other, and writes constraint, floorplan and lock checks, report, picture, SDF and bitstream |
| `make release-pnr` | the same on seeds 1 to 4, with each run's hold report, tile-model hold and setup report (specification section 18) and clock-crossing report, the seed verdict (committed seed and one other meet every clock, setup and hold) and the three tile-model rows |
| `make release` | from a clean checkout: the full-length runs, the calibration acceptance tests, coverage, netlist smoke test, four-state run, PHY reset at the default counts, `release-pnr`, the hold summary of every run and the three tile-model rows (hold and setup on every run, the seed rule), the interface budgets of the committed seed and the bitstreams, judged in one verdict table (`build/release/verdict.md`) in which every row gives its figure |
| `make boundary-hold` | lists every register path across the engine boundary of the release runs (or of the runs in `BOUNDARY_RUNS`) with its placement, routing and hold slack, the skew applied only between tiles, with the least routed delay by placement; fails when an engine output misses (`build/release/boundary-hold.txt`, every path in `boundary-hold-pairs.tsv`) |
| `make ooc` | out-of-context place and route of one lane, the calibration build, the threshold profile and the detector of each variant, the cube, the link path, the scheduler and the Ethernet block, a third above their clocks, on every seed of `OOC_SEEDS` (default 1); `make ooc-engine` does the same for the whole engine of each variant, and `tests/shell/ctrl/ooc.sh` for the control block |
| `make engine-detect-full` | the engine testbench's eight adaptive detection cases on the forward and proximity geometries, each compared with the model (about a minute) |
| `make pins` | regenerates `constraints/pins.lpf` and `doc/pins.rst` from the Trellis database |
| `make io-budget` | writes the routed I/O figures and interface timing budgets of a routed run (`IO_BUDGET_RUN`, a folder with `placed.json` and `routed.sdf`) into `doc/io_budget.rst` |

Results go to `build/`, which may be a link to a cache folder.

## Status

Release 1.6 is commit faf0c15. It keeps the RTL and the shell netlist of
release 1.5 (SHA-256 `f99c6a9a…`), whose three shell mends (R84 to R86) stand,
and replaces its layout, which had lost timing that the project stated before
it (R87 to R89). The shell lock was made again from release 1.4's lock, with
every shell cell that matches a cell of it bound where that lock had it, and
no shell cell is left more than 8 tiles outside the box of the shell cells it
is wired to (`runs/shell-lock-1`). Every place-and-route and out-of-context
run now repairs the cells that its placer leaves astray before routing.
Both variants were placed and routed with the new lock on the committed seed
and three others. `make release` ran on faf0c15 from a clean checkout with
`build/` empty, and every figure marked `runs/release-9` comes from that run.
20 of its 24 verdict rows pass: setup with the tile model now passes on every
run, and the rows that fail are the hold rows with the assumed skew and the
two seed rules that include them (known issue 3). The proc clock reaches
120.88 to 125.88 MHz on every run (117.27 MHz or more in release 1.4), and
hold with the tile model (−0.102 ns) and with the skew on every pair
(−0.141 ns) equal release 1.4's worst figures, and the link
path out of context meets 150 MHz on every seed again (`runs/ooc-10`). The
link and ctrl clocks stay below release 1.4's figures (known issue 2). No
netlist step became unneeded with the new layout: the hold delay cells, the
EBR output registers, the boundary rule and the reset-reach rule all run in
the release build, and running without them was not tried. The commits after
the release change tests, run records and documents, and restructure the
flow's detour check and placement repair without changing their results.
Other rows name the run or test and commit that gave them.

### Met

| Item | Figure | Source |
|---|---|---|
| Bit-exact output, both variants | every Ethernet frame byte equal to the model in all 102 top-level cases of the CI list (91 of the test geometry, a proximity case of the calibration's commit timing, a frame pattern case per variant and four full-geometry cases per variant: plain, calibrated, with a threshold profile and with adaptive detection); no listed known miss | top-level testbench, CI |
| Adaptive detection | Doppler CFAR, range CFAR in both forms with one-sided edges and the eight-neighbour peak test, each alone and all together, every output word equal to the model on all three geometries: smallest and largest windows, targets at range bins 0, 1, `N_r − 2` and `N_r − 1`, plateaus along range, Doppler and both diagonals, the index and velocity wraps, a clutter edge that the two range forms list differently, more cells than the list holds after the last pair, refused settings, commits in a pass and with a build owed, resets in the evaluation; one full-scale target listed once at and between bin centres; every test off equal to release 1.2 word for word, `PASS_CYCLES` included | engine cases `detect_*` (test geometry in CI, `make engine-detect-full`), 11 top-level `detect_*` cases, model tests; five planted detector faults and M008 caught |
| Detector resources | 13 EBRs forward and 15 proximity, 4 MULT18X18D, no LUT RAM; the engine grows by about 3,000 LUTs | engine synthesis of `runs/release-6`, specification section 7.12.6 |
| PHY management | clause 22 reads and writes with the PHY model's register file, a host command beside a poll waiting 26.82 µs (bound one frame, 26.88 µs, and 16 ctrl cycles), a link change raising `IRQ_STATUS` bit 4, no answer, no link up and no interrupt with the PHY held in reset or at a wrong address, a ctrl reset in a write of register 0 leaving the PHY's value, commands refused in the PHY's reset and wait and accepted after it; MDC 200 ns high and 220 ns low, setup and hold of every bit checked by the PHY model; `rdp_top`'s own counts give exactly 500,000 and 2,500,000 ctrl cycles, 60.141 ms simulated | top-level cases `mdio_*`, control testbench (879 checks), `make phy-defaults` in `runs/release-9` |
| Interrupts across resets | every event source reset alone in the edge of its event sets its `IRQ_STATUS` bit, `proc_reset_output_irq` passes, and a PLL B lock loss with every toggle at 1 sets no bit | top-level cases `event_reset_same_cycle`, `proc_reset_output_irq`, `pll_b_loss_toggles` |
| Range threshold profile | the profile lists weak far targets and leaves out near returns that the scalar threshold lists; mode clear and a flat profile give the scalar output word for word; writes after a commit and table mode without a complete page refused; a profile committed in a pass takes effect at the next FILL entry; every range bin of the three geometries compared with the model with entries one count either side of each cell's sum | engine `profile` and `profile_bins` cases, eight top-level `profile_*` cases |
| Calibration at the engine | every output word equal to the model with random, identity, saturating and exact-half factors over every Doppler position, commits refused while a build is owed or a swap pending, a build restarted after a proc reset, factors at 1.0 after a ctrl reset, a build beside a pass and commits in the cycle of a FILL entry; `CAL_FACTOR` reads return the pending factor | engine testbench and its self-test; top-level calibration cases |
| Calibration accuracy | with channel errors whose inverses span `|g|` 0.3 to 1.999 over the whole circle, every target within 1° and 0.1 dB across all virtual channels and every Doppler bin centre in its bins; worst spread 0.047° and 0.007 dB, SNR of a full-scale target at `|g|` 0.3 61.7 dB forward and 60.9 dB proximity | model acceptance tests; `runs/release-9` |
| 60 dB quantization SNR | 68.9 dB worst on the corrected spectra, 64.3 dB on the accumulated sums, uncalibrated | model acceptance tests |
| Bins and phase within 1° | all 104 Doppler bin centres in their range and Doppler bins, worst phase error 0.016°, uncalibrated | model acceptance tests |
| Pass within 80 µs | without detection 60.5 µs forward and 63.4 µs proximity with 256 cells listed (`PASS_CYCLES` 6,779 and 7,100); with every test at the largest windows and a full list 64.88 µs and 71.72 µs (`PASS_CYCLES` 7,271 and 8,040), the added time exactly `2(G_d + T_d) + 2 N_d (E + 1) + 22` cycles in every engine case | top-level cases `detect_forward_full` and `detect_proximity_full`, engine case `detect_full` |
| Full-length runs at the sensor's timing | both variants at nominal clocks, at both ends of the clock tolerances and with the link clock and `eth_rxc` drifting from −150 to +150 ppm, each committing calibration factors, a threshold profile (alone in the proximity runs) and every detection test at the largest windows during a pass; 516 of 516 Ethernet frames equal to the model; the pass with the largest windows at most 61.14 µs forward and 67.62 µs proximity; last datagram at most 260.9 µs after its chirps | `runs/release-9` |
| Stopped link clock | next frame equal to the model after a stop mid-frame, between frames and during the pass; mid-frame and during a pass also at full length | top-level testbench, full-length runs |
| Recovery and reset cases | CRC, length and header errors, frame pattern errors in a packet's first sample word and after its tail, lost headers, repeated, corrupted and restarted frame numbers, missing chirp, overrun, a chirp 0 ending after the pass that read its header, gearing slips, soft resets at chosen points of the output handshake, board resets at four phases of a byte, a late PLL A, register access in and after each reset and reads swept across each domain's reset, MISO released while deselected, RGMII pins idle from the first eth_tx edge of a reset; each domain's reset in mid-build and mid-traffic with a calibration, a profile or detection loaded, and factor, profile, detection, MDIO and commit requests swept across the first cycles after each release | top-level, link, scheduler, Ethernet and control testbenches |
| Engine window strobes | at least six proc cycles between any two window strobes in every top-level case (closest 382), and a planted shell that repeats a read strobe caught | top-level testbench and its self-test |
| Protocol model | scheduler 9.5 million, its numbering restart configuration 26.8 million, the pipeline with the entry ring 0.54 million and its burst configuration 0.68 million states, no violation; all 47 mutated models caught, six of them in the ring | `runs/model-check.md` (known issue 7) |
| Every clock met (setup) on every seed | both variants on all four seeds; seed 1: forward proc 122.82, eth_tx 154.51, link 164.12, eth_rx 160.57, ctrl 126.90 MHz; proximity proc 123.23, eth_tx 155.50, link 164.07, eth_rx 160.75, ctrl 125.87 MHz; proc 120.88 to 125.88 MHz over the eight runs; smallest setup slack 0.615 ns (proximity seed 3, proc); no allow-fail option | `runs/release-9` |
| Hold without clock skew | every run, worst 0.359 ns; nextpnr's own check clean | `runs/release-9` |
| Engine and boundary hold with the tile model | no engine endpoint and no engine-to-shell or shell-to-engine pair misses on any of the eight runs (194 to 249 engine and 2 to 14 boundary endpoints per release 1.3 run); 912 to 953 endpoints per run pass only because their registers share a tile, counted by kind | `runs/release-9`, `runs/tile-model-1` |
| Setup with the tile model | no path below 0.500 ns without skew on any of the eight runs, the shared proc reset net included (the engine's 639 forward and 669 proximity registers on it within 140 tiles of its register at X92/Y88) | `runs/release-9` |
| Tile-model check | every path per endpoint below the skew for hold and setup, I/O logic figures from the speed-8 database, named unconstrained endpoints only; seen failing on a second path from another tile behind a passing worst path, an unparsed line, a placeholder left on an I/O path and an unclocked multiplier register | flow tests `test_tile_model.py`, CI |
| Shell locked | shell netlist SHA-256 `f99c6a9a…` in every build since release 1.5, the engine's delay cells and output registers included; the lock of c802dd6 made from release 1.4's lock, no shell cell more than 8 tiles outside the box of its shell neighbours (largest 8, checked in CI); every run's 21,169 shell cells equal to the committed lock and to the other variant's on the same seed; the packed shell equal with the forward, the proximity and a register-only engine stub; the engine boundary rule holds on all three linked netlists | `runs/release-9`, `runs/shell-lock-1`, CI |
| Every port on its pin and standard | every port's ball, bank, I/O standard, direction, registered output enable and clock constraint checked on the packed and every routed design | constraint check, CI and `runs/release-9` |
| Clock domain crossings | 613 crossing endpoints in 92 groups, each a listed crossing of specification section 12, in every run | `runs/release-9` |
| Interface timing budgets | six budgets per variant with the MDIO budget, every margin positive, the smallest 0.280 ns (RGMII transmit), the MDC period 419.98 ns against 400 at the oscillator's +50 ppm, assumed figures marked; the tables of specification section 17.3 come from forward seed 1 | `runs/release-9` |
| Floorplan | every cube EBR, lane EBR, table RAM and lane multiplier in its band (216 anchored cells forward, 232 proximity) and every engine register that drives a shell flip-flop in that flip-flop's tile or more than two tiles from it (600 forward, 601 proximity) in every run | `runs/release-9` |
| 90 % line coverage | 96.9 % of the 3,355 RTL lines with a coverage point, over every testbench and case | `runs/release-9` |
| Bitstreams | all eight runs packed | `runs/release-9` |
| Linked netlist at the top | `forward_full` and `proximity_full` bit-exact (207 and 267 checks) on the synthesized, linked netlists with the delay cells and EBR output registers, with Yosys's ECP5 cell models and the project's DP16KD model | `runs/release-9` |
| Known outputs after the board reset | no unknown value at any output from the end of the board reset through good-frames traffic, with every register unknown at the start except the 64 power-up values of `tests/fourstate/power_up.txt` | four-state run, `runs/release-9` |
| Out-of-context unit timing | every unit on seeds 1 to 3 with the repair after placement: lanes 166.94 MHz or more, table builds 161.06 or more, profile 194.63 or more, detector 178.32 or more, cube 185.08 or more, link path 153.05 or more on proc and 194.48 or more on link, scheduler 184.33 or more, Ethernet 170.10 or more on eth_tx and above target on proc and eth_rx, against 150 (eth 166.67, link side 160); the control block 148.37 against 70 (seed 1, `runs/ooc-9`) | `runs/ooc-10` |
| CI within twenty minutes | 18.6 min (1,113 s) on a clean clone of 315d3f6, the release commit with its records, with `build/` empty, an empty `HOME` and nothing else on the machine; the planted-fault run takes 965 s of it; no full-size place and route in CI | `runs/ci-time/record.md` |

### Not met or not shown

| Item | State |
|---|---|
| Hold with the tile model | every run misses on the locked shell's own register-to-register and register-to-EBR paths: 75 to 82 endpoints per run, worst −0.102 ns (an output buffer address and cube write enables into their EBRs), as in release 1.4; no engine or boundary endpoint misses (known issue 3, `runs/release-9`) |
| Seed rule with the tile model | fails with the hold row on every run (`runs/release-9`) |
| Hold with the skew on every pair | every run misses with the assumed 0.500 ns on every pair: worst −0.141 ns, 990 to 1,034 endpoints per run over every clock; the runs pass only below 0.359 ns of skew, and the seed verdict fails with them (known issue 3, `runs/release-9`) |
| Customer's LUT estimate | proximity places 56,174 LUT4 (forward 54,758), 20.8 % above the estimate of 46,500: adaptive detection adds about 3,000 LUTs and the hold delay cells 7,386 forward and 7,503 proximity; the design is neither padded nor cut to match it (`runs/release-9`) |
| Whole engine out of context | on the release 1.3 RTL, without the delay cells and output registers (the out-of-context flow synthesizes its own netlists), 143.53 and 145.90 MHz forward (seeds 1 and 3), 138.91 and 118.54 MHz proximity (seeds 2 and 3) against 150; forward seed 2 and proximity seed 1 stalled in the router and were stopped; the worst paths are long routes of the free placer between lane multipliers and EBRs that the full device anchors, and the window commit decode (`runs/ooc-8`) |
| Shell in regions | the shell lies where the forward placement put it; only the cube EBRs, lane EBRs, table RAMs and lane multipliers are held in their bands (known issue 1) |

## Known issues

Missed targets, failing or missing checks and unbuilt parts, each with its
reason.

1. **Shell not held in regions.** nextpnr's static placer applies region
   constraints only in its final legalisation, which did not finish in 35
   minutes with shell regions, and a shell compressed into regions missed
   every clock by about half in the placement estimate (`runs/pnr-4`). The
   committed lock therefore holds the shell where the forward placement put
   it, with shell cells in every lane band (specification section 16.5).
   The exclusion of engine LUT RAMs beside bound flip-flops rests on a
   hazard that is not shown (R47).
2. **Routing time and margins.** Router1 took 427 to 799 s on the eight
   release runs (`runs/release-9`), with the machine shared, against 367 to
   475 s in release 1.4 before the reset-reach rule. The proc clock is met
   with 120.88 to 125.88 MHz against 112.51, the smallest setup slack
   0.615 ns (proximity seed 3). The forward runs' worst proc path is the
   locked path from the scheduler's sample strobe to the cube write enables
   of the far lanes (0.746 ns of slack on forward seed 1, 4.18 ns of routing
   to lane 5). The link clock reaches 162.92 to 164.12 MHz and the ctrl clock
   125.03 to 129.94 MHz, both met by a wide margin but below release 1.4's
   177.37 to 187.44 and 131.48 to 141.74 MHz: the link clock's worst path is
   the receiver's header check that the release 1.5 mend added, and the ctrl
   clock's runs from a register bridge into the MDIO controller's status, a
   cause not traced. The lock keeps release 1.4's placement where cells
   match, and the shell registers straight behind the link FIFO's RAM (the
   scheduler's ring, 58 tiles from it) stay where that lock had them; the
   repair's RAM rule moves engine cells only. Out of context every unit
   meets its target on seeds 1 to 3 with the repair (`runs/ooc-10`), but the
   link path's proc side reaches 153.05 MHz on seed 3, on the scheduler's
   frame compare chain, below the 161.89 MHz or more of `runs/ooc-5`, and
   the proximity profile 194.63 MHz on seed 1 against 194.86 or more
   (`runs/ooc-4`). The profile's out-of-context units use the heap placer,
   because the static placer stalled on two of six seeds (`runs/ooc-4`).
3. **Timing analysis limits.** Hold and setup are timed by OpenSTA from
   nextpnr's SDF (specification section 18). The SDF gives the primary clock
   networks no delay (0.000 ns on each of about 33,400 to 34,000 sinks per
   run), so the primary clock skew within the device is applied by the
   check, 0.500 ns, assumed because the data sheet's figure could not be
   read here. The tile model assumes that two slice registers of one PLC
   tile on one clock share an arrival, because the tile's two clock muxes
   select from one row branch and nextpnr places one clock net per tile,
   and it charges the whole skew to every other pair, neighbours included.
   It leaves out the edge clock network, whose link capture is in the link's
   interface budget, and jitter. The I/O logic takes the speed-8 database's
   figures, and the `TXDATA` and `LSR` checks of the DDR modes, which the
   database does not give, those of the registered modes, marked assumed.
   With the skew on every pair every release 1.6 run misses by up to
   0.141 ns on 990 to 1,034 endpoints over every clock, of which 912 to 953
   pass with the tile model only because their two registers share a tile
   (`runs/release-9`); the runs pass that model only below 0.359 ns of skew.
   With the tile model no engine or boundary endpoint misses hold, and setup
   has no path below 0.5 ns on any run. The locked shell misses hold on 75
   to 82 endpoints per run, worst −0.102 ns, on its own register-to-register
   and register-to-EBR connections between tiles (output buffer and cube
   addresses and write enables into their EBRs, register page read data
   into the bridges, deserializer shift registers). The layout of release
   1.6 restores release 1.4's figures but adds no delay cells to the shell,
   so these paths remain (R78). The
   engine's fixes rest on the least delays of the routed SDFs (one delay
   cell leaves at least 0.020 ns, the boundary rule 0.071 ns), not on a
   device figure, and cost 7,386 and 7,503 LUT4 (R79). nextpnr has no hold
   repair for the device. The crossing check matches crossings to
   specification section 12 by domain pair and cell type, not by signal,
   and cannot time the `ECLKSYNCB` stop and `CLKDIVF` reset, which have no
   timing arcs. The flow does not time the recovery and removal of the
   RGMII output cells' reset from its register.
4. **Read-half order of 36-bit RAMs.** nextpnr lowers an instantiated
   PDPW16KD with the opposite read halves from Yosys's inferred 512 × 36
   RAMs. Every RAM is inferred, so the design depends on Yosys's order
   alone, which is not confirmed on silicon (R32). The EBR output registers
   rest on the same gap: no source gives which clock, clock enable and
   reset act on the DOA half of a 36-bit read or the output register's
   power-up value, so the step converts only ports on which none of them
   can change the result (specification section 18.6), and the gate-level
   DP16KD model follows that reading.
5. **Link self-restart.** Gearing faults are injected in the testbenches
   through the `ALIGNWD` ports of the primitive models, because those models
   do not turn a glitch on the pin into a gearing fault. A shift of every
   pair by whole bytes is not detected, no register gives the cause of a
   restart, the link restarts about every 44 µs while a fault lasts, and the
   idle bound of 4,096 link cycles is sized for N_r up to 192.
6. **Repeated frame numbers.** After the sensor head restarts its numbering
   at a number older than the last report, the first frame of the new
   numbering is dropped and named only by the reason-12 status, and the
   frames after it are processed. A single repeated frame, or a restart at
   the last reported number, is dropped without a report. Around a restart
   the two numberings overlap: a frame of the new numbering can be lost in a
   link gap without being named, and a report can name a frame that an
   earlier gap datagram covered (specification, section 8.4).
7. **Protocol model limits.** The pipeline model has no frame numbers and
   spaces link writes at least six cycles apart. It leaves out the hold of
   the ring head in the cycle an event is loaded (specification section
   8.10), which the scheduler testbench covers. Packet identities and clear
   epochs are kept as ages, a reduction that is argued, not proven. Only its
   burst configuration (two chirps, a FIFO of five entries, no progress
   property) can press the ring hard enough for a wrong read limit to
   overflow it. The scheduler model's restart configuration
   restarts the numbering once per run, leaves out eth_tx resets, commits
   and the progress property and bounds the lag to three frames, because
   the full model with restarts did not finish within the five-minute limit.
8. **Test hooks.** Some top-level cases apply an eth_tx reset or a proc clock
   stall through internal signals rather than through SPI or a PLL. The
   calibration and profile cases set the `SOFT_RESET` bits directly and time
   resets and commits from the engine's frame control, register window and
   frame-output nets. The shell cases force the PLL B lock and read the
   MDIO output, its enable, the ctrl reset and the four event toggles by
   their internal names, and the top-level and four-state testbenches build
   the top level with a PHY reset of 400 and a wait of 600 ctrl cycles
   instead of 500,000 and 2,500,000; `rdp_top`'s defaults are simulated once,
   outside CI, by `make phy-defaults`, which reads the wait from an internal
   status bit. The window strobe assertion reads the engine's strobes by
   their internal names.
   The full-length runs probe the engine's `build_owed` and `table_page`.
   The netlist smoke test keeps no descriptor handshake and no cube port
   write enable, its `SOFT_RESET` probe drives nothing, and forces on the
   PLL B lock and the MDIO nets do not reach the netlist, so those checks
   are not applied in the netlist run.
9. **Pin plan and budget assumptions.** Bank 8 has no ball free of a
   configuration function, so the SPI target uses D4 to D7 and CS1N and
   assumes SPI-flash boot from a 3.3 V flash. PLL A receives the reference
   over general routing (19 wires), which the assumed input jitter limit of
   the PLL covers. The device figures of the interface budgets, the sensor
   head, board and PHY figures and the buffer delays are assumed, among
   them the PHY's 10 ms reset width and 50 ms post-reset wait, and nextpnr
   gives the clock networks and I/O buffers no delay (specification section
   17). `spi_miso` has no pull, so its released level is the board's.
   Clause 22 gives no time within which a PHY releases MDIO after a read, so
   a PHY that holds it for its full 300 ns can drive against the first
   preamble bit of a frame that follows at once for up to 100 ns; the bit is
   a one either way when the PHY samples it.
10. **Planted faults.** The table has eight rows, one of them equivalent;
    the calibration row is caught by five top-level cases, the MDIO row by
    the six MDIO cases and the detection row by nine detection cases. The
    detection area leaves out the detector's simulation-only schedule
    checks and, because of how the areas are delimited, its last listing
    stage. Faults in the nextpnr place and route options of
    `flow/flow.mk` cannot be drawn, because CI packs but does not place or
    route. Moving the MDIO sample by one ctrl cycle is not caught by any
    simulation, because the simulated PHY and board have no delays that use
    up the margin; only the MDIO budget covers it.
11. **Calibration and profile limits.** The usable range of `|g|` is 0.3 to
    1.999, and at its lower end the proximity channel-sum SNR is 60.9 dB,
    close to the 60 dB bar (specification section 7.11.5). A board reset
    cannot be followed by an SPI access in its first proc cycle, so the
    ctrl sweeps start frames from −150 to +400 ns around the release, and a
    refused and an accepted commit in those sweeps are told apart by the
    SPI status only. A profile write while a build is owed is tested in the
    engine testbench only, because an SPI access takes longer than the
    build. The profile's shared read port relies on window strobes at least
    six proc cycles apart, which follows from the bridge handshake
    (specification section 11.3) and is asserted in every top-level case
    and shown failing on a planted copy of the shell, but is not proven for
    every clock phase.
12. **Full-length runs.** Only the RTL was run. The drifting run sweeps the
    link clock and `eth_rxc` across 300 ppm in one run of 13 or 20 ms, far
    faster than an oscillator drifts, with the board oscillator at nominal,
    and no run moves the board oscillator's offset. The link FIFO never held
    more than one entry. The calibration commit comes about 25 µs into a
    pass, so a commit near the lead time of specification section 7.11.4 or
    one refused while a build is owed is not exercised at full length. The
    proximity runs commit the profile alone and the forward runs with the
    factors. One frame per run is listed with adaptive detection at the
    largest windows, and its list is never full; the pass with a full list
    is measured by the top-level cases.
13. **Events at a reset edge.** A source reset that asserts within the setup
    and hold window of an event's clock edge can resolve differently in the
    effect register and the toggle, so the event and its interrupt can
    disagree (R68); simulation cannot show it. A toggle that changes in the
    three ctrl cycles in which ctrl takes its copy after its reset is
    absorbed, which specification section 12.1 argues no source can do.
    The restart that ends a proc reset taken with a ctrl reset is no event,
    so `IRQ_STATUS` bit 2 is not set at power-up. A PLL B lock loss with the
    ctrl clock stopped is run in the control testbench only.
14. **Coverage and four-state limits.** Coverage counts lines only (no
    toggle, expression or state coverage). The four-state run starts 64
    values at their configured power-up state (`tests/fourstate/power_up.txt`),
    so it does not show what they would do if unknown.
15. **Engine synthesis check of the test geometry.** `tests/engine/synth.sh
    test`, which is run by hand only, fails its LUT RAM address check on the
    accumulator RAM: the test geometry's 8 entries leave address bit 3 of
    the 16-entry RAM constant. It failed in the same way in release 1.0.
    The forward and proximity syntheses pass the check.
16. **Engine boundary check limits.** The check finds the engine's ports by
    the wire names they share with the shell, so a port bit tied to a
    constant on a wire with no shell name would be missed. Yosys merges kept
    engine register bits of equal value, so one engine register can drive
    two port bits; the rule still holds for each net.
17. **Adaptive detection limits.** The peak test cannot separate every pair
    of targets two bins apart: two equal targets in phase leave the bin
    between them within about 0.2 % of their peaks, and a target at half
    amplitude two bins from a full-scale one is not listed (R75,
    specification section 7.12.1). The test geometry accepts only training
    counts of 2 with guards of 0 or 1, so larger windows are simulated only
    at full geometry, by the full-geometry top-level cases in CI and by
    `make engine-detect-full` outside it. The engine's first cycle after a
    reset cannot be reached from the pins (the earliest write lands 11 proc
    cycles after a proc reset and 646 after a board reset), so only the
    engine testbench accesses it. The margin of the detector's record ring
    is checked by a simulation assertion, not by a proof, and a detection
    count of 65,535 cannot be reached by any geometry. Outside the
    detector, the engine's window RAM has one write and two read addresses
    since the window access is registered, so Yosys builds the forward
    window as two LUT RAM copies (40 cells) where release 1.2 had one EBR,
    and the proximity window as two EBRs (specification section 7.12.6);
    this was found by reading the release run's engine synthesis after the
    run and was not changed.
18. **PHY reset count at the oscillator tolerance.** `PHY_RESET_CYCLES` of
    500,000 ctrl cycles is exactly the assumed 10 ms, so with the board
    oscillator 50 ppm fast the reset is 0.5 µs short of it (R76). The count
    is a shell parameter, and the shell revision of release 1.5 mended three
    defects only.
