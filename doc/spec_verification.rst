.. ============================================================================
.. spec_verification.rst
.. Verification plan, included by the specification
.. ============================================================================

The design is verified against the bit-exact model at every level, from the
arithmetic units to the pins of the top level. The test suites are listed
below in the order in which continuous integration runs them.

======================  =============================================================
Suite                   Content
======================  =============================================================
Lint                    Verilator ``-Wall`` on every variant, Icarus and Yosys
                        elaboration of the whole design
Documents               every document parsed, no markup fault
Model                   model against the specification: SNR, bins and phase, cube
                        mapping, link format, datagrams, calibration table and
                        calibrated passes
Flow                    constraint checker, shell lock, shell comparison, coverage
                        report and initial value list on good and faulty inputs
Primitives              every ECP5 primitive model under Icarus and Verilator
Engine units            FFT, phase correction and CORDIC against the model,
                        every output word
Engine                  passes of the test geometry with a behavioural cube, every
                        map, cell and cube word against the model, calibrated and
                        not, through the commit rules and proc and ctrl resets
                        during a pass and a table build, a build beside a pass
                        and commits in the cycle of a FILL entry, and a threshold
                        profile over every range bin with host reads beside the
                        pass. A build must end within ``4 N_tx N_d + 10`` cycles
                        of its commit, and the profile entries of a pair must be
                        in place at its first compare. A self-test plants a late
                        table read, table entries rounded at exact halves other
                        than up, a build into the active page, faults in the
                        pending factors, strobes that change with the proc reset,
                        swapped or late profile entries and the two profile
                        refusals left out.
Shell blocks            link path, scheduler, Ethernet and control testbenches, and
                        the Ethernet buffers on their synthesized netlist
Top level               the pins of ``rdp_top`` driven from the model's stimulus,
                        every Ethernet frame compared byte for byte, and a clause 22
                        PHY model with its own register file, a read delay chosen
                        per case within 0 to 300 ns, MDC and setup and hold checks,
                        a minimum reset width of 8 µs and a post-reset wait of
                        12 µs, matching the top level built with a PHY reset of
                        400 and a wait of 600 ctrl cycles
Planted faults          drawn faults in copies of the design and constraints, each
                        of which must be caught
Pack                    synthesis and link of both variants and a register-only
                        engine stub, the engine boundary rule on each linked
                        netlist, each packed for the device with the shell lock
                        bound and its shell cells compared across the three, and
                        every port, ball, bank, I/O standard and clock constraint
                        checked on the packed variants
======================  =============================================================

A top-level case that fails on a known design limitation is listed in
``tests/top/known_misses.txt`` with the number of checks it fails, its FAIL
message and its reason. The run reports it as a miss without failing only if
it fails exactly that many checks, each with that message. A listed case that
passes or fails in any other way fails the run.

The customer's acceptance parts map to these runs as follows.

=================================  ============================================================
Acceptance part                    Run
=================================  ============================================================
Bit-exact output, both variants    top-level testbench, full forward and proximity cases with
                                   two frames each, every datagram byte
60 dB quantization SNR             model acceptance test, full-scale single target
Range and Doppler bins, phase      model acceptance test on every Doppler bin centre, and the
within 1°                          full-geometry top-level cases with targets on every bin
Pass within 80 µs                  top-level testbench, time from the last sample on the link
                                   pins to the end of the pass, and ``PASS_CYCLES``; the
                                   full-length runs at the sensor's timing, with the largest
                                   detection windows in the last frame of each run
Stopped link clock                 top-level test-geometry cases with the link clock stopped
                                   mid-frame, between frames and during the pass; the
                                   full-length runs, mid-frame and during a pass
Identical shell placement          release comparison of the placed shell cells
Channel calibration                model acceptance tests with channel errors removed by their
                                   inverses (1°, 0.1 dB, every bin centre, 60 dB at both ends
                                   of the factor range), engine testbench over every Doppler
                                   position, top-level calibration cases and the full-length
                                   runs with a commit during a pass
Shell unchanged by calibration     lock check of every run, and the shell netlist's SHA-256
                                   compared by hand with release 1.0's in the release record
=================================  ============================================================

The protocol models of section 8 run outside continuous integration with
``make model``, and the full-length runs of both variants at the sensor's
timing with ``make fullrate``. Each variant runs four times against the clock
tolerances of section 3.1: with the link clock and ``eth_rxc`` 150 ppm fast
and then 150 ppm slow against the clocks of the board oscillator, at nominal
clocks, and with the link clock and ``eth_rxc`` drifting linearly from 150 ppm
slow to 150 ppm fast over the run while the oscillator stays at nominal.
Every run has five frames (chirps every 40 or 20 µs, 100 µs between frames),
a link stop mid-frame, a second one during a pass and a CRC error. The
calibration factors are written over the first frame's last chirps and its
pass and committed during that pass, so that the first frame is compared with
the uncalibrated model and the later frames with the calibrated one. A
threshold profile, high in the near range bins and low beyond, is written over
the first frame's chirps and taken by the same commit in the forward variant,
so the later frames are also compared in table mode. In the proximity variant
the profile is written over the second frame's chirps and committed alone.
Adaptive detection with every test enabled and the largest windows (``T = 8``,
``G = 3``, cell averaging in range in the forward variant and greatest of in
the proximity variant) is committed during the third frame's pass, so the last
frame is listed with it, and that frame's pass must end within 80 µs of its
last sample. A run fails on a link FIFO fill above its depth or a counted
overflow. Line coverage of the RTL over every testbench (``make coverage``, at least
90 %), the linked netlist of each variant in the top-level testbench on its
full-geometry case (``make netlist-smoke``) and the four-state Icarus run of
the top level after the board reset (``make four-state``) also run outside
continuous integration, and each is shown failing on a bad input. The
full-size place and route, the release seeds and the shell comparison run
with ``make pnr`` and the release target.
