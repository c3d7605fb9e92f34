// ----------------------------------------------------------------------
// ctx_bank.sv  Context bank: state pipeline, ring and timers
// ----------------------------------------------------------------------
module ctx_bank
  import courser_pkg::*;
#(
  parameter int BANKS   = 8,
  parameter int BANK_ID = 0,
  localparam int VW     = $clog2(512 / BANKS)
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              req_valid,
  input  req_event_t        req_event,
  output logic              req_pop,

  input  logic              ack_valid,
  input  ack_event_t        ack_event,
  output logic              ack_pop,

  input  logic              regen_valid,
  input  regen_req_t        regen_req,
  output logic              regen_pop,

  input  logic              rewind_credit,

  input  logic              cfg_valid,
  input  cfg_req_t          cfg_req,
  output logic              cfg_rsp_valid,
  output cfg_rsp_t          cfg_rsp,

  input  logic              visit_valid,
  input  logic [VW-1:0]     visit_word,
  input  logic [39:0]       time_base,
  output logic              timer_armed,

  output logic              lane_valid,
  input  logic              lane_ready,
  output lane_item_t        lane_item,

  output logic              cpl_valid,
  input  logic              cpl_ready,
  output cpl_item_t         cpl_item,

  output logic              busy,
  output logic              init_done
);

  // ====================================================================
  // Sizes and internal types
  // ====================================================================
  localparam int BANK_BITS  = $clog2(BANKS);
  localparam int LOCAL      = CONNS / BANKS;
  localparam int LW         = $clog2(LOCAL);
  localparam int PIW        = $clog2(PARK_DEPTH);
  localparam int LANE_DEPTH = 4;
  localparam int CPL_DEPTH  = 6;
  localparam int CONT_DEPTH = 3;
  localparam int BUF_DEPTH  = 2;

  typedef enum logic [3:0] {
    EV_REQ, EV_PARKED, EV_ACK, EV_FLUSH, EV_EXPIRY, EV_RESUME,
    EV_DONE, EV_FETCH, EV_OPEN, EV_CLOSE, EV_READ, EV_VISIT
  } event_kind_t;

  typedef struct packed {
    event_kind_t      kind;
    logic [LW-1:0]    local_conn;
    req_event_t       request;
    ack_code_t        code;
    logic [4:0]       rnr_code;
    logic [PSN_W-1:0] psn;
    logic             word;
    cpl_status_t      status;
    logic [1:0]       slot;
    logic [PIW-1:0]   park_index;
    cfg_req_t         cfg;
  } bank_event_t;

  typedef struct packed {
    logic             full_high;
    logic             full_low;
    logic [LW:0]      address;
    record_t          high;
    record_t          low;
  } buffer_entry_t;

  // ====================================================================
  // Helpers
  // ====================================================================
  function automatic logic [CONN_W-1:0] full_conn(input logic [LW-1:0] local_conn);
    return CONN_W'({local_conn, BANK_BITS'(BANK_ID)});
  endfunction

  function automatic logic [LW-1:0] local_of(input logic [CONN_W-1:0] conn);
    return conn[BANK_BITS +: LW];
  endfunction

  // a at or before b, modulo 2^24
  function automatic logic at_or_before(input logic [PSN_W-1:0] a, input logic [PSN_W-1:0] b);
    logic [PSN_W-1:0] difference;
    difference = b - a;
    return !difference[PSN_W-1];
  endfunction

  function automatic logic [PSN_W-1:0] last_psn(input record_t record);
    return record.first_psn + PSN_W'(record.msg_len) - 1'b1;
  endfunction

  function automatic logic [10:0] units(input logic [39:0] base, input logic [4:0] scale);
    logic [39:0] shifted;
    shifted = base >> scale;
    return shifted[10:0];
  endfunction

  // Expired once the deadline is at most 2^10 units behind the time base
  function automatic logic expired(input timer_word_t timer, input logic [39:0] base);
    logic [10:0] late;
    late = units(base, timer.scale) - timer.deadline;
    return timer.kind != TIMER_OFF && !late[10];
  endfunction

  // Ack timeout of code c is 1.25 * 2^c ticks
  function automatic logic [14:0] ack_span(input logic [4:0] code);
    logic [4:0] scale;
    logic [9:0] count;
    if (code > 5'd9) begin
      scale = code - 5'd9;
      count = 10'd640;
    end else if (code == 5'd1) begin
      scale = '0;
      count = 10'd3;
    end else begin
      scale = '0;
      count = (10'd1 << code) + (10'd1 << (code - 5'd2));
    end
    return {scale, count};
  endfunction

  // RNR wait codes as scale and count of ticks of 4,096 cycles
  function automatic logic [14:0] rnr_span(input logic [4:0] code);
    logic [14:0] span;
    case (code)
      5'd0:    span = {5'd8, 10'd782};
      5'd1:    span = {5'd0, 10'd4};
      5'd2:    span = {5'd0, 10'd7};
      5'd3:    span = {5'd0, 10'd10};
      5'd4:    span = {5'd0, 10'd13};
      5'd5:    span = {5'd0, 10'd19};
      5'd6:    span = {5'd0, 10'd25};
      5'd7:    span = {5'd0, 10'd37};
      5'd8:    span = {5'd0, 10'd49};
      5'd9:    span = {5'd0, 10'd74};
      5'd10:   span = {5'd0, 10'd98};
      5'd11:   span = {5'd0, 10'd147};
      5'd12:   span = {5'd0, 10'd196};
      5'd13:   span = {5'd0, 10'd293};
      5'd14:   span = {5'd0, 10'd391};
      5'd15:   span = {5'd0, 10'd586};
      5'd16:   span = {5'd0, 10'd782};
      5'd17:   span = {5'd1, 10'd586};
      5'd18:   span = {5'd1, 10'd782};
      5'd19:   span = {5'd2, 10'd586};
      5'd20:   span = {5'd2, 10'd782};
      5'd21:   span = {5'd3, 10'd586};
      5'd22:   span = {5'd3, 10'd782};
      5'd23:   span = {5'd4, 10'd586};
      5'd24:   span = {5'd4, 10'd782};
      5'd25:   span = {5'd5, 10'd586};
      5'd26:   span = {5'd5, 10'd782};
      5'd27:   span = {5'd6, 10'd586};
      5'd28:   span = {5'd6, 10'd782};
      5'd29:   span = {5'd7, 10'd586};
      5'd30:   span = {5'd7, 10'd782};
      default: span = {5'd8, 10'd586};
    endcase
    return span;
  endfunction

  // The deadline lies N + 1 units ahead, so a timer armed late in a unit
  // still waits at least N whole units.
  function automatic timer_word_t arm(input timer_word_t timer, input timer_kind_t kind,
                                      input logic [14:0] span, input logic [39:0] base);
    timer_word_t result;
    result          = timer;
    result.kind     = kind;
    result.scale    = span[14:10];
    result.deadline = units(base, span[14:10]) + 11'(span[9:0]) + 11'd1;
    return result;
  endfunction

  function automatic logic reads_state(input event_kind_t kind);
    return kind != EV_FETCH && kind != EV_VISIT;
  endfunction

  function automatic logic reads_ring(input event_kind_t kind);
    return kind == EV_ACK || kind == EV_FLUSH || kind == EV_EXPIRY ||
           kind == EV_RESUME || kind == EV_DONE || kind == EV_FETCH;
  endfunction

  // Events that can move the ring head or leave a continuation
  function automatic logic moves_head(input event_kind_t kind);
    return kind == EV_ACK || kind == EV_FLUSH || kind == EV_EXPIRY ||
           kind == EV_DONE || kind == EV_CLOSE;
  endfunction

  // Only a first or only packet writes a record or completes when flushed.
  function automatic logic opens_message(input bank_event_t candidate);
    return (candidate.kind == EV_REQ || candidate.kind == EV_PARKED) &&
           (candidate.request.place == PLACE_FIRST || candidate.request.place == PLACE_ONLY);
  endfunction

  // Output entries an event can push, reserved from issue until B2. Only a
  // sequence-error NAK among the acknowledgments can push a rewind.
  function automatic logic [1:0] lane_need(input bank_event_t candidate);
    case (candidate.kind)
      EV_PARKED:                                   return 2'd2;
      EV_ACK:                                      return 2'(candidate.code == ACK_NAK_SEQ);
      EV_REQ, EV_EXPIRY, EV_RESUME,
      EV_DONE, EV_FETCH:                           return 2'd1;
      default:                                     return 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] cpl_need(input bank_event_t candidate);
    case (candidate.kind)
      EV_ACK, EV_FLUSH:    return 2'd2;
      EV_REQ, EV_PARKED:   return 2'(opens_message(candidate));
      default:             return 2'd0;
    endcase
  endfunction

  // ====================================================================
  // Declarations
  // ====================================================================
  // initialization
  logic              init_active;
  logic [LW-1:0]     init_count;

  // queues
  logic              req_q_valid;
  req_event_t        req_q_event;
  logic              ack_q_valid;
  ack_event_t        ack_q_event;
  logic              regen_q_valid;
  regen_req_t        regen_q_req;
  logic              cont_valid;
  bank_event_t       cont_event;
  logic              expiry_valid;
  logic [LW-1:0]     expiry_conn;
  logic              visit_pending;
  logic [VW-1:0]     visit_index;
  logic              cfg_pending;
  cfg_req_t          cfg_held;
  logic              prefer_ack;

  // park queue
  logic              park_select_valid;
  logic [PIW-1:0]    park_select_index;
  req_event_t        park_select_event;
  logic [PARK_DEPTH-1:0] park_oldest;
  logic [PARK_DEPTH-1:0] park_last;
  logic [$clog2(PARK_DEPTH+1)-1:0] park_count;

  // per-connection flops
  logic [LOCAL-1:0]  head_word;
  logic [LOCAL-1:0]  armed;
  logic [LOCAL-1:0]  pend;
  logic [$clog2(REWIND_CREDITS+1)-1:0] credits;

  // output FIFOs
  logic [$clog2(LANE_DEPTH+1)-1:0] lane_count;
  logic [$clog2(CPL_DEPTH+1)-1:0]  cpl_count;

  // issue
  logic              issue;
  bank_event_t       issue_event;
  logic              take_cont;
  logic              take_cfg;
  logic              take_regen;
  logic              take_expiry;
  logic              take_visit;
  logic              take_park;
  logic              take_ack;
  logic              take_req;
  logic              drop_visit;

  // pipeline registers
  logic              b1_valid;
  bank_event_t       b1_event;
  logic              b2_valid;
  bank_event_t       b2_event;
  state_word_t       b2_state;
  timer_word_t       b2_timer;
  logic [63:0]       b2_timer_word;
  record_t           b2_ring [2];
  logic              b2_forward;
  logic              b3_valid;
  logic              b3_moves;
  logic              b3_kept;
  logic [LW-1:0]     b3_conn;
  state_word_t       b3_state;
  timer_word_t       b3_timer;
  logic              b3_record_valid;
  logic [1:0]        b3_record_slot;
  record_t           b3_record;
  logic              written_valid;
  logic [LW-1:0]     written_conn;
  state_word_t       written_state;
  timer_word_t       written_timer;

  // macros
  logic              state_rd_en;
  logic [LW-1:0]     state_rd_addr;
  logic [63:0]       state_rd_data;
  logic              state_wr_en;
  logic [LW-1:0]     state_wr_addr;
  logic [63:0]       state_wr_data;
  logic              timer_rd_en;
  logic [LW-2:0]     timer_rd_addr;
  logic [63:0]       timer_rd_data;
  logic              timer_wr_en;
  logic [LW-2:0]     timer_wr_addr;
  logic [63:0]       timer_wr_data;
  logic [63:0]       timer_wr_mask;
  logic              ring_en;
  logic              ring_we;
  logic [LW:0]       ring_addr;
  logic [255:0]      ring_wr_data;
  logic [255:0]      ring_rd_data;

  // ring write buffer
  buffer_entry_t     buffer [BUF_DEPTH];
  logic [1:0]        buffer_count;
  logic              fill_inflight;
  logic              ring_read;

  // B2 results
  state_word_t       next_state;
  timer_word_t       next_timer;
  logic              record_valid;
  logic [1:0]        record_slot;
  record_t           record_data;
  logic              lane_push_first;
  lane_item_t        lane_first;
  logic              lane_push_second;
  lane_item_t        lane_second;
  logic              cpl_push_first;
  cpl_item_t         cpl_first;
  logic              cpl_push_second;
  cpl_item_t         cpl_second;
  logic              cont_push;
  bank_event_t       cont_next;
  logic              park_alloc;
  logic              park_keep;
  logic              park_remove;
  logic              pend_set;
  logic              pend_clear;
  logic              credit_take;
  logic              rsp_valid_next;
  cfg_status_t       rsp_status_next;
  logic              expiry_push_low;
  logic              expiry_push_high;

  // ====================================================================
  // Input queues
  // ====================================================================
  bank_fifo #(.WIDTH($bits(req_event_t)), .DEPTH(REQ_QUEUE_DEPTH)) u_req_queue (
    .clk, .rst,
    .push_first  (req_valid),
    .data_first  (req_event),
    .push_second (1'b0),
    .data_second ('0),
    .pop         (take_req),
    .valid       (req_q_valid),
    .data        (req_q_event),
    .count       ()
  );

  bank_fifo #(.WIDTH($bits(ack_event_t)), .DEPTH(ACK_QUEUE_DEPTH)) u_ack_queue (
    .clk, .rst,
    .push_first  (ack_valid),
    .data_first  (ack_event),
    .push_second (1'b0),
    .data_second ('0),
    .pop         (take_ack),
    .valid       (ack_q_valid),
    .data        (ack_q_event),
    .count       ()
  );

  bank_fifo #(.WIDTH($bits(regen_req_t)), .DEPTH(REGEN_QUEUE_DEPTH)) u_regen_queue (
    .clk, .rst,
    .push_first  (regen_valid),
    .data_first  (regen_req),
    .push_second (1'b0),
    .data_second ('0),
    .pop         (take_regen),
    .valid       (regen_q_valid),
    .data        (regen_q_req),
    .count       ()
  );

  // Connections of the queued requests, kept beside the queue so that the
  // last parked entry of a connection can see later requests still waiting
  localparam int QW = $clog2(REQ_QUEUE_DEPTH);

  logic [LW-1:0]              queued_conn [REQ_QUEUE_DEPTH];
  logic [REQ_QUEUE_DEPTH-1:0] queued_valid;
  logic [QW-1:0]              queued_write;
  logic [QW-1:0]              queued_read;
  logic                       request_waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      queued_valid <= '0;
      queued_write <= '0;
      queued_read  <= '0;
    end else begin
      if (take_req) begin
        queued_valid[queued_read] <= 1'b0;
        queued_read <= (queued_read == QW'(REQ_QUEUE_DEPTH - 1)) ? '0 : queued_read + 1'b1;
      end
      if (req_valid) begin
        queued_valid[queued_write] <= 1'b1;
        queued_write <= (queued_write == QW'(REQ_QUEUE_DEPTH - 1)) ? '0 : queued_write + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid)
      queued_conn[queued_write] <= local_of(req_event.conn);
  end

  // A request of the B2 connection queued, arriving or in B1
  always_comb begin
    request_waiting = (req_valid && local_of(req_event.conn) == b2_event.local_conn) ||
                      (b1_valid && b1_event.kind == EV_REQ && b1_event.local_conn == b2_event.local_conn);
    for (int i = 0; i < REQ_QUEUE_DEPTH; i++)
      if (queued_valid[i] && queued_conn[i] == b2_event.local_conn)
        request_waiting = 1'b1;
  end

  assign req_pop   = take_req;
  assign ack_pop   = take_ack;
  assign regen_pop = take_regen;

  // Continuations of multi-word events
  bank_fifo #(.WIDTH($bits(bank_event_t)), .DEPTH(CONT_DEPTH)) u_cont_queue (
    .clk, .rst,
    .push_first  (cont_push),
    .data_first  (cont_next),
    .push_second (1'b0),
    .data_second ('0),
    .pop         (take_cont),
    .valid       (cont_valid),
    .data        (cont_event),
    .count       ()
  );

  // Timers found due by a visit. Two visits may be in B1 and B2 when a third
  // issues, and each can find two timers due.
  bank_fifo #(.WIDTH(LW), .DEPTH(6)) u_expiry_queue (
    .clk, .rst,
    .push_first  (expiry_push_low),
    .data_first  ({b2_event.local_conn[LW-1:1], 1'b0}),
    .push_second (expiry_push_high),
    .data_second ({b2_event.local_conn[LW-1:1], 1'b1}),
    .pop         (take_expiry),
    .valid       (expiry_valid),
    .data        (expiry_conn),
    .count       ()
  );

  // Visit and configuration holding registers
  always_ff @(posedge clk) begin
    if (rst) begin
      visit_pending <= 1'b0;
      cfg_pending   <= 1'b0;
    end else begin
      if (visit_valid)
        visit_pending <= 1'b1;
      else if (take_visit || drop_visit)
        visit_pending <= 1'b0;
      if (cfg_valid)
        cfg_pending <= 1'b1;
      else if (take_cfg)
        cfg_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (visit_valid)
      visit_index <= visit_word;
    if (cfg_valid)
      cfg_held <= cfg_req;
  end

  // ====================================================================
  // Park queue
  // ====================================================================
  logic park_wake;

  // An entry kept at B2 must not wake its own connection again, or it
  // would retry in every other cycle and starve the bank's queues.
  assign park_wake = b3_valid && !b3_kept && b3_state.parked && !b3_state.replaying &&
                     !b3_state.rewind_pending &&
                     ((b3_state.open && !b3_state.error) || b3_state.ring_count == '0);

  bank_park u_park (
    .clk, .rst,
    .alloc        (park_alloc),
    .alloc_event  (b2_event.request),
    .wake         (park_wake),
    .wake_conn    (full_conn(b3_conn)),
    .issue        (take_park),
    .issue_index  (park_select_index),
    .keep         (park_keep),
    .remove       (park_remove),
    .done_index   (b2_event.park_index),
    .select_valid (park_select_valid),
    .select_index (park_select_index),
    .select_event (park_select_event),
    .oldest       (park_oldest),
    .last         (park_last),
    .count        (park_count)
  );

  // ====================================================================
  // Arbiter (B0)
  // ====================================================================
  logic [2:0]    lane_reserved;
  logic [2:0]    cpl_reserved;
  logic [1:0]    writers;
  logic [1:0]    new_requests;
  logic          resume_valid;
  logic [LW-1:0] resume_conn;
  logic          resume_in_flight;
  logic          visit_armed;

  always_comb begin
    lane_reserved = '0;
    cpl_reserved  = '0;
    writers       = '0;
    new_requests  = '0;
    if (b1_valid) begin
      lane_reserved = lane_reserved + 3'(lane_need(b1_event));
      cpl_reserved  = cpl_reserved + 3'(cpl_need(b1_event));
      writers       = writers + 2'(opens_message(b1_event));
      new_requests  = new_requests + 2'(b1_event.kind == EV_REQ);
    end
    if (b2_valid) begin
      lane_reserved = lane_reserved + 3'(lane_need(b2_event));
      cpl_reserved  = cpl_reserved + 3'(cpl_need(b2_event));
      writers       = writers + 2'(opens_message(b2_event));
      new_requests  = new_requests + 2'(b2_event.kind == EV_REQ);
    end
  end

  function automatic logic room(input bank_event_t candidate,
                                input logic [$clog2(LANE_DEPTH+1)-1:0] lanes,
                                input logic [$clog2(CPL_DEPTH+1)-1:0] cpls,
                                input logic [2:0] lane_held,
                                input logic [2:0] cpl_held,
                                input logic [1:0] buffered,
                                input logic [1:0] writing);
    logic fits;
    fits = 4'(lanes) + 4'(lane_held) + 4'(lane_need(candidate)) <= 4'(LANE_DEPTH) &&
           4'(cpls) + 4'(cpl_held) + 4'(cpl_need(candidate)) <= 4'(CPL_DEPTH);
    if (opens_message(candidate))
      fits = fits && 3'(buffered) + 3'(writing) < 3'(BUF_DEPTH);
    if (reads_ring(candidate.kind))
      fits = fits && buffered < 2'(BUF_DEPTH);
    return fits;
  endfunction

  // A connection with a head-moving event in B1 to B3 waits, so the head
  // word flop it reads in B0 is current and no continuation is overtaken.
  function automatic logic blocked(input logic [LW-1:0] conn,
                                   input logic v1, input bank_event_t e1,
                                   input logic v2, input bank_event_t e2,
                                   input logic v3, input logic m3, input logic [LW-1:0] c3);
    return (v1 && moves_head(e1.kind) && e1.local_conn == conn) ||
           (v2 && moves_head(e2.kind) && e2.local_conn == conn) ||
           (v3 && m3 && c3 == conn);
  endfunction

  // Lowest pending connection, registered. A stale choice is harmless
  // because the event checks the pending bit again in B2.
  localparam int GROUPS = LOCAL / 8;

  logic [GROUPS-1:0] pend_group;
  logic [LW-4:0]     first_group;
  logic [2:0]        first_member;
  logic [7:0]        group_bits;

  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      pend_group[g] = |pend[g*8 +: 8];
    first_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--)
      if (pend_group[g])
        first_group = (LW-3)'(g);
    group_bits   = pend[first_group*8 +: 8];
    first_member = '0;
    for (int i = 7; i >= 0; i--)
      if (group_bits[i])
        first_member = 3'(i);
  end

  always_ff @(posedge clk) begin
    if (rst)
      resume_valid <= 1'b0;
    else
      resume_valid <= |pend_group;
    resume_conn <= {first_group, first_member};
  end

  always_comb begin
    resume_in_flight = (b1_valid && b1_event.kind == EV_RESUME) ||
                       (b2_valid && b2_event.kind == EV_RESUME);
    visit_armed      = armed[{visit_index, 1'b0}] || armed[{visit_index, 1'b1}];
  end

  always_comb begin
    bank_event_t candidate;
    logic        found;
    logic        is_cont;

    take_cont   = 1'b0;
    take_cfg    = 1'b0;
    take_regen  = 1'b0;
    take_expiry = 1'b0;
    take_visit  = 1'b0;
    take_park   = 1'b0;
    take_ack    = 1'b0;
    take_req    = 1'b0;
    drop_visit  = 1'b0;
    candidate   = '0;
    found       = 1'b0;
    is_cont     = 1'b0;

    if (init_active) begin
      found = 1'b0;
    end else if (cont_valid) begin
      // Only continuations issue while any is queued.
      candidate = cont_event;
      is_cont   = 1'b1;
      found     = 1'b1;
    end else if (cfg_pending) begin
      candidate.local_conn = local_of(cfg_held.conn);
      candidate.cfg        = cfg_held;
      case (cfg_held.op)
        CFG_OPEN:  candidate.kind = EV_OPEN;
        CFG_CLOSE: candidate.kind = EV_CLOSE;
        default:   candidate.kind = EV_READ;
      endcase
      found = 1'b1;
    end else if (regen_q_valid) begin
      candidate.kind       = regen_q_req.op == REGEN_FETCH ? EV_FETCH : EV_DONE;
      candidate.local_conn = local_of(regen_q_req.conn);
      candidate.slot       = regen_q_req.slot;
      found = 1'b1;
    end else if (expiry_valid) begin
      candidate.kind       = EV_EXPIRY;
      candidate.local_conn = expiry_conn;
      found = 1'b1;
    end else if (visit_pending && visit_armed) begin
      candidate.kind       = EV_VISIT;
      candidate.local_conn = {visit_index, 1'b0};
      found = 1'b1;
    end else if (resume_valid && credits != '0 && !resume_in_flight) begin
      candidate.kind       = EV_RESUME;
      candidate.local_conn = resume_conn;
      found = 1'b1;
    end else if (park_select_valid) begin
      candidate.kind       = EV_PARKED;
      candidate.local_conn = local_of(park_select_event.conn);
      candidate.request    = park_select_event;
      candidate.park_index = park_select_index;
      found = 1'b1;
    end else if (ack_q_valid && (prefer_ack || !req_q_valid)) begin
      candidate.kind       = EV_ACK;
      candidate.local_conn = local_of(ack_q_event.conn);
      candidate.code       = ack_q_event.code;
      candidate.rnr_code   = ack_q_event.rnr_code;
      candidate.psn        = ack_q_event.psn;
      found = 1'b1;
    end else if (req_q_valid && 4'(park_count) + 4'(new_requests) < 4'(PARK_DEPTH)) begin
      candidate.kind       = EV_REQ;
      candidate.local_conn = local_of(req_q_event.conn);
      candidate.request    = req_q_event;
      found = 1'b1;
    end

    // head word of the connection, unless a continuation names its own
    if (!is_cont && candidate.kind != EV_FETCH)
      candidate.word = head_word[candidate.local_conn];
    else if (candidate.kind == EV_FETCH)
      candidate.word = candidate.slot[1];

    issue = found &&
            room(candidate, lane_count, cpl_count, lane_reserved, cpl_reserved,
                 buffer_count, writers) &&
            (is_cont || !blocked(candidate.local_conn, b1_valid, b1_event, b2_valid, b2_event,
                                 b3_valid, b3_moves, b3_conn));
    issue_event = candidate;

    if (issue) begin
      take_cont   = is_cont;
      take_cfg    = !is_cont && candidate.kind inside {EV_OPEN, EV_CLOSE, EV_READ};
      take_regen  = candidate.kind inside {EV_FETCH, EV_DONE};
      take_expiry = candidate.kind == EV_EXPIRY && !is_cont;
      take_visit  = candidate.kind == EV_VISIT;
      take_park   = candidate.kind == EV_PARKED;
      take_ack    = candidate.kind == EV_ACK && !is_cont;
      take_req    = candidate.kind == EV_REQ;
    end
    if (!init_active && !cont_valid && !cfg_pending && !regen_q_valid && !expiry_valid &&
        visit_pending && !visit_armed)
      drop_visit = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      prefer_ack <= 1'b0;
    else if (take_ack)
      prefer_ack <= 1'b0;
    else if (take_req)
      prefer_ack <= 1'b1;
  end

  // B0 reads
  assign state_rd_en   = issue && reads_state(issue_event.kind);
  assign state_rd_addr = issue_event.local_conn;
  assign timer_rd_en   = issue && (reads_state(issue_event.kind) || issue_event.kind == EV_VISIT);
  assign timer_rd_addr = issue_event.local_conn[LW-1:1];
  assign ring_read     = issue && reads_ring(issue_event.kind);

  // ====================================================================
  // B1: read data, forwarding of distances 2 and 3, ring merge
  // ====================================================================
  state_word_t b1_state;
  timer_word_t b1_timer;
  record_t     b1_ring [2];
  logic        b1_forward;

  always_comb begin
    logic [255:0] word;
    b1_state = state_word_t'(state_rd_data);
    b1_timer = b1_event.local_conn[0] ? timer_word_t'(timer_rd_data[63:32])
                                      : timer_word_t'(timer_rd_data[31:0]);
    if (b3_valid && b3_conn == b1_event.local_conn) begin
      b1_state = b3_state;
      b1_timer = b3_timer;
    end else if (written_valid && written_conn == b1_event.local_conn) begin
      b1_state = written_state;
      b1_timer = written_timer;
    end

    word = ring_rd_data;
    for (int i = 0; i < BUF_DEPTH; i++) begin
      if (i < int'(buffer_count) && buffer[i].address == {b1_event.local_conn, b1_event.word}) begin
        if (buffer[i].full_low)
          word[127:0] = buffer[i].low;
        if (buffer[i].full_high)
          word[255:128] = buffer[i].high;
      end
    end
    b1_ring[0] = record_t'(word[127:0]);
    b1_ring[1] = record_t'(word[255:128]);

    // The event now in B2 writes at the end of this event's B2.
    b1_forward = b2_valid && reads_state(b2_event.kind) &&
                 b2_event.local_conn == b1_event.local_conn;
  end

  // ====================================================================
  // B2: compute, with the distance-1 write forwarded
  // ====================================================================
  state_word_t state_now;
  timer_word_t timer_now;
  record_t     ring_now [2];

  // This mux closes the single-cycle PSN loop through B3.
  assign state_now = b2_forward ? b3_state : b2_state;
  assign timer_now = b2_forward ? b3_timer : b2_timer;

  // The record written by the event ahead is in the buffer only from the
  // end of this event's B1, so it is forwarded from B3.
  always_comb begin
    ring_now[0] = b2_ring[0];
    ring_now[1] = b2_ring[1];
    if (b3_record_valid && b3_conn == b2_event.local_conn &&
        b3_record_slot[1] == b2_event.word)
      ring_now[b3_record_slot[0]] = b3_record;
  end

  always_comb begin
    state_word_t      s;
    timer_word_t      t;
    bank_event_t      e;
    req_event_t       q;
    logic             first;
    logic             flushing;
    logic             wait_here;
    logic             accept;
    logic [PSN_W-1:0] target;
    logic [PSN_W-1:0] outstanding;
    logic             retire_low;
    logic             retire_high;
    logic             more;
    logic             index;
    logic [1:0]       retired;
    logic             rewind_start;
    logic             decide;
    logic             decide_rnr;
    logic             exhaust;
    cpl_status_t      exhaust_status;
    record_t          head_record;
    record_t          second_record;
    lane_item_t       item;

    s = state_now;
    t = timer_now;
    e = b2_event;
    q = b2_event.request;

    next_state       = s;
    next_timer       = t;
    record_valid     = 1'b0;
    record_slot      = s.ring_head + 2'(s.ring_count);
    record_data      = '0;
    lane_push_first  = 1'b0;
    lane_first       = '0;
    lane_push_second = 1'b0;
    lane_second      = '0;
    cpl_push_first   = 1'b0;
    cpl_first        = '0;
    cpl_push_second  = 1'b0;
    cpl_second       = '0;
    cont_push        = 1'b0;
    cont_next        = e;
    park_alloc       = 1'b0;
    park_keep        = 1'b0;
    park_remove      = 1'b0;
    pend_set         = 1'b0;
    pend_clear       = 1'b0;
    credit_take      = 1'b0;
    rsp_valid_next   = 1'b0;
    rsp_status_next  = CFG_DONE;
    expiry_push_low  = 1'b0;
    expiry_push_high = 1'b0;

    first          = q.place == PLACE_FIRST || q.place == PLACE_ONLY;
    flushing       = !s.open || s.error;
    wait_here      = 1'b0;
    accept         = 1'b0;
    target         = '0;
    outstanding    = s.next_psn - s.oldest_psn;
    retire_low     = 1'b0;
    retire_high    = 1'b0;
    more           = 1'b0;
    index          = s.ring_head[0];
    retired        = '0;
    rewind_start   = 1'b0;
    decide         = 1'b0;
    decide_rnr     = 1'b0;
    exhaust        = 1'b0;
    exhaust_status = CPL_RETRY_EXCEEDED;
    head_record    = ring_now[s.ring_head[0]];
    second_record  = ring_now[1];
    item           = '0;

    if (b2_valid) begin
      case (e.kind)

        // ----------------------------------------------------------------
        // Requests, new and parked
        // ----------------------------------------------------------------
        EV_REQ, EV_PARKED: begin
          if (e.kind == EV_REQ)
            wait_here = flushing ? s.parked
                                 : (s.replaying || s.rewind_pending || s.parked ||
                                    (first && s.ring_count == 3'd4));
          else
            wait_here = !park_oldest[e.park_index] ||
                        (!flushing && (s.replaying || s.rewind_pending ||
                                       (first && s.ring_count == 3'd4)));

          if (e.kind == EV_REQ && wait_here) begin
            park_alloc = 1'b1;
            if (!s.parked) begin
              lane_push_first = 1'b1;
              lane_first.kind = OUT_HOLD;
              lane_first.conn = q.conn;
            end
            next_state.parked = 1'b1;
          end else if (wait_here) begin
            park_keep = 1'b1;
          end else begin
            park_remove = e.kind == EV_PARKED;
            if (flushing) begin
              // A flushed message completes at its first packet.
              cpl_push_first        = first;
              cpl_first.conn        = q.conn;
              cpl_first.wr_index    = q.wr_index;
              cpl_first.kind        = q.kind;
              cpl_first.status      = (s.open || e.kind == EV_PARKED) ? CPL_FLUSHED : CPL_NOT_OPEN;
            end else begin
              lane_push_first           = 1'b1;
              lane_first.kind           = OUT_PACKET;
              lane_first.conn           = q.conn;
              lane_first.psn            = s.next_psn;
              lane_first.opcode         = opcode_of(q.kind, q.place);
              lane_first.offset         = q.offset;
              lane_first.record.wr_index = q.wr_index;
              lane_first.record.addr    = q.addr;
              next_state.next_psn       = s.next_psn + 1'b1;
              if (first) begin
                record_valid           = 1'b1;
                record_data.addr       = q.addr;
                record_data.wr_index   = q.wr_index;
                record_data.kind       = q.kind;
                record_data.msg_len    = q.msg_len;
                record_data.first_psn  = s.next_psn;
                next_state.ring_count  = s.ring_count + 1'b1;
              end
              if (t.kind == TIMER_OFF && t.timeout != '0)
                next_timer = arm(t, TIMER_ACK, ack_span(t.timeout), time_base);
            end
            // A later request of the connection that is still queued parks
            // behind this one, so the release waits for it.
            if (e.kind == EV_PARKED && park_last[e.park_index] && !request_waiting) begin
              next_state.parked = 1'b0;
              item.kind = OUT_RELEASE;
              item.conn = q.conn;
              if (lane_push_first) begin
                lane_push_second = 1'b1;
                lane_second      = item;
              end else begin
                lane_push_first = 1'b1;
                lane_first      = item;
              end
            end
          end
        end

        // ----------------------------------------------------------------
        // Acknowledgments, one ring word a pass
        // ----------------------------------------------------------------
        EV_ACK: begin
          if (e.code == ACK_ACK) begin
            target = e.psn;
            accept = (e.psn - s.oldest_psn + 1'b1) <= outstanding;
          end else begin
            target = e.psn - 1'b1;
            accept = (e.psn - s.oldest_psn) < outstanding;
          end

          if (!flushing && accept) begin
            retire_low  = s.ring_count != '0 && at_or_before(last_psn(head_record), target);
            retire_high = retire_low && !index && s.ring_count > 3'd1 &&
                          at_or_before(last_psn(second_record), target);
            retired     = 2'(retire_low) + 2'(retire_high);
            next_state.ring_head  = s.ring_head + retired;
            next_state.ring_count = s.ring_count - 3'(retired);
            more = retire_low && (index || retire_high) && next_state.ring_count != '0;

            cpl_push_first      = retire_low;
            cpl_first.conn      = full_conn(e.local_conn);
            cpl_first.wr_index  = head_record.wr_index;
            cpl_first.kind      = head_record.kind;
            cpl_first.status    = CPL_OK;
            cpl_push_second     = retire_high;
            cpl_second.conn     = full_conn(e.local_conn);
            cpl_second.wr_index = second_record.wr_index;
            cpl_second.kind     = second_record.kind;
            cpl_second.status   = CPL_OK;

            next_state.oldest_psn = target + 1'b1;
            if (target + 1'b1 != s.oldest_psn) begin
              next_state.retry_left = t.retry_limit;
              next_state.rnr_left   = t.rnr_limit;
            end

            if (more) begin
              cont_push      = 1'b1;
              cont_next.word = next_state.ring_head[1];
            end else begin
              case (e.code)
                ACK_ACK: begin
                  if (!s.replaying && !s.rewind_pending) begin
                    if (next_state.oldest_psn == s.next_psn)
                      next_timer.kind = TIMER_OFF;
                    else if (t.kind != TIMER_RNR && t.timeout != '0)
                      next_timer = arm(t, TIMER_ACK, ack_span(t.timeout), time_base);
                  end
                end
                ACK_NAK_SEQ: begin
                  if (s.replaying || s.rewind_pending)
                    next_state.rewind_pending = 1'b1;
                  else
                    decide = 1'b1;
                end
                default: begin
                  if (s.replaying || s.rewind_pending)
                    next_state.rewind_pending = 1'b1;
                  else
                    next_timer = arm(t, TIMER_RNR, rnr_span(e.rnr_code), time_base);
                end
              endcase
            end
          end
        end

        // ----------------------------------------------------------------
        // Flush of the ring on exhaustion or close
        // ----------------------------------------------------------------
        EV_FLUSH: begin
          retire_low  = s.ring_count != '0;
          retire_high = !index && s.ring_count > 3'd1;
          retired     = 2'(retire_low) + 2'(retire_high);
          next_state.ring_head  = s.ring_head + retired;
          next_state.ring_count = s.ring_count - 3'(retired);

          cpl_push_first      = retire_low;
          cpl_first.conn      = full_conn(e.local_conn);
          cpl_first.wr_index  = head_record.wr_index;
          cpl_first.kind      = head_record.kind;
          cpl_first.status    = e.status;
          cpl_push_second     = retire_high;
          cpl_second.conn     = full_conn(e.local_conn);
          cpl_second.wr_index = second_record.wr_index;
          cpl_second.kind     = second_record.kind;
          cpl_second.status   = CPL_FLUSHED;

          if (next_state.ring_count != '0) begin
            cont_push        = 1'b1;
            cont_next.word   = next_state.ring_head[1];
            cont_next.status = CPL_FLUSHED;
          end else if (!s.open) begin
            rsp_valid_next  = 1'b1;
            rsp_status_next = CFG_DONE;
          end
        end

        // ----------------------------------------------------------------
        // Timer expiry, pending rewind, replay done
        // ----------------------------------------------------------------
        EV_EXPIRY: begin
          if (!flushing && !s.replaying && !s.rewind_pending && expired(t, time_base)) begin
            decide     = 1'b1;
            decide_rnr = t.kind == TIMER_RNR;
          end
        end

        EV_RESUME: begin
          if (!flushing && s.rewind_pending && !s.replaying) begin
            if (s.oldest_psn == s.next_psn) begin
              next_state.rewind_pending = 1'b0;
              pend_clear = 1'b1;
            end else if (credits != '0) begin
              rewind_start = 1'b1;
            end
          end else begin
            pend_clear = 1'b1;
          end
        end

        EV_DONE: begin
          if (s.replaying) begin
            if (s.rewind_pending) begin
              // A rewind asked for during the replay takes its count now.
              if (s.oldest_psn == s.next_psn) begin
                next_state.rewind_pending = 1'b0;
                next_state.replaying      = 1'b0;
                next_timer.kind           = TIMER_OFF;
              end else if (s.retry_left == '0) begin
                exhaust        = 1'b1;
                exhaust_status = CPL_RETRY_EXCEEDED;
              end else begin
                next_state.retry_left = s.retry_left - 1'b1;
                if (credits != '0) begin
                  rewind_start = 1'b1;
                end else begin
                  next_state.replaying = 1'b0;
                  pend_set = 1'b1;
                end
              end
            end else begin
              next_state.replaying = 1'b0;
              if (s.oldest_psn != s.next_psn && t.timeout != '0)
                next_timer = arm(t, TIMER_ACK, ack_span(t.timeout), time_base);
              else
                next_timer.kind = TIMER_OFF;
            end
          end
        end

        EV_FETCH: begin
          lane_push_first    = 1'b1;
          lane_first.kind    = OUT_RECORD;
          lane_first.conn    = full_conn(e.local_conn);
          lane_first.slot    = e.slot;
          lane_first.record  = ring_now[e.slot[0]];
        end

        // ----------------------------------------------------------------
        // Configuration
        // ----------------------------------------------------------------
        EV_OPEN: begin
          rsp_valid_next = 1'b1;
          if (s.open) begin
            rsp_status_next = CFG_REFUSED;
          end else if (s.parked) begin
            rsp_status_next = CFG_BUSY;
          end else begin
            next_state            = '0;
            next_state.open       = 1'b1;
            next_state.next_psn   = e.cfg.start_psn;
            next_state.oldest_psn = e.cfg.start_psn;
            next_state.retry_left = e.cfg.retry_limit;
            next_state.rnr_left   = e.cfg.rnr_limit;
            next_timer             = '0;
            next_timer.timeout     = e.cfg.timeout;
            next_timer.mtu         = e.cfg.mtu;
            next_timer.retry_limit = e.cfg.retry_limit;
            next_timer.rnr_limit   = e.cfg.rnr_limit;
          end
        end

        EV_CLOSE: begin
          if (!s.open) begin
            rsp_valid_next  = 1'b1;
            rsp_status_next = CFG_REFUSED;
          end else if (s.replaying) begin
            rsp_valid_next  = 1'b1;
            rsp_status_next = CFG_BUSY;
          end else begin
            next_state.open           = 1'b0;
            next_state.error          = 1'b0;
            next_state.rewind_pending = 1'b0;
            next_timer.kind           = TIMER_OFF;
            pend_clear                = 1'b1;
            if (s.ring_count != '0) begin
              cont_push        = 1'b1;
              cont_next.kind   = EV_FLUSH;
              cont_next.word   = s.ring_head[1];
              cont_next.status = CPL_FLUSHED;
            end else begin
              rsp_valid_next  = 1'b1;
              rsp_status_next = CFG_DONE;
            end
          end
        end

        EV_READ: begin
          rsp_valid_next  = 1'b1;
          rsp_status_next = CFG_DONE;
        end

        EV_VISIT: begin
          expiry_push_low  = armed[{e.local_conn[LW-1:1], 1'b0}] &&
                             expired(timer_word_t'(b2_timer_word[31:0]), time_base);
          expiry_push_high = armed[{e.local_conn[LW-1:1], 1'b1}] &&
                             expired(timer_word_t'(b2_timer_word[63:32]), time_base);
        end

        default: ;
      endcase

      // Rewind decision: the count of its kind is taken now, and an
      // exhausted count flushes the ring.
      if (decide) begin
        if (decide_rnr ? next_state.rnr_left == '0 : next_state.retry_left == '0) begin
          exhaust        = 1'b1;
          exhaust_status = decide_rnr ? CPL_RNR_EXCEEDED : CPL_RETRY_EXCEEDED;
        end else begin
          if (decide_rnr)
            next_state.rnr_left = next_state.rnr_left - 1'b1;
          else
            next_state.retry_left = next_state.retry_left - 1'b1;
          next_timer.kind = TIMER_OFF;
          if (credits != '0) begin
            rewind_start = 1'b1;
          end else begin
            next_state.rewind_pending = 1'b1;
            pend_set = 1'b1;
          end
        end
      end

      if (exhaust) begin
        next_state.error          = 1'b1;
        next_state.replaying      = 1'b0;
        next_state.rewind_pending = 1'b0;
        next_timer.kind           = TIMER_OFF;
        pend_clear                = 1'b1;
        cont_push                 = 1'b1;
        cont_next.kind            = EV_FLUSH;
        cont_next.word            = next_state.ring_head[1];
        cont_next.status          = exhaust_status;
      end

      // The restart message is the head after any retirement, in the word read.
      if (rewind_start) begin
        credit_take               = 1'b1;
        next_state.replaying      = 1'b1;
        next_state.rewind_pending = 1'b0;
        next_timer.kind           = TIMER_OFF;
        pend_clear                = 1'b1;
        lane_push_first           = 1'b1;
        lane_first                = '0;
        lane_first.kind           = OUT_REWIND;
        lane_first.conn           = full_conn(e.local_conn);
        lane_first.psn            = next_state.oldest_psn;
        lane_first.next_psn       = next_state.next_psn;
        lane_first.mtu            = t.mtu;
        lane_first.slot           = next_state.ring_head;
        lane_first.count          = next_state.ring_count;
        lane_first.record         = ring_now[next_state.ring_head[0]];
      end
    end
  end

  // ====================================================================
  // Pipeline registers
  // ====================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      b1_valid        <= 1'b0;
      b2_valid        <= 1'b0;
      b3_valid        <= 1'b0;
      b3_moves        <= 1'b0;
      b3_kept         <= 1'b0;
      b3_record_valid <= 1'b0;
      written_valid   <= 1'b0;
    end else begin
      b1_valid        <= issue;
      b2_valid        <= b1_valid;
      b3_valid        <= b2_valid && reads_state(b2_event.kind);
      b3_moves        <= b2_valid && moves_head(b2_event.kind);
      b3_kept         <= b2_valid && park_keep;
      b3_record_valid <= b2_valid && record_valid;
      written_valid   <= b3_valid;
    end
  end

  always_ff @(posedge clk) begin
    b1_event       <= issue_event;
    b2_event       <= b1_event;
    b2_state       <= b1_state;
    b2_timer       <= b1_timer;
    b2_timer_word  <= timer_rd_data;
    b2_ring[0]     <= b1_ring[0];
    b2_ring[1]     <= b1_ring[1];
    b2_forward     <= b1_forward;
    b3_conn        <= b2_event.local_conn;
    b3_state       <= next_state;
    b3_timer       <= next_timer;
    b3_record_slot <= record_slot;
    b3_record      <= record_data;
    written_conn   <= b3_conn;
    written_state  <= b3_state;
    written_timer  <= b3_timer;
  end

  // ====================================================================
  // Per-connection flops, credits
  // ====================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      head_word <= '0;
      armed     <= '0;
      pend      <= '0;
      credits   <= ($clog2(REWIND_CREDITS+1))'(REWIND_CREDITS);
    end else begin
      if (b3_valid) begin
        head_word[b3_conn] <= b3_state.ring_head[1];
        armed[b3_conn]     <= b3_timer.kind != TIMER_OFF;
      end
      if (b2_valid && pend_set)
        pend[b2_event.local_conn] <= 1'b1;
      else if (b2_valid && pend_clear)
        pend[b2_event.local_conn] <= 1'b0;
      credits <= credits + ($clog2(REWIND_CREDITS+1))'(rewind_credit)
                         - ($clog2(REWIND_CREDITS+1))'(b2_valid && credit_take);
    end
  end

  assign timer_armed = |armed;

  // ====================================================================
  // Initialization
  // ====================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_count  <= '0;
    end else if (init_active) begin
      init_count <= init_count + 1'b1;
      if (init_count == LW'(LOCAL - 1))
        init_active <= 1'b0;
    end
  end

  assign init_done = !init_active;

  // ====================================================================
  // State and timer writes (B3)
  // ====================================================================
  assign state_wr_en   = init_active || b3_valid;
  assign state_wr_addr = init_active ? init_count : b3_conn;
  assign state_wr_data = init_active ? 64'd0 : 64'(b3_state);

  assign timer_wr_en   = !init_active && b3_valid;
  assign timer_wr_addr = b3_conn[LW-1:1];
  assign timer_wr_data = {32'(b3_timer), 32'(b3_timer)};
  assign timer_wr_mask = b3_conn[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // ====================================================================
  // Ring write buffer
  // ====================================================================
  // A record write merges into a buffered word by address. Entry 0 drains
  // when the port is free: a half-filled entry first reads the rest of its
  // word, and a full entry is written whole.
  buffer_entry_t buffer_next [BUF_DEPTH];
  logic [1:0]    buffer_count_next;
  logic          fill_issue;
  logic          drain_write;

  always_comb begin
    logic [$clog2(BUF_DEPTH)-1:0] found;
    logic       merged;
    logic [LW:0] address;

    for (int i = 0; i < BUF_DEPTH; i++)
      buffer_next[i] = buffer[i];
    buffer_count_next = buffer_count;
    fill_issue  = 1'b0;
    drain_write = 1'b0;

    // fill read returns
    if (fill_inflight) begin
      if (!buffer[0].full_low) begin
        buffer_next[0].low      = record_t'(ring_rd_data[127:0]);
        buffer_next[0].full_low = 1'b1;
      end
      if (!buffer[0].full_high) begin
        buffer_next[0].high      = record_t'(ring_rd_data[255:128]);
        buffer_next[0].full_high = 1'b1;
      end
    end else if (!ring_read && !init_active && buffer_count != '0) begin
      if (buffer[0].full_low && buffer[0].full_high) begin
        drain_write = 1'b1;
        for (int i = 0; i < BUF_DEPTH - 1; i++)
          buffer_next[i] = buffer_next[i + 1];
        buffer_count_next = buffer_count - 1'b1;
      end else begin
        fill_issue = 1'b1;
      end
    end

    // record write from B2
    address = {b2_event.local_conn, record_slot[1]};
    found   = '0;
    merged  = 1'b0;
    if (b2_valid && record_valid) begin
      for (int i = 0; i < BUF_DEPTH; i++) begin
        if (!merged && i < int'(buffer_count_next) && buffer_next[i].address == address) begin
          merged = 1'b1;
          found  = ($clog2(BUF_DEPTH))'(i);
        end
      end
      if (!merged) begin
        found = ($clog2(BUF_DEPTH))'(buffer_count_next);
        buffer_next[found].address   = address;
        buffer_next[found].full_low  = 1'b0;
        buffer_next[found].full_high = 1'b0;
        buffer_count_next = buffer_count_next + 1'b1;
      end
      if (record_slot[0]) begin
        buffer_next[found].high      = record_data;
        buffer_next[found].full_high = 1'b1;
      end else begin
        buffer_next[found].low      = record_data;
        buffer_next[found].full_low = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count  <= '0;
      fill_inflight <= 1'b0;
      for (int i = 0; i < BUF_DEPTH; i++) begin
        buffer[i].full_low  <= 1'b0;
        buffer[i].full_high <= 1'b0;
      end
    end else begin
      buffer_count  <= buffer_count_next;
      fill_inflight <= fill_issue;
      for (int i = 0; i < BUF_DEPTH; i++) begin
        buffer[i].full_low  <= buffer_next[i].full_low;
        buffer[i].full_high <= buffer_next[i].full_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUF_DEPTH; i++) begin
      buffer[i].address <= buffer_next[i].address;
      buffer[i].low     <= buffer_next[i].low;
      buffer[i].high    <= buffer_next[i].high;
    end
  end

  // Ring port
  assign ring_en      = ring_read || fill_issue || drain_write;
  assign ring_we      = drain_write;
  assign ring_addr    = ring_read ? {issue_event.local_conn, issue_event.word} : buffer[0].address;
  assign ring_wr_data = {buffer[0].high, buffer[0].low};

  // ====================================================================
  // Macros
  // ====================================================================
  sram_state #(.BANKS(BANKS)) u_state (
    .clk, .scan_en,
    .rd_en   (state_rd_en),
    .rd_addr (state_rd_addr),
    .rd_data (state_rd_data),
    .wr_en   (state_wr_en),
    .wr_addr (state_wr_addr),
    .wr_data (state_wr_data)
  );

  sram_timer #(.BANKS(BANKS)) u_timer (
    .clk, .scan_en,
    .rd_en   (timer_rd_en),
    .rd_addr (timer_rd_addr),
    .rd_data (timer_rd_data),
    .wr_en   (timer_wr_en),
    .wr_addr (timer_wr_addr),
    .wr_data (timer_wr_data),
    .wr_mask (timer_wr_mask)
  );

  sram_ring #(.BANKS(BANKS)) u_ring (
    .clk, .scan_en,
    .en      (ring_en),
    .we      (ring_we),
    .addr    (ring_addr),
    .wr_data (ring_wr_data),
    .rd_data (ring_rd_data)
  );

  // ====================================================================
  // Outputs
  // ====================================================================
  bank_fifo #(.WIDTH($bits(lane_item_t)), .DEPTH(LANE_DEPTH)) u_lane_fifo (
    .clk, .rst,
    .push_first  (b2_valid && lane_push_first),
    .data_first  (lane_first),
    .push_second (b2_valid && lane_push_second),
    .data_second (lane_second),
    .pop         (lane_valid && lane_ready),
    .valid       (lane_valid),
    .data        (lane_item),
    .count       (lane_count)
  );

  bank_fifo #(.WIDTH($bits(cpl_item_t)), .DEPTH(CPL_DEPTH)) u_cpl_fifo (
    .clk, .rst,
    .push_first  (b2_valid && cpl_push_first),
    .data_first  (cpl_first),
    .push_second (b2_valid && cpl_push_second),
    .data_second (cpl_second),
    .pop         (cpl_valid && cpl_ready),
    .valid       (cpl_valid),
    .data        (cpl_item),
    .count       (cpl_count)
  );

  always_ff @(posedge clk) begin
    if (rst)
      cfg_rsp_valid <= 1'b0;
    else
      cfg_rsp_valid <= b2_valid && rsp_valid_next;
  end

  always_ff @(posedge clk) begin
    cfg_rsp.status <= rsp_status_next;
    cfg_rsp.state  <= state_now;
    cfg_rsp.timer  <= timer_now;
  end

  assign busy = init_active || req_q_valid || ack_q_valid || regen_q_valid || cont_valid ||
                expiry_valid || visit_pending || cfg_pending || park_count != '0 ||
                b1_valid || b2_valid || b3_valid || buffer_count != '0 || fill_inflight ||
                lane_valid || cpl_valid || cfg_rsp_valid;

endmodule
