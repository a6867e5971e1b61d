<!-- ============================================================================
     model-check.md
     Murphi model check record
     ============================================================================ -->

# Model check of the frame ownership protocol

## 1 What ran

The three models in `formal/murphi` were run with `make model` on the source
of the commit that carries this record, the scheduler model in its plain and
its numbering restart configuration and the pipeline model in its plain and
its burst configuration: rumur 2025.02.02 (Debian package), verifier C
compiled with `cc -O2 -mcx16`, two threads, `--pack-state off`, stuck-state
deadlock detection, and one liveness property per model except the two
derived configurations. Every model stops with an error at the first failing
assertion, invariant, cover or liveness property, and the make target fails
on an error, a missing summary or a run longer than 300 s.

| Model              | Level                                | States     | Rules fired | Time  | Result |
|--------------------|--------------------------------------|------------|-------------|-------|--------|
| scheduler          | messages, link to eth_tx             | 9,524,600  | 52,833,230  | 181 s | pass   |
| scheduler_renumber | messages, numbering restart          | 26,820,332 | 122,322,798 | 126 s | pass   |
| pipeline           | proc cycles, pipeline and entry ring | 539,266    | 3,059,393   | 76 s  | pass   |
| pipeline_burst     | proc cycles, ring behind FIFO bursts | 675,492    | 4,019,206   | 38 s  | pass   |
| shadow             | proc cycles, register window         | 552        | 10,120      | 0 s   | pass   |

```
scheduler  9524600 states, 52833230 rules, 181 s: pass
scheduler_renumber 26820332 states, 122322798 rules, 126 s: pass
pipeline   539266 states, 3059393 rules, 76 s: pass
pipeline_burst 675492 states, 4019206 rules, 38 s: pass
shadow     552 states, 10120 rules, 0 s: pass
```

The whole target took 7 min 36 s while the machine's load average stood
between 21 and 32. A run of the same source half an hour earlier gave 176 s,
130 s, 81 s, 38 s and 0 s with the same state counts. The previous pipeline
model, run on the same machine for comparison, gave its recorded 1,444,616
states in 125 s. The pipeline model spends about 30 s on its states and 46 s
on the liveness proof. All seven covers of each pipeline configuration were
hit, for example `cover "sample taken beside an event" hit 2664 times` and
`cover "ring holds three entries" hit 10536 times` in the plain one. The
scheduler covers were hit as in the previous record.

## 2 Changes since the previous record

The RTL replaced the scheduler's entry register and skid buffer with a
four-entry ring, and the pipeline model now describes the ring as section
8.10 of the specification states it. The FIFO output is written into the
slot at the write pointer in every cycle in which it is valid, the head is
the slot at the read pointer while the count is not zero, and a load moves
the read pointer only. The count follows the output's valid bit and the
load. An entry is read while the count and the output's valid bit add up to
at most two (`READ_LIMIT`), and a restart or a proc reset clears the
pointers and the count after the load of its cycle. Headers and ends wait
for free compare and decide stages and behind an event. Samples never wait,
so a sample is taken in the cycle an event is loaded, and no entry reaches
the load without passing the ring.

Every entry carries an order tag, the number of entries written before it
that are still to be applied. The checks below were added. Each was seen to
fail on a variant of section 5.

| Check                                                | Kind      | Fails on             |
|------------------------------------------------------|-----------|----------------------|
| no ring overflow (at a write, count after the load below four) | assertion | `ring_read_limit` |
| ring pointers agree with the occupancy               | invariant | `ring_write_stuck`   |
| every ring slot in use holds an entry                | invariant | `ring_write_skipped` |
| ring head is the oldest entry not yet loaded         | assertion | `ring_take_kept`     |
| no entry lost or applied out of order                | assertion | `sample_repeated`    |
| no entry duplicated                                  | assertion | `operation_repeated` |

A load from an empty ring cannot be written in the model, because the head
is valid only with a count above zero and the count cannot go below zero.
The earlier properties still apply and are kept. The skid buffer's overflow
assertion is replaced by the ring's.

