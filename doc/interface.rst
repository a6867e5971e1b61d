.. ============================================================================
.. interface.rst
.. Ports and registers of the processor as seen from outside
.. ============================================================================

=====================
Interface description
=====================

The stade-rdp radar Doppler processor takes chirps from the sensor head on
the LVDS link, sends its maps and cell lists as UDP datagrams on RGMII, and is
configured and watched by the vehicle controller over SPI. Every value below
is seen at a port of ``rdp_top`` or in a register once the device is
configured. Link packets, datagrams, drop reasons and the frame scheduling
rules are defined in the specification and are cited here by section.

1 Ports
=======

1.1 Port list
-------------

The ports of ``rdp_top`` are listed below. The ball of each port is given in
section 13 of the specification. Each port belongs to the clock domain named
in the table, and the domains are described in its section 3.

.. list-table::
   :header-rows: 1
   :widths: 16 6 16 14 48

   * - Port
     - Dir
     - Standard
     - Domain
     - Normal operation
   * - ``clk_ref``
     - in
     - LVCMOS33
     - none
     - 25 MHz reference of both PLLs, on the dedicated input of PLL B
   * - ``rst_n``
     - in
     - LVCMOS33, pull-up
     - none
     - board reset, low active, asynchronous, with no filter and no minimum
       width (section 2)
   * - ``led[1:0]``
     - out
     - LVCMOS33, 8 mA, slow
     - ctrl
     - status LEDs, high to light (section 6)
   * - ``link_clk``
     - in
     - LVDS, 100 Ω on chip
     - link edge
     - 240 MHz forwarded clock, both edges used
   * - ``link_frame``
     - in
     - LVDS, 100 Ω on chip
     - link edge
     - word framing, high for the first 16 bits of every word
   * - ``link_data[3:0]``
     - in
     - LVDS, 100 Ω on chip
     - link edge
     - pair ``a`` carries receiver ``a`` at 480 Mb/s
   * - ``eth_txc``
     - out
     - LVCMOS25, fast
     - eth_tx 90°
     - RGMII transmit clock, 125 MHz
   * - ``eth_tx_ctl``
     - out
     - LVCMOS25, fast
     - eth_tx
     - TX_EN on both edges, TX_ER never asserted
   * - ``eth_txd[3:0]``
     - out
     - LVCMOS25, fast
     - eth_tx
     - transmit data, bits 3..0 of a byte at the rising edge of
       ``eth_txc``, bits 7..4 at the falling edge
   * - ``eth_rxc``
     - in
     - LVCMOS25
     - eth_rx
     - RGMII receive clock from the PHY, 125 MHz
   * - ``eth_rx_ctl``
     - in
     - LVCMOS25
     - eth_rx
     - RX_DV at the rising edge, RX_DV xor RX_ER at the falling edge
   * - ``eth_rxd[3:0]``
     - in
     - LVCMOS25
     - eth_rx
     - receive data, bits 3..0 at the rising edge, 7..4 at the falling edge
   * - ``eth_mdc``
     - out
     - LVCMOS25, slow
     - ctrl
     - management clock, 2.38 MHz during a frame and low otherwise
       (section 4.5)
   * - ``eth_mdio``
     - inout
     - LVCMOS25, pull-up
     - ctrl
     - management data, driven only for the station's bits of a frame
   * - ``eth_rst_n``
     - out
     - LVCMOS25, slow
     - ctrl
     - PHY reset, low active, at least 10 ms
   * - ``spi_sck``
     - in
     - LVCMOS33
     - ctrl
     - SPI clock, mode 0, up to 10 MHz, oversampled
   * - ``spi_cs_n``
     - in
     - LVCMOS33, pull-up
     - ctrl
     - SPI select, low active, one frame per low period
   * - ``spi_mosi``
     - in
     - LVCMOS33
     - ctrl
     - command, address and write data, most significant bit first
   * - ``spi_miso``
     - tristate
     - LVCMOS33, slow
     - ctrl
     - read data and status, driven only while the target is selected
       (section 5.2)
   * - ``irq_n``
     - out
     - LVCMOS33, slow
     - ctrl
     - interrupt, low active, driven high when inactive

No pull mode is set on an input without a pull-up in the table, and no drive
strength on an output without one, so the device defaults of the standard
apply there.

1.2 Ports during and after resets
---------------------------------

Every domain has its own reset (specification, section 3.2). A ctrl reset
holds every other domain in reset too. The value of each port during the reset
that acts on it and in the first cycle of its domain after that reset ends is
listed below. The resets of other domains leave these ports unchanged. The
proc domain has no port of its own. Its reset restarts the link (section 3.3),
so it acts on the link pins like a link reset.

.. list-table::
   :header-rows: 1
   :widths: 18 14 30 38

   * - Port
     - Reset
     - During the reset
     - First cycle after the release
   * - ``led[1:0]``
     - ctrl
     - low
     - low, and lit only by later events
   * - ``led[0]``
     - link
     - low within 4 ctrl cycles of the assertion
     - low until the link is word aligned again, then lit if a pass has
       ended within the hold time
   * - ``led[1]``
     - eth_tx
     - lit for the hold time within 5 ctrl cycles of the assertion if the
       datagram count was odd, because the count is cleared at the assertion
       (section 6), otherwise unchanged
     - unchanged by the release
   * - ``link_clk``, ``link_frame``, ``link_data``
     - link
     - ignored, packets sent meanwhile are lost without a count
     - ignored until three words with a clean frame pair have been seen
   * - ``eth_txc``
     - none
     - runs whenever PLL B runs, including every reset
     - runs
   * - ``eth_tx_ctl``
     - eth_tx
     - low at both edges of ``eth_txc`` from the byte that starts at the
       first eth_tx edge after the assertion (section 4.1), never TX_ER
     - low, and low for at least the first 16 eth_tx cycles
   * - ``eth_txd[3:0]``
     - eth_tx
     - zero at both edges once ``eth_tx_ctl`` is low
     - zero while ``eth_tx_ctl`` is low
   * - ``eth_rxc``
     - none
     - free to stop, a stop holds eth_rx in reset
     - runs, and eth_rx leaves reset 2 eth_rx cycles after ctrl sees it
   * - ``eth_rx_ctl``, ``eth_rxd``
     - eth_rx
     - ignored
     - a frame whose start delimiter has passed is discarded, the next one is
       received from its preamble or start delimiter
   * - ``eth_mdc``
     - ctrl
     - low from the assertion
     - low, and no frame for at least 60 ms (section 4.5)
   * - ``eth_mdio``
     - ctrl
     - high impedance from the assertion
     - high impedance until the first frame
   * - ``eth_rst_n``
     - ctrl
     - low
     - low for 500,000 ctrl cycles (10 ms), then high
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - ctrl
     - ignored
     - a frame is served only if ``spi_cs_n`` is high at the first rising
       edge of the ctrl clock after the release and falls after it. A frame
       whose select is already low then is ignored until ``spi_cs_n`` rises.
   * - ``spi_miso``
     - ctrl
     - high impedance
     - high impedance until a frame starts after ``spi_cs_n`` has been seen
       high
   * - ``irq_n``
     - ctrl
     - high
     - high

2 Clocks and resets
===================

Both PLLs run from ``clk_ref`` without a reset of their own. A low level on
``rst_n`` of any width or a loss of PLL B lock puts ctrl into reset at once,
and the reset ends two ctrl cycles after both causes are gone. The other
domains then leave reset in their own clocks as listed below, assuming their
clocks run.

==========  ===============================================================  ===============
Domain      Leaves reset                                                     Typical delay
==========  ===============================================================  ===============
ctrl        2 ctrl cycles after ``rst_n`` is high and PLL B is locked        40 ns
proc        2 proc cycles after ctrl, once PLL A is locked                   18 ns
eth_tx      2 eth_tx cycles after the ctrl release has reached proc          35 ns
eth_rx      2 eth_rx cycles after ctrl sees ``eth_rxc`` (3 to 6 ctrl         80 to 140 ns
            cycles after the ctrl release)
link        at the end of the link restart that follows the proc release     9.4 µs
==========  ===============================================================  ===============

