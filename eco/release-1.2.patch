--- a/model/gbn_protocol.m
+++ b/model/gbn_protocol.m
@@ -18,6 +18,15 @@
   RETRY_LIMIT : 2;
   RNR_LIMIT   : 1;
 
+  -- Responder: false sends one sequence-error NAK per gap, true sends one
+  -- for every packet that arrives out of order.
+  NAK_EVERY_PACKET : false;
+
+  -- false stands for ack timeout code 0, with which only NAKs recover.
+  -- Acknowledgments and the newest PSN are then never lost, because no
+  -- NAK can recover them in any release.
+  ACK_TIMER        : true;
+
 type
   psn_t      : 0..PSN_SPACE-1;
   message_t  : 0..MESSAGES-1;
@@ -47,9 +56,12 @@
     offset  : offset_t;
   end;
 
+  -- stale marks a sequence-error NAK of the restart PSN that was on the
+  -- link when a rewind started, and is undefined for other entries.
   ack_t : record
-    kind : ack_kind_t;
-    psn  : psn_t;
+    kind  : ack_kind_t;
+    psn   : psn_t;
+    stale : boolean;
   end;
 
   ring_record_t : record
@@ -85,6 +97,10 @@
   rnr_wait     : boolean;
   failed       : boolean;
 
+  -- PSNs from the oldest unacknowledged one up to resent_end, exclusive,
+  -- have been replayed since the oldest last moved
+  resent_end   : psn_t;
+
   -- regenerator rewind queue, shared with another connection
   credit       : credit_t;
 
@@ -228,6 +244,7 @@
   if p != psn_sub(oldest_psn, 1) then
     retry_left := RETRY_LIMIT;
     rnr_left := RNR_LIMIT;
+    undefine resent_end;
   endif;
   oldest_psn := psn_add(p, 1);
 end;
@@ -240,6 +257,7 @@
   rnr_wait := false;
   replaying := false;
   undefine replay_psn;
+  undefine resent_end;
   if credit = CREDIT_OWN then
     credit := CREDIT_FREE;
   endif;
@@ -256,6 +274,33 @@
   rnr_wait := false;
   replaying := true;
   replay_psn := oldest_psn;
+
+  for i: link_t do
+    if i < ack_count then
+      if ack_link[i].kind = NAK_SEQ & ack_link[i].psn = oldest_psn then
+        ack_link[i].stale := true;
+      endif;
+    endif;
+  endfor;
+end;
+
+-- Whether PSN p is sent again without further news: by the replay that
+-- runs, by a rewind or RNR wait to come, or by a replay since the oldest
+-- PSN last moved
+function resent(p: psn_t): boolean;
+begin
+  if rewind != NO_REWIND | rnr_wait then
+    return true;
+  endif;
+  if replaying then
+    if distance(replay_psn, p) < distance(replay_psn, next_psn) then
+      return true;
+    endif;
+  endif;
+  if !isundefined(resent_end) then
+    return distance(oldest_psn, p) < distance(oldest_psn, resent_end);
+  endif;
+  return false;
 end;
 
 function rewind_exhausted(): boolean;
@@ -333,6 +378,9 @@
   if ack_count < LINK_SLOTS then
     ack_link[ack_count].kind := k;
     ack_link[ack_count].psn := p;
+    if k = NAK_SEQ then
+      ack_link[ack_count].stale := false;
+    endif;
     ack_count := ack_count + 1;
   endif;
 end;
@@ -350,6 +398,7 @@
     undefine header_link;
     undefine ack_link;
     undefine replay_psn;
+    undefine resent_end;
 
     length[0] := l0;
     length[1] := l1;
@@ -429,6 +478,7 @@
   ack_count > 0
 ==>
 var a: ack_t;
+var nak_repeat: boolean;
 begin
   a := ack_link[0];
   for i: link_t do
@@ -448,8 +498,21 @@
       if !(distance(oldest_psn, a.psn) < outstanding()) then
         error "sequence NAK outside the send window";
       endif;
+
+      -- A NAK of the oldest PSN while a count is spent asks for a PSN that
+      -- the last rewind sends again, so it only acknowledges p - 1.  The
+      -- ack timer must run, because it alone recovers a lost resent copy.
+      nak_repeat := ACK_TIMER & a.psn = oldest_psn &
+                    (retry_left < RETRY_LIMIT | rnr_left < RNR_LIMIT);
+      if ACK_TIMER & a.stale & !nak_repeat & rewind = NO_REWIND then
+        error "stale NAK makes a rewind pending";
+      endif;
+      if nak_repeat & !resent(a.psn) then
+        error "NAK taken as an acknowledgment for a PSN not sent again";
+      endif;
+
       retire(psn_sub(a.psn, 1));
