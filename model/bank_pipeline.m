-- ----------------------------------------------------------------------
-- bank_pipeline.m  Context bank state pipeline, cycle by cycle
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

const
  CONNS          : 2;
  PSN_SPACE      : 8;
  PSN_HALF       : 4;
  START_PSN      : 6;
  MESSAGES       : 5;
  CONN0_MESSAGES : 5;
  CONN1_MESSAGES : 1;
  CONN1_LONG     : 0;
  SLOTS          : 4;
  PARK_SLOTS     : 2;
  REQ_DEPTH      : 2;
  BUF_DEPTH      : 2;
  CONT_DEPTH     : 6;
  ACKS           : 2;
  TIMERS         : false;
  CLOSE          : false;
  PROVE_LIVENESS : true;
  RETRY_LIMIT    : 1;
  RNR_LIMIT      : 1;

  -- true gives the RNR retry limit the meaning of InfiniBand's code 7,
  -- retries without limit.  RNR_LIMIT then stands for 7, the all-ones
  -- value of the engine's 3-bit count.
  RNR_UNLIMITED  : false;

  -- Hold a connection's events while an event of it that can move the
  -- ring head is in B1 to B3.  False gives the pipeline without the hold.
  HEAD_HOLD      : true;

  -- Keep a ring reader back while any event of its connection is in B1 to
  -- B3, so it computes on the words read in B0 without forwarding.
  READER_WAIT    : true;

  -- An open marks the requests of its connection that wait in the request
  -- queue, and B2 drops a marked request as one of a closed connection.
  -- False lets the opened connection number them.
  OPEN_MARK      : true;

type
  conn_t       : 0..CONNS-1;
  psn_t        : 0..PSN_SPACE-1;
  msg_t        : 0..MESSAGES-1;
  msg_count_t  : 0..MESSAGES;
  slot_t       : 0..SLOTS-1;
  fill_t       : 0..SLOTS;
  half_t       : 0..1;
  offset_t     : 0..1;
  length_t     : 1..2;
  park_t       : 0..PARK_SLOTS-1;
  park_fill_t  : 0..PARK_SLOTS;
  queue_t      : 0..REQ_DEPTH-1;
  queue_fill_t : 0..REQ_DEPTH;
  buf_t        : 0..BUF_DEPTH-1;
  buf_fill_t   : 0..BUF_DEPTH;
  cont_t       : 0..CONT_DEPTH-1;
  cont_fill_t  : 0..CONT_DEPTH;

  timer_t  : enum { TIMER_OFF, TIMER_ACK, TIMER_RNR };
  status_t : enum { CPL_OK, CPL_RETRY, CPL_RNR, CPL_FLUSHED, CPL_NOT_OPEN };
  kind_t   : enum { EV_REQ, EV_PARKED, EV_ACK, EV_NAK, EV_RNR, EV_FLUSH,
                    EV_EXPIRY, EV_RESUME, EV_DONE, EV_FETCH, EV_CLOSE, EV_OPEN };
  source_t : enum { SRC_NONE, SRC_REQ, SRC_ACK, SRC_PARK, SRC_CONT,
                    SRC_EXPIRY, SRC_RESUME, SRC_REGEN, SRC_CFG };
  regen_op_t : enum { REGEN_FETCH, REGEN_DONE };

  packet_t : record
    message : msg_t;
    offset  : offset_t;
  end;

  -- Send state and the connection's timer half word
  state_t : record
    next_psn   : psn_t;
    oldest_psn : psn_t;
    retry_left : 0..RETRY_LIMIT;
    rnr_left   : 0..RNR_LIMIT;
    head       : slot_t;
    count      : fill_t;
    open       : boolean;
    replaying  : boolean;
    parked     : boolean;
    failed     : boolean;
    pending    : boolean;
    timer      : timer_t;
  end;

  event_t : record
    kind   : kind_t;
    conn   : conn_t;
    packet : packet_t;
    psn    : psn_t;
    word   : half_t;
    status : status_t;
    slot   : slot_t;
    kept   : boolean;
    marked : boolean;
    resume : boolean;
    follow : boolean;
  end;

  -- cont marks a continuation, chain a pass that leaves one, follow a pass
  -- that may start a rewind and offers the record reads behind it, both
  -- found in B1
  stage_t : record
    valid : boolean;
    event : event_t;
    state : state_t;
    ring  : array [half_t] of msg_t;
    cont   : boolean;
    chain  : boolean;
    follow : boolean;
  end;

  written_t : record
    valid : boolean;
    conn  : conn_t;
    state : state_t;
  end;

  -- one record waiting for its ring word
  buffer_entry_t : record
    conn  : conn_t;
    slot  : slot_t;
    data  : msg_t;
    fill  : boolean;
  end;

  -- flag: a request of the connection was refused while this entry was
  -- its youngest
  park_entry_t : record
    conn     : conn_t;
    packet   : packet_t;
    ready    : boolean;
    inflight : boolean;
    flag     : boolean;
  end;

  rewind_t : record
    conn    : conn_t;
    restart : psn_t;
    next    : psn_t;
    slot    : slot_t;
    message : msg_t;
    take    : boolean;
  end;

  regen_req_t : record
    op   : regen_op_t;
    conn : conn_t;
    slot : slot_t;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  -- macros and flops
  state_mem   : array [conn_t] of state_t;
  ring_mem    : array [conn_t] of array [half_t] of array [half_t] of msg_t;
  head_word   : array [conn_t] of half_t;
  armed       : array [conn_t] of boolean;
  pend        : array [conn_t] of boolean;
  credit      : 0..1;

  -- pipeline
  b1          : stage_t;
  b2          : stage_t;
  b3          : written_t;
  b3_event    : event_t;
  written     : written_t;

  -- ring write buffer; a fill read of the head entry's word, whose write
  -- takes the port in the next cycle
  buffer      : array [buf_t] of buffer_entry_t;
  buffer_fill : buf_fill_t;
  fill_valid  : boolean;
  fill_other  : msg_t;

  -- lower record of a NAK's first pass from the upper one, for the rewind
  -- of its continuation
  kept_busy   : boolean;
  kept_msg    : msg_t;

  -- queues
  req_queue   : array [queue_t] of packet_t;
  req_conn    : array [queue_t] of conn_t;
  req_marked  : array [queue_t] of boolean;
  req_resume  : array [queue_t] of boolean;
  req_fill    : queue_fill_t;
  ack_valid   : boolean;
  ack_event   : event_t;
  park        : array [park_t] of park_entry_t;
  park_fill   : park_fill_t;
  cont        : array [cont_t] of event_t;
  cont_fill   : cont_fill_t;
  expiry_valid: boolean;
  expiry_conn : conn_t;
  regen_valid : boolean;
  regen_req   : regen_req_t;
  cfg_valid   : boolean;
  cfg_open    : boolean;
  closed_once : boolean;
  opened_once : boolean;
  reopened    : boolean;

  -- regenerator
  rewind_valid: boolean;
  rewind      : rewind_t;
  replay_on   : boolean;
  replay      : rewind_t;
  replay_psn  : psn_t;
  fetching    : boolean;
  -- record store of the replay, by slot
  expected    : array [slot_t] of boolean;
  expect_conn : conn_t;
  taken       : array [slot_t] of msg_t;
  -- record store of the queued rewind, by slot
  queued_due  : array [slot_t] of boolean;
  queued_kept : array [slot_t] of msg_t;

  -- send pipeline; a refused packet waits to be offered again
  offered     : array [conn_t] of msg_count_t;
  acks_left   : 0..ACKS;
  offer_off   : array [conn_t] of offset_t;
  refused     : array [conn_t] of boolean;
  refused_at  : array [conn_t] of packet_t;

  -- reference: the state as every earlier event left it, in issue order
  shadow      : array [conn_t] of state_t;
  shadow_ring : array [conn_t] of array [slot_t] of msg_t;

  -- connection of a resumed packet that B0 takes in this cycle, set only
  -- while the cycle runs
  b0_resume   : boolean;
  b0_conn     : conn_t;

  -- observed outputs
  header_next : array [conn_t] of psn_t;
  completed   : array [conn_t] of msg_count_t;
  held        : array [conn_t] of boolean;
  error_seen  : array [conn_t] of boolean;