Clock presence is watched from ctrl for the link, proc and eth_rx clocks.
Bit 2 of a free-running 3-bit counter in each clock is synchronized into ctrl,
and the clock counts as present while that bit has changed within the last 16
ctrl cycles. A clock below 12.5 MHz therefore counts as absent, and a stop is
seen 320 to 360 ns after the last edge. The eth_tx clock comes from PLL B,
which also clocks ctrl, so it is always present while ctrl runs. The eth_rx
domain is held in reset while ``eth_rxc`` is absent.

3 Sensor link
=============

3.1 Pair timing
---------------

All five pairs are sampled at both edges of ``link_clk`` by IDDRX2F cells on
the edge clock of bank 6, with no delay element in the data path. The timing
at the pins is listed below.

=======================================  ===============================================
Parameter                                Value
=======================================  ===============================================
``link_clk`` frequency                   240 MHz
Bit period (UI)                          2.083 ns, one bit per clock edge
Alignment                                centred, each ``link_clk`` edge in the middle
                                         of a bit on every pair
Valid window needed around each edge     the centred X2 receive setup and hold of the
                                         ECP5 family data sheet (0.32 ns each in the
                                         example of the ECP5 and ECP5-5G High-Speed I/O
                                         Interface technical note)
Skew of any pair against ``link_clk``    at most ±0.72 ns at the pins with that example
Bit order                                most significant bit first
``link_frame``                           high for bits 31 to 16 of every word, low for
                                         bits 15 to 0, on idle words too
=======================================  ===============================================

The pairs carry their packets in lockstep, word for word. The receiver finds
the rising edge of ``link_frame`` and counts the link as word aligned after
three words whose frame pattern is clean (``LINK_STATUS`` bit 0). A frame
pattern error ends alignment at once, and a packet cut by it ends with a
length error, or a header error if its header was bad. A frame pattern error
inside the header word itself hides that packet, which is not counted.

3.2 Packets
-----------

Packets are recognised, checked and counted as defined in sections 4.2 to 4.4
of the specification. Pair 0 alone frames them, so a packet starts at a sync
pattern on pair 0 that directly follows an idle word on pair 0, and a wrong
sync pattern on pair 1, 2 or 3 is a header error. Every packet that ends is
counted in exactly one of
``PACKETS_OK``, ``CRC_ERRORS``, ``LENGTH_ERRORS`` and ``HEADER_ERRORS``. A
packet that finds too little FIFO room is counted there and in
``FIFO_OVERFLOWS`` too. A
packet is closed by the word after its CRC word, which must be idle. A packet
whose CRC word is the last word before a link clock stop therefore cannot be
closed, and it is lost uncounted with the restart that follows. One idle word
between packets is enough.

3.3 Clock loss and restart
--------------------------

The restart sequence of section 8.6 of the specification is seen at the pins
as listed below. Times are at 112.5 MHz proc and 120 MHz link clocks.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Seen at the pins and registers
   * - ``link_clk`` stops for less than 64 proc cycles (about 0.57 µs)
     - no restart, only the packet under way may be lost or end with an
       error
   * - ``link_clk`` stops for longer
     - restart begins 64 proc cycles after the last activity change,
       ``LINK_RESTARTS`` counts it and ``IRQ_STATUS`` bit 2 is set
   * - ``SOFT_RESET`` bit 1 is set
     - restart begins within 4 proc cycles and holds while the bit is set.
       ``LINK_RESTARTS`` counts it and ``IRQ_STATUS`` bit 2 is set, unless a
       restart is already under way, which the bit then holds
   * - ``link_clk`` returns, or ``SOFT_RESET`` bit 1 is cleared
     - packets are recognised again after 1,056 proc cycles of steady clock
       (9.4 µs), plus three words for word alignment
   * - proc reset ends, power-up included
     - same as a returning clock, counted in ``LINK_RESTARTS``. ``IRQ_STATUS``
       bit 2 is set unless the ctrl reset took part in the proc reset
       (specification, section 12.1)
   * - ``link_clk`` runs but no word is the idle word on all four pairs for
       4,096 link cycles (34.1 µs), or four packets in a row end with a
       header error
     - restart begins within 3 proc cycles, ``LINK_RESTARTS`` counts it and
       ``IRQ_STATUS`` bit 2 is set. Packets are recognised again as after a
       returning clock (specification, section 5.1)

A restart clears every link register. Every restart, including the one at
the end of a proc or ctrl reset, is followed by a link gap datagram
(section 4.2). A pass
in progress is not affected.

4 Ethernet
==========

4.1 Transmit timing
-------------------

The transmit pins are driven by ODDRX1F cells. The data and ``eth_tx_ctl``
cells run on the eth_tx clock (PLL B CLKOP) and the ``eth_txc`` cell on its
90° copy (CLKOS), so ``eth_txc`` is centred in each nibble and the PHY must
not add its own transmit delay. The timing at the pins is listed below as
designed. The skew between the four data pins, ``eth_tx_ctl`` and
``eth_txc`` adds to it.

==========================================  =========================================
Parameter                                   Value
==========================================  =========================================
``eth_txc`` frequency and duty cycle        125 MHz, 50 %
Nibble period                               4 ns
``eth_txc`` edge after a data change        2.0 ns (90°)
Data valid before and after each edge       2.0 ns nominal
Rising edge of ``eth_txc``                  bits 3..0 of the byte, TX_EN
Falling edge of ``eth_txc``                 bits 7..4 of the byte, TX_EN (TX_ER is 0)
Idle                                        ``eth_tx_ctl`` low and ``eth_txd`` zero
==========================================  =========================================

The pins change only at a rising edge of the eth_tx clock, where a byte
starts, so an eth_tx reset, asserted at any time, ends the frame under way
with whole bytes. The byte register that feeds the data and ``eth_tx_ctl``
cells has no reset. It takes an idle byte at the first eth_tx clock edge
after the assertion, and the ODDRX1F cells would hold each byte for two more
edges. The reset of those cells is therefore driven by a register that takes
the eth_tx reset at each clock edge. The cells are cleared just after the
first edge after the assertion and stay clear up to the edge after the
release. Every byte from the one that starts at that first edge up to and
including the one that starts at the release edge shows ``eth_tx_ctl`` low
and ``eth_txd`` zero at both edges of ``eth_txc``. Only the rest of the byte
in which the reset asserted carries the cut frame, and no byte of it is left
in the cells at the release.

The cells clear asynchronously. Their reset is taken from a register, not
from the reset itself, because a clear between the two edges of ``eth_txc``
would turn the second half of a byte into TX_ER. A reset that asserts within
the setup time of an edge can be taken one edge later.

4.2 Transmitted frames
----------------------

Every transmitted frame has seven preamble bytes 0x55, the start delimiter
0xD5, the frame and its FCS. Datagrams are laid out as in section 9 of the
specification and ARP replies as in section 4.4 below. The idle time between
the last FCS byte of one frame and the first preamble byte of the next is
listed below for a next frame that is already waiting. A frame that becomes
ready later starts later.

==============================================  ===========
Next frame                                      Idle bytes
==============================================  ===========
next datagram of the same descriptor            20
first datagram of the next descriptor           21
ARP reply                                       13
==============================================  ===========

An eth_tx reset cuts the frame under way at the pins, so the PHY sends a
truncated frame with a bad FCS. The rest of that frame's output is not sent
after the reset, and the datagram sequence number restarts at 0.

Datagrams of one frame leave in the order of section 9.1 of the
specification. The link gap datagram of a restart, whatever its cause, is
posted when the next packet with a good end is read. If the restart came
while a frame was in FILL, that frame's status datagram (reason 6) comes
first. If the good packet is read during a pass, the gap
datagram follows the map and cell datagrams of that pass. The first datagram
after power-up is therefore a link gap datagram whose first-item field is
0xFFFF.

4.3 Receive timing and frames
-----------------------------

``eth_rx_ctl`` and ``eth_rxd`` are sampled at both edges of ``eth_rxc`` by
IDDRX1F cells with no delay element, so the PHY must present the receive
data centred on the clock with its internal RGMII receive delay enabled. The
data must be valid at least 1.0 ns before and after each edge of ``eth_rxc``
at the pins, the receiver figures of RGMII version 2.0. Specification
section 17 shows that this window does not cover the hold time of the
IDDRX1F cells without a delay element.

