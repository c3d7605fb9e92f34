// ----------------------------------------------------------------------
// xbar_pair.sv  Crossbar register stage beside one bank pair
// ----------------------------------------------------------------------
module xbar_pair
  import courser_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  output logic                          rst_pair,

  // From the centre stage
  input  logic [1:0]                    req_valid_in,
  input  req_event_t                    req_event_in,
  input  logic [1:0]                    ack_valid_in,
  input  ack_event_t                    ack_event_in,
  input  logic [1:0]                    regen_valid_in,
  input  regen_req_t                    regen_req_in,
  input  logic [1:0]                    rewind_credit_in,
  input  logic [1:0]                    cfg_valid_in,
  input  cfg_req_t                      cfg_req_in,
  input  logic                          visit_valid_in,
  input  logic [$clog2(512/BANKS)-1:0]  visit_word_in,
  input  logic                          time_update_in,
  input  logic [TIME_W-1:0]             time_base_in,
  input  logic                          lane_pop_in,
  input  logic                          cpl_pop_in,

  // To the centre stage
  output logic                          lane_valid_out,
  output lane_item_t                    lane_item_out,
  output logic                          cpl_valid_out,
  output cpl_item_t                     cpl_item_out,
  output logic [1:0]                    req_pop_out,
  output logic [1:0]                    ack_pop_out,
  output logic [1:0]                    regen_pop_out,
  output logic                          cfg_rsp_valid_out,
  output cfg_rsp_t                      cfg_rsp_out,

  // Both banks of the pair
  output logic [1:0]                    req_valid,
  output req_event_t                    req_event,
  input  logic [1:0]                    req_pop,
  output logic [1:0]                    ack_valid,
  output ack_event_t                    ack_event,
  input  logic [1:0]                    ack_pop,
  output logic [1:0]                    regen_valid,
  output regen_req_t                    regen_req,
  input  logic [1:0]                    regen_pop,
  output logic [1:0]                    rewind_credit,
  output logic [1:0]                    cfg_valid,
  output cfg_req_t                      cfg_req,
  input  logic [1:0]                    cfg_rsp_valid,
  input  cfg_rsp_t [1:0]                cfg_rsp,
  output logic                          visit_valid,
  output logic [$clog2(512/BANKS)-1:0]  visit_word,
  output logic [TIME_W-1:0]             time_base,
  input  logic [1:0]                    lane_valid,
  output logic [1:0]                    lane_ready,
  input  lane_item_t [1:0]              lane_item,
  input  logic [1:0]                    cpl_valid,
  output logic [1:0]                    cpl_ready,
  input  cpl_item_t [1:0]               cpl_item,

  // Gate enables
  output logic [1:0]                    bank_wake,
  output logic                          held
);

  localparam int LANE_CREDIT_W = $clog2(LANE_QUEUE_DEPTH + 1);
  localparam int CPL_CREDIT_W  = $clog2(CPL_QUEUE_DEPTH + 1);

  // ====================================================================
  // Reset pipeline
  // ====================================================================
  // The pair and its banks leave reset one cycle after the centre, so the
  // reset net never spans the long axis in one cycle.
  always_ff @(posedge clk) begin
    rst_pair <= rst;
  end

  // ====================================================================
  // Outbound registers
  // ====================================================================
  always_ff @(posedge clk) begin
    if (rst_pair) begin
      req_valid     <= '0;
      ack_valid     <= '0;
      regen_valid   <= '0;
      rewind_credit <= '0;
      cfg_valid     <= '0;
      visit_valid   <= 1'b0;
    end else begin
      req_valid     <= req_valid_in;
      ack_valid     <= ack_valid_in;
      regen_valid   <= regen_valid_in;
      rewind_credit <= rewind_credit_in;
      cfg_valid     <= cfg_valid_in;
      visit_valid   <= visit_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    if (|req_valid_in) begin
      req_event <= req_event_in;
    end
    if (|ack_valid_in) begin
      ack_event <= ack_event_in;
    end
    if (|regen_valid_in) begin
      regen_req <= regen_req_in;
    end
    if (|cfg_valid_in) begin
      cfg_req <= cfg_req_in;
    end
    if (visit_valid_in) begin
      visit_word <= visit_word_in;
    end
  end

  // The banks read the time base in any cycle, so this copy is reset.
  always_ff @(posedge clk) begin
    if (rst_pair) begin
      time_base <= '0;
    end else if (time_update_in) begin
      time_base <= time_base_in;
    end
  end

  // ====================================================================
  // Header lane: two banks onto one credited lane
  // ====================================================================
  logic [LANE_CREDIT_W-1:0] lane_credit;
  logic                     lane_last;
  logic                     lane_send;

  // A bank whose requests queue up goes first, and the banks alternate
  // while both or neither do.
  logic lane_first;

  always_comb begin
    if (lane_item[0].urgent != lane_item[1].urgent)
      lane_first = lane_item[0].urgent;
    else
      lane_first = lane_last;
    lane_ready = '0;
    if (lane_credit != '0) begin
      if (lane_valid[0] && (!lane_valid[1] || lane_first)) begin
        lane_ready[0] = 1'b1;
      end else begin
        lane_ready[1] = lane_valid[1];
      end
    end
  end

  assign lane_send = |(lane_valid & lane_ready);

  always_ff @(posedge clk) begin
    if (rst_pair) begin
      lane_credit    <= LANE_CREDIT_W'(LANE_QUEUE_DEPTH);
      lane_last      <= 1'b1;
      lane_valid_out <= 1'b0;
    end else begin
      lane_credit    <= lane_credit - LANE_CREDIT_W'(lane_send) + LANE_CREDIT_W'(lane_pop_in);
      lane_valid_out <= lane_send;
      if (lane_send) begin
        lane_last <= lane_ready[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_send) begin
      lane_item_out <= lane_ready[1] ? lane_item[1] : lane_item[0];
    end
  end

  // ====================================================================
  // Completion lane: two banks onto one credited lane
  // ====================================================================
  logic [CPL_CREDIT_W-1:0] cpl_credit;
  logic                    cpl_last;
  logic                    cpl_send;

  always_comb begin
    cpl_ready = '0;
    if (cpl_credit != '0) begin
      if (cpl_valid[0] && (!cpl_valid[1] || cpl_last)) begin
        cpl_ready[0] = 1'b1;
      end else begin
        cpl_ready[1] = cpl_valid[1];
      end
    end
  end

  assign cpl_send = |(cpl_valid & cpl_ready);

  always_ff @(posedge clk) begin
    if (rst_pair) begin
      cpl_credit    <= CPL_CREDIT_W'(CPL_QUEUE_DEPTH);
      cpl_last      <= 1'b1;
      cpl_valid_out <= 1'b0;
    end else begin
      cpl_credit    <= cpl_credit - CPL_CREDIT_W'(cpl_send) + CPL_CREDIT_W'(cpl_pop_in);
      cpl_valid_out <= cpl_send;
      if (cpl_send) begin
        cpl_last <= cpl_ready[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_send) begin
      cpl_item_out <= cpl_ready[1] ? cpl_item[1] : cpl_item[0];
    end
  end

  // ====================================================================
  // Pops and configuration responses toward the centre
  // ====================================================================
  always_ff @(posedge clk) begin
    if (rst_pair) begin
      req_pop_out       <= '0;
      ack_pop_out       <= '0;
      regen_pop_out     <= '0;
      cfg_rsp_valid_out <= 1'b0;
    end else begin
      req_pop_out       <= req_pop;
      ack_pop_out       <= ack_pop;
      regen_pop_out     <= regen_pop;
      cfg_rsp_valid_out <= |cfg_rsp_valid;
    end
  end

  // One configuration operation is in flight at a time
  always_ff @(posedge clk) begin
    if (|cfg_rsp_valid) begin
      cfg_rsp_out <= cfg_rsp_valid[1] ? cfg_rsp[1] : cfg_rsp[0];
    end
  end

  // ====================================================================
  // Gate enables
  // ====================================================================
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      bank_wake[i] = req_valid[i] || ack_valid[i] || regen_valid[i] ||
                     rewind_credit[i] || cfg_valid[i] || visit_valid;
    end
  end

  assign held = (|bank_wake) || lane_valid_out || cpl_valid_out ||
                (|req_pop_out) || (|ack_pop_out) || (|regen_pop_out) ||
                cfg_rsp_valid_out;

  // The centre's credits keep the merge queues from overflowing
  always_ff @(posedge clk) begin
    if (!rst_pair) begin
      assert (!(lane_pop_in && !lane_send && lane_credit == LANE_CREDIT_W'(LANE_QUEUE_DEPTH)));
      assert (!(cpl_pop_in && !cpl_send && cpl_credit == CPL_CREDIT_W'(CPL_QUEUE_DEPTH)));
      assert (!(cfg_rsp_valid[0] && cfg_rsp_valid[1]));
    end
  end

endmodule
