// ----------------------------------------------------------------------
// courser_stimulus.sv  Send pipeline and responder of the testbench
// ----------------------------------------------------------------------
package courser_stimulus_pkg;
  import courser_pkg::*;
  import courser_ref_pkg::*;

  // Ready patterns
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  typedef struct {
    req_word_t   word;
    int          gap;
  } script_request_t;

  typedef struct {
    ack_word_t   word;
    int          gap;
    bit          measure;
  } script_ack_t;

  typedef struct {
    int          conn;
    logic [23:0] psn;
  } header_due_t;

  // The bench keeps its generators in a class, so that the simulator
  // compiles them once rather than at every call.
  class courser_stimulus;
    courser_ref       model;
    longint           cycle;

    // A bench-owned generator keeps runs equal across simulators.
    longint unsigned  rng_state;

    // Requests
    bit               gen_enable;
    int unsigned      gen_rate;
    int               gen_conns[$];
    int               gen_max_len;
    longint           hold_grace;
    bit               offer_always;
    script_request_t  req_script[$];
    longint           last_script_req;
    bit               req_from_script;
    int               gen_left[CONNS];
    int               gen_offset[CONNS];
    int               gen_length[CONNS];
    kind_t            gen_kind[CONNS];
    logic [15:0]      gen_wr[CONNS];
    logic [63:0]      gen_base[CONNS];

    // Refused packets, offered again from a drawn cycle
    int               resume_low;
    int               resume_high;
    int               resume_follow;
    longint           resume_at[CONNS];
    longint           resumed_at[CONNS];
    int               resend_conns[$];
    bit               req_from_resend;

    // Acknowledgments
    bit               resp_enable;
    int unsigned      resp_rate;
    bit               resp_duplicates;
    bit               resp_in_order;
    header_due_t      resp_due[$];
    int               resp_conns[$];
    bit               resp_muted[CONNS];
    script_ack_t      ack_script[$];
    longint           last_script_ack;
    bit               ack_from_script;
    bit               ack_measure;

    function new(courser_ref scoreboard, longint unsigned seed);
      model = scoreboard;
      cycle = 0;
      reseed(seed);
      gen_enable = 0;
      gen_rate = 0;
      gen_max_len = 4;
      hold_grace = 0;
      offer_always = 0;
      last_script_req = 0;
      req_from_script = 0;
      resume_low = 8;
      resume_high = 160;
      resume_follow = 0;
      req_from_resend = 0;
      foreach (gen_left[i]) begin
        gen_left[i] = 0;
        gen_offset[i] = 0;
        gen_length[i] = 1;
        gen_kind[i] = KIND_SEND;
        gen_wr[i] = 16'(i * 37);
        gen_base[i] = '0;
        resp_muted[i] = 0;
        resume_at[i] = 0;
        resumed_at[i] = 0;
      end
      resp_enable = 0;
      resp_rate = 0;
      resp_duplicates = 0;
      resp_in_order = 0;
      last_script_ack = 0;
      ack_from_script = 0;
      ack_measure = 0;
    endfunction

    // ------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------
    function void reseed(longint unsigned seed);
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hBF58_476D_1CE4_E5B9);
      for (int i = 0; i < 8; i++)
        void'(rand32());
    endfunction

    function int unsigned rand32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[63:32];
    endfunction

    function int unsigned rand_below(int unsigned limit);
      if (limit <= 1)
        return 0;
      return rand32() % limit;
    endfunction

    function logic [23:0] rand_psn();
      return 24'(rand32() >> 8);
    endfunction

    function int rand_range(int low, int high);
      return low + int'(rand_below(32'(high - low + 1)));
    endfunction

    function bit chance(int unsigned per_1024);
      return rand_below(1024) < per_1024;
    endfunction

    // ------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------
    // A refusal stops new packets as a hold does. Packets offered in the
    // grace are dropped and join the refused ones, so order is kept.
    function bit offerable(int index);
      ref_conn c;
      c = model.conns[index];
      if (!c.open || c.closing)
        return 0;
      if (c.held && cycle - c.hold_cycle >= hold_grace)
        return 0;
      if (c.dropping)
        return cycle - c.refuse_cycle < hold_grace &&
               !(c.held_at_refuse && cycle - c.hold_cycle >= hold_grace);
      if (c.resend.size() > 0)
        return 0;
      return 1;
    endfunction

    // Refuse notice seen
    function void refused(int index);
      resume_at[index] = cycle + longint'(rand_range(resume_low, resume_high));
      if (!(index inside {resend_conns}))
        resend_conns.push_back(index);
    endfunction

    // The refused packet goes out again with resume set, from its drawn
    // cycle, also while the connection is held or closing. The packets behind
    // it follow under the usual hold rule, resume_follow cycles or more after
    // it. A close waits for them, so they never wait for the close.
    function bit resend_request(output req_word_t word);
      ref_conn c;
      int index;
      word = '0;
      for (int k = resend_conns.size() - 1; k >= 0; k--) begin
        c = model.conns[resend_conns[k]];
        if (c.resend.size() == 0 && !c.dropping)
          resend_conns.delete(k);
      end
      foreach (resend_conns[k]) begin
        index = resend_conns[k];
        c = model.conns[index];
        if (c.resend.size() == 0)
          continue;
        if (c.dropping) begin
          if (cycle < resume_at[index])
            continue;
          word = c.resend.pop_front();
          word[REQUEST_RESUME_BIT] = 1'b1;
          resumed_at[index] = cycle;
          return 1;
        end
        if (c.held && cycle - c.hold_cycle >= hold_grace)
          continue;
        if (cycle - resumed_at[index] < longint'(resume_follow))
          continue;
        word = c.resend.pop_front();
        return 1;
      end
      return 0;
    endfunction

    function void begin_message(int index, int length, kind_t kind);
      gen_length[index] = length;
      gen_left[index] = length;
      gen_offset[index] = 0;
      gen_kind[index] = kind;
      gen_base[index] = {rand32(), rand32() & 32'hFFFF_F000};
    endfunction

    function req_word_t packet_word(int index);
      req_word_t word;
      place_t place;
      word = '0;
      if (gen_length[index] == 1)
        place = PLACE_ONLY;
      else if (gen_offset[index] == 0)
        place = PLACE_FIRST;
      else if (gen_offset[index] == gen_length[index] - 1)
        place = PLACE_LAST;
      else
        place = PLACE_MIDDLE;
      word.addr = gen_base[index] + 64'(gen_offset[index]) * 64'(mtu_bytes(model.conns[index].mtu_code));
      word.msg_len = 22'(gen_length[index]);
      word.offset = 22'(gen_offset[index]);
      word.wr_index = gen_wr[index];
      word.conn = 10'(index);
      word.place = place;
      word.kind = gen_kind[index];
      gen_offset[index]++;
      gen_left[index]--;
      if (gen_left[index] == 0)
        gen_wr[index]++;
      return word;
    endfunction

    function int random_length();
      int roll;
      if (gen_max_len <= 1)
        return 1;
      roll = int'(rand_below(16));
      if (roll < 7)
        return 1;
      if (roll < 11)
        return rand_range(2, 3);
      return rand_range(2, gen_max_len);
    endfunction

    function bit random_request(output req_word_t word);
      int index;
      word = '0;
      // Messages under way are finished first once generation stops.
      if (!gen_enable) begin
        foreach (gen_conns[i]) begin
          index = gen_conns[i];
          if (gen_left[index] > 0 && offerable(index)) begin
            word = packet_word(index);
            return 1;
          end
        end
        return 0;
      end
      if (gen_conns.size() == 0 || !chance(gen_rate))
        return 0;
      for (int tries = 0; tries < 8; tries++) begin
        index = gen_conns[rand_below(gen_conns.size())];
        if (!offerable(index))
          continue;
        if (gen_left[index] == 0)
          begin_message(index, random_length(), kind_t'(rand_below(4)));
        word = packet_word(index);
        return 1;
      end
      return 0;
    endfunction

    function bit next_request(output req_word_t word);
      req_from_script = 0;
      req_from_resend = 0;
      if (resend_conns.size() > 0 && resend_request(word)) begin
        req_from_resend = 1;
        return 1;
      end
      if (req_script.size() > 0) begin
        if (cycle + 1 - last_script_req >= longint'(req_script[0].gap) &&
            offerable(int'(req_script[0].word.conn))) begin
          word = req_script.pop_front().word;
          req_from_script = 1;
          return 1;
        end
      end
      if (random_request(word))
        return 1;
      // Reset runs keep a request offered in every cycle: one for a closed connection.
      if (offer_always) begin
        word = '0;
        word.conn = 10'd1001;
        word.place = PLACE_ONLY;
        word.msg_len = 22'd1;
        word.wr_index = gen_wr[1001];
        word.addr = {rand32(), rand32()};
        gen_wr[1001]++;
        return 1;
      end
      return 0;
    endfunction

    function bit scripted_for(int index);
      foreach (req_script[i])
        if (int'(req_script[i].word.conn) == index)
          return 1;
      return 0;
    endfunction

    function void script_message(int index, int length, kind_t kind, int gap);
      script_request_t item;
      begin_message(index, length, kind);
      for (int k = 0; k < length; k++) begin
        item.word = packet_word(index);
        item.gap = gap;
        req_script.push_back(item);
      end
    endfunction

    function void script_messages(int index, int count, int length, int gap);
      for (int k = 0; k < count; k++)
        script_message(index, length, kind_t'(rand_below(4)), gap);
    endfunction

    // ------------------------------------------------------------------
    // Acknowledgments
    // ------------------------------------------------------------------
    function bit random_ack(output ack_word_t word);
      int index;
      ref_conn c;
      logic [23:0] psn;
      word = '0;
      if (!resp_enable || resp_conns.size() == 0 || !chance(resp_rate))
        return 0;

      // In header order, each PSN that is still unacknowledged
      while (resp_in_order && resp_due.size() > 0) begin
        header_due_t due;
        due = resp_due.pop_front();
        c = model.conns[due.conn];
        if (!c.open || c.error || c.closing || resp_muted[due.conn] ||
            !psn_within(due.psn, c.oldest, psn_add(c.next_psn, -1)))
          continue;
        word.psn = due.psn;
        word.conn = 10'(due.conn);
        word.code = ACK_ACK;
        return 1;
      end

      for (int tries = 0; tries < 12 && !resp_in_order; tries++) begin
        index = resp_conns[rand_below(resp_conns.size())];
        c = model.conns[index];
        if (!c.open || c.error || c.closing || resp_muted[index] || !c.has_unacked())
          continue;
        if (chance(800))
          psn = c.last_sent;
        else
          psn = psn_add(c.oldest, rand_below(psn_distance(c.oldest, c.last_sent) + 1));
        word.psn = psn;
        word.conn = 10'(index);
        word.code = ACK_ACK;
        return 1;
      end
      if (!resp_duplicates)
        return 0;
      for (int tries = 0; tries < 4; tries++) begin
        index = resp_conns[rand_below(resp_conns.size())];
        c = model.conns[index];
        if (!c.open || c.error || c.closing || resp_muted[index])
          continue;
        word.psn = psn_add(c.oldest, -1);
        word.conn = 10'(index);
        word.code = ACK_ACK;
        return 1;
      end
      return 0;
    endfunction

    function bit next_ack(output ack_word_t word);
      script_ack_t item;
      ack_from_script = 0;
      ack_measure = 0;
      if (ack_script.size() > 0 && cycle + 1 - last_script_ack >= longint'(ack_script[0].gap)) begin
        item = ack_script.pop_front();
        word = item.word;
        ack_from_script = 1;
        ack_measure = item.measure;
        return 1;
      end
      if (random_ack(word))
        return 1;
      if (offer_always) begin
        word = '0;
        word.conn = 10'd1002;
        word.psn = rand_psn();
        word.code = ACK_ACK;
        return 1;
      end
      return 0;
    endfunction

    function void script_ack(int index, ack_code_t code, logic [23:0] psn, int rnr_code, int gap, bit measure);
      script_ack_t item;
      item.word = '0;
      item.word.conn = 10'(index);
      item.word.code = code;
      item.word.psn = psn;
      item.word.rnr_code = 5'(rnr_code);
      item.gap = gap;
      item.measure = measure;
      ack_script.push_back(item);
    endfunction

    // New header seen, for the responder that answers in header order
    function void header_sent(int index, logic [23:0] psn);
      header_due_t due;
      if (!resp_in_order)
        return;
      due.conn = index;
      due.psn = psn;
      resp_due.push_back(due);
    endfunction

    function void add_responder(int index);
      foreach (resp_conns[i])
        if (resp_conns[i] == index)
          return;
      resp_conns.push_back(index);
    endfunction

    // ------------------------------------------------------------------
    // Output readies
    // ------------------------------------------------------------------
    function logic pattern_ready(int mode, int unsigned rate, ref int burst_left, input logic now);
      case (mode)
        READY_HIGH:   return 1'b1;
        READY_LOW:    return 1'b0;
        READY_RANDOM: return chance(rate);
        default: begin
          if (burst_left > 0) begin
            burst_left--;
            return now;
          end
          burst_left = rand_range(1, 40);
          return !now;
        end
      endcase
    endfunction
  endclass

endpackage