The receive MAC accepts any number of preamble bytes 0x55, none included,
followed by 0xD5. A byte other than 0x55 before the start delimiter discards
the frame without a count. The frame ends when RX_DV falls, and its last four
bytes are its FCS. There is no length check. Only frames addressed to the
device MAC address or to the broadcast address are counted. Such a frame is
counted in ``RX_FRAMES`` if its FCS is good and RX_ER was not signalled inside
it, and in ``RX_FCS_ERRORS`` otherwise. Other frames are ignored.

4.4 ARP
-------

A received frame is an ARP request for the device when every condition below
holds. Bytes are counted from the first byte after the start delimiter.

* It is counted in ``RX_FRAMES``.
* Bytes 12 and 13 are the Ethernet type 0x0806.
* The ARP fields are hardware type 1, protocol type 0x0800, lengths 6 and 4,
  and operation 1.
* The target protocol address (bytes 38 to 41) is ``DEV_IP``.
* At least 46 bytes arrive after the start delimiter, FCS included.

Every such request is counted in ``ARP_REQUESTS``. It is answered with an ARP
reply (operation 2) from ``DEV_MAC`` and ``DEV_IP`` to the sender hardware and
protocol addresses of the request, whose sender hardware address is also the
Ethernet destination. The reply is padded with zero bytes to 60 bytes before
its FCS.

One reply can be pending. It is pending from the acceptance of its request
until about three eth_tx cycles after its last byte has left the pins. It is
sent between two frames, never inside one, and it can also go between two
datagrams of one radar frame. It takes no datagram sequence number, is not
counted in ``DATAGRAMS_SENT`` and is counted in ``ARP_REPLIES``. A reply
leaves within 20 µs of the end of its request, about 0.2 µs when no datagram
is being sent. A request that arrives while a reply is pending gets no reply.
It is counted in ``ARP_DROPPED`` and sets ``IRQ_STATUS`` bit 3. For a request
that ends within 100 ns of the last byte of the pending reply leaving the
pins, the order is free, so it may be answered or dropped.

The framer commits to each datagram 8 byte times before its first preamble
byte at the pins, which is 12 idle bytes after the previous frame when
datagrams follow each other. A reply that is pending in eth_tx at that point
is sent first, and one that becomes pending later follows that datagram. A
request reaches eth_tx about 100 ns after its end at the pins, so for a
request that ends less than 150 ns before the commitment the order is free.

4.5 PHY management and reset
----------------------------

The PHY is managed with the frames of IEEE 802.3, clause 22, on ``eth_mdc``
and ``eth_mdio``. The design writes no PHY register by itself, so the PHY must
be strapped for 1000 Mb/s full duplex RGMII with the receive delay on and the
transmit delay off. The host reads and writes PHY registers through
``MDIO_COMMAND`` and ``MDIO_STATUS``, and the controller can poll one PHY
register on its own (section 7.2). The frame layout and the rules are given
in specification section 11.4.

4.5.1 Pins
^^^^^^^^^^

MDC runs only during frames and is low between them. Its timing at the FPGA
pins, before board delays, is listed below for the nominal 50 MHz ctrl clock.
The budget of specification section 17 adds the buffer and board delays.

.. list-table::
   :header-rows: 1
   :widths: 56 16 28

   * - Parameter
     - Value
     - Note
   * - MDC period, high time, low time
     - 420, 200, 220 ns
     - 21, 10 and 11 ctrl cycles
   * - MDIO change after the MDC fall
     - 0 ns
     - same ctrl edge
   * - MDIO from the station, setup and hold to the MDC rise
     - 220 and 200 ns
     -
   * - MDIO from the PHY, sampled after the MDC rise that launched it
     - 400 ns
     - one ctrl cycle before the next rise
   * - Frame, 64 MDC periods
     - 26.88 µs
     - 1,344 ctrl cycles
   * - Poll interval
     - 1.31 ms
     - 65,536 ctrl cycles

The station drives MDIO for all 64 bits of a write frame and for bits 0 to 45
of a read frame, and it releases MDIO at the MDC fall that starts the
turnaround. The PHY may then drive from the next MDC rise, 220 ns later. The
pull-up holds MDIO high while it is released. Clause 22 gives no time for the
PHY to release MDIO after the last data bit of a read. A PHY that releases it
as late as its 300 ns output delay after the last MDC rise of the frame can
drive against the first preamble bit of a frame that follows straight away,
for up to 100 ns. That bit has settled high long before the PHY samples it at
the next MDC rise.

4.5.2 Commands and poll
^^^^^^^^^^^^^^^^^^^^^^^

A host command is one write of ``MDIO_COMMAND`` with bit 31 set, answered
0xA0. ``MDIO_STATUS`` bit 31 reads 1 from that write until the end of the
command's frame. A command written while no frame runs starts in the next
ctrl cycle and ends 1,345 ctrl cycles (26.9 µs) after its write. Its results
are in ``MDIO_STATUS`` once bit 31 reads 0: bit 30 tells a read from a write,
and for a read bit 29 is 0 with the data in bits 15..0, or 1 if no PHY drove
the second turnaround bit low, with bits 15..0 unchanged.

With the poll enabled, the controller reads one PHY register every 1.31 ms,
and the value and a count of answered polls appear in ``PHY_STATUS``. A change
of bit 2 of the value sets ``IRQ_STATUS`` bit 4 at the end of the poll's
frame. A poll without an answer sets ``MDIO_STATUS`` bit 27 and changes
nothing else.

4.5.3 PHY reset
^^^^^^^^^^^^^^^

``eth_rst_n`` is low during every ctrl reset, whatever its length, and for
500,000 ctrl cycles (10 ms) after it. It is also low while ``PHY_CONTROL`` bit
0 is set, from the ctrl cycle after the write, and for 10 ms after the write
that clears it. The PHY then gets 2,500,000 ctrl cycles (50 ms) before the
first frame, and ``MDIO_STATUS`` bit 28 reads 1 throughout the reset and the
wait. A PHY that needs a longer reset or wait than these assumed figures is
not supported. No other reset acts on ``eth_rst_n``.

5 Host SPI
==========

5.1 Frame
---------

The SPI target runs in mode 0. Each frame is one low period of ``spi_cs_n``.
The host sends the command byte, the 16-bit register address and, for a
write, 32 data bits. A read frame is 72 bits long and a write frame 64 bits,
laid out as in section 11.1 of the specification. ``spi_miso`` is low during
the command, address, turnaround and write data, and carries the read data and
the status byte. Bits after the status byte read low. ``spi_miso`` is driven
only while the target is selected and is released (high impedance) while
``spi_cs_n`` is high and during a ctrl reset, so other targets can share the
controller's MISO line. Only the commands 0x80
(read) and 0x00 (write) are executed. Any other command is answered with the
error status and no access. A command with bit 7 set is framed as a read and
any other as a write, so its status byte takes the place of the status byte
of that frame.

The request is made at the detected rising edge of the last address bit for
a read and of the last data bit for a write. Its outcome is taken when it must
first appear on ``spi_miso``. For a read this is the launch of the first data
bit, 8 SCLK periods after the request, and for a write the launch of status
bit 4, 3 SCLK periods after the request (15 ctrl cycles at 10 MHz). An access
that has not been answered by then is reported as a time-out with zero data.
A write reported so may still take effect. At 10 MHz every write to every
domain is answered in time unless its domain enters reset or loses its clock
during the access.

An access whose request has been made completes even if ``spi_cs_n`` rises
before its status byte. A frame abandoned before the request has no effect.
The register bank serves one access at a time, and at SCLK rates up to 10 MHz
every request finds the bank idle.

A ctrl reset during a frame ends it. Every register returns to its reset
value whether the frame's request was made or not, ``spi_miso`` takes its
reset level of section 1.2, and the frame is ignored until ``spi_cs_n`` rises
after the release.

5.2 Timing
----------

SCLK, MOSI and the select are sampled by two-flop synchronizers in the 50 MHz
ctrl clock. The timing at the pins is listed below, for a ctrl period of
20 ns.

