.. ============================================================================
.. specification.rst
.. Radar Doppler processor specification
.. ============================================================================

==========================================
stade-rdp Radar Doppler Processor
==========================================

1 Description
=============

The stade-rdp radar Doppler processor receives range-transformed chirps from
the sensor head over a source-synchronous LVDS link, stores one frame as a
banked cube of 49,152 complex samples in 96 block RAMs, and runs a Doppler
pass over the cube with eight lanes. For every range bin and receiver the pass
windows the slow-time samples, transforms them with an FFT, corrects the phase
of each time-multiplexed transmitter, and sums the magnitudes of all virtual
channels into a range-Doppler map. Cells above a host threshold are listed
with their corrected channel vectors. The map and the cell list are sent as
UDP datagrams over gigabit RGMII, and the vehicle controller reaches the
register bus over SPI.

The device is a Lattice LFE5U-85F, speed grade 8, in the CABGA381 package. One
SystemVerilog source builds two variants, forward and proximity, selected by
the engine parameter ``VARIANT``. A third value of the parameter selects a
reduced test geometry that exists for simulation only. The top level
overrides no engine parameter, so every build sets ``VARIANT`` on the engine
alone. The parameter takes its value from the macro ``RDP_VARIANT``, which
every lint, simulation and synthesis run defines on its command line
(``+define+`` for Verilator, ``-D`` for Icarus and ``read_slang``). The
parameter has no default, and an engine built without the macro or with a
value other than 0, 1 or 2 fails to elaborate.

The design is split into a shell and an engine. The shell holds every I/O
cell, both PLLs, every clock domain crossing, the cube, the output buffers,
Ethernet and the host interface, and has no parameter that depends on the
variant. The engine is a single-clock core in the processing clock domain.
Each engine output, the frame geometry included, is driven by a kept engine
register and enters the shell only at the data inputs of plain shell
registers, and each shell signal into the engine comes from a shell register
that drives nothing else. Only the proc clock, the proc reset and the
synchronized ctrl reset are shared. The packed shell is therefore the same
with any engine that keeps this rule, which a flow check enforces on every
linked netlist and a comparison with a register-only engine stub confirms
(section 16.6).

2 Geometry
==========

The variants differ in waveform only. Chirps are sent in TDM order, so chirp
``c`` belongs to transmitter ``t = c mod N_tx`` and has slow-time index
``d = c div N_tx``. The geometry of each engine variant is listed below.

=====================================  =========  ==========  ======
Figure                                 Forward    Proximity   Test
=====================================  =========  ==========  ======
``VARIANT``                            1          2           0
Transmitters ``N_tx``                  2          3           2
Chirps per transmitter ``N_d``         32         64          8
Chirps per frame ``N_c``               64         192         16
Range bins ``N_r``                     192        64          8
Receivers                              4          4           4
Virtual channels ``N_v = 4 N_tx``      8          12          8
Chirp period                           40 µs      20 µs       any
Cube samples                           49,152     49,152      512
Cube words per lane                    6,144      6,144       64
Map cells ``N_r N_d``                  6,144      4,096       64
Signed Doppler span                    −16 to 15  −32 to 31   −4 to 3
=====================================  =========  ==========  ======

The test geometry uses the same shell and the same engine source, so every
error, reset and drift case of the scheduler, link and output paths can be run
on frames of 16 short chirps. Its chirp period is not fixed, and testbenches
compress the idle time between chirps.

3 Clocks and resets
===================

3.1 Clock domains
-----------------

The design has five clock domains and the link edge clock. All domains are
asynchronous to each other and meet only through the crossings of section 12.

==========  =========  ===============================  =============================================
Domain      Frequency  Source                           Contents
==========  =========  ===============================  =============================================
link edge   240 MHz    ``link_clk``, ECLKSYNCB          IDDRX2F gearing only
link        120 MHz    CLKDIVF ÷2 of the edge clock     word alignment, parser, CRC, FIFO write
proc        112.5 MHz  PLL A CLKOP                      FIFO read, cube, scheduler, engine, buffers
eth_tx      125 MHz    PLL B CLKOP                      datagram framer, transmit MAC, RGMII output
eth_tx 90°  125 MHz    PLL B CLKOS                      ``eth_txc`` only
eth_rx      125 MHz    ``eth_rxc``                      RGMII input, receive MAC, ARP responder
ctrl        50 MHz     PLL B CLKOS2                     SPI target, register bank, supervisor, resets
==========  =========  ===============================  =============================================

Both PLLs run from the 25 MHz board oscillator on ``clk_ref``, an assumed
board figure. The PLL settings are given below.

=====  ========  =========  ===========================  =======  ==================================
PLL    CLKI_DIV  CLKFB_DIV  Output dividers              VCO      Outputs
=====  ========  =========  ===========================  =======  ==================================
A      2         9          CLKOP 6                      675 MHz  CLKOP 112.5 MHz
B      1         5          CLKOP 6, CLKOS 6, CLKOS2 15  750 MHz  CLKOP 125 MHz, CLKOS 125 MHz at
                                                                  90°, CLKOS2 50 MHz
=====  ========  =========  ===========================  =======  ==================================

Static phases are set in whole VCO periods by CPHASE, counted from
CPHASE = DIV − 1 for zero degrees, plus eighths of a VCO period by FPHASE.
The phase settings are listed below. CLKOS of PLL B lags CLKOP by 1.5 VCO
periods, which is 2 ns or 90° at 125 MHz.

=====  ======  ===  ======  ======  =====
PLL    Output  DIV  CPHASE  FPHASE  Phase
=====  ======  ===  ======  ======  =====
A      CLKOP   6    5       0       0°
B      CLKOP   6    5       0       0°
B      CLKOS   6    6       4       90°
B      CLKOS2  15   14      0       0°
=====  ======  ===  ======  ======  =====

The clock network of each domain is listed below. Every clock but the link
edge clock runs on a primary clock net through its own DCCA. The edge clock
stays on the edge clock tree of bank 6 and reaches only the five IDDRX2F
cells and the ``CLKDIVF`` divider. The link receiver's ports sit on the
divided 120 MHz clock (net ``link_sclk``), never on the edge clock with an
enable.

==========  ==============================  ===================  ===============================================
Domain      Source                          Network              Loads
==========  ==============================  ===================  ===============================================
link edge   ``link_clk`` ball H2, PCLKT6_0  ECLKSYNCB, bank 6    5 IDDRX2F, ``CLKDIVF``
            into ECLKSYNCB
link        ``CLKDIVF`` CDIVX               primary, DCCA        IDDRX2F SCLK, receiver, FIFO write side
proc        PLL A CLKOP                     primary, DCCA        FIFO read side, cube, scheduler, engine,
                                                                 buffer write side
eth_tx      PLL B CLKOP                     primary, DCCA        5 ODDRX1F (data, control), framer, MAC, buffer
                                                                 read side
eth_tx 90°  PLL B CLKOS                     primary, DCCA        ``eth_txc`` ODDRX1F only
eth_rx      ``eth_rxc`` ball J20, PCLKT2_0  primary, DCCA        5 IDDRX1F, receive MAC, ARP responder
ctrl        PLL B CLKOS2                    primary, DCCA        SPI target, register bank, supervisor, reset
                                                                 synchronizers of ctrl
==========  ==============================  ===================  ===============================================

PLL B is fixed at the upper-right PLL site (``EHXPLL_UR``). The ``clk_ref``
ball A19 is URC_GPLL1T_IN, and in the device's routing graph this dedicated
input reaches the reference multiplexer of the upper-right PLL only. Each
PLL's multiplexer takes the dedicated PLL balls of its own corner, the PCLK
balls of the nearest banks, the 16 primary clock wires of its own tile and
general routing, as ``flow/pll_inputs.py`` lists from nextpnr's chip database.
No other PLL can therefore take ``clk_ref`` without general routing. PLL A is
not fixed and receives the reference over general routing. Both PLLs take
their feedback from CLKOP through general routing (``FEEDBK_PATH`` CLKOP),
which shifts their output phase against ``clk_ref`` by the routed delay. No
logic depends on that phase. The placed sites, the DCCA of every clock, the
load counts and the routed reference paths of a run are given in section 17.3.

