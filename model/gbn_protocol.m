-- ----------------------------------------------------------------------
-- gbn_protocol.m  Go-back-N requester, lossy link and responder
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

const
  PSN_SPACE   : 8;
  PSN_HALF    : 4;
  START_PSN   : 6;
  MESSAGES    : 3;
  MAX_LENGTH  : 2;
  RING_SLOTS  : 2;
  PARK_SLOTS  : 2;
  LINK_SLOTS  : 2;
  RETRY_LIMIT : 2;
  RNR_LIMIT   : 1;

  -- Responder: false sends one sequence-error NAK per gap, true sends one
  -- for every packet that arrives out of order.
  NAK_EVERY_PACKET : false;

  -- false stands for ack timeout code 0, with which only NAKs recover.
  -- Acknowledgments and the newest PSN are then never lost, because no
  -- NAK can recover them in any release.
  ACK_TIMER        : true;

  -- true gives the RNR retry limit the meaning of InfiniBand's code 7,
  -- retries without limit.  RNR_LIMIT then stands for 7, the all-ones
  -- value of the engine's 3-bit count, as 1 is of a 1-bit count.
  RNR_UNLIMITED    : false;

  -- true adds a start state of each workload in which no header or
  -- acknowledgment is lost and the ack timer never expires, so that only
  -- the responder's RNR NAKs hold a message back.
  FAULT_FREE_RUNS  : false;

type
  psn_t      : 0..PSN_SPACE-1;
  message_t  : 0..MESSAGES-1;
  count_t    : 0..MESSAGES;
  length_t   : 1..MAX_LENGTH;
  offset_t   : 0..MAX_LENGTH-1;
  slot_t     : 0..RING_SLOTS-1;
  ring_fill_t: 0..RING_SLOTS;
  park_t     : 0..PARK_SLOTS-1;
  park_fill_t: 0..PARK_SLOTS;
  link_t     : 0..LINK_SLOTS-1;
  link_fill_t: 0..LINK_SLOTS;

  ack_kind_t : enum { ACK, NAK_SEQ, NAK_RNR };
  rewind_t   : enum { NO_REWIND, RETRY_REWIND, RNR_REWIND };
  credit_t   : enum { CREDIT_FREE, CREDIT_OWN, CREDIT_OTHER };
  status_t   : enum { CPL_SUCCESS, CPL_ERROR, CPL_FLUSH };

  packet_t : record
    message : message_t;
    offset  : offset_t;
  end;

  header_t : record
    psn     : psn_t;
    message : message_t;
    offset  : offset_t;
  end;

  -- stale marks a sequence-error NAK of the restart PSN that was on the
  -- link when a rewind started, and is undefined for other entries.
  ack_t : record
    kind  : ack_kind_t;
    psn   : psn_t;
    stale : boolean;
  end;

  ring_record_t : record
    message   : message_t;
    first_psn : psn_t;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  -- workload, fixed at start
  length       : array [message_t] of length_t;
  faults       : boolean;

  -- send pipeline
  offer_done   : boolean;
  offer        : packet_t;

  -- requester send state
  next_psn     : psn_t;
  oldest_psn   : psn_t;
  retry_left   : 0..RETRY_LIMIT;
  rnr_left     : 0..RNR_LIMIT;
  ring         : array [slot_t] of ring_record_t;
  ring_head    : slot_t;
  ring_count   : ring_fill_t;
  park         : array [park_t] of packet_t;
  park_count   : park_fill_t;
  replaying    : boolean;
  replay_psn   : psn_t;
  rewind       : rewind_t;
  rnr_wait     : boolean;
  failed       : boolean;

  -- PSNs from the oldest unacknowledged one up to resent_end, exclusive,
  -- have been replayed since the oldest last moved
  resent_end   : psn_t;

  -- regenerator rewind queue, shared with another connection
  credit       : credit_t;

  -- links, in order with loss
  header_link  : array [link_t] of header_t;
  header_count : link_fill_t;
  ack_link     : array [link_t] of ack_t;
  ack_count    : link_fill_t;

  -- responder
  expected_psn : psn_t;
  nak_sent     : boolean;
  ack_owed     : boolean;
  deliver_msg  : count_t;
  deliver_off  : offset_t;

  -- completions seen at the requester
  completed    : count_t;
  error_seen   : boolean;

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

function outstanding(): psn_t;
begin
  return distance(oldest_psn, next_psn);
