.. ============================================================================
.. spec_timing.rst
.. Hold and setup analysis with clock skew
.. ============================================================================

Every routed run is timed a second time outside nextpnr, with OpenSTA on the
run's own SDF. nextpnr reports hold only as violations and has no hold repair
for the device, and its SDF holds no clock skew, so the skew is applied by the
check. The primary clock skew within a device is taken as 0.500 ns. The data
sheet's figure (ECP5 and ECP5-5G Family Data Sheet, External Switching
Characteristics, primary clock skew within a device) could not be read, so the
figure is assumed and marked as such in every report.

18.1 Clock arrival model
------------------------

A primary clock reaches a PLC tile over the centre mux, a quadrant spine and a
row branch. In the Trellis database the tile (``PLC2``) has two clock muxes,
``CLK0`` and ``CLK1``, each selecting one of the row branch wires
``G_HPBX0000`` to ``G_HPBX1500``, and each of its four slices selects one of
them through its own mux (``MUXCLK0`` to ``MUXCLK3``). nextpnr places one clock
net per PLC tile, which every release run bears out (7,831 clocked tiles of
release 1.3 proximity seed 3, one clock net each). Two slice registers of one
PLC tile on one clock therefore see one clock arrival. The model charges the
skew as follows.

=========================================================  ======================
Launch and capture                                         Skew charged
=========================================================  ======================
Two slice registers of one PLC tile, one clock, not        none
inverted (a flip-flop or the write clock of a LUT RAM)
Slice registers of two PLC tiles, however close            0.500 ns
A slice register and an EBR, DSP or I/O logic cell         0.500 ns
The two ports of one EBR (``CLKA`` and ``CLKB`` come       0.500 ns
through the ``JCLK`` muxes of two ``CIB_EBR`` tiles)
Two clock pins of one DSP block                            0.500 ns
A register with an inverted clock, against any other       0.500 ns
=========================================================  ======================

The skew is charged in the direction that reduces slack, so it reduces setup
slack between tiles as it reduces hold slack. Setup with the skew is judged
beside nextpnr's own setup figures, which stay the clock targets.

nextpnr 0.11 writes no delay on any sink of a primary clock network in its SDF
(34,510 sinks in release 1.3 proximity seed 3, every one 0.000 ns), so the
check propagates the clocks of the SDF and the primary networks act as ideal
clocks. A clock that passes logic or general routing keeps that delay. The
check fails if a sink of a primary network has a delay, because the model
already stands for the arrival within a network.

The model leaves out the edge clock network, whose capture of the link pairs
at the pins is covered by the link's interface budget (section 17), and any
jitter beyond the skew.

18.2 I/O logic figures
----------------------

nextpnr 0.11 gives every I/O logic port the same placeholder figures: 0.5 ns
clock to output, 0.1 ns setup and zero hold, whatever the mode. The Trellis
speed-8 database gives the figures per mode, and the check puts them in place
of the placeholders before timing. The modes used and their figures are listed
below.

=========  ================================  ===================================  =========
Mode       Used by                           Figure                               Source
=========  ================================  ===================================  =========
IDDRX2F    link data and frame pairs         0.353 ns clock to ``RXDATA``         database
IDDRX1F    RGMII receive data and control    0.281 ns clock to ``RXDATA``         database
IDDRX1F    RGMII receive data and control    ``DI`` setup 0.305, hold 0.197 ns    database
ODDRX1F    RGMII transmit data, control and  ``TXDATA`` setup 0.113, hold 0 ns    assumed
           clock
ODDRX1F,   reset of the transmit pins and    ``LSR`` setup 0.092, hold 0 ns       assumed
IDDRX2F    the link deserializers
=========  ================================  ===================================  =========

The database gives no check of ``TXDATA`` in ODDRX1F and none of ``LSR`` in
the DDR modes, so those take the larger figures of the same pins in the
registered modes (OREG, and IREG or OREG). The pad's direct path (``INDD``)
carries a placeholder clock arc in the SDF that has no counterpart in the
device, and it is dropped. A placeholder left on a used pin fails the check.
With the placeholders, every path out of an I/O register showed up to
0.219 ns more hold slack than the device gives.