The routed reference path adds jitter to the input of PLL A. The ECP5 and
ECP5-5G Family Data Sheet (section sysCLOCK PLL Timing) limits the input
period jitter to 0.02 UI peak to peak for a phase detector below 20 MHz (a
figure assumed here, not confirmed from the data sheet). PLL A divides the
reference by 2, so its phase detector runs at 12.5 MHz and the limit is 0.8 ns
peak to peak on the 40 ns reference period. The fabric path of about 5 ns adds
supply noise jitter of an assumed 1 to 2 % of its delay, about 0.1 ns peak to
peak, which is well inside that limit. The proc clock feeds only proc-to-proc
paths and asynchronous crossings, so extra period jitter only reduces the proc
slack, 0.93 ns (forward) and 0.82 ns (proximity) in ``runs/pnr-5``.

PLL A could take a dedicated reference in two ways, neither of which is
built. Through the primary clock wires of its tile it can take ``tx_clk``,
which already runs on a primary net, with CLKI_DIV 10 to keep the 12.5 MHz
phase detector and the 675 MHz VCO. This needs no ball, but ties PLL A's
lock to PLL B, whose loss resets every domain anyway. Alternatively the
board can route the 25 MHz oscillator to a second dedicated input, for
example ball A6 (ULC_GPLL1T_IN in bank 0, which carries no signal) with PLL A
fixed at ``EHXPLL_UL``. This needs a new port and a board change.

The design has three independent clock sources. Their tolerances, listed
below, are set by this specification and include temperature and ageing. The
PHY's figure is the one IEEE 802.3, clause 35 (GMII), allows for the 125 MHz
clocks, and the other two are usual for a board and a sensor head of this
kind.

======================  =========  =========  ==========================================
Source                  Frequency  Tolerance  Clocks
======================  =========  =========  ==========================================
Board oscillator        25 MHz     ±50 ppm    ``clk_ref``, and through the PLLs proc,
                                              eth_tx, eth_tx 90° and ctrl
Sensor head             240 MHz    ±100 ppm   ``link_clk``, link edge and link
PHY                     125 MHz    ±100 ppm   ``eth_rxc``, eth_rx
======================  =========  =========  ==========================================

The PLL outputs carry the oscillator's offset, so proc, eth_tx and ctrl keep
their exact ratios to each other. The worst relative offsets therefore arise
only between the sources, as listed below. The sensor head is assumed to time
its chirps from the same source as its link clock, so the chirp period and
the frame gap carry the link clock's offset.

======================  ===================  ===========================
Clock                   Against              Worst relative offset
======================  ===================  ===========================
link                    proc, ctrl           ±150 ppm
eth_rx                  eth_tx, ctrl         ±150 ppm
proc, eth_tx, ctrl      each other           none (one oscillator)
======================  ===================  ===========================

3.2 Resets
----------

Every domain has its own reset, asserted asynchronously and released through
a two-flop synchronizer in its own clock. The ctrl reset is the root: while it
is asserted every other domain is held in reset too. No port accepts a
transfer while the logic behind it is in reset.

The resets are listed below. Each synchronizer (``rdp_reset_sync``) sets both
of its flip-flops asynchronously while any source is active and releases
them in two edges of the named clock. The shell uses the resets as
asynchronous clears, and the engine samples ``proc_rst`` and ``cfg_rst`` as
synchronous resets. The RGMII byte register has no reset, the RGMII ODDRX1F
cells are cleared by a register that takes ``tx_rst`` at each eth_tx edge
(interface description, section 4.1), and the link clock activity counter
has no reset.

==================  =================================  ========================  ======  ======================================
Reset               Sources                            Synchronizer              Clock   Holds
==================  =================================  ========================  ======  ======================================
``ctrl_rst``        ``rst_n`` low, PLL B not locked    ``u_resets.u_ctrl``       ctrl    SPI target, registers, supervisor,
                                                                                         ``eth_rst_n``, every reset below
``proc_rst``        ``ctrl_rst``, PLL A not locked,    ``u_resets.u_proc``       proc    FIFO read side, cube and its writer,
                    ``SOFT_RESET`` bit 0                                                 scheduler, restart sequencer, engine
``cfg_rst``         ``ctrl_rst``                       ``u_resets.u_cfg``        proc    engine configuration and geometry
                                                                                         registers
link ``cfg_rst``    ``ctrl_rst``                       ``u_link.u_cfg_rst``      proc    scheduler registers of section 8.9
descriptor, proc    ``ctrl_rst``                       ``u_eth.u_proc_cfg_rst``  proc    proc end of the descriptor crossing
``tx_rst``          ``ctrl_rst``, PLL B not locked,    ``u_resets.u_tx``         eth_tx  framer and transmit MAC
                    ``SOFT_RESET`` bit 2, ``cfg_rst``
descriptor, eth_tx  ``ctrl_rst``                       ``u_eth.u_tx_cfg_rst``    eth_tx  eth_tx end of the descriptor crossing
``rx_rst``          ``ctrl_rst``, ``eth_rxc`` absent,  ``u_resets.u_rx``         eth_rx  receive MAC, ARP responder
                    ``SOFT_RESET`` bit 3
``link_rst``        ``ctrl_rst``, link hold of the     ``u_link.u_link_rst``     link    word alignment, parser, CRC, FIFO
                    restart sequencer                                                    write side
==================  =================================  ========================  ======  ======================================

Three more resets come from proc registers and need no synchronizer. The
restart sequencer's gear reset clears ``CLKDIVF`` and the IDDRX2F cells while
``ECLKSYNCB`` is stopped (section 8.6), the FIFO read side is cleared by
``proc_rst`` or the link hold, and ``SOFT_RESET`` bit 1 reaches the sequencer
through a two-flop bit synchronizer in proc as a level that starts a link
restart. ``rst_n`` has no timing relation with any clock. Its release margin
is given in section 17.

The resets are released in this order. ctrl is released 2 ctrl cycles after
``rst_n`` is high and PLL B is locked. The other proc resets follow 2 proc
cycles later, ``proc_rst`` only once PLL A is locked, and ``rx_rst`` follows
once ``eth_rxc`` has been seen. ``tx_rst`` waits for ``cfg_rst`` to end, and ``link_rst`` ends with
the link restart that the proc release starts. The typical delays are given
in section 2 of the interface description. The effect of each domain's reset
alone is listed below.

==========  =============================  ==========================================================
Domain      Sources                        Effect of that reset alone
==========  =============================  ==========================================================
ctrl        ``rst_n``, PLL B lock          Every register returns to its default, including the
                                           engine's threshold, shadow registers and window page
                                           select. Every other domain is held in reset. A PHY
                                           management frame is abandoned, and the PHY reset lasts
                                           beyond the ctrl reset (section 11.4).
proc        PLL A lock, soft reset         The frame in progress is dropped and flagged, the pass is
                                           aborted, the scheduler returns to HUNT and a link restart
                                           runs. The engine's configuration (pending and shadow
                                           threshold, window pages and page select, calibration
                                           factors, build set, table page and its flags) is kept,
                                           and so are the scheduler registers of section 8.9. An
                                           owed table build starts again (section 7.11.4).
link        link clock loss, soft reset    Always through a link restart (section 8): the receiver
                                           retrains and hunts, the FIFO is cleared on both sides and
                                           the frame in progress is dropped and flagged.
eth_tx      PLL B lock, soft reset         The datagram in progress ends at the pins with whole
                                           bytes, and the output buffers are released. Descriptors
                                           accepted but not sent, and a request still pending at
                                           the release, are accounted as in section 8.8 and never
                                           sent. An ARP reply request pending at release is dropped
                                           without a count.
