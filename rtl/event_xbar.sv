// ----------------------------------------------------------------------
// event_xbar.sv  Centre register stage and the bank-pair stages
// ----------------------------------------------------------------------
module event_xbar
  import courser_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                                  clk_centre,
  input  logic [BANKS/2-1:0]                    clk_pair,
  input  logic                                  rst,
  output logic [BANKS/2-1:0]                    rst_pair,

  // Intakes
  input  logic [BANKS-1:0]                      req_valid,
  input  req_event_t                            req_event,
  output logic [BANKS-1:0]                      req_pop,
  input  logic [BANKS-1:0]                      ack_valid,
  input  ack_event_t                            ack_event,
  output logic [BANKS-1:0]                      ack_pop,

  // Regenerator
  input  logic [BANKS-1:0]                      regen_valid,
  input  regen_req_t                            regen_req,
  output logic [BANKS-1:0]                      regen_pop,
  input  logic [BANKS-1:0]                      rewind_credit,

  // Configuration unit
  input  logic [BANKS-1:0]                      cfg_valid,
  input  cfg_req_t                              cfg_req,
  output logic                                  cfg_rsp_valid,
  output cfg_rsp_t                              cfg_rsp,

  // Timer sweep
  input  logic                                  visit_valid,
  input  logic [$clog2(512/BANKS)-1:0]          visit_word,
  input  logic [TIME_W-1:0]                     time_base,
  output logic                                  any_armed,

  // Merges
  output logic [BANKS/2-1:0]                    lane_valid,
  output lane_item_t [BANKS/2-1:0]              lane_item,
  input  logic [BANKS/2-1:0]                    lane_pop,
  output logic [BANKS/2-1:0]                    cpl_valid,
  output cpl_item_t [BANKS/2-1:0]               cpl_item,
  input  logic [BANKS/2-1:0]                    cpl_pop,

  // Banks
  output logic [BANKS-1:0]                      bank_req_valid,
  output req_event_t [BANKS-1:0]                bank_req_event,
  input  logic [BANKS-1:0]                      bank_req_pop,
  output logic [BANKS-1:0]                      bank_ack_valid,
  output ack_event_t [BANKS-1:0]                bank_ack_event,
  input  logic [BANKS-1:0]                      bank_ack_pop,
  output logic [BANKS-1:0]                      bank_regen_valid,
  output regen_req_t [BANKS-1:0]                bank_regen_req,
  input  logic [BANKS-1:0]                      bank_regen_pop,
  output logic [BANKS-1:0]                      bank_rewind_credit,
  output logic [BANKS-1:0]                      bank_cfg_valid,
  output cfg_req_t [BANKS-1:0]                  bank_cfg_req,
  input  logic [BANKS-1:0]                      bank_cfg_rsp_valid,
  input  cfg_rsp_t [BANKS-1:0]                  bank_cfg_rsp,
  output logic [BANKS-1:0]                      bank_visit_valid,
  output logic [BANKS-1:0][$clog2(512/BANKS)-1:0] bank_visit_word,
  output logic [BANKS-1:0][TIME_W-1:0]          bank_time_base,
  input  logic [BANKS-1:0]                      bank_timer_armed,
  input  logic [BANKS-1:0]                      bank_lane_valid,
  output logic [BANKS-1:0]                      bank_lane_ready,
  input  lane_item_t [BANKS-1:0]                bank_lane_item,
  input  logic [BANKS-1:0]                      bank_cpl_valid,
  output logic [BANKS-1:0]                      bank_cpl_ready,
  input  cpl_item_t [BANKS-1:0]                 bank_cpl_item,

  // Gate enables
  output logic                                  centre_wake,
  output logic [BANKS/2-1:0]                    pair_wake,
  output logic [BANKS-1:0]                      bank_wake
);

  localparam int PAIRS = BANKS / 2;
  localparam int VW    = $clog2(512 / BANKS);

  // ====================================================================
  // Centre stage, outbound
  // ====================================================================
  logic [BANKS-1:0]  out_req_valid;
  req_event_t        out_req_event;
  logic [BANKS-1:0]  out_ack_valid;
  ack_event_t        out_ack_event;
  logic [BANKS-1:0]  out_regen_valid;
  regen_req_t        out_regen_req;
  logic [BANKS-1:0]  out_rewind_credit;
  logic [BANKS-1:0]  out_cfg_valid;
  cfg_req_t          out_cfg_req;
  logic              out_visit_valid;
  logic [VW-1:0]     out_visit_word;
  logic              out_time_update;
  logic [TIME_W-1:0] out_time_base;
  logic [PAIRS-1:0]  out_lane_pop;
  logic [PAIRS-1:0]  out_cpl_pop;
  logic              time_change;

  // The time base steps once a tick, so a copy moves only on a change
  assign time_change = (time_base != out_time_base);

  always_ff @(posedge clk_centre) begin
    if (rst) begin
      out_req_valid     <= '0;
      out_ack_valid     <= '0;
      out_regen_valid   <= '0;
      out_rewind_credit <= '0;
      out_cfg_valid     <= '0;
      out_visit_valid   <= 1'b0;
      out_time_update   <= 1'b0;
      out_time_base     <= '0;
      out_lane_pop      <= '0;
      out_cpl_pop       <= '0;
    end else begin
      out_req_valid     <= req_valid;
      out_ack_valid     <= ack_valid;
      out_regen_valid   <= regen_valid;
      out_rewind_credit <= rewind_credit;
      out_cfg_valid     <= cfg_valid;
      out_visit_valid   <= visit_valid;
      out_time_update   <= time_change;
      out_lane_pop      <= lane_pop;
      out_cpl_pop       <= cpl_pop;
      if (time_change) begin
        out_time_base <= time_base;
      end
    end
  end

  always_ff @(posedge clk_centre) begin
    if (|req_valid) begin
      out_req_event <= req_event;
    end
    if (|ack_valid) begin
      out_ack_event <= ack_event;
    end
    if (|regen_valid) begin
      out_regen_req <= regen_req;
    end
    if (|cfg_valid) begin
      out_cfg_req <= cfg_req;
    end
    if (visit_valid) begin
      out_visit_word <= visit_word;
    end
  end

  // ====================================================================
  // Pair stages
  // ====================================================================
  logic [PAIRS-1:0]       in_lane_valid;
  lane_item_t [PAIRS-1:0] in_lane_item;
  logic [PAIRS-1:0]       in_cpl_valid;
  cpl_item_t [PAIRS-1:0]  in_cpl_item;
  logic [BANKS-1:0]       in_req_pop;
  logic [BANKS-1:0]       in_ack_pop;
  logic [BANKS-1:0]       in_regen_pop;
  logic [PAIRS-1:0]       in_cfg_rsp_valid;
  cfg_rsp_t [PAIRS-1:0]   in_cfg_rsp;
  logic [PAIRS-1:0]       pair_held;
  logic [PAIRS-1:0]       centre_to_pair;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    req_event_t        req_event_p;
    ack_event_t        ack_event_p;
    regen_req_t        regen_req_p;
    cfg_req_t          cfg_req_p;
    logic              visit_valid_p;
    logic [VW-1:0]     visit_word_p;
    logic [TIME_W-1:0] time_base_p;

    xbar_pair #(
      .BANKS (BANKS)
    ) u_pair (
      .clk               (clk_pair[p]),
      .rst               (rst),
      .rst_pair          (rst_pair[p]),
      .req_valid_in      (out_req_valid[2*p +: 2]),
      .req_event_in      (out_req_event),
      .ack_valid_in      (out_ack_valid[2*p +: 2]),
      .ack_event_in      (out_ack_event),
      .regen_valid_in    (out_regen_valid[2*p +: 2]),
      .regen_req_in      (out_regen_req),
      .rewind_credit_in  (out_rewind_credit[2*p +: 2]),
      .cfg_valid_in      (out_cfg_valid[2*p +: 2]),
      .cfg_req_in        (out_cfg_req),
      .visit_valid_in    (out_visit_valid),
      .visit_word_in     (out_visit_word),
      .time_update_in    (out_time_update),
      .time_base_in      (out_time_base),
      .lane_pop_in       (out_lane_pop[p]),
      .cpl_pop_in        (out_cpl_pop[p]),
      .lane_valid_out    (in_lane_valid[p]),
      .lane_item_out     (in_lane_item[p]),
      .cpl_valid_out     (in_cpl_valid[p]),
      .cpl_item_out      (in_cpl_item[p]),
      .req_pop_out       (in_req_pop[2*p +: 2]),
      .ack_pop_out       (in_ack_pop[2*p +: 2]),
      .regen_pop_out     (in_regen_pop[2*p +: 2]),
      .cfg_rsp_valid_out (in_cfg_rsp_valid[p]),
      .cfg_rsp_out       (in_cfg_rsp[p]),
      .req_valid         (bank_req_valid[2*p +: 2]),
      .req_event         (req_event_p),
      .req_pop           (bank_req_pop[2*p +: 2]),
      .ack_valid         (bank_ack_valid[2*p +: 2]),
      .ack_event         (ack_event_p),
      .ack_pop           (bank_ack_pop[2*p +: 2]),
      .regen_valid       (bank_regen_valid[2*p +: 2]),
      .regen_req         (regen_req_p),
      .regen_pop         (bank_regen_pop[2*p +: 2]),
      .rewind_credit     (bank_rewind_credit[2*p +: 2]),
      .cfg_valid         (bank_cfg_valid[2*p +: 2]),
      .cfg_req           (cfg_req_p),
      .cfg_rsp_valid     (bank_cfg_rsp_valid[2*p +: 2]),
      .cfg_rsp           (bank_cfg_rsp[2*p +: 2]),
      .visit_valid       (visit_valid_p),
      .visit_word        (visit_word_p),
      .time_base         (time_base_p),
      .lane_valid        (bank_lane_valid[2*p +: 2]),
      .lane_ready        (bank_lane_ready[2*p +: 2]),
      .lane_item         (bank_lane_item[2*p +: 2]),
      .cpl_valid         (bank_cpl_valid[2*p +: 2]),
      .cpl_ready         (bank_cpl_ready[2*p +: 2]),
      .cpl_item          (bank_cpl_item[2*p +: 2]),
      .bank_wake         (bank_wake[2*p +: 2]),
      .held              (pair_held[p])
    );

    // Both banks of a pair share its payload registers
    for (genvar i = 0; i < 2; i++) begin : g_bank
      assign bank_req_event[2*p+i]   = req_event_p;
      assign bank_ack_event[2*p+i]   = ack_event_p;
      assign bank_regen_req[2*p+i]   = regen_req_p;
      assign bank_cfg_req[2*p+i]     = cfg_req_p;
      assign bank_visit_valid[2*p+i] = visit_valid_p;
      assign bank_visit_word[2*p+i]  = visit_word_p;
      assign bank_time_base[2*p+i]   = time_base_p;
    end

    assign centre_to_pair[p] = (|out_req_valid[2*p +: 2]) ||
                               (|out_ack_valid[2*p +: 2]) ||
                               (|out_regen_valid[2*p +: 2]) ||
                               (|out_rewind_credit[2*p +: 2]) ||
                               (|out_cfg_valid[2*p +: 2]) ||
                               out_visit_valid || out_time_update ||
                               out_lane_pop[p] || out_cpl_pop[p];
  end

  // ====================================================================
  // Centre stage, inbound
  // ====================================================================
  logic     rsp_any;
  cfg_rsp_t rsp_merged;

  always_comb begin
    rsp_any    = |in_cfg_rsp_valid;
    rsp_merged = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (in_cfg_rsp_valid[p]) begin
        rsp_merged = cfg_rsp_t'(rsp_merged | in_cfg_rsp[p]);
      end
    end
  end

  always_ff @(posedge clk_centre) begin
    if (rst) begin
      lane_valid    <= '0;
      cpl_valid     <= '0;
      req_pop       <= '0;
      ack_pop       <= '0;
      regen_pop     <= '0;
      cfg_rsp_valid <= 1'b0;
    end else begin
      lane_valid    <= in_lane_valid;
      cpl_valid     <= in_cpl_valid;
      req_pop       <= in_req_pop;
      ack_pop       <= in_ack_pop;
      regen_pop     <= in_regen_pop;
      cfg_rsp_valid <= rsp_any;
    end
  end

  always_ff @(posedge clk_centre) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (in_lane_valid[p]) begin
        lane_item[p] <= in_lane_item[p];
      end
      if (in_cpl_valid[p]) begin
        cpl_item[p] <= in_cpl_item[p];
      end
    end
    if (rsp_any) begin
      cfg_rsp <= rsp_merged;
    end
  end

  assign any_armed = |bank_timer_armed;

  // ====================================================================
  // Gate enables
  // ====================================================================
  assign pair_wake = pair_held | centre_to_pair;

  assign centre_wake = (|out_req_valid) || (|out_ack_valid) || (|out_regen_valid) ||
                       (|out_rewind_credit) || (|out_cfg_valid) || out_visit_valid ||
                       out_time_update || time_change ||
                       (|out_lane_pop) || (|out_cpl_pop) ||
                       (|lane_valid) || (|cpl_valid) || (|req_pop) || (|ack_pop) ||
                       (|regen_pop) || cfg_rsp_valid ||
                       (|in_lane_valid) || (|in_cpl_valid) || (|in_req_pop) ||
                       (|in_ack_pop) || (|in_regen_pop) || (|in_cfg_rsp_valid);

endmodule