The first version of the ring model had about 5.25 million states, 3.6
times as many as the previous model, which took 492 s on one thread, and its
liveness proof was stopped after ten more minutes with 4.7 million
constraints left. The model therefore keeps packet ids and FIFO clear
epochs as ages (the link writes 0, and every stored value steps on when the
link ends a packet or the FIFO is cleared), because they are only compared
with each other. Values that nothing reads again are
undefined: the cube outside FILL and PASS, the cube and the taken ids once
the engine has started, and the expected chirp and header chirp copied
beside an operation other than an end. The bounds are those of the previous
model, and no cut was needed. The unreduced version had passed its safety
properties and covers on its 5.25 million states. The figures are compared
below.

| Pipeline model                          | States     | Rules fired | Time                       |
|-----------------------------------------|------------|-------------|----------------------------|
| entry register and skid buffer          | 1,444,616  | 7,898,500   | 125 s                      |
| ring, first version, one thread         | about 5.25 million | 28,753,050 | 492 s, liveness proof stopped |
| ring, ages and dead values undefined    | 539,266    | 3,059,393   | 76 s                       |
| ring, burst configuration               | 675,492    | 4,019,206   | 38 s                       |

At the FIFO of three entries the link cannot press the ring hard enough for
the read limit to matter. A copy of the plain configuration without any
read limit passed (545,170 states), and so did one with a FIFO of four
(1,111,727 states). With five entries a read side that ignores the FIFO
output overflows the ring.
The burst configuration, which `formal/Makefile` writes from `pipeline.m`,
therefore has a FIFO of five entries, two chirps and no liveness property.
Copies with an invariant of at most three entries passed in both
configurations (539,266 and 675,492 states), so the fourth slot is never
used. A read limit of three fills all four slots without an overflow in the
burst configuration (731,140 states, `cover "ring full" hit 14400 times`),
so an off-by-one of the limit is no fault and has no variant.

The RTL holds the ring head, a sample included, in the cycle an event is
loaded (`take_entry` in `rdp_frame_sched.sv` requires `!take_event`). The
specification says that samples never wait, and the model follows the
specification. That hold is therefore not checked (section 6).

## 3 Counterexamples and the cases that cover them

The scheduler model was first written exactly as the protocol was stated.
The checker then stopped on the counterexamples below, one at a time. Each
was fixed in the protocol before the next run. `F` is a frame number. The
top-level cases are in `tests/cases/top` and the block tests in
`tests/shell/sched` and `tests/shell/link`.

| #  | Counterexample                                                                                   | Property broken               | Change                                                                          | Covering cases |
|----|--------------------------------------------------------------------------------------------------|-------------------------------|---------------------------------------------------------------------------------|----------------|
| 1  | status of F sent, eth_tx reset before proc sees the acknowledge, request still high at release   | drop counted for a sent frame | request sequence bit, last accepted sequence bit and open count kept over the eth_tx reset | top `eth_tx_reset_ack_late`, `eth_tx_reset_ack_race`; block `ack_race` |
| 2  | FILL F, F chirp 1 header corrupted to chirp 0 with a CRC error, F+1 chirp 0 good                 | F reported twice              | pending flag discarded unless newer than the last report                        | top `pending_flag_reported_frame` |
| 3  | FILL F, restart in FILL, F+1 sent during the restart, F+2 flagged                                | F+1 silently lost             | link gap on every restart, FILL included                                        | top `restart_frame_in_gap` |
| 4  | F complete, F+1 chirp 0 read during the pass of F, overrun posted at once                        | report order                  | one overrun flag held and posted after the map                                  | top `overrun`, `early_frame_during_pass`; link `overrun` |
| 5  | FILL F, F chirp 1 and F+1 chirp 0 lost, F+1 chirp 1 good                                         | F+1 silently lost             | new reason 11 for F, then reason 7 for F+1                                      | top `frame_number_mismatch`; link `frame_jump` |
| 6  | eth_tx in reset, two status descriptors queued, F completes and passes                           | map descriptor lost           | output free also needs a free queue entry                                       | top `full_queue_eth_tx_reset` |
| 7  | map of F acknowledged, release level not yet synchronized, F+1 completes                         | engine writes owned buffers   | map acknowledge held until the last datagram, release level removed             | top `output_busy_release`; block `output_busy` |
| 8  | proc reset before any report, next chirp 0 names frame F−1                                       | report order                  | reason-10 pending flag only if a frame has been reported since the ctrl reset   | top `proc_reset_before_report` |
| 9  | sequence bit toggled at retirement, abandoned descriptor, next request reuses the bit            | descriptor retired uncounted  | sequence bit toggled per request, abandoned descriptor counted at release       | top `eth_tx_reset_status_cut`, `eth_tx_reset_slot`; block `slot_reset` |
| 10 | request raised during an eth_tx reset and withdrawn by a proc reset, next request reuses the bit | descriptor retired uncounted  | the request in flight survives a proc reset                                     | top `proc_reset_queue`; block `proc_reset_queue` |
| 11 | proc reset in FILL F, F+1 pending after a CRC error, gap posted after the pending flag           | F silently lost               | the gap runs up to the frame the pending flag names and is posted first         | top `proc_reset_pending_crc` |

