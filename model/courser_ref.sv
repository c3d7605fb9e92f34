// ----------------------------------------------------------------------
// courser_ref.sv  Transaction-level reference model and scoreboard
// ----------------------------------------------------------------------
package courser_ref_pkg;
  import courser_pkg::*;

  // ====================================================================
  // PSN arithmetic
  // ====================================================================
  localparam int unsigned PSN_HALF = 1 << 23;

  function automatic logic [23:0] psn_add(logic [23:0] psn, int unsigned step);
    return psn + step[23:0];
  endfunction

  // Distance from a forward to b, modulo 2^24
  function automatic int unsigned psn_distance(logic [23:0] a, logic [23:0] b);
    logic [23:0] difference;
    difference = b - a;
    return int'(difference);
  endfunction

  // a lies at or before b in a window of half the PSN space
  function automatic bit psn_at_or_before(logic [23:0] a, logic [23:0] b);
    return psn_distance(a, b) < PSN_HALF;
  endfunction

  // p lies in [low, high], both inclusive, modulo 2^24
  function automatic bit psn_within(logic [23:0] p, logic [23:0] low, logic [23:0] high);
    return psn_distance(low, p) <= psn_distance(low, high) &&
           psn_distance(low, high) < PSN_HALF;
  endfunction

  // ====================================================================
  // Timer lengths
  // ====================================================================
  // Lengths are kept in 1/2048 tick. A tick is nominally 3.2768 us, so
  // one microsecond is 625/2048 tick and the ack timeout unit of 4.096 us
  // is 1.25 ticks.
  localparam longint unsigned FRACTION = 2048;

  function automatic longint unsigned rnr_wait_us(int code);
    case (code)
      0:  return 655360;
      1:  return 10;
      2:  return 20;
      3:  return 30;
      4:  return 40;
      5:  return 60;
      6:  return 80;
      7:  return 120;
      8:  return 160;
      9:  return 240;
      10: return 320;
      11: return 480;
      12: return 640;
      13: return 960;
      14: return 1280;
      15: return 1920;
      16: return 2560;
      17: return 3840;
      18: return 5120;
      19: return 7680;
      20: return 10240;
      21: return 15360;
      22: return 20480;
      23: return 30720;
      24: return 40960;
      25: return 61440;
      26: return 81920;
      27: return 122880;
      28: return 163840;
      29: return 245760;
      30: return 327680;
      default: return 491520;
    endcase
  endfunction

  function automatic longint unsigned ack_timeout_fraction(int code);
    return longint'(2560) << code;
  endfunction

  function automatic longint unsigned rnr_wait_fraction(int code);
    return rnr_wait_us(code) * 64'd625;
  endfunction

  // Smallest scale s for which ceil(T / 2^s ticks) is below 1,024
  function automatic int timer_scale(longint unsigned fraction);
    longint unsigned unit;
    longint unsigned units;
    for (int s = 0; s < 32; s++) begin
      unit = longint'(FRACTION) << s;
      units = (fraction + unit - 1) / unit;
      if (units < 1024)
        return s;
    end
    return 31;
  endfunction

  // Earliest legal expiry in cycles
  function automatic longint unsigned timer_min_cycles(longint unsigned fraction, int tick_cycles);
    return (fraction * tick_cycles + FRACTION - 1) / FRACTION;
  endfunction

  // Latest legal expiry in cycles: T plus 2^s ticks plus two ticks
  function automatic longint unsigned timer_max_cycles(longint unsigned fraction, int tick_cycles);
    longint unsigned slack;
    slack = ((longint'(1) << timer_scale(fraction)) + 2) * FRACTION;
    return ((fraction + slack) * tick_cycles) / FRACTION;
  endfunction

  // ====================================================================
  // Words
  // ====================================================================
  // Request bit 164 and notice code 3 are written as numbers, because they
  // stand in fields of the word formats that were reserved before.
  localparam int      REQUEST_RESUME_BIT = 164;
  localparam notice_t REFUSE_NOTICE      = notice_t'(2'd3);

  function automatic bit resume_of(req_word_t request);
    return request[REQUEST_RESUME_BIT];
  endfunction

  function automatic logic [21:0] mtu_bytes(int code);
    return 22'(128) << code;
  endfunction

  function automatic hdr_word_t header_of(req_word_t request, logic [23:0] psn);
    hdr_word_t word;
    word = '0;
    word.addr = request.addr;
    word.offset = request.offset;
    word.psn = psn;
    word.opcode = opcode_of(request.kind, request.place);
    word.wr_index = request.wr_index;
    word.conn = request.conn;
    word.notice = NOTICE_PACKET;
    return word;
  endfunction

  function automatic string header_text(hdr_word_t word);
    return $sformatf("conn %0d psn %06h op %02h off %0d wr %0d addr %016h notice %0d rt %0d",
                     word.conn, word.psn, word.opcode, word.offset, word.wr_index,
                     word.addr, word.notice, word.retransmit);
  endfunction

  function automatic string completion_text(cpl_word_t word);
    return $sformatf("conn %0d wr %0d status %0d kind %0d",
                     word.conn, word.wr_index, word.status, word.kind);
  endfunction

  // ====================================================================
  // Message of one connection
  // ====================================================================
  class ref_message;
    logic [15:0]   wr_index;
    kind_t         kind;
    int unsigned   length;
    int unsigned   packets;
    int            incarnation;
    logic [23:0]   first_psn;
    bit            numbered;
    bit            acked;
    longint        acked_cycle;
    bit            header_seen;
    bit            flush_allowed;
    bit            not_open_allowed;
    bit            fixed;
    cpl_status_t   fixed_status;

    function new(logic [15:0] wr, kind_t message_kind, int unsigned packet_count);
      wr_index = wr;
      kind = message_kind;
      length = packet_count;
      packets = 0;
      incarnation = 0;
      first_psn = '0;
      numbered = 0;
      acked = 0;
      acked_cycle = -1;
      header_seen = 0;
      flush_allowed = 0;
      not_open_allowed = 0;
      fixed = 0;
      fixed_status = CPL_OK;
    endfunction

    function logic [23:0] last_psn();
      return psn_add(first_psn, length - 1);
    endfunction
  endclass

  typedef struct {
    hdr_word_t   word;
    req_word_t   request;
    int          incarnation;
    bit          optional;
    longint      accepted;
  } expected_header_t;

  typedef struct {
    logic [23:0] psn;
    longint      superseded;
  } oldest_entry_t;

  // ====================================================================
  // Connection
  // ====================================================================
  class ref_conn;
    int               index;
    bit               open;
    bit               error;
    bit               closing;
    int               incarnation;

    // Parameters of the open
    logic [23:0]      start_psn;
    int               timeout_code;
    int               mtu_code;
    int               retry_limit;
    int               rnr_limit;

    // Send state as the acknowledgments sent so far leave it
    logic [23:0]      next_psn;
    logic [23:0]      oldest;
    int               retry_left;
    int               rnr_left;
    bit               rnr_wait;
    int               rnr_code;

    // Counts at most, where a rewind's count may have been given back
    int               retry_most;
    int               rnr_most;

    ref_message       messages[$];
    ref_message       building;
    expected_header_t expected[$];

    // Header stream as seen
    hdr_word_t        sent[logic [23:0]];
    int               seen_incarnation;
    bit               any_sent;
    logic [23:0]      last_sent;
    bit               replaying;
    logic [23:0]      replay_next;
    logic [23:0]      replay_last;
    int               replays;
    longint           replay_start_cycle;
    longint           first_replay_cycle;
    logic [23:0]      replay_start_psn;
    longint           replay_end_cycle;
    longint           last_header_cycle;
    oldest_entry_t    history[$];
    longint           history_floor;
    bit               expect_replay_next;

    // Causes of a rewind, by the cycle of their transfer
    longint           oldest_since;
    longint           cause_cycle;
    longint           stale_cycle;
    longint           replay_done_floor;

    // Rewinds that may have waited for a credit across the last move
    longint           taken_cycle;
    bit               moved_by_ack;
    bit               cause_waiting;
    bit               drain_open;
    bit               drained;
    int               oldest_replays;

    // Notices
    bit               strict_release;
    bit               held;
    longint           hold_cycle;
    int               holds;
    int               releases;

    // Refusals. Packets from the refused one up to the resume packet are
    // dropped, and wait in resend to be offered again.
    bit               dropping;
    longint           refuse_cycle;
    bit               held_at_refuse;
    req_word_t        resend[$];
    int               resend_insert;
    int               refuse_incarnation;
    int               refusals;
    int               resumes;
    int               dropped;

    function new(int number);
      index = number;
      open = 0;
      error = 0;
      closing = 0;
      incarnation = 0;
      start_psn = '0;
      timeout_code = 0;
      mtu_code = 1;
      retry_limit = 0;
      rnr_limit = 0;
      next_psn = '0;
      oldest = '0;
      retry_left = 0;
      rnr_left = 0;
      retry_most = 0;
      rnr_most = 0;
      rnr_wait = 0;
      rnr_code = 0;
      building = null;
      seen_incarnation = -1;
      any_sent = 0;
      last_sent = '0;
      replaying = 0;
      replay_next = '0;
      replay_last = '0;
      replays = 0;
      replay_start_cycle = -1;
      first_replay_cycle = -1;
      replay_start_psn = '0;
      replay_end_cycle = -1;
      last_header_cycle = -1;
      history_floor = 0;
      expect_replay_next = 0;
      oldest_since = 0;
      cause_cycle = -1;
      stale_cycle = -1;
      replay_done_floor = -1;
      taken_cycle = -1;
      moved_by_ack = 0;
      cause_waiting = 0;
      drain_open = 0;
      drained = 0;
      oldest_replays = 0;
      strict_release = 0;
      held = 0;
      hold_cycle = -1;
      holds = 0;
      releases = 0;
      dropping = 0;
      refuse_cycle = -1;
      held_at_refuse = 0;
      resend_insert = 0;
      refuse_incarnation = 0;
      refusals = 0;
      resumes = 0;
      dropped = 0;
    endfunction

    // Packets numbered and not yet acknowledged, as far as the model knows
    function int unsigned outstanding();
      return psn_distance(oldest, next_psn);
    endfunction

    // Acknowledgments the responder may send: PSNs seen on the header stream
    function bit has_unacked();
      if (!any_sent || seen_incarnation != incarnation)
        return 0;
      return psn_at_or_before(oldest, last_sent) && psn_distance(oldest, last_sent) < outstanding();
    endfunction

    function int pending_headers();
      int count;
      count = 0;
      foreach (expected[i])
        if (!expected[i].optional)
          count++;
      return count;
    endfunction
  endclass

  // ====================================================================
  // Scoreboard
  // ====================================================================
  class courser_ref;
    ref_conn      conns[CONNS];
    longint       cycle;
    int           errors;
    int           error_limit;
    bit           stop_requested;

    // Counters
    longint       headers_new;
    longint       headers_replayed;
    longint       notices;
    longint       completions;
    longint       completions_by_status[8];
    longint       acks_ignored;
    longint       requests;
    longint       refuse_notices;
    longint       requests_dropped;

    // Header port transfers, of any connection
    longint       header_cycle;
    longint       prior_header_cycle;

    // Replay start latency probe
    int           probe_conn;
    longint       probe_cycle;
    longint       probe_latency;
    logic [23:0]  probe_psn;

    // Cycles of a tick at SWEEP = 1, which depend on the bank count
    int           shortest_tick;

    function new(int tick_cycles);
      foreach (conns[i])
        conns[i] = new(i);
      cycle = 0;
      errors = 0;
      error_limit = 20;
      stop_requested = 0;
      headers_new = 0;
      headers_replayed = 0;
      notices = 0;
      completions = 0;
      foreach (completions_by_status[i])
        completions_by_status[i] = 0;
      acks_ignored = 0;
      requests = 0;
      refuse_notices = 0;
      requests_dropped = 0;
      header_cycle = -1;
      prior_header_cycle = -1;
      probe_conn = -1;
      probe_cycle = -1;
      probe_latency = -1;
      probe_psn = '0;
      shortest_tick = tick_cycles;
    endfunction

    function void fail(string text);
      errors++;
      $display("MISMATCH cycle %0d: %s", cycle, text);
      if (errors >= error_limit)
        stop_requested = 1;
    endfunction

    function void note_oldest(ref_conn c, logic [23:0] psn);
      oldest_entry_t entry;
      if (psn == c.oldest)
        return;
      entry.psn = c.oldest;
      entry.superseded = cycle;
      c.history.push_back(entry);
      c.oldest = psn;
      c.oldest_since = cycle;
      c.moved_by_ack = 1;
      c.cause_waiting = c.cause_cycle > c.taken_cycle;
      c.drain_open = c.outstanding() == 0 && c.pending_headers() == 0;
      c.drained = 0;
      c.oldest_replays = 0;
      while (c.history.size() > 0 && c.history[0].superseded < c.history_floor)
        void'(c.history.pop_front());
    endfunction

    function bit oldest_was(ref_conn c, logic [23:0] psn);
      if (psn == c.oldest)
        return 1;
      foreach (c.history[i])
        if (c.history[i].psn == psn && c.history[i].superseded >= c.history_floor)
          return 1;
      return 0;
    endfunction

    // A sequence-error NAK of the oldest PSN after a counted replay from that
    // PSN, with the ack timer enabled, acknowledges only. Its responder may
    // have sent it before the replay reached it. Where the count of that
    // replay is in doubt, the NAK is taken as a cause and nothing is flagged.
    function bit stale_nak(ref_conn c, logic [23:0] psn);
      return c.timeout_code != 0 && psn == c.oldest &&
             (c.retry_most < c.retry_limit || c.rnr_most < c.rnr_limit);
    endfunction

    // Earliest ack timeout in cycles
    function longint ack_timeout_floor(int code);
      return longint'(timer_min_cycles(ack_timeout_fraction(code), shortest_tick));
    endfunction

    // A rewind that waits for its bank's credit has taken its count, and a
    // move of the oldest PSN during the wait gives the count back. The wait
    // cannot be seen at the ports, so the first replay from a PSN that an
    // acknowledgment made the oldest counts for certain only where no rewind
    // can have waited across that acknowledgment. That holds when every
    // earlier cause has started a rewind and the ack timer cannot have expired
    // before the replay, or when the acknowledgment left nothing outstanding
    // and one of its completions came before any new request.
    function bit surely_counted(ref_conn c);
      if (c.oldest_replays > 0 || !c.moved_by_ack || c.drained)
        return 1;
      if (c.cause_waiting)
        return 0;
      return c.timeout_code == 0 ||
             cycle - c.replay_done_floor < ack_timeout_floor(c.timeout_code);
    endfunction

    // The ack timer stops at a rewind and restarts at replay done, which is
    // no earlier than the header transfer ahead of the replay's last header.
    function bit timer_could_expire(ref_conn c);
      longint done_floor;
      if (c.timeout_code == 0)
        return 0;
      done_floor = c.replaying ? header_cycle : c.replay_done_floor;
      return cycle - done_floor >= ack_timeout_floor(c.timeout_code);
    endfunction

    // Since the last replay started, nothing but a stale NAK can have made a
    // rewind. A NAK taken up to the last move of the oldest PSN was taken
    // before that replay started at it, so it cannot have chained another.
    function bit stale_cause_only(ref_conn c);
      return c.replays > 0 && c.oldest == c.replay_start_psn &&
             c.stale_cycle > c.replay_start_cycle && c.cause_cycle <= c.oldest_since &&
             !timer_could_expire(c);
    endfunction

    // ------------------------------------------------------------------
    // Register operations
    // ------------------------------------------------------------------
    function void open_done(int index, logic [23:0] start, int timeout_code, int mtu_code,
                            int retry_limit, int rnr_limit);
      ref_conn c;
      c = conns[index];
      if (c.open)
        fail($sformatf("conn %0d opened twice", index));
      c.open = 1;
      c.error = 0;
      c.closing = 0;
      c.incarnation++;
      c.start_psn = start;
      c.timeout_code = timeout_code;
      c.mtu_code = mtu_code;
      c.retry_limit = retry_limit;
      c.rnr_limit = rnr_limit;
      c.next_psn = start;
      c.oldest = start;
      c.retry_left = retry_limit;
      c.rnr_left = rnr_limit;
      c.retry_most = retry_limit;
      c.rnr_most = rnr_limit;
      c.rnr_wait = 0;
      c.building = null;
      c.history.delete();
      c.history_floor = cycle;
      c.expect_replay_next = 0;
      c.first_replay_cycle = -1;
      c.oldest_since = cycle;
      c.cause_cycle = -1;
      c.stale_cycle = -1;
      c.replay_done_floor = cycle;
      c.taken_cycle = cycle;
      c.moved_by_ack = 0;
      c.cause_waiting = 0;
      c.drain_open = 0;
      c.drained = 0;
      c.oldest_replays = 0;
    endfunction

    // Requests have stopped; acknowledged messages may still retire first.
    // A message with no header out yet may still wait in its bank, where the
    // close can pass it, so it may also complete as not open. Refused packets
    // stay due, because the close waits for them.
    function void close_issued(int index);
      ref_conn c;
      c = conns[index];
      c.closing = 1;
      foreach (c.messages[i])
        if (!c.messages[i].fixed) begin
          c.messages[i].flush_allowed = 1;
          c.messages[i].not_open_allowed = !c.messages[i].header_seen;
        end
      foreach (c.expected[i])
        c.expected[i].optional = 1;
    endfunction

    // The last headers of a replay may still wait at the port when the
    // close completes on the register port, so a running replay is left
    // to finish. Packets behind a resumed one may still be due, and they
    // then reach the closed connection.
    function void close_done(int index);
      ref_conn c;
      c = conns[index];
      if (c.dropping)
        fail($sformatf("close of conn %0d completed before its refused packet was offered again", index));
      c.open = 0;
      c.error = 0;
      c.closing = 0;
      c.building = null;
      c.rnr_wait = 0;
      c.expect_replay_next = 0;
    endfunction

    function void close_refused(int index);
      conns[index].closing = 0;
    endfunction

    // rst_n drops all work without completions.
    function void core_reset();
      foreach (conns[i]) begin
        ref_conn c;
        c = conns[i];
        c.open = 0;
        c.error = 0;
        c.closing = 0;
        c.incarnation++;
        c.messages.delete();
        c.expected.delete();
        c.sent.delete();
        c.building = null;
        c.any_sent = 0;
        c.replaying = 0;
        c.rnr_wait = 0;
        c.held = 0;
        c.dropping = 0;
        c.held_at_refuse = 0;
        c.resend.delete();
        c.expect_replay_next = 0;
        c.history.delete();
      end
      probe_conn = -1;
    endfunction

    // ------------------------------------------------------------------
    // Request accepted on the request port
    // ------------------------------------------------------------------
    // A packet taken from resend that was already on the port when a new
    // refusal came goes back after the packets that the refusal removed.
    function void request(req_word_t word, bit from_resend);
      ref_conn c;
      ref_message m;
      bit resume;
      bit starts;
      bit ends;
      expected_header_t entry;

      // Bit 164 is cleared before any field is read, because the simulator
      // was seen to give a resume packet's kind as 4 plus its kind.
      resume = resume_of(word);
      word[REQUEST_RESUME_BIT] = 1'b0;
      c = conns[word.conn];
      requests++;
      starts = word.place == PLACE_FIRST || word.place == PLACE_ONLY;
      ends = word.place == PLACE_LAST || word.place == PLACE_ONLY;

      // Dropped until the resume packet, which is then taken as new
      if (c.dropping && !resume) begin
        if (from_resend) begin
          c.resend.insert(c.resend_insert, word);
          c.resend_insert++;
        end else begin
          c.resend.push_back(word);
        end
        c.dropped++;
        requests_dropped++;
        return;
      end
      if (resume) begin
        if (!c.dropping)
          fail($sformatf("bench offered conn %0d a resume packet while it was not dropping", word.conn));
        c.dropping = 0;
        c.resumes++;
      end

      // A packet refused before a close and offered again after a later open
      // belongs to the closed connection, so it must not be numbered.
      if (from_resend && c.open && c.refuse_incarnation != c.incarnation) begin
        if (starts) begin
          m = new(word.wr_index, word.kind, 32'(word.msg_len));
          m.flush_allowed = 1;
          m.not_open_allowed = 1;
          m.packets = m.length;
          c.messages.push_back(m);
        end
        return;
      end

      // Closed or failed connection: one completion at the first packet,
      // nothing for the others. A close in progress may take effect on
      // either side of a packet of a failed connection.
      if (!c.open || c.error) begin
        if (starts) begin
          m = new(word.wr_index, word.kind, 32'(word.msg_len));
          m.fixed = !(c.open && c.closing);
          m.fixed_status = c.open ? CPL_FLUSHED : CPL_NOT_OPEN;
          m.flush_allowed = c.open;
          m.not_open_allowed = c.closing;
          m.packets = m.length;
          c.messages.push_back(m);
        end
        c.building = null;
        return;
      end

      if (starts) begin
        m = new(word.wr_index, word.kind, 32'(word.msg_len));
        m.numbered = 1;
        m.incarnation = c.incarnation;
        m.first_psn = c.next_psn;
        m.flush_allowed = c.closing;
        m.not_open_allowed = c.closing;
        c.messages.push_back(m);
        c.building = m;
      end else begin
        m = c.building;
        if (m == null) begin
          fail($sformatf("bench offered conn %0d a packet of place %0d outside a message",
                         word.conn, word.place));
          return;
        end
      end
      m.packets++;
      c.drain_open = 0;
      entry.word = header_of(word, c.next_psn);
      entry.request = word;
      entry.incarnation = c.incarnation;
      entry.optional = c.closing;
      entry.accepted = cycle;
      c.expected.push_back(entry);
      c.next_psn = psn_add(c.next_psn, 1);
      if (ends)
        c.building = null;
    endfunction

    // ------------------------------------------------------------------
    // Acknowledgment accepted on the acknowledgment port
    // ------------------------------------------------------------------
    function void retire(ref_conn c, logic [23:0] psn);
      foreach (c.messages[i]) begin
        ref_message m;
        m = c.messages[i];
        if (m.fixed || !m.numbered || m.acked || m.incarnation != c.incarnation)
          continue;
        if (m.packets != m.length)
          break;
        if (!psn_within(m.last_psn(), c.oldest, psn))
          break;
        m.acked = 1;
        m.acked_cycle = cycle;
      end
      if (psn_add(psn, 1) != c.oldest) begin
        c.retry_left = c.retry_limit;
        c.rnr_left = c.rnr_limit;
        c.retry_most = c.retry_limit;
        c.rnr_most = c.rnr_limit;
        note_oldest(c, psn_add(psn, 1));
      end
    endfunction

    // Returns 1 when the acknowledgment is accepted.
    function bit ack(ack_word_t word);
      ref_conn c;
      logic [23:0] last;
      bit stale;
      c = conns[word.conn];
      if (!c.open || c.error || c.closing) begin
        acks_ignored++;
        return 0;
      end
      last = psn_add(c.next_psn, -1);
      case (word.code)
        ACK_ACK: begin
          if (!psn_within(word.psn, psn_add(c.oldest, -1), last)) begin
            acks_ignored++;
            return 0;
          end
          retire(c, word.psn);
        end
        ACK_NAK_SEQ: begin
          if (c.outstanding() == 0 || !psn_within(word.psn, c.oldest, last)) begin
            acks_ignored++;
            return 0;
          end
          stale = stale_nak(c, word.psn);
          retire(c, psn_add(word.psn, -1));
          if (stale)
            c.stale_cycle = cycle;
          else
            c.cause_cycle = cycle;
        end
        ACK_NAK_RNR: begin
          if (c.outstanding() == 0 || !psn_within(word.psn, c.oldest, last)) begin
            acks_ignored++;
            return 0;
          end
          retire(c, psn_add(word.psn, -1));
          c.cause_cycle = cycle;
          c.rnr_wait = 1;
          c.rnr_code = 32'(word.rnr_code);
        end
        default: begin
          acks_ignored++;
          return 0;
        end
      endcase
      return 1;
    endfunction

    // ------------------------------------------------------------------
    // Header command seen on the header port
    // ------------------------------------------------------------------
    function void header(hdr_word_t word);
      ref_conn c;
      c = conns[word.conn];
      if (word.reserved0 != '0 || word.reserved1 != '0 || word.reserved2 != '0)
        fail($sformatf("header with reserved bits set: %s", header_text(word)));
      prior_header_cycle = header_cycle;
      header_cycle = cycle;

      if (word.notice == NOTICE_HOLD || word.notice == NOTICE_RELEASE) begin
        hdr_word_t bare;
        notices++;
        bare = '0;
        bare.conn = word.conn;
        bare.notice = word.notice;
        if (word != bare)
          fail($sformatf("notice with fields set: %s", header_text(word)));
        if (word.notice == NOTICE_HOLD) begin
          if (c.held)
            fail($sformatf("second hold of conn %0d without a release", word.conn));
          c.held = 1;
          c.hold_cycle = cycle;
          c.holds++;
        end else begin
          if (!c.held)
            fail($sformatf("release of conn %0d that is not held", word.conn));
          // Requests offered before the hold have all left or been flushed
          // by now, where the test knows that they parked.
          if (c.strict_release && c.pending_headers() != 0)
            fail($sformatf("release of conn %0d before the header of psn %06h, accepted at cycle %0d",
                           word.conn, c.expected[0].word.psn, c.expected[0].accepted));
          c.held = 0;
          c.releases++;
        end
        return;
      end
      if (word.notice == REFUSE_NOTICE) begin
        hdr_word_t bare;
        notices++;
        refuse_notices++;
        bare = '0;
        bare.conn = word.conn;
        bare.wr_index = word.wr_index;
        bare.offset = word.offset;
        bare.notice = word.notice;
        if (word != bare)
          fail($sformatf("refuse notice with other fields set: %s", header_text(word)));
        refused(c, word);
        return;
      end
      c.last_header_cycle = cycle;
      if (word.retransmit)
        replayed_header(c, word);
      else
        new_header(c, word);
    endfunction

    // A refusal removes the named packet and every later one of its
    // incarnation that the model numbered, and the connection's next PSN goes
    // back to the refused one. Messages whose first packet was removed are
    // due again from the resume. It also ends a hold, because no release
    // follows the last parked request of a refused connection. A resume
    // packet that parks sends a hold of its own. A close waits for the resume
    // packet, so no refusal may follow the close's completion.
    function void refused(ref_conn c, hdr_word_t word);
      int at;
      int refused_incarnation;
      bit after_close;
      req_word_t removed[$];
      logic [23:0] restart;
      at = -1;
      if (c.dropping)
        fail($sformatf("second refusal of conn %0d before its resume packet: %s", c.index, header_text(word)));
      foreach (c.expected[i])
        if (at < 0 && c.expected[i].request.wr_index == word.wr_index &&
            c.expected[i].request.offset == word.offset &&
            (!c.expected[i].optional || c.closing || c.error || !c.open ||
             c.expected[i].incarnation != c.incarnation))
          at = i;
      if (at < 0) begin
        fail($sformatf("refusal of a packet that is not waiting for its header: %s", header_text(word)));
        return;
      end
      refused_incarnation = c.expected[at].incarnation;
      after_close = !c.open || refused_incarnation != c.incarnation;
      if (after_close)
        fail($sformatf("refusal of conn %0d after its close completed: %s", c.index, header_text(word)));
      c.refusals++;
      c.dropping = 1;
      c.refuse_cycle = cycle;
      c.refuse_incarnation = refused_incarnation;
      c.held_at_refuse = c.held;
      c.held = 0;
      restart = c.expected[at].word.psn;
      for (int i = c.expected.size() - 1; i >= at; i--)
        if (c.expected[i].incarnation == refused_incarnation) begin
          removed.push_front(c.expected[i].request);
          removed[0][REQUEST_RESUME_BIT] = 1'b0;
          c.expected.delete(i);
        end
      c.resend_insert = removed.size();
      foreach (c.resend[i])
        removed.push_back(c.resend[i]);
      c.resend = removed;
      if (!after_close) begin
        c.next_psn = restart;
        c.building = null;
      end

      // Messages from the refused packet on
      for (int i = c.messages.size() - 1; i >= 0; i--) begin
        ref_message m;
        m = c.messages[i];
        if (m.fixed || !m.numbered || m.incarnation != refused_incarnation)
          continue;
        if (psn_at_or_before(restart, m.first_psn)) begin
          c.messages.delete(i);
        end else if (psn_at_or_before(restart, m.last_psn())) begin
          m.packets = psn_distance(m.first_psn, restart);
          if (!after_close)
            c.building = m;
          break;
        end else begin
          break;
        end
      end
    endfunction

    function void new_header(ref_conn c, hdr_word_t word);
      expected_header_t entry;
      headers_new++;
      while (c.expected.size() > 0 && c.expected[0].optional && c.expected[0].word != word)
        void'(c.expected.pop_front());
      if (c.expected.size() == 0) begin
        fail($sformatf("header not expected: %s", header_text(word)));
        return;
      end
      entry = c.expected.pop_front();
      if (entry.incarnation != c.seen_incarnation) begin
        c.seen_incarnation = entry.incarnation;
        c.sent.delete();
        c.any_sent = 0;
        c.replaying = 0;
      end
      if (c.replaying)
        fail($sformatf("new header during the replay of conn %0d (replay at %06h, ends %06h): %s",
                       c.index, c.replay_next, c.replay_last, header_text(word)));
      if (c.expect_replay_next && entry.incarnation == c.incarnation)
        fail($sformatf("new header of conn %0d between two replays: %s", c.index, header_text(word)));
      if (entry.word != word)
        fail($sformatf("header differs: expected %s, seen %s", header_text(entry.word), header_text(word)));
      c.sent[word.psn] = word;
      c.last_sent = word.psn;
      c.any_sent = 1;
      foreach (c.messages[i])
        if (c.messages[i].numbered && c.messages[i].incarnation == entry.incarnation &&
            psn_within(word.psn, c.messages[i].first_psn, c.messages[i].last_psn()))
          c.messages[i].header_seen = 1;
    endfunction

    // The low counts take every replay from the oldest PSN as counted, and
    // the high ones only those that are counted for certain. A replay from a
    // PSN that is no longer the oldest started before the acknowledgment
    // that moved it, which gave its count back.
    function void count_rewind(ref_conn c, logic [23:0] psn);
      bit counted;
      if (psn == c.oldest) begin
        counted = surely_counted(c);
        c.oldest_replays++;
        c.taken_cycle = c.oldest_since;
        if (c.rnr_wait) begin
          if (c.rnr_most == 0 && c.rnr_limit != 7)
            fail($sformatf("RNR rewind of conn %0d with no RNR retry left", c.index));
          if (c.rnr_left > 0)
            c.rnr_left--;
          if (counted && c.rnr_most > 0)
            c.rnr_most--;
        end else begin
          if (c.retry_most == 0)
            fail($sformatf("rewind of conn %0d with no retry left", c.index));
          if (c.retry_left > 0)
            c.retry_left--;
          if (counted && c.retry_most > 0)
            c.retry_most--;
        end
      end
      c.rnr_wait = 0;
    endfunction

    function void replayed_header(ref_conn c, hdr_word_t word);
      hdr_word_t original;
      headers_replayed++;
      // The last headers of a replay may still wait at the port when the
      // error completion, on the other port, has already left.
      if (c.error && !(c.replaying && word.psn == c.replay_next)) begin
        fail($sformatf("replay in the error state: %s", header_text(word)));
        return;
      end
      if (!c.any_sent || !c.sent.exists(word.psn)) begin
        fail($sformatf("replay of a PSN that has not left before: %s", header_text(word)));
        return;
      end
      if (c.replaying) begin
        if (word.psn != c.replay_next) begin
          fail($sformatf("replay of conn %0d out of order: expected psn %06h, seen %s",
                         c.index, c.replay_next, header_text(word)));
          c.replay_next = word.psn;
        end
      end else begin
        // A new replay starts at the oldest unacknowledged PSN of its time.
        if (!oldest_was(c, word.psn))
          fail($sformatf("replay of conn %0d starts at %06h, not at an oldest unacknowledged PSN (now %06h)",
                         c.index, word.psn, c.oldest));
        if (!psn_at_or_before(word.psn, c.last_sent))
          fail($sformatf("replay of conn %0d starts beyond the last PSN sent: %s", c.index, header_text(word)));
        if (word.psn == c.replay_start_psn && stale_cause_only(c))
          fail($sformatf("replay of conn %0d at %06h that only the stale NAK of cycle %0d can have caused",
                         c.index, word.psn, c.stale_cycle));
        count_rewind(c, word.psn);
        c.replaying = 1;
        c.replay_last = c.last_sent;
        if (c.first_replay_cycle < 0)
          c.first_replay_cycle = cycle;
        c.replays++;
        c.replay_start_cycle = cycle;
        c.replay_start_psn = word.psn;
        c.expect_replay_next = 0;
        c.history_floor = cycle - 64;
        if (probe_conn == c.index && probe_latency < 0 && probe_cycle >= 0) begin
          probe_latency = cycle - probe_cycle;
          probe_psn = word.psn;
        end
      end
      original = c.sent[word.psn];
      original.retransmit = 1;
      if (original != word)
        fail($sformatf("replayed header differs: original %s, replay %s",
                       header_text(c.sent[word.psn]), header_text(word)));
      c.replay_next = psn_add(word.psn, 1);
      if (word.psn == c.replay_last) begin
        c.replaying = 0;
        c.replay_end_cycle = cycle;
        c.replay_done_floor = prior_header_cycle;
      end
    endfunction

    // ------------------------------------------------------------------
    // Completion seen on the completion port
    // ------------------------------------------------------------------
    function void completion(cpl_word_t word);
      ref_conn c;
      ref_message m;
      c = conns[word.conn];
      completions++;
      completions_by_status[word.status]++;
      if (word.reserved0 != '0 || word.reserved1 != '0)
        fail($sformatf("completion with reserved bits set: %s", completion_text(word)));
      if (c.messages.size() == 0) begin
        fail($sformatf("completion not expected: %s", completion_text(word)));
        return;
      end
      m = c.messages.pop_front();
      if (m.wr_index != word.wr_index || m.kind != word.kind) begin
        fail($sformatf("completion out of order: expected wr %0d kind %0d, seen %s",
                       m.wr_index, m.kind, completion_text(word)));
        return;
      end
      if (c.drain_open && m.acked && m.acked_cycle == c.oldest_since) begin
        c.drain_open = 0;
        c.drained = 1;
      end
      if (m.fixed) begin
        if (word.status != m.fixed_status)
          fail($sformatf("completion status: expected %0d, seen %s", m.fixed_status, completion_text(word)));
        return;
      end
      case (word.status)
        CPL_OK: begin
          if (!m.acked)
            fail($sformatf("success for a message not acknowledged: %s", completion_text(word)));
        end
        CPL_RETRY_EXCEEDED, CPL_RNR_EXCEEDED: begin
          if (c.error)
            fail($sformatf("second exhaustion of conn %0d: %s", c.index, completion_text(word)));
          else if (word.status == CPL_RETRY_EXCEEDED && c.retry_left != 0)
            fail($sformatf("retry exhaustion of conn %0d with %0d retries left: %s",
                           c.index, c.retry_left, completion_text(word)));
          else if (word.status == CPL_RETRY_EXCEEDED && stale_cause_only(c))
            fail($sformatf("retry exhaustion of conn %0d that only the stale NAK of cycle %0d can have caused: %s",
                           c.index, c.stale_cycle, completion_text(word)));
          else if (word.status == CPL_RNR_EXCEEDED && (c.rnr_limit == 7 || c.rnr_left != 0 || !c.rnr_wait))
            fail($sformatf("RNR exhaustion of conn %0d with %0d RNR retries left (wait %0d): %s",
                           c.index, c.rnr_left, c.rnr_wait, completion_text(word)));
          enter_error(c);
        end
        CPL_FLUSHED: begin
          if (!m.flush_allowed)
            fail($sformatf("flush of a live message: %s", completion_text(word)));
        end
        CPL_NOT_OPEN: begin
          if (!m.not_open_allowed)
            fail($sformatf("message of an open connection completed as not open: %s", completion_text(word)));
        end
        default:
          fail($sformatf("completion status not expected: %s", completion_text(word)));
      endcase
    endfunction

    function void enter_error(ref_conn c);
      c.error = 1;
      c.rnr_wait = 0;
      foreach (c.messages[i])
        c.messages[i].flush_allowed = 1;
      foreach (c.expected[i])
        c.expected[i].optional = 1;
      c.building = null;
    endfunction

    // ------------------------------------------------------------------
    // End of a run
    // ------------------------------------------------------------------
    function bit quiet(int index);
      ref_conn c;
      c = conns[index];
      return c.messages.size() == 0 && c.pending_headers() == 0 && !c.replaying && !c.held &&
             !c.dropping && c.resend.size() == 0;
    endfunction

    function bit all_quiet();
      foreach (conns[i])
        if (!quiet(i))
          return 0;
      return 1;
    endfunction

    function void final_check();
      int reported;
      reported = 0;
      foreach (conns[i]) begin
        ref_conn c;
        c = conns[i];
        if (quiet(i))
          continue;
        reported++;
        if (reported > 8)
          continue;
        if (c.messages.size() > 0)
          fail($sformatf("conn %0d: %0d completions missing, first wr %0d", i,
                         c.messages.size(), c.messages[0].wr_index));
        foreach (c.expected[j])
          if (!c.expected[j].optional) begin
            fail($sformatf("conn %0d: header missing: %s", i, header_text(c.expected[j].word)));
            break;
          end
        if (c.replaying)
          fail($sformatf("conn %0d: replay unfinished at %06h, ends %06h", i, c.replay_next, c.replay_last));
        if (c.held)
          fail($sformatf("conn %0d: still held", i));
        if (c.dropping || c.resend.size() > 0)
          fail($sformatf("conn %0d: refused packets not taken again (dropping %0d, %0d to offer)", i,
                         c.dropping, c.resend.size()));
      end
    endfunction
  endclass

endpackage
