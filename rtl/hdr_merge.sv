// ----------------------------------------------------------------------
// hdr_merge.sv  Header lanes and replay merged onto the header port
// ----------------------------------------------------------------------
module hdr_merge
  import courser_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic [BANKS/2-1:0]          lane_valid,
  input  lane_item_t [BANKS/2-1:0]    lane_item,
  output logic [BANKS/2-1:0]          lane_pop,

  input  logic                        replay_valid,
  output logic                        replay_ready,
  input  hdr_word_t                   replay_hdr,
  input  logic                        replay_last,
  output logic                        last_loaded,
  output logic [CONN_W-1:0]           last_conn,

  output logic                        rewind_valid,
  output lane_item_t                  rewind_item,
  output logic                        record_valid,
  output lane_item_t                  record_item,

  output logic                        hdr_valid,
  input  logic                        hdr_ready,
  output logic [255:0]                hdr_data,

  output logic                        busy
);

  localparam int PAIRS = BANKS / 2;

  // Header fields that the port register holds
  typedef struct packed {
    logic         last;
    logic         retransmit;
    notice_t      notice;
    logic [9:0]   conn;
    logic [15:0]  wr_index;
    logic [7:0]   opcode;
    logic [23:0]  psn;
    logic [21:0]  offset;
    logic [63:0]  addr;
  } header_t;

  // ====================================================================
  // Lane queues
  // ====================================================================
  logic [PAIRS-1:0]       head_valid;
  lane_item_t [PAIRS-1:0] head;
  logic [PAIRS-1:0]       stored;

  for (genvar l = 0; l < PAIRS; l++) begin : g_lane
    lane_queue #(
      .WIDTH ($bits(lane_item_t)),
      .DEPTH (LANE_QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst        (rst),
      .in_valid   (lane_valid[l]),
      .in_data    (lane_item[l]),
      .head_valid (head_valid[l]),
      .head       (head[l]),
      .pop        (lane_pop[l]),
      .stored     (stored[l])
    );
  end

  // Kind of each head
  logic [PAIRS-1:0] is_header;
  logic [PAIRS-1:0] is_rewind;
  logic [PAIRS-1:0] is_record;

  always_comb begin
    for (int l = 0; l < PAIRS; l++) begin
      is_header[l] = head_valid[l] && (head[l].kind == OUT_PACKET ||
                                       head[l].kind == OUT_HOLD ||
                                       head[l].kind == OUT_RELEASE ||
                                       head[l].kind == OUT_REFUSE);
      is_rewind[l] = head_valid[l] && (head[l].kind == OUT_REWIND);
      is_record[l] = head_valid[l] && (head[l].kind == OUT_RECORD || head[l].kind == OUT_FOLLOW);
    end
  end

  // ====================================================================
  // Rewinds and records to the regenerator
  // ====================================================================
  logic [PAIRS-1:0] rewind_grant;
  logic [PAIRS-1:0] record_grant;
  logic             rewind_take;
  logic             record_take;

  rr_arbiter #(.N(PAIRS)) u_rewind_arb (
    .clk     (clk),
    .rst     (rst),
    .request (is_rewind),
    .advance (rewind_take),
    .grant   (rewind_grant)
  );

  rr_arbiter #(.N(PAIRS)) u_record_arb (
    .clk     (clk),
    .rst     (rst),
    .request (is_record),
    .advance (record_take),
    .grant   (record_grant)
  );

  // Registered toward the regenerator
  // The lane select is late in the cycle, so the descriptor and record
  // leave from registers. The regenerator never refuses them.
  lane_item_t rewind_next;
  lane_item_t record_next;

  assign rewind_take = |is_rewind;
  assign record_take = |is_record;

  always_comb begin
    rewind_next = '0;
    record_next = '0;
    for (int l = 0; l < PAIRS; l++) begin
      if (rewind_grant[l]) begin
        rewind_next = lane_item_t'(rewind_next | head[l]);
      end
      if (record_grant[l]) begin
        record_next = lane_item_t'(record_next | head[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rewind_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      rewind_valid <= rewind_take;
      record_valid <= record_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rewind_take) begin
      rewind_item <= rewind_next;
    end
    if (record_take) begin
      record_item <= record_next;
    end
  end

  // ====================================================================
  // Header slot
  // ====================================================================
  logic             skid_valid;
  logic             slot_free;
  logic             lane_waiting;
  logic             last_replay;
  logic             take_replay;
  logic             take_lane;
  logic [PAIRS-1:0] header_grant;

  // Lanes that carry a crowded bank's headers go first
  logic [PAIRS-1:0] urgent_header;
  logic [PAIRS-1:0] header_request;

  always_comb begin
    for (int l = 0; l < PAIRS; l++)
      urgent_header[l] = is_header[l] && head[l].urgent;
    header_request = (|urgent_header) ? urgent_header : is_header;
  end

  // Replay and lane headers alternate while both wait
  assign slot_free    = !skid_valid;
  assign lane_waiting = |is_header;
  assign take_replay  = slot_free && replay_valid && (!lane_waiting || !last_replay);
  assign take_lane    = slot_free && lane_waiting && !take_replay;
  assign replay_ready = take_replay;

  rr_arbiter #(.N(PAIRS)) u_header_arb (
    .clk     (clk),
    .rst     (rst),
    .request (header_request),
    .advance (take_lane),
    .grant   (header_grant)
  );

  assign lane_pop = (take_lane ? header_grant : '0) | rewind_grant | record_grant;

  // Header of the chosen lane
  lane_item_t picked;
  header_t    lane_header;
  header_t    replay_header;
  header_t    incoming;
  logic       incoming_valid;

  always_comb begin
    picked = '0;
    for (int l = 0; l < PAIRS; l++) begin
      if (header_grant[l]) begin
        picked = lane_item_t'(picked | head[l]);
      end
    end
  end

  always_comb begin
    lane_header.last       = 1'b0;
    lane_header.retransmit = 1'b0;
    case (picked.kind)
      OUT_HOLD:    lane_header.notice = NOTICE_HOLD;
      OUT_RELEASE: lane_header.notice = NOTICE_RELEASE;
      OUT_REFUSE:  lane_header.notice = NOTICE_REFUSE;
      default:     lane_header.notice = NOTICE_PACKET;
    endcase
    lane_header.conn     = picked.conn;
    lane_header.wr_index = picked.record.wr_index;
    lane_header.opcode   = picked.opcode;
    lane_header.psn      = picked.psn;
    lane_header.offset   = picked.offset;
    lane_header.addr     = picked.record.addr;
  end

  always_comb begin
    replay_header.last       = replay_last;
    replay_header.retransmit = replay_hdr.retransmit;
    replay_header.notice     = replay_hdr.notice;
    replay_header.conn       = replay_hdr.conn;
    replay_header.wr_index   = replay_hdr.wr_index;
    replay_header.opcode     = replay_hdr.opcode;
    replay_header.psn        = replay_hdr.psn;
    replay_header.offset     = replay_hdr.offset;
    replay_header.addr       = replay_hdr.addr;
  end

  assign incoming_valid = take_replay || take_lane;
  assign incoming       = take_replay ? replay_header : lane_header;

  // ====================================================================
  // Port register and skid entry
  // ====================================================================
  // The skid entry takes the header offered while the port stalls, so
  // hdr_ready only steers these two registers and reaches no arbiter.
  header_t out;
  header_t skid;
  logic    out_free;

  assign out_free = !hdr_valid || hdr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_valid   <= 1'b0;
      skid_valid  <= 1'b0;
      last_replay <= 1'b0;
    end else begin
      if (out_free) begin
        hdr_valid  <= skid_valid || incoming_valid;
        skid_valid <= 1'b0;
      end else if (incoming_valid) begin
        skid_valid <= 1'b1;
      end
      if (incoming_valid) begin
        last_replay <= take_replay;
      end
    end
  end

  // The last header of a replay is reported as it enters the port
  // register, not as it is taken, because the skid entry may hold it
  // while the port stalls and replay done must not pass it.
  logic loading_last;

  assign loading_last = out_free && (skid_valid ? skid.last : take_replay && replay_last);

  always_ff @(posedge clk) begin
    if (rst)
      last_loaded <= 1'b0;
    else
      last_loaded <= loading_last;
  end

  always_ff @(posedge clk) begin
    if (loading_last)
      last_conn <= skid_valid ? skid.conn : replay_header.conn;
  end

  always_ff @(posedge clk) begin
    if (out_free && skid_valid) begin
      out <= skid;
    end else if (out_free && incoming_valid) begin
      out <= incoming;
    end
    if (!out_free && incoming_valid) begin
      skid <= incoming;
    end
  end

  always_comb begin
    hdr_word_t word;
    word            = '0;
    word.retransmit = out.retransmit;
    word.notice     = out.notice;
    word.conn       = out.conn;
    word.wr_index   = out.wr_index;
    word.opcode     = out.opcode;
    word.psn        = out.psn;
    word.offset     = out.offset;
    word.addr       = out.addr;
    hdr_data        = word;
  end

  assign busy = (|stored) || hdr_valid || skid_valid || rewind_valid || record_valid;

endmodule
