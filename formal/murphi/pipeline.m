-- ============================================================================
-- pipeline.m
-- Frame scheduler pipeline, cycle level
-- ============================================================================

-- One firing of "clock" is one proc clock edge.  Every register is computed
-- from the values before the edge, and the rule parameters are the inputs of
-- that cycle.  Frame numbers are left to the message-level model, so a packet
-- here is a header (chirp), one sample and an end (status).
--
-- Packet ids and clear epochs are only compared with each other, so they are
-- kept as ages: the link writes 0 and every stored one steps on when the link
-- ends a packet or the FIFO is cleared.  Values that nothing reads again
-- (the cube outside FILL and PASS, the cube and the taken ids once the engine
-- runs, the expected chirp beside an operation other than an end) are
-- undefined, so that equal futures give one state.

const
  NC          : 3;
  NR          : 1;
  FIFO_DEPTH  : 3;
  IDS         : 2;
  RING        : 4;
  READ_LIMIT  : 2;

type
  chirp_t   : 0..NC-1;
  addr_t    : 0..NC*NR;
  fifo_n_t  : 0..FIFO_DEPTH;
  slot_t    : 0..RING-1;
  ring_n_t  : 0..RING;
  ahead_t   : 0..FIFO_DEPTH+RING+4;
  id_t      : 0..IDS-1;
  bit_t     : 0..1;

  kind_t    : enum { HEADER, SAMPLE, FINISH };
  sched_t   : enum { HUNT, FILL, DROP, PASS };
  parse_t   : enum { EXPECT_HEADER, EXPECT_BODY };
  event_t   : enum { NO_EVENT, LINK_LOSS, LINK_RELEASE, PROC_RESET };
  op_t      : enum { OP_ENTRY, OP_RESTART, OP_DONE };

  -- id counts packets and epoch FIFO clears since the entry was written.
  -- ahead counts the entries ahead of this one that are still to be applied.
  entry_t : record
    kind  : kind_t;
    chirp : chirp_t;
    good  : boolean;
    id    : id_t;
    epoch : bit_t;
    ahead : ahead_t;
  end;

  stage_t : record
    valid : boolean;
    e     : entry_t;
  end;

  -- an operation, the expected chirp read by its compare stage and the
  -- state read by its decide stage
  op_stage_t : record
    valid     : boolean;
    op        : op_t;
    e         : entry_t;
    sched     : sched_t;
    hdr_chirp : chirp_t;
    expect    : chirp_t;
  end;

  write_t : record
    valid : boolean;
    addr  : addr_t;
    id    : id_t;
  end;

  state_t : record
    -- link side
    link_reset  : boolean;
    gen_next    : kind_t;
    gen_good    : boolean;
    gen_wait    : 0..5;
    in_flight   : ahead_t;

    -- link FIFO and the read side's synchronized write pointer
    fifo        : array [0..FIFO_DEPTH-1] of entry_t;
    fifo_n      : fifo_n_t;
    visible     : fifo_n_t;

    -- FIFO output and entry ring
    mem_out     : stage_t;
    ring        : array [slot_t] of entry_t;
    ring_write  : slot_t;
    ring_read   : slot_t;
    ring_count  : ring_n_t;

    -- events waiting for the operation stages
    restart_ev  : boolean;
    done_ev     : boolean;

    -- operations: compare, decide, apply; samples in step with them
    op_1        : op_stage_t;
    op_2        : op_stage_t;
    act         : op_stage_t;
    smp_1       : stage_t;
    smp_2       : stage_t;
    smp_3       : stage_t;

    -- state written by the apply stage
    sched       : sched_t;
    parse       : parse_t;
    hdr_chirp   : chirp_t;
    hdr_id      : id_t;
    expect      : chirp_t;
    write_addr  : addr_t;
    taken       : array [chirp_t] of id_t;
    applied     : bit_t;
    start_wait  : boolean;

    -- cube writer register and cube write stage
    write_1     : write_t;
    write_2     : write_t;
    cube        : array [0..NC*NR-1] of id_t;

    -- engine
    busy        : boolean;
  end;

var
  s : state_t;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function completing() : boolean;
