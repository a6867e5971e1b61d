.. ============================================================================
.. spec_sizes.rst
.. Derivation of sizes and margins, included by the specification
.. ============================================================================

14.1 Link rate
--------------

Each pair carries 480 Mb/s, one 32-bit word every 66.7 ns, and one FIFO entry
of four receivers every eight link cycles. A forward chirp packet is 194 words
plus at least one idle word, 13.0 µs of the 40 µs chirp period, and a proximity
packet is 66 words plus one idle word, 4.5 µs of 20 µs. The link is therefore
busy for at most a third of the time.

The scheduler reads one entry per cycle, and only a header behind an end
entry and an event take extra cycles (section 8.10). The rate that is built
is compared with the arrivals below, with one event per packet, which is more
than the one ``pass_done`` per frame that occurs. Proc cycles are at
112.5 MHz and link cycles at 120 MHz.

=====================================================  =======  ========  =========
Figure                                                 Test     Forward   Proximity
=====================================================  =======  ========  =========
Entries of a packet, ``N_r + 2``                       10       194       66
Shortest packet period, ``(N_r + 3) × 8`` link cycles  88       1,560     552
Same, proc cycles                                      82.5     1,462.5   517.5
Longest read of a packet, ``N_r + 7`` proc cycles      15       199       71
Ratio of the two                                       5.5      7.3       7.3
=====================================================  =======  ========  =========

Inside a packet consecutive entries arrive 7.5 proc cycles apart, and each is
loaded within 8 proc cycles of its write (3 for the pointer synchronizer, 2
for the read and the ring slot, and at most 3 behind an event or another
operation). The read side therefore stays ahead for any clock offset below a
factor of 5.5. The largest offset that section 3.1 allows, the link clock 150
ppm fast against proc (sensor head +100 ppm, board oscillator −50 ppm),
shortens the packet period by 0.015 %, to 1,462.3 proc cycles in the forward
variant, so the ratio stays at 7.3 and the offsets do not enter the depth
below.

14.2 Link FIFO depth
--------------------

Seen from the write side, an entry occupies the FIFO from its write until the
read pointer that passed it has crossed back and been registered, which is at
most 8 proc cycles plus 5 link cycles, about 14 link cycles. Entries are 8
link cycles apart, so the write side never sees more than 2 entries in use. At
the offsets of section 3.1 the residence changes by at most 0.002 link cycles
and the spacing by 0.0012, and the count of 2 holds at both ends of the range
(link clock 150 ppm fast and 150 ppm slow against proc). The full-length runs
at both ends, at nominal clocks and with the link clock drifting across the
range measured at most 1 entry in use, from the pointers and from the write
side alike (``runs/fullrate-3``). A header is written only with
``N_r + 2`` entries free, 194 in the forward variant, so the FIFO needs 196
entries. Entries of 144 bits take four EBRs in any case, and an EBR 36 bits
wide holds 512 words, so the FIFO has 512 entries and a margin of 316 over the
need. Reading stops only while the link is held in its restart, and the write
side is then in reset as well, so no other state fills the FIFO. An overflow
would be counted and its packet lost whole.

14.3 Pass time
--------------

The pass budget is derived in section 7.9. The read phase is
``N_r N_tx N_d / 2`` = 6,144 cycles in both variants, because every cycle
reads eight samples and the cube holds 49,152. The gather adds at most
``256 N_tx`` cycles. Against the limit of 9,000 cycles (80 µs at
112.5 MHz) the forward variant leaves about 2,230 cycles (19.8 µs) and the
proximity variant about 1,954 cycles (17.4 µs).

14.4 Output time
----------------

Every Ethernet frame costs its payload plus 8 bytes of preamble, 14 of MAC
header, 20 of IPv4 header, 8 of UDP header, 16 of datagram header, 4 of FCS
and 12 of idle. The largest output of a frame is derived below.

==============================  ===============  ================
Item                            Forward          Proximity
==============================  ===============  ================
Map datagrams                   12 × 1,106 B     8 × 1,106 B
Cell datagrams (256 cells)      16 × 722 B       16 × 974 B
Total                           24,824 B         24,432 B
Time at 125 MB/s                198.6 µs         195.5 µs
Next frame's chirps             2,560 µs         3,840 µs
==============================  ===============  ================

The output ends long before the next frame's chirps end, which is when its
pass would need the buffers. A frame whose pass would start while the buffers
are still owned by the framer is dropped with reason "output busy" rather than
overwriting them.

14.5 Resources
--------------

The estimate of the units against the device is given below. The counts are
estimates, and the synthesized figures of each run are in the run records.

=====================  ========  ======  ============
Resource               Estimate  Device  Share
=====================  ========  ======  ============
LUT4                   46,500    83,640  56 %
EBR                    155       208     75 %
MULT18X18D             108       156     69 %
=====================  ========  ======  ============

The channel calibration adds one table EBR per lane, one EBR for the table
build's copy of the correction ROM and the build's four multipliers. The
synthesized proximity netlist has 153 EBRs and 108 multipliers, the forward
one 135 EBRs (``runs/pnr-8``).

The threshold profile adds one EBR to the engine's common logic. Two forward
pages of 192 entries of 21 bits fit one EBR of 512 words of 36 bits, where
LUT RAM of 16 × 4 bits would take 126 blocks and a 192-way read multiplexer.
The engine syntheses have 21 EBRs forward and 39 proximity, one more each,
and no more LUT RAM (``runs/ooc-4``).

The EBR estimate is two more than the customer's table because the
cell-vector buffer needs 8 EBRs, not 6. The gather writes four 32-bit channel
values per cycle, four EBRs wide, and the proximity list needs 768 such words,
two EBRs deep.