18.3 Endpoints without a check
------------------------------

An endpoint with no clock or no check cannot fail a slack test, so OpenSTA's
unconstrained and unclocked endpoints are listed and each must fall in one of
the classes below. Any other fails the check.

=====================================  =============================================  ==========
Fan-in of the endpoint                 Cases                                          Count
=====================================  =============================================  ==========
Constants only (tie cells and open     multiplier ``CE``, ``RST``, ``SIGNEDA`` and    731
inputs of a LUT RAM's write port)      ``SIGNEDB``, unused I/O logic controls,
                                       unused LUT RAM data bits, flip-flops loaded
                                       with a constant
Asynchronous sources only (input       reset and lock synchronizers, the sampled      18
pads, the pad path through I/O logic,  MDIO input, the deserializers' pad inputs
PLL lock)
=====================================  =============================================  ==========

The counts are those of release 1.3 forward seed 1. Two kinds of cell are
refused outright because nextpnr times them against the wrong clock: a
multiplier register on a clock pin other than ``CLK0``, or on an unconnected
``CLK0``, and a 36-bit block RAM whose chip selects come from logic (nextpnr
leaves the read chip selects on the write clock). Neither occurs in the design.

18.4 Check
----------

The hold check (section 15) and this check run in one OpenSTA session. For
every clock the session first reports hold with the skew on every pair as hold
uncertainty, then lists, for hold and for setup, every path of every endpoint
whose slack without skew is below 0.500 ns, not only the endpoint's worst
path, because an endpoint whose worst path comes from its own tile can still
miss through a slower path from another tile. Launch and capture cells are
placed from the routed netlist, and the skew is taken off where the model
charges it. An endpoint misses when any of its paths misses. Paths are listed
up to 1,000,000 per clock and 1,000 per endpoint, and a count that reaches
either limit fails the check.

The worst hold slack of the model can never be below the figure with the skew
on every pair, and it equals that figure when the worst path crosses tiles. The
check asserts both. It also fails on a missing cell, an OpenSTA line it cannot
parse, a ``read_sdf`` warning or an arc left unannotated. The report gives the
violations by class (engine, shell and the two boundary directions) and by
kind of path, and counts the endpoints that pass only because their two
registers share a tile.

18.5 Fixes in the engine
------------------------

Every miss inside the engine on the release 1.3 runs is a register driving a
synchronous input of another clocked cell directly, with no logic between.
Which of these pairs share a tile depends only on placement, so the fix is
made on every connection of these kinds in the engine netlist, not on the
instances that one run shows. After synthesis, one LUT4 delay cell (output
equal to input ``A``, kept) is placed on every engine net whose source is a
flip-flop, a multiplier's output register or an engine input (which the
shell drives from a register) and whose sinks include a flip-flop data input, an EBR address, data, chip
select, clock enable or write enable, or a LUT RAM write address, data or
enable, on the source's clock. The sinks of those kinds move behind the
cell, and every other sink, the engine's output ports included, stays on the
register. The engine netlist check counts the delay cells and fails on any
connection of these kinds left direct.

The least delays of the release 1.3 SDFs set the size of the fix. They are
listed below in ns.

==========================================================  ======
Arc                                                         Least
==========================================================  ======
Flip-flop clock to ``Q``                                    0.329
Flip-flop ``Q`` to a LUT input, same tile                   0.121
Flip-flop ``Q`` to a LUT input, another tile                0.273
LUT input to ``F``                                          0.153
LUT ``F`` to the data input of its own slice's flip-flop    0.024
Flip-flop ``Q`` to another flip-flop's ``M``, two tiles     0.195
Hold of a flip-flop's ``M`` and ``DI``                      0.231, 0.232
Hold of an EBR's ``ADB`` and ``DIB``                        0.086, 0.197
Hold of a LUT RAM's write address and data                  0.278, 0.224
==========================================================  ======

