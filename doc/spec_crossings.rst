.. ============================================================================
.. spec_crossings.rst
.. Clock domain crossings, included by the specification
.. ============================================================================

Every crossing is in the shell. All but two use one of the cells of the common
crossing library: a two-flop bit synchronizer, a reset synchronizer with
asynchronous assert and synchronous release, a four-phase handshake with held
data, and the link FIFO. The two others are written out in the shell. They are
the descriptor handshake (section 8.7) and the gearing reset of the link
receiver, which is released while the edge clock is stopped (section 8.6,
step 3). The crossings are listed below. The routed bound is the limit that the
release report checks on the routed design.

.. list-table::
   :header-rows: 1
   :widths: 20 22 36 22

   * - Crossing
     - Signals
     - Method
     - Routed bound
   * - link → proc
     - FIFO entries
     - asynchronous FIFO in 4 EBRs, Gray pointers, two-flop synchronizers
     - pointer bit skew below one proc period (8.9 ns)
   * - proc → link
     - FIFO read pointer
     - Gray pointer of the asynchronous FIFO, two-flop synchronizers
     - pointer bit skew below one link period (8.3 ns)
   * - link → proc
     - realignment request
     - level cleared by the link reset, two-flop synchronizer
     - single bit
   * - link → proc
     - clock activity
     - top bit of a free-running 3-bit counter, two-flop synchronizer
     - single bit
   * - proc → link
     - link reset
     - asynchronous assert, synchronized release
     - single bit
   * - proc → link
     - ECLKSYNCB stop, CLKDIVF and IDDRX2F reset
     - hand-written restart sequence, gearing reset released while ECLKSYNCB is stopped
     - release delay below eight proc periods (71.1 ns)
   * - proc → eth_tx
     - eth_tx reset, held until the ctrl reset has ended in proc
     - asynchronous assert, synchronized release
     - single bit
   * - proc → link, eth_tx
     - geometry
     - kept engine registers, static after configuration
     - static
   * - proc → eth_tx
     - map, cell list, cell vectors
     - dual-clock EBRs, ownership by the descriptor handshake
     - data held for the whole transfer
   * - proc → eth_tx
     - descriptors
     - hand-written four-phase handshake with sequence bit, descriptor, map flag and sequence bit held
       from before the request until the acknowledge has returned
     - data delay below two eth_tx periods (16 ns)
   * - eth_tx → proc
     - descriptor acknowledge, which is also the ownership of the output buffers
     - two-flop synchronizer
     - single bit
   * - eth_rx → eth_tx
     - ARP reply request
     - four-phase handshake, data held
     - below two eth_tx periods
   * - eth_tx → eth_rx
     - ARP reply busy
     - two-flop synchronizer
     - single bit
   * - eth_rx → eth_tx
     - eth_rx reset state
     - two-flop synchronizer
     - single bit
   * - ctrl → proc
     - link soft reset request (SOFT_RESET bit 1)
     - two-flop synchronizer
     - single bit
   * - ctrl ↔ proc, link, eth_tx, eth_rx
     - register accesses
     - four-phase handshake with sequence bit, data held
     - data delay below two destination periods
   * - ctrl → eth_tx, eth_rx
     - network configuration
     - static, written only while both Ethernet domains are held in soft reset
     - static
   * - proc, eth_tx, eth_rx → ctrl
     - interrupt event toggles, bit 0 of ``DATAGRAMS_SENT``
     - toggle register in the source domain that no reset clears, two-flop synchronizer that the ctrl
       reset does not clear (section 12.1)
     - single bit
   * - all → ctrl
     - reset state, clock watchdogs, PLL lock
     - two-flop synchronizers
     - single bits
   * - ctrl → all
     - domain resets
     - asynchronous assert, synchronized release
     - single bits

nextpnr does not honour false-path constraints, and the domains are not
related to each other in its timing graph, so it does not time these paths.
The bounds are therefore checked from the routed delays by the release
report, not by the timing-driven router.

The release check finds every register-to-register path between two clocks
in the routed netlist. Each one must end in a cell of the crossing library,
start from a static source register or belong to a hand-written crossing, and
its domain pair and cell must be in the list above. The handshake of a listed crossing carries its
acknowledge against the listed direction. Pointer bit skew is the spread of
the routed arrival times of the pointer bits at their synchronizers, and the
handshake data delay is the latest routed arrival at the destination data
register. Both are taken from the routed SDF, with the clock insertion delays
of both ends.

The descriptor data are launched together with the request and are sampled in
eth_tx at least two eth_tx edges after the request synchronizer has captured
the request, so a data delay below two eth_tx periods has settled when it is
sampled. The restart sequencer releases the gearing reset 8 proc cycles
(71.1 ns at 112.5 MHz) before it clears the ECLKSYNCB stop, and both come from
proc registers. A release delay below eight proc periods therefore reaches the
IDDRX2F cells and CLKDIVF before the first edge of the restarted edge clock.
The release delay is the latest routed arrival at the LSR input of an IDDRX2F
cell. ECLKSYNCB STOP and CLKDIVF RST have no timing check in the routed SDF,
so the check cannot see them and their delays are not bounded by it.

