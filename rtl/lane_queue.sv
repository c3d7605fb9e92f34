// ----------------------------------------------------------------------
// lane_queue.sv  Credited fall-through queue of one merge lane
// ----------------------------------------------------------------------
module lane_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  input  logic             pop,

  output logic             stored
);

  localparam int PTR_W   = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [PTR_W-1:0]   rd_ptr;
  logic [PTR_W-1:0]   wr_ptr;
  logic [COUNT_W-1:0] count;
  logic               write;
  logic               read;

  // An arriving item is the head when nothing is stored, and is written
  // only if it is not taken in its arrival cycle.
  assign stored     = (count != '0);
  assign head_valid = stored || in_valid;
  assign head       = stored ? entry[rd_ptr] : in_data;
  assign read       = pop && stored;
  assign write      = in_valid && !(pop && !stored);

  // Storage
  always_ff @(posedge clk) begin
    if (write) begin
      entry[wr_ptr] <= in_data;
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr <= '0;
      wr_ptr <= '0;
      count  <= '0;
    end else begin
      if (read) begin
        rd_ptr <= (rd_ptr == PTR_W'(DEPTH - 1)) ? '0 : rd_ptr + 1'b1;
      end
      if (write) begin
        wr_ptr <= (wr_ptr == PTR_W'(DEPTH - 1)) ? '0 : wr_ptr + 1'b1;
      end
      count <= count + COUNT_W'(write) - COUNT_W'(read);
    end
  end

  // The sender's credits keep the queue from overflowing
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write && !read && count == COUNT_W'(DEPTH)));
      assert (!(pop && !head_valid));
    end
  end

endmodule