eth_rx      ``eth_rxc`` loss, soft reset   The receive MAC and ARP responder go idle. An ARP reply
                                           that eth_tx holds but has not started is dropped, and a
                                           reply already started is completed.
==========  =============================  ==========================================================

The engine's geometry outputs (section 10) are kept registers. They take
their values in every proc cycle in which the proc reset or the synchronized
ctrl reset is asserted, and hold the complement of those values from power-up
until the first such cycle. The domains that read them are listed below, each
with the event that releases its reset after the registers have been loaded.

==========  ===============================  ===================================  ==================================================
Domain      Reader                           Fields                               Reset ends
==========  ===============================  ===================================  ==================================================
proc        scheduler, ``GEOMETRY``          ``N_c``, and ``VARIANT``, ``N_tx``,  2 proc cycles after its sources, which load the
            register                         ``N_d``, ``N_r``                     registers in those cycles
link        receiver                         ``N_tx``, ``N_r``, ``N_c``           at the end of the link restart that follows the
                                                                                  proc release
eth_tx      datagram framer                  ``VARIANT``, ``N_tx``, ``N_r N_d``   2 eth_tx cycles after its sources, one of which is
                                                                                  the synchronized ctrl reset in proc
==========  ===============================  ===================================  ==================================================

The ctrl and eth_rx domains read no geometry. The eth_tx reset is also held
until the ctrl reset has ended in proc, because PLL A can start after PLL B,
and the registers load only on proc clock edges.

The ctrl domain watches the link, proc and eth_rx clocks. Bit 2 of a
free-running 3-bit counter in each of them is synchronized into ctrl, and the
clock is present while that bit has changed within the last 16 ctrl cycles,
so a clock below 12.5 MHz counts as absent. The eth_rx domain is held in reset
while its clock is absent. The eth_tx clock comes from the PLL that clocks
ctrl and is not watched.

The effect on each port during a reset and in the first cycle after it ends
is given in the interface description. In short, an eth_tx reset ends the
frame at the pins with whole bytes, so TX_ER is never signalled.
``eth_tx_ctl`` is low and ``eth_txd`` zero from the byte that starts at the
first eth_tx edge after the assertion, ``eth_txc`` keeps running, and no frame
starts in the first 16 eth_tx cycles after release. ``spi_miso`` is
released while ctrl is in reset. An SPI access to a register of a domain in
reset or without a clock is refused with the error bit (section 11).

4 Link format
=============

4.1 Pairs and bits
------------------

The link has four data pairs, a frame pair and a clock pair, all LVDS at
480 Mb/s per pair. The forwarded clock is 240 MHz and the data are double data
rate, centre-aligned, so every clock edge lies in the middle of a data bit.
Data pair ``a`` carries receiver ``a``. Data are sent in 32-bit words, most
significant bit first. The frame pair is high for the first 16 bits of every
word and low for the last 16, on every word including idle words, so word
alignment is kept at all times.

4.2 Words
---------

A sample word holds I in bits 31 to 16 and Q in bits 15 to 0, both two's
complement. A chirp packet on each pair is one header word, ``N_r`` sample
words in ascending range order and one CRC word. The four pairs send their
packets in lockstep, word for word. Between packets every pair sends the idle
word at least once. The header word layout is given below.

=======  ==========================  =========================================
Bits     Field                       Value
=======  ==========================  =========================================
31..24   Sync pattern                0xA5
23..16   Chirp index ``c``           0 to ``N_c − 1``
15..14   Transmitter index ``t``     ``c mod N_tx``
13..12   Receiver index              pair number, 0 to 3
11..0    Frame number                increases by one per frame, modulo 4,096
=======  ==========================  =========================================

The idle word is 0x5A5A5A5A. Pair 0 alone frames the packets. A packet starts
where pair 0 shows a word whose top byte is the sync pattern, directly after a
word that is the idle word on pair 0. The other pairs are read in lockstep
with pair 0 and are only checked, so a fault on one of them ends the packet
with an error status and never hides it. A packet whose sync pattern is
corrupted on pair 0 is not seen, and the rest of it is ignored until the next
idle word on pair 0.

4.3 CRC
-------

Each pair's CRC word is CRC-32 with the polynomial 0x04C11DB7, initial value
0xFFFFFFFF, no bit reflection and a final XOR with 0xFFFFFFFF (the CRC-32/BZIP2
parameters, check value 0xFC891918 for the ASCII string "123456789"). It
covers the header word and the ``N_r`` sample words of that pair, taken most
significant bit first.

4.4 Packet checks
-----------------

The receiver checks each packet as listed below. A packet that fails any
check is reported with the first status that applies, in the order of the
table.

======  ============  ==============================================================
Code    Status        Condition
======  ============  ==============================================================
0       OK            every check passes
3       header error  the sync pattern of pair 1, 2 or 3 is wrong, the four headers
                      differ in frame number, chirp index or transmitter index, a
                      receiver index differs from its pair number, ``c ≥ N_c``, or
                      ``t ≠ c mod N_tx``
1       CRC error     the CRC word of any pair differs from the CRC it computed
2       length error  the word after the CRC word is not the idle word on every pair
======  ============  ==============================================================

5 Link receiver and FIFO
========================

Each data pair and the frame pair are geared 4:1 by IDDRX2F on the edge
clock, so every link cycle brings four bits per pair. The receiver finds the
rising edge of the frame pair, shifts the four pairs by the same bit offset,
and assembles one 32-bit word per pair every eight link cycles. It then parses
packets, computes the four CRCs four bits per cycle and writes the link FIFO.

The link FIFO is an asynchronous FIFO of 512 entries of 144 bits in four
EBRs, with Gray-coded pointers and two-flop synchronizers. For each packet the
receiver writes one header entry, ``N_r`` sample entries (the four receivers
of one range bin, receiver 0 in bits 31 to 0) and one end entry carrying the
packet status. The header entry is written before the CRC is known. A packet
whose header finds fewer than ``N_r + 2`` free entries is not written and is
counted as a FIFO overflow. The FIFO never holds more than a few entries,
because the proc side reads one entry per cycle and a range bin arrives every
eight link cycles (section 14.2).

A packet is closed by the word after its CRC word. A packet whose CRC word is
the last word before a link clock stop therefore has no end entry and is lost
uncounted with the restart that follows.

5.1 Realignment
---------------

The receiver asks for a link restart (section 8.6) when the words it
assembles keep failing while the link clock runs. This covers gearing faults
that the clock watchdog cannot see. A runt pulse on the link clock, for
example during the X2 gearing start-up, can leave ``CLKDIVF`` and the
IDDRX2F cells a clock edge apart, or move one pair by a bit. The words are
then garbled or shifted for as long as the link clock runs, and only a new
gearing start-up recovers them. The restart is requested when either
condition below holds.

=======  =====================================================  ====================
Rule     Condition                                              Time at 120 MHz
=======  =====================================================  ====================
idle     4,096 consecutive link cycles without a word that is   34.1 µs
         the idle word on all four pairs
header   four consecutive packet ends with status 3, with no    four packets
         other packet end between them
=======  =====================================================  ====================

The idle rule counts link cycles whether the receiver is word aligned or not,
and it pauses while the link clock is stopped. A healthy link sends the idle
word at least once after every packet of ``N_r + 2`` words. The bound of 512
words therefore covers two forward packets and a corrupted idle word between
them (389 words), and no single bit error can trigger it. The header rule
restarts the link sooner when the words are whole but one pair is shifted.
A single CRC, length or header error, or three header errors in a row, leave
the link running.

The request is a level in the link domain that the link reset clears. It
crosses to proc through a two-flop synchronizer, and the restart begins
within three proc cycles. Packets are recognised again 1,056 proc cycles
(9.4 µs) after the restart begins, plus three words for word alignment, as
after a returning clock. While a fault lasts, the link restarts about every
44 µs under the idle rule, and the first run after the fault ends holds.