.. list-table::
   :header-rows: 1
   :widths: 56 16 28

   * - Parameter
     - Min
     - Max
   * - SCLK frequency
     - —
     - 10 MHz
   * - SCLK high time, SCLK low time
     - 40 ns
     - —
   * - ``spi_cs_n`` fall to the first SCLK rising edge
     - 50 ns
     - —
   * - ``spi_cs_n`` high time between frames
     - 50 ns
     - —
   * - MOSI setup before the SCLK rising edge
     - 5 ns
     - —
   * - MOSI hold after the SCLK rising edge
     - 25 ns
     - —
   * - ``spi_miso`` change after the SCLK rising edge that launches it
     - 40 ns
     - 60 ns plus the input and output delays
   * - ``spi_miso`` driven after ``spi_cs_n`` falls
     - 40 ns
     - 60 ns plus the output enable delay
   * - ``spi_miso`` released after ``spi_cs_n`` rises
     - 40 ns
     - 60 ns plus the output enable delay

Each MISO bit is launched two to three ctrl cycles after the rising edge at
which the host samples the bit before it, and it is sampled at the next
rising edge. At 10 MHz this leaves at least 40 ns less the input and output
delays for the host's setup, and the bit is held for at least 40 ns after
the sampling edge. The budget of specification section 17 gives these
delays.

The output enable of ``spi_miso`` is a ctrl register fed by the synchronized
select. The buffer is driven or released at the second ctrl clock rising edge
after the first edge that samples the new level of ``spi_cs_n``, which is 2 to
3 ctrl cycles (40 to 60 ns) after the pin changes. The enable is set only by
a fall of the synchronized select that follows a high level, so a frame that
has begun when the ctrl reset ends leaves ``spi_miso`` released until
``spi_cs_n`` rises and falls again. The first bit of a frame carries no
information. It is driven low from at most 60 ns after the fall of
``spi_cs_n``, so a host that keeps only the 50 ns minimum before the first
SCLK rising edge may sample it released.

5.3 Status byte
---------------

The status byte is ``{101, engine refusal, time-out, no clock, in reset,
error}`` from bit 7 down to bit 0. Its values are listed below. A status byte
without 101 in bits 7 to 5, such as 0x00 or 0xFF from a released line, means
the target was in reset or did not see the frame.

=====  ===================================================================  =========
Value  Meaning                                                              Effect
=====  ===================================================================  =========
0xA0   access done, also a write to a read-only register, which has no      as asked
       effect
0xA1   unused address, command other than 0x80 or 0x00, network register    none
       write without both Ethernet soft resets (section 7.2), or
       ``MDIO_COMMAND`` write while busy
0xA3   domain in reset, or MDIO command while the PHY is in reset or in     none
       its wait (section 4.5)
0xA5   domain without a clock                                               none
0xA7   domain in reset and without a clock                                  none
0xA9   no answer by the time the outcome was taken                          open
0xB1   refused by the engine: unused engine offset, window or profile       none
       write while its swap is pending, or a commit refused in section 7.6
=====  ===================================================================  =========

Read data are zero with every status other than 0xA0.

6 Interrupt and LEDs
====================

``irq_n`` is low while any bit of ``IRQ_STATUS`` is set whose ``IRQ_ENABLE``
bit is set, one ctrl cycle after the bits change. An event in its source
domain sets its status bit within 8 ctrl cycles, so ``irq_n`` falls within
about 200 ns. A PHY link change sets bit 4 in the ctrl cycle after the end of
the poll frame that read it. ``irq_n`` is driven in both states and cannot be
wired with other interrupt lines.

The LEDs are driven high to light. Each stays lit for 64 to 65 periods of a
prescaler of 65,536 ctrl cycles (84 to 85 ms) after its last event, as listed
below.

==========  ===========================================================================
LED         Lit while
==========  ===========================================================================
``led[0]``  the link is word aligned, not in reset and has a clock, and a pass has
            ended within the hold time
``led[1]``  a datagram has been sent within the hold time. An eth_tx reset after an
            odd number of datagrams also starts the hold time, because the datagram
            count returns to zero.
==========  ===========================================================================

7 Registers
===========

7.1 Access and resets
---------------------

Registers are 32 bits wide and addressed by word. Each belongs to one domain
and is cleared by that domain's reset unless the tables say otherwise. Bits
that a table does not name read zero and ignore writes. A write to a
read-only register of any domain is accepted with status 0xA0 and has no
effect. No register has a read side effect. What an access sees during and
after a reset of its domain is listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Domain
     - During the reset
     - After the release
   * - ctrl
     - no frame is seen and ``spi_miso`` is released, so the status byte
       reads as the idle level of the line
     - the first frame that begins after the release sees every register at
       its reset value
   * - proc, link, eth_tx, eth_rx
     - refused at once with 0xA3, or 0xA7 if the clock is also absent, no
       effect
     - refused with 0xA3 for up to 3 ctrl cycles while the release crosses
       into ctrl, then served with the reset values of the domain's registers
       and the values kept through the reset

An access already sent to a domain when that domain enters reset or loses its
clock gets no answer and ends with 0xA9 after the bridge time-out of 32 ctrl
cycles. So does an access made before ctrl has seen the reset (up to 3 ctrl
cycles after it asserts) or the clock loss (320 to 360 ns after the last
edge). An answer that is already crossing into ctrl when the reset asserts
still completes its access, with the value that was read. A request still waiting in the crossing when the domain leaves reset
is discarded there, and each request carries a sequence bit, so a late answer
never completes a later access. Right after a ctrl reset, ``DOMAIN_STATUS``
shows every domain in reset and no clock present for a few ctrl cycles, which
no frame can observe.

A read takes all 32 bits of its register in one cycle of the register's
domain, the cycle in which the request arrives there. A counter that changes
during the read therefore returns its old or its new value, never a mix of
the two, and which one is free. Two registers are never read in the same
cycle, so ``FRAMES_PASSED`` and ``CELL_COUNT``, for example, can come from
different passes.

7.2 ctrl registers
------------------

The ctrl registers are listed below. They are cleared by the ctrl reset only.