begin
  return s.act.valid & s.act.op = OP_ENTRY & s.act.e.kind = FINISH
         & s.act.sched = FILL & !isundefined(s.expect) & s.expect = NC - 1;
end;

procedure clear_stage(var t : stage_t);
begin
  t.valid := false;
  undefine t.e;
end;

procedure clear_op(var t : op_stage_t);
begin
  undefine t;
  t.valid := false;
end;

procedure clear_write(var w : write_t);
begin
  w.valid := false;
  undefine w.addr;
  undefine w.id;
end;

function in_ring(t : state_t; i : slot_t) : boolean;
begin
  return (i + RING - t.ring_read) % RING < t.ring_count;
end;

function staged(t : state_t) : ahead_t;
var k : ahead_t;
begin
  k := 0;
  if t.smp_1.valid then k := k + 1; end;
  if t.smp_2.valid then k := k + 1; end;
  if t.smp_3.valid then k := k + 1; end;
  if t.op_1.valid & t.op_1.op = OP_ENTRY then k := k + 1; end;
  if t.op_2.valid & t.op_2.op = OP_ENTRY then k := k + 1; end;
  if t.act.valid & t.act.op = OP_ENTRY then k := k + 1; end;
  return k;
end;

procedure move_up(var e : entry_t; k : ahead_t);
begin
  assert e.ahead >= k "entry duplicated";
  e.ahead := e.ahead - k;
end;

-- k entries were applied, so every entry still on its way moves up by k
procedure retire(var n : state_t; k : ahead_t);
begin
  for i : 0..FIFO_DEPTH-1 do
    if i < n.fifo_n then move_up(n.fifo[i], k); end;
  end;
  if n.mem_out.valid then move_up(n.mem_out.e, k); end;
  for i : slot_t do
    if in_ring(n, i) then move_up(n.ring[i], k); end;
  end;
  if n.smp_1.valid then move_up(n.smp_1.e, k); end;
  if n.smp_2.valid then move_up(n.smp_2.e, k); end;
  if n.smp_3.valid then move_up(n.smp_3.e, k); end;
  if n.op_1.valid & n.op_1.op = OP_ENTRY then move_up(n.op_1.e, k); end;
  if n.op_2.valid & n.op_2.op = OP_ENTRY then move_up(n.op_2.e, k); end;
  if n.act.valid & n.act.op = OP_ENTRY then move_up(n.act.e, k); end;
  n.in_flight := n.in_flight - k;
end;

procedure age_id(var x : id_t);
begin
  if !isundefined(x) then
    x := (x + 1) % IDS;
  end;
end;

procedure age_epoch(var x : bit_t);
begin
  if !isundefined(x) then
    x := 1 - x;
  end;
end;

procedure age_entry(var e : entry_t; ids : boolean);
begin
  if ids then
    age_id(e.id);
  else
    age_epoch(e.epoch);
  end;
end;

-- the link ends a packet (ids) or the FIFO is cleared (epochs)
procedure age(var n : state_t; ids : boolean);
begin
  for i : 0..FIFO_DEPTH-1 do
    age_entry(n.fifo[i], ids);
  end;
  age_entry(n.mem_out.e, ids);
  for i : slot_t do
    age_entry(n.ring[i], ids);
  end;
  age_entry(n.smp_1.e, ids);
  age_entry(n.smp_2.e, ids);
  age_entry(n.smp_3.e, ids);
  age_entry(n.op_1.e, ids);
  age_entry(n.op_2.e, ids);
  age_entry(n.act.e, ids);
  if ids then
    age_id(n.hdr_id);
    age_id(n.write_1.id);
    age_id(n.write_2.id);
    for c : chirp_t do
      age_id(n.taken[c]);
    end;
    for i : 0..NC*NR-1 do
      age_id(n.cube[i]);
    end;
  else
    age_epoch(n.applied);
  end;
end;

procedure clear_ring(var n : state_t);
begin
  undefine n.ring;
  n.ring_write := 0;
  n.ring_read := 0;
  n.ring_count := 0;
end;

procedure leave_fill(var n : state_t; next : sched_t);
begin
  n.sched := next;
  undefine n.expect;
  undefine n.write_addr;
  undefine n.taken;
end;

