.. ============================================================================
.. spec_protocol.rst
.. Frame scheduling, recovery and output handshake
.. ============================================================================

The frame scheduler in the proc domain owns the cube. It reads the link FIFO
one entry per cycle in every state, writes the samples of one frame into the
cube, hands a complete frame to the engine and drops every frame that cannot
be processed. Every frame that reaches the scheduler ends in one report: a
map descriptor after its pass, or a status descriptor with a drop reason.
Reports are posted in increasing frame number, except at a numbering restart
of the sensor head, to a descriptor queue and cross to eth_tx through a
four-phase handshake, which also carries the ownership of
the output buffers. The rules below were model-checked before the RTL was
written (section 8.11).

8.1 FIFO entries
----------------

For every packet the receiver writes the entries listed below, in this order.
It writes at most ``N_r`` sample entries, so a packet that is too long or too
short ends early with a length error and never moves the cube address beyond
its own chirp.

===========  ================================================  ================================
Entry        Content                                           Trusted
===========  ================================================  ================================
header       frame number, chirp index, transmitter index      only if the end entry is OK
sample       the four receivers of one range bin               only if the end entry is OK
end          packet status of section 4.4                      always
===========  ================================================  ================================

The header entry is written before the CRC is known. The scheduler acts on its
chirp index at once (a chirp 0 starts a frame), but takes a frame number from
a packet only when that packet's end entry is OK.

8.2 Scheduler states
--------------------

The scheduler has the four states below. ``SCHED_STATUS`` shows the state and
the last frame number reported.

=====  ===========  ==============================================================
State  Cube owner   Entries
=====  ===========  ==============================================================
HUNT   scheduler    read; a chirp-0 header starts FILL, every other entry is
                    discarded after the frame-number check of section 8.4
FILL   scheduler    samples are written to the cube at a running address that
                    starts at 0 on entry to FILL
DROP   scheduler    as HUNT; entered after a frame has been dropped
PASS   engine       read and discarded; a newer frame is flagged as an overrun
=====  ===========  ==============================================================

Entry to FILL is the only event that loads the engine's shadow registers
(``fill_start``). A chirp-0 header read during PASS therefore changes neither
the cube nor the settings of the pass in progress.

In normal operation a chirp-0 header moves HUNT to FILL, each packet end with
an OK status, the expected chirp index and the frame's number advances the
expected chirp, and the end of chirp ``N_c − 1`` starts the pass. When the
engine reports ``pass_done`` the map descriptor is posted and the scheduler
returns to HUNT.

8.3 Transitions
---------------

The decisions of the scheduler are listed below. A packet end is called good
when its status is OK. The frame's number is taken from the first good packet
end of the frame, which is the end of its chirp 0.

==========  ======================================  ================================================  ==============
State       Entry or event                          Action                                            Next
==========  ======================================  ================================================  ==============
HUNT, DROP  header, chirp 0                         FILL entry                                        FILL
HUNT, DROP  good end, frame newer than last         flag the packet's frame, reason 7                 unchanged
            reported
FILL        header, chirp 0                         flag the frame, reason 5, then FILL entry         FILL
FILL        end, status not OK                      flag the frame with the status code (1, 2, 3)     DROP
FILL        good end of chirp 0, frame not newer    frame becomes the restart candidate               DROP
            than last reported, not the candidate
            + 1
FILL        good end of chirp 0, frame not newer    post the candidate, reason 12, last reported      FILL
            than last reported, the candidate + 1   becomes the candidate, expected chirp + 1
FILL        good end, another frame number          flag the frame, reason 11, then the packet's      DROP
                                                    frame, reason 7, if newer than last reported
FILL        good end, chirp not the expected one    flag the frame, reason 4                          DROP
FILL        good end of chirp ``N_c − 1``,          ``pass_start``                                    PASS
            output free (section 8.7)