.. list-table::
   :header-rows: 1
   :widths: 9 15 6 13 57

   * - Address
     - Name
     - Acc
     - Reset
     - Content and side effects
   * - 0x0000
     - ID
     - RO
     - 0x52445001
     - constant
   * - 0x0001
     - SCRATCH
     - RW
     - 0
     - free for the host
   * - 0x0002
     - SOFT_RESET
     - RW
     - 0
     - bit 0 proc, 1 link, 2 eth_tx, 3 eth_rx. Each domain is held in reset
       while its bit is set, and the reset asserts at the write. A proc soft
       reset keeps the engine settings, and a link soft reset holds the link
       restart. Bits written together assert in the same ctrl cycle, and
       each domain leaves reset when its own bit is cleared (section 8).
   * - 0x0003
     - DOMAIN_STATUS
     - RO
     - live
     - bits 0 to 3 in reset (proc, link, eth_tx, eth_rx), bits 8 to 10 clock
       present (link, proc, eth_rx), bit 12 PLL A locked, bit 13 PLL B locked.
       The reset and lock bits trail their sources by 2 to 3 ctrl cycles,
       and the clock bits follow section 2. With every domain running it
       reads 0x00003700.
   * - 0x0004
     - IRQ_STATUS
     - W1C
     - 0
     - bit 0 frame output (a pass has ended and its map is posted), bit 1
       frame dropped (a status descriptor is posted, even if the queue loses
       it), bit 2 link
       restart (any cause, section 3.3), bit 3 ARP request dropped, bit 4
       PHY link change (bit 2 of the polled value changed, section 4.5).
       Bits are sticky, and writing a 1 clears a bit. An event in the cycle
       of the clearing write leaves its bit set.
   * - 0x0005
     - IRQ_ENABLE
     - RW
     - 0
     - bits 4..0, one per ``IRQ_STATUS`` bit
   * - 0x0006
     - MDIO_COMMAND
     - RW
     - 0
     - bit 31 start, bit 30 read (1) or write (0), bits 25..21 PHY address,
       bits 20..16 register address, bits 15..0 write data. A write with bit
       31 set starts a command and one with bit 31 clear only stores the
       fields. Refused with 0xA1 while ``MDIO_STATUS`` bit 31 is set, and a
       write with bit 31 set with 0xA3 while bit 28 is set, with no effect.
       Reads return the fields of the last write accepted, bit 31 clear.
   * - 0x0007
     - MDIO_STATUS
     - RO
     - 0x10000000
     - bit 31 busy (a command waiting or running), bit 30 the last command
       was a read, bit 29 the last host read had no answer, bit 28 the PHY is
       in reset or in its wait, bit 27 the last poll had no answer, bits
       15..0 data of the last answered host read
   * - 0x0008
     - PHY_CONTROL
     - RW
     - 0x00010000
     - bit 0 holds the PHY in reset, bit 1 enables the poll, bits 12..8 poll
       PHY address, bits 20..16 poll register (1, the basic mode status
       register, after a reset)
   * - 0x0009
     - PHY_STATUS
     - RO
     - 0
     - bits 15..0 value of the last answered poll, bits 31..16 count of
       answered polls, wrapping
   * - 0x0010
     - DEV_MAC_HI
     - RW
     - 0x0200
     - device MAC bytes 0 and 1 in bits 15..0, byte 0 (sent first) in bits
       15..8
   * - 0x0011
     - DEV_MAC_LO
     - RW
     - 0x00000001
     - device MAC bytes 2 to 5, byte 2 in bits 31..24
   * - 0x0012
     - HOST_MAC_HI
     - RW
     - 0xFFFF
     - host MAC bytes 0 and 1 in bits 15..0, laid out as ``DEV_MAC_HI``
   * - 0x0013
     - HOST_MAC_LO
     - RW
     - 0xFFFFFFFF
     - host MAC bytes 2 to 5, laid out as ``DEV_MAC_LO``
   * - 0x0014
     - DEV_IP
     - RW
     - 0x0A000002
     - device IPv4 address (10.0.0.2), first byte in bits 31..24
   * - 0x0015
     - HOST_IP
     - RW
     - 0x0A000001
     - host IPv4 address (10.0.0.1)
   * - 0x0016
     - UDP_PORTS
     - RW
     - 0xC350C350
     - source port in bits 31..16, destination port in bits 15..0

The network registers 0x0010 to 0x0016 are read by eth_tx and eth_rx without
synchronization. A write to them is refused with 0xA1 and has no effect unless
``SOFT_RESET`` bits 2 and 3 are both set. The check is made on the
``SOFT_RESET`` register itself, so a write is accepted in the access right
after the one that sets both bits. Reads are always allowed.

7.3 proc registers
------------------

The proc registers are listed below. They are cleared by the proc reset,
which every ctrl reset includes, except where the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 9 15 6 13 57

   * - Address
     - Name
     - Acc
     - Reset
     - Content and side effects
   * - 0x0100
     - GEOMETRY
     - RO
     - constant
     - ``{VARIANT, N_tx, N_d, N_r}`` in bytes 3..0: 0x010220C0 forward,
       0x02034040 proximity, 0x00020808 test
   * - 0x0101
     - SCHED_STATUS
     - RO
     - 0
     - bits 1..0 scheduler state (0 HUNT, 1 FILL, 2 DROP, 3 PASS), bits
       27..16 the last frame number reported. The frame number is cleared by
       the ctrl reset only and is kept through a proc reset.
   * - 0x0102
     - FRAMES_PASSED
     - RO
     - 0
     - passes ended, counted when the map descriptor is posted
   * - 0x0103
     - FRAMES_DROPPED
     - RO
     - 0
     - status descriptors posted, including those lost at a full queue
   * - 0x0104
     - LAST_DROP
     - RO
     - 0
     - bits 3..0 reason, bits 27..16 frame number of the last status
       descriptor
   * - 0x0105
     - PASS_CYCLES
     - RO
     - 0
     - proc cycles from the scheduler's decision on the last chirp's end entry
       to the end of the pass
   * - 0x0106
     - SAT_COUNT
     - RO
     - 0
     - saturations of the last pass in bits 15..0, updated when its map is
       posted
   * - 0x0107
     - CELL_COUNT
     - RO
     - 0
     - detected cells of the last pass in bits 15..0, up to 65,535, updated
       when its map is posted
   * - 0x0108
     - LINK_RESTARTS
     - RO
     - 0
     - link restarts of any cause. It reads 1 after every proc reset,
       power-up included, because the release starts a restart.
   * - 0x0109
     - STATUS_LOST
     - RO
     - 0
     - status and link gap descriptors lost because the queue was full.
       Cleared by the ctrl reset only and kept through a proc reset.
   * - 0x010A
     - LINK_GAP
     - RO
     - 0
     - bits 11..0 frame before, zero when bit 12 is set, bit 12 set if no
       frame was reported before it, bits 27..16 frame number of the last
       link gap datagram
   * - 0x010B
     - NUMBER_RESTARTS
     - RO
     - 0
     - numbering restarts of the sensor head, each reported by a status
       datagram with reason 12 (specification, section 8.4)

Addresses 0x010C to 0x01FF are unused.

7.4 link registers
------------------

The link registers are listed below. They are cleared by every link restart
and by the ctrl reset, and cannot be read during a restart.

==========  ===============  ===  =====  ==================================================
Address     Name             Acc  Reset  Content
==========  ===============  ===  =====  ==================================================
0x0200      LINK_STATUS      RO   0      bit 0 word aligned, bits 5..4 bit offset of the
                                         word boundary within a nibble
0x0201      PACKETS_OK       RO   0      packets with status OK
0x0202      CRC_ERRORS       RO   0      packets with status CRC error
0x0203      LENGTH_ERRORS    RO   0      packets with status length error
0x0204      HEADER_ERRORS    RO   0      packets with status header error
0x0205      FIFO_OVERFLOWS   RO   0      packets not written for lack of FIFO room
==========  ===============  ===  =====  ==================================================

7.5 eth_tx and eth_rx registers
-------------------------------

The Ethernet registers are listed below. The eth_tx registers are cleared by
the eth_tx reset and the eth_rx registers by the eth_rx reset, which a loss of
``eth_rxc`` also causes.

==========  ===============  ======  ===  =====  ==========================================
Address     Name             Domain  Acc  Reset  Content
==========  ===============  ======  ===  =====  ==========================================
0x0300      DATAGRAMS_SENT   eth_tx  RO   0      datagrams whose last byte has left,
                                                 ARP replies excluded
0x0301      FRAMES_SENT      eth_tx  RO   0      frames whose last datagram has left
0x0302      OUTPUT_DROPPED   eth_tx  RO   0      descriptors cut or never sent by an
                                                 eth_tx reset, counted at its release
0x0303      ARP_REPLIES      eth_tx  RO   0      ARP replies sent
0x0400      RX_FRAMES        eth_rx  RO   0      addressed frames with a good FCS
0x0401      RX_FCS_ERRORS    eth_rx  RO   0      addressed frames with a bad FCS or RX_ER
0x0402      ARP_REQUESTS     eth_rx  RO   0      ARP requests for the device, answered or
                                                 not
0x0403      ARP_DROPPED      eth_rx  RO   0      requests that found a reply pending
==========  ===============  ======  ===  =====  ==========================================

Every counter is 32 bits wide, counts from zero after its domain's reset and
wraps.

7.6 Engine window
-----------------

Addresses 0x0800 to 0x0BFF reach the engine's registers in the proc domain.
The engine settings are cleared by the ctrl reset only and kept through every
proc reset, but they cannot be reached while proc is in reset. An offset that
the engine does not decode is refused with 0xB1. The engine registers are
listed below with their bus addresses.

