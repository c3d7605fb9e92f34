// ----------------------------------------------------------------------
// regenerator.sv  Rewind queue, record fetch and header replay
// ----------------------------------------------------------------------
module regenerator
  import courser_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              rewind_valid,
  input  lane_item_t        rewind_item,
  input  logic              record_valid,
  input  lane_item_t        record_item,

  output logic [BANKS-1:0]  rewind_credit,

  output logic [BANKS-1:0]  regen_valid,
  output regen_req_t        regen_req,
  input  logic [BANKS-1:0]  regen_pop,

  output logic              replay_valid,
  input  logic              replay_ready,
  output hdr_word_t         replay_hdr,
  output logic              replay_last,
  input  logic              last_loaded,
  input  logic [CONN_W-1:0] last_conn,

  output logic              busy
);

  localparam int BANK_BITS    = $clog2(BANKS);
  localparam int QUEUE_DEPTH  = BANKS * REWIND_CREDITS;
  localparam int QUEUE_W      = $clog2(QUEUE_DEPTH + 1);
  localparam int RECORD_W     = $clog2(RING_SLOTS);
  localparam int CREDIT_W     = $clog2(REGEN_QUEUE_DEPTH + 1);

  // Replays started and not yet reported done. This bounds the queue of
  // replay done requests, which can wait for a bank's credits while the
  // next replays run.
  localparam int OPEN_LIMIT   = 4;
  localparam int OPEN_W       = $clog2(OPEN_LIMIT + 1);

  // Rewind descriptor as queued
  typedef struct packed {
    logic [9:0]   conn;
    logic [23:0]  psn;
    logic [23:0]  next_psn;
    logic [2:0]   mtu;
    logic [1:0]   slot;
    logic [2:0]   count;
    record_t      record;
  } rewind_t;

  // Later record. Its first PSN is not kept, because it always follows
  // the last PSN of the message before it.
  typedef struct packed {
    logic [63:0]  addr;
    logic [15:0]  wr_index;
    kind_t        kind;
    logic [21:0]  msg_len;
  } message_t;

  // Rebuilt header
  typedef struct packed {
    logic         last;
    logic [9:0]   conn;
    logic [15:0]  wr_index;
    logic [7:0]   opcode;
    logic [23:0]  psn;
    logic [21:0]  offset;
    logic [63:0]  addr;
  } header_t;

  // ====================================================================
  // Rewind queue
  // ====================================================================
  rewind_t              arriving;
  rewind_t              queued;
  logic [QUEUE_W-1:0]   queue_count;
  logic                 start;

  always_comb begin
    arriving.conn     = rewind_item.conn;
    arriving.psn      = rewind_item.psn;
    arriving.next_psn = rewind_item.next_psn;
    arriving.mtu      = rewind_item.mtu;
    arriving.slot     = rewind_item.slot;
    arriving.count    = rewind_item.count;
    arriving.record   = rewind_item.record;
  end

  // The descriptor is registered as it arrives, because it comes through
  // the merge's lane select late in the cycle. An empty queue adds no
  // cycle, since the replay starts from the entry in the next one.
  regen_fifo #(
    .WIDTH ($bits(rewind_t)),
    .DEPTH (QUEUE_DEPTH)
  ) u_rewind_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (rewind_valid),
    .push_data (arriving),
    .pop       (start),
    .head      (queued),
    .count     (queue_count)
  );

  // ====================================================================
  // Later records
  // ====================================================================
  // Two stores, each kept by ring slot. The replay under the cursor owns
  // store current and the head of the rewind queue owns the other. Every
  // replay uses all the records it took or fetched, so a store is always
  // empty when it passes to the next head.
  message_t                       fetched;
  message_t                       waiting;
  message_t                       store [2][RING_SLOTS];
  logic [1:0][RING_SLOTS-1:0]     stored;
  logic [1:0][RING_SLOTS-1:0]     expected;
  logic [1:0][CONN_W-1:0]         owner;
  logic                           current;
  logic                           head_store;
  logic [1:0]                     next_slot;
  logic                           from_bank;
  logic [1:0]                     record_take;
  logic                           reload;
  logic                           reload_direct;

  always_comb begin
    fetched.addr     = record_item.record.addr;
    fetched.wr_index = record_item.record.wr_index;
    fetched.kind     = record_item.record.kind;
    fetched.msg_len  = record_item.record.msg_len;
  end

  assign head_store = !current;

  // A record sent by the bank goes to the store that took its rewind's
  // records, and only for a slot that the replay uses. A fetched record
  // always belongs to the queue head.
  assign from_bank = record_item.kind == OUT_FOLLOW;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (from_bank) begin
        record_take[s] = record_valid && expected[s][record_item.slot] && (record_item.conn == owner[s]);
      end else begin
        record_take[s] = record_valid && (head_store == 1'(s));
      end
    end
  end

  assign waiting = store[current][next_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= '0;
    end else begin
      if (reload && !reload_direct) begin
        stored[current][next_slot] <= 1'b0;
      end
      for (int s = 0; s < 2; s++) begin
        if (record_take[s] && !(reload_direct && current == 1'(s))) begin
          stored[s][record_item.slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (record_take[s] && !(reload_direct && current == 1'(s))) begin
        store[s][record_item.slot] <= fetched;
      end
    end
  end

  // ====================================================================
  // Cursor
  // ====================================================================
  logic                 cursor_valid;
  logic                 cursor_wait;
  logic [9:0]           cursor_conn;
  logic [4:0]           cursor_scale;
  logic [PSN_W-1:0]     cursor_psn;
  logic [PSN_W-1:0]     cursor_end;
  logic [LEN_W-1:0]     cursor_offset;
  logic [LEN_W-1:0]     cursor_last_offset;
  logic [1:0]           cursor_slot;
  kind_t                cursor_kind;
  logic [WR_W-1:0]      cursor_wr_index;
  logic [ADDR_W-1:0]    cursor_addr;

  logic [4:0]           scale;
  logic                 spare_valid;
  logic [OPEN_W-1:0]    open_count;
  logic                 at_first;
  logic                 at_last;
  logic                 at_end;
  logic                 issue;
  logic                 cursor_free;
  logic                 next_needed;
  logic                 head_ready;

  // Place of the PSN under the cursor
  assign at_first = (cursor_offset == '0);
  assign at_last  = (cursor_offset == cursor_last_offset);
  assign at_end   = (cursor_psn == cursor_end);

  // One header a cycle while the output has room
  assign issue       = cursor_valid && !cursor_wait && !spare_valid;
  assign cursor_free = !cursor_valid || (issue && at_end);
  assign start       = (queue_count != '0) && head_ready && cursor_free && (open_count != OPEN_W'(OPEN_LIMIT));

  // Next message, taken at once when its record is here, else waited for.
  // A record that arrives when it is needed goes straight to the cursor.
  assign next_slot     = cursor_slot + 2'd1;
  assign next_needed   = (issue && at_last && !at_end) || cursor_wait;
  assign reload_direct = next_needed && !stored[current][next_slot] && record_take[current] && (record_item.slot == next_slot);
  assign reload        = (next_needed && stored[current][next_slot]) || reload_direct;

  always_ff @(posedge clk) begin
    if (rst) begin
      cursor_valid <= 1'b0;
      cursor_wait  <= 1'b0;
    end else begin
      if (start) begin
        cursor_valid <= 1'b1;
      end else if (issue && at_end) begin
        cursor_valid <= 1'b0;
      end
      cursor_wait <= next_needed && !reload;
    end
  end

  message_t next_message;

  assign next_message = reload_direct ? fetched : waiting;

  // MTU codes 1 to 5, one-hot, so the shift of the offset is one select
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      scale[i] = (queued.mtu == 3'(i + 1));
    end
  end

  // Load at the start, then step
  always_ff @(posedge clk) begin
    if (start) begin
      cursor_conn        <= queued.conn;
      cursor_slot        <= queued.slot;
      cursor_scale       <= scale;
      cursor_psn         <= queued.psn;
      cursor_end         <= queued.next_psn - PSN_W'(1);
      cursor_offset      <= LEN_W'(queued.psn - queued.record.first_psn);
      cursor_last_offset <= queued.record.msg_len - LEN_W'(1);
      cursor_kind        <= queued.record.kind;
      cursor_wr_index    <= queued.record.wr_index;
      cursor_addr        <= queued.record.addr;
    end else begin
      if (issue) begin
        cursor_psn    <= cursor_psn + PSN_W'(1);
        cursor_offset <= at_last ? '0 : cursor_offset + LEN_W'(1);
      end
      if (reload) begin
        cursor_slot        <= next_slot;
        cursor_last_offset <= next_message.msg_len - LEN_W'(1);
        cursor_kind        <= next_message.kind;
        cursor_wr_index    <= next_message.wr_index;
        cursor_addr        <= next_message.addr;
      end
    end
  end

  // ====================================================================
  // Address and opcode
  // ====================================================================
  place_t            place;
  logic [ADDR_W-1:0] step;
  header_t           built;

  always_comb begin
    if (at_first && at_last) begin
      place = PLACE_ONLY;
    end else if (at_first) begin
      place = PLACE_FIRST;
    end else if (at_last) begin
      place = PLACE_LAST;
    end else begin
      place = PLACE_MIDDLE;
    end
  end

  // Offset times the MTU of 128 << mtu bytes
  always_comb begin
    step = '0;
    for (int i = 0; i < 5; i++) begin
      step = step | ({ADDR_W{cursor_scale[i]}} & (ADDR_W'(cursor_offset) << (8 + i)));
    end
  end

  always_comb begin
    built.last     = at_end;
    built.conn     = cursor_conn;
    built.wr_index = cursor_wr_index;
    built.opcode   = opcode_of(cursor_kind, place);
    built.psn      = cursor_psn;
    built.offset   = cursor_offset;
    built.addr     = cursor_addr + step;
  end

  // ====================================================================
  // Replay header register and spare entry
  // ====================================================================
  // The spare entry takes the header issued while the merge stalls, so
  // replay_ready only steers these two registers and never the cursor.
  header_t out;
  header_t spare;
  logic    out_free;

  assign out_free = !replay_valid || replay_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_valid <= 1'b0;
      spare_valid  <= 1'b0;
    end else begin
      if (out_free) begin
        replay_valid <= issue || spare_valid;
        spare_valid  <= 1'b0;
      end else if (issue) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && spare_valid) begin
      out <= spare;
    end else if (out_free && issue) begin
      out <= built;
    end
    if (!out_free && issue) begin
      spare <= built;
    end
  end

  assign replay_last = out.last;

  always_comb begin
    replay_hdr            = '0;
    replay_hdr.retransmit = 1'b1;
    replay_hdr.notice     = NOTICE_PACKET;
    replay_hdr.conn       = out.conn;
    replay_hdr.wr_index   = out.wr_index;
    replay_hdr.opcode     = out.opcode;
    replay_hdr.psn        = out.psn;
    replay_hdr.offset     = out.offset;
    replay_hdr.addr       = out.addr;
  end

  // ====================================================================
  // Replay done queue
  // ====================================================================
  // A replay is done once the header merge has loaded its last header
  // into the port register.
  logic [9:0]           done_conn;
  logic [OPEN_W-1:0]    done_count;
  logic                 send_done;

  regen_fifo #(
    .WIDTH (CONN_W),
    .DEPTH (OPEN_LIMIT)
  ) u_done_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (last_loaded),
    .push_data (last_conn),
    .pop       (send_done),
    .head      (done_conn),
    .count     (done_count)
  );

  // ====================================================================
  // Requests to the banks
  // ====================================================================
  logic [1:0]                      fetch_left;
  logic [1:0]                      fetch_slot;
  logic [CONN_W-1:0]               fetch_conn;
  logic                            take;
  logic                            take_store;
  logic                            head_took;
  logic                            head_at_once;
  logic                            head_fetched;
  logic                            load_fetch;
  logic [RING_SLOTS-1:0]           later;
  logic [RECORD_W:0]               replies_due;
  logic [BANKS-1:0][CREDIT_W-1:0]  credit;
  logic [BANK_BITS-1:0]            fetch_bank;
  logic [BANK_BITS-1:0]            done_bank;
  logic                            send_fetch;
  logic [BANKS-1:0]                sent;

  // The bank sends a rewind's later records behind its descriptor. A
  // descriptor that will be the queue head after this cycle takes them
  // into the store that the head owns. Any other descriptor drops them
  // and fetches its records once it is the head, one fetch a cycle, while
  // the replay ahead of it runs.
  assign take       = rewind_valid && ((queue_count == '0) || (queue_count == QUEUE_W'(1) && start));
  assign take_store = start ? current : head_store;

  always_comb begin
    later = '0;
    for (int i = 1; i < RING_SLOTS; i++) begin
      if (3'(i) < arriving.count) begin
        later[2'(arriving.slot + 2'(i))] = 1'b1;
      end
    end
  end

  assign load_fetch = (queue_count != '0) && !start && !head_took && !head_fetched && (queued.count != 3'd1);

  // A head starts once its records are at hand. Only a head that took its
  // records at an idle regenerator starts while they are still on their
  // way, since they then come just in time. Behind a replay, records of
  // other pairs can delay them at the merge.
  assign head_ready = (head_took && (head_at_once || expected[head_store] == '0)) ||
                      (queued.count == 3'd1) ||
                      (head_fetched && (fetch_left == '0) && (replies_due == '0));

  assign fetch_bank = fetch_conn[BANK_BITS-1:0];
  assign done_bank  = done_conn[BANK_BITS-1:0];

  // Fetches go first, because the queue head waits for them
  assign send_fetch = (fetch_left != '0) && (credit[fetch_bank] != '0);
  assign send_done  = !send_fetch && (done_count != '0) && (credit[done_bank] != '0);

  always_comb begin
    sent = '0;
    if (send_fetch) begin
      sent[fetch_bank] = 1'b1;
    end else if (send_done) begin
      sent[done_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_left   <= '0;
      head_took    <= 1'b0;
      head_at_once <= 1'b0;
      head_fetched <= 1'b0;
      current      <= 1'b0;
      expected     <= '0;
    end else begin
      if (load_fetch) begin
        fetch_left <= 2'(queued.count - 3'd1);
      end else begin
        fetch_left <= fetch_left - 2'(send_fetch);
      end

      if (take) begin
        head_took    <= 1'b1;
        head_at_once <= !cursor_valid && (queue_count == '0);
      end else if (start) begin
        head_took    <= 1'b0;
        head_at_once <= 1'b0;
      end

      if (load_fetch) begin
        head_fetched <= 1'b1;
      end else if (start) begin
        head_fetched <= 1'b0;
      end

      if (start) begin
        current <= !current;
      end

      for (int s = 0; s < 2; s++) begin
        if (record_take[s] && from_bank) begin
          expected[s][record_item.slot] <= 1'b0;
        end
      end
      if (take) begin
        expected[take_store] <= later;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      owner[take_store] <= arriving.conn;
    end
    if (load_fetch) begin
      fetch_conn <= queued.conn;
      fetch_slot <= queued.slot + 2'd1;
    end else begin
      fetch_slot <= fetch_slot + 2'(send_fetch);
    end
  end

  // Request register
  always_ff @(posedge clk) begin
    if (rst) begin
      regen_valid <= '0;
    end else begin
      regen_valid <= sent;
    end
  end

  always_ff @(posedge clk) begin
    if (send_fetch) begin
      regen_req.op   <= REGEN_FETCH;
      regen_req.conn <= fetch_conn;
      regen_req.slot <= fetch_slot;
    end else if (send_done) begin
      regen_req.op   <= REGEN_DONE;
      regen_req.conn <= done_conn;
      regen_req.slot <= '0;
    end
  end

  // Credits of the banks' regenerator queues
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        credit[b] <= CREDIT_W'(REGEN_QUEUE_DEPTH);
      end else begin
        credit[b] <= credit[b] - CREDIT_W'(sent[b]) + CREDIT_W'(regen_pop[b]);
      end
    end
  end

  // Counts of replies due and of open replays
  always_ff @(posedge clk) begin
    if (rst) begin
      replies_due <= '0;
      open_count  <= '0;
    end else begin
      replies_due <= replies_due + (RECORD_W+1)'(send_fetch) - (RECORD_W+1)'(record_valid && !from_bank);
      open_count  <= open_count + OPEN_W'(start) - OPEN_W'(send_done);
    end
  end

  // ====================================================================
  // Rewind credit returns
  // ====================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      rewind_credit <= '0;
    end else begin
      rewind_credit <= '0;
      if (start) begin
        rewind_credit[queued.conn[BANK_BITS-1:0]] <= 1'b1;
      end
    end
  end

  assign busy = (queue_count != '0) || (open_count != '0) || (|regen_valid) || (|rewind_credit);

  // ====================================================================
  // Checks
  // ====================================================================
  // A replay never waits for a fetched record, and a record never lands
  // on an entry that is still full
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start && (queued.count == '0 || queued.count > 3'(RING_SLOTS))));
      assert (!(start && queued.psn == queued.next_psn));
      assert (!(start && (fetch_left != '0 || replies_due != '0)));
      assert (!(start && (stored[current] != '0 || expected[current] != '0)));
      assert (!(take && (stored[take_store] != '0 || expected[take_store] != '0)));
      assert (!(load_fetch && (stored[head_store] != '0 || expected[head_store] != '0)));
      assert (!(record_valid && !from_bank && replies_due == '0));
      assert (!(record_valid && !from_bank && record_item.conn != fetch_conn));
      assert (!(record_take[0] && record_take[1]));
      for (int s = 0; s < 2; s++) begin
        assert (!(record_take[s] && stored[s][record_item.slot]));
      end
      assert (!(cursor_wait && !cursor_valid));
      assert (!(cursor_wait && !expected[current][next_slot]));
      for (int b = 0; b < BANKS; b++) begin
        assert (!(regen_pop[b] && !sent[b] && credit[b] == CREDIT_W'(REGEN_QUEUE_DEPTH)));
      end
    end
  end

endmodule