A shift of every pair by a whole number of bytes leaves the idle words intact
and shows as a link on which no packet arrives. It cannot arise in the
receiver, whose word boundary comes from the frame pair through the same
gearing, and it is not detected. A sensor head whose headers all fail the
checks restarts the link after every fourth packet, which the host sees in
``LINK_RESTARTS``.

6 Cube
======

The cube is organised as eight lane partitions of 12 EBRs each. Every EBR is
an inferred 512 × 36 block RAM with 32 bits stored. Sample ``(c, r, a)`` for
chirp ``c``, range bin ``r`` and receiver ``a`` is stored in

* lane ``ℓ = 4 (r mod 2) + a``, at
* address ``α = (c N_r + r) div 2``, from 0 to 6,143.

Address bits 12 to 9 select the EBR of the lane and bits 8 to 0 the word. One
FIFO word writes four lanes at one common address, and the address is a
running count that does not depend on the variant, because ``N_r`` is even.
During the pass all eight lanes are read at one common address, so every lane
partition serves exactly one read and at most one write in each cycle.

The engine sees the cube through one read port and one write port, both
common to all lanes. The read data of the address presented in cycle ``n``
appear in cycle ``n + 4``: one cycle for the lane's copy of the address, one
for the EBR, one for the multiplexer register in each EBR row, and one for the
lane's final 12:1 multiplexer register. A write presented in cycle ``n`` is in
the EBR at the end of cycle ``n + 3``, after the cube writer's input register
and two write stages. The cube writer and the engine never own the cube at
the same time (section 8).

The cube writer passes engine writes only while the engine owns the cube
port, from the second cycle after ``pass_start``. The engine's ``cube_we`` is
a register that the proc reset clears synchronously, at the first proc clock
edge of the reset. An engine write already registered when the reset asserts
is blocked by the cube writer, because the port select, the writer's input
register and both write stages of the cube are cleared asynchronously by the
same reset. The map, cell and cell-vector write enables
and ``pass_done`` are registers cleared in the same way, so each can be high
in the first cycle of the reset. Such a write lands in the output buffers of
the aborted pass, whose map is never posted, and the scheduler, held in the
same reset, ignores that ``pass_done``.

7 Doppler pass
==============

7.1 Schedule
------------

The pass runs in rounds. Round ``(p, t)`` processes range pair ``p`` (range
bins ``2p`` and ``2p + 1``) and transmitter ``t``, for ``p`` from 0 to
``N_r/2 − 1`` and ``t`` from 0 to ``N_tx − 1``, with ``t`` the inner loop. In
cycle ``d`` of a round every lane reads address

    ``α = p + t N_r/2 + d N_tx N_r/2``,

which holds chirp ``d N_tx + t`` of the lane's own range bin and receiver.
Rounds follow each other without a gap, so the read phase takes
``N_r N_tx N_d / 2 = 6,144`` cycles in both variants and 64 in the test
geometry.

Each lane is a streaming pipeline that takes one sample per cycle: read
multiplexer, window, FFT, phase correction, write-back and magnitude. The
four lanes of each range bin are summed in every cycle. The sums of all
transmitters of a range pair are accumulated, and in the round of the last
transmitter the map values of both range bins are written and compared with
the threshold of each range bin.

After the last round and the pipeline drain, a gather phase reads the
corrected vector of every listed cell from the cube. The pass ends when the
gather ends.

7.2 Doppler indices
-------------------

The FFT produces its outputs in bit-reversed order. Output position ``j``
holds the unsigned bin ``n = bitrev(j)``, from 0 to ``N_d − 1``, which is used
for every address: write-back, accumulator, map and gather. The signed bin
``k = n − N_d`` for ``n ≥ N_d/2`` (``k = n`` otherwise) is used only in the
phase correction and in the reported Doppler bin. The write-back of position
``j`` of round ``(p, t)`` goes to ``α = p + t N_r/2 + n N_tx N_r/2``, the
address of input ``d = n`` of the same stream. Every write of a round lands
after all of that round's reads, and every address is read once per pass, so
the in-place write-back never overwrites a sample that is still to be read.

7.3 Number formats
------------------

Every rounding in the engine is round half up, ``R_s(v) = (v + 2^(s−1)) >> s``
with an arithmetic shift, applied to I and Q separately. The formats at each
step are listed below.

======================  ============================  ============================================
Step                    Format                        Rule
======================  ============================  ============================================
Input sample            16-bit signed I and Q         from the link
Window coefficient      18-bit, 0 to 131,071          ``w[d]``, 131,072 would be 1.0
Windowed sample         18-bit signed                 ``R_16(x w[d])``, in −65,536 to 65,535
FFT butterflies         18-bit signed                 ``R_1(a ± b)`` in every radix-2 stage
FFT twiddle             18-bit signed, 1.0 = 65,536   ``R_16`` of each real product sum
FFT output              18-bit signed                 scaled by ``1/N_d`` overall
Correction operand      17-bit signed                 ``R_1`` of the FFT output
Correction coefficient  17-bit signed, 1.0 = 32,768   ``round(32768 cos φ)``, ``round(32768 sin φ)``
Calibration factor      16-bit signed, 1.0 = 16,384   I and Q of ``g[t][a]``, section 7.11
Table coefficient       17-bit signed, 1.0 = 32,768   ``sat17(R_14(g p))``, within ±65,535
Corrected value         16-bit signed I and Q         ``R_15`` of the product, saturated
Magnitude               17-bit unsigned               CORDIC, 12 iterations, gain included
Channel sum             19-bit unsigned               sum of the four receivers
Accumulated sum         21-bit unsigned               sum over ``N_tx`` transmitters
Map word                16-bit unsigned               ``R_4`` of the accumulated sum, saturated
Threshold               21-bit unsigned               a cell is listed if its sum is greater
Profile entry           21-bit unsigned               threshold of one range bin in table mode
======================  ============================  ============================================

The windowed sample carries a gain of two, so the FFT's 18-bit data use the
full range while a complex value's magnitude stays below 2^17 (92,682 at most
for a full-scale input), with one bit of headroom for the rounding of each
stage. No step of the FFT can overflow, and none saturates.

Coefficients of the window, the twiddles and the correction are computed as
``round(v)``, rounding half away from zero. Where the exact value is a half,
as for the Hann window at ``N_d/4`` and ``3N_d/4`` (65,535.5), the tie is
decided on the exact value, so those coefficients are 65,536. The 8-point
window is 0, 19,195, 65,536, 111,876, 131,071, 111,876, 65,536 and 19,195.

7.4 Window
----------

Window coefficient ``w[d]`` multiplies input ``d`` of every stream, in every
lane and round. The window is held in a two-page RAM in the engine. At
configuration page 0 and page 1 both hold the periodic Hann window
``w[d] = round(131071 · (1 − cos(2π d / N_d)) / 2)``, and page 0 is active.
Page selection and its commit rule are in section 11.

7.5 FFT
-------

The FFT is a radix-2² single-path delay feedback pipeline of ``N_d`` points
with decimation in frequency. Its arithmetic is defined exactly by the
following block recursion, applied first to the whole stream of ``M = N_d``
inputs in input order.

1. BF2I. For ``i`` in ``[0, M/2)``, with ``a = x[i]`` and ``b = x[i + M/2]``,
   ``x[i] = R_1(a + b)`` and ``x[i + M/2] = R_1(a − b)``. If ``M = 2`` the
   block is done.
2. BF2II. In each half ``h`` (0 or 1) of the block, for ``i`` in
   ``[0, M/4)``, with ``a = x[hM/2 + i]`` and ``b = x[hM/2 + M/4 + i]``, where
   ``b`` is first multiplied by ``−j`` if ``h = 1``,
   ``x[hM/2 + i] = R_1(a + b)`` and ``x[hM/2 + M/4 + i] = R_1(a − b)``.
3. Twiddle. If ``M > 4``, position ``hM/2 + gM/4 + i`` of the block, for
   ``i`` in ``[0, M/4)``, is multiplied by ``W_M^(i (h + 2g))`` with
   ``W_M^e = exp(−j 2π e / M)`` held as ``C = round(65536 cos(2π e/M))`` and
   ``S = round(−65536 sin(2π e/M))``. The product is
   ``(R_16(a C − b S), R_16(a S + b C))`` for the value ``a + jb``.