end;

-- ----------------------------------------------------------------------
-- Workload helpers
-- ----------------------------------------------------------------------

-- Packets are numbered in request order from START_PSN, so the original
-- header of any PSN is fixed by the message lengths alone.
function original_of(psn: psn_t): packet_t;
var index: psn_t;
var result: packet_t;
begin
  undefine result;
  index := distance(START_PSN, psn);
  for m: message_t do
    if isundefined(result.message) then
      if index < length[m] then
        result.message := m;
        result.offset := index;
      else
        index := index - length[m];
      endif;
    endif;
  endfor;
  assert !isundefined(result.message) "PSN beyond the workload";
  return result;
end;

function last_psn(r: ring_record_t): psn_t;
begin
  return psn_add(r.first_psn, length[r.message] - 1);
end;

-- ----------------------------------------------------------------------
-- Requester actions
-- ----------------------------------------------------------------------

procedure complete(m: message_t; s: status_t);
begin
  assert m = completed "completion out of message order";
  if s = CPL_SUCCESS then
    assert m < deliver_msg "success before the responder delivered";
  endif;
  if s = CPL_ERROR then
    assert !error_seen "second error completion";
    error_seen := true;
  endif;
  completed := completed + 1;
end;

procedure send_header(psn: psn_t; m: message_t; o: offset_t);
var original: packet_t;
begin
  assert !failed "header sent for a connection in the error state";
  assert header_count < LINK_SLOTS "header link overrun";
  original := original_of(psn);
  assert original.message = m & original.offset = o "header differs from the original of its PSN";
  header_link[header_count].psn := psn;
  header_link[header_count].message := m;
  header_link[header_count].offset := o;
  header_count := header_count + 1;
end;

procedure clear_free_slots();
begin
  for s: slot_t do
    if (s + RING_SLOTS - ring_head) % RING_SLOTS >= ring_count then
      undefine ring[s];
    endif;
  endfor;
end;

-- cumulative retire
procedure retire(p: psn_t);
var r: ring_record_t;
begin
  if !(distance(psn_sub(oldest_psn, 1), p) <= outstanding()) then
    error "acknowledgment outside the send window";
  endif;

  while ring_count > 0 & at_or_before(last_psn(ring[ring_head]), p) do
    r := ring[ring_head];
    complete(r.message, CPL_SUCCESS);
    ring_head := (ring_head + 1) % RING_SLOTS;
    ring_count := ring_count - 1;
  endwhile;

  -- Records retired during a replay stay readable until replay done,
  -- because the regenerator may still be fetching them.
  if !replaying then
    clear_free_slots();
  endif;

  if p != psn_sub(oldest_psn, 1) then
    retry_left := RETRY_LIMIT;
    rnr_left := RNR_LIMIT;
    undefine resent_end;
  endif;
  oldest_psn := psn_add(p, 1);
end;

procedure enter_error();
begin
  assert ring_count > 0 "retry exhausted with nothing outstanding";
  assert !(RNR_UNLIMITED & rewind = RNR_REWIND) "RNR rewind exhausts a count without limit";
  failed := true;
  rewind := NO_REWIND;
  rnr_wait := false;
  replaying := false;
  undefine replay_psn;
  undefine resent_end;
  if credit = CREDIT_OWN then
    credit := CREDIT_FREE;
  endif;
end;

procedure begin_replay();
begin
  if rewind = RNR_REWIND then
    -- stays at 0 without limit
    if rnr_left > 0 then
      rnr_left := rnr_left - 1;
    endif;
  else
    retry_left := retry_left - 1;
  endif;
  rewind := NO_REWIND;
  rnr_wait := false;
  replaying := true;
  replay_psn := oldest_psn;

  for i: link_t do
    if i < ack_count then
      if ack_link[i].kind = NAK_SEQ & ack_link[i].psn = oldest_psn then
        ack_link[i].stale := true;
      endif;
    endif;
  endfor;
end;

-- Whether PSN p is sent again without further news: by the replay that
-- runs, by a rewind or RNR wait to come, or by a replay since the oldest
-- PSN last moved
function resent(p: psn_t): boolean;
begin
  if rewind != NO_REWIND | rnr_wait then
    return true;
  endif;
  if replaying then
    if distance(replay_psn, p) < distance(replay_psn, next_psn) then
      return true;
    endif;
  endif;
  if !isundefined(resent_end) then
    return distance(oldest_psn, p) < distance(oldest_psn, resent_end);
  endif;
  return false;