The hand-written crossings are recognised in the routed netlist by their
launching registers, given in the table below. A register counts when it
comes from the always block that assigns the listed registers and its output
net is not named after another register of that block. Unnamed registers of
the block count because the map flag (``desc_map``) loses its net name in
synthesis. A register that feeds the request synchronizer (``u_req_sync``) is
the request and is never taken as descriptor data. The gearing reset must
end at the LSR input of an IDDRX2F cell. The descriptor data delay is the
latest routed arrival at any eth_tx register launched from the listed
registers.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Source
     - Launching registers
     - Crossing
   * - ``rtl/shell/eth/rdp_ethernet.sv``
     - ``desc_held``, ``desc_map``, ``desc_seq``
     - proc → eth_tx, descriptors
   * - ``rtl/shell/link/rdp_link_restart.sv``
     - ``gear_rst``
     - proc → link, ECLKSYNCB stop, CLKDIVF and IDDRX2F reset

Static crossings are recognised in the routed netlist by the always block
that their source registers come from. The blocks are given below by the
registers they assign. The ctrl block also holds the scratch, soft reset and
interrupt registers, which cross only through synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Source
     - Registers
     - Crossing
   * - ``rtl/engine/rdp_engine.sv``
     - ``variant_q``, ``ntx_q``, ``nd_q``, ``nr_q``, ``nc_q``, ``map_words_q``
     - proc → link, eth_tx, geometry
   * - ``rtl/shell/ctrl/rdp_ctrl.sv``
     - ``dev_mac_hi``, ``dev_mac_lo``, ``host_mac_hi``, ``host_mac_lo``, ``dev_ip``, ``host_ip``, ``udp_ports``
     - ctrl → eth_tx, eth_rx, network configuration

12.1 Interrupt events
---------------------

Each interrupt event reaches ctrl as a toggle register in its source domain.
The toggle flips in the clock edge that makes the event's effect and is
computed from the same terms, so no later reset or stopped clock can part the
effect from the event. No reset clears a toggle, and each is 0 at
configuration. The toggles and the edges in which they flip are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Bit
     - Event
     - Domain
     - The toggle flips in the edge that
   * - 0
     - frame output
     - proc
     - sets ``post_output``, which queues the map descriptor of a pass
   * - 1
     - frame dropped
     - proc
     - sets any of ``post_restart``, ``post_pending``, ``post_flag`` and ``post_second``, which queue
       status descriptors or count them in ``STATUS_LOST``. An operation flips it once, whatever the
       number of statuses it posts.
   * - 2
     - link restart
     - proc
     - sets the link hold from the run state of the restart sequencer, and the first edge after a
       proc reset in which the ctrl reset took no part, which counts that restart in ``LINK_RESTARTS``
   * - 3
     - ARP request dropped
     - eth_rx
     - counts the request in ``ARP_DROPPED``

The post registers, the posting stage and the descriptor queue are cleared by
the ctrl reset only, so a descriptor decided in that edge is queued even if a
proc reset follows. The edges that flip one toggle are at least three proc
cycles (26.7 ns) apart, more than a ctrl period, so ctrl sees every change.
Bit 0 of ``DATAGRAMS_SENT`` starts the ``led[1]`` hold time through the same
crossing. It changes with every datagram sent and is cleared by the eth_tx
reset.

In ctrl each toggle passes a two-flop synchronizer, and a last-seen register
holds the synchronizer output of the cycle before. A difference between the
two sets the event's ``IRQ_STATUS`` bit. The synchronizer and the last-seen
register are not cleared by the ctrl reset and follow the toggle through it.
A settle count, cleared by the ctrl reset, ignores differences in the first 3
ctrl cycles after the reset ends. ctrl therefore takes its copy of each toggle
at the first ctrl edge after its reset ends. A change before that edge sets no
bit, a change after it sets the bit, and a toggle left at 1 by earlier events
raises nothing.

The outcome at each kind of reset is given below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Outcome
   * - ctrl reset with the ctrl clock running (``rst_n``, PLL B lock loss)
     - The synchronizers follow the toggles through the reset, and ``IRQ_STATUS`` reads 0 after it
       whatever the toggles hold.
   * - PLL B lock loss with the ctrl clock stopped
     - The synchronizers keep their last values while the toggles change. The clock returns no later
       than the lock, and the reset then lasts at least 2 more ctrl edges, followed by the 3 settle
       cycles, so the synchronizer and the last-seen register hold the present toggle value before a
       difference counts. Changes made while ctrl was stopped set no bit.
   * - end of a ctrl reset, power-up included
     - The domains that the ctrl reset holds leave their resets after it, and none can make an event
       before ctrl's copy. The scheduler posts only after link packets, which follow a link restart
       of 9.4 µs, and eth_rx drops a request only at the end of a frame received after its release.
       The link restart that the proc release starts is no event, because the ctrl reset took part in
       that proc reset. No ``IRQ_STATUS`` bit is therefore set by a ctrl reset itself, whatever the
       order in which the PLLs lock.
   * - source domain reset alone in the cycle of its event (``SOFT_RESET``, PLL A lock loss,
       ``eth_rxc`` loss)
     - The toggle has flipped in the event's edge and keeps its value, so ctrl sets the bit, even
       when the source clock stops right after that edge. A reset that asserts before the edge
       prevents the effect and the flip alike, because both are computed from registers that the
       reset clears. A proc reset that the ctrl reset takes no part in also sets bit 2 at its release.
   * - source domain reset that asserts within the setup and hold window of the event's edge
     - The effect register and the toggle sample the same terms while the reset clears them, and
       they can resolve differently. The bit can then be set without the effect, or the effect made
       without the bit. The window is a fraction of a nanosecond per reset, and simulation cannot
       show it.
