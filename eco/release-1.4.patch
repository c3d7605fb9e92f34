--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
       "+test=workload",
       "+test=quarter+idle",
       "+test=nak+stale",
-      "+test=rnr",
+      "+test=rnr+rnr7",
       "+test=timeout",
       "+test=exhaust",
       "+test=backpressure",
--- a/rtl/ctx_bank.sv
+++ b/rtl/ctx_bank.sv
@@ -1698,14 +1698,17 @@
       endcase
 
       // Rewind decision: the count of its kind is taken now, and an
-      // exhausted count flushes the ring.
+      // exhausted count flushes the ring. From release 1.4 an RNR retry
+      // limit of 7 retries without limit: its count falls to zero and
+      // stays there, so it stays below the limit for the repeated-NAK
+      // rule, and an RNR wait expiry at zero rewinds.
       if (decide) begin
-        if (decide_rnr ? rnr_now == '0 : retry_now == '0) begin
+        if (decide_rnr ? rnr_now == '0 && rt.rnr_limit != 3'd7 : retry_now == '0) begin
           exhaust        = 1'b1;
           exhaust_status = decide_rnr ? CPL_RNR_EXCEEDED : CPL_RETRY_EXCEEDED;
         end else begin
           if (decide_rnr)
-            next_state.rnr_left = rnr_now - 1'b1;
+            next_state.rnr_left = rnr_now - 3'(rnr_now != '0);
           else
             next_state.retry_left = retry_now - 1'b1;
           timer_stop = 1'b1;
--- a/tb/courser_tb.sv
+++ b/tb/courser_tb.sv
@@ -754,12 +754,10 @@
   endtask
 
   // State of a quiet open connection against the model
-  task automatic check_state(int index, int ring_count, string what);
-    state_word_t state;
-    timer_word_t timer;
+  function automatic void compare_state(int index, state_word_t state, timer_word_t timer, int ring_count,
+                                        string what);
     ref_conn c;
     c = model.conns[index];
-    read_conn(index, state, timer);
     // Parked requests flushed on exhaustion took no PSN, so next is not known in the error state.
     if ((state.next_psn != c.next_psn && !c.error) || state.oldest_psn != c.oldest || state.open != c.open ||
         state.error != c.error || state.ring_count != 3'(ring_count) || state.retry_left != 3'(c.retry_left) ||
@@ -773,6 +771,13 @@
                    timer.retry_limit != 3'(c.retry_limit) || timer.rnr_limit != 3'(c.rnr_limit)))
       fail($sformatf("%s: conn %0d timer parameters timeout %0d mtu %0d retry %0d rnr %0d", what, index,
                      timer.timeout, timer.mtu, timer.retry_limit, timer.rnr_limit));
+  endfunction
+
+  task automatic check_state(int index, int ring_count, string what);
+    state_word_t state;
+    timer_word_t timer;
+    read_conn(index, state, timer);
+    compare_state(index, state, timer, ring_count, what);
   endtask
 
   task automatic check_timer(int index, timer_kind_t kind, int scale, string what);
@@ -3584,6 +3589,198 @@
     set_sweep(SWEEP_RESET);
   endtask
 