The first counterexample is the eth_tx rule as first stated: a request still
pending at release was always counted, also when eth_tx had finished it and
only the acknowledge had not yet crossed. Counterexamples 3 to 7 follow from
the stated order and ownership rules. Counterexample 7 is a crossing race: the
acknowledge and the separate release level have their own synchronizers, so
proc could see the acknowledge before the release went low. Both
synchronizers have the same delay in simulation, so no testbench case can
show that race on the previous RTL. The covering cases check that no pass
starts while the framer holds a map. Counterexamples 8 to 11 came from the
proc reset rules that had to be decided, and fixed the registers that
survive a proc reset.

The top-level cases were written on their own branch from the
specification. Their results are not part of this record. The block tests
of `tests/shell/sched` were run when this table was made (7 pass) and on
the RTL before it, where `read_rate`, `stale_number`, `proc_reset_queue`, `slot_reset` and
`ack_race` fail and `pending_release` and `output_busy` pass.

The restart configuration stopped on the counterexamples below. The first is
a fault of the model. The other three are overlaps of the two numberings that
the rule of section 8.4 does not remove. They are stated in that section and
in the README's known issue 8, and the model accepts them after a restart
instead of changing the protocol.

| #  | Counterexample                                                                                                   | Property broken                     | Change                                                                                   |
|----|------------------------------------------------------------------------------------------------------------------|-------------------------------------|------------------------------------------------------------------------------------------|
| 12 | restart placed relative to the last report while a newer frame of the old numbering was in FILL                  | numbers inside the serial window    | the head restarts relative to its own previous number                                     |
| 13 | old frame F+1 in FILL, head restarts at F, F's first good packet in the FIFO, link soft reset, F+1 flagged (6)   | frame silently lost                 | numbers of the new numbering up to the old head's last one are not owed                  |
| 14 | proc reset in FILL of F after a gap that ended at F, head repeats F, its chirp 0 names the pending flag F−1      | report order                        | after a restart a report already covered by a gap is not checked                         |
| 15 | gap ending at F, head restarts at F−1, which is newer than the last report, then flagged with reason 5           | report order                        | as 14                                                                                     |

The model itself needed three corrections that say nothing about the
protocol. A link clock stop shorter than the 64-cycle watchdog was first
allowed to swallow whole frames, and is now limited to the packet in progress.
Frame numbers modulo 8 left the serial window too small for a frame in FILL
plus a lost frame, so they are modulo 16 and kept relative to the sensor
head. The head was bounded to one fully lost frame in a row and five frames
between reports. Finally a calm mode (no further errors or resets) was added,
so the liveness property cannot use a reset to leave a stuck state.

## 4 Before and after

The table below compares the protocol as first stated with the protocol now
in the specification (section 8), on the same model.