FILL        good end of chirp ``N_c − 1``,          flag the frame, reason 9                          HUNT
            output not free
FILL        other good end                          expected chirp + 1                                FILL
PASS        good end, frame newer than the frame    hold one flag, reason 8                           PASS
            in the pass
PASS        ``pass_done``                           post the map, then a held link gap, then the      DROP if flag
                                                    held flag                                         held, else HUNT
FILL        link restart (section 8.6)              flag the frame, reason 6                          DROP
any         proc reset (section 8.9)                abort the pass                                    HUNT
==========  ======================================  ================================================  ==============

After a pass the scheduler enters DROP if a flag was held, because the rest of
that frame is still arriving, and HUNT otherwise. A chirp-0 header in FILL
starts the new frame at once, so the frame after a lost chirp is not lost too.
A pass is shorter than a frame (section 7), so at most one newer frame can
arrive during it and one held flag is enough.

8.4 Frame numbers
-----------------

Frame numbers are 12 bits and are compared in serial-number arithmetic:
``a`` is newer than ``b`` when ``(a − b) mod 4,096`` lies between 1 and
2,047. The scheduler keeps the last frame number reported, which is updated by
every map or status descriptor it posts, including one lost at a full queue.
With no frame reported since the ctrl reset, every frame number is newer.
Apart from the reason-12 descriptor of a numbering restart, no descriptor is
posted for a number that is not newer than it. Between two numbering restarts
every frame number is therefore reported at most once, and the numbers of map
and status descriptors increase strictly.

A frame in FILL takes its number from its first good packet end, which is the
end of its chirp 0, only if that number is newer than the last reported. Every
later flag or map of the frame then carries a newer number. Otherwise the
frame is stale. It is dropped to DROP without a report, and its number becomes
the restart candidate. The scheduler keeps one candidate with a valid bit,
and every stale frame replaces it.

A chirp 0 that ends good in FILL with a number ``n`` that is not newer than
the last reported, while the candidate is valid and ``n`` equals the
candidate + 1 modulo 4,096, starts a new numbering. The scheduler then takes
the following actions in the apply stage of that packet end:

* A status descriptor for the candidate is posted with reason 12. It is
  counted in ``FRAMES_DROPPED``, shown in ``LAST_DROP`` and sets
  ``IRQ_STATUS`` bit 1 like any status descriptor.
* The last reported number becomes the candidate.
* ``NUMBER_RESTARTS`` counts the event.
* The candidate is cleared.
* Frame ``n`` stays in FILL and is processed and reported like any frame.

The reason-12 descriptor is the only report whose number may be older than
the one before it, and it marks the break for the host. A pending flag named
by the same packet end names the candidate, which is not newer than the new
last reported number, so it is discarded. A link gap datagram posted by the
same packet end follows the reason-12 descriptor, and its first-item field
holds the candidate.

A chirp 0 that ends good in FILL with a number newer than the last reported
clears the candidate, and so does a proc reset. Errors, link restarts and
flags leave it unchanged. The outcomes for a sensor head that changes its
numbering after frame ``L`` was reported are listed below.

==========================================  ===================================================
Sensor head                                 Outcome
==========================================  ===================================================
restarts at ``n`` older than ``L`` (not     frame ``n`` is dropped without a report of its
newer and not equal)                        own, the reason-12 status names it, and frame
                                            ``n`` + 1 is processed and, if it arrives
                                            complete, output bit-exact
repeats one frame, or restarts at ``L``,    the repeat is dropped without a report, and the
then continues with newer numbers           next frame, which is newer than ``L``, clears the
                                            candidate and is processed; no reason-12 status
restarts at ``n``, newer than ``L``         ordinary gap, the numbers between ``L`` and
                                            ``n`` are missing
==========================================  ===================================================