-      if rewind = NO_REWIND then
+      if !nak_repeat & rewind = NO_REWIND then
         rewind := RETRY_REWIND;
       endif;
     case NAK_RNR:
@@ -469,6 +532,7 @@
 -- The ack timer runs only while packets are outstanding and no rewind,
 -- replay or RNR wait holds it.  Its expiry is free to come at any time.
 rule "ack timeout"
+  ACK_TIMER &
   !failed & outstanding() > 0 & !replaying & rewind = NO_REWIND & !rnr_wait
 ==>
 begin
@@ -520,6 +584,14 @@
   assert found "replay PSN has no ring record";
   send_header(replay_psn, ring[s].message, distance(ring[s].first_psn, replay_psn));
   replay_psn := psn_add(replay_psn, 1);
+
+  if distance(oldest_psn, psn_sub(replay_psn, 1)) < outstanding() then
+    if isundefined(resent_end) then
+      resent_end := replay_psn;
+    elsif distance(oldest_psn, resent_end) < distance(oldest_psn, replay_psn) then
+      resent_end := replay_psn;
+    endif;
+  endif;
 end;
 
 -- A rewind that became due during the replay follows it at once, so the
@@ -582,6 +654,7 @@
 ruleset not_ready: boolean do
   rule "responder takes a packet"
     header_count > 0 &
+    (!ACK_TIMER -> ack_count < LINK_SLOTS) &
     (not_ready -> header_link[0].psn = expected_psn & header_link[0].offset = 0)
   ==>
   var h: header_t;
@@ -618,7 +691,7 @@
       ack_owed := false;
     elsif !(distance(expected_psn, h.psn) < PSN_HALF) then
       error "packet outside the receive window";
-    elsif !nak_sent then
+    elsif NAK_EVERY_PACKET | !nak_sent then
       respond(NAK_SEQ, expected_psn);
       nak_sent := true;
       ack_owed := false;
@@ -639,9 +712,17 @@
 -- Loss
 -- ----------------------------------------------------------------------
 
+function may_lose_header(i: link_t): boolean;
+begin
+  if i >= header_count then
+    return false;
+  endif;
+  return ACK_TIMER | header_link[i].psn != psn_sub(next_psn, 1);
+end;
+
 ruleset i: link_t do
   rule "header lost"
-    i < header_count
+    may_lose_header(i)
   ==>
   begin
     for j: link_t do
@@ -654,7 +735,7 @@
   end;
 
   rule "acknowledgment lost"
-    i < ack_count
+    ACK_TIMER & i < ack_count
   ==>
   begin
     for j: link_t do
--- a/model/courser_ref.sv
+++ b/model/courser_ref.sv
@@ -102,6 +102,13 @@
     return (fraction * tick_cycles + FRACTION - 1) / FRACTION;
   endfunction
 
+  // A tick is at least 128 cycles, at SWEEP = 1.
+  localparam int MIN_TICK_CYCLES = 128;
+
+  function automatic longint unsigned ack_timeout_floor(int code);
+    return timer_min_cycles(ack_timeout_fraction(code), MIN_TICK_CYCLES);
+  endfunction
+
   // Latest legal expiry in cycles: T plus 2^s ticks plus two ticks
   function automatic longint unsigned timer_max_cycles(longint unsigned fraction, int tick_cycles);
     longint unsigned slack;
@@ -152,6 +159,7 @@
     logic [23:0]   first_psn;
     bit            numbered;
     bit            acked;
+    longint        acked_cycle;
     bit            header_seen;
     bit            flush_allowed;
     bit            not_open_allowed;
@@ -167,6 +175,7 @@
       first_psn = '0;
       numbered = 0;
       acked = 0;
+      acked_cycle = -1;
       header_seen = 0;
       flush_allowed = 0;
       not_open_allowed = 0;
@@ -216,6 +225,10 @@
     bit               rnr_wait;
     int               rnr_code;
 
+    // Counts at most, where a rewind's count may have been given back
+    int               retry_most;
+    int               rnr_most;
+
     ref_message       messages[$];
     ref_message       building;
     expected_header_t expected[$];