A direct register-to-register connection between two tiles then has as
little as 0.293 ns of hold slack without skew and misses by 0.207 ns. With a
delay cell packed beside the capture flip-flop the same pair keeps
0.329 + 0.273 + 0.153 + 0.024 − 0.232 − 0.500 = 0.047 ns with the skew, the
least case of the flip-flops. Over every pin kind and the shortest route into
it seen in the eight runs, one delay cell leaves at least 0.020 ns (LUT RAM
write data), 0.034 ns (EBR ``DIB``) and 0.067 ns (EBR ``ADB``). The delay
cells add 7,386 LUT4 to the forward engine and 7,503 to the proximity engine,
and the engine stub 302.

A multiplier's output register launches 0.483 ns after its clock, and a
route of 0.245 ns into a flip-flop left 0.497 ns without skew on one run
(proximity seed 2 of the first run with the delay cells), so its outputs are
treated as a register's. An EBR output register launches at least 0.679 ns
after its clock and reaches the fabric through at least 0.190 ns of routing
(every run with the output registers), which leaves 0.138 ns with the skew,
so it takes no cell.

An engine register that drives a shell flip-flop directly admits no cell on
its net (section 16.3), so those pairs are fixed by placement (section 16).
The shell itself is bound to the committed lock, and its own misses are not
fixed here.

18.6 Block RAM output registers
-------------------------------

Yosys maps every inferred block RAM with ``REGMODE`` NOREG, and the engine
reads every RAM into a register of its own on the RAM's clock, which the
placer puts near its loads rather than near the EBR. After the hold delay
cells, ``flow/ebr_output_register.py`` moves that register into the EBR's
output register wherever the two are equivalent. The clock-to-output figures
of the Trellis speed-8 database, which nextpnr 0.11 writes into the SDF for
each ``REGMODE``, are listed below in ns.

======  ===========  ===========
Output  NOREG        OUTREG
======  ===========  ===========
DOA     4.074–4.099  0.698–0.738
DOB     4.246–4.263  0.679–0.718
======  ===========  ===========

A read port is converted when every DO bit with a load drives exactly one
flip-flop data input (``DI``) and the conditions below hold. The step sets
``REGMODE`` to OUTREG, removes the flip-flops and drives their Q nets from
the DO bits. The delay cells behind those registers stay.

* The flip-flops are on the port's clock net, not inverted, with no clock
  enable and no set/reset, ``REGSET`` RESET and GSR disabled, not kept and
  not on an engine output port, and no DO bit is an engine output port.
* The port's ``OCE`` is tied to 1 and its ``RST`` tied inactive, so the
  output register loads every cycle and is never cleared.

At 36 bits port B reads all 36 bits, on DOA and DOB. nextpnr times both
halves from ``CLKB``, with DOA on the ``REGMODE_A`` figure, and it lowers the
vendor's ``PDPW16KD`` (one ``REGMODE``) by setting both ``REGMODE`` values and
wiring ``OCER`` to ``OCEB`` only. Which clock, clock enable and reset act on
the DOA half is not documented, so both halves are converted together,
``CLKA`` must be the read clock net and ``RSTA`` must be tied inactive.
``OCEA``, which Yosys ties to 0 at 36 bits and which has no other use in that
mode, is tied to 1. No source here gives the power-up value of the output
register, so a flip-flop is converted only if its own initial value is
Yosys's default for a register without one (``REGSET`` RESET) and GSR cannot
reset it. Every flip-flop and EBR of the linked netlists has GSR disabled,
and the design has no GSR cell.

Every other port is left alone and counted in the step's report. Both
variants move 569 registers, into 21 read ports in the forward engine and 23
in the proximity engine: the lanes' coefficient tables and the detector's
capture, delay, column, previous-row, record, late and window RAMs. The
linked netlists keep their LUT4 counts and lose 569 flip-flops each. The FFT
delay lines (registers with a clock enable), the accumulator, gather and
window RAMs (DO into logic), the profile and phasor tables (DO with two
loads) and the correction and twiddle ROMs, whose port A has no clock, are
left alone. The engine netlist check counts the registers moved and fails on
any register of the converted kind left behind a NOREG port, by a recount of
its own.