Around a numbering restart the two numberings overlap, and the host must
expect two effects that the rules above do not remove. A frame of the new
numbering whose number is not newer than a report of the old numbering can
be lost in a link gap without being named, and a link gap datagram closed by
such a frame names a frame older than the last report. A status or map
descriptor can name a frame that an earlier link gap datagram has already
covered, through a pending flag named by a repeated number or after a restart
to a number inside the gap. Both effects were found by the model of
section 8.11.

When a frame must be flagged before its number is known, because the end of
its chirp 0 was not OK or a restart came before that end, the flag is held
pending. The next good packet end names it: the packet's frame number minus 1
if the packet is a chirp 0, its frame number otherwise. A pending flag whose
number is not newer than the last frame reported is discarded, because that
frame has already been reported (a corrupt chirp-1 header that reads as chirp
0 produces exactly this case). Only one flag is held pending, and a second one
keeps the reason of the first.

A frame none of whose packets arrives with a good CRC cannot be named. The
host sees it as a missing number between two reports.

8.5 Drop reasons
----------------

The reason codes below are carried in bits 3 to 0 of the status datagram's
flags and in ``LAST_DROP``.

====  ======================  ==========================================================
Code  Reason                  Cause
====  ======================  ==========================================================
1     CRC error               packet end with status 1 in FILL
2     length error            packet end with status 2 in FILL
3     header error            packet end with status 3 in FILL
4     chirp out of order      good packet end in FILL with the frame's own number and a
                              chirp index other than the expected one
5     chirp missing           chirp-0 header in FILL before the frame was complete
6     link lost               link restart while in FILL
7     start missed            good packet end of a frame newer than the last reported,
                              read in HUNT or DROP or as the second frame of code 11
8     overrun                 good packet end of a newer frame read during PASS, posted
                              after the map of the frame in the pass
9     output busy             complete frame while the output was not free
10    proc reset              frame hit by a proc reset, named by the next good packet
11    frame number mismatch   good packet end in FILL with another frame's number,
                              whatever its chirp index
12    numbering restart       good chirp-0 end in FILL whose number is not newer than the
                              last reported and follows the restart candidate, named by
                              the candidate's number (section 8.4)
====  ======================  ==========================================================

8.6 Link restart
----------------

A free-running 3-bit counter on the ``CLKDIVF`` output has no reset, and its
top bit is synchronized into proc. At 120 MHz the bit changes every four link
cycles, about every 3.75 proc cycles. The link clock is declared lost when the
synchronized bit has not changed for 64 proc cycles. A clock loss, a link
soft reset, a realignment request of the receiver (section 5.1) and the
release of a proc reset all run the same link restart, whose steps are listed
below.

====  ============================================================  ====================================
Step  Action                                                        Step ends
====  ============================================================  ====================================
1     assert the link reset (all link logic except the activity     in the same cycle
      counter, ``CLKDIVF`` and ``ECLKSYNCB``), which also clears a
      realignment request, clear the FIFO read side, its pointer
      synchronizers and the scheduler's read pipeline, flag the
      frame in FILL (reason 6), mark a link gap pending, count
      ``LINK_RESTARTS``, set ``IRQ_STATUS`` bit 2 (section 12.1)
2     wait for a steady link clock                                  the loss detector has stayed clear
                                                                    for 1,024 consecutive proc cycles,
                                                                    and the link soft reset bit is clear
3     stop ``ECLKSYNCB``, reset ``CLKDIVF`` and the IDDRX2F         after 32 proc cycles, 8 for each
      cells, release them, restart ``ECLKSYNCB`` (X2 gearing        action
      start-up)
4     release the link reset, after which the receiver retrains     —
      word alignment, writes every packet it recognises and
      applies the realignment rules again
====  ============================================================  ====================================

The FIFO's two sides are always cleared together, because the link domain has
no reset of its own apart from the ctrl reset and this sequence. A frame that
was not in FILL is not flagged by the restart. A pass in progress continues.