-- ---------------------------------------------------------------------------
-- Clock edge
-- ---------------------------------------------------------------------------

ruleset link_write : boolean; pkt_chirp : chirp_t; pkt_good : boolean;
        sync : boolean; event : event_t; done : boolean;
        out_free : boolean do
rule "clock"
  -- inputs that cannot matter in this state take one value only
  (link_write | (pkt_chirp = 0 & pkt_good))
  -- an entry takes eight link cycles, so writes are at least six apart
  & (!link_write | s.gen_wait = 0)
  & (s.gen_next = HEADER | (pkt_chirp = 0 & pkt_good))
  & (!sync | s.visible < s.fifo_n)
  & (out_free | completing())
  & (s.busy | !done)
  -- the restart waits 1,024 cycles, long after its operation has applied
  & (event != LINK_RELEASE | (s.link_reset & !s.restart_ev & !s.op_1.valid & !s.op_2.valid
                              & !s.act.valid))
  & (event != LINK_LOSS | !s.link_reset)
==>
var n        : state_t;
    a        : op_stage_t;
    e        : entry_t;
    fill_in  : boolean;
    op_free  : boolean;
    head     : stage_t;
    take_ev  : boolean;
    take     : boolean;
    load     : op_stage_t;
    retired  : ahead_t;