end;

function rewind_exhausted(): boolean;
begin
  if rewind = RNR_REWIND then
    return rnr_left = 0 & !RNR_UNLIMITED;
  else
    return retry_left = 0;
  endif;
end;

function must_park(p: packet_t): boolean;
begin
  if failed then
    return park_count > 0 | ring_count > 0;
  else
    return replaying | rewind != NO_REWIND | park_count > 0 |
           (p.offset = 0 & ring_count = RING_SLOTS);
  endif;
end;

function may_release(p: packet_t): boolean;
begin
  if failed then
    return ring_count = 0;
  else
    return !replaying & rewind = NO_REWIND &
           !(p.offset = 0 & ring_count = RING_SLOTS) &
           header_count < LINK_SLOTS;
  endif;
end;

-- A packet that neither parks nor fails takes the next PSN.  In the error
-- state the first packet of a message completes it with a flush error and
-- later packets are dropped, so every message completes once.
procedure issue(p: packet_t);
var tail: slot_t;
begin
  if failed then
    if p.offset = 0 then
      complete(p.message, CPL_FLUSH);
    endif;
  else
    if p.offset = 0 then
      tail := (ring_head + ring_count) % RING_SLOTS;
      ring[tail].message := p.message;
      ring[tail].first_psn := next_psn;
      ring_count := ring_count + 1;
    endif;
    send_header(next_psn, p.message, p.offset);
    next_psn := psn_add(next_psn, 1);
  endif;
end;

procedure advance_offer();
begin
  if offer.offset + 1 < length[offer.message] then
    offer.offset := offer.offset + 1;
  elsif offer.message + 1 < MESSAGES then
    offer.message := offer.message + 1;
    offer.offset := 0;
  else
    offer_done := true;
    undefine offer;
  endif;
end;

-- ----------------------------------------------------------------------
-- Responder actions
-- ----------------------------------------------------------------------

procedure respond(k: ack_kind_t; p: psn_t);
begin
  -- lost when the link is full
  if ack_count < LINK_SLOTS then
    ack_link[ack_count].kind := k;
    ack_link[ack_count].psn := p;
    if k = NAK_SEQ then
      ack_link[ack_count].stale := false;
    endif;
    ack_count := ack_count + 1;
  endif;
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

ruleset l0: length_t; l1: length_t; l2: length_t; lossy: boolean do
  startstate "workload"
  begin
    undefine length;
    undefine ring;
    undefine park;
    undefine header_link;
    undefine ack_link;
    undefine replay_psn;
    undefine resent_end;

    length[0] := l0;
    length[1] := l1;
    length[2] := l2;
    faults := lossy | !FAULT_FREE_RUNS;

    offer_done := false;
    offer.message := 0;
    offer.offset := 0;

    next_psn := START_PSN;
    oldest_psn := START_PSN;
    retry_left := RETRY_LIMIT;
    rnr_left := RNR_LIMIT;
    ring_head := 0;
    ring_count := 0;
    park_count := 0;
    replaying := false;
    rewind := NO_REWIND;
    rnr_wait := false;
    failed := false;
    credit := CREDIT_FREE;

    header_count := 0;
    ack_count := 0;

    expected_psn := START_PSN;
    nak_sent := false;
    ack_owed := false;
    deliver_msg := 0;
    deliver_off := 0;

    completed := 0;
    error_seen := false;
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Request intake and park queue
-- ----------------------------------------------------------------------

rule "request arrives"
  !offer_done &
  (must_park(offer) -> park_count < PARK_SLOTS) &
  (!must_park(offer) & !failed -> header_count < LINK_SLOTS)
==>
begin
  if must_park(offer) then
    park[park_count] := offer;
    park_count := park_count + 1;
  else
    issue(offer);
  endif;
  advance_offer();
end;

rule "parked request leaves"
  park_count > 0 & may_release(park[0])
==>
var p: packet_t;
begin
  p := park[0];
  for i: park_t do
    if i < PARK_SLOTS - 1 then
      park[i] := park[i + 1];
    endif;
  endfor;
  undefine park[PARK_SLOTS - 1];
  park_count := park_count - 1;
  issue(p);
end;

-- ----------------------------------------------------------------------
-- Acknowledgment intake
-- ----------------------------------------------------------------------