After every restart, including one in FILL, the next good packet end posts a
link gap datagram (section 9.2) and updates ``LINK_GAP``. Its frame number is
the first frame after the gap, which is the packet's frame, or the frame that
a pending flag names if that flag is reported. Its first-item field holds the
last frame number reported before it, or 0xFFFF if none has been reported
since the ctrl reset. Every frame between the two numbers was lost in the
gap. A gap that becomes known during PASS is posted after the pass, so the
descriptors stay in frame order.

8.7 Output handshake
--------------------

The scheduler posts descriptors to a queue of two entries in proc. A
descriptor holds its type (map, status or link gap), the frame number, the
reason and, for a link gap, the frame before the gap. The queue head moves
to the held register of the handshake, which offers it to eth_tx with the
four-phase handshake described below.

=====  ==================================================================================
Phase  Event
=====  ==================================================================================
1      proc moves the queue head to the held register, toggles its request sequence
       bit and raises the request
2      eth_tx, once the framer's slot is empty, latches the descriptor into the slot,
       records its sequence bit and raises the acknowledge
3      proc sees the acknowledge and lowers the request
4      eth_tx lowers the acknowledge once the request is low and, for a map descriptor,
       once the last datagram of the frame has left the pins
=====  ==================================================================================

The framer sends one descriptor while the next waits in its slot. The
acknowledge of a map descriptor is the ownership of the output buffers: the
framer owns them from phase 2 until it lowers the acknowledge, 12 eth_tx
cycles after the frame's last FCS byte, and no other signal releases them.
proc counts the buffers as busy (``out_busy``) from phase 1 of a map
descriptor until it has seen that acknowledge low, so the ownership does not
depend on any synchronizer delay. The output is free when no map descriptor
is queued or on its way to the queue, ``out_busy`` is low and the queue has a
free entry. A pass starts only when the output is free, so a map descriptor
always finds room when its pass ends. During a pass nothing else is posted. A
status or link gap descriptor that finds the queue full is lost and counted
in ``STATUS_LOST``. This can happen while eth_tx is held in soft reset, when
the held register and both queue entries are taken.

8.8 eth_tx reset
----------------

An eth_tx reset abandons the datagram in progress, empties the framer and its
slot and lowers the acknowledge, which releases the output buffers. Two
eth_tx registers are cleared by the ctrl reset only: the sequence bit of the
last accepted descriptor and the number of accepted descriptors that are not
finished (0 to 2, the one being sent and the one in the slot). A descriptor
is finished when its last datagram has left the pins, or when it is taken
from the slot with an unknown type. In the third cycle after the release
eth_tx acts as follows, and it never resends a descriptor.

============  ===========================================  ===========================================
Case          Condition at release                         Action
============  ===========================================  ===========================================
abandoned     accepted descriptors not finished            count each in ``OUTPUT_DROPPED``
new request   request pending, sequence bit differs from   acknowledge at once, count it in
              the last accepted one                        ``OUTPUT_DROPPED``
old request   request pending, same sequence bit           acknowledge at once without counting,
                                                           because it was counted as abandoned or
                                                           sent already
============  ===========================================  ===========================================

``OUTPUT_DROPPED`` starts from zero after the reset, so the drops of a reset
are counted after its release. Every descriptor that crosses is therefore
sent or counted exactly once.

8.9 proc reset
--------------

A proc reset aborts the pass and returns the scheduler to HUNT. The registers
that keep their values are listed below, with the reason.

=============  ======================================  ======================================
Kept           Registers                               Reason
=============  ======================================  ======================================
settings       engine threshold, shadows, window       a pass never sees a mix of settings
               pages and page select
last reported  last frame number reported and its      the report order survives the reset
               valid bit
descriptors    queue, its posting stage, the held      every decided report is still sent,
               register, request and sequence bit      and the sequence bit stays unique at
                                                       eth_tx
=============  ======================================  ======================================