@@ -238,6 +251,20 @@
     longint           history_floor;
     bit               expect_replay_next;
 
+    // Causes of a rewind, by the cycle of their transfer
+    longint           oldest_since;
+    longint           cause_cycle;
+    longint           stale_cycle;
+    longint           replay_done_floor;
+
+    // Rewinds that may have waited for a credit across the last move
+    longint           taken_cycle;
+    bit               moved_by_ack;
+    bit               cause_waiting;
+    bit               drain_open;
+    bit               drained;
+    int               oldest_replays;
+
     // Notices
     bit               strict_release;
     bit               held;
@@ -259,6 +286,8 @@
       oldest = '0;
       retry_left = 0;
       rnr_left = 0;
+      retry_most = 0;
+      rnr_most = 0;
       rnr_wait = 0;
       rnr_code = 0;
       building = null;
@@ -276,6 +305,16 @@
       last_header_cycle = -1;
       history_floor = 0;
       expect_replay_next = 0;
+      oldest_since = 0;
+      cause_cycle = -1;
+      stale_cycle = -1;
+      replay_done_floor = -1;
+      taken_cycle = -1;
+      moved_by_ack = 0;
+      cause_waiting = 0;
+      drain_open = 0;
+      drained = 0;
+      oldest_replays = 0;
       strict_release = 0;
       held = 0;
       hold_cycle = -1;
@@ -323,6 +362,10 @@
     longint       acks_ignored;
     longint       requests;
 
+    // Header port transfers, of any connection
+    longint       header_cycle;
+    longint       prior_header_cycle;
+
     // Replay start latency probe
     int           probe_conn;
     longint       probe_cycle;
@@ -344,6 +387,8 @@
         completions_by_status[i] = 0;
       acks_ignored = 0;
       requests = 0;
+      header_cycle = -1;
+      prior_header_cycle = -1;
       probe_conn = -1;
       probe_cycle = -1;
       probe_latency = -1;
@@ -365,6 +410,12 @@
       entry.superseded = cycle;
       c.history.push_back(entry);
       c.oldest = psn;
+      c.oldest_since = cycle;
+      c.moved_by_ack = 1;
+      c.cause_waiting = c.cause_cycle > c.taken_cycle;
+      c.drain_open = c.outstanding() == 0 && c.pending_headers() == 0;
+      c.drained = 0;
+      c.oldest_replays = 0;
       while (c.history.size() > 0 && c.history[0].superseded < c.history_floor)
         void'(c.history.pop_front());
     endfunction
@@ -378,6 +429,51 @@
       return 0;
     endfunction
 
+    // A sequence-error NAK of the oldest PSN after a counted replay from that
+    // PSN, with the ack timer enabled, acknowledges only. Its responder may
+    // have sent it before the replay reached it. Where the count of that
+    // replay is in doubt, the NAK is taken as a cause and nothing is flagged.
+    function bit stale_nak(ref_conn c, logic [23:0] psn);
+      return c.timeout_code != 0 && psn == c.oldest &&
+             (c.retry_most < c.retry_limit || c.rnr_most < c.rnr_limit);
+    endfunction
+
+    // A rewind that waits for its bank's credit has taken its count, and a
+    // move of the oldest PSN during the wait gives the count back. The wait
+    // cannot be seen at the ports, so the first replay from a PSN that an
+    // acknowledgment made the oldest counts for certain only where no rewind
+    // can have waited across that acknowledgment. That holds when every
+    // earlier cause has started a rewind and the ack timer cannot have expired
+    // before the replay, or when the acknowledgment left nothing outstanding
+    // and one of its completions came before any new request.
+    function bit surely_counted(ref_conn c);
+      if (c.oldest_replays > 0 || !c.moved_by_ack || c.drained)
+        return 1;
+      if (c.cause_waiting)
+        return 0;
+      return c.timeout_code == 0 ||
+             cycle - c.replay_done_floor < longint'(ack_timeout_floor(c.timeout_code));
+    endfunction
+
+    // The ack timer stops at a rewind and restarts at replay done, which is
+    // no earlier than the header transfer ahead of the replay's last header.
+    function bit timer_could_expire(ref_conn c);
+      longint done_floor;
+      if (c.timeout_code == 0)
+        return 0;
+      done_floor = c.replaying ? header_cycle : c.replay_done_floor;
+      return cycle - done_floor >= longint'(ack_timeout_floor(c.timeout_code));
+    endfunction
+
+    // Since the last replay started, nothing but a stale NAK can have made a
+    // rewind. A NAK taken up to the last move of the oldest PSN was taken
+    // before that replay started at it, so it cannot have chained another.
+    function bit stale_cause_only(ref_conn c);
+      return c.replays > 0 && c.oldest == c.replay_start_psn &&
+             c.stale_cycle > c.replay_start_cycle && c.cause_cycle <= c.oldest_since &&
+             !timer_could_expire(c);
+    endfunction
+
     // ------------------------------------------------------------------
     // Register operations
     // ------------------------------------------------------------------
