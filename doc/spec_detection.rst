.. ============================================================================
.. spec_detection.rst
.. Adaptive detection, included by the specification
.. ============================================================================

With a fixed threshold one strong reflector can fill the cell list with its
main lobe and sidelobes, and a clutter level that changes with the vehicle
either floods the list or hides weak targets. The engine therefore has three
adaptive tests that the host enables in any combination: cell-averaging CFAR
along Doppler, cell-averaging or greatest-of CFAR along range, and a local
peak test. The threshold of section 7.7, scalar or profile, stays in force as
a floor. With every test disabled the engine is the engine of section 7.7 and
7.8, and its output and pass cycle count do not change.

7.12.1 Tests
^^^^^^^^^^^^

Let ``s(r, n)`` be the accumulated sum of range bin ``r`` and unsigned bin
``n`` (section 7.7) and ``F(r)`` the floor, which is ``THRESHOLD_ACTIVE`` or
entry ``r`` of the active profile page. A cell is listed if ``s > F(r)`` and
it passes every enabled test. Doppler indices are taken modulo ``N_d``,
because the Doppler axis is periodic. Training cells and peak neighbours are
taken whether or not they are above the floor.

The training counts ``T_d`` and ``T_r`` are 2, 4 or 8 cells per side and the
guard counts ``G_d`` and ``G_r`` are 0 to 3. The scales ``a_d`` and ``a_r``
are 12-bit unsigned with 16 for 1.0. The training sums are

    ``D(r, n) = Σ s(r, (n + m) mod N_d) + s(r, (n − m) mod N_d)``,
    ``m = G_d + 1`` to ``G_d + T_d``,

    ``L(r, n) = Σ s(r − m, n)`` and ``U(r, n) = Σ s(r + m, n)``,
    ``m = G_r + 1`` to ``G_r + T_r``.

The lagging side ``L`` is complete if ``r ≥ G_r + T_r`` and the leading side
``U`` if ``r + G_r + T_r ≤ N_r − 1``. The rules are given below.

===========================  =======================================================
Test                         Passes if
===========================  =======================================================
Doppler                      ``16 · 2T_d · s > a_d · D``
Range, cell averaging        ``16 · 2T_r · s > a_r · (L + U)``
Range, greatest of           ``16 · T_r · s > a_r · max(L, U)``
Range, one side complete     ``16 · T_r · s > a_r · (sum of the complete side)``
Peak                         ``s`` greater than ``s(r − 1, n − 1)``,
                             ``s(r − 1, n)``, ``s(r − 1, n + 1)`` and
                             ``s(r, n − 1)``, and not less than ``s(r, n + 1)``,
                             ``s(r + 1, n − 1)``, ``s(r + 1, n)`` and
                             ``s(r + 1, n + 1)``
===========================  =======================================================

The one-sided rule applies in both range forms. A peak neighbour outside
range bins 0 to ``N_r − 1`` is left out. The four neighbours compared
strictly are those that come earlier in ``(r, n)`` order, so of two equal
neighbours exactly one passes, for diagonal neighbours and across the index
wrap between ``n = N_d − 1`` and ``n = 0`` as well, and one cell of a 2 × 2
plateau passes. A target between bin centres in range and Doppler is
therefore listed once. The test cannot separate every pair of targets two
bins apart, because the bin between them lies under both main lobes of the
window. With the Hann window two equal targets in phase leave that bin within
about 0.2 % of their peaks, and a target at half amplitude two bins from a
full-scale one is not listed.

Every comparison is exact unsigned integer arithmetic. The sums ``D`` and
``L + U`` need 25 bits and one side 24 bits, because a side holds at most
eight 21-bit sums. The left-hand sides are the 21-bit sum shifted by
``log2(T) + 5`` or ``log2(T) + 4``, at most 29 bits, and the products of a
12-bit scale and a 25-bit sum need 37 bits.

The tests are in force when bit 0, 1 or 3 of the active ``CFAR_CONTROL``
(section 7.12.2) is set. Bit 2 only selects the form of the range test, so
with it alone every test is disabled and the pass is that of section 7.7.

A setting is valid only if ``2(G_d + T_d) + 1 ≤ N_d`` and
``2(G_r + T_r) + 1 ≤ N_r``. The Doppler window then never overlaps itself,
and every range bin has at least one complete side, so the one-sided rule
always has a side to use. In the forward and proximity variants every count
is valid. In the test geometry only ``T = 2`` with ``G`` of 0 or 1 is valid.

