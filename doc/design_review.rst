.. ============================================================================
.. design_review.rst
.. Design review findings and their coverage
.. ============================================================================

=============
Design review
=============

The architecture was reviewed before design work by working concrete cases
through it: normal frames of both variants, limits, errors and mode changes,
and a recomputation of every budget. A second review worked cases through the
scheduler, the engine register window and the reset plan. Each finding is
listed below with its failing case, its severity, the fix or the reason for
none, and the test or run that covers it. Findings made during the design
itself follow from R19 on. R41 to R48 come from a review of the floorplan
section and its flow, made by working concrete cases through them. C1 to C6
come from the same kind of review of the calibration plan before its design
work, and R58 on from the calibration's design and release checks. S1 to S9
come from a review of the shell revision and the range threshold profile
before their design work, and R65 to R71 from that work itself. D1 to D5
come from a review of adaptive detection before its design work, and R72 on
from that work. Whether
each covering test passes at a given commit is stated in the README's known
issues.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The engine drove the geometry as constants. nextpnr folds a constant
       into every LUT it feeds, so the shell's length compare and the framer's
       counters got different LUT contents in each variant, which a check of
       cell names and locations alone would not see.
     - Serious
     - Geometry from kept engine registers, no optimization after linking,
       and the shell comparison covers cell parameters.
     - Release comparison of the placed shell cells (name, type, parameters,
       location) between the variants.
   * - R2
     - SPI reads failed at 10 MHz. The target saw the falling edge 40 to
       60 ns late through its synchronizer and then registered MISO, after the
       controller had sampled it. A proc register read also needed a 110 to
       135 ns round trip that the frame had no room for.
     - Serious
     - MISO launched on the detected rising edge, a turnaround byte before the
       read data, and a status byte after it.
     - Testbench reads of every domain's registers at 10 MHz at several SCLK
       phases.
   * - R3
     - Write-back and gather used the signed Doppler bin as an address. In
       forward round (0, 0) bin −16 was written to address 5,120, a sample of
       round (32, 1) not yet read, and bin −1 went past the lane's 12 EBRs.
     - Serious
     - Unsigned bin ``bitrev(j)`` for every address, the signed bin only in the
       correction and the reported bin.
     - Model mapping tests (every address read and written once, every write
       after its round's reads), and the top-level testbench with targets on
       every Doppler bin of both variants, including the cell vectors.
   * - R4
     - A link soft reset cleared only the FIFO write pointer. With both
       pointers at 300 the proc side saw 212 stale words and could start a
       frame from an old chirp-0 entry.
     - Serious
     - A link soft reset is a link restart through the scheduler, which clears
       both sides of the FIFO together.
     - Link path and top-level testbench: link soft reset mid-chirp and between
       frames, next frame compared with the model.
   * - R5
     - The link restart waited for an activity toggle that it held in reset,
       so power-up never released the link. A 60 MHz toggle was also above the
       proc side's Nyquist limit.
     - Serious
     - Activity from a free-running 3-bit counter on CLKDIVF (top bit at
       7.5 MHz), outside the link reset with CLKDIVF and ECLKSYNCB, and the X2
       gearing start-up sequence after the clock returns.
     - Testbench power-up, and the link clock stopped mid-frame, between frames
       and during the pass. Protocol model of the restart.
   * - R6
     - A frame whose start was missed was never flagged: a bit error in a
       chirp-0 header while in HUNT, or a clock loss across the gap between
       frames, lost a whole frame silently.
     - Serious
     - In HUNT and DROP every packet with a good CRC is read, and an unseen
       newer frame number is flagged "start missed". A clock loss outside FILL
       raises a link gap datagram.
     - Testbench corrupted chirp-0 sync and clock loss in the gap, with the
       status datagrams checked. Protocol model order invariant.
   * - R7
     - ctrl could not see resets or lost clocks of other domains. With the
       sensor head off, a read of a link register waited forever, returned
       stale data and blocked the bridge.
     - Serious
     - Reset state and clock watchdogs reach ctrl, refused accesses return the
       error bit at once, the bridge times out, and requests carry a sequence
       bit.
     - Control testbench and top-level testbench: access to each domain in
       reset, with its clock stopped, and in the first cycle after each reset.
   * - R8
     - An early chirp-0 header during PASS loaded the shadows and swapped the
       window page, so forward range pairs 0 to 51 used the old settings and
       52 to 95 the new ones.
     - Serious
     - Shadows load only when FILL is entered.
     - Testbench commit of a new window and threshold followed by an early
       frame during a pass. Protocol model data invariant.
   * - R9
     - About 15 full frames per variant at bit level, planted bugs and two
       syntheses did not fit in twenty minutes of CI, and synthesis with
       packing would not catch a planted constraint fault.
     - Serious
     - A reduced test geometry for the error, reset and drift cases, one full
       case per variant, parallel syntheses, and a check of clocks, pins and
       I/O standards against the specification.
     - CI run time in each run record, and the constraint check's tests.
   * - R10
     - Yosys models only DP16KD and the logic cells, so the testbench could
       not elaborate the shell and the netlist smoke test could not run.
     - Serious
     - Behavioural models of IDDRX2F, IDDRX1F, ODDRX1F, ECLKSYNCB, CLKDIVF,
       EHXPLLL, MULT18X18D and PDPW16KD, each with a unit test.
     - Primitive unit tests under Icarus and Verilator.
   * - R11
     - Calibration registers in the shell's register bank would have added
       decode and shadow flops to the shell when calibration is folded in.
     - Serious
     - A generic engine register window in the shell from the start.
     - Shell comparison after the calibration change (not built yet).
   * - R12
     - The three-multiplier correction needs 19-bit operands with 18-bit data
       and coefficients, and MULT18X18D is 18 × 18.
     - Minor
     - 17-bit operands at the correction.
     - Model SNR and phase tests, phase-correction unit test, multiplier count
       in the synthesis report.
   * - R13
     - The cell-vector buffer needs 8 EBRs, not 6, because the gather writes
       128 bits per cycle and proximity needs 768 words.
     - Minor
     - 8 EBRs, 146 in total.
     - EBR count in the synthesis report.
   * - R14
     - Ethernet transmit leaving reset with a request pending resent the
       datagrams of a frame.
     - Minor
     - The pending request is acknowledged at once and counted as output
       dropped.
     - Ethernet testbench and top-level testbench: eth_tx soft reset during
       output, next frame compared with the model.
   * - R15
     - Forward frame 10 in FILL has chirps 0 to 62 when the sync pattern of
       chirp 63 is hit. The next packet is chirp 0 of frame 11, which as a
       chirp out of order sent FILL to DROP. DROP then waited for the next
       chirp 0 and frame 11, although good, was lost too.
     - Serious
     - A chirp-0 header in FILL flags the unfinished frame "chirp missing"
       and starts a new FILL with that header.
     - Link path and top-level testbench: missing last chirp followed by a
       good frame, which must be output. Protocol model order invariant.
   * - R16
     - A commit of the threshold alone also swapped the window pages, so the
       next frame used the old window. A window commit early in a proximity
       frame waited up to 3.9 ms for the next FILL, and window writes in that
       time landed in the page about to become active, mixing two windows.
     - Serious
     - A commit swaps pages only after a complete write of the inactive page,
       and window writes are refused with the engine refusal bit while a swap
       is pending.
     - Top-level testbench: threshold-only commit keeps the window, and a
       window write during a pending swap is refused. Protocol model data
       invariant.
   * - R17
     - A bit error turned chirp 0's frame number 20 into 84. FILL was entered
       on the unchecked header and its CRC failure flagged frame 84. The good
       packets of frame 20 then compared older than 84, so frame 20 was never
       flagged and the host saw a flag for a frame that was never sent.
     - Serious
     - Frame numbers for flags and comparisons come only from packets with a
       good CRC. A flag whose number is unknown takes it from the next good
       packet.
     - Link path and top-level testbench: corrupted frame number in chirp 0,
       the real number flagged. Protocol model order invariant.
   * - R18
     - The plan did not say whether engine settings survive a proc reset. A
       brief loss of PLL A lock would have reset the threshold and page select
       while the window RAM kept its contents, and the following frames would
       have used default settings without any sign to the host.
     - Serious
     - Threshold, shadows and page select are reset by the ctrl reset only,
       and the specification's reset table says so.
     - Top-level testbench: proc soft reset keeps the threshold and window.
   * - R19
     - The plan's activity bit was quoted at 7.5 MHz, but the top bit of a 3-bit counter on the 120 MHz link clock toggles at 15 MHz. The restart timing was derived from the wrong figure.
     - Minor
     - The specification gives 15 MHz, still far below the proc side's 56 MHz Nyquist limit, and the loss and steadiness windows of 64 and 1,024 proc cycles are unchanged.
     - Link path testbench clock-stop cases; protocol model of the restart.
   * - R20
     - Eleven flaws of the scheduling protocol as first stated, each found by the protocol model with an event sequence, for example a corrupted chirp-1 header reading chirp 0 that flagged one frame twice, a restart in FILL that lost the next frame silently, and an overrun flag overtaking the map of the frame being passed.
     - Serious
     - Each rule is corrected in the scheduling section of the specification, which lists the sequences.
     - Protocol models (make model). Directed testbench cases exist for the restart, overrun, pending-flag and proc-reset sequences; the others are open.
   * - R21
     - The datagram section gave a cell record of 4 + N_v words while its own table and byte counts give 2 + N_v.
     - Minor
     - Text corrected to 2 + N_v words (40 and 56 bytes).
     - Model datagram tests, Ethernet and top-level testbenches.
   * - R22
     - The proximity pass budget quoted 7,050 cycles where its terms add up to 7,046.
     - Minor
     - Table corrected; measured figures added.
     - Top-level testbench pass-time measurement.
   * - R23
     - Every bank-8 ball of the CABGA381 package has a configuration function, so the plan's rule of an SPI target in bank 8 clear of configuration pins cannot be met.
     - Minor
     - The SPI target uses D4 to D7 and CS1N, idle when the device boots from SPI flash; the flash pins, DOUT/CSON and SN/CSN stay free.
     - Pin plan generator and constraint check.
   * - R24
     - On the full device the placer put each engine multiplier 40 to 80 columns from its source and destination registers, so one proc cycle held two cross-die routes and the 3.07 ns combinational MULT18X18D: forward reached 95.3 MHz against 112.5 MHz.
     - Serious
     - Registers on both sides of every engine multiplier, inside the DSP block; the lane bands of the floorplan remain the structural fix.
     - Full-size place and route: proximity then met every clock (proc 126.2 MHz); forward not yet shown. Engine unit and top-level tests for bit-exactness after the change.
   * - R25
     - The map buffer's read multiplexer crossed the die with three LUT levels between registers and missed the 125 MHz eth_tx clock at 122.1 MHz in the proximity run.
     - Minor
     - Per-EBR registered half-word pick and registered OR stages, one LUT level each.
     - Ethernet testbench; out-of-context run with the EBRs spread across the die (171 MHz or more); full-size proximity rerun at 147.8 MHz.
   * - R26
     - An FFT output of 131,071 would wrap in the 17-bit correction operand.
     - Minor
     - None needed: the FFT output magnitude stays below 92,700, and the specification states the limit.
     - Phase-correction unit test at the range limit.
   * - R27
     - A wrong sync pattern, or a bad idle word, on pair 1, 2 or 3 made the receiver skip the packet with no count. A frame was then flagged as chirp out of order or start missed, never as the header error that it was.
     - Minor
     - Pair 0 alone frames packets; the sync bytes of pairs 1 to 3 are part of the header check, counted in ``HEADER_ERRORS`` and flagged with reason 3.
     - Link path testbench cases sync_pair, sync_pair_3tx, idle_pair and idle_pair_long.
   * - R28
     - A gearing slip at or after start-up (CLKDIVF one edge apart from the IDDRX2F cells, or one pair shifted by a bit) garbled every word while the link clock kept running, so the clock watchdog saw nothing. No restart followed, and every later frame was lost until the host acted.
     - Serious
     - The receiver requests the link restart after 4,096 link cycles without an idle word on all pairs, or after four packets in a row that end with a header error (specification, section 5.1).
     - Link path testbench cases glitch_startup, slip_divider, slip_pair, header_streak and stuck_pair, and its restart-delay monitor.
   * - R29
     - The top-level testbench chose the variant by editing a copy of the engine source, and an engine elaborated without a variant silently became the forward variant.
     - Moderate
     - ``VARIANT`` takes the ``RDP_VARIANT`` macro and has no value of its own; elaboration stops on any value but 0, 1 or 2, and every lint, simulation and synthesis run defines the macro.
     - Lint of all three variants and six builds that must be refused; the synthesis script's argument check.
   * - R30
     - With PLL A starting 14 µs late, eth_tx left reset while the geometry registers still held their power-up value, so a descriptor taken then would have been framed with a wrong geometry.
     - Minor
     - The eth_tx reset also waits for the ctrl reset to end in the proc domain; specification section 3.2 lists every geometry reader.
     - Top-level case geometry_late_proc_clock and the geometry check on every proc, link and eth_tx cycle out of reset in every case.
   * - R31
     - An eth_tx reset that arrived between the rising and the falling edge of ``eth_txc`` within a frame byte cleared the output DDR cells at once, so the byte showed TX_EN on its first half and not on its second, which the PHY reads as TX_ER.
     - Moderate
     - The byte register and the ODDRX1F cells of ``eth_tx_ctl`` and ``eth_txd`` have no reset; the pins change only at byte boundaries and are idle from the fourth eth_tx edge after the reset asserts until the first cycle after its release (interface description, section 4.1).
     - Ethernet testbench cases tx_reset_phases (twelve phases) and tx_reset_short; the top-level pin rule on every eth_tx reset in every case, and the case eth_tx_reset_phases.
   * - R32
     - The Ethernet buffers instantiated PDPW16KD. nextpnr lowers that primitive with the opposite read halves from Yosys's inferred 512 × 36 RAMs of the cube (``DOA0`` is bit 18 in one and bit 0 in the other), so one of the two would return every word with its halves swapped on the device while the RTL simulation, with the project's own model, could not show it.
     - Serious
     - Every 36-bit RAM is inferred as in the link path, with the address or output register in the fabric, so the whole design uses one mapping.
     - Netlist read-back test of the Ethernet buffers with Yosys's mapping (10,496 reads through every read half, and the swapped order rejected); the test fails on any PDPW16KD instance under ``rtl/``. Which order the silicon has is not confirmed.
   * - R33
     - An eth_tx reset while a status datagram was on the pins and a map descriptor waited in the framer's slot lost both without a count, and a request that eth_tx had already accepted before the reset was counted a second time after it.
     - Serious
     - Every request carries a sequence bit. eth_tx keeps the last accepted bit and the number of accepted, unfinished descriptors under the ctrl reset only, and counts each unfinished descriptor and each new pending request in ``OUTPUT_DROPPED`` at the release (specification, section 8.8).
     - Scheduler block cases slot_reset, ack_race and pending_release; Ethernet case tx_reset; top-level cases eth_tx_reset_slot, eth_tx_reset_status_cut, eth_tx_reset_ack_late, eth_tx_reset_ack_race and full_queue_eth_tx_reset; protocol model variants slot_uncounted, etx_abandoned_uncounted and etx_count_all.
   * - R34
     - Ownership of the output buffers rested on a busy level synchronized apart from the acknowledge. It was safe only while both synchronizers had the same delay, which no routed-delay check bounded.
     - Serious
     - The acknowledge of a map descriptor stays high until the last datagram of its frame has left the pins, and proc treats the output as busy from the offer until it has seen that acknowledge low. The busy level is removed, so no delay bound is needed.
     - Scheduler protocol model (ownership invariant, variant ack_before_release); scheduler block case output_busy; top-level case output_busy_release and the buffer-write check in every case.
   * - R35
     - A proc reset cleared the descriptor queue behind the request in flight, so up to two reports were lost without a count.
     - Serious
     - The queue, its posting stage, the held descriptor and the handshake are reset by the ctrl reset only; a proc reset keeps every queued descriptor.
     - Scheduler block case proc_reset_queue; top-level case proc_reset_queue; protocol model variant queue_lost_at_proc_reset.
   * - R36
     - A frame that repeated the number of the last reported frame, or an older one, was passed or flagged a second time, because only three flags were filtered by the newer-than rule.
     - Minor
     - A frame in FILL takes its number only if it is newer than the last reported frame and otherwise goes to DROP without a report; every other flag is newer by construction (specification, section 8.4).
     - Scheduler block cases stale_number and repeat_once; top-level case frame_number_repeat; the scheduler model's restart configuration.
   * - R37
     - The scheduler read one FIFO entry every three proc cycles where the specification gave one per cycle, and the FIFO depth had been derived from the specified rate.
     - Minor
     - A registered FIFO output and a three-entry skid buffer; samples move at one per cycle, and headers, ends and events take three cycles each. The depth is derived again from the built rate at the worst clock offsets (specification, sections 8.10 and 14.2): 196 entries needed, 512 built.
     - Scheduler block case read_rate; pipeline protocol model with variant op_spacing, and the entry ring's variants ring_read_limit (burst configuration) and ring_take_kept.
   * - R38
     - The FFT delay lines of depth 8 and 4 sat in 16-word LUT RAMs with their upper address pins tied low. nextpnr routes every constant pin from one driver across the die, and the forward variant's router1 stalled for over an hour on those arcs (1,989 sinks, most of them in the DSP rows).
     - Serious
     - The delay lines run over all 16 words with the same delay, which removes 1,080 of the constant sinks. The carry feed-in cells and the multipliers' control pins (909 sinks) remain.
     - Engine netlist check (fails on any LUT RAM address pin tied to a constant); full-size runs in the congestion run record. The shorter stall that remains is a known issue.
   * - R39
     - One register for the sample flag and one for the window coefficient fed all eight lanes across the die; copies kept in one block were merged back into one register by Yosys.
     - Minor
     - Per-lane copies in their own generate blocks.
     - Engine testbench (bit-exact); out-of-context runs of the whole engine.
   * - R40
     - The engine clears the cube write enable combinationally with the proc reset, which gave the forward variant on seed 2 a path of −0.175 ns from the proc reset register into the cube's enable decode (110.3 MHz against 112.5 MHz).
     - Moderate
     - ``cube_we`` is the write-back enable register alone, cleared at the first proc clock edge of the reset. A write already registered when the reset asserts is blocked by the cube writer, whose engine port select and the cube's write stages are cleared asynchronously by the same reset (specification, section 6).
     - Engine testbench, reset-cycle write assertion; top-level cube port check in every case. The failing path is in the congestion run record (forward seed 2); none of the eight runs of ``runs/pnr-6`` and ``runs/release-1`` has a path from the proc reset among its worst.
   * - R41
     - The shell lock is rebuilt whenever the forward netlist changes, so an engine-only change, such as the planned calibration, moves the whole shell: two forward shell placements whose inputs differed only in flow edits had 18,211 of 18,469 shell cells on other BELs. Both variants of one build share the new lock, so the shell comparison still passes.
     - Serious
     - The lock is a committed file (``constraints/shell_lock.txt``) with the type, BEL and parameter digest of every shell cell and the commit it was placed from. Only ``make shell-lock`` writes it. Every run binds the shell from it and compares its routed shell cells with it, and fails on any difference or on a cell missing on either side (specification, section 16.4).
     - Flow tests of the lock check on planted location, parameter, type, missing and added cells; the lock check of every release run.
   * - R42
     - The shell comparison wrote its report before failing, so after one failed comparison the next ``make`` took the report as up to date and passed.
     - Moderate
     - The report file is written only when the comparison passes.
     - Flow test of the comparison on planted differences (no report file left).
   * - R43
     - ``release-pnr`` ran no shell comparison, so a release could pass with the shells of the two variants differing on any seed.
     - Moderate
     - ``release-pnr`` runs the comparison on every seed and fails if a seed on which both variants finished has no passing comparison.
     - The release target itself; no flow test of the target.
   * - R44
     - The lock file had one name for every seed, but it was made from the shell placement of ``SEED``, so ``make pnr SEED=2`` followed by ``make pnr`` placed the committed seed's runs on the seed-2 shell.
     - Moderate
     - The lock is made from its own shell seed (1), apart from ``SEED``, and named after it.
     - Reading of the make rules (``make -n``); no flow test.
   * - R45
     - The lock is fitted to the forward engine alone, and the proximity variant, with the larger engine, routed in 41.7 minutes against 19.0 for forward with the same lock.
     - Moderate
     - None beyond recording both route times; both variants met every clock with the lock.
     - Run records of the locked runs.
   * - R46
     - The shell is not held in its regions: in the first locked forward run 13,213 of 18,514 shell cells lay outside their region, and locked shell cells occupy every lane band. The floorplan section presented regions that nextpnr does not apply.
     - Moderate
     - Specification section 16 describes the floorplan as built: the committed lock with the extent of each shell block and the shell's share of each lane band, and the cube EBRs, lane EBRs and lane multipliers that the flow binds in their bands. The floorplan check of each run covers those anchored cells and no longer reports shell regions.
     - Floorplan check of every run; flow tests of the check and of the lock report.
   * - R47
     - The exclusion of engine LUT RAMs from tiles with a bound SLICEC flip-flop on M rests on a hazard that the routed data does not show: 30 such engine tiles routed and packed.
     - Minor
     - The exclusion stays and specification section 16.6 calls the hazard unshown.
     - None; a small routed case with the bitstream checked would settle it.
   * - R48
     - The floorplan section cited a run record that was not committed and still held placeholders.
     - Minor
     - The record was committed with its figures.
     - Documentation check of the committed run records.
   * - R49
     - The packer pairs a LUT, or a constant, with the first flip-flop on its output that it meets, and that order depends on the whole netlist. A shell flip-flop was therefore packed with its D-input LUT in one variant and reached through M in the other, which changed its ``SD`` parameter and left the locked flip-flop 51 columns from its LUT; the locked proximity run failed to route twice.
     - Serious
     - Before packing, each constant-driven shell flip-flop gets a tie LUT of its own and each further flip-flop on a shared LUT gets a copy of that LUT (specification, section 16.6).
     - Flow test of the pre-pack step; the shell comparison of the locked runs.
   * - R50
     - Three engine LUTs drive the D inputs of shell flip-flops (the output buffers' write enables), so a packed pair straddles the shell and engine boundary.
     - Minor
     - The lock binds those engine LUTs beside their flip-flops. Registering the enables in the engine would remove the exception and is open.
     - Every locked run.
   * - R51
     - A sensor head that restarts its numbering at 0 after frame 2,000 was reported has every frame numbered 0 to 2,000 dropped as already reported, without a report or a count: about 2,000 frames, 5.3 s forward and 7.9 s proximity.
     - Serious
     - The scheduler keeps the number of the last stale frame as a restart candidate. A stale chirp 0 numbered candidate + 1 posts a status for the candidate with reason 12, moves the last reported number back to it and is processed as a normal frame, so one frame is lost. ``NUMBER_RESTARTS`` counts the events (specification, section 8.4).
     - Scheduler block cases restart_zero, restart_older, repeat_once, stale_apart, candidate_cleared, restart_proc_reset and restart_link_gap, with their planted-fault self-test; the scheduler model's restart configuration with variant no_renumber; top-level cases numbering_restart_zero, numbering_restart_older, numbering_repeat_single and numbering_candidate_cleared.
   * - R52
     - ``spi_miso`` was driven at all times, low while ``spi_cs_n`` was high and during the board reset. A second device on the vehicle controller's SPI bus contends with it while this target is not selected, and neither device's data can be read.
     - Serious
     - ``spi_miso`` is driven only from the detected start of a frame until the select is seen high, through a registered output enable on the T input of its I/O cell, and it is released during the ctrl reset (interface description, sections 1.2 and 5.2). The packed-netlist check requires the enable on T to come from a flip-flop.
     - Top-level MISO release assertion and four-state run; flow test of the packed I/O cell check.
   * - R53
     - The full-length runs ran only at nominal clocks with one link stop, so the link FIFO depth and the output deadlines at the clock offsets the specification allows were never exercised, and no run measured the FIFO fill.
     - Minor
     - The clock tolerances are stated in specification section 3.1. Every variant runs at both ends of the range (link clock and ``eth_rxc`` 150 ppm fast or slow against the board oscillator's clocks) with a second link stop during a pass, and a probe on the FIFO pointers fails the run on a fill above the depth or a counted overflow.
     - ``make fullrate`` and its self-test.
   * - R54
     - The routed crossing check found two crossings outside the library and the list: the descriptor handshake from proc to eth_tx, which is written out in the Ethernet block, and the reset of the IDDRX2F cells from the link restart sequencer in proc.
     - Minor
     - Both are correct by their protocol, so the RTL is unchanged. Specification section 12 lists them with their bounds (descriptor data delay below two eth_tx periods, gearing reset release delay below the eight proc cycles before ECLKSYNCB restarts), and the check recognises them by their launching registers.
     - Flow tests of the crossing check, which include both crossings and fail on an unlisted launching register and on either delay over its bound.
   * - R55
     - The router stalled on the packer's two constant nets, driven from one LUT each across the die: after the delay-line fix 909 sinks of the zero net and 510 of the one net remained (carry feed-ins and multiplier control pins), and forward routing took 573 to 1,945 s.
     - Moderate
     - Before packing, every flip-flop with a constant D input, every multiplier with tied SOURCE, SIGNED, RST, CE or CLK pins and every carry chain with a constant carry-in gets tie LUTs of its own, which the placer puts beside their sinks. On the forward netlist of 6c616fe 45 constant sinks remain (PLL and I/O pins), and in four trial runs router1 took 620 to 998 s with no batch of 1,000 arcs over 40 s.
     - Flow test of the pre-pack step (no routed constant left on a multiplier or a feed-in); the trial runs of ``runs/constant-ties-1``.
   * - R56
     - The interface budget of RGMII receive had a hold margin of −0.545 ns: the data sheet's centred X1 input figures hold only with the vendor's input delay, which the design did not use, so the receive registers could sample data that had already changed behind the primary clock network's insertion delay.
     - Serious
     - The RGMII receive data and control pass a ``DELAYG`` in ``SCLK_CENTERED`` mode and the link pairs one in ``ECLK_CENTERED`` mode before their input registers. ``DEL_VALUE`` is given as ``DELAY0``, because nextpnr lets a numeric value replace the mode's taps and Yosys writes the default 0.
     - Interface budget script, which reads the taps of the routed I/O registers (flow tests with 0 taps failing and the centred taps passing); the budgets of the release runs.
   * - R57
     - A proximity placement without the lock put a lane-0 FFT delay-line EBR 73 columns from its butterfly and missed proc at 104.4 MHz, because only the cube EBRs and lane multipliers were bound in the lane bands.
     - Moderate
     - Each lane's own EBRs (delay lines and twiddle tables) are bound to the free EBR sites of its band nearest to its first DSP row. The same trial then met proc at 121.4 MHz.
     - Floorplan check of every run; ``runs/constant-ties-1``.
   * - C1
     - One commit took effect across two frames. Proximity: the host writes all 12 factors as 1.4, raises the threshold by the same ratio and commits 3 µs before frame N's chirp-0 header. The 768-cycle build ends about 3.9 µs after the header, so frame N ran with the new threshold and the old table, and targets within 2.9 dB above the old threshold left the list. A threshold-only commit after a finished build also started a second build of the same page, and the ready table missed its frame.
     - Serious
     - A commit is one record. A commit with factors holds its threshold load and window swap for the table swap, the written record is cleared when the factors are copied, and every commit is refused while a build is owed or a table swap is pending. A commit with factors needs 1 µs plus ``4 N_tx N_d`` cycles (3.3 µs forward, 7.9 µs proximity) ahead of the header (specification, section 7.11.4).
     - Top-level case ``cal_commit_lead`` (proximity): a commit with factors and threshold inside the lead time, and refused commits after the build, each frame compared with the model; engine testbench commit case, and its meet case (commits in the cycle of a FILL entry, including the one that swaps the table, and a build beside a pass).
   * - C2
     - A proc reset during a build lost the calibration without a trace. A proc reset about 3 µs after a commit abandoned the build at entry 340 of 768, while the threshold and window of that commit went ahead, and ``ENGINE_STATUS`` then looked like a finished swap with the old table in use.
     - Serious
     - The build set and the build-owed bit are settings that only the ctrl reset clears. The build starts again from its first entry in the first cycle after the proc reset, with the threshold and window still held for its swap.
     - Top-level case ``cal_proc_reset_build`` (a reset in mid-build and at every cycle from 58 to 78 after the commit, around the build's end); engine testbench reset case; ``cal_reset_proc``.
   * - C3
     - Factor writes were refused after a ctrl reset. Both pages were rebuilt after a ctrl reset, 1,536 cycles (13.7 µs) in proximity, and factor writes were refused during a build, so a host loading its factors in the first frame after the release got the error twice, and ``ENGINE_STATUS`` read nonzero against its stated reset value.
     - Moderate
     - Factor writes are accepted at any time. A ctrl reset clears both calibrated flags, and the lanes multiply by the uncalibrated phasor while the active page's flag is clear, so no build follows a reset.
     - Top-level cases ``cal_ctrl_reset_access`` and ``cal_proc_reset_access`` (factor writes and a commit swept across the first cycles after each release), ``cal_reset_ctrl``; engine testbench ctrl case.
   * - C4
     - The table read was one cycle late. With the table address taken from the registered broadcast, the entry reached the correction one cycle after the spectrum value, so every value was multiplied by the previous position's coefficient (proximity ``t`` = 1, ``j`` = 1 took the ``j`` = 0 coefficient, a 60° error).
     - Serious
     - Each lane reads its table at its own FFT output position, with a transmitter count of its own, and the entry passes two registers, so it meets the spectrum value in the cycle that the common phasor does. The correction latency stays 6 cycles.
     - Engine testbench calibration case with random phases over every Doppler position of the test geometry (CI), forward and proximity; engine self-test with the read planted one position late (caught); ``cal_forward_full`` and ``cal_proximity_full``.
   * - C5
     - The tightest proximity lane band has three free EBR sites, not nine, and the flow's anchoring order would have bound the table EBR ahead of the lane's FFT delay lines.
     - Minor
     - The table RAM is bound after the lane's own EBRs, in the EBR row beside the lane's correction multipliers (specification, section 16.3).
     - Floorplan check of every run (one table RAM per lane, in its band, within 16 tiles of its correction multipliers); flow tests of the anchoring order on the proximity lane 3 band.
   * - C6
     - A factor word allows ``|g|`` up to about 2.83. Above 2 the table entries clip, so the gain varies with Doppler position, and the corrected value's rounding does not scale with ``g``, which limits the SNR of a full-scale target to about 75.8 + 20 log ``|g|`` dB.
     - Minor
     - The specification derives the usable range, 0.3 to 1.999 (section 7.11.5).
     - Model acceptance test ``test_snr_at_factor_range_ends`` at both ends of the range, and the calibration report of the SNR tool.
   * - R58
     - The first calibration engine failed the lock check of both variants on 12 shell cells, with no cell moved: its ``CAL_FACTOR`` read-back used read data bits 21 to 23 and 26 to 31, which the released engine drove constant and the packer had folded into nine LUTs of the control block's read multiplexer, and its buffer write enables came straight from registers, so the Ethernet block's three input flip-flops took them on M instead of through a LUT.
     - Serious
     - ``CAL_FACTOR`` is write-only, and ``ENGINE_STATUS`` bit 6 shows that a write was taken. The write enables leave the engine through a LUT with a registered copy of the proc reset, which passes the same strobes as the registers alone. Superseded by S2: with the boundary rule and a new lock the write enables are plain registers and ``CAL_FACTOR`` reads back the pending factor.
     - Lock check of every run (``runs/pnr-7`` failed on the 12 cells).
   * - R59
     - The engine gated the map, cell-list and cell-vector write enables and ``pass_done`` combinationally with the proc reset, the pattern that R40 removed from the cube write enable.
     - Minor
     - Each is a register cleared at the first clock edge of the reset. A strobe set before the reset is still high in its first cycle, lands in the buffers of the aborted pass, whose map is never posted, and the scheduler ignores ``pass_done`` in the reset.
     - Engine testbench strobe assertions (change only at a clock edge, a first-cycle strobe equal to the one held, none after it) and their planted faults in the engine self-test.
   * - R60
     - A map posted 1 ns before a proc reset asserts is sent, but ``IRQ_STATUS`` bit 0 stays clear, because the scheduler's event register is cleared by the proc reset before the toggle reaches ctrl.
     - Moderate
     - None in this release. The fix belongs to the scheduler, and the shell is held as released by the committed lock.
     - Top-level case ``proc_reset_output_irq``, a listed miss of the top-level run.
   * - R61
     - The hold check took nextpnr's SDF, in which the clock networks have no delay, so no release run's hold figure held any clock skew.
     - Serious
     - The hold check applies a primary clock skew of 0.500 ns to every clock as hold uncertainty, marked assumed because the data sheet figure was not available here. Every run then misses hold on paths from one register straight into the next, and the release 1.1 runs pass only below 0.260 ns of skew. No design change can add the missing delay under the frozen shell, and nextpnr has no hold repair for the device.
     - Flow test of the hold check with a planted skewed path; ``runs/hold-skew-1`` and the release record.
   * - R62
     - The release checks could pass on results they had not made. A failed or stopped check left an earlier passing file in place, the hold verdict accepted a report made with any clock skew or source and trusted its last line, the hold check accepted a partly annotated SDF, a listed known miss hid any other failure of its case, and a row figure was any digit, even that of a run name.
     - Serious
     - Every check removes its result file before it starts, and the release target clears its own summaries. A hold report passes only with the flow's skew and source, every clock of the run present at or above zero slack and no violating endpoint. The hold check fails on any unannotated internal arc or SDF warning. A known miss lists its failed-check count and FAIL message, and any other failure of the case fails the run. A release row needs a figure that stands alone and is not a count of nothing.
     - Flow tests with planted stale files, forged hold reports, partial SDFs and bad result lines; top-level self-test with a known miss of another count or message.
   * - R63
     - The calibration tests could not tell round-half-up from round-half-away-from-zero in the table entry, because no test factor gave a negative product on an exact half, and the calibration report, whose closing line is the release row's figure, could not fail.
     - Moderate
     - Directed factor sets with products on exact halves in the model's table test and in the engine testbench's halves case; the report fails on a spread over 1° or 0.1 dB, a missed bin, an SNR under 60 dB or no 60 dB crossing.
     - Model table test, engine ``halves`` case and two planted rounding faults in the engine self-test; model tests of the report tool.
   * - R64
     - No engine-level case ran a table build beside a pass, the only time a table RAM writes one page while the lane reads the other, or put a commit in the cycle of a FILL entry.
     - Moderate
     - Engine testbench ``meet`` case on all three geometries, every pass compared with the model.
     - Engine ``meet`` case; a build into the active page planted in the engine self-test, caught only by the pass beside the build.
   * - S1
     - A ctrl reset in the middle of an MDIO write could power the PHY down. A short ctrl reset, such as a PLL B lock glitch, that cut a write of 0x1140 to the PHY's control register after its first data bit left a PHY that kept its frame state to clock in pull-up ones and write 0x7FFF (loopback, power-down and isolate), and the same reset cleared the poll that would have shown it. A pulse that reset the PHY instead put the next command inside the PHY's post-reset wait, where it read 0xFFFF as data.
     - Serious
     - A ctrl reset of any length and ``PHY_CONTROL`` bit 0 hold ``eth_rst_n`` low for ``PHY_RESET_CYCLES`` ctrl cycles after they end (10 ms, assumed), then no frame starts for ``PHY_WAIT_CYCLES`` (50 ms, assumed), and an MDIO command in that time is refused with 0xA3. The ctrl reset abandons a frame at once with MDC low and MDIO released (specification, section 11.4).
     - Control testbench at the default counts: a PHY reset of exactly 500,000 ctrl cycles after power-up, after a 300 ns ctrl reset that cuts a write frame (MDC low, MDIO released and ``eth_rst_n`` low at the assertion) and after ``PHY_CONTROL`` bit 0, a wait of exactly 2,500,000 cycles, commands refused in the reset, in the wait and in its last cycle and accepted in the first cycle after it. A planted reset count of one cycle fails 16 of its checks. Top-level cases ``mdio_ctrl_reset_write`` (a short board reset and a PLL B lock glitch cut a write of register 0, whose value the PHY model keeps, and the first command is refused until the wait ends) and ``first_cycle_after_reset``.
   * - S4
     - A read that no PHY answered was taken as good data. With the PHY held in reset or a poll address that no PHY has, every read returned the pull-up's 0xFFFF, ``PHY_STATUS`` bit 2 read link up and the link change interrupt never fired.
     - Moderate
     - A read counts only if the second turnaround bit is low. Without it ``MDIO_STATUS`` bit 29 (host read) or bit 27 (poll) is set, and the read data, ``PHY_STATUS`` and ``IRQ_STATUS`` bit 4 are left unchanged. Commands are refused and no poll runs while the PHY is in reset or in its wait, and ``PHY_CONTROL`` bit 0 stops a frame under way.
     - Control testbench: host read and poll of an address without a PHY (no answer, data, ``PHY_STATUS`` and interrupt unchanged), a read cut by ``PHY_CONTROL`` bit 0, and reads whose PHY bits leave 399 and 401 ns after the MDC rise. A planted read without the turnaround check and a sample one ctrl cycle late are each caught. Top-level cases ``mdio_phy_reset_held`` and ``mdio_wrong_address`` (no answer bit, no link up, no interrupt).
   * - S6
     - Toggles that survive a ctrl reset met ctrl synchronizers that the ctrl reset cleared to 0, so a toggle left at 1 could look like an event after a PLL B lock loss.
     - Minor
     - The synchronizer and the last-seen register of each event are not cleared by the ctrl reset and follow the toggle through it, and a settle count ignores differences for 3 ctrl cycles after the reset, so ctrl takes its copy at the first ctrl edge after its reset (specification, section 12.1).
     - Top-level case of a PLL B lock loss with every toggle at 1; control testbench with every toggle at 1 through a PLL B lock loss, toggles moved while the ctrl clock is stopped, in the reset and just before and after the first edge after it. A missing and a shortened settle count, planted by hand, each fail it.
   * - S7
     - The toggle flipped one source edge after the event's flag, so an event made as its source clock stopped waited for the clock, and one made as its domain's reset asserted was lost (R60).
     - Minor
     - Each toggle flips in the edge of its event's effect, from the same terms, and no reset clears it (specification, section 12.1).
     - Top-level case ``proc_reset_output_irq``, no longer a listed miss, and the top-level cases of each event source reset alone in the cycle of its event; toggle assertions in the scheduler, link path and Ethernet testbenches. A toggle flipped one edge late fails each of them (scheduler self-test, and by hand for the other two).
   * - S8
     - With 32 released MDC periods before the first frame, a host command could wait 38.4 µs behind a poll.
     - Minor
     - The PHY reset of S1 makes those periods unnecessary. Frames follow each other without a gap, so a command waits at most one frame, 1,344 ctrl cycles (26.88 µs). MDC is the ctrl clock divided by 21, not 20, because 20 ctrl cycles are exactly the 400 ns minimum period of clause 22 and fall short of it when the board oscillator runs 50 ppm fast.
     - Control testbench: a command written in the cycle in which a poll starts waits exactly 1,344 ctrl cycles, and one written a cycle earlier starts in the next cycle with the poll right after it. Top-level case ``mdio_poll_command`` measures the wait against the PHY model's MDC edges.
   * - R65
     - A frame-dropped toggle flipped at each status written into the queue would flip twice in two proc cycles when one operation posts two statuses, and ctrl, sampling every 20 ns, could then see no change.
     - Moderate
     - The toggle flips in the edge that decides the posts, once per operation. Operations post at least three proc cycles apart, more than a ctrl period.
     - Scheduler testbench assertion that each toggle flips in exactly the edges that set its posts; a stuck and a late toggle in the scheduler self-test.
   * - R66
     - With toggles that survive resets, the link restart that every proc release starts would flip its toggle after each ctrl reset, 2 to 3 proc cycles after ctrl's own release. Depending on the clock phases it would arrive after ctrl's copy and set ``IRQ_STATUS`` bit 2 after a PLL B lock loss or power-up.
     - Moderate
     - That restart flips no toggle when the ctrl reset took part in the proc reset. The restart after a proc reset alone still sets bit 2.
     - Link path testbench assertion on every proc edge, which fails in every case with the ctrl condition removed (by hand); top-level cases ``proc_reset_output_irq`` and the PLL B lock loss case.
   * - R67
     - An eth_tx reset let a cut frame go on at the pins for up to three bytes after the assertion, and a reset shorter than four eth_tx edges left its last byte there after the release, because the ODDRX1F cells held two bytes and had no reset.
     - Minor
     - The cells of ``eth_tx_ctl`` and ``eth_txd`` are cleared by a register that takes the eth_tx reset at each eth_tx edge. The pins are idle from the byte that starts at the first edge after the assertion, and the cells hold no byte at the release. The clear follows an edge, so no byte is split into TX_ER (interface description, section 4.1).
     - Ethernet testbench cases ``tx_reset_phases`` and ``tx_reset_short`` and the top-level pin rule on every eth_tx reset, both with the new bound; with the cells' reset tied low ``tx_reset_short`` fails (by hand).
   * - R68
     - A source reset that asserts within the setup and hold window of an event's edge can resolve differently in the effect register and the toggle, so one event can set its bit without its effect or the reverse.
     - Minor
     - None. The window is a fraction of a nanosecond per reset, and the same holds for every register pair that the reset splits (specification, section 12.1).
     - None, simulation cannot show it.
   * - R69
     - The top-level self-test planted its known-miss faults on the first entry of the known-miss list, so it could not run once the list was empty.
     - Minor
     - The self-test plants them on a copy of ``good_frames`` with one read expected wrong, in a case folder of its own.
     - Top-level self-test with the empty list.
   * - S2
     - A register at the shell's input did not make the shell independent of the engine. In release 1.1 the buffer enable flip-flops took their data on another input when the engine drove them from registers instead of a LUT (12 cells failed the lock check), the flow gives a flip-flop with a constant input a tie LUT, and the packer pairs an engine LUT that drives only a shell flip-flop into its slice, so a shell linked with a constant stub would differ on every input flip-flop.
     - Serious
     - A rule for both sides (specification, section 16.6). Every engine output is a kept engine register that enters the shell only at the data inputs of plain shell registers, with clock enables and set/resets from shell nets, and every shell signal into the engine comes from a shell register that drives nothing else. Only ``proc_clk``, ``proc_rst`` and ``cfg_rst`` are shared.
     - Boundary check on the linked netlist of both variants and the engine stub, with flow tests of an engine output planted through a LUT and into a clock enable; stub comparison of the packed shell cells of both variants and the stub bound to the lock, with flow tests of a planted difference and of a small design whose engine output goes through a LUT.
   * - S3
     - A profile write after a commit changed the committed profile. Profile B was written to page 1 and committed, and the host began writing profile C before the next FILL entry, so frame N ran with a mix of B and C.
     - Moderate
     - The profile follows the window's rules. A ``PROFILE`` write is refused with the engine refusal bit while a profile swap is pending, including one held for a build, and a commit marks a swap only of a page written completely since the last swap (specification, section 11.3).
     - Engine testbench ``profile`` case on all three geometries (writes after an accepted commit and during the build refused, the entries read back unchanged, the next pass compared with the model); the write let through in the engine self-test (caught). Top-level case ``profile_write_after_commit``, the next frame compared with the model.
   * - S5
     - Table mode with a page never written listed almost every cell. After configuration the host selected table mode and committed without writing the whole profile, so the block RAM's zeros listed 256 near-range cells.
     - Minor
     - Both pages start at 0x1FFFFF, and a commit with ``THRESHOLD_MODE`` 1 is refused unless the active profile page is complete or the inactive one is complete and is marked for the swap by that commit.
     - Engine testbench ``profile`` case (every entry reads 0x1FFFFF after configuration, table-mode commits refused with no entry written, with all but one written and after a ctrl reset); the refusal left out in the engine self-test (caught). Top-level case ``profile_table_incomplete``.
   * - S9
     - LUT RAM for the profile. Two forward pages of 192 × 21 bits need about 126 LUT RAM blocks and a wide read multiplexer, about 1,000 LUTs.
     - Minor
     - One block RAM in 512 × 36 mode holds both pages. Its read port serves a host read in the strobe cycle and the pass's two reads per range pair in the cycles between.
     - Engine synthesis report of both variants: 21 DP16KD forward and 39 proximity, one more each, with the profile's block RAM as its only RAM cell and no added LUT RAM (170 and 144 TRELLIS_DPR16X4 as before), checked by the engine netlist check; ``runs/ooc-4``.
   * - R70
     - A mode loaded at the FILL entry, like the threshold, would let a ``THRESHOLD_MODE`` write after an accepted scalar commit put table mode into effect with no complete page, past the check of S5.
     - Minor
     - The commit takes the pending mode into its record, and the FILL entry loads that value. A mode written later needs a commit of its own.
     - Engine testbench ``profile`` case (mode 1 written after a commit of mode 0 with no complete page, ``ENGINE_STATUS`` bit 11 clear after the FILL entry).
   * - R71
     - The profile RAM has one read port for the host and the pass. A ``PROFILE`` read's answer is due two cycles after its strobe, so it cannot wait, and a pass read that lost the port would leave a pair without its thresholds.
     - Minor
     - A host read takes the port in its strobe cycle and the pass reads wait for a cycle without one. They start when the pair's first value reaches the compare, at least 8 cycles before the pair's first compare, and end within 6 cycles when a host read falls in every other cycle. The shell passes one access per bridge handshake, so host reads are never in consecutive cycles.
     - Engine testbench assertion at every compare of a pair's last round, the ``profile`` case with ``PROFILE`` reads in every fourth cycle through a pass, and reads one round late planted in the engine self-test (caught).
   * - D1
     - The row store could not serve two cells per cycle within its EBR budget. With ``T_r`` 8, ``G_r`` 3 and every test enabled, both range bins of a pair per cycle by direct reads needed 22 sums of one column, four peak neighbours and two Doppler sums in one cycle, and a DP16KD gives one 36-bit read per cycle.
     - Moderate
     - One cell per cycle. A sweep of each final row in Doppler order forms the Doppler sums, the own-row comparisons and the three-cell maxima, the range sides come from window sums formed at the capture, and every store has one writer and one reader, the window sums in an even-row and an odd-row bank (specification, section 7.12.4).
     - Specification section 7.12.4; engine synthesis of both variants (13 DP16KD forward and 15 proximity in the detector, 4 MULT18X18D, no LUT RAM added), checked by the engine netlist check, and the utilization of ``runs/release-6``.
   * - D2
     - Two listed cells per cycle met the one cell-list write port. Forward, table mode with bins 178 to 191 at 0 and the range test with ``a_r`` 0: the 448 cells of pairs 89 to 95 pass in the 224 cycles after the last pair, and 256 writes need 32 cycles more.
     - Moderate
     - One cell per cycle, ``2 N_d`` cycles per pair, which keeps pace exactly in forward. With a test enabled the pass takes ``2(G_d + T_d) + 2 N_d (E + 1) + 22`` cycles more (specification, section 7.12.5).
     - Engine case ``detect_full`` on forward and proximity (more than 256 cells pass with the range test at ``a_r`` 0, the 256th listed after the last pair, and the added pass time exact for every setting); top-level ``detect_forward_full`` and ``detect_proximity_full`` (64.9 and 71.7 µs with a full list) and the full-length runs (``runs/fullrate-4``).
   * - D3
     - The four-neighbour peak test listed two cells for one target between bin centres, because both diagonal cells of a 2 × 2 plateau pass it.
     - Moderate
     - An eight-neighbour test, strict against the four neighbours earlier in ``(r, n)`` order and non-strict against the four later ones, so one cell of any two equal neighbours passes (specification, section 7.12.1).
     - Model tests ``test_full_scale_target_listed_once`` (a full-scale target at and between bin centres in range and Doppler, one cell in each geometry) and ``test_peak_with_equal_neighbours``; engine cases ``detect_targets`` and ``detect_plateau`` (plateaus along range, Doppler and both diagonals) on all three geometries; ``>=`` for ``>`` against neighbour ``n − 1`` and against the even row's maximum planted in the engine self-test (caught).
   * - D4
     - The planned Doppler wrap case missed the index wrap. Signed bins ``N_d/2 − 1`` and ``−N_d/2`` are adjacent without a modulo, which acts only between ``n = N_d − 1`` and ``n = 0``.
     - Minor
     - Cases at ``n = N_d − 1`` and ``n = 0`` with the largest Doppler window and a plateau across that wrap, besides the velocity wrap.
     - Model test ``test_doppler_window_across_the_wrap``; engine case ``detect_wrap`` on all three geometries; a detector without the modulo planted in the engine self-test (caught).
   * - D5
     - Proximity LUTs above the customer's estimate. 44,707 and about 3,500 LUTs give about 48,200, 4 % above 46,500.
     - Minor
     - The README states the figure against the estimate, with adaptive detection as the reason. The design is neither padded nor cut to match it.
     - Utilization of ``runs/release-6`` in the README (48,839 LUT4 proximity, 47,246 forward).
   * - R72
     - The greatest-of bit alone, which enables no test, took the detection path, so a pass with ``CFAR_CONTROL`` 0x004 listed the floor's cells but took 42 to 172 cycles longer than release 1.2's.
     - Minor
     - The detection path is taken on bit 0, 1 or 3 only, and bit 2 selects the range form alone (specification, section 7.12.1).
     - Engine case ``detect_registers`` (pass time of the form bit alone equal to the pass without tests) and top-level case ``detect_form_alone``, both failing before the fix.
   * - R73
     - The first sweep always read the widest Doppler window, so the pass time did not follow the setting.
     - Minor
     - The delay line's centre lags the newest value by ``G_d + T_d``, and a sweep reads ``N_d + 2(G_d + T_d)`` values.
     - Engine case ``detect_full`` (added pass time exact for Doppler windows of both ends and ``E`` of 0, 1 and the largest).
   * - R74
     - The four detection registers joined the engine's read multiplexer, and the whole-engine run out of context had its worst path from the profile RAM through it, 120.92 MHz forward.
     - Minor
     - The detection registers and the calibration factor are chosen in the strobe cycle into one host word, so the multiplexer has the release's sources again.
     - Whole-engine out-of-context runs (``runs/ooc-7``); engine case ``detect_registers`` (every register read back).
   * - R75
     - The peak test cannot resolve every pair of targets two bins apart. With the Hann window two equal in-phase targets two Doppler bins apart leave the bin between them within about 0.2 % of their peaks, and a target at half amplitude two bins from a full-scale one lies under its main lobe and is not listed.
     - Minor
     - None. The limit comes from the window's main lobe, and the test is specified exactly (specification, section 7.12.1).
     - Model test ``test_targets_two_bins_apart_both_listed`` (random channel phases); engine case ``detect_targets``.
   * - R76
     - ``PHY_RESET_CYCLES`` of 500,000 ctrl cycles is exactly the assumed 10 ms at 50 MHz, so with the board oscillator 50 ppm fast the PHY reset is 0.5 µs short of it.
     - Minor
     - None in this release, because the count is a shell parameter and the shell netlist is locked. The first reset after power-up is longer by the ctrl reset.
     - ``make phy-defaults`` (the counts exact at nominal clocks); README known issues.
   * - R77
     - Proximity seeds 3 and 4 missed the proc clock at 97.58 and 110.24 MHz in the first release run of adaptive detection. The pass-start clear that loads every lane's FFT reset also cleared the detector's counters across the die (9.31 ns of routing), and the first register behind the accumulator RAM fed the adders of the channel sums far from the RAM (4.79 ns of routing).
     - Moderate
     - The detector takes the pass-start clear from a register of its own, equal to the lanes' clear in every cycle. The accumulator RAM is read one slot stage earlier with a register behind it whose only load is the next register, so the sums see the same word in the same cycle.
     - Simulation assertion that the two clears are equal in every cycle of every engine and top-level case; engine and top-level cases unchanged; ``runs/pnr-13`` and ``runs/release-6`` (every clock met on all eight runs).
   * - H1
     - I/O registers carried nextpnr's placeholder timing in the SDF (0.5 ns clock to output, 0.1 ns setup, zero hold in every mode) against 0.281 ns (IDDRX1F), 0.353 ns (IDDRX2F) and 0.364 ns (IREG) in the speed-8 database, so every path out of an I/O register showed up to 0.219 ns too much hold slack.
     - Serious
     - The check puts the database's figures in place per mode, takes the registered modes' figures (marked assumed) for the ``TXDATA`` and ``LSR`` checks that the database does not give in the DDR modes, and fails on a placeholder left on a used pin (specification, section 18.2). The edge clock capture at the link pins stays in the link's interface budget.
     - Flow tests ``test_input_ddr_takes_the_database_clock_to_output`` (281 ps annotated, 0.219 ns less slack than with the placeholder) and ``test_placeholder_clock_to_output_left_on_a_used_pin_fails``; the I/O logic table of every run's tile-model report (``runs/tile-model-1``, ``runs/pnr-14``).
   * - H2
     - A register placed beside its RAM cannot remove the skew, because a slice register never shares a tile with an EBR and a LUT RAM tile has only slice D's LUTs free.
     - Serious
     - One LUT4 delay cell on every engine net from a register into a flip-flop data input, an EBR input or a LUT RAM write input (specification, section 18.5). The least delays of the eight release 1.3 SDFs leave at least 0.020 ns with one cell, so none needs two.
     - Engine netlist check ``--hold-delay`` (every such connection buffered, 9,963 direct connections found in the forward netlist without the step) and its flow tests; hold rows with the tile model of ``runs/pnr-14`` and the release run.
   * - H3
     - The plan's two hold figures contradicted each other (−0.183 ns with the skew between tiles only against −0.180 ns with it on every pair).
     - Moderate
     - Both were one path. OpenSTA's end report printed two decimals, so the every-pair figure of −0.183 ns read −0.180 ns. The every-pair report now prints four digits, both figures come from one OpenSTA session, and the check asserts that the tile model's worst is never below the every-pair figure and equals it when the worst path crosses tiles.
     - Flow tests ``test_every_pair_figure_must_agree`` and ``test_crossing_worst_path_equals_every_pair_figure``; the agreement line of every run's report (``runs/tile-model-1``: −0.183 ns on both, or −0.141 and −0.119 ns on proximity seed 1, whose worst path lies in one tile).
   * - H4
     - Engine-to-shell boundary pairs admit no delay cell, and a boundary register next to its shell flip-flop misses by about 0.1 ns with the skew (2 to 14 endpoints per release 1.3 run).
     - Moderate
     - Boundary pairs are a class of their own in the report. Before placement, every engine flip-flop that drives a shell flip-flop is bound into that flip-flop's tile where nextpnr accepts it, otherwise more than two columns or rows away, where no release 1.3 route was below 0.473 ns against the 0.402 ns needed (specification, section 16.7). The floorplan check fails a boundary register within that reach outside its tile.
     - ``runs/boundary-hold-1`` (65 misses over the eight release 1.3 runs, none on forward and proximity seeds 1 and 2 with the rule, worst +0.071 ns), flow tests ``test_boundary_placement.py``, and the class table of every run of the release.
   * - H5
     - Which pairs share a tile depends on placement. About 2,100 to 2,200 endpoints per release 1.3 run pass only because their two registers share a tile, and another seed can split them.
     - Moderate
     - The fix is made by kind on every connection of the kind in the engine, and the count of endpoints passing only by sharing a tile is reported by class and kind on every run.
     - ``runs/tile-model-1`` (2,081 to 2,199 per run) and the same table of every run of ``runs/pnr-14`` and the release run, seeds 1 to 4.
   * - H6
     - Setup did not get the skew. Proximity seed 3 of release 1.3 has 0.149 ns of setup slack and misses by 0.351 ns with it.
     - Moderate
     - Setup with the skew between tiles is listed for every run, judged every run and by the seed rule, beside nextpnr's figures. The detector's previous-row RAM, the path that missed, is read one stage earlier with a register beside it, and every register behind a block RAM read moves into the EBR's output register (R81).
     - Verdict rows "Setup with the tile model, every run" and "Committed seed and one other with the tile model"; ``runs/tile-model-1`` (the only setup miss), ``runs/pnr-14``; engine detection cases on all three geometries.
   * - H7
     - An endpoint without a check passes silently.
     - Moderate
     - The check lists OpenSTA's unconstrained and unclocked endpoints and accepts only unconstrained ones whose fan-in is only constants or only asynchronous sources (input pads, the pad path through I/O logic, PLL lock), tracing no further than a register output. Multipliers clocked off ``CLK0`` or from an open ``CLK0`` and 36-bit EBRs with chip selects from logic fail it. The release 1.3 forward seed 1 run has 731 constant and 18 asynchronous endpoints of this kind (specification, section 18.3).
     - Flow tests ``test_unnamed_unconstrained_endpoint_fails``, ``test_endpoint_fed_by_a_ripple_clocked_register_fails``, ``test_unclocked_multiplier_register_fails`` and ``test_wide_block_ram_chip_select_from_logic_fails``; every run's report.
   * - H8
     - The SDF was said to give each global routing switch about 50 ps, so that propagated clocks would give flip-flop-to-write-address paths delay for free.
     - Minor
     - Not borne out. Every sink of a primary clock network has 0.000 ns in the SDFs (34,510 sinks in release 1.3 proximity seed 3), so propagated clocks equal ideal clocks there, and the README's statement stands. The check propagates the SDF's clocks, so a clock on general routing or through logic keeps its delay, and it fails if a primary sink has any delay.
     - The clock line of every run's tile-model report (``runs/tile-model-1``); flow test ``test_skewed_capture_clock_fails`` (a clock through twelve LUTs).
   * - H9
     - One EBR or DSP block is not one clock arrival (``CLKA`` and ``CLKB`` come through the muxes of two tiles).
     - Minor
     - Only two slice registers of one PLC tile share an arrival. The ports of an EBR, the clock pins of a DSP block and any register with an inverted clock (``CLKMUX`` or ``WCKMUX`` INV) count as arrivals of their own.
     - Flow tests ``test_clock_arrival_pairs``, ``test_path_between_two_ports_of_one_block_ram_is_charged_the_skew`` and ``test_lut_ram_with_inverted_write_clock_gets_the_skew``.
   * - R78
     - The shell misses hold with the skew between tiles on 71 to 86 endpoints per release 1.3 run (worst −0.102 ns), on the same register-to-register kinds as the engine: cube bank write enables into their EBR addresses, register page read data into the bridges, deserializer shift registers.
     - Serious
     - None in this release. The shell netlist and placement are bound to the committed lock, and nextpnr has no minimum-delay routing, so only a shell revision with a new lock can add the delay.
     - ``runs/tile-model-1``; the shell row of the class table of every run; README known issues.
   * - R79
     - The plan expected the misses in the lanes only (table RAM addresses and FFT write slots). The largest group is the plain register-to-register connection between two tiles, 0.402 ns or less without skew, in every unit, with about 7,300 source nets per engine.
     - Moderate
     - The delay cells are placed on every such connection of the engine (H2), at 7,386 LUT4 forward and 7,503 proximity with the multiplier outputs of R82, which takes the design about a fifth above the customer's estimate of 46,500 LUTs. The README states the figure.
     - ``runs/tile-model-1`` (kinds of path), ``runs/hold-delay-1`` (counts), utilization of the release run.
   * - R80
     - With setup listed, OpenSTA found paths of −3.5 ns: the Liberty written for the SDF gave the clock buffers non-unate arcs, so OpenSTA also propagated an inverted clock and timed half-cycle paths.
     - Moderate
     - The clock network cells (``DCCA``, I/O buffer, edge clock buffer and divider, PLL) have positive-unate arcs in the Liberty.
     - Setup listing of every run's tile-model report (release 1.3: paths below 0.5 ns on proximity seed 3 only, equal to nextpnr's figure).
   * - R81
     - Proximity seed 4 of the first run with the delay cells failed the proc clock at 106.70 MHz: a detector block RAM in NOREG mode (4.26 ns clock to output) into the register that holds its output, 5.11 ns away beside that register's loads. Yosys never uses the EBR's output register, and every RAM of the engine is read this way.
     - Moderate
     - After the delay cells, the register behind each block RAM read moves into the EBR's output register (OUTREG, 0.68 ns clock to output) wherever the two are equivalent, 569 registers per variant (specification, section 18.6).
     - ``runs/pnr-14`` (the failing run), ``runs/outreg-1``, ``runs/pnr-15`` (every run meets every clock); engine netlist check ``--output-register``; netlist smoke test on both variants; flow test ``test_nextpnr_outreg_timing``.
   * - R82
     - A multiplier's output register into a flip-flop missed hold with the skew by 0.003 ns on proximity seed 2 (0.483 ns clock to output and 0.245 ns of routing), a kind of source that the delay cells did not cover.
     - Minor
     - Registered multiplier outputs count as registers for the delay cells (34 nets per variant).
     - Flow test ``test_registered_multiplier_output_into_flip_flop_gets_a_delay_cell``; engine netlist check; ``runs/pnr-15`` and the release run.
   * - R83
     - The proc reset net that the shell shares with the engine misses setup with the skew on forward seeds 1 and 4 of ``runs/pnr-15`` and seeds 2, 3 and 4 of the release run (0.313 to 0.485 ns without it): the locked reset register sits at X92/Y88, and the engine's output slot registers, which take it on their LSR pins, are placed about 157 tiles away beside the Ethernet buffers that they feed.
     - Moderate
     - A second register on the reset inside the engine would release the engine a cycle after the shell, which changes the reset behaviour that the specification gives, so the engine's registers on the reset are placed instead: the pre-place step keeps them and the LUT in front of them within 140 tiles of the locked reset register, and the floorplan check fails one beyond it (specification, section 16.7).
     - ``runs/pnr-15`` and ``runs/release-7`` (the misses), ``runs/reset-reach-1`` (forward seeds 1 to 4 with the rule, no setup path below 0.500 ns), flow test ``test_reset_reach.py``, and the release run.
   * - R84
     - A frame pattern error early in a packet's first sample word, in frame pair bits 30 to 28, cleared alignment in the cycle in which the header word was delivered, so the packet was never started: no counter moved and its frame was later dropped with reason 4 or 7 instead of 2. An error in bits 27 to 20 ended the packet while its header check was still under way, with the previous packet's header result, and a run of such packets after header errors restarted the link. A clean tail word delivered in the cycle in which alignment fell counted a whole packet as a length error.
     - Moderate
     - The parser takes a clean header or tail word in the cycle in which alignment falls and ends a cut packet only once its own header check is written. The FIFO overflow count follows the same header condition.
     - Top-level cases ``link_pattern_cut_bit24``, ``link_pattern_cut_bit29``, ``link_pattern_cut_forward``, ``link_pattern_cut_proximity``, ``link_pattern_after_tail``, ``link_pattern_cut_bad_header`` and ``link_pattern_cut_mid_frame``, each failing before the fix.
   * - R85
     - A good chirp 0 whose header was read during a pass and whose end was read after ``pass_done`` found the scheduler in HUNT or DROP, where the start-missed rule left out chirp 0, so its frame was never reported.
     - Moderate
     - The start-missed rule (reason 7) takes chirp 0 like any other chirp. A pending flag resolved by the same end names frame − 1, so it suppresses the report only when it names the packet's own frame.
     - Scheduler testbench cases ``chirp_zero_sweep`` (the end swept over 12 points from before to after ``pass_done``, reason 8 before and 7 after) and ``chirp_zero_pending``, both failing before the fix, and two planted faults of its self-test. The pending case needs a FIFO that keeps the end through a proc reset, which the link restart after that reset does not, so it is reached only in the testbench.
   * - R86
     - The handshake cell cleared its held data with the source reset. A source reset after the destination's synchronizer had taken the request still delivered it, with zero data, and in the register bridge's reply crossing that zeroed answer (sequence 0, no error, data 0) completed a read whose sequence bit was 0 with 0xA0 and data 0, for a domain reset 81 to 135 ns after the bridge started. The ARP reply crossing from eth_rx to eth_tx is the same cell.
     - Serious
     - The held data is kept out of the source reset, so a request delivered after the reset carries what was sent, and an answer already crossing completes its access with the value read (interface description section 7.1). The descriptor crossing from proc to eth_tx clears its data with the ctrl reset, which resets eth_tx at the same time, so it is left as it is.
     - Control testbench case of a domain reset during a read (every domain, 3 ns steps, both sequence bits), ``tb_reg_bridge`` and ``tb_handshake``, all failing before the fix.
   * - R87
     - The shell lock of release 1.5 was placed afresh instead of from the placement that its unchanged cells already had, and left 772 shell cells more than 8 tiles outside the box of the cells they are wired to (205 in release 1.4's lock). The scheduler's path from the sample strobe to the cube write enables crossed the die and back and missed setup with the tile model on every run, cube read addresses missed hold into their RAMs by 0.183 ns, and the proc clock fell to 112.87 MHz on forward seed 2.
     - Serious
     - ``make shell-lock SHELL_PRIOR_COMMIT`` binds every shell cell matched to the earlier commit's lock (by name, a name dropped when the neighbours disagree, then by connections) where that lock had it, and places only the rest. Shell cells more than 8 tiles outside the box of their shell neighbours are then moved into it, and the lock is written only when none is left (specification, section 16.4). CI runs the same detour check on the committed lock.
     - ``runs/shell-lock-1`` (0 cells beyond 8 tiles, largest 8), flow tests ``test_detour.py`` and ``test_shell_prior.py``, the detour check in CI, and the timing of ``runs/release-9`` against release 1.4.
   * - R88
     - Out of context the link path's proc side missed 150 MHz on seed 3 (133.73 MHz): the free placer put a cube bank register 35 columns from the block RAM whose output it takes with no logic between, behind the RAM's 4.26 ns clock to output.
     - Moderate
     - After placement every run moves each flip-flop straight behind a block RAM output without the output register within 5 columns and rows of the RAM, and each slice cell more than 8 tiles outside the box of its neighbours into it (specification, section 16.4). On the device the lock holds the shell, so only engine cells move.
     - ``runs/ooc-10`` (link path seeds 1 to 3), flow tests ``test_detour_repair.py`` (a planted far LUT, a packed pair and a register behind a RAM moved back, cells bound by the lock left).
   * - R89
     - With the new lock, proximity seed 2 missed the proc clock (111.93 MHz) on the detector's late RAM, placed at X118/Y46 while the median tile of its neighbours lay near X50/Y85 (5.13 ns of routing into its write enable), and proximity seed 4 missed setup with the tile model by 0.058 ns behind the profile RAM, placed 47 columns from the logic that reads it. Both RAMs lay inside the box of their neighbours, so the box rule did not move them.
     - Moderate
     - The repair's first step moves a block RAM that is not bound by the floorplan and lies more than 16 tiles from the median tile of its neighbours to the free block RAM site nearest that tile, when that site is at least 8 tiles nearer.
     - ``runs/pnr-16`` (the misses), ``runs/release-9``, flow test of the block RAM step in ``test_detour_repair.py``.