@@ -400,12 +496,24 @@
       c.oldest = start;
       c.retry_left = retry_limit;
       c.rnr_left = rnr_limit;
+      c.retry_most = retry_limit;
+      c.rnr_most = rnr_limit;
       c.rnr_wait = 0;
       c.building = null;
       c.history.delete();
       c.history_floor = cycle;
       c.expect_replay_next = 0;
       c.first_replay_cycle = -1;
+      c.oldest_since = cycle;
+      c.cause_cycle = -1;
+      c.stale_cycle = -1;
+      c.replay_done_floor = cycle;
+      c.taken_cycle = cycle;
+      c.moved_by_ack = 0;
+      c.cause_waiting = 0;
+      c.drain_open = 0;
+      c.drained = 0;
+      c.oldest_replays = 0;
     endfunction
 
     // Requests have stopped; acknowledged messages may still retire first.
@@ -510,6 +618,7 @@
         end
       end
       m.packets++;
+      c.drain_open = 0;
       entry.word = header_of(word, c.next_psn);
       entry.incarnation = c.incarnation;
       entry.optional = c.closing;
@@ -534,10 +643,13 @@
         if (!psn_within(m.last_psn(), c.oldest, psn))
           break;
         m.acked = 1;
+        m.acked_cycle = cycle;
       end
       if (psn_add(psn, 1) != c.oldest) begin
         c.retry_left = c.retry_limit;
         c.rnr_left = c.rnr_limit;
+        c.retry_most = c.retry_limit;
+        c.rnr_most = c.rnr_limit;
         note_oldest(c, psn_add(psn, 1));
       end
     endfunction
@@ -546,6 +658,7 @@
     function bit ack(ack_word_t word);
       ref_conn c;
       logic [23:0] last;
+      bit stale;
       c = conns[word.conn];
       if (!c.open || c.error || c.closing) begin
         acks_ignored++;
@@ -565,7 +678,12 @@
             acks_ignored++;
             return 0;
           end
+          stale = stale_nak(c, word.psn);
           retire(c, psn_add(word.psn, -1));
+          if (stale)
+            c.stale_cycle = cycle;
+          else
+            c.cause_cycle = cycle;
         end
         ACK_NAK_RNR: begin
           if (c.outstanding() == 0 || !psn_within(word.psn, c.oldest, last)) begin
@@ -573,6 +691,7 @@
             return 0;
           end
           retire(c, psn_add(word.psn, -1));
+          c.cause_cycle = cycle;
           c.rnr_wait = 1;
           c.rnr_code = 32'(word.rnr_code);
         end
@@ -592,6 +711,8 @@
       c = conns[word.conn];
       if (word.reserved0 != '0 || word.reserved1 != '0 || word.reserved2 != '0)
         fail($sformatf("header with reserved bits set: %s", header_text(word)));
+      prior_header_cycle = header_cycle;
+      header_cycle = cycle;
 
       if (word.notice == NOTICE_HOLD || word.notice == NOTICE_RELEASE) begin
         hdr_word_t bare;
@@ -662,6 +783,35 @@
           c.messages[i].header_seen = 1;
     endfunction
 
+    // The low counts take every replay from the oldest PSN as counted, and
+    // the high ones only those that are counted for certain. A replay from a
+    // PSN that is no longer the oldest started before the acknowledgment
+    // that moved it, which gave its count back.
+    function void count_rewind(ref_conn c, logic [23:0] psn);
+      bit counted;
+      if (psn == c.oldest) begin
+        counted = surely_counted(c);
+        c.oldest_replays++;
+        c.taken_cycle = c.oldest_since;
+        if (c.rnr_wait) begin
+          if (c.rnr_most == 0)
+            fail($sformatf("RNR rewind of conn %0d with no RNR retry left", c.index));
+          if (c.rnr_left > 0)
+            c.rnr_left--;
+          if (counted && c.rnr_most > 0)
+            c.rnr_most--;
+        end else begin
+          if (c.retry_most == 0)
+            fail($sformatf("rewind of conn %0d with no retry left", c.index));
+          if (c.retry_left > 0)
+            c.retry_left--;
+          if (counted && c.retry_most > 0)
+            c.retry_most--;
+        end
+      end
+      c.rnr_wait = 0;
+    endfunction
+
     function void replayed_header(ref_conn c, hdr_word_t word);
       hdr_word_t original;
       headers_replayed++;
@@ -688,16 +838,10 @@
                          c.index, word.psn, c.oldest));
         if (!psn_at_or_before(word.psn, c.last_sent))
           fail($sformatf("replay of conn %0d starts beyond the last PSN sent: %s", c.index, header_text(word)));