-- ----------------------------------------------------------------------
-- Workload: connection 0 sends one-packet messages, connection 1 sends
-- one two-packet message, message CONN1_LONG.
-- ----------------------------------------------------------------------

function messages(c: conn_t): msg_count_t;
begin
  if c = 0 then return CONN0_MESSAGES; else return CONN1_MESSAGES; endif;
end;

function length(c: conn_t; m: msg_t): length_t;
begin
  if c = 1 & m = CONN1_LONG then return 2; else return 1; endif;
end;

function packets(c: conn_t): 0..2*MESSAGES;
var n: 0..2*MESSAGES;
begin
  n := 0;
  for i: msg_t do
    if i < messages(c) then n := n + length(c, i); endif;
  endfor;
  return n;
end;

function first_psn(c: conn_t; m: msg_t): psn_t;
var p: 0..16;
begin
  p := START_PSN;
  for i: msg_t do
    if i < m then p := p + length(c, i); endif;
  endfor;
  return p % PSN_SPACE;
end;

-- ----------------------------------------------------------------------
-- PSN arithmetic
-- ----------------------------------------------------------------------

function psn_add(a: psn_t; b: 0..PSN_SPACE): psn_t;
begin
  return (a + b) % PSN_SPACE;
end;

function psn_sub(a: psn_t; b: 0..PSN_SPACE): psn_t;
begin
  return (a + PSN_SPACE - b) % PSN_SPACE;
end;

function distance(a: psn_t; b: psn_t): psn_t;
begin
  return (b + PSN_SPACE - a) % PSN_SPACE;
end;

function at_or_before(a: psn_t; b: psn_t): boolean;
begin
  return distance(a, b) < PSN_HALF;
end;

function last_psn(c: conn_t; m: msg_t): psn_t;
begin
  return psn_add(first_psn(c, m), length(c, m) - 1);
end;

function holds_psn(c: conn_t; m: msg_t; p: psn_t): boolean;
begin
  return distance(first_psn(c, m), p) < length(c, m);
end;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

function same_state(a: state_t; b: state_t): boolean;
begin
  return a.next_psn = b.next_psn & a.oldest_psn = b.oldest_psn &
         a.retry_left = b.retry_left & a.rnr_left = b.rnr_left &
         a.head = b.head & a.count = b.count & a.open = b.open &
         a.replaying = b.replaying & a.parked = b.parked &
         a.failed = b.failed & a.pending = b.pending & a.timer = b.timer;
end;

function reads_state(k: kind_t): boolean;
begin
  return k != EV_FETCH;
end;

function reads_ring(k: kind_t): boolean;
begin
  return k = EV_ACK | k = EV_NAK | k = EV_RNR | k = EV_FLUSH | k = EV_EXPIRY |
         k = EV_RESUME | k = EV_DONE | k = EV_FETCH;
end;

-- Events that can move the ring head or leave a continuation
function mover(k: kind_t): boolean;
begin
  return k = EV_ACK | k = EV_NAK | k = EV_RNR | k = EV_FLUSH | k = EV_EXPIRY |
         k = EV_DONE | k = EV_CLOSE | k = EV_OPEN;
end;

function blocked(c: conn_t): boolean;
begin
  if !HEAD_HOLD then return false; endif;
  return (b1.valid & b1.event.conn = c & mover(b1.event.kind)) |
         (b2.valid & b2.event.conn = c & mover(b2.event.kind)) |
         (b3.valid & b3.conn = c & mover(b3_event.kind));
end;

-- A state reader of the connection in B1 to B3
function near(c: conn_t): boolean;
begin
  if !READER_WAIT then return false; endif;
  return (b1.valid & b1.event.conn = c & reads_state(b1.event.kind)) |
         (b2.valid & b2.event.conn = c & reads_state(b2.event.kind)) |
         (b3.valid & b3.conn = c);
end;

-- Room for a ring reader: the buffer drains, and the cycle after a fill
-- read belongs to the write.
function reader_room(): boolean;
begin
  return buffer_fill < BUF_DEPTH & !fill_valid;
end;

-- A sequence-error NAK's pass or continuation takes the write cycle too,
-- and the fill read is made again.
function nak_room(k: kind_t): boolean;
begin
  return reader_room() | (k = EV_NAK & buffer_fill < BUF_DEPTH);
end;

-- Kind of the continuation that would issue in this cycle
function cont_kind(): kind_t;
begin
  if cont_fill > 0 then return cont[0].kind; endif;
  if b2.chain then return b2.event.kind; endif;
  return EV_FETCH;
end;

function requests_in_flight(): 0..2;
var n: 0..2;
begin
  n := 0;
  if b1.valid & (b1.event.kind = EV_REQ | b1.event.kind = EV_PARKED) then n := n + 1; endif;
  if b2.valid & (b2.event.kind = EV_REQ | b2.event.kind = EV_PARKED) then n := n + 1; endif;
  return n;
end;

function park_find(c: conn_t; p: packet_t): park_fill_t;
var found: park_fill_t;
begin
  found := PARK_SLOTS;
  for i: park_t do
    if i < park_fill & found = PARK_SLOTS then
      if park[i].conn = c & park[i].packet.message = p.message &
         park[i].packet.offset = p.offset then
        found := i;
      endif;
    endif;
  endfor;
  return found;
end;

function park_has(c: conn_t): boolean;
var r: boolean;
begin
  r := false;
  for i: park_t do
    if i < park_fill then
      if park[i].conn = c then r := true; endif;
    endif;
  endfor;
  return r;
end;

function youngest_flagged(c: conn_t): boolean;
var r: boolean;
begin
  r := false;
  for i: park_t do
    if i < park_fill then
      if park[i].conn = c then r := park[i].flag; endif;
    endif;
  endfor;
  return r;
end;

-- Dropping is kept in the parked bit and the youngest entry's flag, as
-- the bank keeps it, in the error state as well.
function dropping(c: conn_t; st: state_t): boolean;
begin
  return st.parked & (!park_has(c) | youngest_flagged(c));
end;

-- A resumed packet of the connection behind B2, in the request queue or
-- in B0 and B1
function resume_behind(c: conn_t): boolean;
begin
  return (exists j: queue_t do j < req_fill & req_conn[j] = c & req_resume[j] endexists) |
         (b0_resume & b0_conn = c) |
         (b1.valid & b1.event.kind = EV_REQ & b1.event.conn = c & b1.event.resume);
end;

-- Packets refused and not yet through B2 again
function refusal_open(c: conn_t): boolean;
begin
  return refused[c] | resume_behind(c) |
         (b2.valid & b2.event.kind = EV_REQ & b2.event.conn = c & b2.event.resume);
end;

-- Any request of the connection not yet numbered, parked or dropped
function request_waiting(c: conn_t): boolean;
begin
  return (exists j: queue_t do j < req_fill & req_conn[j] = c endexists) |
         (b1.valid & (b1.event.kind = EV_REQ | b1.event.kind = EV_PARKED) & b1.event.conn = c) |
         (b2.valid & (b2.event.kind = EV_REQ | b2.event.kind = EV_PARKED) & b2.event.conn = c) |
         park_has(c);
end;

function park_eligible(i: park_t): boolean;
var ok: boolean;
begin
  if !(i < park_fill) then return false; endif;
  if !park[i].ready | park[i].inflight then return false; endif;
  ok := true;
  for j: park_t do
    if j < i & park[j].conn = park[i].conn & !park[j].inflight then
      ok := false;
    endif;
  endfor;
  return ok;