.. list-table::
   :header-rows: 1
   :widths: 12 17 6 11 54

   * - Address
     - Name
     - Acc
     - Reset
     - Content and side effects
   * - 0x0800
     - ENGINE_ID
     - RO
     - constant
     - same value as ``GEOMETRY``
   * - 0x0801
     - THRESHOLD
     - RW
     - 0x1FFFFF
     - pending threshold in bits 20..0. A write changes the pending value
       only.
   * - 0x0802
     - ENGINE_STATUS
     - RO
     - 0
     - bit 0 active page, bit 1 swap pending, bit 2 every coefficient of the
       inactive page written since the last swap, bit 3 build owed (from an
       accepted commit with factors until its build has written the last
       entry, through any proc reset), bit 4 table swap pending, bit 5
       active table page calibrated, bit 6 a factor written since the last
       accepted commit, bit 7 profile swap pending, bit 8 every entry of the
       inactive profile page written since the last profile swap, bit 9
       active profile page, bit 10 active profile page complete, bit 11
       table mode used by the current or last pass
   * - 0x0803
     - THRESHOLD_ACTIVE
     - RO
     - 0x1FFFFF
     - threshold loaded by the last FILL entry that followed a commit, used
       by the current or last pass
   * - 0x0804
     - COMMIT
     - WO
     - —
     - refused with 0xB1 and no effect while bit 3 or bit 4 of
       ``ENGINE_STATUS`` is set, and while ``THRESHOLD_MODE`` is 1 with
       bits 8 and 10 clear. An accepted write marks the pending
       threshold for loading, takes the pending mode and, if bit 2 is set
       and no swap is being made in the same cycle, a page swap. Bit 8
       marks a profile swap by the same rule. If bit 6 is set it also starts
       a build of the factors written so far. Reads return zero.
   * - 0x0805
     - THRESHOLD_MODE
     - RW
     - 0
     - pending mode in bit 0: 0 compares every cell with
       ``THRESHOLD_ACTIVE``, 1 with the entry of its range bin in the
       active profile page. The mode in effect is the one taken by the last
       accepted commit and loaded by a FILL entry (bit 11).
   * - 0x0806
     - CFAR_CONTROL
     - RW
     - 0
     - pending detection setting (specification section 7.12): bit 0
       Doppler test, bit 1 range test, bit 2 greatest of, bit 3 peak test,
       bits 5..4 and 9..8 the codes of ``T_d`` and ``T_r``
       (``T = 2^(code + 1)``), bits 7..6 ``G_d`` and bits 11..10 ``G_r``.
       A write with a code of 3, or with ``2(G + T) + 1`` above ``N_d`` or
       ``N_r``, is refused with 0xB1 and no effect, whatever the enable
       bits. Bits 31..12 are ignored and read as zero.
   * - 0x0807
     - CFAR_SCALE
     - RW
     - 0
     - pending scales, ``a_r`` in bits 27..16 and ``a_d`` in bits 11..0,
       16 = 1.0. Other bits are ignored and read as zero.
   * - 0x0808
     - CFAR_CONTROL_ACTIVE
     - RO
     - 0
     - detection setting used by the current or last pass
   * - 0x0809
     - CFAR_SCALE_ACTIVE
     - RO
     - 0
     - scales used by the current or last pass
   * - 0x0840 + ``v``
     - CAL_FACTOR
     - RW
     - 0x40000000
     - calibration factor of virtual channel ``v = 4t + a``, ``v < 4 N_tx``,
       I in bits 31..16 and Q in bits 15..0, 16-bit signed, 16,384 = 1.0.
       A write changes the pending factor only and sets ``ENGINE_STATUS``
       bit 6. Writes are accepted at any time, during a build too. Reads
       return the pending factor. Addresses
       0x0840 + ``4 N_tx`` to 0x084F are refused with 0xB1.
   * - 0x0900 + ``d``
     - WINDOW
     - RW
     - Hann
     - ``w[d]`` of the inactive page in bits 16..0, ``d < N_d``. A written
       word above 131,071, taken as unsigned, is stored as 131,071. A write
       is refused with 0xB1 while a swap is pending. The window RAM is never
       reset and both pages hold the periodic Hann window after
       configuration.
   * - 0x0A00 + ``r``
     - PROFILE
     - RW
     - 0x1FFFFF
     - threshold of range bin ``r`` in the inactive profile page, bits
       20..0, ``r < N_r``. A write is refused with 0xB1 while a profile
       swap is pending (bit 7). The profile is never reset and every entry
       of both pages holds 0x1FFFFF after configuration. Addresses from
       0x0A00 + ``N_r`` to 0x0AFF are refused with 0xB1.

A FILL entry is made when the scheduler reads the header of a chirp 0 in any
state but PASS, less than 0.5 µs after that header word has ended on the
link pins, whether the frame is passed or dropped later. While a build is
owed (bit 3), a FILL entry loads nothing and makes no swap. A FILL entry makes a
pending swap, and it loads ``THRESHOLD`` as written up to the cycle before
it into ``THRESHOLD_ACTIVE`` if a commit has been made since the previous
FILL entry, the cycle of that entry included. Only a swap clears the record
of written coefficients. A swap does not change the contents of either page,
so after a swap the host reads the window that was active before it. A
commit that finds the page incomplete loads the threshold only, and the
record is kept for a later commit.

The threshold profile has pages, a swap and a written-entry record of its
own, kept by the same rules as the window's, and the FILL entry that loads
the threshold also loads the mode that the commit took. A mode written after
a commit therefore needs a commit of its own. A profile swap sets bit 10,
which stays set until a ctrl reset. After a ctrl reset both complete flags
are clear, so table mode needs a complete page written again, and the pages
keep their contents.

``CFAR_CONTROL`` and ``CFAR_SCALE`` follow the mode. An accepted commit
takes both, the FILL entry that loads the threshold makes them active, and a
value written after the commit needs a commit of its own. After a ctrl reset
every test is disabled and the pass lists exactly the cells above the
threshold, as without adaptive detection. With any test enabled the pass
takes longer, by 492 proc cycles forward and 940 proximity with the
largest windows (specification section 7.12.5).

A commit is one record, so everything it carries takes effect at one FILL
entry. A commit that finds a factor written (bit 6) copies the pending factors
into the build set, clears bit 6, sets bit 3 and builds the inactive table
page in ``4 N_tx N_d + 8`` proc cycles from the strobe of the commit (2.3 µs
forward, 6.9 µs proximity). When
the build ends, bit 3 clears and bit 4 is set, and the next FILL entry swaps
the table page, sets bit 5 and makes the commit's threshold and mode load
and its window and profile swaps. Such a commit counts for a frame if its
request is made at least 1 µs plus the build time before the header of that
frame's chirp 0 starts on the link pins: 3.3 µs forward and 7.9 µs
proximity. Otherwise the factors,
threshold, mode, window and profile all count from a later frame. While bit 5
is clear the engine multiplies by the uncalibrated correction phasor
(specification section 7.11), which is the state after configuration and
after every ctrl reset.

8 Requests that meet
====================