rule "acknowledgment arrives"
  ack_count > 0
==>
var a: ack_t;
var nak_repeat: boolean;
begin
  a := ack_link[0];
  for i: link_t do
    if i < LINK_SLOTS - 1 then
      ack_link[i] := ack_link[i + 1];
    endif;
  endfor;
  undefine ack_link[LINK_SLOTS - 1];
  ack_count := ack_count - 1;

  -- dropped in the error state
  if !failed then
    switch a.kind
    case ACK:
      retire(a.psn);
    case NAK_SEQ:
      if !(distance(oldest_psn, a.psn) < outstanding()) then
        error "sequence NAK outside the send window";
      endif;

      -- A NAK of the oldest PSN while a count is spent asks for a PSN that
      -- the last rewind sends again, so it only acknowledges p - 1.  The
      -- ack timer must run, because it alone recovers a lost resent copy.
      nak_repeat := ACK_TIMER & a.psn = oldest_psn &
                    (retry_left < RETRY_LIMIT | rnr_left < RNR_LIMIT);
      if ACK_TIMER & a.stale & !nak_repeat & rewind = NO_REWIND then
        error "stale NAK makes a rewind pending";
      endif;
      if nak_repeat & !resent(a.psn) then
        error "NAK taken as an acknowledgment for a PSN not sent again";
      endif;

      retire(psn_sub(a.psn, 1));
      if !nak_repeat & rewind = NO_REWIND then
        rewind := RETRY_REWIND;
      endif;
    case NAK_RNR:
      if !(distance(oldest_psn, a.psn) < outstanding()) then
        error "RNR NAK outside the send window";
      endif;
      retire(psn_sub(a.psn, 1));
      rnr_wait := true;
    endswitch;
  endif;
end;

-- ----------------------------------------------------------------------
-- Timers
-- ----------------------------------------------------------------------

-- The ack timer runs only while packets are outstanding and no rewind,
-- replay or RNR wait holds it.  Its expiry is free to come at any time.
rule "ack timeout"
  ACK_TIMER & faults &
  !failed & outstanding() > 0 & !replaying & rewind = NO_REWIND & !rnr_wait
==>
begin
  rewind := RETRY_REWIND;
end;

rule "RNR wait expires"
  !failed & rnr_wait & !replaying & rewind = NO_REWIND
==>
begin
  rnr_wait := false;
  rewind := RNR_REWIND;
end;

-- ----------------------------------------------------------------------
-- Rewind and replay
-- ----------------------------------------------------------------------

rule "pending rewind starts"
  !failed & rewind != NO_REWIND & !replaying &
  (credit = CREDIT_FREE | rewind_exhausted() | outstanding() = 0)
==>
begin
  if outstanding() = 0 then
    rewind := NO_REWIND;
  elsif rewind_exhausted() then
    enter_error();
  else
    credit := CREDIT_OWN;
    begin_replay();
  endif;
end;

rule "replay header"
  replaying & replay_psn != next_psn & header_count < LINK_SLOTS
==>
var found: boolean;
var s: slot_t;
begin
  found := false;
  for i: slot_t do
    if !found & !isundefined(ring[i].message) then
      if distance(ring[i].first_psn, replay_psn) < length[ring[i].message] then
        found := true;
        s := i;
      endif;
    endif;
  endfor;
  assert found "replay PSN has no ring record";
  send_header(replay_psn, ring[s].message, distance(ring[s].first_psn, replay_psn));
  replay_psn := psn_add(replay_psn, 1);

  if distance(oldest_psn, psn_sub(replay_psn, 1)) < outstanding() then
    if isundefined(resent_end) then
      resent_end := replay_psn;
    elsif distance(oldest_psn, resent_end) < distance(oldest_psn, replay_psn) then
      resent_end := replay_psn;
    endif;
  endif;
end;

-- A rewind that became due during the replay follows it at once, so the
-- connection stays in replay and no new PSN goes out between the two.
rule "replay done"
  replaying & replay_psn = next_psn
==>
begin
  clear_free_slots();
  if rewind != NO_REWIND & outstanding() > 0 then
    if rewind_exhausted() then
      enter_error();
    else
      begin_replay();
    endif;
  else
    rewind := NO_REWIND;
    replaying := false;
    undefine replay_psn;
    credit := CREDIT_FREE;
  endif;
end;

rule "other connection takes the rewind credit"
  credit = CREDIT_FREE