end;

function resume_in_flight(c: conn_t): boolean;
begin
  return (b1.valid & b1.event.kind = EV_RESUME & b1.event.conn = c) |
         (b2.valid & b2.event.kind = EV_RESUME & b2.event.conn = c);
end;

function eligible(s: source_t; i: 0..1): boolean;
begin
  -- A queued continuation goes first, then one that B2 leaves in this
  -- cycle, and nothing else issues meanwhile.  Neither waits for its
  -- parent, whose write B1 forwards.
  if cont_fill > 0 | (b2.valid & (b2.chain | b2.follow)) then
    return (s = SRC_CONT & i = 0 & nak_room(cont_kind())) | (s = SRC_NONE & i = 0);
  endif;
  switch s
  case SRC_NONE:
    return i = 0;
  case SRC_REQ:
    return i = 0 & req_fill > 0 & !blocked(req_conn[0]) &
           buffer_fill + requests_in_flight() < BUF_DEPTH;
  case SRC_ACK:
    return i = 0 & ack_valid & !blocked(ack_event.conn) & !near(ack_event.conn) & nak_room(ack_event.kind);
  case SRC_PARK:
    return i < PARK_SLOTS & park_eligible(i) & !blocked(park[i].conn) &
           buffer_fill + requests_in_flight() < BUF_DEPTH;
  case SRC_CONT:
    return false;
  case SRC_EXPIRY:
    return i = 0 & expiry_valid & !blocked(expiry_conn) & !near(expiry_conn) & reader_room();
  case SRC_RESUME:
    return pend[i] & credit > 0 & !resume_in_flight(i) & !blocked(i) & !near(i) & reader_room();
  case SRC_REGEN:
    return i = 0 & regen_valid & !blocked(regen_req.conn) & !near(regen_req.conn) & reader_room();
  case SRC_CFG:
    return i = 0 & cfg_valid & !blocked(1) & buffer_fill < BUF_DEPTH;
  endswitch;
end;

-- ----------------------------------------------------------------------
-- Outputs, checked as they leave
-- ----------------------------------------------------------------------

-- B2 working values
var
  s      : state_t;
  e      : event_t;
  rd     : array [half_t] of msg_t;
  cont_new_valid : boolean;
  cont_new : event_t;
  use_kept : boolean;
  pass_cont : boolean;

procedure complete(c: conn_t; m: msg_t; status: status_t; acked: psn_t);
begin
  assert m = completed[c] "completion out of message order";
  assert s.open | status = CPL_FLUSHED | status = CPL_NOT_OPEN
    "closed connection completes a message without status 3 or 4";
  if status = CPL_OK then
    assert at_or_before(last_psn(c, m), acked) "success for a message not acknowledged";
  endif;
  if status = CPL_RETRY | status = CPL_RNR then
    assert !(RNR_UNLIMITED & status = CPL_RNR) "RNR exhaustion of a count without limit";
    assert !error_seen[c] "second error completion";
    error_seen[c] := true;
  endif;
  completed[c] := completed[c] + 1;
end;

procedure new_header(c: conn_t; p: psn_t; k: packet_t);
begin
  assert !(c = 1 & reopened) "opened connection numbers a packet of the closed one";
  assert p = header_next[c] "new header PSN not the next in order";
  assert holds_psn(c, k.message, p) & distance(first_psn(c, k.message), p) = k.offset
    "new header differs from the request numbering";
  assert !((rewind_valid & rewind.conn = c) | (replay_on & replay.conn = c))
    "new header during a rewind of its connection";
  header_next[c] := psn_add(p, 1);
end;

procedure notice_hold(c: conn_t);
begin
  assert !held[c] "hold notice for a held connection";
  held[c] := true;
end;

procedure notice_release(c: conn_t);
begin
  assert held[c] "release notice without a hold";
  assert !refusal_open(c) "release while refused packets wait";
  for i: park_t do
    if i < park_fill then
      assert park[i].conn != c "release while requests remain parked";
    endif;
  endfor;
  held[c] := false;
end;

-- The send pipeline takes the refused packet as the one to offer again,
-- also after it has issued the close of the connection, which waits for it.
procedure notice_refuse(c: conn_t; k: packet_t);
begin
  assert !refused[c] "refuse notice while refused packets wait";
  refused[c] := true;
  refused_at[c] := k;
end;

-- ----------------------------------------------------------------------
-- B2 compute
-- ----------------------------------------------------------------------

-- A record that the pass uses must be the one last written there.
procedure check_record(h: half_t);
begin
  assert !isundefined(rd[h]) & !isundefined(shadow_ring[e.conn][e.word * 2 + h]) "record read before it was written";
  assert rd[h] = shadow_ring[e.conn][e.word * 2 + h] "ring word read differs from the last record written";
end;

-- The record reads behind a rewind: the head's word first, then the other.
-- The regenerator keeps records by slot, so their order only decides when
-- each arrives.
function follow_read(parent: event_t; n: half_t): event_t;
var r: event_t;
begin
  r := parent;
  r.kind := EV_FETCH;
  r.kept := false;
  r.follow := true;
  undefine r.status;
  undefine r.psn;
  undefine r.packet;
  undefine r.slot;
  if n = 1 then r.word := 1 - parent.word; endif;
  return r;
end;

-- A slot that holds a record after the head
function later(st: state_t; slot: slot_t): boolean;
var distance: 0..SLOTS-1;
begin
  distance := (slot + SLOTS - st.head) % SLOTS;
  return distance != 0 & distance < st.count;
end;

-- A record sent behind a rewind is kept only for a rewind that took its
-- bank's records, and only for a slot that its replay uses.
procedure deliver(c: conn_t; slot: slot_t; m: msg_t);
begin
  if rewind_valid & rewind.take & rewind.conn = c & queued_due[slot] then
    queued_kept[slot] := m;
    queued_due[slot] := false;
  elsif expected[slot] & expect_conn = c then
    taken[slot] := m;
    expected[slot] := false;
  endif;
end;

procedure continue_with(k: kind_t; st: status_t);
begin
  cont_new_valid := true;
  cont_new := e;
  cont_new.kind := k;
  cont_new.status := st;
  cont_new.word := s.head / 2;
  cont_new.kept := false;
  cont_new.follow := false;
end;

procedure record_write(c: conn_t; slot: slot_t; m: msg_t);
begin
  shadow_ring[c][slot] := m;
  assert buffer_fill < BUF_DEPTH "ring write buffer overrun";
  buffer[buffer_fill].conn := c;
  buffer[buffer_fill].slot := slot;
  buffer[buffer_fill].data := m;
  if slot % 2 = 1 then
    buffer[buffer_fill].fill := s.count > 0;
  else
    buffer[buffer_fill].fill := s.count = SLOTS - 1;
  endif;
  buffer_fill := buffer_fill + 1;
end;

function no_records(): boolean;
begin
  for k: slot_t do
    if expected[k] | !isundefined(taken[k]) then return false; endif;
  endfor;
  return true;
end;

procedure start_rewind();
var m: msg_t;
begin
  assert credit > 0 "rewind without a credit";
  assert !rewind_valid "rewind queue overrun";
  if use_kept then
    assert !isundefined(kept_msg) & kept_msg = shadow_ring[e.conn][s.head]
      "kept record differs from the last record written";
    m := kept_msg;
  else
    if HEAD_HOLD then
      assert s.head / 2 = e.word "rewind record read from the wrong ring word";
    endif;
    check_record(s.head % 2);
    m := rd[s.head % 2];
  endif;
  assert holds_psn(e.conn, m, s.oldest_psn) "rewind record does not hold the restart PSN";
  credit := credit - 1;
  rewind_valid := true;
  rewind.conn := e.conn;
  rewind.restart := s.oldest_psn;
  rewind.next := s.next_psn;
  rewind.slot := s.head;
  rewind.message := m;
  -- The descriptor takes the records that the bank sends behind it into
  -- the queue's own store, unless another bank's rewind is ahead of it
  -- (rule "rewind behind another bank's").
  rewind.take := true;
  for k: slot_t do
    assert isundefined(queued_kept[k]) "queued store not empty at a rewind";
    queued_due[k] := later(s, k);
  endfor;
  s.replaying := true;
  s.pending := false;
  pend[e.conn] := false;
