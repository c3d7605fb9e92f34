// ----------------------------------------------------------------------
// rr_arbiter.sv  Round-robin grant among a few requesters
// ----------------------------------------------------------------------
module rr_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  localparam int IDX_W = (N > 1) ? $clog2(N) : 1;

  logic [IDX_W-1:0] last;
  logic [IDX_W-1:0] chosen;

  // First requester after the last one served
  always_comb begin
    grant  = '0;
    chosen = last;
    for (int step = 1; step <= N; step++) begin
      if (request[(int'(last) + step) % N] && (grant == '0)) begin
        grant[(int'(last) + step) % N] = 1'b1;
        chosen = IDX_W'((int'(last) + step) % N);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= IDX_W'(N - 1);
    end else if (advance) begin
      last <= chosen;
    end
  end

endmodule
