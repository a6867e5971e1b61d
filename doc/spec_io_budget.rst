.. ============================================================================
.. spec_io_budget.rst
.. External interface timing budgets
.. ============================================================================

17.1 Method
-----------

Each budget takes one clock edge at the pins and adds the design's nominal
window, the device figures, the routed figures of a run and the board and
far-end figures. A positive margin is left for the terms that no figure
covers, and a negative margin is a known issue. Device figures are those of
the ECP5 and ECP5-5G Family Data Sheet, cited by section, and every one that
was not read from the data sheet itself is marked assumed. Board and
far-end figures are assumed. The routed figures are read by
``flow/io_budget.py`` from the routed netlist and the SDF file that nextpnr
writes for a run (``--write`` and ``--sdf``), and ``make io-budget`` writes
them, with the budgets, into section 17.3. The script stops with an error
when a figure is missing or a line of its inputs is not understood.

nextpnr-ecp5 0.11 gives the primary and edge clock networks no delay, writes
no delay for the I/O buffers, the PLLs, ``ECLKSYNCB`` and the output delay
of the I/O registers, and uses fixed delays of 50 ps from a pad to its I/O
register and 100 ps back. The routed figures therefore show the structure of
each path (which network, which PLL output, how much general routing) and
the spread between the pins of one interface, and they measure only the
fabric paths of the SPI and reset inputs. The insertion delay of the clock
networks is covered by the data sheet's setup and hold figures for the
vendor's interface types. A centred interface balances the clock and data
delays to the capture register (ECP5 and ECP5-5G High-Speed I/O Interface
technical note, section External Interface Description), so those figures
hold with the vendor's input delay setting. The link pairs and the RGMII
receive inputs therefore pass a ``DELAYG`` in the vendor's mode
(``ECLK_CENTERED`` and ``SCLK_CENTERED``), to which nextpnr's packer gives 11
and 39 delay taps. The script reads the taps of each input register from the
routed netlist. A setting below the vendor's would move the sampling point
towards the end of each bit, so the budget then adds the difference to the
setup margin and takes it from the hold margin, with a tap of 25 ps
assumed.

17.2 Budgets
------------

**Sensor link.** The link is centre aligned at 480 Mb/s per pair, so half a
bit separates each edge of ``link_clk`` from the data transitions. All five
pairs and the clock enter bank 6 on dedicated paths to the IDDRX2F cells and
the edge clock, with no spread between pairs in the routed model, and each
pair passes its ``DELAYG`` at the vendor's centred setting. Both margins are
positive with the assumed figures.

**RGMII transmit.** ``eth_txc`` comes from the 90° output of PLL B through an
ODDRX1F like the data, so it reaches the PHY 2.0 ns after each data change,
and the PHY must have its transmit delay off (interface description, section
4.5). The PHY receiver needs 1.0 ns of setup and hold (the RGMII
specification's receiver figures, assumed typical). The six ODDRX1F cells
run on two primary clocks of PLL B and drive the same pad type, so the routed
skew between ``eth_txc`` and the data is zero in nextpnr's model, and the
device term is the data sheet's output skew of a centred X1 interface. Both
margins are positive.

**RGMII receive.** The design assumes that the PHY's receive delay is on.
The PHY then delays RX_CLK by 1.5 to 2.0 ns, so that the data are valid at
least 1.0 ns before and after each edge at the FPGA pins (the RGMII
specification's receiver figures, assumed typical). ``eth_rxc`` reaches the
IDDRX1F cells over the primary clock network, whose insertion delay the data
sheet's centred X1 figures cover together with the ``SCLK_CENTERED`` data
delay that every receive input passes. Both margins are positive. Without
that delay the hold margin was −0.545 ns in a development run
(``runs/io-budget-1``, design review R56). With the PHY's receive delay off
the data would change at the clock edges, which this capture does not fit.

**SPI.** SCK, MOSI and the select are sampled in the 50 MHz ctrl clock by
two-flop synchronizers, which the placer put far from bank 8, so each input
crosses about 3 ns of general routing. A level of SCK must last one ctrl
period plus the sampling aperture and the spread of the SCK route to be seen
at least once. MOSI is taken in the ctrl cycle in which the SCK rise is
detected, so it must be stable from about the SCK rise until one ctrl period
and the aperture after it. MISO is launched 2 or 3 ctrl cycles after the
first ctrl edge that sees the SCK rise, so its change follows that rise by 2
or 3 ctrl periods plus the input path, the launching register's clock to
output and route, and the output buffer. The fastest SCK is set by the
latest MISO change together with the host's setup time. Every need is within
the interface figures for a 10 MHz SCK, and section 17.3 gives the margin of
each.

**Board reset.** ``rst_n`` has no timing relation with any clock. It sets
both ctrl synchronizer flip-flops asynchronously, and at its release the
first stage has one ctrl period, less the clock to output, route and setup
of the second stage, to settle. Any low pulse that reaches the synchronizer
resets ctrl, and so every domain.

**MDIO.** MDC, the MDIO output and its enable leave ctrl registers on the
same ctrl edge, the one at which MDC falls. MDC rises 11 ctrl periods later
and falls again 10 periods after the rise. The PHY therefore sees each
station bit for about 220 ns before the MDC rise and 200 ns after it, less
the difference between the two output paths, against the 10 ns of setup and
hold of IEEE 802.3, clause 22. A read bit leaves the PHY 0 to 300 ns after an
MDC rise (clause 22), and the input register takes it 20 ctrl periods
(400 ns) after the edge that raised MDC, so 100 ns remain beyond the PHY's
limit for the buffers, the board and the routed paths. The next bit follows
the next MDC rise, one ctrl period after the sample, so it cannot arrive
before the register's hold ends, and the input needs no synchronizer. The
station releases MDIO at the MDC fall that starts the turnaround, 220 ns
before the PHY may drive it. The budget takes the ctrl period at the fast end
of the board oscillator's tolerance (section 3.1), the slow-slew LVCMOS25
buffer delays and a board trace of 0.1 to 1.0 ns each way, all assumed, and
it counts the whole spread of the MDC path against the high time, the
shorter phase. The MDC period of 21 ctrl periods is then 419.979 ns against
the 400 ns minimum of clause 22. Twenty ctrl periods would give 399.980 ns,
below the minimum, which is why the low phase has the extra period. In the
routed runs of section 17.3 the period row clears by 19.979 ns and every
other row by 27.565 ns or more.

**Other pins.** ``eth_rst_n``, ``irq_n`` and the LEDs are levels that change
at most once per ctrl cycle and have no timing relation at the far end, so
they need no budget.

17.3 Figures of a run
---------------------

The tables below are written by ``flow/io_budget.py`` (``make io-budget``)
from the forward run on the committed seed of the release run
``runs/release-9`` (commit faf0c15). The proximity run of the same seed gives
the same smallest margins except in the SPI budget, 2.874 ns against
2.639 ns, and in the reset budget, 18.853 ns against 18.993 ns. The shell's
placement is locked, but its routing is not, so the pin-to-register delays of
the two runs differ by up to 0.445 ns (``eth_mdc``).

.. include:: io_budget.rst