-        if (c.rnr_wait) begin
-          if (c.rnr_left == 0)
-            fail($sformatf("RNR rewind of conn %0d with no RNR retry left", c.index));
-          c.rnr_left--;
-          c.rnr_wait = 0;
-        end else begin
-          if (c.retry_left == 0)
-            fail($sformatf("rewind of conn %0d with no retry left", c.index));
-          c.retry_left--;
-        end
+        if (word.psn == c.replay_start_psn && stale_cause_only(c))
+          fail($sformatf("replay of conn %0d at %06h that only the stale NAK of cycle %0d can have caused",
+                         c.index, word.psn, c.stale_cycle));
+        count_rewind(c, word.psn);
         c.replaying = 1;
         c.replay_last = c.last_sent;
         if (c.first_replay_cycle < 0)
@@ -721,6 +865,7 @@
       if (word.psn == c.replay_last) begin
         c.replaying = 0;
         c.replay_end_cycle = cycle;
+        c.replay_done_floor = prior_header_cycle;
       end
     endfunction
 
@@ -745,6 +890,10 @@
                        m.wr_index, m.kind, completion_text(word)));
         return;
       end
+      if (c.drain_open && m.acked && m.acked_cycle == c.oldest_since) begin
+        c.drain_open = 0;
+        c.drained = 1;
+      end
       if (m.fixed) begin
         if (word.status != m.fixed_status)
           fail($sformatf("completion status: expected %0d, seen %s", m.fixed_status, completion_text(word)));
@@ -761,6 +910,9 @@
           else if (word.status == CPL_RETRY_EXCEEDED && c.retry_left != 0)
             fail($sformatf("retry exhaustion of conn %0d with %0d retries left: %s",
                            c.index, c.retry_left, completion_text(word)));
+          else if (word.status == CPL_RETRY_EXCEEDED && stale_cause_only(c))
+            fail($sformatf("retry exhaustion of conn %0d that only the stale NAK of cycle %0d can have caused: %s",
+                           c.index, c.stale_cycle, completion_text(word)));
           else if (word.status == CPL_RNR_EXCEEDED && (c.rnr_left != 0 || !c.rnr_wait))
             fail($sformatf("RNR exhaustion of conn %0d with %0d RNR retries left (wait %0d): %s",
                            c.index, c.rnr_left, c.rnr_wait, completion_text(word)));
--- a/model/README.rst
+++ b/model/README.rst
@@ -1,16 +1,28 @@
 Go-back-N protocol model
 ========================
 
-``gbn_protocol.m`` is a Murphi model of the go-back-N protocol of one connection, at message level. It holds the engine's requester as seen at transaction level, one link each way and an InfiniBand responder. The regenerator's rewind queue is reduced to one credit, which another connection may take and return at any time. ``make model`` translates the model to C with rumur, compiles it with ``-O2 -mcx16`` and runs the verifier on four threads under a five-minute time-out. The run fails unless the verifier reports no error. Build output goes to ``build/model/``.
+``gbn_protocol.m`` is a Murphi model of the go-back-N protocol of one connection, at message level. It holds the engine's requester as seen at transaction level, one link each way and an InfiniBand responder. The regenerator's rewind queue is reduced to one credit, which another connection may take and return at any time. ``make model`` runs it in three settings (section 1), each a copy of the model with its constants edited. It translates each to C with rumur, compiles it with ``-O2 -mcx16`` and runs the verifier on four threads under a five-minute time-out. The run fails unless the verifier reports no error. Build output goes to ``build/model/``.
 
 The rules that the model established are given in the specification, section "Protocol model findings", together with the test cases taken from its counterexamples.
 
 1. Model
 --------
 