end;

procedure exhaust(st: status_t);
begin
  s.failed := true;
  s.timer := TIMER_OFF;
  s.pending := false;
  s.replaying := false;
  pend[e.conn] := false;
  assert s.count > 0 "exhaustion with an empty ring";
  continue_with(EV_FLUSH, st);
end;

-- A rewind decided outside a replay takes its count now.
procedure decide_rewind(rnr: boolean);
begin
  if rnr & s.rnr_left = 0 & !RNR_UNLIMITED then
    exhaust(CPL_RNR);
  elsif !rnr & s.retry_left = 0 then
    exhaust(CPL_RETRY);
  else
    -- an RNR count without limit stays at 0
    if rnr then
      if s.rnr_left > 0 then s.rnr_left := s.rnr_left - 1; endif;
    else
      s.retry_left := s.retry_left - 1;
    endif;
    s.timer := TIMER_OFF;
    if credit > 0 then
      start_rewind();
    else
      s.pending := true;
      pend[e.conn] := true;
    endif;
  endif;
end;

-- One pass of an acknowledgment over the ring word that it read
procedure acknowledge();
var target: psn_t;
var accept: boolean;
var more: boolean;
var stop: boolean;
var index: 0..2;
var m: msg_t;
begin
  if e.kind = EV_ACK then
    target := e.psn;
    accept := distance(psn_sub(s.oldest_psn, 1), e.psn) <= distance(psn_sub(s.oldest_psn, 1), psn_sub(s.next_psn, 1));
  else
    target := psn_sub(e.psn, 1);
    accept := distance(s.oldest_psn, e.psn) < distance(s.oldest_psn, s.next_psn);
  endif;
  if !s.open | s.failed | !accept then return; endif;

  if HEAD_HOLD then
    assert s.count = 0 | s.head / 2 = e.word "ring word read is not the head's word";
  endif;

  -- retire within the word read
  more := false;
  stop := false;
  index := s.head % 2;
  for k: half_t do
    if !stop then
      if s.count = 0 then
        stop := true;
      elsif index > 1 then
        more := true;
        stop := true;
      else
        check_record(index);
        m := rd[index];
        if at_or_before(last_psn(e.conn, m), target) then
          complete(e.conn, m, CPL_OK, target);
          s.head := (s.head + 1) % SLOTS;
          s.count := s.count - 1;
          index := index + 1;
        else
          stop := true;
        endif;
      endif;
    endif;
  endfor;
  if !stop & s.count > 0 then more := true; endif;

  -- A NAK continuation that holds the kept record and retires its whole
  -- word has left only that record, which then holds the restart PSN.
  if more & pass_cont & e.kind = EV_NAK then
    if e.kept then
      more := false;
      use_kept := true;
    endif;
  endif;

  if psn_add(target, 1) != s.oldest_psn then
    s.retry_left := RETRY_LIMIT;
    s.rnr_left := RNR_LIMIT;
  endif;
  s.oldest_psn := psn_add(target, 1);

  if more then
    continue_with(e.kind, CPL_OK);
    return;
  endif;

  -- final pass
  switch e.kind
  case EV_ACK:
    if !s.replaying & !s.pending then
      if s.oldest_psn = s.next_psn then
        s.timer := TIMER_OFF;
      elsif s.timer != TIMER_RNR then
        s.timer := TIMER_ACK;
      endif;
    endif;
  case EV_NAK:
    if s.replaying | s.pending then
      s.pending := true;
    else
      decide_rewind(false);
    endif;
  case EV_RNR:
    if s.replaying | s.pending then
      s.pending := true;
    else
      s.timer := TIMER_RNR;
    endif;
  endswitch;
end;

procedure flush_pass();
var index: 0..2;
var first: boolean;
begin
  if HEAD_HOLD then
    assert s.head / 2 = e.word "flush read the wrong ring word";
  endif;
  index := s.head % 2;
  first := true;
  for k: half_t do
    if s.count > 0 & index <= 1 then
      check_record(index);
      if first then
        complete(e.conn, rd[index], e.status, s.oldest_psn);
      else
        complete(e.conn, rd[index], CPL_FLUSHED, s.oldest_psn);
      endif;
      first := false;
      s.head := (s.head + 1) % SLOTS;
      s.count := s.count - 1;
      index := index + 1;
    endif;
  endfor;
  if s.count > 0 then
    continue_with(EV_FLUSH, CPL_FLUSHED);
  elsif !s.open then
    cfg_valid := false;
  endif;
end;

procedure issue(c: conn_t; k: packet_t);
begin
  new_header(c, s.next_psn, k);
  s.next_psn := psn_add(s.next_psn, 1);
  if k.offset = 0 then
    record_write(c, (s.head + s.count) % SLOTS, k.message);
    s.count := s.count + 1;
  endif;
  if s.timer = TIMER_OFF then
    s.timer := TIMER_ACK;
  endif;
end;

procedure park_remove(i: park_t);
begin
  for j: park_t do
    if j >= i & j + 1 < park_fill then park[j] := park[j + 1]; endif;
  endfor;
  undefine park[park_fill - 1];
  park_fill := park_fill - 1;
end;

procedure park_add(c: conn_t; k: packet_t);
begin
  assert park_fill < PARK_SLOTS "park overrun";
  park[park_fill].conn := c;
  park[park_fill].packet := k;
  park[park_fill].ready := false;
  park[park_fill].inflight := false;
  park[park_fill].flag := false;
  park_fill := park_fill + 1;
end;

procedure park_flag_youngest(c: conn_t);
var young: park_fill_t;
begin
  young := PARK_SLOTS;
  for j: park_t do
    if j < park_fill then
      if park[j].conn = c then young := j; endif;
    endif;
  endfor;
  if young < PARK_SLOTS then park[young].flag := true; endif;
end;

procedure request(i: park_fill_t);
var c: conn_t;
var k: packet_t;
var first: boolean;
var flushing: boolean;
var wait: boolean;
var oldest: boolean;
var marked: boolean;
var resume: boolean;
var flagged: boolean;
begin
  c := e.conn;
  k := e.packet;
  first := k.offset = 0;
  flushing := !s.open | s.failed;

  if e.kind = EV_REQ then
    marked := e.marked;
    resume := e.resume;

    -- dropped until a resumed packet arrives
    if dropping(c, s) & !resume then
      assert refused[c] | resume_behind(c) "request dropped that is not offered again";
      return;
    endif;

    if flushing then
      wait := park_has(c);
    else
      wait := s.replaying | s.pending | park_has(c) | (first & s.count = SLOTS);
    endif;
    assert !(marked & wait) "marked request parks";

    if wait & park_fill = PARK_SLOTS then
      assert s.open "request of a closed connection refused";
      park_flag_youngest(c);
      s.parked := true;
      notice_refuse(c, k);
    elsif wait then
      park_add(c, k);
      if !s.parked | resume then notice_hold(c); endif;
      s.parked := true;
    else
      if flushing | marked then
        -- Requests of a flushed connection complete at their first packet.
        if first then
          if s.open & !marked then
            complete(c, k.message, CPL_FLUSHED, s.oldest_psn);
          else
            complete(c, k.message, CPL_NOT_OPEN, s.oldest_psn);
          endif;
        endif;
      else
        issue(c, k);
      endif;
      if resume then s.parked := false; endif;
    endif;
    return;
  endif;

  -- parked entry
  assert i < PARK_SLOTS "parked event lost its entry";
  oldest := true;
  for j: park_t do
    if j < i & park[j].conn = c then oldest := false; endif;
  endfor;
  if flushing then
    wait := !oldest;
  else
    wait := !oldest | s.replaying | s.pending | (first & s.count = SLOTS);
  endif;
  if wait then
    park[i].ready := false;
    park[i].inflight := false;
    return;
  endif;
  flagged := park[i].flag;
  park_remove(i);
  if flushing then
    if first then complete(c, k.message, CPL_FLUSHED, s.oldest_psn); endif;
  else
    issue(c, k);
  endif;

  -- The last entry keeps its connection held, without a release, when
  -- requests were refused behind it.
  if !park_has(c) & !flagged then
    s.parked := false;
    notice_release(c);
  endif;
