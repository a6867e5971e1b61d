.. ============================================================================
.. spec_calibration.rst
.. Channel calibration, included by the specification
.. ============================================================================

Each virtual channel ``v = 4t + a`` (transmitter ``t``, receiver ``a``) has a
complex calibration factor ``g[t][a]`` that the host loads through the engine
register window. The factor is folded into the phase correction of section
7.6: a coefficient table holds the product of each factor and the correction
phasor, and every lane multiplies by the table entry of its own receiver
instead of the phasor alone. The lanes' datapath and the 17-bit coefficient
format are those of section 7.6.

7.11.1 Factors
^^^^^^^^^^^^^^

A factor is one 32-bit word, ``CAL_FACTOR`` at engine offset ``0x040 + v``,
with I in bits 31..16 and Q in bits 15..0, each 16-bit signed, where 16,384
is 1.0. The forward variant and the test geometry have 8 words and the
proximity variant 12. The offsets from ``0x040 + 4 N_tx`` to ``0x04F`` are
refused with the engine refusal bit. A factor word can be written at any time
while proc is out of reset. Written words are pending values, and a read
returns the pending word of its channel. Every write sets the written record,
bit 6 of ``ENGINE_STATUS``. The power-up and ctrl-reset value of every factor
is 1.0 + j0 (0x40000000).

7.11.2 Coefficient table
^^^^^^^^^^^^^^^^^^^^^^^^

The table has two pages. Each page holds, for every receiver ``a``, transmitter
``t`` and FFT output position ``j``, the entry

    ``(c, d) = (sat17(R_14(g_I p_c − g_Q p_d)), sat17(R_14(g_I p_d + g_Q p_c)))``

where ``g = g_I + j g_Q`` is the build set's factor of channel ``4t + a``,
``p_c + j p_d`` is the correction phasor of transmitter ``t`` and signed bin
``k`` of ``n = bitrev(j)`` from section 7.6, and ``sat17`` limits each part to
−65,535 and 65,535. The limit keeps ``d − c`` and ``c + d`` within 18 bits.
With ``g = 16384 + j0`` every entry equals the phasor exactly, so the output is
the uncalibrated output word for word.

Lane ``l`` multiplies by the entries of receiver ``l mod 4``, because lanes 0
to 3 carry receivers 0 to 3 of range bin ``2p`` and lanes 4 to 7 those of
range bin ``2p + 1``. Each lane keeps its own copy of its receiver's entries
in one block RAM, addressed by ``(page, t, j)``. The corrected values written
back into the cube, the magnitudes, the map, the cell list and the cell
vectors are all calibrated.

Each page has a calibrated flag. While the active page's flag is clear, every
lane multiplies by the phasor of section 7.6, as the uncalibrated design does,
so the table needs no contents after configuration or a reset.

7.11.3 Build
^^^^^^^^^^^^

A build computes every entry of the inactive page from the build set, one
entry of one receiver per cycle, in the order ``t``, then ``j``, then ``a``
(``a`` fastest), and writes each entry into both lanes of its receiver. A page
takes ``4 N_tx N_d`` cycles, 256 forward and 768 proximity, and ends a few
cycles later when the last entry has been written. The phasors are read from
the same correction ROM as the lanes' phasors.

7.11.4 Commit and table swap
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A commit is one record: whatever it carries takes effect at one FILL entry.

* A commit is refused with the engine refusal bit, and has no effect, while a
  build is owed (``ENGINE_STATUS`` bit 3) or a table swap is pending (bit 4),
  and in table mode without a complete profile page (section 11.3).
* An accepted commit that finds the written record clear keeps the rule of
  section 11.3 for the threshold, the mode, the window and the profile.
* An accepted commit that finds the written record set copies the pending
  factors into the build set, clears the written record, sets bit 3 and starts
  a build of the inactive page. It marks the threshold load, the mode, the
  window swap and the profile swap as in section 11.3. While bit 3 is set a
  FILL entry loads no threshold or mode and makes no window or profile swap.
  When the build ends, bit 3 is cleared and bit 4 set. The next FILL entry
  makes the table swap: the active table page changes, its calibrated flag is
  set and bit 4 is cleared. The same FILL entry loads the threshold and the
  mode and makes the window and profile swaps if they are marked. As at every
  FILL entry, the threshold loaded is ``THRESHOLD`` as written up to the
  cycle before that entry, so a threshold written during the build is the
  one that takes effect. The mode is the one taken at the commit.

