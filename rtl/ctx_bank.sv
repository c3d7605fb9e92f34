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
  localparam int QIW        = $clog2(REQ_QUEUE_DEPTH);
  localparam int LANE_DEPTH = 4;
  localparam int CPL_DEPTH  = 6;
  // Only continuations issue while any is queued, so only the three events
  // in B0 to B2 can push, each up to two: a pass with its two record reads.
  localparam int CONT_DEPTH = 6;
  localparam int BUF_DEPTH  = 3;
  localparam int DUE_DEPTH  = 6;
  localparam int LCW        = $clog2(LANE_DEPTH + 1);
  localparam int CCW        = $clog2(CPL_DEPTH + 1);
  localparam int HOLD_W     = 4;

  typedef enum logic [3:0] {
    EV_REQ, EV_PARKED, EV_ACK, EV_FLUSH, EV_EXPIRY, EV_RESUME,
    EV_DONE, EV_FETCH, EV_OPEN, EV_CLOSE, EV_READ, EV_VISIT
  } event_kind_t;

  // Request fields without the connection. A first or only packet has
  // offset 0 and keeps the message length, a later packet keeps its offset
  // and needs no length, so one field holds either.
  typedef struct packed {
    place_t        place;
    kind_t         kind;
    logic [15:0]   wr_index;
    logic [21:0]   length_or_offset;
    logic [63:0]   addr;
  } request_t;

  // Acknowledgment fields, flush status and fetch slot
  typedef struct packed {
    cpl_status_t      status;
    logic [1:0]       slot;
    ack_code_t        code;
    logic [4:0]       rnr_code;
    logic [PSN_W-1:0] psn;
  } control_t;

  typedef struct packed {
    event_kind_t      kind;
    logic [LW-1:0]    conn;
    logic             word;
    logic             first;
    logic             kept;
    logic             follow;
    logic             pair;
    logic [PIW-1:0]   park_index;
    logic [QIW-1:0]   queue_index;
    control_t         control;
  } bank_event_t;

  // Queue entries keep the fields that the arbiter reads at the bottom,
  // where the queue holds a registered copy of them.
  typedef struct packed {
    logic             resume;
    request_t         request;
    logic [LW-1:0]    conn;
  } queued_request_t;

  typedef struct packed {
    logic [PSN_W-1:0] psn;
    logic [4:0]       rnr_code;
    ack_code_t        code;
    logic [LW-1:0]    conn;
  } queued_ack_t;

  typedef struct packed {
    ack_code_t        code;
    logic [LW-1:0]    conn;
  } ack_key_t;

  typedef struct packed {
    regen_op_t        op;
    logic [LW-1:0]    conn;
    logic [1:0]       slot;
  } queued_regen_t;

  typedef struct packed {
    cfg_op_t          op;
    logic [LW-1:0]    conn;
    logic [PSN_W-1:0] start_psn;
    logic [4:0]       timeout;
    logic [2:0]       mtu;
    logic [2:0]       retry_limit;
    logic [2:0]       rnr_limit;
  } held_cfg_t;

  // Lane item as queued. A packet keeps its opcode and offset in extra, a
  // rewind its next PSN, MTU and count.
  typedef struct packed {
    out_kind_t        kind;
    logic [LW-1:0]    conn;
    logic [PSN_W-1:0] psn;
    logic [1:0]       slot;
    logic [29:0]      extra;
    record_t          record;
  } lane_entry_t;

  typedef struct packed {
    logic [LW-1:0]    conn;
    logic [15:0]      wr_index;
    cpl_status_t      status;
    kind_t            kind;
  } cpl_entry_t;

  // One record waiting to be written into its ring word
  typedef struct packed {
    logic [LW:0]      address;
    logic             half;
    logic             fill;
    record_t          record;
  } buffer_entry_t;

  typedef struct packed {
    logic [15:0]      wr_index;
    kind_t            kind;
  } record_tag_t;

  // ====================================================================
  // Helpers
  // ====================================================================
  function automatic logic [CONN_W-1:0] full_conn(input logic [LW-1:0] local_conn);
    return CONN_W'({local_conn, BANK_BITS'(BANK_ID)});
  endfunction

  function automatic logic [LW-1:0] local_of(input logic [CONN_W-1:0] conn);
    return conn[BANK_BITS +: LW];
  endfunction

  // a < b, unsigned, as a tree of 6-bit compares rather than a ripple
  function automatic logic below(input logic [PSN_W-1:0] a, input logic [PSN_W-1:0] b);
    logic [3:0] less;
    logic [3:1] same;
    less[0] = a[5:0] < b[5:0];
    for (int k = 1; k < 4; k++) begin
      less[k] = a[6*k +: 6] < b[6*k +: 6];
      same[k] = a[6*k +: 6] == b[6*k +: 6];
    end
    return less[3] || (same[3] && (less[2] || (same[2] && (less[1] || (same[1] && less[0])))));
  endfunction

  function automatic logic [10:0] units(input logic [39:0] base, input logic [4:0] scale);
    logic [39:0] shifted;
    shifted = base >> scale;
    return shifted[10:0];
  endfunction

  // Expired once the deadline is at most 2^10 units behind the time base,
  // that is when bit 10 of the time base minus the deadline is clear. The
  // borrow into that bit comes from a compare of the bits below.
  function automatic logic expired(input logic [10:0] now, input logic [10:0] deadline,
                                   input timer_kind_t kind);
    logic borrow;
    borrow = now[9:5] < deadline[9:5] || (now[9:5] == deadline[9:5] && now[4:0] < deadline[4:0]);
    return kind != TIMER_OFF && !(now[10] ^ deadline[10] ^ borrow);
  endfunction

  // Ack timeout of code c is 1.25 * 2^c ticks
  function automatic logic [14:0] ack_span(input logic [4:0] code);
    logic [14:0] span;
    case (code)
      5'd0:    span = {5'd0, 10'd1};
      5'd1:    span = {5'd0, 10'd3};
      5'd2:    span = {5'd0, 10'd5};
      5'd3:    span = {5'd0, 10'd10};
      5'd4:    span = {5'd0, 10'd20};
      5'd5:    span = {5'd0, 10'd40};
      5'd6:    span = {5'd0, 10'd80};
      5'd7:    span = {5'd0, 10'd160};
      5'd8:    span = {5'd0, 10'd320};
      default: span = {code - 5'd9, 10'd640};
    endcase
    return span;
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

  function automatic logic reads_state(input event_kind_t kind);
    return kind != EV_FETCH && kind != EV_VISIT;
  endfunction

  function automatic logic reads_ring(input event_kind_t kind);
    return kind == EV_ACK || kind == EV_FLUSH || kind == EV_EXPIRY ||
           kind == EV_RESUME || kind == EV_DONE || kind == EV_FETCH;
  endfunction

  // Events that hold later events of their connection while in B1 to B3:
  // those that can move the ring head or leave a continuation, and an
  // open, which rewrites the timer fields that B1 works from.
  function automatic logic holds(input event_kind_t kind);
    return kind == EV_ACK || kind == EV_FLUSH || kind == EV_EXPIRY ||
           kind == EV_DONE || kind == EV_CLOSE || kind == EV_OPEN;
  endfunction

  // A slot that holds a record after the head
  function automatic logic later(input state_word_t state, input logic [1:0] slot);
    logic [1:0] distance;
    distance = slot - state.ring_head;
    return distance != '0 && 3'(distance) < state.ring_count;
  endfunction

  function automatic record_tag_t tag_of(input record_t record);
    record_tag_t tag;
    tag.wr_index = record.wr_index;
    tag.kind     = record.kind;
    return tag;
  endfunction

  // ====================================================================
  // Declarations
  // ====================================================================
  // initialization
  logic              init_active;

  // queues
  logic              req_q_valid;
  queued_request_t   req_q_head;
  logic [LW-1:0]     req_q_conn;
  logic              ack_q_valid;
  queued_ack_t       ack_q_head;
  ack_key_t          ack_q_key;
  logic              regen_q_valid;
  queued_regen_t     regen_q_head;
  logic              cont_valid;
  bank_event_t       cont_event;
  logic              queued_cont_valid;
  bank_event_t       queued_cont;
  logic              chain_valid;
  bank_event_t       chain_event;
  logic              follow_valid;
  logic              follow_upper;
  logic              follow_keep;
  bank_event_t       follow_single;
  bank_event_t       follow_pair;
  bank_event_t       follow_first;
  bank_event_t       follow_second;
  logic              cont_bypass;
  logic              kept_save;
  logic              kept_busy;
  record_t           kept_record;
  logic              expiry_valid;
  logic [LW-1:0]     expiry_conn;
  logic [2:0]        expiry_count;
  logic              visit_arrived;
  logic [VW-1:0]     visit_arrival;
  logic              visit_pending;
  logic [VW-1:0]     visit_index;
  logic              cfg_pending;
  held_cfg_t         cfg_held;
  logic              prefer_ack;
  logic              req_was_ok;
  logic              regen_was_taken;

  // park queue
  logic              park_select_valid;
  logic [PIW-1:0]    park_select_index;
  logic [LW-1:0]     park_select_conn;
  request_t          park_select_request;
  request_t          park_read_request;
  logic [PARK_DEPTH-1:0] park_oldest;
  logic [PARK_DEPTH-1:0] park_last;
  logic [PARK_DEPTH-1:0] park_flagged;
  logic [$clog2(PARK_DEPTH+1)-1:0] park_count;
  logic              park_has;
  logic              park_refused;

  // per-connection flops, counters
  logic [LOCAL-1:0]  head_word;
  logic [LOCAL-1:0]  pend;
  logic [LOCAL/2-1:0] armed_word;
  logic [$clog2(REWIND_CREDITS+1)-1:0] credits;
  logic [$clog2(REWIND_CREDITS+1)-1:0] credits_next;

  // output FIFOs
  logic [LCW-1:0]    lane_count;
  logic [CCW-1:0]    cpl_count;
  lane_entry_t       lane_head;
  cpl_entry_t        cpl_head;

  // issue
  logic              issue;
  bank_event_t       issue_event;
  logic              take_cont;
  logic              take_cfg;
  logic              take_regen;
  logic              take_expiry;
  logic              take_visit;
  logic              take_resume;
  logic              take_park;
  logic              take_ack;
  logic              take_req;
  logic              take_reader;
  logic              pick_regen;
  logic              pick_expiry;
  logic              pick_resume;
  logic              pick_ack;
  logic              reader_fetch;
  logic              drop_visit;

  // pipeline registers
  logic              b1_valid;
  bank_event_t       b1_event;
  logic              issue_holds;
  logic              b1_holds;
  logic              b1_stateful;
  logic              b2_holds;
  logic              b2_stateful;
  logic [2:0][HOLD_W-1:0] park_hold_conn;
  logic              b2_valid;
  bank_event_t       b2_event;
  request_t          b2_request;
  logic [QIW-1:0]    req_q_index;
  logic [QIW-1:0]    req_q_tail;
  queued_request_t   req_q_peek;
  logic [REQ_QUEUE_DEPTH-1:0] req_q_marked;
  logic              open_mark;
  logic              b2_marked;
  state_word_t       b2_state;
  timer_word_t       b2_timer;
  logic              b2_forward;
  logic              b2_accept;
  logic              b2_covered_head;
  logic              b2_covered_next;
  logic              b2_retire_low;
  logic              b2_retire_high;
  logic              b2_moved;
  logic              b2_all_acked;
  logic              b2_drained;
  logic              b2_expired;
  logic              b2_expired_other;
  logic [10:0]       b2_now;
  logic [10:0]       b2_now_other;
  logic [10:0]       b2_deadline_other;
  timer_kind_t       b2_kind_other;
  logic              b2_word_armed;
  logic [4:0]        b2_arm_scale;
  logic [10:0]       b2_arm_units;
  logic [9:0]        b2_arm_count;
  record_t           b2_head_record;
  record_t           b2_next_record;
  logic              b2_shift;
  logic              b2_chain;
  logic              b2_follow;
  logic              b2_use_kept;
  record_t           b2_record;
  logic              b3_valid;
  logic              b3_holds;
  logic [LW-1:0]     b3_hold_conn;
  logic [LW-1:0]     b3_flag_conn;
  logic [LW-1:0]     b3_conn;
  state_word_t       b3_state;
  timer_word_t       b3_timer;
  logic              b3_arming;
  logic [10:0]       b3_arm_deadline;
  timer_word_t       b3_timer_final;
  logic              b3_pend_set;
  logic              b3_pend_clear;
  logic              written_valid;
  logic [LW-1:0]     written_conn;
  logic              written2_valid;
  logic [LW-1:0]     written2_conn;
  logic              written2_off;
  logic [LW-1:0]     b2_other_conn;
  logic              b2_other_off;
  logic              b1_visit_clean;
  logic              b2_visit_clean;
  logic              b3_other_off;
  logic              b3_clear;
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
  logic              arming;
  logic              timer_arm;
  logic              timer_rnr;
  logic              timer_stop;
  logic              timer_open;
  logic              record_valid;
  logic [1:0]        record_slot;
  logic              lane_push_first;
  lane_entry_t       lane_first;
  logic              lane_push_second;
  lane_entry_t       lane_second;
  logic              cpl_push_first;
  cpl_entry_t        cpl_first;
  logic              cpl_push_second;
  cpl_entry_t        cpl_second;
  logic              cont_push;
  logic              cont_offered;
  bank_event_t       cont_next;
  logic              park_alloc;
  logic              park_keep;
  logic              park_remove;
  logic              park_refuse;
  logic              pend_set;
  logic              pend_clear;
  logic              credit_take;
  logic              rsp_valid_next;
  cfg_status_t       rsp_status_next;
  logic              expiry_push_low;
  logic              expiry_push_high;
  logic [LW-2:0]     expiry_word;

  // ====================================================================
  // Input queues
  // ====================================================================
  queued_request_t req_in;
  queued_ack_t     ack_in;
  queued_regen_t   regen_in;

  always_comb begin
    req_in.resume                   = req_event.resume;
    req_in.conn                     = local_of(req_event.conn);
    req_in.request.place            = req_event.place;
    req_in.request.kind             = req_event.kind;
    req_in.request.wr_index         = req_event.wr_index;
    req_in.request.length_or_offset = req_event.place inside {PLACE_FIRST, PLACE_ONLY}
                                      ? req_event.msg_len : req_event.offset;
    req_in.request.addr             = req_event.addr;

    ack_in.conn     = local_of(ack_event.conn);
    ack_in.code     = ack_event.code;
    ack_in.rnr_code = ack_event.rnr_code;
    ack_in.psn      = ack_event.psn;

    regen_in.op   = regen_req.op;
    regen_in.conn = local_of(regen_req.conn);
    regen_in.slot = regen_req.slot;
  end

  // The request and acknowledgment queues apply a pop in the cycle after
  // it, so the issue decision reaches only their pop flops.
  bank_fifo #(.WIDTH($bits(queued_request_t)), .DEPTH(REQ_QUEUE_DEPTH), .KEY_W(LW),
              .LATE_POP(1'b1), .MARK(1'b1)) u_req_queue (
    .clk, .rst,
    .test_en     (scan_en),
    .push_first  (req_valid),
    .data_first  (req_in),
    .push_second (1'b0),
    .data_second ('0),
    .pop         (take_req),
    .valid       (req_q_valid),
    .data        (req_q_head),
    .key         (req_q_conn),
    .count       (req_q_count),
    .head_index  (req_q_index),
    .tail_index  (req_q_tail),
    .peek_index  (b2_event.queue_index),
    .peek_data   (req_q_peek),
    .mark        (open_mark),
    .mark_key    (cfg_held.conn),
    .marked      (req_q_marked)
  );

  bank_fifo #(.WIDTH($bits(queued_ack_t)), .DEPTH(ACK_QUEUE_DEPTH), .KEY_W($bits(ack_key_t)),
              .LATE_POP(1'b1)) u_ack_queue (
    .clk, .rst,
    .test_en     (scan_en),
    .push_first  (ack_valid),
    .data_first  (ack_in),
    .push_second (1'b0),
    .data_second ('0),
    .pop         (take_ack),
    .valid       (ack_q_valid),
    .data        (ack_q_head),
    .key         (ack_q_key),
    .count       (ack_q_count),
    .head_index  (),
    .tail_index  (),
    .peek_index  ('0),
    .peek_data   (),
    .mark        (1'b0),
    .mark_key    ('0),
    .marked      ()
  );

  // The regenerator and expiry queues give their whole head registered,
  // for the ring reader's address. The expiry queue pauses for a cycle
  // after each pop. The regenerator queue does not, because a replay waits
  // for every fetch it sends, and it registers the head that follows a pop.
  bank_fifo #(.WIDTH($bits(queued_regen_t)), .DEPTH(REGEN_QUEUE_DEPTH), .KEY_W($bits(queued_regen_t)),
              .LATE_POP(1'b1), .HEAD_REG(1'b1)) u_regen_queue (
    .clk, .rst,
    .test_en     (scan_en),
    .push_first  (regen_valid),
    .data_first  (regen_in),
    .push_second (1'b0),
    .data_second ('0),
    .pop         (take_regen),
    .valid       (regen_q_valid),
    .data        (),
    .count       (),
    .key         (regen_q_head),
    .head_index  (),
    .tail_index  (),
    .peek_index  ('0),
    .peek_data   (),
    .mark        (1'b0),
    .mark_key    ('0),
    .marked      ()
  );

  assign req_pop   = take_req;
  assign ack_pop   = take_ack;
  assign regen_pop = take_regen;

  // Continuations of multi-word events
  bank_fifo #(.WIDTH($bits(bank_event_t)), .DEPTH(CONT_DEPTH)) u_cont_queue (
    .clk, .rst,
    .test_en     (scan_en),
    .push_first  (follow_keep ? !cont_bypass : cont_push && !(cont_bypass && cont_offered)),
    .data_first  (follow_keep ? follow_first : cont_next),
    .push_second (follow_keep),
    .data_second (follow_second),
    .pop         (take_cont && queued_cont_valid),
    .valid       (queued_cont_valid),
    .data        (queued_cont),
    .count       (),
    .key         (),
    .head_index  (),
    .tail_index  (),
    .peek_index  ('0),
    .peek_data   (),
    .mark        (1'b0),
    .mark_key    ('0),
    .marked      ()
  );

  // An acknowledgment pass in B2 that goes on to the other word offers its
  // continuation to the select at once, two cycles behind it, from flops
  // set in B1. A queued continuation goes first, and one not taken now is
  // queued.
  assign chain_valid = b2_valid && b2_chain;
  assign kept_save   = chain_valid && b2_event.control.code == ACK_NAK_SEQ &&
                       b2_state.ring_head[0] && !kept_busy;

  always_comb begin
    chain_event      = b2_event;
    chain_event.word = !b2_event.word;
    chain_event.kept = kept_save;
  end

  // A pass that may start a rewind sends the rewind's later records behind
  // its descriptor by two reads offered in the same way: the other record
  // of the head's word, and both records of the other word. The read that
  // holds the next message goes first, the other is queued. B1 flags such
  // passes before the rewind is decided, and the regenerator drops records
  // that no rewind of theirs takes.
  assign follow_valid = b2_valid && b2_follow;
  assign follow_upper = b2_state.ring_head[0] || b2_shift;

  always_comb begin
    follow_single              = b2_event;
    follow_single.kind         = EV_FETCH;
    follow_single.kept         = 1'b0;
    follow_single.follow       = 1'b1;
    follow_single.pair         = 1'b0;
    follow_single.control.slot = {b2_event.word, !follow_upper};
    follow_pair                = follow_single;
    follow_pair.word           = !b2_event.word;
    follow_pair.pair           = 1'b1;
    follow_pair.control.slot   = {!b2_event.word, 1'b0};
    follow_first               = follow_upper ? follow_pair : follow_single;
    follow_second              = follow_upper ? follow_single : follow_pair;
  end

  assign cont_valid  = queued_cont_valid || chain_valid || follow_valid;
  assign cont_event  = queued_cont_valid ? queued_cont : chain_valid ? chain_event : follow_first;
  assign cont_bypass = take_cont && !queued_cont_valid;

  // A NAK pass that starts at the upper record keeps the lower one, which
  // is the youngest record when the ring is full. When the continuation
  // then retires the whole other word, that record holds the restart PSN,
  // and the rewind takes it from here instead of from a third pass.
  always_ff @(posedge clk) begin
    if (rst)
      kept_busy <= 1'b0;
    else if (kept_save)
      kept_busy <= 1'b1;
    else if (b2_valid && b2_event.kept)
      kept_busy <= 1'b0;
    if (kept_save)
      kept_record <= b2_next_record;
  end

  always_ff @(posedge clk) begin
    if (!rst && chain_valid)
      assert (cont_push && next_state.ring_head == {!b2_event.word, 1'b0});
  end

  // Timers found due by a visit
  bank_fifo #(.WIDTH(LW), .DEPTH(DUE_DEPTH), .KEY_W(LW), .LATE_POP(1'b1), .PAUSE(1'b1)) u_expiry_queue (
    .clk, .rst,
    .test_en     (scan_en),
    .push_first  (expiry_push_low),
    .data_first  ({expiry_word, 1'b0}),
    .push_second (expiry_push_high),
    .data_second ({expiry_word, 1'b1}),
    .pop         (take_expiry),
    .valid       (expiry_valid),
    .data        (),
    .count       (expiry_count),
    .key         (expiry_conn),
    .head_index  (),
    .tail_index  (),
    .peek_index  ('0),
    .peek_data   (),
    .mark        (1'b0),
    .mark_key    ('0),
    .marked      ()
  );

  // Visit and configuration holding registers. A visit waits one cycle in
  // its arrival register, where its armed flop is looked up.
  always_ff @(posedge clk) begin
    if (rst) begin
      visit_arrived <= 1'b0;
      visit_pending <= 1'b0;
      cfg_pending   <= 1'b0;
    end else begin
      visit_arrived <= visit_valid;
      if (visit_arrived)
        visit_pending <= 1'b1;
      else if (take_visit || drop_visit)
        visit_pending <= 1'b0;
      if (cfg_valid)
        cfg_pending <= 1'b1;
      else if (take_cfg)
        cfg_pending <= 1'b0;
    end
  end

  // The held operation stays until its answer, since the configuration
  // unit sends one operation at a time; B2 reads its fields from here.
  always_ff @(posedge clk) begin
    if (visit_valid)
      visit_arrival <= visit_word;
    if (visit_arrived)
      visit_index <= visit_arrival;
    if (cfg_valid) begin
      cfg_held.op          <= cfg_req.op;
      cfg_held.conn        <= local_of(cfg_req.conn);
      cfg_held.start_psn   <= cfg_req.start_psn;
      cfg_held.timeout     <= cfg_req.timeout;
      cfg_held.mtu         <= cfg_req.mtu;
      cfg_held.retry_limit <= cfg_req.retry_limit;
      cfg_held.rnr_limit   <= cfg_req.rnr_limit;
    end
  end

  // ====================================================================
  // Park queue
  // ====================================================================
  logic park_wake;

  assign park_wake = b3_valid && b3_state.parked && !b3_state.replaying &&
                     !b3_state.rewind_pending &&
                     ((b3_state.open && !b3_state.error) || b3_state.ring_count == '0);

  bank_park #(.DEPTH(PARK_DEPTH), .CW(LW), .DW($bits(request_t)), .HW(HOLD_W)) u_park (
    .clk, .rst,
    .test_en     (scan_en),
    .hold_valid   ({b3_holds, b2_holds, b1_holds}),
    .hold_conn    (park_hold_conn),
    .alloc        (park_alloc),
    .alloc_conn   (b2_event.conn),
    .alloc_data   (b2_request),
    .alloc_first  (b2_event.first),
    .refuse       (park_refuse),
    .wake         (park_wake),
    .wake_conn    (b3_conn),
    .wake_first   (!b3_state.open || b3_state.error || b3_state.ring_count != 3'd4),
    .issue        (take_park),
    .issue_index  (park_select_index),
    .keep         (park_keep),
    .remove       (park_remove),
    .done_index   (b2_event.park_index),
    .select_valid (park_select_valid),
    .select_index (park_select_index),
    .select_conn  (park_select_conn),
    .select_data  (park_select_request),
    .read_index   (b2_event.park_index),
    .read_data    (park_read_request),
    .oldest       (park_oldest),
    .last         (park_last),
    .flagged      (park_flagged),
    .count        (park_count),
    .conn_parked  (park_has),
    .conn_refused (park_refused)
  );

  // ====================================================================
  // Arbiter (B0)
  // ====================================================================
  // Room in the output FIFOs is registered a cycle ahead. The flags count
  // the FIFO after this cycle's pops and pushes, the event now in B1 and
  // the one issued now at their largest need. Only the next cycle's pop
  // selects between them.
  logic [1:0]     b1_lane_need;
  logic [1:0]     b1_cpl_need;
  logic           b1_writes;
  logic           issue_writes;
  logic [$clog2(REQ_QUEUE_DEPTH+1)-1:0] req_q_count;
  logic [$clog2(ACK_QUEUE_DEPTH+1)-1:0] ack_q_count;
  logic           req_backlog;
  logic           ack_backlog;
  logic [1:0]     writers;
  logic [1:0]     issue_lane_need;
  logic [1:0]     issue_cpl_need;
  logic [3:0]     lane_base;
  logic [3:0]     cpl_base;
  logic [2:0]     lane_fits;
  logic [2:0]     cpl_fits;
  logic           lane_pop;
  logic           cpl_pop;
  logic           lane_room1;
  logic           lane_room2;
  logic           cpl_room1;
  logic           cpl_room2;
  logic           write_room;
  logic           read_room;
  logic           read_free;
  logic           resume_valid;
  logic [LW-1:0]  resume_conn;
  logic           resume_ready;
  logic [2:0]     visits_in_flight;

  // Bit k is set when the FIFO will hold at most depth - k items next
  // cycle. The compares see only registers, each late item (B2's pushes,
  // the issued event's need) shifts the result, and the pop, which comes
  // from the pair stage, selects last.
  function automatic logic [2:0] fits_next(input logic [3:0] base, input logic push_first,
                                           input logic push_second, input logic [1:0] need,
                                           input logic pop, input int depth);
    logic [7:0] room;
    for (int j = 0; j < 8; j++)
      room[j] = int'(base) + j <= depth + 1;
    if (push_first)
      room = room >> 1;
    if (push_second)
      room = room >> 1;
    if (need == 2'd2)
      room = room >> 2;
    else if (need == 2'd1)
      room = room >> 1;
    return pop ? room[2:0] : room[3:1];
  endfunction

  assign lane_pop  = lane_valid && lane_ready;
  assign cpl_pop   = cpl_valid && cpl_ready;
  assign lane_base = 4'(lane_count) + 4'(b1_lane_need);
  assign cpl_base  = 4'(cpl_count) + 4'(b1_cpl_need);

  always_ff @(posedge clk) begin
    if (rst) begin
      b1_lane_need   <= '0;
      b1_cpl_need    <= '0;
      lane_fits      <= '1;
      cpl_fits       <= '1;
      b1_writes      <= 1'b0;
      writers        <= '0;
    end else begin
      b1_lane_need   <= issue_lane_need;
      b1_cpl_need    <= issue_cpl_need;
      lane_fits      <= fits_next(lane_base, b2_valid && lane_push_first, b2_valid && lane_push_second,
                                  issue_lane_need, lane_pop, LANE_DEPTH);
      cpl_fits       <= fits_next(cpl_base, b2_valid && cpl_push_first, b2_valid && cpl_push_second,
                                  issue_cpl_need, cpl_pop, CPL_DEPTH);
      b1_writes      <= issue_writes;
      writers        <= 2'(issue_writes) + 2'(b1_writes);
    end
  end

  assign lane_room1 = lane_fits[1] || (lane_pop && lane_fits[0]);
  assign lane_room2 = lane_fits[2] || (lane_pop && lane_fits[1]);
  assign cpl_room1  = cpl_fits[1] || (cpl_pop && cpl_fits[0]);
  assign cpl_room2  = cpl_fits[2] || (cpl_pop && cpl_fits[1]);

  // A bank whose requests queue up asks the merges for its lane first.
  logic req_crowded;

  always_ff @(posedge clk) begin
    if (rst)
      req_crowded <= 1'b0;
    else
      req_crowded <= req_q_count >= 4;
  end

  // Requests go first while they queue up and acknowledgments do not.
  assign req_backlog = req_q_count >= 3;
  assign ack_backlog = ack_q_count >= 4;

  // Only a message's first packet writes a record.
  assign issue_writes = (take_park || take_req) && issue_event.first;

  // A full buffer keeps ring readers out so that it drains, and the cycle
  // after a fill read belongs to its write. A sequence-error NAK's pass and
  // its continuation take that cycle all the same, and the fill read is
  // made again, because the NAK path has no cycle to spare.
  assign write_room = 3'(buffer_count) + 3'(writers) < 3'(BUF_DEPTH);
  assign read_free  = buffer_count < 2'(BUF_DEPTH);
  assign read_room  = read_free && !fill_inflight;

  // Kinds of the events in B1 and B2, registered at issue from the source
  // taken rather than from the issued event's kind
  assign issue_holds = take_cont || (take_cfg && cfg_held.op != CFG_READ) ||
                       (take_reader && !pick_resume && !reader_fetch);

  always_ff @(posedge clk) begin
    if (rst) begin
      b1_holds    <= 1'b0;
      b1_stateful <= 1'b0;
      b2_holds    <= 1'b0;
      b2_stateful <= 1'b0;
    end else begin
      b1_holds    <= issue_holds;
      b1_stateful <= take_cont || take_cfg || (take_reader && !reader_fetch) || take_park || take_req;
      b2_holds    <= b1_holds;
      b2_stateful <= b1_stateful;
    end
  end

  // Copies of the connections in B1 to B3 for the park queue's compares,
  // so that these do not load the flops of the other checks. The park queue
  // compares only their low bits: a false match only keeps a parked entry
  // back until the holding event has left.
  always_ff @(posedge clk) begin
    if (issue)
      park_hold_conn[0] <= issue_event.conn[HOLD_W-1:0];
    if (b1_valid)
      park_hold_conn[1] <= park_hold_conn[0];
    if (b2_valid)
      park_hold_conn[2] <= park_hold_conn[1];
  end

  // A connection with a holding event in B1 to B3 waits.
  function automatic logic held_back(input logic [LW-1:0] conn);
    return (b1_holds && b1_event.conn == conn) ||
           (b2_holds && b2_event.conn == conn) ||
           (b3_holds && b3_hold_conn == conn);
  endfunction

  // A ring reader waits while any event of its connection is in B1 to B3,
  // so the words it reads in B0 are current and B1 computes on them
  // without forwarding. Every holding event reads the state, so this
  // covers the hold too.
  function automatic logic behind(input logic [LW-1:0] conn);
    return (b1_stateful && b1_event.conn == conn) ||
           (b2_stateful && b2_event.conn == conn) ||
           (b3_valid && b3_hold_conn == conn);
  endfunction

  // An event of either connection of a visit's word in B1 to B3 writes the
  // timer word after the visit's read. The visit does not wait for it: the
  // event either stops a timer or arms it at least one unit ahead, so a
  // timer that the visit finds running and not due is not due after the
  // write either, and a timer found due is checked again by its expiry
  // event. Only the clearing of the word's flop needs the current word.
  function automatic logic behind_word(input logic [LW-2:0] word);
    return (b1_stateful && b1_event.conn[LW-1:1] == word) ||
           (b2_stateful && b2_event.conn[LW-1:1] == word) ||
           (b3_valid && b3_hold_conn[LW-1:1] == word);
  endfunction

  // Lowest pending connection, registered. A stale choice is harmless
  // because the event checks the pending bit again in B2.
  localparam int GROUPS = LOCAL / 8;

  logic [GROUPS-1:0] pend_group;
  logic [LW-4:0]     first_group;
  logic [2:0]        first_member;
  logic [7:0]        group_bits;

  // The group is found in one cycle and its member in the next.
  logic [LW-4:0]     resume_group;

  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      pend_group[g] = |pend[g*8 +: 8];
    first_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--)
      if (pend_group[g])
        first_group = (LW-3)'(g);
    group_bits   = pend[resume_group*8 +: 8];
    first_member = '0;
    for (int i = 7; i >= 0; i--)
      if (group_bits[i])
        first_member = 3'(i);
  end

  always_ff @(posedge clk) begin
    if (rst)
      resume_valid <= 1'b0;
    else
      resume_valid <= |group_bits;
    resume_group <= first_group;
    resume_conn  <= {resume_group, first_member};
  end

  // Resumes in B1 and B2. Next cycle these and the one taken now are the
  // resumes in flight up to the B3 update of the pending flop.
  logic [2:1] resume_stage;
  logic [3:1] visit_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      resume_stage <= '0;
      visit_stage  <= '0;
    end else begin
      resume_stage <= {resume_stage[1], take_resume};
      visit_stage  <= {visit_stage[2:1], take_visit};
    end
  end

  // Visits in B1, B2 and the expiry queue's input register
  assign visits_in_flight = 3'(visit_stage[1]) + 3'(visit_stage[2]) + 3'(visit_stage[3]);

  // A resume may be picked when a connection is pending, a credit is held
  // and no resume is in flight, registered from the next cycle's values.
  always_ff @(posedge clk) begin
    if (rst)
      resume_ready <= 1'b0;
    else
      resume_ready <= |group_bits && credits_next != '0 && resume_stage[2:1] == '0 && !take_resume;
  end

  // Armed flop of the word that a visit waits on, looked up a cycle ahead
  // with this cycle's updates to the flops.
  logic          visit_armed;
  logic [VW-1:0] visit_index_next;
  logic          armed_set;
  logic          armed_clear;

  assign armed_set        = b3_valid && b3_timer.kind != TIMER_OFF;
  assign armed_clear      = b2_valid && b2_event.kind == EV_VISIT && !b2_word_armed && b2_visit_clean;
  // A write that leaves both halves of its word stopped clears the word's
  // flop at once.
  assign b3_clear         = b3_valid && b3_timer.kind == TIMER_OFF && b3_other_off;
  assign visit_index_next = visit_arrived ? visit_arrival : visit_index;

  always_ff @(posedge clk) begin
    if (rst)
      visit_armed <= 1'b0;
    else if (armed_set && b3_flag_conn[LW-1:1] == visit_index_next)
      visit_armed <= 1'b1;
    else if (b3_clear && b3_flag_conn[LW-1:1] == visit_index_next)
      visit_armed <= 1'b0;
    else if (!armed_set && !b3_clear && armed_clear && b2_event.conn[LW-1:1] == visit_index_next)
      visit_armed <= 1'b0;
    else
      visit_armed <= armed_word[visit_index_next];
  end

  // One ring reader is picked ahead from the registered queue heads alone,
  // so the head word lookup runs beside the arbitration. A picked reader that
  // cannot issue yet keeps the other readers waiting. Readers go ahead of
  // parked requests: an entry kept for a full ring is woken again by its
  // own write, and would otherwise shut out the acknowledgment it waits
  // for.
  logic [LW-1:0] reader_conn;
  logic          reader_word;

  always_comb begin
    pick_regen   = regen_q_valid;
    pick_expiry  = !regen_q_valid && expiry_valid;
    pick_resume  = !regen_q_valid && !expiry_valid && resume_ready;
    pick_ack     = !regen_q_valid && !expiry_valid && !resume_ready;
    if (pick_regen)
      reader_conn = regen_q_head.conn;
    else if (pick_expiry)
      reader_conn = expiry_conn;
    else if (pick_resume)
      reader_conn = resume_conn;
    else
      reader_conn = ack_q_key.conn;
    // A replay done reads the head's word, as the other readers do; only a
    // fetch names its own slot.
    reader_word = pick_regen && regen_q_head.op == REGEN_FETCH ? regen_q_head.slot[1] : head_word[reader_conn];
  end

  // The picked reader as an event
  bank_event_t reader_event;

  always_comb begin
    reader_fetch = pick_regen && regen_q_head.op == REGEN_FETCH;
    reader_event = '0;
    reader_event.conn = reader_conn;
    reader_event.word = reader_word;
    if (pick_regen) begin
      reader_event.kind         = reader_fetch ? EV_FETCH : EV_DONE;
      reader_event.control.slot = regen_q_head.slot;
    end else if (pick_expiry) begin
      reader_event.kind = EV_EXPIRY;
    end else if (pick_resume) begin
      reader_event.kind = EV_RESUME;
    end else begin
      reader_event.kind             = EV_ACK;
      reader_event.control.code     = ack_q_key.code;
      reader_event.control.rnr_code = ack_q_head.rnr_code;
      reader_event.control.psn      = ack_q_head.psn;
    end
  end

  // Eligible sources
  logic          cont_lane_ok;
  logic          cont_one;
  logic          cont_two;
  logic          reader_room;
  logic          ok_cont;
  logic          ok_cfg;
  logic          cfg_ready;
  logic          ok_reader;
  logic          ok_visit;
  logic          ok_park;
  logic          ok_req;
  event_kind_t   cfg_kind;

  always_comb begin
    case (cfg_held.op)
      CFG_OPEN:  cfg_kind = EV_OPEN;
      CFG_CLOSE: cfg_kind = EV_CLOSE;
      default:   cfg_kind = EV_READ;
    endcase

    cont_one     = (cont_event.kind == EV_FETCH && !cont_event.pair) ||
                   (cont_event.kind == EV_ACK && cont_event.control.code == ACK_NAK_SEQ);
    cont_two     = cont_event.kind == EV_FETCH && cont_event.pair;
    cont_lane_ok = cont_two ? lane_room2 : !cont_one || lane_room1;
    reader_room  = pick_ack ? (ack_q_key.code != ACK_NAK_SEQ || lane_room1) && cpl_room2
                            : lane_room1;

    // Only continuations issue while any is queued. A continuation needs no
    // wait: nothing else of its connection issues after its parent, and B1
    // forwards the parent's write.
    ok_cont   = cont_valid && cont_lane_ok && cpl_room2 &&
                (read_room || read_free && cont_event.kind == EV_ACK && cont_event.control.code == ACK_NAK_SEQ);
    ok_cfg    = cfg_ready;
    ok_reader = (!pick_ack || ack_q_valid) && !behind(reader_conn) && reader_room &&
                (read_room || read_free && pick_ack && ack_q_key.code == ACK_NAK_SEQ);
    ok_visit  = visit_pending && visit_armed &&
                4'(expiry_count) + 4'(2 * visits_in_flight) <= 4'(DUE_DEPTH - 2);
    ok_park   = park_select_valid && lane_room2 && cpl_room1 && write_room;
    ok_req    = req_q_valid && !held_back(req_q_conn) && lane_room1 && cpl_room1 && write_room;

    take_cont   = 1'b0;
    take_cfg    = 1'b0;
    take_reader = 1'b0;
    take_visit  = 1'b0;
    take_park   = 1'b0;
    take_req    = 1'b0;
    if (init_active)
      ;
    else if (cont_valid)
      take_cont = ok_cont;
    else if (ok_cfg)
      take_cfg = 1'b1;
    else if (ok_visit)
      take_visit = 1'b1;
    else if (ok_reader && (!pick_ack || prefer_ack || !req_was_ok) &&
             !(pick_regen && regen_was_taken && req_was_ok))
      take_reader = 1'b1;
    else if (ok_park)
      take_park = 1'b1;
    else if (ok_req)
      take_req = 1'b1;

    take_regen  = take_reader && pick_regen;
    take_expiry = take_reader && pick_expiry;
    take_resume = take_reader && pick_resume;
    take_ack    = take_reader && pick_ack;

    issue_lane_need = '0;
    if (take_park || (take_cont && cont_two))
      issue_lane_need = 2'd2;
    else if (take_req || (take_reader && !pick_ack) ||
             (take_ack && ack_q_key.code == ACK_NAK_SEQ) || (take_cont && cont_one))
      issue_lane_need = 2'd1;
    issue_cpl_need = '0;
    if (take_ack || take_cont)
      issue_cpl_need = 2'd2;
    else if (take_park || take_req)
      issue_cpl_need = 2'd1;

    drop_visit = !init_active && visit_pending && !visit_armed;
    issue = take_cont || take_cfg || take_reader || take_visit || take_park || take_req;
    ring_read = take_cont || take_reader;
  end

  // Issued event
  always_comb begin
    issue_event   = '0;
    if (take_cont) begin
      issue_event = cont_event;
    end else if (take_cfg) begin
      issue_event.kind = cfg_kind;
      issue_event.conn = cfg_held.conn;
    end else if (take_reader) begin
      issue_event = reader_event;
    end else if (take_visit) begin
      issue_event.kind = EV_VISIT;
      issue_event.conn = {visit_index, 1'b0};
    end else if (take_park) begin
      issue_event.kind       = EV_PARKED;
      issue_event.conn       = park_select_conn;
      issue_event.park_index = park_select_index;
      issue_event.first      = park_select_request.place inside {PLACE_FIRST, PLACE_ONLY};
    end else if (take_req) begin
      issue_event.kind = EV_REQ;
      issue_event.conn        = req_q_conn;
      issue_event.queue_index = req_q_index;
      issue_event.first       = req_q_head.request.place inside {PLACE_FIRST, PLACE_ONLY};
    end
  end

  // A configuration operation's check against the holding events is
  // registered from the events that will be in B1 to B3 next cycle, since
  // its connection is known a cycle ahead.
  logic [LW-1:0] cfg_conn_next;

  assign cfg_conn_next = cfg_valid ? local_of(cfg_req.conn) : cfg_held.conn;

  always_ff @(posedge clk) begin
    if (rst)
      cfg_ready <= 1'b0;
    else
      cfg_ready <= (cfg_valid || (cfg_pending && !take_cfg)) &&
                   !(issue_holds && issue_event.conn == cfg_conn_next) &&
                   !(b1_holds && b1_event.conn == cfg_conn_next) &&
                   !(b2_holds && b2_event.conn == cfg_conn_next);
  end

  // Acknowledgments and requests take turns. An acknowledgment gives way
  // to a request that was eligible in the cycle before, which keeps the
  // request's checks out of the acknowledgment's path; a cycle in which
  // that request is no longer eligible is lost. A backlog of requests
  // takes up to four turns in a row while an acknowledgment waits. The
  // regenerator queue issues back to back but gives such a request every
  // second turn, so a request waits behind one fetch at most.
  logic [1:0] req_run;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_ack <= 1'b0;
      req_was_ok <= 1'b0;
      regen_was_taken <= 1'b0;
      req_run    <= '0;
    end else begin
      if (take_ack)
        prefer_ack <= 1'b0;
      else if (take_req)
        prefer_ack <= !(req_backlog && !ack_backlog && req_run != 2'd3);
      if (take_ack || !ack_q_valid)
        req_run <= '0;
      else if (take_req && req_run != 2'd3)
        req_run <= req_run + 1'b1;
      req_was_ok <= ok_req;
      regen_was_taken <= take_regen;
    end
  end

  // B0 reads
  assign state_rd_en   = issue && !take_visit && !(take_reader && reader_fetch);
  assign state_rd_addr = issue_event.conn;
  assign timer_rd_en   = issue && !(take_reader && reader_fetch);
  assign timer_rd_addr = issue_event.conn[LW-1:1];

  // ====================================================================
  // B1: forwarding of distances 2 and 3, ring merge, precomputed checks
  // ====================================================================
  state_word_t      b1_state;
  timer_word_t      b1_timer;
  state_word_t      b1_state_read;
  timer_word_t      b1_timer_read;
  timer_word_t      b1_timer_low;
  timer_word_t      b1_timer_high;
  logic             b1_armed_low;
  logic             b1_armed_high;
  record_t          b1_ring [2];
  logic             b1_forward;
  logic             b1_index;
  logic [PSN_W-1:0] b1_target_next;
  logic             b1_accept;
  logic [1:0]       b1_covered;
  logic [14:0]      b1_span;
  logic             b1_head_half;
  logic             b1_more_upper;
  logic             b1_more_lower;
  logic             b1_chain_kind;
  logic             b1_more;
  logic             b1_use_kept;
  logic             b1_chain;
  logic             b1_follow;

  always_comb begin
    logic [255:0] word;
    b1_state_read  = state_word_t'(state_rd_data);
    b1_timer_read  = b1_event.conn[0] ? timer_word_t'(timer_rd_data[63:32])
                                      : timer_word_t'(timer_rd_data[31:0]);
    b1_timer_low    = timer_word_t'(timer_rd_data[31:0]);
    b1_timer_high   = timer_word_t'(timer_rd_data[63:32]);
    b1_armed_low    = b1_timer_low.kind != TIMER_OFF;
    b1_armed_high   = b1_timer_high.kind != TIMER_OFF;
    b1_state       = b1_state_read;
    b1_timer       = b1_timer_read;
    if (b3_valid && b3_conn == b1_event.conn) begin
      b1_state = b3_state;
      b1_timer = b3_timer_final;
    end else if (written_valid && written_conn == b1_event.conn) begin
      b1_state = written_state;
      b1_timer = written_timer;
    end

    // younger buffer entries win
    word = ring_rd_data;
    for (int i = 0; i < BUF_DEPTH; i++) begin
      if (i < int'(buffer_count) && buffer[i].address == {b1_event.conn, b1_event.word}) begin
        if (buffer[i].half)
          word[255:128] = buffer[i].record;
        else
          word[127:0] = buffer[i].record;
      end
    end
    b1_ring[0] = record_t'(word[127:0]);
    b1_ring[1] = record_t'(word[255:128]);

    // The event now in B2 writes at the end of this event's B2.
    b1_forward = b2_valid && reads_state(b2_event.kind) &&
                 b2_event.conn == b1_event.conn;
  end

  // Acknowledgment window and retirement, from the words read. A ring
  // reader has no event of its connection in B1 to B3 at its issue, so
  // these need no forwarding. A continuation may issue two or three cycles
  // behind its parent and so read the state from before it, so the head and
  // count come forwarded. Its window check and PSN compares come out as
  // its parent's, whose write changes only the oldest PSN and retry counts,
  // to values that the continuation writes again. The timeout field, which
  // the re-arm of any event uses, changes only by an open, which holds
  // later events.
  // An ACK of p acknowledges up to p, a NAK of p up to p - 1, so the new
  // oldest PSN is p + 1 or p.
  function automatic logic [PSN_W-1:0] after_target(input control_t control);
    return control.psn + PSN_W'(control.code == ACK_ACK);
  endfunction

  // The target is added in B0 from the acknowledgment queue's head and the
  // continuation, which come from flops, rather than from the B1 event.
  // Only acknowledgments use it.
  control_t ack_control;

  always_comb begin
    ack_control      = '0;
    ack_control.code = ack_q_key.code;
    ack_control.psn  = ack_q_head.psn;
  end

  always_ff @(posedge clk) begin
    if (issue)
      b1_target_next <= cont_valid ? after_target(cont_event.control) : after_target(ack_control);
  end

  // A record is covered when its last PSN is at or before the target.
  function automatic logic covers(input logic [PSN_W-1:0] target, input record_t record);
    logic [PSN_W-1:0] gap;
    gap = target - record.first_psn - PSN_W'(record.msg_len);
    return !gap[PSN_W-1];
  endfunction

  always_comb begin
    logic target_wrapped;
    logic next_wrapped;
    b1_index       = b1_state.ring_head[0];

    // The new oldest PSN must lie in the window from the oldest to the next
    // PSN, both ends included for an ACK and the next excluded for a NAK.
    // The window is compared by unsigned compares that wrap around the
    // oldest PSN, rather than by distances, to save an adder level.
    target_wrapped = below(b1_target_next, b1_state_read.oldest_psn);
    next_wrapped   = below(b1_state_read.next_psn, b1_state_read.oldest_psn);
    if (target_wrapped != next_wrapped)
      b1_accept = !target_wrapped;
    else if (b1_event.control.code == ACK_ACK)
      b1_accept = !below(b1_state_read.next_psn, b1_target_next);
    else
      b1_accept = below(b1_target_next, b1_state_read.next_psn);

    // Each record read and each buffered record is checked on its own, and
    // the buffer merge then selects, so the merge is not in the adders' path.
    for (int h = 0; h < 2; h++)
      b1_covered[h] = covers(b1_target_next, record_t'(ring_rd_data[128*h +: 128]));
    for (int i = 0; i < BUF_DEPTH; i++) begin
      if (i < int'(buffer_count) && buffer[i].address == {b1_event.conn, b1_event.word})
        b1_covered[buffer[i].half] = covers(b1_target_next, buffer[i].record);
    end

    // The head record, or a fetch's own, and the other record of the word
    b1_head_half = b1_event.kind == EV_FETCH ? b1_event.control.slot[0] : b1_index;

    // A pass goes on when it retires the upper record and a record remains:
    // from the upper head with two or more, from the lower with three or
    // more and both retired. The terms without the compares are found
    // beside the adders, which end late.
    b1_more_upper = b1_index && b1_state.ring_count > 3'd1;
    b1_more_lower = !b1_index && b1_state.ring_count > 3'd2;
    b1_chain_kind = b1_event.kind == EV_ACK && b1_state.open && !b1_state.error && b1_accept;
    b1_more       = b1_accept && b1_covered[1] && (b1_more_upper || (b1_more_lower && b1_covered[0]));
    b1_use_kept   = b1_event.kept && b1_more;
    b1_chain      = b1_chain_kind && !b1_event.kept && b1_covered[1] &&
                    (b1_more_upper || (b1_more_lower && b1_covered[0]));

    // Passes that may start a rewind with records in the other word
    b1_follow = b1_state.ring_count > 3'd1 &&
                (b1_event.kind == EV_EXPIRY || b1_event.kind == EV_RESUME ||
                 (b1_event.kind == EV_DONE && b1_state.rewind_pending) ||
                 (b1_chain_kind && b1_event.control.code == ACK_NAK_SEQ && !b1_chain));

    // timer re-arm: scale and count of the span, time base in its units
    if (b1_event.kind == EV_ACK && b1_event.control.code == ACK_NAK_RNR)
      b1_span = rnr_span(b1_event.control.rnr_code);
    else
      b1_span = ack_span(b1_timer_read.timeout);
  end

  // ====================================================================
  // B2: timer checks
  // ====================================================================
  // The time base is put in each timer's units in B1 and compared with the
  // deadline here. Readers and visits wait for their words, so the timer
  // word that B2 holds is the one read. A visit's word holds its own
  // connection in the lower half.
  assign b2_expired       = expired(b2_now, b2_timer.deadline, b2_timer.kind);
  assign b2_expired_other = expired(b2_now_other, b2_deadline_other, b2_kind_other);

  // Timers found due are queued a cycle after B2, from flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      expiry_push_low  <= 1'b0;
      expiry_push_high <= 1'b0;
    end else begin
      expiry_push_low  <= b2_valid && b2_event.kind == EV_VISIT && b2_expired;
      expiry_push_high <= b2_valid && b2_event.kind == EV_VISIT && b2_expired_other;
    end
    if (b2_valid)
      expiry_word <= b2_event.conn[LW-1:1];
  end

  // ====================================================================
  // B2: request fields
  // ====================================================================
  // A request's fields are read from its entry in B2. A parked entry stays
  // until B2 decides on it. A request queue entry is free from the cycle
  // after its pop in B0, but the credit takes at least four crossbar stages
  // to come back as a new push, so the entry is still unchanged in B2.
  assign b2_request = b2_event.kind == EV_PARKED ? park_read_request : req_q_peek.request;

  always_ff @(posedge clk) begin
    if (!rst && req_valid) begin
      assert (!(b1_valid && b1_event.kind == EV_REQ && b1_event.queue_index == req_q_tail));
      assert (!(b2_valid && b2_event.kind == EV_REQ && b2_event.queue_index == req_q_tail));
    end
  end

  // An open marks its connection's requests in the queue while it is in
  // B3, the one arriving in that cycle included. B2 handles a marked request
  // as one of a closed connection, so that the opened connection never
  // numbers it. The open holds these requests until it leaves B3, so every
  // one that waits is marked before it issues. A request that the port took
  // after the open was taken arrives later and belongs to the opened
  // connection.
  always_ff @(posedge clk) begin
    if (rst) begin
      open_mark <= 1'b0;
      b2_marked <= 1'b0;
    end else begin
      open_mark <= timer_open;
      b2_marked <= b1_valid && b1_event.kind == EV_REQ && req_q_marked[b1_event.queue_index];
    end
  end

  // The mark compares with the held operation's connection, which changes
  // only with the next operation. A marked request never parks, because it
  // reaches B2 ahead of every request that the opened connection takes, so
  // that connection has nothing outstanding or parked. Only the choice
  // between numbering and dropping reads the mark, which keeps it off the
  // park queue's gate enable.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(cfg_valid && open_mark));
      assert (!(park_alloc && b2_marked));
    end
  end

  // ====================================================================
  // B2: compute, with the distance-1 write forwarded
  // ====================================================================
  state_word_t      state_now;
  timer_word_t      timer_now;
  logic             b2_resume;
  logic             b2_dropping;
  logic             park_full;
  record_tag_t      head_tag;
  record_tag_t      second_tag;
  logic [PSN_W-1:0] b2_target_next;

  // This mux closes the single-cycle PSN loop through B3. Ring readers
  // never take it, so their checks come precomputed from B1.
  assign state_now = b2_forward ? b3_state : b2_state;
  assign timer_now = b2_forward ? b3_timer_final : b2_timer;

  // A held connection whose youngest entry has a refused request behind
  // it, or that has no entry left, drops its requests until one comes with
  // resume set, also in the error state. The park queue's facts come from
  // its flops, so only the parked bit passes the forwarding mux.
  assign b2_resume   = b2_event.kind == EV_REQ && req_q_peek.resume;
  assign b2_dropping = state_now.parked && (!park_has || park_refused);
  assign park_full   = park_count == ($clog2(PARK_DEPTH+1))'(PARK_DEPTH);

  // Park queue room and refusals
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(park_alloc && park_full));
      assert (!(park_alloc && park_refuse));
      assert (!(b2_valid && b2_event.kind == EV_REQ && b2_dropping && !b2_resume &&
                lane_push_first && lane_first.kind == OUT_PACKET));
      assert (!(b2_valid && b2_stateful && !state_now.open && state_now.parked));
    end
  end

  // The window check and the retirement compares end in separate flops,
  // and B2 joins them.
  assign b2_retire_low  = b2_accept && b2_covered_head;
  assign b2_retire_high = b2_retire_low && b2_covered_next;

  // A rewind hands on the head after this pass, which is the upper record
  // when an acknowledgment has just retired the lower one, or the record
  // kept from the first pass of a NAK.
  assign head_tag       = tag_of(b2_head_record);
  assign second_tag     = tag_of(b2_next_record);
  assign b2_record      = b2_use_kept ? kept_record : b2_shift ? b2_next_record : b2_head_record;
  assign b2_target_next = after_target(b2_event.control);

  always_comb begin
    state_word_t      s;
    timer_word_t      t;
    state_word_t      r;
    timer_word_t      rt;
    bank_event_t      e;
    request_t         q;
    logic             first;
    logic             flushing;
    logic             stopped;
    logic             reloaded;
    logic [2:0]       retry_now;
    logic [2:0]       rnr_now;
    logic             nak_repeat;
    logic             wait_here;
    logic             more;
    logic             index;
    logic [1:0]       retired;
    logic             rewind_start;
    logic             decide;
    logic             decide_rnr;
    logic             exhaust;
    cpl_status_t      exhaust_status;
    lane_entry_t      item;

    s  = state_now;
    t  = timer_now;
    r  = b2_state;
    rt = b2_timer;
    e  = b2_event;
    q = b2_request;

    next_state       = s;
    timer_arm        = 1'b0;
    timer_rnr        = 1'b0;
    timer_stop       = 1'b0;
    timer_open       = 1'b0;
    record_valid     = 1'b0;
    record_slot      = s.ring_head + 2'(s.ring_count);
    lane_push_first  = 1'b0;
    lane_first       = '0;
    lane_push_second = 1'b0;
    lane_second      = '0;
    cpl_push_first   = 1'b0;
    cpl_first        = '0;
    cpl_push_second  = 1'b0;
    cpl_second       = '0;
    cont_push        = 1'b0;
    cont_offered     = 1'b1;
    follow_keep      = 1'b0;
    cont_next        = e;
    cont_next.kept   = 1'b0;
    park_alloc       = 1'b0;
    park_keep        = 1'b0;
    park_remove      = 1'b0;
    park_refuse      = 1'b0;
    pend_set         = 1'b0;
    pend_clear       = 1'b0;
    credit_take      = 1'b0;
    rsp_valid_next   = 1'b0;
    rsp_status_next  = CFG_DONE;

    first          = e.first;
    flushing       = !s.open || s.error;
    stopped        = !r.open || r.error;
    reloaded       = e.kind == EV_ACK && b2_moved;
    retry_now      = reloaded ? rt.retry_limit : r.retry_left;
    rnr_now        = reloaded ? rt.rnr_limit : r.rnr_left;
    nak_repeat     = rt.timeout != '0 && (retry_now != rt.retry_limit || rnr_now != rt.rnr_limit);
    wait_here      = 1'b0;
    more           = 1'b0;
    index          = r.ring_head[0];
    retired        = '0;
    rewind_start   = 1'b0;
    decide         = 1'b0;
    decide_rnr     = 1'b0;
    exhaust        = 1'b0;
    exhaust_status = CPL_RETRY_EXCEEDED;
    item           = '0;

    if (b2_valid) begin
      case (e.kind)

        // ----------------------------------------------------------------
        // Requests, new and parked
        // ----------------------------------------------------------------
        EV_REQ, EV_PARKED: begin
          if (e.kind == EV_REQ)
            wait_here = flushing ? park_has
                                 : (s.replaying || s.rewind_pending || park_has ||
                                    (first && s.ring_count == 3'd4));
          else
            wait_here = !park_oldest[e.park_index] ||
                        (!flushing && (s.replaying || s.rewind_pending ||
                                       (first && s.ring_count == 3'd4)));

          if (e.kind == EV_REQ && b2_dropping && !b2_resume) begin
            // dropped
          end else if (e.kind == EV_REQ && wait_here && park_full) begin
            park_refuse                = 1'b1;
            lane_push_first            = 1'b1;
            lane_first.kind            = OUT_REFUSE;
            lane_first.conn            = e.conn;
            lane_first.extra           = {8'd0, first ? 22'd0 : q.length_or_offset};
            lane_first.record.wr_index = q.wr_index;
            next_state.parked          = 1'b1;
          end else if (e.kind == EV_REQ && wait_here) begin
            park_alloc = 1'b1;
            if (!s.parked || b2_resume) begin
              lane_push_first = 1'b1;
              lane_first.kind = OUT_HOLD;
              lane_first.conn = e.conn;
            end
            next_state.parked = 1'b1;
          end else if (wait_here) begin
            park_keep = 1'b1;
          end else begin
            park_remove = e.kind == EV_PARKED;
            if (flushing || b2_marked) begin
              // A flushed message completes at its first packet.
              cpl_push_first     = first;
              cpl_first.conn     = e.conn;
              cpl_first.wr_index = q.wr_index;
              cpl_first.kind     = q.kind;
              cpl_first.status   = ((s.open && !b2_marked) || e.kind == EV_PARKED) ? CPL_FLUSHED : CPL_NOT_OPEN;
            end else begin
              lane_push_first                = 1'b1;
              lane_first.kind                = OUT_PACKET;
              lane_first.conn                = e.conn;
              lane_first.psn                 = s.next_psn;
              lane_first.extra               = {opcode_of(q.kind, q.place),
                                                first ? 22'd0 : q.length_or_offset};
              lane_first.record.wr_index     = q.wr_index;
              lane_first.record.addr         = q.addr;
              next_state.next_psn            = s.next_psn + 1'b1;
              if (first) begin
                record_valid          = 1'b1;
                next_state.ring_count = s.ring_count + 1'b1;
              end
              if (t.kind == TIMER_OFF && t.timeout != '0) begin
                timer_arm = 1'b1;
              end
            end
            // A resume request that goes through ends the dropping state.
            if (b2_resume)
              next_state.parked = 1'b0;

            // The last entry keeps its connection held, without a release,
            // when requests were refused behind it.
            if (e.kind == EV_PARKED && park_last[e.park_index] &&
                !park_flagged[e.park_index]) begin
              next_state.parked = 1'b0;
              item.kind = OUT_RELEASE;
              item.conn = e.conn;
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
          if (!stopped && b2_accept) begin
            retired     = 2'(b2_retire_low) + 2'(b2_retire_high);
            next_state.ring_head  = r.ring_head + retired;
            next_state.ring_count = r.ring_count - 3'(retired);
            more = b2_chain;

            cpl_push_first      = b2_retire_low;
            cpl_first.conn      = e.conn;
            cpl_first.wr_index  = head_tag.wr_index;
            cpl_first.kind      = head_tag.kind;
            cpl_first.status    = CPL_OK;
            cpl_push_second     = b2_retire_high;
            cpl_second.conn     = e.conn;
            cpl_second.wr_index = second_tag.wr_index;
            cpl_second.kind     = second_tag.kind;
            cpl_second.status   = CPL_OK;

            next_state.oldest_psn = b2_target_next;
            if (b2_moved) begin
              next_state.retry_left = rt.retry_limit;
              next_state.rnr_left   = rt.rnr_limit;
            end

            if (more) begin
              cont_push      = 1'b1;
              cont_next.word = next_state.ring_head[1];
              cont_next.kept = kept_save;
            end else begin
              case (e.control.code)
                ACK_ACK: begin
                  if (!r.replaying && !r.rewind_pending) begin
                    if (b2_all_acked)
                      timer_stop = 1'b1;
                    else if (rt.kind != TIMER_RNR && rt.timeout != '0) begin
                      timer_arm = 1'b1;
                    end
                  end
                end
                ACK_NAK_SEQ: begin
                  // Once a count is spent, a NAK of the oldest PSN names a
                  // PSN that the counted rewind sends again, and the ack
                  // timer, which runs again from replay done, covers that
                  // copy. Such a NAK only acknowledges, and leaves the
                  // timer as it is. Without the ack timer every NAK counts.
                  if (!nak_repeat) begin
                    if (r.replaying || r.rewind_pending)
                      next_state.rewind_pending = 1'b1;
                    else
                      decide = 1'b1;
                  end
                end
                default: begin
                  if (r.replaying || r.rewind_pending) begin
                    next_state.rewind_pending = 1'b1;
                  end else begin
                    timer_arm = 1'b1;
                    timer_rnr = 1'b1;
                  end
                end
              endcase
            end
          end
        end

        // ----------------------------------------------------------------
        // Flush of the ring on exhaustion or close
        // ----------------------------------------------------------------
        EV_FLUSH: begin
          cpl_push_first  = r.ring_count != '0;
          cpl_push_second = !index && r.ring_count > 3'd1;
          retired     = 2'(cpl_push_first) + 2'(cpl_push_second);
          next_state.ring_head  = r.ring_head + retired;
          next_state.ring_count = r.ring_count - 3'(retired);

          cpl_first.conn      = e.conn;
          cpl_first.wr_index  = head_tag.wr_index;
          cpl_first.kind      = head_tag.kind;
          cpl_first.status    = e.control.status;
          cpl_second.conn     = e.conn;
          cpl_second.wr_index = second_tag.wr_index;
          cpl_second.kind     = second_tag.kind;
          cpl_second.status   = CPL_FLUSHED;

          if (next_state.ring_count != '0) begin
            cont_push                = 1'b1;
            cont_next.word           = next_state.ring_head[1];
            cont_next.control.status = CPL_FLUSHED;
          end else if (!r.open) begin
            rsp_valid_next  = 1'b1;
            rsp_status_next = CFG_DONE;
          end
        end

        // ----------------------------------------------------------------
        // Timer expiry, pending rewind, replay done
        // ----------------------------------------------------------------
        EV_EXPIRY: begin
          if (!stopped && !r.replaying && !r.rewind_pending && b2_expired) begin
            decide     = 1'b1;
            decide_rnr = rt.kind == TIMER_RNR;
          end
        end

        EV_RESUME: begin
          if (!stopped && r.rewind_pending && !r.replaying) begin
            if (b2_drained) begin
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
          if (r.replaying) begin
            if (r.rewind_pending) begin
              // A rewind asked for during the replay takes its count now.
              if (b2_drained) begin
                next_state.rewind_pending = 1'b0;
                next_state.replaying      = 1'b0;
                timer_stop               = 1'b1;
              end else if (r.retry_left == '0) begin
                exhaust        = 1'b1;
                exhaust_status = CPL_RETRY_EXCEEDED;
              end else begin
                next_state.retry_left = r.retry_left - 1'b1;
                if (credits != '0) begin
                  rewind_start = 1'b1;
                end else begin
                  next_state.replaying = 1'b0;
                  pend_set = 1'b1;
                end
              end
            end else begin
              next_state.replaying = 1'b0;
              if (!b2_drained && rt.timeout != '0) begin
                timer_arm = 1'b1;
              end else begin
                timer_stop = 1'b1;
              end
            end
          end
        end

        // A read sent behind a rewind gives only records that the replay
        // uses, found from the state that B1 forwarded from its parent.
        EV_FETCH: begin
          lane_push_first   = !e.follow || (r.replaying && later(r, e.control.slot));
          lane_first.kind   = e.follow ? OUT_FOLLOW : OUT_RECORD;
          lane_first.conn   = e.conn;
          lane_first.slot   = e.control.slot;
          lane_first.record = b2_record;
          if (e.pair) begin
            lane_push_second   = r.replaying && later(r, {e.control.slot[1], 1'b1});
            lane_second.kind   = OUT_FOLLOW;
            lane_second.conn   = e.conn;
            lane_second.slot   = {e.control.slot[1], 1'b1};
            lane_second.record = b2_next_record;
          end
        end

        // ----------------------------------------------------------------
        // Configuration
        // ----------------------------------------------------------------
        EV_OPEN: begin
          rsp_valid_next = 1'b1;
          if (s.open) begin
            rsp_status_next = CFG_REFUSED;
          end else begin
            next_state             = '0;
            next_state.open        = 1'b1;
            next_state.next_psn    = cfg_held.start_psn;
            next_state.oldest_psn  = cfg_held.start_psn;
            next_state.retry_left  = cfg_held.retry_limit;
            next_state.rnr_left    = cfg_held.rnr_limit;
            timer_open             = 1'b1;
          end
        end

        EV_CLOSE: begin
          if (!s.open) begin
            rsp_valid_next  = 1'b1;
            rsp_status_next = CFG_REFUSED;
          end else if (s.replaying) begin
            rsp_valid_next  = 1'b1;
            rsp_status_next = CFG_BUSY;
          end else if (s.parked) begin
            // A held or refused connection is flushed as in the error state
            // and the close is answered busy until its parked requests and
            // refused packets are through. A closed connection then never
            // parks, so none of its requests is refused after the close.
            rsp_valid_next  = 1'b1;
            rsp_status_next = CFG_BUSY;
            if (!s.error) begin
              next_state.error          = 1'b1;
              next_state.rewind_pending = 1'b0;
              timer_stop                = 1'b1;
              pend_clear                = 1'b1;
              if (s.ring_count != '0) begin
                cont_push                = 1'b1;
                cont_next.kind           = EV_FLUSH;
                cont_next.word           = s.ring_head[1];
                cont_next.control.status = CPL_FLUSHED;
              end
            end
          end else begin
            next_state.open           = 1'b0;
            next_state.error          = 1'b0;
            next_state.rewind_pending = 1'b0;
            timer_stop               = 1'b1;
            pend_clear                = 1'b1;
            if (s.ring_count != '0) begin
              cont_push                = 1'b1;
              cont_next.kind           = EV_FLUSH;
              cont_next.word           = s.ring_head[1];
              cont_next.control.status = CPL_FLUSHED;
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

        default: ;
      endcase

      // Rewind decision: the count of its kind is taken now, and an
      // exhausted count flushes the ring. From release 1.4 an RNR retry
      // limit of 7 retries without limit: its count falls to zero and
      // stays there, so it stays below the limit for the repeated-NAK
      // rule, and an RNR wait expiry at zero rewinds.
      if (decide) begin
        if (decide_rnr ? rnr_now == '0 && rt.rnr_limit != 3'd7 : retry_now == '0) begin
          exhaust        = 1'b1;
          exhaust_status = decide_rnr ? CPL_RNR_EXCEEDED : CPL_RETRY_EXCEEDED;
        end else begin
          if (decide_rnr)
            next_state.rnr_left = rnr_now - 3'(rnr_now != '0);
          else
            next_state.retry_left = retry_now - 1'b1;
          timer_stop = 1'b1;
          if (credits != '0) begin
            rewind_start = 1'b1;
          end else begin
            next_state.rewind_pending = 1'b1;
            pend_set = 1'b1;
          end
        end
      end

      // The record reads offered from here are queued unless the select
      // took the first at once. Exhaustion drops them for its flush.
      follow_keep = b2_follow && !exhaust;

      if (exhaust) begin
        cont_offered              = !b2_follow;
        next_state.error          = 1'b1;
        next_state.replaying      = 1'b0;
        next_state.rewind_pending = 1'b0;
        timer_stop               = 1'b1;
        pend_clear                = 1'b1;
        cont_push                 = 1'b1;
        cont_next.kind            = EV_FLUSH;
        cont_next.word            = next_state.ring_head[1];
        cont_next.control.status  = exhaust_status;
      end

      // The restart message is the head after any retirement, in the word read.
      if (rewind_start) begin
        credit_take               = 1'b1;
        next_state.replaying      = 1'b1;
        next_state.rewind_pending = 1'b0;
        timer_stop               = 1'b1;
        pend_clear                = 1'b1;
        lane_push_first           = 1'b1;
        lane_first                = '0;
        lane_first.kind           = OUT_REWIND;
        lane_first.conn           = e.conn;
        lane_first.psn            = next_state.oldest_psn;
        lane_first.slot           = next_state.ring_head;
        lane_first.extra          = {next_state.next_psn, rt.mtu, next_state.ring_count};
        lane_first.record         = b2_record;
      end
    end
  end

  // Timer word: an open writes it anew, a stop wins over an arm, and a new
  // arm's deadline is put in by B3.
  always_comb begin
    next_timer = timer_now;
    if (timer_open) begin
      next_timer             = '0;
      next_timer.timeout     = cfg_held.timeout;
      next_timer.mtu         = cfg_held.mtu;
      next_timer.retry_limit = cfg_held.retry_limit;
      next_timer.rnr_limit   = cfg_held.rnr_limit;
    end else begin
      if (timer_arm)
        next_timer.scale = b2_arm_scale;
      if (timer_stop)
        next_timer.kind = TIMER_OFF;
      else if (timer_rnr)
        next_timer.kind = TIMER_RNR;
      else if (timer_arm)
        next_timer.kind = TIMER_ACK;
    end
    arming = timer_arm && !timer_open;
  end

  // ====================================================================
  // Pipeline registers
  // ====================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      b1_valid      <= 1'b0;
      b2_valid      <= 1'b0;
      b3_valid      <= 1'b0;
      b3_holds      <= 1'b0;
      b3_pend_set   <= 1'b0;
      b3_pend_clear <= 1'b0;
      written_valid <= 1'b0;
      written2_valid <= 1'b0;
    end else begin
      b1_valid      <= issue;
      b2_valid      <= b1_valid;
      b3_valid      <= b2_valid && reads_state(b2_event.kind);
      b3_holds      <= b2_valid && holds(b2_event.kind);
      b3_pend_set   <= b2_valid && pend_set;
      b3_pend_clear <= b2_valid && pend_clear;
      written_valid <= b3_valid;
      written2_valid <= written_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      b1_event       <= issue_event;
      b1_visit_clean <= !behind_word(visit_index);
    end
    if (b1_valid) begin
      b2_event         <= b1_event;
      b2_state         <= b1_state;
      b2_timer         <= b1_timer;
      b2_forward       <= b1_forward;
      b2_accept        <= b1_accept;
      b2_covered_head  <= b1_state.ring_count != '0 && b1_covered[b1_index];
      b2_covered_next  <= !b1_index && b1_state.ring_count > 3'd1 && b1_covered[1];
      b2_chain         <= b1_chain;
      b2_follow        <= b1_follow;
      b2_use_kept      <= b1_use_kept;
      b2_moved         <= b1_target_next != b1_state_read.oldest_psn;
      b2_all_acked     <= b1_target_next == b1_state_read.next_psn;
      b2_drained       <= b1_state_read.next_psn == b1_state_read.oldest_psn;
      b2_now           <= units(time_base, b1_timer_read.scale);
      b2_now_other     <= units(time_base, b1_timer_high.scale);
      b2_deadline_other <= b1_timer_high.deadline;
      b2_kind_other    <= b1_timer_high.kind;
      b2_word_armed    <= b1_armed_low || b1_armed_high;
      b2_visit_clean   <= b1_visit_clean;
      b2_other_off     <= b1_event.conn[0] ? !b1_armed_low : !b1_armed_high;
      b2_arm_scale     <= b1_span[14:10];
      b2_arm_units     <= units(time_base, b1_span[14:10]);
      b2_arm_count     <= b1_span[9:0];
      b2_shift         <= b1_event.kind == EV_ACK && !b1_index && b1_covered[0];
    end

    // Only events that read the ring use its two records in B2.
    if (b1_valid && reads_ring(b1_event.kind)) begin
      b2_head_record <= b1_ring[b1_head_half];
      b2_next_record <= b1_ring[!b1_head_half];
    end
    // The connection, state and timer copies are read only behind their
    // stage's valid flag, so they load only with a valid event.
    if (b2_valid) begin
      b3_hold_conn <= b2_event.conn;

      // A copy for the decode of the per-connection flops, whose load would
      // otherwise sit on the write port address and initialization count
      b3_flag_conn <= b2_event.conn;
    end
    if (b3_valid) begin
      written_conn  <= b3_conn;
      written_state <= b3_state;
      written_timer <= b3_timer_final;
    end
    if (written_valid) begin
      written2_conn <= written_conn;
      written2_off  <= written_timer.kind == TIMER_OFF;
    end

    // The other half of the word as it stands when this event writes in
    // B3: the half read, unless the other connection wrote it in B3 in the
    // cycle of the read or in the two cycles after it, the newest first.
    if (b3_valid && b3_conn == b2_other_conn)
      b3_other_off <= b3_timer.kind == TIMER_OFF;
    else if (written_valid && written_conn == b2_other_conn)
      b3_other_off <= written_timer.kind == TIMER_OFF;
    else if (written2_valid && written2_conn == b2_other_conn)
      b3_other_off <= written2_off;
    else
      b3_other_off <= b2_other_off;
  end

  assign b2_other_conn = {b2_event.conn[LW-1:1], !b2_event.conn[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      b3_conn      <= '0;
      b3_state     <= '0;
      b3_timer     <= '0;
      b3_arming    <= 1'b0;
      b3_arm_deadline <= '0;
    end else if (init_active) begin
      b3_conn <= b3_conn + 1'b1;
    end else begin
      b3_conn <= b2_event.conn;
      if (b2_valid) begin
        b3_state     <= next_state;
        b3_timer     <= next_timer;
        b3_arming       <= arming;
        b3_arm_deadline <= b2_arm_units + 11'(b2_arm_count) + 11'd1;
      end
    end
  end

  // The deadline of a new arm lies N + 1 units ahead, so a timer armed
  // late in a unit still waits at least N whole units. It is added beside
  // B2's decisions and put into the word in B3.
  always_comb begin
    b3_timer_final = b3_timer;
    if (b3_arming)
      b3_timer_final.deadline = b3_arm_deadline;
  end

  // ====================================================================
  // Per-connection flops, counters
  // ====================================================================
  // The flags are kept in groups of 16, each behind a clock gate that
  // opens only when one of its flags is written (or in reset), so that an
  // event clocks one group and not all 640 flags of the bank.
  localparam int FLAG_GROUP = 16;
  localparam int FGW        = $clog2(FLAG_GROUP);

  logic [LW-1:0] armed_target;

  assign armed_target = (armed_set || b3_clear) ? b3_flag_conn : b2_event.conn;

  for (genvar g = 0; g < LOCAL / FLAG_GROUP; g++) begin : g_flag_group
    logic                  head_clk;
    logic                  pend_clk;
    logic [FLAG_GROUP-1:0] head_bits;
    logic [FLAG_GROUP-1:0] pend_bits;

    clock_gate u_head_gate (
      .clk     (clk),
      .en      (rst || (b3_valid && b3_flag_conn[LW-1:FGW] == (LW-FGW)'(g))),
      .test_en (scan_en),
      .gclk    (head_clk)
    );

    clock_gate u_pend_gate (
      .clk     (clk),
      .en      (rst || ((b3_pend_set || b3_pend_clear) &&
                        b3_hold_conn[LW-1:FGW] == (LW-FGW)'(g))),
      .test_en (scan_en),
      .gclk    (pend_clk)
    );

    always_ff @(posedge head_clk) begin
      if (rst)
        head_bits <= '0;
      else
        head_bits[b3_flag_conn[FGW-1:0]] <= b3_state.ring_head[1];
    end

    always_ff @(posedge pend_clk) begin
      if (rst)
        pend_bits <= '0;
      else
        pend_bits[b3_hold_conn[FGW-1:0]] <= b3_pend_set;
    end

    assign head_word[g*FLAG_GROUP +: FLAG_GROUP] = head_bits;
    assign pend[g*FLAG_GROUP +: FLAG_GROUP]      = pend_bits;
  end

  for (genvar g = 0; g < LOCAL / 2 / FLAG_GROUP; g++) begin : g_armed_group
    logic                  armed_clk;
    logic [FLAG_GROUP-1:0] armed_bits;

    clock_gate u_armed_gate (
      .clk     (clk),
      .en      (rst || ((armed_set || b3_clear || armed_clear) &&
                        armed_target[LW-1:FGW+1] == (LW-FGW-1)'(g))),
      .test_en (scan_en),
      .gclk    (armed_clk)
    );

    always_ff @(posedge armed_clk) begin
      if (rst)
        armed_bits <= '0;
      else
        armed_bits[armed_target[FGW:1]] <= armed_set;
    end

    assign armed_word[g*FLAG_GROUP +: FLAG_GROUP] = armed_bits;
  end

  always_ff @(posedge clk) begin
    if (rst)
      credits <= ($clog2(REWIND_CREDITS+1))'(REWIND_CREDITS);
    else
      credits <= credits_next;
  end

  assign credits_next = credits + ($clog2(REWIND_CREDITS+1))'(rewind_credit)
                                - ($clog2(REWIND_CREDITS+1))'(b2_valid && credit_take);

  assign timer_armed = |armed_word;

  // ====================================================================
  // Initialization
  // ====================================================================
  // B3's connection register counts the words during initialization.
  always_ff @(posedge clk) begin
    if (rst)
      init_active <= 1'b1;
    else if (b3_conn == LW'(LOCAL - 1))
      init_active <= 1'b0;
  end

  assign init_done = !init_active;

  // ====================================================================
  // State and timer writes (B3)
  // ====================================================================
  // Initialization writes the B3 words, cleared by the reset, to every
  // connection. The timer words are cleared too, so that no word left from
  // before the reset counts as armed.
  assign state_wr_en   = init_active || b3_valid;
  assign state_wr_addr = b3_conn;
  assign state_wr_data = 64'(b3_state);

  assign timer_wr_en   = init_active || b3_valid;
  assign timer_wr_addr = b3_conn[LW-1:1];
  assign timer_wr_data = {32'(b3_timer_final), 32'(b3_timer_final)};
  assign timer_wr_mask = b3_conn[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // ====================================================================
  // Ring write buffer
  // ====================================================================
  // Each entry holds one record. Entry 0 drains when the port is free: a
  // fill read of its word, and in the next cycle the write of the word
  // with the record put in, which no ring reader may take. A reader waiting
  // then goes first in the cycle after, so that a stream of requests cannot
  // keep an acknowledgment of their connection out. Two entries that make up
  // one word are written together without a read, and so is a record
  // whose other half holds no outstanding record: the upper half of the
  // tail unless the ring then holds three, the lower unless it is empty.
  buffer_entry_t buffer_next [BUF_DEPTH];
  buffer_entry_t record_entry;
  logic [1:0]    buffer_count_next;
  logic          drain_ready;
  logic          fill_issue;
  logic          fill_write;
  logic          pair_write;
  logic          pair_match;
  logic          single_write;

  assign drain_ready = !fill_inflight && !init_active && buffer_count != '0;
  assign fill_write  = fill_inflight && !ring_read;
  assign pair_match  = buffer_count >= 2'd2 && buffer[1].address == buffer[0].address &&
                       buffer[1].half != buffer[0].half;

  always_comb begin
    record_entry.address          = {b2_event.conn, record_slot[1]};
    record_entry.half             = record_slot[0];
    record_entry.fill             = record_slot[0] ? state_now.ring_count != '0
                                                   : state_now.ring_count == 3'd3;
    record_entry.record           = '0;
    record_entry.record.addr      = b2_request.addr;
    record_entry.record.wr_index  = b2_request.wr_index;
    record_entry.record.kind      = b2_request.kind;
    record_entry.record.msg_len   = b2_request.length_or_offset;
    record_entry.record.first_psn = state_now.next_psn;
  end

  always_comb begin
    for (int i = 0; i < BUF_DEPTH; i++)
      buffer_next[i] = buffer[i];
    buffer_count_next = buffer_count;
    fill_issue   = 1'b0;
    pair_write   = 1'b0;
    single_write = 1'b0;

    if (fill_write) begin
      for (int i = 0; i < BUF_DEPTH - 1; i++)
        buffer_next[i] = buffer[i + 1];
      buffer_count_next = buffer_count - 2'd1;
    end else if (drain_ready && !ring_read) begin
      if (pair_match) begin
        pair_write = 1'b1;
        for (int i = 0; i < BUF_DEPTH - 2; i++)
          buffer_next[i] = buffer[i + 2];
        buffer_count_next = buffer_count - 2'd2;
      end else if (!buffer[0].fill) begin
        single_write = 1'b1;
        for (int i = 0; i < BUF_DEPTH - 1; i++)
          buffer_next[i] = buffer[i + 1];
        buffer_count_next = buffer_count - 2'd1;
      end else begin
        fill_issue = 1'b1;
      end
    end

    if (b2_valid && record_valid) begin
      buffer_next[buffer_count_next] = record_entry;
      buffer_count_next = buffer_count_next + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count  <= '0;
      fill_inflight <= 1'b0;
    end else begin
      buffer_count  <= buffer_count_next;
      fill_inflight <= fill_issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUF_DEPTH; i++)
      buffer[i] <= buffer_next[i];
  end

  // Ring port. The write data and the reader's address come from flops,
  // and the issue decision only selects and enables.
  logic [LW:0] read_address;

  assign read_address = cont_valid ? {cont_event.conn, cont_event.word} : {reader_conn, reader_word};
  assign ring_en      = ring_read || fill_inflight || drain_ready;
  assign ring_we      = fill_write || pair_write || single_write;
  assign ring_addr    = ring_read ? read_address : buffer[0].address;

  // A single write puts its record in both halves.
  always_comb begin
    record_t other;
    other        = pair_match ? buffer[1].record : buffer[0].record;
    ring_wr_data = ring_rd_data;
    if (!fill_inflight) begin
      ring_wr_data[127:0]   = buffer[0].half ? other : buffer[0].record;
      ring_wr_data[255:128] = buffer[0].half ? buffer[0].record : other;
    end else if (buffer[0].half) begin
      ring_wr_data[255:128] = buffer[0].record;
    end else begin
      ring_wr_data[127:0] = buffer[0].record;
    end
  end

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
  bank_fifo #(.WIDTH($bits(lane_entry_t)), .DEPTH(LANE_DEPTH)) u_lane_fifo (
    .clk, .rst,
    .test_en     (scan_en),
    .push_first  (b2_valid && lane_push_first),
    .data_first  (lane_first),
    .push_second (b2_valid && lane_push_second),
    .data_second (lane_second),
    .pop         (lane_pop),
    .valid       (lane_valid),
    .data        (lane_head),
    .count       (lane_count),
    .key         (),
    .head_index  (),
    .tail_index  (),
    .peek_index  ('0),
    .peek_data   (),
    .mark        (1'b0),
    .mark_key    ('0),
    .marked      ()
  );

  // Lane item fields that the kind does not use are zero.
  always_comb begin
    lane_item        = '0;
    lane_item.urgent = req_crowded;
    lane_item.kind   = lane_head.kind;
    lane_item.conn   = full_conn(lane_head.conn);
    lane_item.psn    = lane_head.psn;
    lane_item.slot   = lane_head.slot;
    lane_item.record = lane_head.record;
    if (lane_head.kind == OUT_PACKET || lane_head.kind == OUT_REFUSE)
      {lane_item.opcode, lane_item.offset} = lane_head.extra;
    if (lane_head.kind == OUT_REWIND)
      {lane_item.next_psn, lane_item.mtu, lane_item.count} = lane_head.extra;
  end

  bank_fifo #(.WIDTH($bits(cpl_entry_t)), .DEPTH(CPL_DEPTH)) u_cpl_fifo (
    .clk, .rst,
    .test_en     (scan_en),
    .push_first  (b2_valid && cpl_push_first),
    .data_first  (cpl_first),
    .push_second (b2_valid && cpl_push_second),
    .data_second (cpl_second),
    .pop         (cpl_pop),
    .valid       (cpl_valid),
    .data        (cpl_head),
    .count       (cpl_count),
    .key         (),
    .head_index  (),
    .tail_index  (),
    .peek_index  ('0),
    .peek_data   (),
    .mark        (1'b0),
    .mark_key    ('0),
    .marked      ()
  );

  assign cpl_item.conn     = full_conn(cpl_head.conn);
  assign cpl_item.wr_index = cpl_head.wr_index;
  assign cpl_item.status   = cpl_head.status;
  assign cpl_item.kind     = cpl_head.kind;

  // The answer leaves one stage after B3, with the words that its event
  // wrote, which a read leaves unchanged.
  logic        rsp_pending;
  cfg_status_t rsp_pending_status;
  cfg_status_t rsp_status;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_pending   <= 1'b0;
      cfg_rsp_valid <= 1'b0;
    end else begin
      rsp_pending   <= b2_valid && rsp_valid_next;
      cfg_rsp_valid <= rsp_pending;
    end
    rsp_pending_status <= rsp_status_next;
    rsp_status         <= rsp_pending_status;
  end

  assign cfg_rsp.status = rsp_status;
  assign cfg_rsp.state  = written_state;
  assign cfg_rsp.timer  = written_timer;

  assign busy = init_active || req_q_valid || ack_q_valid || regen_q_valid || cont_valid ||
                expiry_valid || expiry_push_low || expiry_push_high ||
                visit_arrived || visit_pending || cfg_pending || park_count != '0 ||
                (resume_valid && credits != '0) ||
                b1_valid || b2_valid || b3_valid || buffer_count != '0 || fill_inflight ||
                lane_valid || cpl_valid || cfg_rsp_valid;

endmodule