7.12.2 Registers and commit
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The setting is held in two registers behind the engine window, each with a
read-only copy of its active value (section 11.3). ``CFAR_CONTROL`` is laid
out as below, and ``CFAR_SCALE`` holds ``a_r`` in bits 27..16 and ``a_d`` in
bits 11..0. Other bits of both are ignored and read as zero.

=======  ==============================================================
Bits     Field of ``CFAR_CONTROL``
=======  ==============================================================
0        Doppler test enabled
1        range test enabled
2        greatest of, range test form (0 for cell averaging)
3        peak test enabled
5..4     ``T_d`` code ``c``, ``T_d = 2^(c + 1)``, code 3 not valid
7..6     ``G_d``
9..8     ``T_r`` code, as ``T_d``
11..10   ``G_r``
=======  ==============================================================

A write of ``CFAR_CONTROL`` is refused with the engine refusal bit, and has no
effect, if either code is 3 or the setting breaks the validity rule for the
variant, whatever the enable bits. Both registers hold pending values. An
accepted commit takes them into the commit record, as it takes the mode, so a
later write needs a commit of its own. On entry to FILL the committed values
become active together with the threshold load, the mode and the swaps, and a
build that is owed holds them back with the rest of the record (section
7.11.4). A write in the cycle of a FILL entry is pending only. The ctrl reset
clears the pending, committed and active values, which disables every test.
A proc reset does not change them.

7.12.3 Evaluation
^^^^^^^^^^^^^^^^^

With any test enabled, the floor comparison is still made at the compare of
section 7.7, when the profile entries of the pair are in place, and its
result is stored with the sum. The map is written as in section 7.7. No cell
is listed at the compare. Each range pair then passes through three steps.

1. Capture. In the round of the last transmitter the final sums and floor
   results of both range bins are stored in FFT output order. The range
   window sum ``W(R, n)`` of the ``T_r`` rows ending at row ``R`` is formed
   for both rows at the same time, from the previous row's window sum and
   the row that leaves the window. The leading side of row ``r`` is
   ``W(r + G_r + T_r, n)`` and the lagging side ``W(r − G_r − 1, n)``.
2. Sweep. After the capture, both rows of the pair are read in natural
   Doppler order from ``n = −(G_d + T_d)`` to ``N_d − 1 + G_d + T_d``, modulo
   ``N_d``, through a delay line of ``2(G_d + T_d) + 1`` cells per row. This
   takes ``N_d + 2(G_d + T_d)`` cycles, 54 at most in the forward variant
   against a pair period of 64. At each cell the sweep forms ``D``, the
   comparisons with the cell's own row, the maximum of the three cells
   ``n − 1`` to ``n + 1`` of each row, and from these the comparisons with
   the other row of the pair and with the previous pair's odd row. The
   comparison of the previous odd row with the current even row is stored
   for the previous pair.
3. Evaluation. Range pair ``p`` is evaluated when the sweep of pair
   ``min(p + E, N_r/2 − 1)`` and the evaluation of pair ``p − 1`` have
   ended. ``E`` is the largest of 0, 1 with the peak test enabled, and
   ``⌊(G_r + T_r + 1)/2⌋`` with the range test enabled, so every row that the
   pair's tests read is final. The cells are evaluated one per cycle in the
   list order of section 7.8, ``2 N_d`` cycles per pair, and each listed
   cell is numbered, written to the cell list and counted as in section 7.8.

A pair takes ``2 N_d`` cycles against a pair period of ``N_tx N_d``, so the
evaluation keeps pace exactly in the forward variant and with a round to
spare in the proximity variant. After the last pair's capture the remaining
``E + 1`` pairs are evaluated back to back, and the gather starts when the
last of them has ended. The detector's state is cleared at every pass start,
and a proc reset aborts the evaluation with the pass. Every stored row is
written in the current pass before it is read, because row 0 takes no
previous window sum, pair 0 no previous odd row and the range edges the
completeness rules, so nothing carries from one pass to the next.

7.12.4 Row stores
^^^^^^^^^^^^^^^^^