A held overrun flag is lost, but its frame lies inside the link gap that
follows the reset. After the release a link restart runs. If a frame number
has been reported since the ctrl reset, a flag with reason 10 is held pending
and is named like any pending flag (section 8.4). The link gap after the
restart accounts for every other frame that the reset cost. ``STATUS_LOST``
is kept too, so a loss during the reset is not cleared with it.

8.10 Scheduler pipeline
-----------------------

The scheduler reads one FIFO entry per cycle. Header and end entries and the
events (``pass_done``, a link restart, the release of a proc reset) are
operations, which pass a compare, a decide and an apply stage. Samples change
no state and pass the same three stages in step with the operations, so the
apply stage sees every entry in FIFO order. The stages are listed below for
an entry read in cycle ``n`` and loaded in cycle ``m``.

============  =======  ============================================  ==============================
Stage         Cycle    Registers                                     Written from
============  =======  ============================================  ==============================
read          n        FIFO read pointer                             synchronized write pointer
memory        n + 1    EBR output and its valid bit                  FIFO RAM
ring          ≥ n + 2  four-entry ring, read and write pointers      EBR output
compare       m + 1    entry fields, comparisons with the last       loaded entry, state
                       reported frame, the frame in FILL and the
                       expected chirp
decide        m + 2    decisions                                     compare stage, state, output
                                                                     free
apply         m + 3    state, expected chirp, frame in FILL, last    decide stage
                       reported, pending flag, gap, held flag,
                       descriptors; sample write enable
write 1, 2    m + 4,   cube writer and cube row registers            apply stage
              m + 5
============  =======  ============================================  ==============================

The read enable and the load decision depend on registers only, never on
the EBR output. The EBR output is written into the ring slot of the write
pointer, and the load decision moves only the read pointer, so it drives no
enable of the ring's 576 registers. An entry is read while the ring and the
EBR output hold at most two entries between them, so the ring never
overflows. The pipeline has the waits below and no bypass.

* An operation is loaded only while the compare and decide stages hold no
  other operation, so operations are at least three cycles apart and each
  decides on the state that the one before has applied. A header behind an
  end entry therefore waits two cycles, and a packet of ``N_r + 2`` entries
  is read in at most ``N_r + 4`` cycles. An event is loaded ahead of a
  waiting entry, and in the cycle an event is loaded the ring head is held,
  so a sample waits one cycle behind each event and at no other time. With
  this read rule the ring holds at most three entries, so its fourth slot is
  margin.
* A sample is written with the cube port owner of its apply cycle, which is
  the owner that every earlier operation has left.
* ``pass_start`` is raised when the scheduler is in PASS and no sample was
  written in the two cycles before, so both write stages are empty and the
  last sample is in the cube before the engine owns it.
* A restart clears the FIFO read side, the EBR output and the ring
  pointers in the cycle of ``restart_begin``. Entries already loaded are applied before
  the restart's own operation, and the first entry after the restart is read
  only after the link reset is released, more than 1,024 cycles later. A
  proc reset empties every stage.
* An end entry carries the header word of its packet, so the rules of an end
  entry need no header register.

The engine register window is a separate port. A commit in the cycle of a FILL
entry takes effect at the next FILL entry, because the entry uses the request
flags before the commit. A commit while a swap is pending does not request a
second swap. A window write is refused while a swap is pending, and an
accepted write reaches the window RAM before any swap it can be part of,
because the engine delays accesses and FILL entries alike (section 10). A threshold written after a commit and before the next FILL entry
joins that load.

8.11 Model checking
-------------------

Three Murphi models were checked with rumur at the smallest sizes at which
requests collide, the scheduler model in two configurations. Each runs in
``make -C formal model`` with a limit of five minutes. The models are listed
below with their sizes and the figures of the last run.

============  ===================================================  ==========  =====
Model         Level and sizes                                      States      Time
============  ===================================================  ==========  =====
scheduler     messages; ``N_c`` = 2, ``N_r`` = 1, frame numbers    9,524,600   181 s
              modulo 16, FIFO of 3 entries, queue of 2, held
              register and framer slot
