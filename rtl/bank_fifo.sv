// ----------------------------------------------------------------------
// bank_fifo.sv  Bank FIFO with two push ports
// ----------------------------------------------------------------------
module bank_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push_first,
  input  logic [WIDTH-1:0] data_first,
  input  logic             push_second,
  input  logic [WIDTH-1:0] data_second,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PW = $clog2(DEPTH);

  logic [WIDTH-1:0] store [DEPTH];
  logic [PW-1:0]    read_ptr;
  logic [PW-1:0]    write_ptr;
  logic [PW-1:0]    second_ptr;

  // Pointer wrap for depths that are not a power of two
  function automatic logic [PW-1:0] advance(input logic [PW-1:0] ptr);
    return (ptr == PW'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  assign second_ptr = push_first ? advance(write_ptr) : write_ptr;
  assign valid      = count != 0;
  assign data       = store[read_ptr];

  always_ff @(posedge clk) begin
    if (push_first)
      store[write_ptr] <= data_first;
    if (push_second)
      store[second_ptr] <= data_second;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (pop)
        read_ptr <= advance(read_ptr);
      if (push_second)
        write_ptr <= advance(second_ptr);
      else if (push_first)
        write_ptr <= advance(write_ptr);
      count <= count + ($clog2(DEPTH+1))'(push_first) + ($clog2(DEPTH+1))'(push_second) - ($clog2(DEPTH+1))'(pop);
    end
  end

endmodule