4. Each of the four quarters of the block, ``M/4`` positions long, is
   processed the same way with ``M`` replaced by ``M/4``. A block of four
   therefore ends after BF2II, with no twiddle.

Multiplication by ``−j`` maps ``a + jb`` to ``b − ja`` exactly. Output
position ``j`` then holds bin ``bitrev(j)`` of the DFT
``X[n] = (1/N_d) Σ_d x[d] e^(−j2π nd/N_d)``, up to rounding. The 32-point and
8-point FFTs end with a single BF2I stage on blocks of two.

A synchronous reset of the FFT restarts its block alignment, so the next
input is position 0 of a block. The engine applies it to every lane at each
pass start.

7.6 Phase correction
--------------------

The value of signed bin ``k`` of transmitter ``t`` is multiplied by
``exp(jφ)``, ``φ = −2π k t / (N_tx N_d)``, which removes the phase that the
target's motion adds between the transmit slots. The operand is
``a + jb = (R_1(X_r), R_1(X_i))`` in 17 bits and the coefficient is
``c + jd`` with ``c = round(32768 cos φ)`` and ``d = round(32768 sin φ)``. The
product uses three multipliers,

    ``k1 = c (a + b)``, ``k2 = a (d − c)``, ``k3 = b (c + d)``,
    ``re = k1 − k3``, ``im = k1 + k2``,

so every multiplier operand fits 18 bits. The FFT output never reaches
131,071, the one value whose ``R_1`` would not fit 17 bits, because its
magnitude stays below 92,700. The corrected value is
``(sat16(R_15(re)), sat16(R_15(im)))``, where ``sat16`` limits to −32,768 and
32,767. Every corrected value with either part saturated adds one to the
pass's saturation count, which stops at 65,535. The correction unit flags a
saturation only together with the corrected value it belongs to.

7.7 Write-back, magnitude and sums
----------------------------------

The corrected value of each lane is written back into the cube as a sample
word (I in bits 31 to 16) at the address of section 7.2, so after the pass
the cube holds the corrected spectra of every virtual channel.

The magnitude of a corrected value ``(a, b)`` is computed by a CORDIC in
vectoring mode. If ``a < 0`` the value is negated. The start values are
``X = 4a`` and ``Y = 4b`` in 20-bit signed registers. Iteration ``i`` from 0 to
11 computes ``X' = X + (Y >>> i)`` and ``Y' = Y − (X >>> i)`` if ``Y ≥ 0``,
else ``X' = X − (Y >>> i)`` and ``Y' = Y + (X >>> i)``, from the values before
the iteration. The magnitude is ``R_2(X)``, limited to 131,071. It includes
the CORDIC gain of about 1.6468. A full-scale value (magnitude 32,767)
gives about 53,960.

The four magnitudes of a range bin are summed into a 19-bit channel sum. The
channel sums of the ``N_tx`` rounds of a range pair are accumulated per range
bin and unsigned bin ``n`` in a ``2 × N_d`` accumulator of 21 bits. In the
round of the last transmitter the accumulated sum ``s`` of each cell is final.
Its map word ``min(R_4(s), 65535)`` is written to map address ``r N_d + n``,
and the cell is listed if ``s`` is greater than the threshold of its range
bin ``r``. With the active mode clear that is ``THRESHOLD_ACTIVE`` for every
range bin, and in table mode it is entry ``r`` of the active profile page
(section 11.3). With adaptive detection enabled that comparison is the floor,
and the cell must also pass the enabled tests of section 7.12. The map does
not depend on the threshold.

The profile entries of range bins ``2p`` and ``2p + 1`` are read once per
range pair, in either mode, when the first value of the pair's first round
reaches the compare. The previous pair's last compare is then done, and the
pair's own first compare follows ``(N_tx − 1) N_d`` cycles later: 8 in the
test geometry, 32 forward and 128 proximity. The two entries are in place 4
cycles after that compare, or 6 if a ``PROFILE`` read takes the port in
every other cycle. The pass time is therefore the same in both modes, and
with every entry equal to ``THRESHOLD_ACTIVE`` table mode gives the output of
the scalar threshold word for word.

7.8 Cell list and gather
------------------------

Listed cells are numbered in pass order: range pair ascending, then FFT output
position ascending, and the even range bin before the odd one when both
qualify in the same cycle. The first 256 are written to the cell list, and
the total count is kept up to 65,535. A cell list entry is 36 bits.

=======  =========================================
Bits     Field
=======  =========================================
35..28   range bin ``r``
27..21   signed Doppler bin ``k``, two's complement
20..0    accumulated sum ``s``
=======  =========================================

The gather reads, for listed cell ``i`` and transmitter ``t``, address
``r div 2 + t N_r/2 + n N_tx N_r/2`` of lanes ``4 (r mod 2)`` to
``4 (r mod 2) + 3`` and writes the four corrected values to cell-vector word
``i N_tx + t``, receiver 0 in bits 31 to 0. The virtual channel of receiver
``a`` and transmitter ``t`` is ``v = 4t + a``. The gather takes 8 cycles
plus ``N_tx`` cycles per listed cell, and none when no cell is listed.

7.9 Pass time
-------------

The pass time is measured from the last sample word of the frame's last chirp
on the link pins to the end of the gather. The budget at 112.5 MHz is derived
below against the limit of 80 µs, which is 9,000 proc cycles.

================================================  =========  =========  ===========
Step                                              Forward    Proximity  Note
================================================  =========  =========  ===========
Last sample word to CRC word end on the link      8          8          link cycles
Parser, CRC check, FIFO write and crossing        about 12   about 12   proc cycles
Scheduler decision and pass start                 about 4    about 4
Read phase ``N_r N_tx N_d / 2``                   6,144      6,144
Pipeline latency and drain                        about 90   about 110
Gather, 8 + ``N_tx`` × cells, 256 cells at most   520        776
Total, cycles                                     6,778      7,054
Total, µs                                         60.2       62.7
================================================  =========  =========  ===========

With adaptive detection enabled the evaluation after the last pair adds to
these figures (section 7.12.5). The final figures are the testbench's
measurements (section 15).

7.10 Accuracy reference
-----------------------

The quantization SNR and the phase are measured against a double-precision
chain in the engine's output scaling. It multiplies each sample by the
configured integer window divided by 65,536, takes the exact DFT divided by
``N_d``, halves the result, applies the exact correction phase ``φ`` and
multiplies each magnitude by the CORDIC gain 1.6467602. Test scenes add white
Gaussian noise, given as an RMS in LSB per I and Q component, before the
samples are rounded to integers.

7.11 Channel calibration
------------------------

.. include:: spec_calibration.rst

7.12 Adaptive detection
-----------------------

.. include:: spec_detection.rst

8 Frame scheduling and recovery
===============================

.. include:: spec_protocol.rst

9 Output
========

9.1 Datagram stream
-------------------

After a pass the framer sends the frame's map datagrams in map address order,
then its cell datagrams. A frame that was dropped yields one status datagram
instead. Descriptors reach the framer in frame order, and ARP replies are sent
between datagrams, never inside one. Every datagram is an IPv4 UDP datagram
in an Ethernet II frame with the preamble, the start delimiter and the FCS.
The IPv4 header has no options, a type of service of 0, the don't-fragment
flag, a time to live of 64, and the identification field set to the
datagram's sequence number. The UDP checksum is zero. Frames shorter than 64
bytes are padded with zero bytes. Status and link gap datagrams carry the
16-byte header only.

The pins stay idle for 20 bytes between two datagrams of one descriptor, for
21 bytes before the first datagram of the next descriptor and for 13 bytes
before an ARP reply, counted from the last FCS byte to the first preamble
byte. The framer reads the map and cell-vector buffers five eth_tx cycles
after the address and the cell list two cycles after it, and its byte
pipeline to the transmit MAC is seven cycles long.