-The requester takes packet requests from the send pipeline in order and numbers them from a fixed start PSN. The first packet of a message writes a ring record. It retires on cumulative acknowledgments, rewinds on a sequence-error NAK, the expiry of an RNR wait or an ack timeout, and replays every PSN from the oldest unacknowledged one to the next PSN minus 1. It parks requests while the connection is replaying, has a rewind pending or already has parked entries, and parks a first packet while the ring is full. On retry exhaustion it flushes its records, then its parked entries, then later requests.
+The requester takes packet requests from the send pipeline in order and numbers them from a fixed start PSN. The first packet of a message writes a ring record. It retires on cumulative acknowledgments, rewinds on a sequence-error NAK, the expiry of an RNR wait or an ack timeout, and replays every PSN from the oldest unacknowledged one to the next PSN minus 1. A sequence-error NAK of the oldest unacknowledged PSN while either retry count is below its limit and the ack timer is enabled only acknowledges, as from release 1.2. It parks requests while the connection is replaying, has a rewind pending or already has parked entries, and parks a first packet while the ring is full. On retry exhaustion it flushes its records, then its parked entries, then later requests.
 
-Each link keeps order and may lose any entry in it, and never duplicates or creates one. The responder accepts only the expected PSN, sends one sequence-error NAK per gap and then drops silently until the expected PSN arrives, acknowledges a duplicate again with its last acknowledged PSN, and acknowledges accepted packets at any later point, coalescing any number of them. It may answer the first packet of a message with an RNR NAK.
+Each link keeps order and may lose any entry in it, and never duplicates or creates one. The responder accepts only the expected PSN, sends sequence-error NAKs as its setting gives, acknowledges a duplicate again with its last acknowledged PSN, and acknowledges accepted packets at any later point, coalescing any number of them. It may answer the first packet of a message with an RNR NAK.
+
+The settings are given in the following table. With the ack timer off, recovery rests on NAKs alone, so the links lose no acknowledgment and never the newest PSN sent, which no NAK can recover in any release, and the responder waits for room on the acknowledgment link.
+
+==================  ================================================  ==================================
+Setting             Responder                                         Ack timer
+==================  ================================================  ==================================
+``gbn_protocol``    One NAK per gap, then silent until the gap fills  Expires at any moment while it runs
+``gbn_every_nak``   One NAK for every packet out of order             Expires at any moment while it runs
+``gbn_no_timer``    One NAK for every packet out of order             Off (ack timeout code 0)
+==================  ================================================  ==================================
+
+A responder that sends one NAK per gap gives no second NAK for a lost resent copy, so without the timer no release recovers that copy, and that combination is not run.
 
 2. Sizes
 --------
@@ -46,29 +58,37 @@
 No header in the error state                requester, on every header
 At most one error completion                requester, on every error completion
 Acknowledgments inside the send window      requester, on every ACK and NAK
+NAK taken as ACK names a PSN sent again     requester, on every repeated NAK
+Stale NAK makes no rewind pending           requester, on every sequence-error NAK
 Packets inside the receive window           responder, on every packet
 Credit held exactly while replaying         invariant
 Send window within half the PSN space       invariant
 Every message completes                     liveness, from every reachable state
 ==========================================  ===========================================================
 
-A message that a state does not expect is an error. Deadlock detection is off, because a completed workload is a legal end state in which no rule is enabled. The liveness property covers deadlock instead, since a stuck state from which the workload cannot complete fails it. Liveness is checked as reachability, so a run in which losses or premature timeouts repeat forever is not a failure. The retry limits bound every such run in the engine.
+A NAK taken as an acknowledgment must name a PSN that a pending rewind, an armed RNR wait, the running replay or a replay since the oldest PSN last moved sends again. A stale NAK is one of the restart PSN that was on the acknowledgment link when a rewind started. Both are tracked with two fields that only the properties read: ``resent_end`` and the ``stale`` mark of a link entry. A message that a state does not expect is an error. Deadlock detection is off, because a completed workload is a legal end state in which no rule is enabled. The liveness property covers deadlock instead, since a stuck state from which the workload cannot complete fails it. Liveness is checked as reachability, so a run in which losses or premature timeouts repeat forever is not a failure. The retry limits bound every such run in the engine.
 
 4. Results
 ----------
 
