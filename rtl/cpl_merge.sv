// ----------------------------------------------------------------------
// cpl_merge.sv  Completion lanes merged onto the completion port
// ----------------------------------------------------------------------
module cpl_merge
  import courser_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic [BANKS/2-1:0]          lane_valid,
  input  cpl_item_t [BANKS/2-1:0]     lane_item,
  output logic [BANKS/2-1:0]          lane_pop,

  output logic                        cpl_valid,
  input  logic                        cpl_ready,
  output logic [63:0]                 cpl_data,

  output logic                        busy
);

  localparam int PAIRS = BANKS / 2;

  // ====================================================================
  // Lane queues
  // ====================================================================
  logic [PAIRS-1:0]      head_valid;
  cpl_item_t [PAIRS-1:0] head;
  logic [PAIRS-1:0]      stored;

  for (genvar l = 0; l < PAIRS; l++) begin : g_lane
    lane_queue #(
      .WIDTH ($bits(cpl_item_t)),
      .DEPTH (CPL_QUEUE_DEPTH)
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

  // ====================================================================
  // Completion slot
  // ====================================================================
  logic             skid_valid;
  logic             take;
  logic [PAIRS-1:0] grant;
  cpl_item_t        incoming;

  assign take = !skid_valid && (|head_valid);

  rr_arbiter #(.N(PAIRS)) u_arb (
    .clk     (clk),
    .rst     (rst),
    .request (head_valid),
    .advance (take),
    .grant   (grant)
  );

  assign lane_pop = take ? grant : '0;

  always_comb begin
    incoming = '0;
    for (int l = 0; l < PAIRS; l++) begin
      if (grant[l]) begin
        incoming = cpl_item_t'(incoming | head[l]);
      end
    end
  end

  // ====================================================================
  // Port register and skid entry
  // ====================================================================
  // The skid entry takes the completion offered while the port stalls, so
  // cpl_ready only steers these two registers.
  cpl_item_t out;
  cpl_item_t skid;
  logic      out_free;

  assign out_free = !cpl_valid || cpl_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        cpl_valid  <= skid_valid || take;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && skid_valid) begin
      out <= skid;
    end else if (out_free && take) begin
      out <= incoming;
    end
    if (!out_free && take) begin
      skid <= incoming;
    end
  end

  always_comb begin
    cpl_word_t word;
    word          = '0;
    word.wr_index = out.wr_index;
    word.conn     = out.conn;
    word.status   = out.status;
    word.kind     = out.kind;
    cpl_data      = word;
  end

  assign busy = (|stored) || cpl_valid || skid_valid;

endmodule