end;

procedure b2_compute(expired: boolean);
var i: park_fill_t;
begin
  e := b2.event;
  s := b2.state;
  rd := b2.ring;
  cont_new_valid := false;
  use_kept := false;
  pass_cont := b2.cont;

  -- data checks against the reference. A record read behind a rewind can
  -- miss the write of a request issued between its parent and it, which
  -- parks, so it relies on the ring fields and the replay flag alone.
  if reads_state(e.kind) then
    assert same_state(s, shadow[e.conn]) "event computes on a stale state";
  elsif e.follow then
    assert s.head = shadow[e.conn].head & s.count = shadow[e.conn].count &
           s.replaying = shadow[e.conn].replaying "record read on a stale ring state";
  endif;

  switch e.kind
  case EV_REQ, EV_PARKED:
    if e.kind = EV_PARKED then i := park_find(e.conn, e.packet); else i := PARK_SLOTS; endif;
    request(i);
  case EV_ACK, EV_NAK, EV_RNR:
    acknowledge();
  case EV_FLUSH:
    flush_pass();
  case EV_EXPIRY:
    if s.open & !s.failed & !s.replaying & !s.pending & s.timer != TIMER_OFF & expired then
      assert s.oldest_psn != s.next_psn "timer running with nothing outstanding";
      decide_rewind(s.timer = TIMER_RNR);
    endif;
  case EV_RESUME:
    if s.open & !s.failed & s.pending & !s.replaying then
      if s.oldest_psn = s.next_psn then
        s.pending := false;
        pend[e.conn] := false;
      elsif credit > 0 then
        start_rewind();
      endif;
    endif;
  case EV_DONE:
    assert s.replaying "replay done without a replay";
    if s.pending then
      -- rewind decided during the replay takes its count now
      if s.oldest_psn = s.next_psn then
        s.pending := false;
        s.replaying := false;
        s.timer := TIMER_OFF;
      elsif s.retry_left = 0 then
        exhaust(CPL_RETRY);
      else
        s.retry_left := s.retry_left - 1;
        if credit > 0 then
          start_rewind();
        else
          s.replaying := false;
          pend[e.conn] := true;
        endif;
      endif;
    else
      s.replaying := false;
      if s.oldest_psn != s.next_psn then s.timer := TIMER_ACK; else s.timer := TIMER_OFF; endif;
    endif;
  case EV_FETCH:
    if e.follow then
      -- records of its word that a replay uses, from the state that B1
      -- forwarded from the parent
      for h: half_t do
        if s.replaying & later(s, e.word * 2 + h) then
          check_record(h);
          deliver(e.conn, e.word * 2 + h, rd[h]);
        endif;
      endfor;
    else
      assert rewind_valid & !rewind.take & rewind.conn = e.conn & fetching & queued_due[e.slot]
        "record fetch without a queued rewind";
      check_record(e.slot % 2);
      queued_kept[e.slot] := rd[e.slot % 2];
      queued_due[e.slot] := false;
      fetching := false;
    endif;
  case EV_CLOSE:
    if !s.open then
      cfg_valid := false;
    elsif s.replaying then
      -- answered busy and issued again
    elsif s.parked then
      -- flushed as in the error state, answered busy and issued again
      -- until no parked request or refused packet is left
      assert park_has(e.conn) | refusal_open(e.conn)
        "close held off with no parked or refused request left";
      if !s.failed then
        s.failed := true;
        s.pending := false;
        pend[e.conn] := false;
        s.timer := TIMER_OFF;
        if s.count > 0 then
          continue_with(EV_FLUSH, CPL_FLUSHED);
        endif;
      endif;
    else
      s.open := false;
      s.failed := false;
      s.pending := false;
      pend[e.conn] := false;
      s.timer := TIMER_OFF;
      if s.count > 0 then
        continue_with(EV_FLUSH, CPL_FLUSHED);
      else
        cfg_valid := false;
      endif;
    endif;
  case EV_OPEN:
    assert !s.parked "open of a connection with its parked bit set";
    if s.open then
      cfg_valid := false;
    else
      s.next_psn := START_PSN;
      s.oldest_psn := START_PSN;
      s.retry_left := RETRY_LIMIT;
      s.rnr_left := RNR_LIMIT;
      s.head := 0;
      s.count := 0;
      s.open := true;
      s.replaying := false;
      s.failed := false;
      s.pending := false;
      s.timer := TIMER_OFF;
      -- the queued requests of the connection were taken before the open
      if OPEN_MARK then
        for j: queue_t do
          if j < req_fill then
            if req_conn[j] = e.conn then req_marked[j] := true; endif;
          endif;
        endfor;
      endif;
      reopened := true;
      cfg_valid := false;
    endif;
  endswitch;

  if reads_state(e.kind) then
    shadow[e.conn] := s;
  endif;
end;

-- ----------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------

-- A first packet is woken only when it can take a ring slot, so an entry
-- kept for a full ring is not woken again by its own write.
procedure wake(c: conn_t; st: state_t);
begin
  if st.parked & !st.replaying & !st.pending &
     ((st.open & !st.failed) | st.count = 0) then
    for i: park_t do
      if i < park_fill then
        if park[i].conn = c &
           (park[i].packet.offset != 0 | !st.open | st.failed | st.count < SLOTS) then
          park[i].ready := true;
        endif;
      endif;
    endfor;
  endif;
end;

-- Whether an acknowledgment pass leaves a continuation, found in B1 from
-- the forwarded state and the merged ring word, as acknowledge decides it
function leaves_continuation(st: stage_t): boolean;
var target: psn_t;
var accept: boolean;
var more: boolean;
var stop: boolean;
var index: 0..2;
var count: fill_t;
begin
  if !(st.event.kind = EV_ACK | st.event.kind = EV_NAK | st.event.kind = EV_RNR) then
    return false;
  endif;
  if st.event.kind = EV_ACK then
    target := st.event.psn;
    accept := distance(psn_sub(st.state.oldest_psn, 1), st.event.psn) <=
              distance(psn_sub(st.state.oldest_psn, 1), psn_sub(st.state.next_psn, 1));
  else
    target := psn_sub(st.event.psn, 1);
    accept := distance(st.state.oldest_psn, st.event.psn) < distance(st.state.oldest_psn, st.state.next_psn);
  endif;
  if !st.state.open | st.state.failed | !accept then
    return false;
  endif;
  more := false;
  stop := false;
  index := st.state.head % 2;
  count := st.state.count;
  for k: half_t do
    if !stop then
      if count = 0 then
        stop := true;
      elsif index > 1 then
        more := true;
        stop := true;
      elsif isundefined(st.ring[index]) then
        stop := true;
      elsif at_or_before(last_psn(st.event.conn, st.ring[index]), target) then
        count := count - 1;
        index := index + 1;
      else
        stop := true;
      endif;
    endif;
  endfor;
  if !stop & count > 0 then more := true; endif;
  if more & st.cont & st.event.kind = EV_NAK then
    if st.event.kept then more := false; endif;
  endif;
  return more;