-The following table gives the runs with rumur v2025.02.02 on four threads.
+The following table gives the runs with rumur v2025.02.02 on four threads. The rows of release 1.1 were run on its model, before the repeated-NAK rule.
 
-======================================  ============  ==============  ========
-Configuration                           States        Rules fired     Time
-======================================  ============  ==============  ========
-As in section 2 (``make model``)        5,317,691     33,691,860      49 s
-Retry limit 1                           2,150,701     13,170,333      18 s
-Retry limit 1, RNR retry limit 2        2,757,724     16,869,841      25 s
-Retry limit 1, three link entries       7,611,248     57,559,492      89 s
-======================================  ============  ==============  ========
+=======  ==================================================  ============  ==============  ========
+Release  Configuration                                       States        Rules fired     Time
+=======  ==================================================  ============  ==============  ========
+1.1      As in section 2                                     5,317,691     33,691,860      49 s
+1.1      Retry limit 1                                       2,150,701     13,170,333      18 s
+1.1      Retry limit 1, RNR retry limit 2                    2,757,724     16,869,841      25 s
+1.1      Retry limit 1, three link entries                   7,611,248     57,559,492      89 s
+1.2      ``gbn_protocol``                                    7,396,836     46,275,104      97 s
+1.2      ``gbn_every_nak``                                   9,144,405     57,945,720      132 s
+1.2      ``gbn_no_timer``                                    1,066,275     3,793,267       10 s
+1.2      ``gbn_protocol``, retry limit 1                     3,092,571     18,702,034      34 s
+1.2      ``gbn_every_nak``, retry limit 1                    3,957,657     24,423,813      45 s
+1.2      ``gbn_protocol``, retry limit 1, RNR retry limit 2  4,005,813     24,090,094      49 s
+=======  ==================================================  ============  ==============  ========
 
-Every run above found no error. The state takes 114 bits, and the ``make model`` run peaks at about 240 MB. With a retry limit of 2 and three link entries, the search reached about 31 million states in 114 s and was then still proving the liveness property at the five-minute limit, so the link is kept at two entries. Three entries were checked with a retry limit of 1 only.
+Every run above found no error. The state takes 122 bits in release 1.2 (114 in 1.1). With a retry limit of 2 and three link entries, the search reached about 31 million states in 114 s and was then still proving the liveness property at the five-minute limit, so the link is kept at two entries. Three entries were checked with a retry limit of 1 only, in release 1.1.
 
 Each rule of the specification's findings was also checked by leaving it out of a copy of the model. The following table gives the first failure that the verifier reported, at the sizes of section 2.
 
@@ -92,6 +112,22 @@
 One sequence-error NAK per gap                      none
 ==================================================  ==================================================
 
+The parts of the repeated-NAK rule of release 1.2 were left out in the same way, in the setting named. The following table gives the first failure, and the findings give the test case of each.
+
+==================================================  ==================================================  ========
+Part left out                                       Failure                                             States
+==================================================  ==================================================  ========
+Whole rule, ``gbn_protocol``                        stale NAK makes a rewind pending                    2,969
+Count below its limit, ``gbn_protocol``             NAK taken as an acknowledgment for a PSN not sent   712
+p equal to the oldest PSN, ``gbn_protocol``         NAK taken as an acknowledgment for a PSN not sent   46,854
+No merge into a running replay, ``gbn_protocol``    stale NAK makes a rewind pending                    2,601
+Rule outside a replay, ``gbn_protocol``             stale NAK makes a rewind pending                    13,337
+RNR count, ``gbn_every_nak``                        stale NAK makes a rewind pending                    5,997
+Ack timer enabled, ``gbn_no_timer``                 liveness, a message never completes                 102,285
+==================================================  ==================================================  ========
+
+With the rule in place, no chained rewind finds its count exhausted at replay done in ``gbn_protocol`` or ``gbn_every_nak``, so the exhaustion at replay done is reached there only in ``gbn_no_timer``.
+
 5. Modelling decisions
 ----------------------
 
@@ -99,7 +135,7 @@
 
 - Request ``k`` of the workload always takes PSN ``start + k``, because PSNs are given in request order and no request takes a PSN in the error state. The original header of each PSN is therefore fixed by the message lengths, and every header is compared with it.
 - Timers carry no time. The ack timer may expire at any moment while it runs, and so may the RNR wait, which covers every premature and late expiry.