==>
begin
  credit := CREDIT_OTHER;
end;

rule "other connection returns the rewind credit"
  credit = CREDIT_OTHER
==>
begin
  credit := CREDIT_FREE;
end;

-- ----------------------------------------------------------------------
-- Error flush
-- ----------------------------------------------------------------------

rule "outstanding message flushed"
  failed & ring_count > 0
==>
begin
  if error_seen then
    complete(ring[ring_head].message, CPL_FLUSH);
  else
    complete(ring[ring_head].message, CPL_ERROR);
  endif;
  undefine ring[ring_head];
  ring_head := (ring_head + 1) % RING_SLOTS;
  ring_count := ring_count - 1;
end;

-- ----------------------------------------------------------------------
-- Responder
-- ----------------------------------------------------------------------

ruleset not_ready: boolean do
  rule "responder takes a packet"
    header_count > 0 &
    ((!ACK_TIMER | !faults) -> ack_count < LINK_SLOTS) &
    (not_ready -> header_link[0].psn = expected_psn & header_link[0].offset = 0)
  ==>
  var h: header_t;
  begin
    h := header_link[0];
    for i: link_t do
      if i < LINK_SLOTS - 1 then
        header_link[i] := header_link[i + 1];
      endif;
    endfor;
    undefine header_link[LINK_SLOTS - 1];
    header_count := header_count - 1;

    if h.psn = expected_psn then
      if not_ready then
        respond(NAK_RNR, expected_psn);
        nak_sent := true;
        ack_owed := false;
      else
        assert h.message = deliver_msg & h.offset = deliver_off "packet out of order at the responder";
        if h.offset + 1 = length[h.message] then
          deliver_msg := deliver_msg + 1;
          deliver_off := 0;
        else
          deliver_off := deliver_off + 1;
        endif;
        expected_psn := psn_add(expected_psn, 1);
        nak_sent := false;
        ack_owed := true;
      endif;
    elsif at_or_before(h.psn, psn_sub(expected_psn, 1)) then
      -- duplicate, acknowledged again
      respond(ACK, psn_sub(expected_psn, 1));
      ack_owed := false;
    elsif !(distance(expected_psn, h.psn) < PSN_HALF) then
      error "packet outside the receive window";
    elsif NAK_EVERY_PACKET | !nak_sent then
      respond(NAK_SEQ, expected_psn);
      nak_sent := true;
      ack_owed := false;
    endif;
  end;
endruleset;

-- coalesced acknowledgment
rule "responder acknowledges"
  ack_owed & ack_count < LINK_SLOTS
==>
begin
  respond(ACK, psn_sub(expected_psn, 1));
  ack_owed := false;
end;

-- ----------------------------------------------------------------------
-- Loss
-- ----------------------------------------------------------------------

function may_lose_header(i: link_t): boolean;
begin
  if i >= header_count | !faults then
    return false;
  endif;
  return ACK_TIMER | header_link[i].psn != psn_sub(next_psn, 1);
end;

ruleset i: link_t do
  rule "header lost"
    may_lose_header(i)
  ==>
  begin
    for j: link_t do
      if j >= i & j < LINK_SLOTS - 1 then
        header_link[j] := header_link[j + 1];
      endif;
    endfor;
    undefine header_link[LINK_SLOTS - 1];
    header_count := header_count - 1;
  end;

  rule "acknowledgment lost"
    ACK_TIMER & faults & i < ack_count
  ==>
  begin
    for j: link_t do
      if j >= i & j < LINK_SLOTS - 1 then
        ack_link[j] := ack_link[j + 1];
      endif;
    endfor;
    undefine ack_link[LINK_SLOTS - 1];
    ack_count := ack_count - 1;
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "send window within half the PSN space"
  outstanding() <= PSN_HALF;

invariant "no replay in the error state"
  failed -> (!replaying & credit != CREDIT_OWN);

invariant "credit held exactly while replaying"
  replaying = (credit = CREDIT_OWN);

invariant "responder never ahead of the requester"
  distance(expected_psn, next_psn) <= outstanding();

invariant "completions never ahead of delivery unless failed"
  !error_seen -> completed <= deliver_msg;

liveness "every message completes"
  offer_done & park_count = 0 & completed = MESSAGES;

liveness "every message succeeds without loss"
  faults | (offer_done & park_count = 0 & completed = MESSAGES & !error_seen);