Bit 4 stays set until a FILL entry, so while no frame arrives every commit is
refused until the next chirp-0 header or a ctrl reset.

A commit with factors therefore counts for a frame if it is accepted at least
``4 N_tx N_d`` cycles plus 1 µs ahead of that frame's chirp-0 header: 3.3 µs
forward and 7.9 µs proximity at 112.5 MHz. A host that commits later finds
the new factors, threshold, mode, window and profile used from the next frame
on, all together.

The factors, the written record, the build set, bits 3 and 4, the active
table page and both calibrated flags are engine settings, cleared by the ctrl
reset only. A ctrl reset sets every factor to 1.0 + j0, clears the written
record, bits 3 and 4 and both calibrated flags, selects table page 0 and
starts no build, so the lanes return to the phasor at once. A proc reset
during a build abandons it. Bit 3 stays set, and the build starts again from
its first entry in the first cycle after the proc reset ends, with the held
threshold, mode, window and profile still waiting for its swap. The table
RAMs are never reset.

7.11.5 Usable factor range
^^^^^^^^^^^^^^^^^^^^^^^^^^

A factor word holds magnitudes up to 2.83, but the output keeps the accuracy
of the uncalibrated design only for ``0.3 ≤ |g| ≤ 1.999``. Outside this range
the engine still works exactly as specified. Above it, table entries or
corrected values of a full-scale target saturate, and below it the SNR falls
under 60 dB. The double-precision reference of section 7.10 multiplies each
corrected value by the exact factor ``g``, not by its rounded word.

The upper end is set by two limits. A table entry has the magnitude
``32,768 |g|`` and must stay within the 65,535 of ``sat17``. The full-scale
target of the 60 dB acceptance test, a single target on a Doppler bin centre
with the Hann window, has the corrected magnitude
``32,767 × 65,535.5 / 65,536 / 2 = 16,383.4`` without calibration, and the
corrected value saturates at 32,767. The rounding of the chain adds a few LSB
to the corrected value. Run at ``|g| = 1.9999``, the acceptance test
``test_snr_at_factor_range_ends`` finds one saturated value for three of its
six targets when the target is turned onto an axis. The end is therefore
placed at 1.999, where the corrected magnitude is 32,750.

The lower end follows from the 60 dB bar. The roundings of the corrected
value and of the magnitude do not scale with ``g``, so once they dominate the
SNR falls by ``20 log|g|``. The worst target lies half a bin off a bin centre,
and its channel-sum SNR is the lower one: about ``72 + 20 log|g|`` dB in the
proximity variant, against about ``76 + 20 log|g|`` dB for its corrected
values. The crossing of 60 dB was found by the calibration report of the SNR
tool (``snr_report.py --calibration``) over full-scale targets on every bin
centre and half a bin off each.

The limits and the resulting range are listed below.

===================================  =============================  =======  =========
Limit                                Arithmetic                     Forward  Proximity
===================================  =============================  =======  =========
Table entry within 65,535            ``65,535 / 32,768``            1.99997  1.99997
Corrected value within 32,767        ``32,767 / 16,383.4``          2.0000   2.0000
Upper end, with the rounding margin  ``1.999 × 16,383.4 = 32,750``  1.999    1.999
SNR of 60 dB reached                 worst target, SNR tool         0.245    0.257
Lower end                            rounded up                     0.3      0.3
===================================  =============================  =======  =========

The model acceptance test ``test_snr_at_factor_range_ends`` gives the worst
SNR at both ends listed below. It runs the three full-scale targets of each
variant from the 60 dB test, and in the forward variant also the worst target
of the calibration report (range bin 97, Doppler bin −6.5). Each target is run
with two random sets of factor phases and four sets that turn every channel
onto each axis in turn, against the exact factors, and the test finds no table
entry at its limit and no saturated corrected value.

=========  =======  =============  ===============
Variant    ``|g|``  Corrected SNR  Channel-sum SNR
=========  =======  =============  ===============
Forward    0.3      66.8 dB        62.8 dB
Forward    1.999    71.9 dB        72.2 dB
Proximity  0.3      65.6 dB        61.4 dB
Proximity  1.999    68.9 dB        68.5 dB
=========  =======  =============  ===============

With channel errors whose inverses span the range, the calibrated channel
vector of a target agrees across all virtual channels within 1° of phase and
0.1 dB of gain, as the acceptance test on every Doppler bin centre requires.
The calibration report measures a worst spread of 0.047° and 0.007 dB.
