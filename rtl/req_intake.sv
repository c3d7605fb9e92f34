// ----------------------------------------------------------------------
// req_intake.sv  Request input register, dispatch and bank credits
// ----------------------------------------------------------------------
module req_intake
  import courser_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic              clk_free,
  input  logic              clk,
  input  logic              rst,

  input  logic              req_valid,
  output logic              req_ready,
  input  logic [191:0]      req_data,

  input  logic              init_done,
  output logic              req_seen,

  output logic [BANKS-1:0]  ev_valid,
  output req_event_t        ev,
  input  logic [BANKS-1:0]  ev_pop
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int CREDIT_W  = $clog2(REQ_QUEUE_DEPTH + 1);

  // A ready decided in one cycle still lets through the transfer of that
  // cycle and of the next, so every bank must keep two credits in hand.
  localparam int MARGIN = 2;

  req_word_t word;
  logic      take;

  assign word = req_word_t'(req_data);
  assign take = req_valid && req_ready;

  // ====================================================================
  // Input register (free clock)
  // ====================================================================
  always_ff @(posedge clk_free) begin
    if (rst) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= take;
    end
  end

  always_ff @(posedge clk_free) begin
    if (take) begin
      ev.resume   <= word.resume;
      ev.conn     <= word.conn;
      ev.place    <= word.place;
      ev.kind     <= word.kind;
      ev.wr_index <= word.wr_index;
      ev.msg_len  <= word.msg_len;
      ev.offset   <= word.offset;
      ev.addr     <= word.addr;
    end
  end

  // Bank of the connection
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ev_valid[b] = req_seen && (ev.conn[BANK_BITS-1:0] == BANK_BITS'(b));
    end
  end

  // ====================================================================
  // Credits per bank queue
  // ====================================================================
  logic [CREDIT_W-1:0] credit      [BANKS];
  logic [CREDIT_W-1:0] credit_next [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_next[b] = credit[b] - CREDIT_W'(ev_valid[b]) + CREDIT_W'(ev_pop[b]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        credit[b] <= CREDIT_W'(REQ_QUEUE_DEPTH);
      end else begin
        credit[b] <= credit_next[b];
      end
    end
  end

  // ====================================================================
  // Ready register (free clock)
  // ====================================================================
  logic room;

  always_comb begin
    room = init_done;
    for (int b = 0; b < BANKS; b++) begin
      if (credit_next[b] < CREDIT_W'(MARGIN)) begin
        room = 1'b0;
      end
    end
  end

  always_ff @(posedge clk_free) begin
    if (rst) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= room;
    end
  end

  // Credit bounds
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst) begin
        assert (!(ev_valid[b] && !ev_pop[b] && credit[b] == '0));
        assert (!(ev_pop[b] && !ev_valid[b] && credit[b] == CREDIT_W'(REQ_QUEUE_DEPTH)));
      end
    end
  end

endmodule