The buffers are 15 dual-clock block RAMs of 512 × 36 (six for the map, one
for the cell list and eight for the cell vectors), written from proc and
read in eth_tx. They are inferred like the cube's RAMs and never
instantiated, because nextpnr connects the two 18-bit read halves of an
instantiated PDPW16KD the other way round from Yosys's mapping of an
inferred RAM. Yosys does not use the block RAM's own output register, so the
second read register of each block RAM is in the fabric. The map and
cell-vector RAMs register their read address, and the cell list, whose
output feeds the framer's logic, registers its output.

The framer holds one descriptor in its slot besides the one it is sending,
and eth_tx accepts a descriptor only while that slot is empty. A descriptor
of unknown type is taken and ignored. The acknowledge of a map descriptor
stays high until the last datagram of its frame has left the pins, 12 eth_tx
cycles after the framer's last FCS byte, and a pass starts only after proc
has seen it low (section 8.7).

9.2 Datagram header
-------------------

Every payload starts with a 16-byte header. All fields are big-endian.

======  =====  ==============  ===============================================
Offset  Bytes  Field           Value
======  =====  ==============  ===============================================
0       2      Magic           0x5244
2       1      Type            1 map, 2 cell list, 3 status, 4 link gap
3       1      Variant         ``VARIANT`` of the engine
4       2      Frame number    12-bit frame number, upper bits zero
6       2      Sequence        datagram count modulo 65,536, from 0 after the
                               eth_tx reset
8       2      Flags           see below
10      2      First item      index of the first item in this datagram
12      2      Item count      items in this datagram
14      2      Total           items of this kind in the frame
======  =====  ==============  ===============================================

For map and cell datagrams, flag bit 0 is set if the pass saturated a
corrected value, bit 1 if more than 256 cells were detected, and bit 15 on
the last datagram of the frame. For status datagrams bits 3 to 0 hold the
drop reason of section 8.5, from 1 to 12, and the other fields after the
sequence are zero. Bit 15 is never set in status and link gap datagrams.

A link gap datagram follows every link restart, whether caused by a link
clock loss, a link soft reset, or the release of a proc or ctrl reset, so the
first datagram after power-up is a link gap datagram. It is posted when the
next good packet end is read, before a pending flag that names the same
frame, and it waits for the end of a pass in progress (section 8.6). Its
frame number is the first frame after the gap, and its first-item field
holds the last frame number reported before the gap, or 0xFFFF if none has
been reported since the ctrl reset. Its flags, item count and total are zero.

9.3 Map and cell datagrams
--------------------------

A map datagram carries up to 512 map words of 16 bits, in map address order
``r N_d + n``. The forward variant sends 12 map datagrams, the proximity
variant 8 and the test geometry 1. The total field is ``N_r N_d``.

A cell datagram carries up to 16 cell records. At least one cell datagram is
sent for every passed frame, so a frame without detections still reports a
total of zero. The total field is the number of detected cells, which may
exceed the 256 that are listed. A cell record is laid out as below, with
``2 + N_v`` words of 32 bits (40 bytes forward, 56 bytes proximity).

======  =====  ====================================================
Offset  Bytes  Field
======  =====  ====================================================
0       2      range bin ``r``
2       2      signed Doppler bin ``k``, sign-extended
4       4      accumulated sum ``s``, upper bits zero
8       4·N_v  corrected value of virtual channel ``v = 0 … N_v−1``,
               I in the upper 16 bits
======  =====  ====================================================

9.4 Receive path and ARP
------------------------

The PHY runs at 1000 Mb/s only. Its internal RGMII receive delay must be on,
because the receive pins are sampled at both edges of ``eth_rxc`` without a
delay element. Its transmit delay must be off, because ``eth_txc`` already
comes from the 90° PLL output and lies in the middle of each nibble.

The receive MAC accepts a frame after any number of preamble bytes, none
included, followed by the start delimiter. The frame ends when RX_DV falls,
and its length is not checked. Only frames addressed to the device MAC
address or to the broadcast address are counted, in ``RX_FRAMES`` if the FCS
is good and RX_ER was not signalled, and in ``RX_FCS_ERRORS`` otherwise.

An ARP request for the device is a frame counted in ``RX_FRAMES`` with the
Ethernet type 0x0806, hardware type 1, protocol type 0x0800, address lengths
6 and 4, operation 1, the device IP address as target protocol address, and
at least 46 bytes including the FCS. It is answered with an ARP reply from
the device MAC and IP addresses to the sender hardware and protocol addresses
of the request, sent to that hardware address and padded to the minimum frame
length. One reply can be pending, from the acceptance of its request until
about three eth_tx cycles after its last byte has left the pins. The reply
goes ahead of the next datagram
and leaves within 20 µs of the end of its request. It takes no datagram
sequence number and is counted in ``ARP_REPLIES``, not in ``DATAGRAMS_SENT``.
A request that arrives while a reply is pending gets no reply and is counted
as dropped.

10 Engine interface
===================

The engine has one clock and its own resets. The ports between shell and
engine are listed below, all in the proc domain.

=====================  ===  =====  ==================================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ==================================================
``clk``                in   1      proc clock
``rst``                in   1      proc reset, aborts the pass
``cfg_rst``            in   1      ctrl reset synchronized to proc, resets settings
``geom_variant``       out  2      ``VARIANT``, kept register
``geom_ntx``           out  2      ``N_tx``, kept register
``geom_nd``            out  7      ``N_d``, kept register
``geom_nr``            out  8      ``N_r``, kept register
``geom_nc``            out  8      ``N_c``, kept register
``geom_map_words``     out  13     ``N_r N_d``, kept register
``fill_start``         in   1      pulse, FILL entered: load the shadows
``pass_start``         in   1      pulse, the engine owns the cube and the buffers
``pass_done``          out  1      pulse, the gather has ended
``cell_count``         out  16     detected cells of the last pass, valid at pass_done
``sat_count``          out  16     saturations of the last pass, valid at pass_done
``cube_raddr``         out  13     common read address
``cube_rdata``         in   256    lane ``ℓ`` in bits ``32ℓ+31`` to ``32ℓ``, 4 cycles later
``cube_waddr``         out  13     common write address
``cube_we``            out  8      write enable per lane, registered (section 6)
``cube_wdata``         out  256    write data, lane ``ℓ`` in bits ``32ℓ+31`` to ``32ℓ``
``map_we``             out  1      map write
``map_addr``           out  13     ``r N_d + n``
``map_data``           out  16     map word
``cell_we``            out  1      cell list write
``cell_addr``          out  8      cell index
``cell_data``          out  36     cell list entry
``cvec_we``            out  1      cell-vector write
``cvec_addr``          out  10     ``i N_tx + t``
``cvec_data``          out  128    four corrected values, receiver 0 in bits 31..0
``reg_addr``           in   10     engine register offset
``reg_wdata``          in   32     write data
``reg_write``          in   1      write strobe, one cycle
``reg_read``           in   1      read strobe, one cycle
``reg_done``           out  1      access done, exactly 3 cycles after the strobe
``reg_rdata``          out  32     read data, valid with reg_done
``reg_error``          out  1      access refused, valid with reg_done
=====================  ===  =====  ==================================================

The engine registers ``reg_addr``, ``reg_wdata``, the strobes and
``fill_start`` at its input, so an access and a FILL entry take effect at the
second clock edge after their cycle, in the same order as the strobes and
pulses that carry them. Only the reads of the window and profile RAMs take
the address of the strobe cycle, and their words are registered before the
answer, which comes three cycles after the strobe. A read in the cycle of a
FILL entry therefore shows the settings before that entry. The written-entry
record's complete flags follow a write one cycle after it takes effect,
which the strobe spacing of section 11.3 leaves unseen.

11 Control
==========

11.1 SPI frame
--------------