+  // From release 1.4 an RNR retry limit of 7 retries without limit. Its
+  // count falls by one at each counted RNR rewind down to 0 and stays there,
+  // so it reads 7 - n after n rewinds and 0 from the seventh on.
+  localparam int UNLIMITED_ROUNDS = 20;
+
+  function automatic void check_rnr_left(int index, state_word_t state, int rewinds, string what);
+    int expected;
+    expected = rewinds < 7 ? 7 - rewinds : 0;
+    if (int'(state.rnr_left) != expected)
+      fail($sformatf("%s: conn %0d reads RNR count %0d after %0d RNR rewinds, expected %0d", what, index,
+                     state.rnr_left, rewinds, expected));
+  endfunction
+
+  // Replay number count done, or the connection exhausted
+  task automatic wait_replay_or_error(int index, int count, int limit);
+    for (int i = 0; i < limit; i++) begin
+      @(negedge clk);
+      if (model.conns[index].error || (model.conns[index].replays >= count && !model.conns[index].replaying))
+        return;
+    end
+  endtask
+
+  // A NAK of the oldest PSN after RNR rewinds at limit 7 finds the RNR count
+  // below its limit, so it only acknowledges: no replay, no count and the
+  // same timer word. It transfers more than a tick after replay done, so
+  // that a restart of the ack timer would move the deadline.
+  task automatic nak_after_rnr_rounds(int index, int rounds, int headers_before);
+    state_word_t state;
+    timer_word_t timer_old;
+    timer_word_t timer_new;
+    string what;
+
+    what = $sformatf("NAK of the oldest PSN after %0d RNR rewinds at limit 7", rounds);
+    read_conn(index, state, timer_old);
+    if (timer_old.kind != TIMER_ACK)
+      fail($sformatf("%s: conn %0d timer kind %0d after replay done, expected the ack timer", what, index,
+                     timer_old.kind));
+    while (cycle < model.conns[index].replay_end_cycle + TICK_VISITS + 32)
+      @(negedge clk);
+    stim.script_ack(index, ACK_NAK_SEQ, model.conns[index].oldest, 0, 1, 0);
+    wait_acks_sent(50);
+    wait_cycles(40);
+
+    read_conn(index, state, timer_new);
+    compare_state(index, state, timer_new, 2, what);
+    check_rnr_left(index, state, rounds, what);
+    if (timer_new != timer_old)
+      fail($sformatf("%s: conn %0d timer kind %0d deadline %0d, before the NAK kind %0d deadline %0d", what,
+                     index, timer_new.kind, timer_new.deadline, timer_old.kind, timer_old.deadline));
+    check_replays(index, rounds, 4 * rounds, headers_before, what);
+  endtask
+
+  // Twenty RNR waits run out on one connection while others stream, each
+  // after an RNR NAK of the oldest PSN. The state read in each wait gives
+  // the count that the rewinds before it left. The read takes about 100
+  // cycles and a wait of code 1 at least 391.
+  task automatic unlimited_rnr(int index);
+    state_word_t state;
+    timer_word_t timer;
+    int headers_before;
+    logic [23:0] first;
+    string what;
+
+    first = model.conns[index].oldest;
+    headers_before = replayed_headers[index];
+    for (int round = 1; round <= UNLIMITED_ROUNDS; round++) begin
+      what = $sformatf("RNR round %0d at limit 7", round);
+      stim.script_ack(index, ACK_NAK_RNR, first, 1, 1, 0);
+      wait_acks_sent(50);
+      read_conn(index, state, timer);
+      compare_state(index, state, timer, 2, what);
+      check_rnr_left(index, state, round - 1, what);
+
+      wait_replay_or_error(index, round, 1200);
+      if (model.conns[index].error) begin
+        fail($sformatf("%s: conn %0d exhausted after %0d RNR rewinds", what, index, model.conns[index].replays));
+        return;
+      end
+      if (model.conns[index].replays != round || model.conns[index].replaying) begin
+        fail($sformatf("%s: conn %0d has %0d replays, expected %0d", what, index, model.conns[index].replays,
+                       round));
+        return;
+      end
+
+      // An RNR NAK that meets replay done in the bank merges into a retry
+      // rewind, so the next one waits.
+      wait_cycles(20);
+      if (round inside {1, 7, 8, UNLIMITED_ROUNDS})
+        nak_after_rnr_rounds(index, round, headers_before);
+    end
+  endtask
+
+  // At RNR retry limit 6 the seventh RNR wait exhausts.
+  task automatic rnr_limit_six(int index);
+    longint nak_cycle;
+    logic [23:0] first;
+
+    first = model.conns[index].oldest;
+    for (int round = 1; round <= 7; round++) begin
+      stim.script_ack(index, ACK_NAK_RNR, first, 1, 1, 0);
+      wait_acks_sent(50);
+      nak_cycle = last_ack_cycle[index];
+      wait_replay_or_error(index, round, 1200);
+      if (model.conns[index].error || model.conns[index].replays < round)
+        break;
+      wait_cycles(20);
+    end
+    if (!model.conns[index].error)
+      fail($sformatf("RNR limit 6: conn %0d not exhausted after seven RNR waits, %0d replays", index,
+                     model.conns[index].replays));
+    else if (model.conns[index].replays != 6)
+      fail($sformatf("RNR limit 6: conn %0d exhausted after %0d RNR rewinds, expected 6", index,
+                     model.conns[index].replays));
+    else
+      check_expiry("RNR wait code 1 to exhaustion at limit 6", index, nak_cycle, cycle, rnr_wait_fraction(1),
+                   TICK_VISITS);
+  endtask
+
+  // At retry limit 7 the eighth ack timeout exhausts.
+  task automatic retry_limit_seven(int index);
+    for (int i = 0; i < 8000 && !model.conns[index].error; i++)
+      @(negedge clk);
+    if (!model.conns[index].error)
+      fail($sformatf("retry limit 7: conn %0d not exhausted, %0d replays", index, model.conns[index].replays));
+    else if (model.conns[index].replays != 7)
+      fail($sformatf("retry limit 7: conn %0d exhausted after %0d ack timeouts, expected 8", index,
+                     model.conns[index].replays + 1));
+    else
+      check_expiry("ack timeout code 1 to exhaustion at retry limit 7", index,
+                   model.conns[index].replay_end_cycle, cycle, ack_timeout_fraction(1), TICK_VISITS);
+  endtask
+
+  task automatic test_rnr7();
+    int unlimited;
+    int limited;
+    int timed;
+    longint rnr_errors;
+    longint retry_errors;
+    longint flushed;
+    logic [23:0] first;
+
+    start_background(10, 1, 300);
+    set_sweep(1);
+    unlimited = conn_of(7, 60);
+    limited = conn_of(2, 61);
+    timed = conn_of(5, 62);
+    open_conn(unlimited, stim.rand_psn(), STALE_TIMEOUT, 3, 7, 7);
+    open_conn(limited, stim.rand_psn(), STALE_TIMEOUT, 2, 7, 6);
+    open_conn(timed, stim.rand_psn(), 1, 4, 7, 7);
+    stim.add_responder(unlimited);
+    stim.add_responder(limited);
+    stim.add_responder(timed);
+    @(negedge clk);
+    stim.resp_muted[unlimited] = 1;
+    stim.resp_muted[limited] = 1;
+    stim.resp_muted[timed] = 1;
+    rnr_errors = model.completions_by_status[CPL_RNR_EXCEEDED];
+    retry_errors = model.completions_by_status[CPL_RETRY_EXCEEDED];
+    flushed = model.completions_by_status[CPL_FLUSHED];
+    first = model.conns[unlimited].next_psn;
+    stim.script_message(unlimited, 1, KIND_SEND, 1);
+    stim.script_message(unlimited, 3, KIND_WRITE, 1);
+    stim.script_messages(limited, 3, 2, 1);
+    stim.script_messages(timed, 2, 2, 1);
+    wait_headers(unlimited, 200, "rnr7");
+    wait_headers(limited, 200, "rnr7");
+    wait_headers(timed, 200, "rnr7");
+
+    fork
+      unlimited_rnr(unlimited);
+      rnr_limit_six(limited);
+      retry_limit_seven(timed);
+    join
+
+    // The head message of each exhausted connection fails and the rest are
+    // flushed.
+    if (model.completions_by_status[CPL_RNR_EXCEEDED] != rnr_errors + 1 ||
+        model.completions_by_status[CPL_RETRY_EXCEEDED] != retry_errors + 1 ||
+        model.completions_by_status[CPL_FLUSHED] != flushed + 3)
+      fail($sformatf("rnr7: %0d RNR and %0d retry exhaustions, %0d flushed, expected 1, 1 and 3",
+                     model.completions_by_status[CPL_RNR_EXCEEDED] - rnr_errors,
+                     model.completions_by_status[CPL_RETRY_EXCEEDED] - retry_errors,
+                     model.completions_by_status[CPL_FLUSHED] - flushed));
+
+    // One acknowledgment completes both messages of the limit-7 connection.
+    stim.script_ack(unlimited, ACK_ACK, psn_add(first, 3), 0, 1, 0);
+    wait_completions(unlimited, 400, "rnr7 acknowledgment");
+    if (model.conns[unlimited].error)
+      fail($sformatf("rnr7: conn %0d ended in the error state", unlimited));
+    drain(4000);
+  endtask
+
   // ====================================================================
   // Main sequence
   // ====================================================================
@@ -3685,6 +3882,7 @@
       "config":  return 60000;
       "seeds":   return 400000;
       "stale":   return 120000;
+      "rnr7":    return 30000;
       default:   return 40000;
     endcase
   endfunction
@@ -3705,6 +3903,7 @@
       "order":        test_order();
       "seeds":        test_seeds();
       "stale":        test_stale();
+      "rnr7":         test_rnr7();
       default:        abort_run($sformatf("unknown test %s", name));
     endcase
   endtask
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -45,9 +45,9 @@
 mid-simulation. At a falling ``clk`` edge, where ``clk`` stands as at time 0,
 the fabric clock restarts from its first draw, the model and generators start
 anew and both resets are applied as at time 0, so the run sees the same
-traffic as alone. The sign-off list joins ``quarter`` and ``idle``, and
-``nak`` and ``stale``, in this way, because the sign-off command takes at most
-twelve runs.
+traffic as alone. The sign-off list joins ``quarter`` and ``idle``, ``nak``
+and ``stale``, and ``rnr`` and ``rnr7`` in this way, because the sign-off
+command takes at most twelve runs.
 
 A run passes when its last line is ``BENCH PASS``. Each mismatch prints a line
 starting ``MISMATCH`` with the cycle and the connection, and the run then ends
@@ -85,7 +85,8 @@
        index and kind of the message
      - 2.4, 3.2, 4.3, 4.4
    * - Success comes only for a message whose last PSN was acknowledged, status
-       1 or 2 only with the count of that kind used up, status 3 only after
+       1 or 2 only with the count of that kind used up, status 2 never at an
+       RNR retry limit of 7 (from release 1.4), status 3 only after
        exhaustion or a close, and status 4 only for a message of a closed
        connection
      - 3.2, 4.3, 4.4
@@ -314,6 +315,19 @@
        acknowledgment and NAK.
      - 4.1, 4.2, 5.2, 5.3
      - GBN-6, GBN-12 to GBN-16
+   * - ``rnr7``
+     - RNR retry limit 7 of release 1.4, with a tick of 128 cycles
+       (``SWEEP`` = 1) while a connection of every bank streams. Twenty RNR
+       NAKs of code 1 on one connection, each followed by a replay at the end
+       of its wait and never by an error. A state read in every wait gives
+       the RNR count that the rewinds before it left. Sequence-error NAKs of
+       the oldest PSN after 1, 7, 8 and 20 rewinds only acknowledge. One
+       acknowledgment then completes both messages with success. Alongside,
+       RNR retry limit 6 exhausts at the seventh RNR wait and retry limit 7 at
+       the eighth ack timeout of code 1, each within its timer's bound.
+       Section 8 gives each case.
+     - 4.1, 4.3, 5.3
+     - None
 
 4. Figures
 ----------
@@ -633,3 +647,77 @@
 in place of the RNR NAK, as it stood in release 1.1. The NAK is then stale,
 the ack timer exhausts the count about 900 cycles after the last replayed
 header, and the case fails on its bound of 100 cycles.
+
+8. RNR retry limit 7
+--------------------
+
+From release 1.4 an RNR retry limit of 7 retries without limit, as the
+value 7 of the InfiniBand RNR retry count does. An RNR wait expiry at that
+limit always rewinds. The RNR count falls by one at each counted RNR rewind
+down to 0 and then stays at 0, so it stays below its limit, and a
+sequence-error NAK of the oldest PSN after such a rewind is a repeated NAK
+(section 7). Both counts are reloaded when the oldest PSN moves, and the
+other limits keep their meaning. The cases that check this are given in the
+following table. All run in ``rnr7`` at the same time, each on a connection
+of its own with its responder muted. The last column gives the first
+mismatch that the RTL of release 1.3 prints for the case, run with the
+reference model of release 1.3, without its cycle and connection.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 42 14 44
+
+   * - Case and check
+     - Source
+     - Release 1.3
+   * - Bank 7, RNR retry limit 7, messages of one and three packets: 20
+       rounds of an RNR NAK of the oldest PSN with code 1 and a replay of
+       four headers when its wait ends. The state read in each wait gives
+       RNR count 7 - n after n rewinds, and 0 from the seventh rewind on.
+       Then one acknowledgment completes both messages with success.
+     - 4.1, 4.3
+     - ``RNR round 8 at limit 7 ... exhausted after 7 RNR rewinds``, then
+       ``ended in the error state``
+   * - The same connection, a sequence-error NAK of the oldest PSN after
+       1 and 7 rewinds. No replay, no count taken and the same timer word.
+     - 4.1, 4.2
+     - Passes
+   * - The same after 8 and 20 rewinds, where a count that wrapped from 0
+       to 7 would equal the limit.
+     - 4.1, 4.2
+     - Not reached, since the eighth RNR wait exhausts
+   * - Bank 2, RNR retry limit 6: six RNR rewinds, and the seventh RNR wait
+       exhausts within its bound. The head message completes with status 2
+       and the two behind it with status 3.
+     - 4.3, 5.3
+     - Passes
+   * - Bank 5, retry limit 7 and ack timeout code 1: seven replays, and the
+       eighth timeout exhausts within its bound with status 1 for the head
+       message and 3 for the other.
+     - 4.3, 5.3
+     - Passes
+
+The NAK transfers at least 160 cycles after replay done, more than a tick,
+and the timer word is read before and after it. A NAK that restarted the
+ack timer, at once or at the replay done of a rewind, would therefore move
+the deadline.
+
+The cases that pass on the RTL of release 1.3 check what the rule must leave
+alone. Each case was seen to fail on a copy of the bank of release 1.4 with
+one part of the rule changed, as the following table gives.
+
+==========================================  ==========================================
+Change to the bank                          Cases that fail
+==========================================  ==========================================
+RNR count wraps from 0 to 7 at limit 7      NAK after 8 rewinds (a second replay), and
+                                            the state read in every later wait
+RNR count not decremented at limit 7        NAK after 1 rewind (a second replay), and
+                                            the state read in every later wait
+Repeated NAK restarts the ack timer         NAK after 1, 7, 8 and 20 rewinds, with a
+                                            later deadline
+RNR wait at count 0 ends without a rewind   Twenty rounds, no eighth replay
+RNR count 0 never exhausts at limit 6       RNR retry limit 6
+Retry count 0 never exhausts at limit 7     Retry limit 7
+Exhaustion one count early at RNR retry     RNR retry limit 6 and retry limit 7
+limit 6 and retry limit 7
+==========================================  ==========================================
--- a/model/bank_pipeline.m
+++ b/model/bank_pipeline.m
@@ -26,6 +26,11 @@
   RETRY_LIMIT    : 1;
   RNR_LIMIT      : 1;
 
+  -- true gives the RNR retry limit the meaning of InfiniBand's code 7,
+  -- retries without limit.  RNR_LIMIT then stands for 7, the all-ones
+  -- value of the engine's 3-bit count.
+  RNR_UNLIMITED  : false;
+
   -- Hold a connection's events while an event of it that can move the
   -- ring head is in B1 to B3.  False gives the pipeline without the hold.
   HEAD_HOLD      : true;
@@ -409,6 +414,7 @@
     assert at_or_before(last_psn(c, m), acked) "success for a message not acknowledged";
   endif;
   if s = CPL_RETRY | s = CPL_RNR then
+    assert !(RNR_UNLIMITED & s = CPL_RNR) "RNR exhaustion of a count without limit";
     assert !error_seen[c] "second error completion";
     error_seen[c] := true;
   endif;
@@ -514,12 +520,17 @@
 -- A rewind decided outside a replay takes its count now.
 procedure decide_rewind(rnr: boolean);
 begin
-  if rnr & s.rnr_left = 0 then
+  if rnr & s.rnr_left = 0 & !RNR_UNLIMITED then
     exhaust(CPL_RNR);
   elsif !rnr & s.retry_left = 0 then
     exhaust(CPL_RETRY);
   else
-    if rnr then s.rnr_left := s.rnr_left - 1; else s.retry_left := s.retry_left - 1; endif;
+    -- an RNR count without limit stays at 0
+    if rnr then
+      if s.rnr_left > 0 then s.rnr_left := s.rnr_left - 1; endif;
+    else
+      s.retry_left := s.retry_left - 1;
+    endif;
     s.timer := TIMER_OFF;
     if credit > 0 then
       start_rewind();
--- a/model/gbn_protocol.m
+++ b/model/gbn_protocol.m
@@ -27,6 +27,16 @@
   -- NAK can recover them in any release.
   ACK_TIMER        : true;
 
+  -- true gives the RNR retry limit the meaning of InfiniBand's code 7,
+  -- retries without limit.  RNR_LIMIT then stands for 7, the all-ones
+  -- value of the engine's 3-bit count, as 1 is of a 1-bit count.
+  RNR_UNLIMITED    : false;
+
+  -- true adds a start state of each workload in which no header or
+  -- acknowledgment is lost and the ack timer never expires, so that only
+  -- the responder's RNR NAKs hold a message back.
+  FAULT_FREE_RUNS  : false;
+
 type
   psn_t      : 0..PSN_SPACE-1;
   message_t  : 0..MESSAGES-1;
@@ -76,6 +86,7 @@
 var
   -- workload, fixed at start
   length       : array [message_t] of length_t;
+  faults       : boolean;
 
   -- send pipeline
   offer_done   : boolean;
@@ -252,6 +263,7 @@
 procedure enter_error();
 begin
   assert ring_count > 0 "retry exhausted with nothing outstanding";
+  assert !(RNR_UNLIMITED & rewind = RNR_REWIND) "RNR rewind exhausts a count without limit";
   failed := true;
   rewind := NO_REWIND;
   rnr_wait := false;
@@ -266,7 +278,10 @@
 procedure begin_replay();
 begin
   if rewind = RNR_REWIND then
-    rnr_left := rnr_left - 1;
+    -- stays at 0 without limit
+    if rnr_left > 0 then
+      rnr_left := rnr_left - 1;
+    endif;
   else
     retry_left := retry_left - 1;
   endif;
@@ -306,7 +321,7 @@
 function rewind_exhausted(): boolean;
 begin
   if rewind = RNR_REWIND then
-    return rnr_left = 0;
+    return rnr_left = 0 & !RNR_UNLIMITED;
   else
     return retry_left = 0;
   endif;
@@ -389,7 +404,7 @@
 -- Start
 -- ----------------------------------------------------------------------
 
-ruleset l0: length_t; l1: length_t; l2: length_t do
+ruleset l0: length_t; l1: length_t; l2: length_t; lossy: boolean do
   startstate "workload"
   begin
     undefine length;
@@ -403,6 +418,7 @@
     length[0] := l0;
     length[1] := l1;
     length[2] := l2;
+    faults := lossy | !FAULT_FREE_RUNS;
 
     offer_done := false;
     offer.message := 0;
@@ -532,7 +548,7 @@
 -- The ack timer runs only while packets are outstanding and no rewind,
 -- replay or RNR wait holds it.  Its expiry is free to come at any time.
 rule "ack timeout"
-  ACK_TIMER &
+  ACK_TIMER & faults &
   !failed & outstanding() > 0 & !replaying & rewind = NO_REWIND & !rnr_wait
 ==>
 begin
@@ -654,7 +670,7 @@
 ruleset not_ready: boolean do
   rule "responder takes a packet"
     header_count > 0 &
-    (!ACK_TIMER -> ack_count < LINK_SLOTS) &
+    ((!ACK_TIMER | !faults) -> ack_count < LINK_SLOTS) &
     (not_ready -> header_link[0].psn = expected_psn & header_link[0].offset = 0)
   ==>
   var h: header_t;
@@ -714,7 +730,7 @@
 
 function may_lose_header(i: link_t): boolean;
 begin
-  if i >= header_count then
+  if i >= header_count | !faults then
     return false;
   endif;
   return ACK_TIMER | header_link[i].psn != psn_sub(next_psn, 1);
@@ -735,7 +751,7 @@
   end;
 
   rule "acknowledgment lost"
-    ACK_TIMER & i < ack_count
+    ACK_TIMER & faults & i < ack_count
   ==>
   begin
     for j: link_t do
@@ -769,3 +785,6 @@
 
 liveness "every message completes"
   offer_done & park_count = 0 & completed = MESSAGES;
+
+liveness "every message succeeds without loss"
+  faults | (offer_done & park_count = 0 & completed = MESSAGES & !error_seen);
--- a/model/courser_ref.sv
+++ b/model/courser_ref.sv
@@ -794,7 +794,7 @@
         c.oldest_replays++;
         c.taken_cycle = c.oldest_since;
         if (c.rnr_wait) begin
-          if (c.rnr_most == 0)
+          if (c.rnr_most == 0 && c.rnr_limit != 7)
             fail($sformatf("RNR rewind of conn %0d with no RNR retry left", c.index));
           if (c.rnr_left > 0)
             c.rnr_left--;
@@ -913,7 +913,7 @@
           else if (word.status == CPL_RETRY_EXCEEDED && stale_cause_only(c))
             fail($sformatf("retry exhaustion of conn %0d that only the stale NAK of cycle %0d can have caused: %s",
                            c.index, c.stale_cycle, completion_text(word)));
-          else if (word.status == CPL_RNR_EXCEEDED && (c.rnr_left != 0 || !c.rnr_wait))
+          else if (word.status == CPL_RNR_EXCEEDED && (c.rnr_limit == 7 || c.rnr_left != 0 || !c.rnr_wait))
             fail($sformatf("RNR exhaustion of conn %0d with %0d RNR retries left (wait %0d): %s",
                            c.index, c.rnr_left, c.rnr_wait, completion_text(word)));
           enter_error(c);
--- a/model/README.rst
+++ b/model/README.rst
@@ -1,7 +1,7 @@
 Go-back-N protocol model
 ========================
 
-``gbn_protocol.m`` is a Murphi model of the go-back-N protocol of one connection, at message level. It holds the engine's requester as seen at transaction level, one link each way and an InfiniBand responder. The regenerator's rewind queue is reduced to one credit, which another connection may take and return at any time. ``make model`` runs it in three settings (section 1), each a copy of the model with its constants edited. It translates each to C with rumur, compiles it with ``-O2 -mcx16`` and runs the verifier on four threads under a five-minute time-out. The run fails unless the verifier reports no error. Build output goes to ``build/model/``.
+``gbn_protocol.m`` is a Murphi model of the go-back-N protocol of one connection, at message level. It holds the engine's requester as seen at transaction level, one link each way and an InfiniBand responder. The regenerator's rewind queue is reduced to one credit, which another connection may take and return at any time. ``make model`` runs it in four settings (section 1), each a copy of the model with its constants edited. It translates each to C with rumur, compiles it with ``-O2 -mcx16`` and runs the verifier on four threads under a five-minute time-out. The run fails unless the verifier reports no error. Build output goes to ``build/model/``.
 
 The rules that the model established are given in the specification, section "Protocol model findings", together with the test cases taken from its counterexamples.
 
@@ -10,17 +10,22 @@
 
 The requester takes packet requests from the send pipeline in order and numbers them from a fixed start PSN. The first packet of a message writes a ring record. It retires on cumulative acknowledgments, rewinds on a sequence-error NAK, the expiry of an RNR wait or an ack timeout, and replays every PSN from the oldest unacknowledged one to the next PSN minus 1. A sequence-error NAK of the oldest unacknowledged PSN while either retry count is below its limit and the ack timer is enabled only acknowledges, as from release 1.2. It parks requests while the connection is replaying, has a rewind pending or already has parked entries, and parks a first packet while the ring is full. On retry exhaustion it flushes its records, then its parked entries, then later requests.
 
+From release 1.4 an RNR retry limit of 7 retries without limit. An RNR rewind at that limit never exhausts, and its count falls to 0 and stays there until the oldest PSN moves. The model's RNR count has one bit, and with ``RNR_UNLIMITED`` its limit of 1 stands for 7, the all-ones value of the engine's 3-bit count. A count that wrapped would then return to its limit after two RNR rewinds, as the engine's would after eight.
+
 Each link keeps order and may lose any entry in it, and never duplicates or creates one. The responder accepts only the expected PSN, sends sequence-error NAKs as its setting gives, acknowledges a duplicate again with its last acknowledged PSN, and acknowledges accepted packets at any later point, coalescing any number of them. It may answer the first packet of a message with an RNR NAK.
 
 The settings are given in the following table. With the ack timer off, recovery rests on NAKs alone, so the links lose no acknowledgment and never the newest PSN sent, which no NAK can recover in any release, and the responder waits for room on the acknowledgment link.
 
-==================  ================================================  ==================================
-Setting             Responder                                         Ack timer
-==================  ================================================  ==================================
-``gbn_protocol``    One NAK per gap, then silent until the gap fills  Expires at any moment while it runs
-``gbn_every_nak``   One NAK for every packet out of order             Expires at any moment while it runs
-``gbn_no_timer``    One NAK for every packet out of order             Off (ack timeout code 0)
-==================  ================================================  ==================================
+======================  ================================================  ===================================  =================
+Setting                 Responder                                         Ack timer                            RNR retry limit
+======================  ================================================  ===================================  =================
+``gbn_protocol``        One NAK per gap, then silent until the gap fills  Expires at any moment while it runs  1
+``gbn_every_nak``       One NAK for every packet out of order             Expires at any moment while it runs  1
+``gbn_no_timer``        One NAK for every packet out of order             Off (ack timeout code 0)             1
+``gbn_rnr_unlimited``   One NAK for every packet out of order             Expires at any moment while it runs  7, without limit
+======================  ================================================  ===================================  =================
+
+The setting ``gbn_rnr_unlimited`` also sets ``FAULT_FREE_RUNS``, which starts every workload a second time in a run where neither link loses anything and the ack timer never expires. The responder waits for room on the acknowledgment link in such a run, and only its RNR NAKs and the sequence-error NAKs that follow them hold a message back.
 
 A responder that sends one NAK per gap gives no second NAK for a lost resent copy, so without the timer no release recovers that copy, and that combination is not run.
 
@@ -39,7 +44,7 @@
 Park queue entries          2
 Link entries each way       2
 Retry limit                 2
-RNR retry limit             1
+RNR retry limit             1, standing for 7 in ``gbn_rnr_unlimited``
 Rewind credits              1, shared with one other connection
 ==========================  =====================================================
 
@@ -61,9 +66,11 @@
 NAK taken as ACK names a PSN sent again     requester, on every repeated NAK
 Stale NAK makes no rewind pending           requester, on every sequence-error NAK
 Packets inside the receive window           responder, on every packet
+RNR rewind at limit 7 never exhausts        requester, on every entry to the error state
 Credit held exactly while replaying         invariant
 Send window within half the PSN space       invariant
 Every message completes                     liveness, from every reachable state
+Every message succeeds without loss         liveness, from every state of a run without loss or timeout
 ==========================================  ===========================================================
 
 A NAK taken as an acknowledgment must name a PSN that a pending rewind, an armed RNR wait, the running replay or a replay since the oldest PSN last moved sends again. A stale NAK is one of the restart PSN that was on the acknowledgment link when a rewind started. Both are tracked with two fields that only the properties read: ``resent_end`` and the ``stale`` mark of a link entry. A message that a state does not expect is an error. Deadlock detection is off, because a completed workload is a legal end state in which no rule is enabled. The liveness property covers deadlock instead, since a stuck state from which the workload cannot complete fails it. Liveness is checked as reachability, so a run in which losses or premature timeouts repeat forever is not a failure. The retry limits bound every such run in the engine.
@@ -86,9 +93,17 @@
 1.2      ``gbn_protocol``, retry limit 1                     3,092,571     18,702,034      34 s
 1.2      ``gbn_every_nak``, retry limit 1                    3,957,657     24,423,813      45 s
 1.2      ``gbn_protocol``, retry limit 1, RNR retry limit 2  4,005,813     24,090,094      49 s
+1.4      ``gbn_protocol``                                    7,396,836     46,275,104      98 s
+1.4      ``gbn_every_nak``                                   9,144,405     57,945,720      120 s
+1.4      ``gbn_no_timer``                                    1,066,275     3,793,267       9 s
+1.4      ``gbn_rnr_unlimited``                               9,108,570     57,284,384      106 s
+1.4      ``gbn_rnr_unlimited``, retry limit 1                4,079,266     24,919,152      48 s
+1.4      ``gbn_rnr_unlimited``, one NAK per gap              7,348,652     45,734,357      93 s
+1.4      ``gbn_rnr_unlimited``, RNR limit 3 in two bits      15,727,053    98,737,599      204 s
+1.4      ``gbn_rnr_unlimited``, RNR limit 7 in three bits    27,984,374    175,191,712     381 s
 =======  ==================================================  ============  ==============  ========
 
-Every run above found no error. The state takes 122 bits in release 1.2 (114 in 1.1). With a retry limit of 2 and three link entries, the search reached about 31 million states in 114 s and was then still proving the liveness property at the five-minute limit, so the link is kept at two entries. Three entries were checked with a retry limit of 1 only, in release 1.1.
+Every run above found no error. The first four rows of release 1.4 are those of ``make model MODEL_THREADS=4``, and the others were run on a copy of ``build/model/gbn_rnr_unlimited.m`` with the constant named (``RETRY_LIMIT``, ``NAK_EVERY_PACKET`` false, ``RNR_LIMIT``), built and run as ``make model`` does. The run with the engine's full RNR count takes longer than the five-minute limit, so it is not part of ``make model``. The state takes 124 bits in release 1.4 (122 in 1.2, 114 in 1.1), and the three earlier settings reach the same states and fire the same rules as in release 1.2, because in them the second start state of each workload equals the first. With a retry limit of 2 and three link entries, the search reached about 31 million states in 114 s and was then still proving the liveness property at the five-minute limit, so the link is kept at two entries. Three entries were checked with a retry limit of 1 only, in release 1.1.
 
 Each rule of the specification's findings was also checked by leaving it out of a copy of the model. The following table gives the first failure that the verifier reported, at the sizes of section 2.
 
@@ -128,6 +143,19 @@
 
 With the rule in place, no chained rewind finds its count exhausted at replay done in ``gbn_protocol`` or ``gbn_every_nak``, so the exhaustion at replay done is reached there only in ``gbn_no_timer``.
 
+The RNR count of release 1.4 was set against two other counts at limit 7 and against the rule of release 1.3, each in a copy of ``gbn_rnr_unlimited``. The wrapping count adds ``else rnr_left := RNR_LIMIT;`` to the decrement in ``begin_replay``, the count that is not decremented adds ``& !RNR_UNLIMITED`` to the condition of that decrement, and the rule of release 1.3 takes ``& !RNR_UNLIMITED`` out of ``rewind_exhausted``. The following table gives the first failure, found on one thread so that the count of states repeats. The findings give the counterexamples and the test case of each.
+
+==================================  ===============================================  =========
+Count at limit 7                    Failure                                          States
+==================================  ===============================================  =========
+Wraps from 0 to 7                   stale NAK makes a rewind pending                 116,827
+Not decremented                     stale NAK makes a rewind pending                 6,731
+Release 1.3, exhausted at 0         RNR rewind exhausts a count without limit        30,863
+Release 1.3, without that check     liveness, every message succeeds without loss    9,206,886
+==================================  ===============================================  =========
+
+With the stale NAK check removed, the wrapping count finds no error in 10,360,055 states (126 s) and the count that is not decremented none in 5,841,382 states (75 s), both on four threads. At an RNR limit of 3 and of 7 the wrapping count fails in the same way after four and eight RNR rewinds (3,312,848 and 17,596,726 states).
+
 5. Modelling decisions
 ----------------------
 
@@ -135,6 +163,8 @@
 
 - Request ``k`` of the workload always takes PSN ``start + k``, because PSNs are given in request order and no request takes a PSN in the error state. The original header of each PSN is therefore fixed by the message lengths, and every header is compared with it.
 - Timers carry no time. The ack timer may expire at any moment while it runs, and so may the RNR wait, which covers every premature and late expiry.
+- The RNR count is one bit wide, and its limit of 1 stands for the limit of 7 in ``gbn_rnr_unlimited``. Saturation, wrapping and exhaustion all happen at the all-ones value in both, so the model needs two RNR rewinds where the engine needs eight. The runs at RNR counts of two and three bits in section 4 check that the width hides nothing.
+- The runs without loss or timeout stand for a responder that answers with RNR NAKs as long as it likes and then acknowledges. The liveness property asks that every message can then complete with success. In the other runs a retry exhaustion after losses is a legal outcome, so that property would not hold there.
 - A retry count is taken when its rewind starts. The repeated-NAK rule reads the counts as the NAK arrives, before its own acknowledgment, so a NAK that moves the oldest PSN is never repeated. The engine takes the count when the rewind is decided, which makes no difference to the rule, because a rewind that waits for a credit replays from the oldest PSN anyway. A NAK or timeout that arrives while a rewind is pending or a replay runs only retires and makes a rewind pending, and merges with one that already is.
 - The rewind credit is held from the start of a rewind to replay done, so the model joins the rewind queue and the replay into one resource. Record fetches and their own queues are left to the pipeline model.
 - The regenerator reads ring records during the replay. Records retired during the replay stay in the ring until replay done, and free records are undefined at every other time.
@@ -156,3 +186,4 @@
 - Timer values and the timer sweep. The engine leaves its ack timer as it is on a NAK taken as an acknowledgment, because restarting it on each would let a stream of such NAKs keep back the recovery of a lost resent copy. The model, whose timers carry no time, cannot show the difference.
 - The distinction between send and RDMA write, beyond allowing an RNR NAK on any message.
 - Duplication and reordering on the links, which an InfiniBand reliable connection does not allow.
+- An RNR limit of 7 with the ack timer off. The repeated-NAK rule does not apply there, so the count decides only exhaustion, which ``gbn_rnr_unlimited`` and the bank model check.
--- a/model/bank_pipeline.rst
+++ b/model/bank_pipeline.rst
@@ -53,26 +53,37 @@
 buffer of 2, a continuation queue of 3, retry and RNR limits of 1 and one
 rewind credit. Connection 0 sends one-packet messages, connection 1 starts
 with a two-packet message. The number of acknowledgments is bounded by
-``ACKS``, and acknowledgments name any PSN that has left. Four settings are
-run, listed in the following table. ``make model`` sets the constants named
-there.
-
-===========  ===================================================  ==========  ======
-Run          Constants                                            States      Time
-===========  ===================================================  ==========  ======
-park         defaults: 5 and 1 messages, ``ACKS`` 2, no timers      1,534,478   23 s
-ring         3 and 0 messages, ``ACKS`` 3, no timers                   39,631    1 s
-recovery     1 and 1 messages, ``ACKS`` 1, timers, close,           1,034,260   13 s
-             ``PROVE_LIVENESS`` false, deadlock detection ``stuck``
-no hold      as ring, ``HEAD_HOLD`` false                           fails       1 s
-no wait      as ring, ``READER_WAIT`` false                         fails       1 s
-===========  ===================================================  ==========  ======
+``ACKS``, and acknowledgments name any PSN that has left. With
+``RNR_UNLIMITED`` the RNR limit of 1 stands for the limit of 7, which from
+release 1.4 retries without limit. The count then stays at 0 once it gets
+there, and an RNR wait expiry at 0 rewinds. The settings run are listed in
+the following table. ``make model`` sets the constants named there.
+
+==============  ======================================================  ==========  ======
+Run             Constants                                               States      Time
+==============  ======================================================  ==========  ======
+park            defaults: 5 and 1 messages, ``ACKS`` 2, no timers       1,534,478   23 s
+ring            3 and 0 messages, ``ACKS`` 3, no timers                 39,631      1 s
+recovery        1 and 1 messages, ``ACKS`` 1, timers, close,            1,034,260   13 s
+                ``PROVE_LIVENESS`` false, deadlock detection ``stuck``
+rnr unlimited   1 and 1 messages, ``ACKS`` 2, timers,                   2,812,240   36 s
+                ``RNR_UNLIMITED``, ``PROVE_LIVENESS`` false,
+                deadlock detection ``stuck``
+no hold         as ring, ``HEAD_HOLD`` false                            fails       1 s
+no wait         as ring, ``READER_WAIT`` false                          fails       1 s
+==============  ======================================================  ==========  ======
 
 The recovery run checks every invariant and assertion and that no state is
 left without a move. Its liveness proof did not finish in five minutes, so
 that run states the liveness property as true and relies on the deadlock
-check. The other runs prove that every message completes and the bank
-drains, or, without timers, that the acknowledgments are used up.
+check. The rnr unlimited run (``bank_rnr_unlimited``, from release 1.4) is
+checked in the same way. Its two acknowledgments let a second RNR wait expire
+without progress, and that expiry finds the count at 0. With the exhaustion
+of release 1.3 put back into ``decide_rewind``, the run fails on an RNR error
+completion after 2,058,500 states, on one thread. The bank model has no repeated-NAK rule,
+so the two other counts that were considered for release 1.4 change nothing
+that it checks. The other runs prove that every message completes and the
+bank drains, or, without timers, that the acknowledgments are used up.
 
 3. Checks
 =========
@@ -92,8 +103,9 @@
   that the request order gives it, no new header of a connection leaves while
   a rewind of it is out, replayed headers carry PSNs that have left,
   completions of a connection come in message order with success only for an
-  acknowledged message and at most one error completion, and hold and release
-  notices alternate with no parked request left at a release.
+  acknowledged message and at most one error completion, never an RNR error
+  with ``RNR_UNLIMITED``, and hold and release notices alternate with no
+  parked request left at a release.
 - Deadlock: the liveness property above, or the check for a state with no
   move.
 
@@ -214,3 +226,11 @@
    the first completes with status 1 and the other five with status 3, in
    order, then the release notice. Without rule 11 the two parked entries
    issue in turn and the NAK never issues.
+5. RNR wait expiry at an RNR count of 0 (run "rnr unlimited" with the
+   exhaustion of release 1.3). A first packet, an RNR NAK of its PSN and a
+   second RNR NAK of it queued behind. The wait expires and replays the
+   packet, the second NAK arms the wait again, and it expires with the count
+   at 0. Expected at an RNR limit of 7, from release 1.4: a second replay and
+   no completion until an acknowledgment. Release 1.3 completes the message
+   with status 2. The engine reaches this point at its eighth expiry, which
+   case GBN-17 of *Protocol model findings* tests.
--- a/model/Makefile.inc
+++ b/model/Makefile.inc
@@ -2,7 +2,8 @@
 # Makefile.inc  Protocol model checks run by make model
 # ----------------------------------------------------------------------
 
-MODELS        ?= gbn_protocol gbn_every_nak gbn_no_timer bank_park bank_ring bank_recovery
+MODELS        ?= gbn_protocol gbn_every_nak gbn_no_timer gbn_rnr_unlimited \
+                 bank_park bank_ring bank_recovery bank_rnr_unlimited
 MODEL_BUILD   ?= build/model
 MODEL_SRC     ?= model
 MODEL_THREADS ?= 4
@@ -11,24 +12,33 @@
 
 # Deadlock is checked through the liveness property, because a fully
 # completed workload is a legal end state with no rule enabled.
-MODEL_FLAGS_gbn_protocol  := --deadlock-detection off
-MODEL_FLAGS_gbn_every_nak := --deadlock-detection off
-MODEL_FLAGS_gbn_no_timer  := --deadlock-detection off
-MODEL_FLAGS_bank_park     := --deadlock-detection off
-MODEL_FLAGS_bank_ring     := --deadlock-detection off
-MODEL_FLAGS_bank_recovery := --deadlock-detection stuck
-
-# Responder settings of the message model
-GBN_SETTINGS      := gbn_every_nak gbn_no_timer
-GBN_SET_every_nak := -e 's/^\( *NAK_EVERY_PACKET *:\).*/\1 true;/'
-GBN_SET_no_timer  := -e 's/^\( *NAK_EVERY_PACKET *:\).*/\1 true;/' \
-                     -e 's/^\( *ACK_TIMER *:\).*/\1 false;/'
+MODEL_FLAGS_gbn_protocol       := --deadlock-detection off
+MODEL_FLAGS_gbn_every_nak      := --deadlock-detection off
+MODEL_FLAGS_gbn_no_timer       := --deadlock-detection off
+MODEL_FLAGS_gbn_rnr_unlimited  := --deadlock-detection off
+MODEL_FLAGS_bank_park          := --deadlock-detection off
+MODEL_FLAGS_bank_ring          := --deadlock-detection off
+MODEL_FLAGS_bank_recovery      := --deadlock-detection stuck
+MODEL_FLAGS_bank_rnr_unlimited := --deadlock-detection stuck
+
+# Settings of the message model, and the constants that each must then
+# read as true
+GBN_SETTINGS          := gbn_every_nak gbn_no_timer gbn_rnr_unlimited
+GBN_SET_every_nak     := -e 's/^\( *NAK_EVERY_PACKET *:\).*/\1 true;/'
+GBN_SET_no_timer      := -e 's/^\( *NAK_EVERY_PACKET *:\).*/\1 true;/' \
+                         -e 's/^\( *ACK_TIMER *:\).*/\1 false;/'
+GBN_SET_rnr_unlimited := -e 's/^\( *NAK_EVERY_PACKET *:\).*/\1 true;/' \
+                         -e 's/^\( *RNR_UNLIMITED *:\).*/\1 true;/' \
+                         -e 's/^\( *FAULT_FREE_RUNS *:\).*/\1 true;/'
+GBN_TRUE_every_nak     := NAK_EVERY_PACKET
+GBN_TRUE_no_timer      := NAK_EVERY_PACKET
+GBN_TRUE_rnr_unlimited := NAK_EVERY_PACKET RNR_UNLIMITED FAULT_FREE_RUNS
 
 # Static patterns, because a gbn_% pattern would also catch gbn_protocol.
 $(GBN_SETTINGS:%=$(MODEL_BUILD)/%.m): $(MODEL_BUILD)/gbn_%.m: $(MODEL_SRC)/gbn_protocol.m
 	mkdir -p $(@D)
 	sed -e '' $(GBN_SET_$*) $< > $@
-	grep -q '^ *NAK_EVERY_PACKET *: *true' $@
+	for name in $(GBN_TRUE_$*); do grep -q "^ *$$name *: *true" $@ || exit 1; done
 
 $(GBN_SETTINGS:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
 	$(RUMUR) $(MODEL_FLAGS_$*) --threads $(MODEL_THREADS) --colour off --output $@ $<
@@ -36,17 +46,21 @@
 # Bank pipeline settings
 # Rumur takes no constants on its command line, so each setting of the bank
 # model is a copy of it with its constants edited.
-BANK_SET_park     :=
-BANK_SET_ring     := -e 's/^\( *CONN0_MESSAGES *:\).*/\1 3;/' -e 's/^\( *CONN1_MESSAGES *:\).*/\1 0;/' \
-                     -e 's/^\( *ACKS *:\).*/\1 3;/'
-BANK_SET_recovery := -e 's/^\( *CONN0_MESSAGES *:\).*/\1 1;/' -e 's/^\( *ACKS *:\).*/\1 1;/' \
-                     -e 's/^\( *TIMERS *:\).*/\1 true;/' -e 's/^\( *CLOSE *:\).*/\1 true;/' \
-                     -e 's/^\( *PROVE_LIVENESS *:\).*/\1 false;/'
+BANK_SET_park          :=
+BANK_SET_ring          := -e 's/^\( *CONN0_MESSAGES *:\).*/\1 3;/' -e 's/^\( *CONN1_MESSAGES *:\).*/\1 0;/' \
+                          -e 's/^\( *ACKS *:\).*/\1 3;/'
+BANK_SET_recovery      := -e 's/^\( *CONN0_MESSAGES *:\).*/\1 1;/' -e 's/^\( *ACKS *:\).*/\1 1;/' \
+                          -e 's/^\( *TIMERS *:\).*/\1 true;/' -e 's/^\( *CLOSE *:\).*/\1 true;/' \
+                          -e 's/^\( *PROVE_LIVENESS *:\).*/\1 false;/'
+BANK_SET_rnr_unlimited := -e 's/^\( *CONN0_MESSAGES *:\).*/\1 1;/' \
+                          -e 's/^\( *TIMERS *:\).*/\1 true;/' -e 's/^\( *RNR_UNLIMITED *:\).*/\1 true;/' \
+                          -e 's/^\( *PROVE_LIVENESS *:\).*/\1 false;/'
+BANK_TRUE_rnr_unlimited := TIMERS RNR_UNLIMITED
 
 $(MODEL_BUILD)/bank_%.m: $(MODEL_SRC)/bank_pipeline.m
 	mkdir -p $(@D)
 	sed -e '' $(BANK_SET_$*) $< > $@
-	grep -q '^ *HEAD_HOLD *: *true' $@
+	for name in HEAD_HOLD $(BANK_TRUE_$*); do grep -q "^ *$$name *: *true" $@ || exit 1; done
 
 .PHONY: model
 .SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c) $(MODELS:%=$(MODEL_BUILD)/%)
