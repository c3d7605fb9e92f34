// ----------------------------------------------------------------------
// timer_sweep.sv  Timer visit order and time base
// ----------------------------------------------------------------------
module timer_sweep #(
  parameter  int BANKS = 8,
  localparam int WORDS = 512 / BANKS,
  localparam int VW    = $clog2(WORDS)
) (
  input  logic          clk,
  input  logic          rst,
  input  logic [15:0]   sweep_interval,
  input  logic          any_armed,
  output logic          visit_valid,
  output logic [VW-1:0] visit_word,
  output logic [39:0]   time_base
);

  logic [15:0] cycle_count;
  logic        visit_due;
  logic        round_done;

  // An interval of 0 acts as 1, and a shorter interval written mid-count
  // takes effect at once.
  assign visit_due  = any_armed && cycle_count + 16'd1 >= sweep_interval;
  assign round_done = visit_word == VW'(WORDS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '0;
      visit_valid <= 1'b0;
      visit_word  <= '0;
      time_base   <= '0;
    end else begin
      visit_valid <= visit_due;

      // Visit spacing
      if (visit_due) begin
        cycle_count <= '0;
      end else if (any_armed) begin
        cycle_count <= cycle_count + 16'd1;
      end

      // Word order and tick
      if (visit_valid) begin
        visit_word <= visit_word + VW'(1);
        if (round_done) begin
          time_base <= time_base + 40'd1;
        end
      end
    end
  end

endmodule