The SPI target runs in mode 0 with SCLK up to 10 MHz and is oversampled by
the 50 MHz ctrl clock. Bits are sent most significant first. Each MISO bit is
launched on the detected rising edge of SCLK that follows the controller's
sample of the previous bit, which leaves almost a full SCLK period for it to
settle. A frame starts when ``spi_cs_n`` falls and is abandoned if it rises
early. A frame that has begun when the ctrl reset ends is ignored until
``spi_cs_n`` rises. ``spi_miso`` is driven only from the detected fall of
``spi_cs_n`` to its detected rise, so other targets can share the
controller's MISO line. Its output enable is a register of the SPI target
set and cleared from the same synchronized select, and it stays released
through a frame that began in the ctrl reset. The frame layout is given
below.

==========  =========  ==============================================
Byte        Direction  Content
==========  =========  ==============================================
0           MOSI       command: 0x80 read, 0x00 write
1, 2        MOSI       register address, 16 bits
3 to 6      MOSI       write only: data, 32 bits
3           MISO       read only: turnaround byte, zero
4 to 7      MISO       read only: data, 32 bits
last        MISO       status byte
==========  =========  ==============================================

Only the commands 0x80 and 0x00 are executed. Any other command is answered
with the error bit and makes no access. The request is made at the detected
rising edge of the last address bit of a read and of the last data bit of a
write, and the access completes even if the frame is abandoned after that.
Its outcome is taken when it first appears on MISO, which is the launch of
the first data bit of a read, 8 SCLK periods after the request, and the
launch of status bit 4 of a write, 3 SCLK periods after the request (15 ctrl
cycles at 10 MHz). An access without an answer by then is reported as a time-out with
zero data, and a write so reported may still take effect. The turnaround
byte gives the 800 ns needed for a read of any domain at 10 MHz. A bridge
access that has not been acknowledged within 32 ctrl cycles times out.

The status byte is ``{101, engine refusal, time-out, no clock, in reset,
error}`` from bit 7 down to bit 0, so a stuck MISO line cannot pass for a
good status. Its values are listed below. Read data are zero with every
value other than 0xA0.

=====  =====================================================================
Value  Meaning
=====  =====================================================================
0xA0   done, including a write to a read-only register, which has no effect
0xA1   unused address, command other than 0x80 or 0x00, a network
       register write refused (section 11.2) or an ``MDIO_COMMAND`` write
       while busy (section 11.4)
0xA3   domain in reset, or an MDIO command while the PHY is in reset or in
       its wait (section 11.4)
0xA5   domain without a clock
0xA7   domain in reset and without a clock
0xA9   time-out
0xB1   refused by the engine
=====  =====================================================================

11.2 Register map
-----------------

Registers are 32 bits wide and addressed by word. Each register belongs to a
clock domain, and an access to a domain in reset or without a clock is
refused at once with the error bit, with no effect. The reset and clock
states reach ctrl through two-flop synchronizers, so an access up to three
ctrl cycles after a release may still be refused. Read-only registers of every
domain ignore writes and answer with status 0xA0. Unused addresses read zero
and set the error bit. No register has a read side effect.

.. include:: spec_registers.rst

11.3 Engine register window
---------------------------

Addresses 0x0800 to 0x0BFF are passed to the engine as offsets 0x000 to 0x3FF
through the engine register window, a generic port in the proc domain. The
engine's registers are listed below.

=========  ===================  ===  =============================================
Offset     Name                 Acc  Content
=========  ===================  ===  =============================================
0x000      ENGINE_ID            RO   ``{VARIANT, N_tx, N_d, N_r}`` in bytes 3..0
0x001      THRESHOLD            RW   pending threshold, 21 bits, default 0x1FFFFF
0x002      ENGINE_STATUS        RO   bit 0 active page, bit 1 swap pending,
                                     bit 2 inactive page complete, bit 3 build
                                     owed, bit 4 table swap pending, bit 5
                                     active table page calibrated, bit 6
                                     factor written since the last commit,
                                     bit 7 profile swap pending, bit 8 inactive
                                     profile page complete, bit 9 active
                                     profile page, bit 10 active profile page
                                     complete, bit 11 active mode
0x003      THRESHOLD_ACTIVE     RO   threshold used by the current or last pass
0x004      COMMIT               WO   commit, refused while bit 3 or 4 is set
                                     (section 7.11.4) or in table mode without
                                     a complete profile page
0x005      THRESHOLD_MODE       RW   bit 0 pending mode, 0 for ``THRESHOLD`` and
                                     1 for the profile (table mode)
0x006      CFAR_CONTROL         RW   pending detection setting (section 7.12.2),
                                     refused if not valid for the variant
0x007      CFAR_SCALE           RW   pending ``a_r`` in bits 27..16 and ``a_d``
                                     in bits 11..0
0x008      CFAR_CONTROL_ACTIVE  RO   active ``CFAR_CONTROL``
0x009      CFAR_SCALE_ACTIVE    RO   active ``CFAR_SCALE``
0x040+v    CAL_FACTOR           RW   pending factor of channel ``v < 4 N_tx``
0x100+d    WINDOW               RW   ``w[d]`` of the inactive page, ``d < N_d``
0x200+r    PROFILE              RW   entry ``r`` of the inactive profile page,
                                     21 bits, ``r < N_r``
=========  ===================  ===  =============================================

An accepted commit marks the pending threshold for loading. It also marks a
page swap if every coefficient of the inactive page has been written since
the last swap. A commit without a complete page changes the threshold only,
and, with a factor written, the coefficient table (section 7.11.4).
While a swap is pending, writes to the window are refused with the engine
refusal bit. On entry to FILL the pending threshold is loaded and a pending
swap is made, unless a build is owed (section 7.11.4), and the swap clears
the written-coefficient record. Nothing else
changes the active settings, so a pass never sees a mix of old and new ones.
A threshold written in the cycle of a FILL entry is not part of that entry's
load. The pending and active settings and the page select are reset by the
ctrl reset only. Window RAM contents are never reset.

The threshold register holds bits 20 to 0, and a written window word above
131,071, taken as unsigned, is stored as 131,071. A read of COMMIT returns
zero. An offset that the engine does not decode, including a window offset of
``N_d`` or more, is refused with the engine refusal bit.

The threshold profile holds one threshold per range bin in two pages, like
the window, and ``THRESHOLD_MODE`` selects whether the pass compares with
``THRESHOLD_ACTIVE`` or with the active profile page (section 7.7). Both
pages hold 0x1FFFFF in every entry at configuration, and page 0 is active.
The host writes and reads the inactive page at ``PROFILE``. The profile
follows the rules of the window, with its own written-entry record, page
select and swap.

* A write to ``PROFILE`` is refused with the engine refusal bit, and has no
  effect, while a profile swap is pending (bit 7), including a swap held for
  a build. An offset ``r`` of ``N_r`` or more is refused in the same way.
* A commit is refused with the engine refusal bit, and changes nothing, if
  the pending mode is 1 and neither the active profile page (bit 10) nor the
  inactive one (bit 8) is complete. The refusals of section 7.11.4 apply as
  well.
* An accepted commit takes the pending mode into the commit record, so a
  later write of ``THRESHOLD_MODE`` needs a commit of its own. It marks a
  profile swap if every entry of the inactive page has been written since
  the last profile swap and no profile swap is made in the same cycle.
* On entry to FILL the committed mode becomes the active mode (bit 11) with
  the threshold load, and a pending profile swap is made. The swap sets bit
  10 and clears the written-entry record. A build that is owed holds both
  back with the rest of the record (section 7.11.4).

``CFAR_CONTROL`` and ``CFAR_SCALE`` join the same commit record. An accepted
commit takes both into the record, and the FILL entry that loads the
threshold makes them active (section 7.12.2). A write of a read-only copy
has no effect.

The pending and committed mode, the active mode, the profile page select,
the pending swap and both complete flags are reset by the ctrl reset only,
to mode 0, page 0 and clear flags. The profile contents are never reset, so
after a ctrl reset table mode needs a complete page written again.