-- A retry count is taken when its rewind starts. A NAK or timeout that arrives while a rewind is pending or a replay runs only retires and makes a rewind pending, and merges with one that already is.
+- A retry count is taken when its rewind starts. The repeated-NAK rule reads the counts as the NAK arrives, before its own acknowledgment, so a NAK that moves the oldest PSN is never repeated. The engine takes the count when the rewind is decided, which makes no difference to the rule, because a rewind that waits for a credit replays from the oldest PSN anyway. A NAK or timeout that arrives while a rewind is pending or a replay runs only retires and makes a rewind pending, and merges with one that already is.
 - The rewind credit is held from the start of a rewind to replay done, so the model joins the rewind queue and the replay into one resource. Record fetches and their own queues are left to the pipeline model.
 - The regenerator reads ring records during the replay. Records retired during the replay stay in the ring until replay done, and free records are undefined at every other time.
 - A full link loses the acknowledgment that the responder sends, which is one of the losses that the link already allows. The requester waits for room on the header link.
@@ -117,6 +153,6 @@
 - Record fetches and their credited queues, and so the deadlock between a full rewind queue and a fetch.
 - Connection close and reopen, configuration accesses and resets.
 - The full sizes, which are 24-bit PSNs, four records a connection and messages of up to 2^22 packets. The mid-message restart address and opcode are reduced to the packet's offset in its message.
-- Timer values and the timer sweep.
+- Timer values and the timer sweep. The engine leaves its ack timer as it is on a NAK taken as an acknowledgment, because restarting it on each would let a stream of such NAKs keep back the recovery of a lost resent copy. The model, whose timers carry no time, cannot show the difference.
 - The distinction between send and RDMA write, beyond allowing an RNR NAK on any message.
 - Duplication and reordering on the links, which an InfiniBand reliable connection does not allow.
--- a/model/Makefile.inc
+++ b/model/Makefile.inc
@@ -2,7 +2,7 @@
 # Makefile.inc  Protocol model checks run by make model
 # ----------------------------------------------------------------------
 
-MODELS        ?= gbn_protocol bank_park bank_ring bank_recovery
+MODELS        ?= gbn_protocol gbn_every_nak gbn_no_timer bank_park bank_ring bank_recovery
 MODEL_BUILD   ?= build/model
 MODEL_SRC     ?= model
 MODEL_THREADS ?= 4
@@ -11,11 +11,28 @@
 
 # Deadlock is checked through the liveness property, because a fully
 # completed workload is a legal end state with no rule enabled.
-MODEL_FLAGS_gbn_protocol := --deadlock-detection off
+MODEL_FLAGS_gbn_protocol  := --deadlock-detection off
+MODEL_FLAGS_gbn_every_nak := --deadlock-detection off
+MODEL_FLAGS_gbn_no_timer  := --deadlock-detection off
 MODEL_FLAGS_bank_park     := --deadlock-detection off
 MODEL_FLAGS_bank_ring     := --deadlock-detection off
 MODEL_FLAGS_bank_recovery := --deadlock-detection stuck
 
+# Responder settings of the message model
+GBN_SETTINGS      := gbn_every_nak gbn_no_timer
+GBN_SET_every_nak := -e 's/^\( *NAK_EVERY_PACKET *:\).*/\1 true;/'
+GBN_SET_no_timer  := -e 's/^\( *NAK_EVERY_PACKET *:\).*/\1 true;/' \
+                     -e 's/^\( *ACK_TIMER *:\).*/\1 false;/'
+
+# Static patterns, because a gbn_% pattern would also catch gbn_protocol.
+$(GBN_SETTINGS:%=$(MODEL_BUILD)/%.m): $(MODEL_BUILD)/gbn_%.m: $(MODEL_SRC)/gbn_protocol.m
+	mkdir -p $(@D)
+	sed -e '' $(GBN_SET_$*) $< > $@
+	grep -q '^ *NAK_EVERY_PACKET *: *true' $@
+
+$(GBN_SETTINGS:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
+	$(RUMUR) $(MODEL_FLAGS_$*) --threads $(MODEL_THREADS) --colour off --output $@ $<
+
 # Bank pipeline settings
 # Rumur takes no constants on its command line, so each setting of the bank
 # model is a copy of it with its constants edited.