Where two requests meet on one address or resource, the outcome is as listed
below. Where the table says the order is free, either outcome may be seen and
both are correct.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Window page written during a pass
     - Accepted unless a swap is pending. The write lands in the inactive
       page, so the pass in progress is unchanged, and it counts towards a
       complete page.
   * - Window write while a swap is pending
     - Refused with 0xB1 and no effect, up to and including the cycle of the
       FILL entry that makes the swap. Writes are accepted again from the
       next cycle and go to the new inactive page.
   * - Profile write while a profile swap is pending (``ENGINE_STATUS``
       bit 7), including a swap held for a build
     - Refused with 0xB1 and no effect, up to and including the cycle of the
       FILL entry that makes the profile swap. Writes are accepted again
       from the next cycle and go to the new inactive page.
   * - Profile write in the same cycle as a FILL entry
     - Refused if that entry makes a profile swap. Otherwise accepted into
       the inactive page, which that entry leaves inactive.
   * - Commit in the same cycle as a FILL entry
     - That FILL entry loads what was committed before it. The commit's
       threshold and mode are loaded at the following FILL entry. If that
       FILL entry makes a window or profile swap, the commit requests no
       second swap of that kind. Otherwise a complete page of either kind is
       swapped at the following FILL entry.
   * - Commit with ``THRESHOLD_MODE`` 1 and neither profile page complete
       (bits 8 and 10 clear)
     - Refused with 0xB1 and no effect, threshold, window and factors
       included. The host writes every entry of the inactive page and
       commits again.
   * - ``THRESHOLD_MODE`` written after a commit, before the FILL entry
     - The FILL entry loads the mode taken at the commit. The new value
       needs a commit of its own, which is checked against the profile
       pages at that time.
   * - Commit while a window swap is pending, with no build owed and no
       table swap pending
     - Marks the threshold only, and the pending swap is made once.
   * - Commit while a build is owed or a table swap is pending
       (``ENGINE_STATUS`` bit 3 or 4)
     - Refused with 0xB1 and no effect, threshold and factors included. The
       host commits again after the table swap.
   * - Host write to ``THRESHOLD`` while a build is owed or a table swap is
       pending
     - Accepted. The FILL entry that makes the table swap loads the value
       written up to the cycle before it, so the last write before that
       entry is used with the new table, not the value at the commit.
   * - Factor write during a build
     - Accepted. The pending factor changes and bit 6 is set, but the build
       in progress uses the build set copied at its commit. The new factors
       need a commit of their own after the table swap.
   * - Commit with factors in the same cycle as a FILL entry
     - That FILL entry loads what was committed before it. The build starts,
       and the table swap, the commit's threshold and a marked window swap
       are made at the first FILL entry after the build ends.
   * - Window and calibration committed together
     - One commit with a complete window page and a factor written: the
       window swap, the threshold and the table swap are made at the same
       FILL entry, after the build.
   * - Profile and calibration committed together, or a profile swap
       pending when a commit with factors is accepted
     - The profile swap and the mode wait for the build with the threshold
       and the window, and are made with the table swap at the first FILL
       entry after the build ends. Profile writes stay refused until then.
   * - Window and calibration committed apart
     - A commit with factors made while an earlier commit's window swap is
       still pending is accepted. The window swap and the earlier threshold
       then wait for the build, and all are made with the table swap at the
       first FILL entry after it. A commit with factors made after the
       window swap has been made changes the table alone at its own FILL
       entry, and a window commit after the table swap changes the window
       alone.
   * - proc reset during a build
     - The build is abandoned and starts again from its first entry in the
       first cycle after the reset ends. Bit 3 stays set through the reset,
       and the commit's threshold and window wait for the table swap. The
       active table page and its flag are kept.
   * - ctrl reset during a build or with a calibrated table
     - The build stops. Every factor returns to 1.0 + j0, bits 3 to 6 clear
       and table page 0 is selected, so the next pass uses the uncalibrated
       phasor. The table RAMs are not cleared.
   * - Host write to ``THRESHOLD`` during a pass
     - Only the pending threshold changes, and the pass keeps
       ``THRESHOLD_ACTIVE``. The new value is used from the first FILL entry
       after the write that loads (section 7.6), whether the commit came
       before or after the write. A write in the cycle of a FILL entry is
       not part of that entry's load.
   * - Commit during a pass
     - The pass keeps its threshold and window page. The commit marks the
       threshold for loading and, with a complete page, a swap
       (``ENGINE_STATUS`` bit 1), and the next FILL entry makes both. While
       the swap is marked, every window write is refused with 0xB1.
   * - Threshold change between frames (``THRESHOLD`` and ``COMMIT``
       written, in either order)
     - Used by the first frame whose FILL entry follows both writes, unless
       a FILL entry falls between a commit and a later write, which then
       needs a commit of its own (section 7.6). A write or commit whose
       request is made at least 1 µs before the header of a frame's chirp 0
       starts on the link pins counts for that frame, and one made after the
       end of that chirp's packet counts from a later frame. In between, the
       order is free. ``THRESHOLD_ACTIVE`` shows the value loaded.
   * - Profile write or commit of a profile during a pass
     - The pass keeps its mode and profile page. A write lands in the
       inactive page, and a commit marks the mode and, with a complete page,
       a profile swap, both made by the next FILL entry.
   * - ``PROFILE`` read during a pass
     - Served in 3 proc cycles with the inactive page's entry. The pass's
       own profile reads wait one cycle behind it, with no effect on the
       pass.
   * - ctrl reset in table mode
     - Mode 0, profile page 0 and both complete flags clear from the first
       cycle after the reset, so the next pass compares with
       ``THRESHOLD_ACTIVE``. The profile pages keep their contents.
   * - Engine window read during a pass
     - Served in 3 proc cycles with no effect on the pass.
       ``THRESHOLD_ACTIVE`` gives the threshold of the pass, and ``WINDOW``
       the inactive page, not the one the pass uses.
   * - Read of ``ENGINE_STATUS``, ``THRESHOLD_ACTIVE``,
       ``CFAR_CONTROL_ACTIVE``, ``CFAR_SCALE_ACTIVE`` or ``WINDOW`` in the
       cycle of a FILL entry
     - The order is free. The read shows the state before or after the load
       and swap.
   * - ``CFAR_CONTROL`` or ``CFAR_SCALE`` written in the cycle of a FILL
       entry
     - The write changes the pending value only. That FILL entry loads the
       setting of the last accepted commit before it, and the new value
       needs a commit of its own.
   * - Commit of a detection setting during a pass, or while a build is
       owed
     - During a pass the commit is accepted unless bit 3 or 4 is set, and
       the pass keeps its setting until the next FILL entry. While a build
       is owed or a table swap is pending the commit is refused with 0xB1
       and no effect, as every commit is, and a setting committed before
       the build waits for the table swap with the rest of the record.
   * - ``CFAR_CONTROL`` write with a setting that is not valid
     - Refused with 0xB1 and no effect on the pending, committed or active
       setting.
   * - Engine window access during the evaluation after the last pair
     - Served in 3 proc cycles with no effect on the pass, whose setting,
       stores and list do not pass through the register window.
       ``CFAR_CONTROL_ACTIVE`` and ``CFAR_SCALE_ACTIVE`` give the setting of
       the pass.
   * - Two cells detected in one cycle
     - Without adaptive detection, the even range bin is numbered first. If
       it takes list index 255, the odd cell is counted but not listed. With
       a test enabled, cells are evaluated one per cycle in the same order.
   * - More than 256 cells in a pass
     - The first 256 in pass order are listed with their vectors, 16 cell
       datagrams are sent, ``CELL_COUNT`` and the total field count every
       detected cell up to 65,535, and flag bit 1 is set on every map and
       cell datagram of the frame.
   * - ARP reply and data datagrams
     - The reply is sent between two frames, after 13 idle bytes, ahead of
       every datagram that the framer has not yet committed to
       (section 4.4). The datagram stream and its sequence numbers are
       unchanged, and the next datagram follows the reply after 20 or 21
       idle bytes as in section 4.2.
   * - Second ARP request while a reply is pending
     - No reply. Counted in ``ARP_REQUESTS`` and ``ARP_DROPPED``, and
       ``IRQ_STATUS`` bit 3 is set.
   * - Register access during a reset of its domain
     - Refused at once with 0xA3 (0xA7 without a clock), zero data, no
       effect.
   * - Register access before ctrl has seen its domain's reset or clock
       loss, up to 3 ctrl cycles after the reset asserts or 320 to 360 ns
       after the clock's last edge
     - Sent to the domain and not answered, so it ends with 0xA9. A write
       has no effect if the domain is in reset, and it takes effect late if
       the clock returns without a reset.
   * - Register access in the first cycle after that reset
     - Refused with 0xA3 for up to 3 ctrl cycles after the release, then
       served with the reset values and the values kept through the reset
       (section 7.1). The first access served already sees ``LINK_RESTARTS``
       at 1 after a proc reset and ``OUTPUT_DROPPED`` with the drops of an
       eth_tx reset.
   * - Access to a domain without a clock
     - Refused at once with 0xA5, or 0xA7 once the domain is also in reset,
       with no effect. The clock loss puts eth_rx in reset, and the link is
       put in reset by its restart 64 proc cycles after the stop, so both
       read 0xA7 after a short time. The eth_tx clock is always present.
   * - Two or more ``SOFT_RESET`` bits written together
     - The resets assert in the same ctrl cycle, and each domain leaves
       reset in its own clock when its bit is cleared, whether the bits are
       cleared together or apart. Each reset has the effect it has alone,
       with two exceptions. With bits 0 and 1, one link restart runs, which
       starts at the proc release, holds until bit 1 is clear and is counted
       once. With bits 2 and 3, the network registers can be written.
   * - ctrl reset during an SPI frame
     - Every register returns to its reset value, and the frame is ignored
       until ``spi_cs_n`` rises (section 5.1).
   * - Read of a counter that changes during the read
     - The old or the new value, never a mix of the two. The order is free
       (section 7.1).
   * - ``SOFT_RESET`` written while an access to that domain is in flight
     - Cannot occur. The bank serves one access at a time, and the write to
       ``SOFT_RESET`` is made only after the earlier access has been
       answered or has timed out. A timed-out request still waiting in the
       crossing is discarded at the domain's release.
   * - Access in the frames after a ``SOFT_RESET`` write
     - The write itself is served with 0xA0. Every later access to a domain
       whose bit is set is refused with 0xA3, the next frame included. After
       a bit is cleared, the next frame is served, except that the link
       registers stay refused until the link restart has ended, about 9.4 µs
       after bit 1 or bit 0 is cleared, because the proc release starts a
       restart too.
   * - Network registers written while Ethernet runs
     - Refused with 0xA1, no effect, unless ``SOFT_RESET`` bits 2 and 3 are
       both set. An eth_tx or eth_rx reset of another cause (a lost
       ``eth_rxc``, for example) does not allow the write.
   * - Descriptor posted during an eth_tx reset
     - The first descriptor offered during the reset waits in the crossing
       and is acknowledged at the release without being sent. It is counted
       in ``OUTPUT_DROPPED``, and if it is a map its frame sends nothing.
       The two queue entries behind it are sent after the release, and a
       status or gap descriptor that finds the queue full is counted in
       ``STATUS_LOST``.
   * - eth_tx reset while a datagram is sent
     - The datagram is cut, and the rest of its frame is not sent. That
       descriptor and one waiting in the framer's slot are each counted in
       ``OUTPUT_DROPPED`` after the release, and neither is resent. The map
       acknowledge falls at the assertion, which releases the output
       buffers, so a frame can pass while eth_tx is still in reset. Its map
       descriptor is then a descriptor posted during the reset.
   * - eth_tx reset after eth_tx accepted a descriptor and before proc saw
       the acknowledge
     - The request is still high at the release. Its sequence bit matches
       the last accepted one, so it is acknowledged without a second count.
       It was sent, or counted as cut.
   * - proc reset with descriptors queued
     - The queue, the descriptor offered to eth_tx and its sequence bit are
       kept, and every queued descriptor is sent after the reset in order.
   * - Chirp 0 during PASS
     - Read and discarded. The cube, the threshold and the window of the pass
       are unchanged. If its packet ends good and its frame is newer than the
       frame in the pass, that frame is flagged as an overrun (reason 8)
       after the map and cell datagrams of the pass, and the scheduler
       discards the rest of it. If the packet ends with an error, the
       overrun flag waits for the next good packet end to name its frame.
   * - Link restart during a pass, of any cause (clock loss, link soft
       reset, realignment)
     - The pass and its output complete. The restart runs beside it,
       ``LINK_RESTARTS`` counts it and ``IRQ_STATUS`` bit 2 is set. Packets
       sent during the restart are lost and lie in the link gap. The link
       gap datagram follows the output of the pass if a good packet end is
       read before the pass ends, and otherwise follows the next good packet
       end.
   * - Link restart during FILL, of any cause
     - The frame in FILL is flagged with reason 6, then the link gap datagram
       follows at the next good packet end.
   * - proc reset during FILL or a pass
     - A pass is aborted and sends nothing, and a frame in FILL is dropped.
       If a frame has been reported
       since the ctrl reset, a flag with reason 10 is held and named by the
       next good packet end as in section 8.4 of the specification, which
       for a reset during a pass is normally the aborted frame. The link
       restarts, and a link gap datagram precedes that flag. A report
       decided in the last cycles before the assertion is still queued and
       sent, and sets its ``IRQ_STATUS`` bit (specification, section 12.1).
   * - Frame complete while the framer still owns the output buffers
     - The frame is not passed and is flagged with reason 9.
   * - Frame whose number is not newer than the last reported
     - Dropped without a datagram or a count, because that number has been
       reported. Its number becomes the restart candidate, and the scheduler
       waits in DROP for the next chirp 0.
   * - Sensor head restarts its numbering at a number older than the last
       reported
     - The first frame of the new numbering is dropped as above. When the
       chirp 0 of the next frame ends good, a status datagram with reason 12
       names the dropped frame, ``NUMBER_RESTARTS``, ``FRAMES_DROPPED`` and
       ``LAST_DROP`` are updated and ``IRQ_STATUS`` bit 1 is set. That
       frame and the ones after it are processed and reported as usual, the
       reason-12 datagram being the one report older than the report before
       it.
   * - Single repeated frame number, or a restart at the last reported
       number, followed by newer numbers
     - The repeat is dropped without a datagram or a count, and the next
       newer frame is processed as usual. No numbering restart is reported.
   * - Status or link gap descriptor with the queue full
     - Lost and counted in ``STATUS_LOST``. For a status descriptor,
       ``FRAMES_DROPPED``, ``LAST_DROP`` and ``IRQ_STATUS`` bit 1 are updated
       all the same.
   * - IRQ events of one source within two ctrl cycles
     - They set their status bit once. The bit is sticky, so no event is
       missed while it is set, but events cannot be counted from it.
   * - ``IRQ_STATUS`` clear in the cycle of an event of the same bit
     - The bit stays set. An event that reaches ctrl in an earlier cycle is
       cleared by the write. Events reach ctrl 2 to 8 ctrl cycles after they
       occur, so for an event in the 8 ctrl cycles before the write the
       order is free.
   * - eth_rx reset while an ARP reply is pending
     - A reply that has not started is dropped without a count. A reply
       already started is completed.
   * - eth_tx reset with an ARP reply pending or being sent
     - The reply is dropped or cut, is not counted in ``ARP_REPLIES`` and is
       not resent. The first request answered during the reset waits in the
       crossing and is dropped at the release without a count. While it
       waits, every further request is counted in ``ARP_DROPPED`` and sets
       ``IRQ_STATUS`` bit 3.
   * - MDIO command while a poll frame runs
     - Accepted with 0xA0 and busy at once. The command's frame starts right
       after the poll's frame, so it waits at most one frame, 1,344 ctrl
       cycles (26.88 µs), which is the wait of a command written in the
       cycle in which the poll starts. A command written one cycle earlier
       goes first, and the poll follows it.
   * - MDIO command in the cycle in which a poll becomes due
     - The command goes first, and the poll runs right after its frame.
   * - MDIO command while the PHY is in reset or in its wait, the first
       60 ms after a ctrl reset included
     - Refused with 0xA3 and no effect, up to and including the last ctrl
       cycle of the wait. A command in the first cycle after the wait is
       accepted and starts in the next cycle. A write with bit 31 clear is
       accepted in the reset and the wait and only stores the fields.
   * - ``MDIO_COMMAND`` written while busy
     - Refused with 0xA1 and no effect, with bit 31 set or clear. The
       command under way runs on.
   * - ``PHY_CONTROL`` bit 0 set during a frame or with a command waiting
     - ``eth_rst_n`` falls in the next ctrl cycle, and the frame stops one
       cycle later with MDC low and MDIO released. A waiting or running
       command ends with busy clear, a read with ``MDIO_STATUS`` bit 29 set
       and a poll with bit 27 set. The PHY is in reset, so the cut frame has
       no effect on it.
   * - ctrl reset during a frame, of any length
     - MDC goes low and MDIO is released at the assertion, every MDIO and
       PHY register returns to its reset value, ``IRQ_STATUS`` bit 4
       included, and ``eth_rst_n`` stays low for 10 ms after the release, so
       the PHY never completes the cut frame. The next frame can start
       60 ms after the release.
   * - PHY link change while ``IRQ_STATUS`` bit 4 is set
     - The bit stays set, and the count in ``PHY_STATUS`` shows how many
       polls were answered. A change and its return between two polls are
       not seen.