A ``PROFILE`` read takes the profile RAM's read port in its strobe cycle,
because its answer is due three cycles later, and the pass reads of section
7.7 wait for a cycle without one. Each window access is one four-phase
handshake of the register bridge, and the proc side raises a strobe only
after it has seen the previous request fall and rise again through its
two-register synchronizer. Two window strobes, read or write, are therefore
at least six proc cycles apart at any ratio of the ctrl and proc clocks, and
the engine's answer to one comes before the next. A ctrl reset can cut a
handshake short, but the next access then needs a new SPI frame. The
top-level testbench fails any case with two strobes closer than six cycles.

11.4 Interrupt, LEDs and PHY management
----------------------------------------

``irq_n`` is driven low while an ``IRQ_STATUS`` bit and its ``IRQ_ENABLE`` bit
are both set, one ctrl cycle after they change, and is driven high otherwise.
Bits 3..0 come from the events of the other domains and bit 4 from the PHY
poll described below.

The LEDs are driven high to light. Each stays lit for 64 to 65 periods of a
prescaler of 65,536 ctrl cycles (84 ms) after its last event. ``led[0]`` is
lit while the link is word aligned, out of reset and has a clock, and a pass
has ended within that time. ``led[1]`` is lit after each datagram sent. It
watches the low bit of ``DATAGRAMS_SENT``, so an eth_tx reset after an odd
count lights it too.

The PHY is managed over ``eth_mdc`` and ``eth_mdio`` with the frames of IEEE
802.3, clause 22, by a controller in the ctrl domain (``rdp_mdio``). The PHY
must still be strapped for 1000 Mb/s and the RGMII delays of section 9.4,
because the design writes no PHY register by itself. MDC is a register that
divides the ctrl clock by 21, and it is low whenever no frame runs. A
division by 20 would give exactly the 400 ns minimum period of clause 22,
which the board oscillator's tolerance of section 3.1 can shorten, so the low
phase is one ctrl cycle longer than the high phase. A frame is 64 MDC periods
long, most significant bit first, and its bits are listed below. Frames may
follow each other without a gap.

=======  ========  ===================================  ===================================
Bits     Field     Read frame                           Write frame
=======  ========  ===================================  ===================================
0–31     preamble  ones, from the station               ones, from the station
32–33    ST        01                                   01
34–35    OP        10                                   01
36–40    PHYAD     PHY address                          PHY address
41–45    REGAD     register address                     register address
46–47    TA        released, PHY drives bit 47 low      10, from the station
48–63    data      from the PHY                         from the station
=======  ========  ===================================  ===================================

The MDIO output register and its output enable register change in the ctrl
cycle in which MDC falls. A write frame is driven for all 64 bits, and a read
frame for bits 0 to 45, after which MDIO is released for the turnaround and
the data. The PHY launches each of its bits on an MDC rise, and one input
register samples MDIO in the last ctrl cycle before the next rise. The frame
timing at the FPGA pins is listed below for the nominal 50 MHz ctrl clock,
counted from the ctrl edge at which each register changes.

=====================================================  ===========  ========
Interval                                               ctrl cycles  Time
=====================================================  ===========  ========
MDC low, from the fall or the frame's first edge       11           220 ns
MDC high                                               10           200 ns
MDC period                                             21           420 ns
Station bit before the MDC rise (setup)                11           220 ns
Station bit after the MDC rise (hold)                  10           200 ns
MDC rise to the sample of the bit that it launched     20           400 ns
Frame                                                  1,344        26.88 µs
=====================================================  ===========  ========

The pad has no synchronizer in front of the input register, because the
budget of section 17 shows that the bit is stable at the sample. A read
is answered only if the second turnaround bit (bit 47) is low. A read without
it sets the no-answer bit in ``MDIO_STATUS`` (bit 29 for a host read, bit 27
for a poll) and updates neither the read data, ``PHY_STATUS`` nor
``IRQ_STATUS`` bit 4, so a PHY held in reset or a wrong address is never
taken for data. The input register, MDC and the output registers are cleared
asynchronously by the ctrl reset.

A host command is written to ``MDIO_COMMAND`` with bit 31 set. Busy
(``MDIO_STATUS`` bit 31) and bit 30, which tells a read from a write, are set
in the cycle of the write. Busy is cleared at the end of the command's frame,
when bit 29 and the read data of a read are also updated. The frame starts in
the next ctrl cycle if no frame runs, and otherwise right after the frame
under way, which can only be a poll, so a command waits at most one frame.
A write to ``MDIO_COMMAND`` while busy is refused with status 0xA1 and no
effect. A write with bit 31 set while the PHY is in reset or in its
post-reset wait is refused with 0xA3 and no effect. A write with bit 31 clear
stores the fields and starts nothing. A read returns the fields of the last
write accepted, with bit 31 clear.

The poll reads one PHY register at a fixed interval. A free-running 16-bit
counter of ctrl cycles makes a poll due at each wrap (every 65,536 cycles,
1.31 ms) if ``PHY_CONTROL`` bit 1 is set and the PHY is out of its reset and
wait. A due poll runs when no host command is waiting, and it reads register
``PHY_CONTROL[20:16]`` of PHY ``PHY_CONTROL[12:8]``. An answered poll writes
the value to ``PHY_STATUS[15:0]`` and adds one to the count in
``PHY_STATUS[31:16]``. If bit 2 of the value (link status of the basic mode
status register) differs from bit 2 of the value it replaces, ``IRQ_STATUS``
bit 4 is set at the end of the frame. The first answered poll after a ctrl
reset compares with zero.

``eth_rst_n`` is low while ctrl is in reset or ``PHY_CONTROL`` bit 0 is set,
and for ``PHY_RESET_CYCLES`` ctrl cycles after both have ended. A wait of
``PHY_WAIT_CYCLES`` ctrl cycles follows, during which ``eth_rst_n`` is high,
no frame starts, no poll becomes due, ``MDIO_STATUS`` bit 28 reads 1 and
commands are refused as above. The ctrl reset holds the counter at its loaded
value, so a ctrl reset of any length, a PLL B lock glitch included, is
followed by the full reset width, and a frame that it cut is cleared in the
PHY. The counts come from the PHY figures below, which are assumed, and are
parameters of ``rdp_ctrl`` and ``rdp_top``. Synthesis uses the defaults. The
top-level testbench uses 400 and 600 cycles (8 and 12 µs) with a PHY model of
the same figures. One case outside CI runs the defaults with a PHY model of
10 and 50 ms and counts both phases after the board reset.

===============================  =============  ======================  =====================
PHY figure                       Assumed value  Parameter               Default at 50 MHz
===============================  =============  ======================  =====================
Minimum reset width              10 ms          ``PHY_RESET_CYCLES``    500,000 ctrl cycles
Wait before the first frame      50 ms          ``PHY_WAIT_CYCLES``     2,500,000 ctrl cycles
===============================  =============  ======================  =====================

One 22-bit counter serves both phases. Setting ``PHY_CONTROL`` bit 0 pulls
``eth_rst_n`` low in the next ctrl cycle and abandons a frame under way in
the cycle after that, with MDC low and MDIO released. A host command that is
waiting or running then ends with busy clear, and a read so ended sets bit
29, while a poll so ended sets bit 27. A ctrl reset abandons a frame at once
in the same way, clears every register of this section, ``PHY_STATUS`` and
``IRQ_STATUS`` bit 4 included, and starts the PHY reset.

12 Clock domain crossings
=========================

.. include:: spec_crossings.rst

13 Pins and banks
=================

.. include:: spec_pins_intro.rst

.. include:: pins.rst

14 Sizes and margins
====================

.. include:: spec_sizes.rst

15 Verification
===============

.. include:: spec_verification.rst

16 Floorplan and shell lock
===========================

.. include:: spec_floorplan.rst

17 External interface timing
============================

.. include:: spec_io_budget.rst

18 Hold and setup analysis
==========================

.. include:: spec_timing.rst