A DP16KD gives one read of up to 36 bits per cycle in its pseudo dual-port
form. The true dual-port form is at most 18 bits wide, too narrow for a
21-bit sum. Each store therefore has one writer and one reader, and the
evaluation reads every value of a cell from its own address, except the two
window sums. These come from rows ``r + G_r + T_r`` and ``r − G_r − 1``,
whose parities differ because ``T_r`` is even, so the window sums are kept in
one bank for even rows and one for odd rows, and each bank serves one read per
cycle.

The window sum of row ``R`` is read last for the lagging side of row
``R + G_r + 1``, at most 4 rows later, and that row's pair is evaluated after
the sweep of up to ``E = 6`` pairs beyond it. A window sum is therefore held
for at most 11 pair periods from its capture, and the window banks have 16
pair slots. A record is read within ``E + 2`` pair periods of its sweep, so
the record and late stores have 16 pair slots in the forward variant and the
test geometry and 8 in the proximity variant, 512 words in both variants.
The stores are listed below with their EBRs, taken from the engine synthesis.

========================  ==================================  =====  ========  =========
Store                     Contents per column                 Slots  Forward   Proximity
========================  ==================================  =====  ========  =========
Capture                   sum and floor result, both rows     2      2 EBRs    2 EBRs
Delay                     sums of both rows, read ``T_r/2``   8      2 EBRs    2 EBRs
                          pairs later
Column                    window sum of the last odd row      1      1 EBR     1 EBR
Window, even and odd      ``W`` of each row, 24 bits          16     2 EBRs    4 EBRs
Record                    sum, floor result, ``D`` and peak   16, 8  3 EBRs    3 EBRs
                          comparisons, both rows, 96 bits
Late                      previous odd row against the        16, 8  1 EBR     1 EBR
                          current even row
Previous row              sum and three-cell maximum of the   1      2 EBRs    2 EBRs
                          previous pair's odd row
Total                                                                13 EBRs   15 EBRs
========================  ==================================  =====  ========  =========

The settings of a pass are taken at its start, so nothing that happens during
a pass changes the detector's windows or scales.

7.12.5 Pass time
^^^^^^^^^^^^^^^^

After the capture of the last pair the sweep of that pair takes
``N_d + 2(G_d + T_d)`` cycles and the remaining ``E + 1`` pairs ``2 N_d``
cycles each, against the ``N_d`` cycles of the closing block in section 7.1.
With a test enabled the pass therefore takes

    ``2(G_d + T_d) + 2 N_d (E + 1) + 22``

proc cycles more than without, where 22 cycles are the detector's pipeline
from the sum to the cell list. With the largest windows (``T = 8``,
``G = 3``, every test enabled, ``E = 6``) that is 492 cycles in the forward
variant, 940 in the proximity variant and 76 in the test geometry (``T = 2``,
``G = 1``, ``E = 2``). A pass with a full cell list then takes 7,271 and
8,040 cycles (64.9 µs and 71.7 µs from the last sample word on the link pins)
against the limit of 80 µs. The map and the list keep their sizes, so the
output deadline does not change.

7.12.6 Resources
^^^^^^^^^^^^^^^^

Each test needs one product of a 12-bit scale and a training sum of up to 25
bits per cycle, two MULT18X18D each, so the detector has 4 multipliers and no
multiplier in the sweep. Its EBRs are placed like the engine's other common
RAMs. The engine synthesis of each variant in the release 1.3 run
(c8ff8ab, ``runs/release-6``) is compared below with the engine of release
1.2.

==============  =================  =================
Cell            Forward            Proximity
==============  =================  =================
LUT4            18,139 to 21,169   19,359 to 22,430
Flip-flops      16,538 to 20,456   17,546 to 21,303
DP16KD          21 to 33           39 to 55
MULT18X18D      108 to 112         108 to 112
LUT RAM         170 to 210         144, unchanged
==============  =================  =================

The detector itself has no LUT RAM. The other changes come from the
window RAM, whose host read takes the strobe cycle's address while its write
takes the registered access (section 10), so it has one write and two read
addresses: Yosys builds the forward window of 64 × 17 bits as two LUT RAM
copies of 20 cells each, where release 1.2 had one EBR, and the proximity
window of 128 × 17 bits as two EBRs where it had one. An EBR would serve the
forward window; it was not changed for this release.

The proximity variant used 153 of 208 EBR sites and 44,707 LUTs in release
1.2. With the detector it places 170 EBRs and 48,839 LUTs, 5.0 % above the
customer's estimate of 46,500, because adaptive detection is a function
beyond that estimate.