scheduler,    as above, and the sensor head restarts its           26,820,332  126 s
restart       numbering once, at its previous number or the one
              before; no eth_tx reset, no commit, no progress
              property, lag of at most 3 frames
pipeline      proc cycles; ``N_c`` = 3, ``N_r`` = 1, FIFO of 3     539,266     76 s
              entries, entry ring of 4, stages as in 8.10
pipeline,     as above with a FIFO of 5 and two chirps, no         675,492     38 s
burst         progress property
shadow        proc cycles; 2 window words, 1-bit threshold         552         0 s
============  ===================================================  ==========  =====

The properties that the models check are listed below.

==========  ==========================================================================
Group       Property
==========  ==========================================================================
ownership   no cube write while the engine owns the cube; no engine write to the
            output buffers while the framer owns them
data        a pass reads only good packets of one frame, chirp ``c`` at its own
            address; the shadows and the window page do not change between FILL entry
            and pass end; a window write never lands in the active page; a page is
            activated only when complete
order       map and status descriptors carry strictly increasing frame numbers except
            at a reason-12 status, which names a number not newer than the last
            report, and a link gap is never older than the last report; a frame with
            a good packet in the FIFO, or with a packet sent while the link was in
            reset, is reported or lies inside a gap; a frame all of whose packets
            arrive intact outside PASS is passed unless the output is busy or its
            number is stale; after a numbering restart the frame after the first
            stale frame is passed if it arrives intact and the output is free
handshake   no descriptor is sent twice; every accepted descriptor is sent or counted
            once; every posted descriptor stays queued or offered until it is
            retired; no decoded entry dates from before a FIFO clear; packets are
            parsed header, samples, end; the entry ring never overflows, its
            pointers agree with its count, and its head is the oldest entry not
            yet loaded; no entry is lost, duplicated or applied out of order
progress    from every reachable state a pass can still start without any further
            error or reset
==========  ==========================================================================

The models leave out the following, which the testbench covers: frame
numbers and output in the pipeline model; counter values; data values other
than the origin of each sample; the timing of the 64-cycle and 1,024-cycle
windows; the ctrl reset and the register bridge; the gearing start-up itself.
The pipeline model writes link entries at least six proc cycles apart
(7.5 in the design) and releases a restart only after its operation has
been applied (1,024 cycles in the design). It compares the expected chirp in
the compare stage, as the design does, but has no frame numbers, so the
three-cycle spacing of operations is shown to be needed through the
expected chirp only. It follows the ring's waits as stated in section 8.10
except the hold of the ring head in the cycle an event is loaded, which the
scheduler testbench covers. Packet identities and clear epochs are kept as
ages, and values that are never read again are left undefined, which cuts
the states without cutting a bound. With a FIFO of 3 the ring never fills,
so the burst configuration, with a FIFO of 5, is the one that presses its
read limit. The message model also assumes that a link clock stop
shorter than 64 proc cycles only corrupts the packet in progress, that entries written before a
stop are read before it is detected, that at most one whole frame in a row
loses every packet, and that no more than five frames pass between reports.
At ``N_c`` = 2 a chirp out of order (reason 4) cannot occur, so that decision
is checked only at the pipeline level.

The scheduler model with a numbering restart and every other event of the
plain configuration had explored more than 37 million states after 240 s
and was stopped, so the restart configuration leaves out eth_tx resets,
commits and the progress property, which the plain configuration checks, and
lowers the lag bound from five frames to three. It restarts the numbering
once per run, between frames. After the restart it accepts without an order
check a report whose number a link gap has already covered, and it no longer
follows frames of the old numbering once a reason-12 status or a gap closed
by the new numbering is posted, or frames of the new numbering whose numbers
the old numbering has already used. These are the overlap effects of
section 8.4. The candidate's clearing by a newer frame and by a proc reset
cannot be told apart with one restart per run and is checked by the
scheduler block testbench only.

