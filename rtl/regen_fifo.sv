// ----------------------------------------------------------------------
// regen_fifo.sv  Registered FIFO of the regenerator's queues
// ----------------------------------------------------------------------
module regen_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,

  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_W   = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W-1:0] rd_ptr;
  logic [PTR_W-1:0] wr_ptr;

  // An entry pushed in this cycle is seen at the head from the next one,
  // so nothing arriving reaches the head in its own cycle. The select
  // names only real entries, because the depth need not be a power of two.
  always_comb begin
    head = entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (rd_ptr == PTR_W'(i)) begin
        head = entry[i];
      end
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[wr_ptr] <= push_data;
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr <= '0;
      wr_ptr <= '0;
      count  <= '0;
    end else begin
      if (pop) begin
        rd_ptr <= (rd_ptr == PTR_W'(DEPTH - 1)) ? '0 : rd_ptr + 1'b1;
      end
      if (push) begin
        wr_ptr <= (wr_ptr == PTR_W'(DEPTH - 1)) ? '0 : wr_ptr + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // Credits and reservations keep every push inside the depth
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop && count == COUNT_W'(DEPTH)));
      assert (!(pop && count == '0));
    end
  end

endmodule