| Property                          | As stated                    | Now   |
|-----------------------------------|------------------------------|-------|
| cube and buffer ownership         | fails (#6, #7)               | holds |
| pass data and shadows             | holds                        | holds |
| report order, no silent loss      | fails (#2 to #5, #8, #11)    | holds |
| eth_tx accounting, no resend      | fails (#1, #9, #10)          | holds |
| progress without resets           | holds                        | holds |

## 5 Variants

`make -C formal mutants` builds 47 variants, each a copy of one model with
one edit, and requires each to fail with its own message. 37 variants break
one rule and 10 plant an error in a branch to show that the branch is
reached. Variants of a derived configuration carry its edits first and their
own edit after them, and each edit must apply. The variants added with this
change are listed below. `skid_of_two` is retired with the skid buffer, and
`no_flush` now leaves the ring uncleared at a restart only, because after a
proc reset the order check stops it before the stale entry is decoded.

| Variant              | Model           | Edit                                                 | Failure                                 |
|----------------------|-----------------|------------------------------------------------------|-----------------------------------------|
| ring_take_kept       | pipeline        | a load leaves the read pointer and the count         | ring head is not the oldest entry       |
| ring_write_stuck     | pipeline        | the write pointer is not advanced                    | ring pointers agree with the occupancy  |
| ring_write_skipped   | pipeline        | a sample is not written into its slot                | every ring slot in use holds an entry   |
| ring_read_limit      | pipeline, burst | the read limit counts the ring only, up to three     | ring overflow                           |
| operation_repeated   | pipeline        | an operation stays in the decide stage               | entry duplicated                        |
| sample_repeated      | pipeline        | a sample is copied into two stages                   | entry lost or applied out of order      |

The full run on the source of this commit, with `MUTANT_DIR` set to a
folder of its own, took 8 min 42 s and caught all 47. The slowest variant is
still `ack_stuck` (218 s). With two threads the first error found can
differ between runs. In an earlier run `sample_repeated` stopped on `entry
duplicated` instead, which its pattern now accepts. Lines from the run:

```
ring_take_kept             caught, 57 states, 184 rules, 0 s: Assertion failed: .../ring_take_kept.m:465.5-71: ring head is not the oldest entry
ring_write_stuck           caught, 66 states, 225 rules, 0 s: invariant "ring pointers agree with the occupancy" failed
ring_write_skipped         caught, 121 states, 434 rules, 0 s: invariant "every ring slot in use holds an entry" failed
ring_read_limit            caught, 567303 states, 3196669 rules, 29 s: Assertion failed: .../ring_read_limit.m:482.5-63: ring overflow
operation_repeated         caught, 58 states, 197 rules, 0 s: Assertion failed: .../operation_repeated.m:179.3-40: entry duplicated
sample_repeated            caught, 409 states, 1549 rules, 0 s: Assertion failed: .../sample_repeated.m:320.5-65: entry lost or applied out of order
no_flush                   caught, 216 states, 722 rules, 0 s: Assertion failed: .../no_flush.m:354.7-73: entry from before a FIFO clear decoded
```

Without the restart the clearing of the candidate by a newer frame or by a
proc reset cannot be told apart in the model, so no variant breaks it. The
block self-test `tests/shell/sched/selftest.sh` plants those faults in the
RTL (`runs/sched-restart/record.md`).

## 6 Not checked

* A chirp out of order (reason 4) cannot occur at `N_c` = 2, so the scheduler
  model never takes that branch. The pipeline model reaches it at `N_c` = 3,
  without frame numbers.
* The scheduler model's FIFO holds one packet (3 entries), not 512 entries.
  The pipeline model's holds 3 entries, and its burst configuration's 5.
* The pipeline model has no frame numbers, so the compare stage's
  comparisons with the last reported frame and the frame in FILL are not in
  it. The three-cycle spacing of operations that they need is shown through
  the expected chirp only.
* The RTL's hold of a sample at the ring head in the cycle an event is
  loaded is not modelled, because the specification does not state it. The
  model takes the sample in that cycle.
* The burst configuration has two chirps and no liveness property. Only it
  can overflow the ring with a wrong read limit, and progress with a FIFO of
  five entries is not checked.
* Counter values, data values, the 64-cycle and 1,024-cycle windows, the
  gearing start-up, the ctrl reset and the register bridge are not modelled.
* The restart configuration restarts the numbering once per run, at the
  head's previous number or the one before, and has no eth_tx reset, no
  commit, no liveness property and a lag of at most three frames, because
  with every event and a lag of five it had explored 37.5 million states
  after 241 s. After the restart it does not check the order of a report
  that a gap has already covered, and it stops following frames of the old
  numbering once a reason-12 status or a gap closed by the new numbering is
  posted (counterexamples 13 to 15).
* The models run at the sizes above only, apart from the copies with other
  read limits and FIFO sizes named in section 2.