end;

procedure cycle(src: source_t; i: 0..1; expired: boolean);
var b0: stage_t;
var ring_read: boolean;
var c: conn_t;
var save: boolean;
var bypass: boolean;
begin
  -- A continuation that B2 leaves now keeps the lower record when its
  -- parent started at the upper one and none is kept yet.
  save := false;
  if b2.valid & b2.chain & b2.event.kind = EV_NAK & !kept_busy then
    save := b2.state.head % 2 = 1;
  endif;
  bypass := false;

  -- B0 select
  b0.valid := src != SRC_NONE;
  b0.cont := src = SRC_CONT;
  b0.chain := false;
  b0.follow := false;
  undefine b0.event;
  switch src
  case SRC_NONE:
  case SRC_REQ:
    b0.event.kind := EV_REQ;
    b0.event.conn := req_conn[0];
    b0.event.packet := req_queue[0];
    b0.event.marked := req_marked[0];
    b0.event.resume := req_resume[0];
    b0_resume := req_resume[0];
    b0_conn := req_conn[0];
    for j: queue_t do
      if j + 1 < req_fill then
        req_queue[j] := req_queue[j + 1];
        req_conn[j] := req_conn[j + 1];
        req_marked[j] := req_marked[j + 1];
        req_resume[j] := req_resume[j + 1];
      endif;
    endfor;
    undefine req_queue[req_fill - 1];
    undefine req_conn[req_fill - 1];
    undefine req_marked[req_fill - 1];
    undefine req_resume[req_fill - 1];
    req_fill := req_fill - 1;
  case SRC_ACK:
    b0.event := ack_event;
    ack_valid := false;
    undefine ack_event;
  case SRC_PARK:
    b0.event.kind := EV_PARKED;
    b0.event.conn := park[i].conn;
    b0.event.packet := park[i].packet;
    park[i].inflight := true;
  case SRC_CONT:
    if cont_fill > 0 then
      b0.event := cont[0];
      for j: cont_t do
        if j + 1 < cont_fill then cont[j] := cont[j + 1]; endif;
      endfor;
      undefine cont[cont_fill - 1];
      cont_fill := cont_fill - 1;
    elsif b2.chain then
      b0.event := b2.event;
      b0.event.word := 1 - b2.event.word;
      b0.event.kept := save;
      bypass := true;
    else
      b0.event := follow_read(b2.event, 0);
      bypass := true;
    endif;
  case SRC_EXPIRY:
    b0.event.kind := EV_EXPIRY;
    b0.event.conn := expiry_conn;
    expiry_valid := false;
    undefine expiry_conn;
  case SRC_RESUME:
    b0.event.kind := EV_RESUME;
    b0.event.conn := i;
  case SRC_REGEN:
    if regen_req.op = REGEN_FETCH then
      b0.event.kind := EV_FETCH;
      b0.event.slot := regen_req.slot;
      b0.event.word := regen_req.slot / 2;
    else
      b0.event.kind := EV_DONE;
    endif;
    b0.event.conn := regen_req.conn;
    regen_valid := false;
    undefine regen_req;
  case SRC_CFG:
    if cfg_open then b0.event.kind := EV_OPEN; else b0.event.kind := EV_CLOSE; endif;
    b0.event.conn := 1;
  endswitch;

  if b0.valid & src != SRC_CONT then
    b0.event.follow := false;
  endif;

  -- B0 read of state, head word flop and ring word, all before this
  -- cycle's writes
  ring_read := false;
  undefine b0.state;
  undefine b0.ring;
  if b0.valid then
    c := b0.event.conn;
    if reads_state(b0.event.kind) | b0.event.follow then
      b0.state := state_mem[c];
    endif;
    if reads_ring(b0.event.kind) then
      if b0.event.kind != EV_FETCH & src != SRC_CONT then
        b0.event.word := head_word[c];
      endif;
      b0.ring := ring_mem[c][b0.event.word];
      ring_read := true;
    endif;
  endif;

  -- B1: distance-2 and -3 writes forwarded, ring word merged with the
  -- write buffer as it stands in this cycle
  if b1.valid then
    c := b1.event.conn;
    if READER_WAIT & reads_ring(b1.event.kind) & !b1.cont then
      assert !(b3.valid & b3.conn = c) & !(written.valid & written.conn = c)
        "ring reader needs a forwarded state";
    endif;
    if reads_state(b1.event.kind) | b1.event.follow then
      if b3.valid & b3.conn = c then
        b1.state := b3.state;
      elsif written.valid & written.conn = c then
        b1.state := written.state;
      endif;
    endif;
    if reads_ring(b1.event.kind) then
      for j: buf_t do
        if j < buffer_fill then
          if buffer[j].conn = c & buffer[j].slot / 2 = b1.event.word then
            b1.ring[buffer[j].slot % 2] := buffer[j].data;
          endif;
        endif;
      endfor;
    endif;
    b1.chain := leaves_continuation(b1);
    b1.follow := (b1.event.kind = EV_NAK | b1.event.kind = EV_EXPIRY | b1.event.kind = EV_RESUME |
                  b1.event.kind = EV_DONE) & !b1.chain & b1.state.count > 1 &
                 (b1.event.kind != EV_DONE | b1.state.pending);
  endif;

  -- parked entries woken by the state that B3 writes
  if b3.valid then
    wake(b3.conn, b3.state);
  endif;

  -- ring write buffer: the write after a fill read, or, if the port is
  -- free, a write of two entries that make up one word or a fill read
  if fill_valid & ring_read then
    fill_valid := false;
    undefine fill_other;
  elsif fill_valid then
    ring_mem[buffer[0].conn][buffer[0].slot / 2][buffer[0].slot % 2] := buffer[0].data;
    if isundefined(fill_other) then
      undefine ring_mem[buffer[0].conn][buffer[0].slot / 2][1 - buffer[0].slot % 2];
    else
      ring_mem[buffer[0].conn][buffer[0].slot / 2][1 - buffer[0].slot % 2] := fill_other;
    endif;
    for j: buf_t do
      if j + 1 < buffer_fill then buffer[j] := buffer[j + 1]; endif;
    endfor;
    undefine buffer[buffer_fill - 1];
    buffer_fill := buffer_fill - 1;
    fill_valid := false;
    undefine fill_other;
  elsif !ring_read & buffer_fill > 0 then
    if buffer_fill = 2 & buffer[1].conn = buffer[0].conn &
       buffer[1].slot / 2 = buffer[0].slot / 2 & buffer[1].slot != buffer[0].slot then
      ring_mem[buffer[0].conn][buffer[0].slot / 2][buffer[0].slot % 2] := buffer[0].data;
      ring_mem[buffer[1].conn][buffer[1].slot / 2][buffer[1].slot % 2] := buffer[1].data;
      undefine buffer;
      buffer_fill := 0;
    elsif !buffer[0].fill then
      -- the other half holds no outstanding record
      ring_mem[buffer[0].conn][buffer[0].slot / 2][buffer[0].slot % 2] := buffer[0].data;
      undefine ring_mem[buffer[0].conn][buffer[0].slot / 2][1 - buffer[0].slot % 2];
      for j: buf_t do
        if j + 1 < buffer_fill then buffer[j] := buffer[j + 1]; endif;
      endfor;
      undefine buffer[buffer_fill - 1];
      buffer_fill := buffer_fill - 1;
    else
      fill_valid := true;
      if isundefined(ring_mem[buffer[0].conn][buffer[0].slot / 2][1 - buffer[0].slot % 2]) then
        undefine fill_other;
      else
        fill_other := ring_mem[buffer[0].conn][buffer[0].slot / 2][1 - buffer[0].slot % 2];
      endif;
    endif;
  endif;

  -- B2 compute, with the distance-1 write forwarded; a record write
  -- enters the buffer at the end of B2, after this cycle's drain
  if b2.valid then
    if reads_state(b2.event.kind) & b3.valid & b3.conn = b2.event.conn then
      assert !(READER_WAIT & reads_ring(b2.event.kind)) "ring reader needs a forwarded state";
      b2.state := b3.state;
    endif;
    b2_compute(expired);
  endif;

  -- B3 write of the state word, head word and armed flops
  written := b3;
  if b3.valid then
    state_mem[b3.conn] := b3.state;
    head_word[b3.conn] := b3.state.head / 2;
    armed[b3.conn] := b3.state.timer != TIMER_OFF;
  endif;

  -- register stages
  undefine b3;
  b3.valid := false;
  undefine b3_event;
  if b2.valid then
    if reads_state(b2.event.kind) then
      b3.valid := true;
      b3.conn := b2.event.conn;
      b3.state := s;
      b3_event := b2.event;
    endif;
    if b2.event.kind = EV_ACK | b2.event.kind = EV_NAK | b2.event.kind = EV_RNR then
      assert b2.chain = (cont_new_valid & cont_new.kind = b2.event.kind)
        "continuation found in B1 differs from the pass";
    endif;
    if b2.chain then
      cont_new.kept := save;
    endif;
    if b2.follow & !cont_new_valid then
      -- the record reads not taken from B2 are queued
      assert cont_fill + 2 <= CONT_DEPTH "continuation overrun";
      if !bypass then
        cont[cont_fill] := follow_read(b2.event, 0);
        cont_fill := cont_fill + 1;
      endif;
      cont[cont_fill] := follow_read(b2.event, 1);
      cont_fill := cont_fill + 1;
    elsif b2.follow then
      -- an exhaustion queues its flush instead
      assert cont_new.kind = EV_FLUSH "record reads beside a continuation";
      assert cont_fill < CONT_DEPTH "continuation overrun";
      cont[cont_fill] := cont_new;
      cont_fill := cont_fill + 1;
    elsif bypass then
      assert cont_new_valid & cont_new.word = b0.event.word & cont_new.kept = b0.event.kept
        "continuation taken from B2 differs from the pass";
    elsif cont_new_valid then
      assert cont_fill < CONT_DEPTH "continuation overrun";
      cont[cont_fill] := cont_new;
      cont_fill := cont_fill + 1;
    endif;
    if save then
      kept_busy := true;
      if isundefined(b2.ring[0]) then undefine kept_msg; else kept_msg := b2.ring[0]; endif;
    elsif b2.cont then
      if b2.event.kept then kept_busy := false; endif;
    endif;
  endif;
  b2 := b1;
  b1 := b0;
  if !b1.valid then undefine b1; b1.valid := false; endif;
  if !b2.valid then undefine b2; b2.valid := false; endif;
  if !written.valid then undefine written; written.valid := false; endif;
  undefine s;
  undefine e;
  undefine rd;
  undefine cont_new;
  cont_new_valid := false;
  undefine use_kept;
  undefine pass_cont;
  b0_resume := false;
  undefine b0_conn;
