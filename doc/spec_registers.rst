.. ============================================================================
.. spec_registers.rst
.. Register map, included by the specification
.. ============================================================================

The shell's registers are listed below by domain. Counters are 32 bits, count
from zero after their domain's reset and wrap. The link registers are
cleared by every link restart, and bits 27..16 of ``SCHED_STATUS`` by the
ctrl reset only.

=======  ===============  ======  ===  ==========================================================
Address  Name             Domain  Acc  Content
=======  ===============  ======  ===  ==========================================================
0x0000   ID               ctrl    RO   0x52445001
0x0001   SCRATCH          ctrl    RW   free for the host, default 0
0x0002   SOFT_RESET       ctrl    RW   bit 0 proc, 1 link, 2 eth_tx, 3 eth_rx, held while set
0x0003   DOMAIN_STATUS    ctrl    RO   bits 0 to 3 in reset (proc, link, eth_tx, eth_rx),
                                       bits 8 to 10 clock present (link, proc, eth_rx),
                                       bit 12 PLL A locked, bit 13 PLL B locked
0x0004   IRQ_STATUS       ctrl    W1C  bit 0 frame output (map posted), 1 frame dropped (status
                                       posted or lost), 2 link restart (any cause, power-up
                                       included), 3 ARP request dropped, 4 PHY link change
                                       (bit 2 of the polled value changed)
0x0005   IRQ_ENABLE       ctrl    RW   bits 4..0 enable the ``IRQ_STATUS`` bits (section 11.4)
0x0006   MDIO_COMMAND     ctrl    RW   bit 31 start (write 1, reads 0), bit 30 read (1) or write
                                       (0), bits 25..21 PHY address, 20..16 register address,
                                       15..0 write data
0x0007   MDIO_STATUS      ctrl    RO   bit 31 busy, 30 last command a read, 29 last host read
                                       not answered, 28 PHY in reset or in its wait, 27 last
                                       poll not answered, bits 15..0 data of the last answered
                                       host read
0x0008   PHY_CONTROL      ctrl    RW   bit 0 hold the PHY in reset, bit 1 poll enable, bits
                                       12..8 poll PHY address, 20..16 poll register, default
                                       0x00010000
0x0009   PHY_STATUS       ctrl    RO   bits 15..0 value of the last answered poll, bits 31..16
                                       count of answered polls
0x0010   DEV_MAC_HI       ctrl    RW   device MAC bytes 0 and 1 in bits 15..0, byte 0 (sent
                                       first) in bits 15..8, default 0x0200
0x0011   DEV_MAC_LO       ctrl    RW   device MAC bytes 2 to 5, default 0x00000001
0x0012   HOST_MAC_HI      ctrl    RW   host MAC bytes 0 and 1 in bits 15..0, default 0xFFFF
0x0013   HOST_MAC_LO      ctrl    RW   host MAC bytes 2 to 5, default 0xFFFFFFFF
0x0014   DEV_IP           ctrl    RW   default 0x0A000002
0x0015   HOST_IP          ctrl    RW   default 0x0A000001
0x0016   UDP_PORTS        ctrl    RW   source port in bits 31..16, destination port in 15..0,
                                       default 0xC350C350 (50,000 each)
0x0100   GEOMETRY         proc    RO   ``{VARIANT, N_tx, N_d, N_r}`` in bytes 3..0
0x0101   SCHED_STATUS     proc    RO   bits 1..0 state (0 HUNT, 1 FILL, 2 DROP, 3 PASS),
                                       bits 27..16 last frame passed or flagged
0x0102   FRAMES_PASSED    proc    RO   counter
0x0103   FRAMES_DROPPED   proc    RO   counter of status descriptors posted, lost ones included
0x0104   LAST_DROP        proc    RO   bits 3..0 reason, bits 27..16 frame number
0x0105   PASS_CYCLES      proc    RO   proc cycles from the last chirp's end entry to pass end
0x0106   SAT_COUNT        proc    RO   saturations of the last pass, bits 15..0
0x0107   CELL_COUNT       proc    RO   detected cells of the last pass, bits 15..0
0x0108   LINK_RESTARTS    proc    RO   counter of link restarts of any cause, 1 after power-up
0x0109   STATUS_LOST      proc    RO   status and link gap descriptors lost at a full queue
0x010A   LINK_GAP         proc    RO   bits 11..0 frame before, zero when bit 12 is set, bits
                                       27..16 frame after the last gap, bit 12 set if no frame
                                       was reported before it
0x010B   NUMBER_RESTARTS  proc    RO   counter of numbering restarts of the sensor head (reason 12)
0x0200   LINK_STATUS      link    RO   bit 0 word aligned, bits 5..4 bit offset
0x0201   PACKETS_OK       link    RO   counter
0x0202   CRC_ERRORS       link    RO   counter
0x0203   LENGTH_ERRORS    link    RO   counter
0x0204   HEADER_ERRORS    link    RO   counter
0x0205   FIFO_OVERFLOWS   link    RO   counter
0x0300   DATAGRAMS_SENT   eth_tx  RO   counter of datagrams sent, ARP replies excluded
0x0301   FRAMES_SENT      eth_tx  RO   counter of frames whose last datagram was sent
0x0302   OUTPUT_DROPPED   eth_tx  RO   counter of descriptors cut or never sent by an eth_tx reset
0x0303   ARP_REPLIES      eth_tx  RO   counter
0x0400   RX_FRAMES        eth_rx  RO   counter of frames to the device or broadcast address
                                       with a good FCS
0x0401   RX_FCS_ERRORS    eth_rx  RO   counter of such frames with a bad FCS or RX_ER
0x0402   ARP_REQUESTS     eth_rx  RO   counter of requests for the device address
0x0403   ARP_DROPPED      eth_rx  RO   counter
0x0800   ENGINE           proc    --   engine register window, 1,024 words
=======  ===============  ======  ===  ==========================================================

The network registers 0x0010 to 0x0016 are read by eth_tx and eth_rx without
synchronization. A write to them is therefore refused with the error bit
unless both Ethernet domains are held in soft reset, so they are static
whenever those domains run. The check is made on bits 2 and 3 of
``SOFT_RESET`` itself.

The ``IRQ_STATUS`` bits are sticky, and a write of 1 clears a bit. An event in
the cycle of the clearing write leaves its bit set. Each event crosses into
ctrl as a toggle, so events of one source that arrive within two ctrl cycles
set their bit once, and the bit cannot count events.

The PHY management registers 0x0006 to 0x0009 and their access rules are
described in section 11.4.