begin
  n := s;
  fill_in := false;
  retired := 0;

  -- cube write lands
  if s.write_2.valid then
    assert !s.busy "cube written while the engine owns it";
    n.cube[s.write_2.addr] := s.write_2.id;
  end;
  n.write_2 := s.write_1;
  clear_write(n.write_1);

  -- apply stage: a sample is written at the port owner of this cycle
  if s.smp_3.valid then
    e := s.smp_3.e;
    assert e.epoch = s.applied "entry from before a FIFO clear decoded";
    assert e.ahead = retired "entry lost or applied out of order";
    retired := retired + 1;
    if s.parse != EXPECT_BODY then
      error "sample outside a packet";
    end;
    if s.sched = FILL then
      assert s.write_addr < NC * NR "cube address overrun";
      n.write_1.valid := true;
      n.write_1.addr := s.write_addr;
      n.write_1.id := e.id;
      n.write_addr := s.write_addr + 1;
    end;
  end;

  -- apply stage: an operation acts on the state its rules saw
  if s.act.valid then
    a := s.act;
    switch a.op
    case OP_RESTART:
      n.parse := EXPECT_HEADER;
      undefine n.hdr_chirp;
      undefine n.hdr_id;
      n.applied := 0;
      if a.sched = FILL then
        leave_fill(n, DROP);
      end;

    case OP_DONE:
      n.sched := HUNT;
      undefine n.taken;
      undefine n.cube;

    case OP_ENTRY:
      e := a.e;
      assert e.epoch = s.applied "entry from before a FIFO clear decoded";
      assert e.ahead = retired "entry lost or applied out of order";
      retired := retired + 1;
      switch e.kind
      case HEADER:
        if s.parse != EXPECT_HEADER then
          error "header inside a packet";
        end;
        n.parse := EXPECT_BODY;
        n.hdr_chirp := e.chirp;
        n.hdr_id := e.id;
        fill_in := e.chirp = 0 & a.sched != PASS;

      case SAMPLE:
        error "sample taken as an operation";

      case FINISH:
        if s.parse != EXPECT_BODY then
          error "packet end outside a packet";
        end;
        n.parse := EXPECT_HEADER;
        undefine n.hdr_chirp;
        undefine n.hdr_id;
        if a.sched = FILL then
          if !e.good | a.hdr_chirp != a.expect then
            leave_fill(n, DROP);
          else
            n.taken[s.expect] := s.hdr_id;
            if s.expect = NC - 1 then
              if out_free then
                n.sched := PASS;
                n.start_wait := true;
                undefine n.expect;
                undefine n.write_addr;
              else
                leave_fill(n, HUNT);
              end;
            else
              n.expect := s.expect + 1;
            end;
          end;
        end;
      end;
    end;
  end;

  if fill_in then
    n.sched := FILL;
    n.expect := 0;
    n.write_addr := 0;
    undefine n.taken;
    undefine n.cube;
  end;

  -- engine starts once the write broadcast is empty
  if s.busy then
    if done then
      n.busy := false;
      n.done_ev := true;
    end;
  elsif s.sched = PASS & s.start_wait & !s.write_1.valid & !s.write_2.valid then
    for i : 0..NC*NR-1 do
      assert !isundefined(s.cube[i]) "engine starts before its samples are written";
      assert s.cube[i] = s.taken[i / NR] "engine starts on a sample it did not take";
    end;
    n.busy := true;
    n.start_wait := false;
    undefine n.taken;
    undefine n.cube;
  end;

  -- compare and decide stages read the state left by the operations before
  n.act := s.op_2;
  if s.op_2.valid & s.op_2.op != OP_DONE then
    n.act.sched := s.sched;
  end;
  if s.op_2.valid & s.op_2.op = OP_ENTRY & !isundefined(s.hdr_chirp) then
    if s.op_2.e.kind = FINISH then n.act.hdr_chirp := s.hdr_chirp; end;
  end;
  n.op_2 := s.op_1;
  if s.op_1.valid & s.op_1.op = OP_ENTRY & !isundefined(s.expect) then
    if s.op_1.e.kind = FINISH then n.op_2.expect := s.expect; end;
  end;
  n.smp_3 := s.smp_2;
  n.smp_2 := s.smp_1;

  -- load: an event or an operation only when the first two stages hold none
  op_free := !s.op_1.valid & !s.op_2.valid;
  take_ev := op_free & (s.restart_ev | s.done_ev);
  clear_op(load);
  if take_ev then
    load.valid := true;
    if s.restart_ev then
      load.op := OP_RESTART;
      n.restart_ev := false;
    else
      load.op := OP_DONE;
      n.done_ev := false;
    end;
  end;

  -- Samples never wait, so a sample is taken beside an event.  A header or
  -- an end waits for free stages and behind an event.
  clear_stage(head);
  if s.ring_count > 0 then
    head.valid := true;
    head.e := s.ring[s.ring_read];
  end;
  take := head.valid & (head.e.kind = SAMPLE | (op_free & !take_ev));
  clear_stage(n.smp_1);
  if take then
    assert head.e.ahead = staged(s) "ring head is not the oldest entry";
    if head.e.kind = SAMPLE then
      n.smp_1 := head;
    else
      load.valid := true;
      load.op := OP_ENTRY;
      load.e := head.e;
    end;
  end;
  n.op_1 := load;

  -- entry ring: the FIFO output goes in at the write pointer and the load
  -- moves only the read pointer
  if take then
    n.ring_read := (s.ring_read + 1) % RING;
  end;
  if s.mem_out.valid then
    assert s.ring_count - (take ? 1 : 0) < RING "ring overflow";
    n.ring[s.ring_write] := s.mem_out.e;
    n.ring_write := (s.ring_write + 1) % RING;
  end;
  n.ring_count := s.ring_count + (s.mem_out.valid ? 1 : 0) - (take ? 1 : 0);
  for i : slot_t do
    if !in_ring(n, i) then
      undefine n.ring[i];
    end;
  end;

  -- FIFO read while the ring and the FIFO output hold at most two entries
  clear_stage(n.mem_out);
  if !s.link_reset & s.visible > 0
     & s.ring_count + (s.mem_out.valid ? 1 : 0) <= READ_LIMIT then
    n.mem_out.valid := true;
    n.mem_out.e := s.fifo[0];
    for i : 0..FIFO_DEPTH-2 do
      n.fifo[i] := s.fifo[i+1];
    end;
    undefine n.fifo[FIFO_DEPTH-1];
    n.fifo_n := s.fifo_n - 1;
    n.visible := s.visible - 1;
  end;

  -- write pointer synchronizer catches up with the writes before this edge
  if sync then
    n.visible := n.fifo_n;
  end;

  -- link writes the next word of its packet
  if s.gen_wait > 0 then
    n.gen_wait := s.gen_wait - 1;
  end;
  if link_write & !s.link_reset & n.fifo_n < FIFO_DEPTH then
    n.gen_wait := 5;
    e.kind := s.gen_next;
    e.epoch := 0;
    e.ahead := s.in_flight;
    n.in_flight := s.in_flight + 1;
    switch s.gen_next
    case HEADER:
      e.chirp := pkt_chirp;
      undefine e.good;
      e.id := 0;
      n.gen_good := pkt_good;
      n.gen_next := SAMPLE;
    case SAMPLE:
      undefine e.chirp;
      undefine e.good;
      e.id := 0;
      n.gen_next := FINISH;
    case FINISH:
      undefine e.chirp;
      e.good := s.gen_good;
      undefine e.id;
      undefine n.gen_good;
      n.gen_next := HEADER;
    end;
    n.fifo[n.fifo_n] := e;
    n.fifo_n := n.fifo_n + 1;
    if e.kind = FINISH then
      age(n, true);
    end;
  end;

  if retired > 0 then
    retire(n, retired);
  end;

  -- A restart or reset clears the FIFO, its output and the ring pointers
  -- after the load of this cycle.  A restart's operation follows every entry
  -- already taken.
  if event = LINK_LOSS | event = PROC_RESET then
    n.link_reset := true;
    undefine n.fifo;
    n.fifo_n := 0;
    n.visible := 0;
    clear_stage(n.mem_out);
    clear_ring(n);
    n.gen_next := HEADER;
    undefine n.gen_good;
    age(n, false);
    n.restart_ev := true;
  end;

  -- a proc reset also empties every stage
  if event = PROC_RESET then
    n.applied := 0;
    clear_op(n.op_1);
    clear_op(n.op_2);
    clear_op(n.act);
    clear_stage(n.smp_1);
    clear_stage(n.smp_2);
    clear_stage(n.smp_3);
    n.done_ev := false;
    n.parse := EXPECT_HEADER;
    undefine n.hdr_chirp;
    undefine n.hdr_id;
    clear_write(n.write_1);
    clear_write(n.write_2);
    n.busy := false;
    n.start_wait := false;
    leave_fill(n, HUNT);
  end;
  if event = LINK_LOSS | event = PROC_RESET then
    n.in_flight := staged(n);
  end;
  if event = LINK_RELEASE then
    n.link_reset := false;
  end;
  if n.sched = HUNT | n.sched = DROP then
    undefine n.cube;
  end;

  s := n;