end;

function pipeline_busy(): boolean;
begin
  return b1.valid | b2.valid | b3.valid | buffer_fill > 0 | fill_valid;
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

startstate "open"
begin
  undefine state_mem;
  undefine ring_mem;
  undefine shadow_ring;
  for c: conn_t do
    state_mem[c].next_psn := START_PSN;
    state_mem[c].oldest_psn := START_PSN;
    state_mem[c].retry_left := RETRY_LIMIT;
    state_mem[c].rnr_left := RNR_LIMIT;
    state_mem[c].head := 0;
    state_mem[c].count := 0;
    state_mem[c].open := true;
    state_mem[c].replaying := false;
    state_mem[c].parked := false;
    state_mem[c].failed := false;
    state_mem[c].pending := false;
    state_mem[c].timer := TIMER_OFF;
    shadow[c] := state_mem[c];
    head_word[c] := 0;
    armed[c] := false;
    pend[c] := false;
    offered[c] := 0;
    offer_off[c] := 0;
    refused[c] := false;
    header_next[c] := START_PSN;
    completed[c] := 0;
    held[c] := false;
    error_seen[c] := false;
  endfor;
  credit := 1;

  undefine b1; b1.valid := false;
  undefine b2; b2.valid := false;
  undefine b3; b3.valid := false;
  undefine b3_event;
  undefine written; written.valid := false;
  undefine s; undefine e; undefine rd; undefine cont_new;
  cont_new_valid := false;
  undefine use_kept; undefine pass_cont;
  b0_resume := false; undefine b0_conn;

  undefine buffer; buffer_fill := 0;
  fill_valid := false; undefine fill_other;
  kept_busy := false; undefine kept_msg;

  undefine req_queue; undefine req_conn; undefine req_marked; undefine req_resume;
  req_fill := 0;
  undefine refused_at;
  ack_valid := false; undefine ack_event;
  undefine park; park_fill := 0;
  undefine cont; cont_fill := 0;
  expiry_valid := false; undefine expiry_conn;
  regen_valid := false; undefine regen_req;
  cfg_valid := false; cfg_open := false; closed_once := false;
  opened_once := false; reopened := false;

  rewind_valid := false; undefine rewind;
  replay_on := false; undefine replay; undefine replay_psn;
  fetching := false;
  for k: slot_t do expected[k] := false; endfor;
  undefine expect_conn; undefine taken;
  for k: slot_t do queued_due[k] := false; endfor;
  undefine queued_kept;
  acks_left := ACKS;
end;

-- ----------------------------------------------------------------------
-- Bank clock
-- ----------------------------------------------------------------------

ruleset src: source_t; i: 0..1; expired: boolean do
  rule "cycle"
    eligible(src, i) &
    (src = SRC_NONE -> pipeline_busy()) &
    (expired -> (b2.valid & b2.event.kind = EV_EXPIRY))
  ==>
  begin
    cycle(src, i, expired);
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Send pipeline, receiver and timer sweep
-- ----------------------------------------------------------------------

ruleset c: conn_t do
  rule "request offered"
    offered[c] < messages(c) & req_fill < REQ_DEPTH
  ==>
  begin
    req_queue[req_fill].message := offered[c];
    req_queue[req_fill].offset := offer_off[c];
    req_conn[req_fill] := c;
    req_marked[req_fill] := false;
    req_resume[req_fill] := false;
    req_fill := req_fill + 1;
    if offer_off[c] + 1 < length(c, offered[c]) then
      offer_off[c] := offer_off[c] + 1;
    else
      offer_off[c] := 0;
      offered[c] := offered[c] + 1;
    endif;
  end;

  -- After a refuse notice, at any time and also while the close of the
  -- connection waits, the send pipeline offers the refused packet again
  -- with resume set and goes on from the packet after it. It no longer
  -- counts the connection as held.
  rule "refused packet offered again"
    refused[c] & req_fill < REQ_DEPTH
  ==>
  begin
    req_queue[req_fill] := refused_at[c];
    req_conn[req_fill] := c;
    req_marked[req_fill] := false;
    req_resume[req_fill] := true;
    req_fill := req_fill + 1;
    if refused_at[c].offset + 1 < length(c, refused_at[c].message) then
      offered[c] := refused_at[c].message;
      offer_off[c] := refused_at[c].offset + 1;
    else
      offered[c] := refused_at[c].message + 1;
      offer_off[c] := 0;
    endif;
    refused[c] := false;
    undefine refused_at[c];
    held[c] := false;
  end;

  -- Any PSN that has left may be acknowledged or named by a NAK.  A NAK
  -- may name the fourth outstanding PSN, which lies half the PSN space
  -- past the PSN before the oldest.
  ruleset p: psn_t; k: kind_t do
    rule "acknowledgment arrives"
      !ack_valid & acks_left > 0 & (k = EV_ACK | k = EV_NAK | k = EV_RNR) &
      shadow[c].open & !shadow[c].failed & !(c = 1 & reopened) &
      distance(p, psn_sub(header_next[c], 1)) < distance(START_PSN, header_next[c]) &
      distance(p, psn_sub(header_next[c], 1)) < PSN_HALF &
      (at_or_before(psn_sub(shadow[c].oldest_psn, 1), p) |
       (k != EV_ACK & at_or_before(shadow[c].oldest_psn, p)))
    ==>
    begin
      ack_valid := true;
      acks_left := acks_left - 1;
      undefine ack_event;
      ack_event.kind := k;
      ack_event.conn := c;
      ack_event.psn := p;
    end;
  endruleset;

  rule "timer visit finds the timer due"
    TIMERS & armed[c] & !expiry_valid
  ==>
  begin
    expiry_valid := true;
    expiry_conn := c;
  end;