Each rule above was shown to be needed by a variant of the model that breaks
it (``make -C formal mutants``). The variants and the failures they produce
are the directed testbench cases listed below.

========================  =======================================================  ===================================
Variant                   Sequence                                                 Failure
========================  =======================================================  ===================================
DROP on chirp 0 in FILL   F chirp 0 good, F chirp 1 lost, F+1 chirps 0 and 1 good  intact frame F+1 not passed
number from header        F chirp 0 with a corrupt header (frame F+2), link soft   F+2 flagged, F lost
                          reset in FILL
shadow load on chirp 0    commit during the pass of F, then F+1 chirp 0 arrives    shadows change inside the pass
FILL entry in PASS        F+1 chirp 0 and its sample during the pass of F          cube written during the pass
no number check in FILL   F chirp 0 good, F chirp 1 and F+1 chirp 0 lost, F+1      pass mixes two frames
                          chirp 1 good
write side cleared alone  link soft reset between a header and its sample          sample read outside a packet
no gap in FILL            restart in FILL of F, F+1 sent during the restart, F+2   F+1 silently lost
                          flagged
pending flag unchecked    F chirp 0 good, F chirp 1 header reads chirp 0 with a    F reported twice
                          CRC error, F+1 chirp 0 good
overrun flag at once      F+1 chirp 0 good during the pass of F                    F+1 reported before F
one flag on mismatch      F chirp 0 good, F chirp 1 and F+1 chirp 0 lost, F+1      F+1 silently lost
                          chirp 1 good
pass without queue entry  eth_tx held in reset, two flags queued, F completes      map descriptor lost
separate buffer release   map acknowledge low before the last datagram, next       engine writes owned buffers
                          frame completes
every request counted     status sent, eth_tx reset before proc sees the           drop counted for a sent descriptor
                          acknowledge
abandoned not counted     eth_tx reset while a status datagram is being sent       descriptor neither sent nor counted
slot not counted          eth_tx reset while a status is sent and a map waits in   map neither sent nor counted
                          the slot
reset drops request       request raised during an eth_tx reset, proc reset, next  descriptor retired without count
                          request reuses the old sequence bit
queue lost at proc reset  eth_tx held in reset, two flags posted, proc reset       queued descriptor lost uncounted
acknowledge never low     eth_tx keeps the acknowledge high                        no pass can start again
no read-pipeline flush    restart while entries wait in the ring                   stale entry decoded
operations two apart      chirp 0 header and its end entry two cycles apart        end compared with a stale chirp
ring head kept            a load leaves the read pointer and the count             head not the oldest entry
write pointer stuck       the write pointer is not advanced                        pointers disagree with the count
slot skipped              a sample is not written into its slot                    slot in use without an entry
ring read limit           the read limit counts the ring only, up to three         ring overflow (burst configuration)
operation repeated        an operation stays in the decide stage                   entry duplicated
sample repeated           a sample is copied into two stages                       entry lost or applied out of order
pointer not cleared       restart leaves the synchronized write pointer            read from an empty FIFO
parser not reset          restart inside a packet                                  header inside a packet
no pass_start stall       last sample still in the write stages                    engine starts before its samples
commit during swap        commit and FILL entry in one cycle, swap pending         incomplete page activated
write during swap         window write in the cycle of the swap                    write lands in the active page
commit lost at FILL       commit in the cycle of a FILL entry                      committed threshold never loaded
load at commit            commit during a pass loads the threshold                 threshold changes inside the pass
swap at commit            commit during a pass swaps the page                      page changes inside the pass
no numbering restart      head restarts one frame before its previous number,      frame after the restart not passed
                          both new frames intact
restart keeps last        the same, last reported number not moved back            frame after the restart not passed
========================  =======================================================  ===================================