end;
end;

-- ---------------------------------------------------------------------------
-- Start and properties
-- ---------------------------------------------------------------------------

startstate
begin
  undefine s;
  s.link_reset := false;
  s.gen_next := HEADER;
  s.gen_wait := 0;
  s.in_flight := 0;
  s.fifo_n := 0;
  s.visible := 0;
  clear_stage(s.mem_out);
  clear_ring(s);
  s.restart_ev := false;
  s.done_ev := false;
  clear_op(s.op_1);
  clear_op(s.op_2);
  clear_op(s.act);
  clear_stage(s.smp_1);
  clear_stage(s.smp_2);
  clear_stage(s.smp_3);
  s.sched := HUNT;
  s.parse := EXPECT_HEADER;
  s.applied := 0;
  s.start_wait := false;
  clear_write(s.write_1);
  clear_write(s.write_2);
  s.busy := false;
end;

invariant "ring pointers agree with the occupancy"
  (s.ring_read + s.ring_count) % RING = s.ring_write;

invariant "every ring slot in use holds an entry"
  forall i : slot_t do in_ring(s, i) -> !isundefined(s.ring[i].kind) end;

liveness "a frame can always reach the engine" s.busy;

cover "engine waits for the write broadcast"   s.sched = PASS & !s.busy & s.start_wait & s.write_2.valid;
cover "restart while the engine runs"          s.link_reset & s.busy;
cover "FIFO full behind a stale pointer"       s.fifo_n = FIFO_DEPTH & s.visible < s.fifo_n;
cover "header waits behind an operation"       s.ring_count > 0 & s.ring[s.ring_read].kind = HEADER
                                               & (s.op_1.valid | s.op_2.valid);
cover "sample taken beside an event"           s.smp_1.valid & s.op_1.valid & s.op_1.op != OP_ENTRY;
cover "ring holds three entries"               s.ring_count = 3;
cover "ring entries across the wrap"           s.ring_read + s.ring_count > RING;