endruleset;

rule "close issued"
  CLOSE & !closed_once & offered[1] = messages(1) & !cfg_valid
==>
begin
  cfg_valid := true;
  cfg_open := false;
  closed_once := true;
end;

-- The connection is opened again once the close has completed and the
-- send pipeline has offered again every refused packet and the packets
-- after it, while its requests may still wait in the request queue.
rule "open issued"
  closed_once & !opened_once & !cfg_valid & !refused[1] & offered[1] = messages(1)
==>
begin
  cfg_valid := true;
  cfg_open := true;
  opened_once := true;
end;

-- ----------------------------------------------------------------------
-- Regenerator with one rewind credit for this bank.  A rewind waits in
-- its queue for any time, as it does behind other banks' replays.
-- ----------------------------------------------------------------------

-- A descriptor that arrives behind another bank's rewind drops the
-- records sent behind it. The choice stays open until its first record
-- arrives.
rule "rewind behind another bank's"
  rewind_valid & rewind.take &
  forall k: slot_t do isundefined(queued_kept[k]) endforall
==>
begin
  rewind.take := false;
end;

-- A rewind that dropped its records fetches them while it waits, in ring
-- order, one at a time.
rule "queued rewind fetches"
  rewind_valid & !rewind.take & !fetching & !regen_valid &
  exists k: slot_t do queued_due[k] endexists
==>
var slot: slot_t;
var found: boolean;
begin
  found := false;
  for d: 1..SLOTS-1 do
    if !found & queued_due[(rewind.slot + d) % SLOTS] then
      slot := (rewind.slot + d) % SLOTS;
      found := true;
    endif;
  endfor;
  regen_valid := true;
  regen_req.op := REGEN_FETCH;
  regen_req.conn := rewind.conn;
  regen_req.slot := slot;
  fetching := true;
end;

-- A rewind that took its records may start at once, one that fetched them
-- only when all have arrived. Its store becomes the replay's.
rule "rewind leaves the queue"
  rewind_valid & !replay_on &
  (rewind.take | (!fetching & forall k: slot_t do !queued_due[k] endforall))
==>
begin
  assert no_records() "replay store not empty at a start";
  replay_on := true;
  replay := rewind;
  replay_psn := rewind.restart;
  expect_conn := rewind.conn;
  for k: slot_t do
    expected[k] := rewind.take & queued_due[k];
    if isundefined(queued_kept[k]) then
      undefine taken[k];
    else
      taken[k] := queued_kept[k];
    endif;
    queued_due[k] := false;
  endfor;
  undefine queued_kept;
  rewind_valid := false;
  undefine rewind;
  credit := credit + 1;
end;

-- The headers of one record go out in one step, then the next record is
-- taken from the store. A replay waits only for a record that its bank
-- sent behind the descriptor.
rule "replayed headers"
  replay_on & replay_psn != replay.next
==>
begin
  while replay_psn != replay.next & holds_psn(replay.conn, replay.message, replay_psn) do
    assert distance(replay_psn, header_next[replay.conn]) > 0 "replay of a PSN never sent";
    replay_psn := psn_add(replay_psn, 1);
  endwhile;
  if replay_psn != replay.next then
    if !isundefined(taken[(replay.slot + 1) % SLOTS]) then
      replay.slot := (replay.slot + 1) % SLOTS;
      replay.message := taken[replay.slot];
      undefine taken[replay.slot];
    else
      assert expected[(replay.slot + 1) % SLOTS] "replay waits for a record that is not on its way";
    endif;
  endif;
end;

rule "replay done"
  replay_on & replay_psn = replay.next & !regen_valid
==>
begin
  assert no_records() "records left at replay done";
  regen_valid := true;
  regen_req.op := REGEN_DONE;
  regen_req.conn := replay.conn;
  undefine regen_req.slot;
  replay_on := false;
  undefine replay;
  undefine replay_psn;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "head word flop matches the state word"
  forall c: conn_t do head_word[c] = state_mem[c].head / 2 endforall;

invariant "armed flop matches the timer word"
  forall c: conn_t do armed[c] = (state_mem[c].timer != TIMER_OFF) endforall;

invariant "parked bit matches the park queue"
  forall c: conn_t do
    (shadow[c].parked -> (park_has(c) | refusal_open(c) |
                          (b1.valid & b1.event.conn = c) | (b2.valid & b2.event.conn = c))) &
    (park_has(c) -> shadow[c].parked)
  endforall;

invariant "connection drops exactly while refused packets wait"
  forall c: conn_t do dropping(c, shadow[c]) = refusal_open(c) endforall;

-- Every packet offered and not refused has its PSN once nothing of the
-- connection waits.
invariant "no packet lost"
  forall c: conn_t do
    (shadow[c].open & !shadow[c].failed & !(c = 1 & closed_once) &
     offered[c] = messages(c) & !refusal_open(c) & !request_waiting(c)) ->
      header_next[c] = psn_add(START_PSN, packets(c))
  endforall;

-- Only a continuation, the head hold and the write buffer keep a queued
-- request out of B0.
invariant "request never kept out for park room"
  (req_fill > 0 & cont_fill = 0 & !(b2.valid & (b2.chain | b2.follow)) &
   !blocked(req_conn[0]) & buffer_fill + requests_in_flight() < BUF_DEPTH) ->
    eligible(SRC_REQ, 0);

invariant "pending flop marks a rewind waiting for a credit"
  forall c: conn_t do
    pend[c] = (shadow[c].pending & !shadow[c].replaying & shadow[c].open & !shadow[c].failed)
  endforall;

invariant "replaying exactly while a rewind of the connection is out"
  forall c: conn_t do
    (shadow[c].replaying & shadow[c].open) ->
      ((rewind_valid & rewind.conn = c) | (replay_on & replay.conn = c) |
       (regen_valid & regen_req.conn = c) |
       (b1.valid & b1.event.conn = c & b1.event.kind = EV_DONE) |
       (b2.valid & b2.event.conn = c & b2.event.kind = EV_DONE))
  endforall;

invariant "outstanding window within half the PSN space"
  forall c: conn_t do distance(shadow[c].oldest_psn, shadow[c].next_psn) <= PSN_HALF endforall;

function settled(): boolean;
begin
  return req_fill = 0 & !ack_valid & park_fill = 0 & cont_fill = 0 &
         !pipeline_busy() & !expiry_valid & !regen_valid & !rewind_valid &
         !replay_on & !cfg_valid &
         forall c: conn_t do
           offered[c] = messages(c) & !refused[c] & completed[c] = messages(c)
         endforall;
end;

rule "bank settled"
  settled()
==>
begin
end;

-- Without timers a message completes only if an acknowledgment is left
-- to retire it.
liveness "every message completes and the bank drains"
  !PROVE_LIVENESS | settled() | (!TIMERS & acks_left = 0);

-- A close answered busy while its connection holds parked requests or
-- drops is retried, and must get through once they have left and the
-- resumed packet has arrived.
liveness "close and open complete"
  !PROVE_LIVENESS | !cfg_valid;
