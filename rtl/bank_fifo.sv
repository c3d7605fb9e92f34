// ----------------------------------------------------------------------
// bank_fifo.sv  Bank FIFO with two push ports
// ----------------------------------------------------------------------
module bank_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int KEY_W = 1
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
  output logic [KEY_W-1:0] key,
  output logic [$clog2(DEPTH+1)-1:0] count,

  // entry numbers of the head and the tail, and a read of any entry
  output logic [$clog2(DEPTH)-1:0]   head_index,
  output logic [$clog2(DEPTH)-1:0]   tail_index,
  input  logic [$clog2(DEPTH)-1:0]   peek_index,
  output logic [WIDTH-1:0]           peek_data
);

  localparam int PW = $clog2(DEPTH);

  logic [WIDTH-1:0] store [DEPTH];
  logic [PW-1:0]    read_ptr;
  logic [PW-1:0]    write_ptr;
  logic [PW-1:0]    second_ptr;
  logic [PW-1:0]    read_next;
  logic [PW-1:0]    write_next;

  // Pointer wrap for depths that are not a power of two
  function automatic logic [PW-1:0] advance(input logic [PW-1:0] ptr);
    return (ptr == PW'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // The pop comes late in the cycle, so it only selects.
  logic [$clog2(DEPTH+1)-1:0] count_pushed;
  logic [$clog2(DEPTH+1)-1:0] count_after_pop;

  assign count_pushed    = count + ($clog2(DEPTH+1))'(push_first) + ($clog2(DEPTH+1))'(push_second);
  assign count_after_pop = count_pushed - 1'b1;
  assign read_next       = advance(read_ptr);
  assign write_next      = advance(write_ptr);
  assign second_ptr      = push_first ? write_next : write_ptr;
  assign valid           = count != 0;
  assign data            = store[read_ptr];
  assign head_index      = read_ptr;
  assign tail_index      = write_ptr;
  assign peek_data       = store[peek_index];

  always_ff @(posedge clk) begin
    if (push_first)
      store[write_ptr] <= data_first;
    if (push_second)
      store[second_ptr] <= data_second;
  end

  // The low bits of the head entry, registered, for a consumer that
  // cannot wait for the read mux. The pop comes late, so it only selects.
  function automatic logic [KEY_W-1:0] key_at(input logic [PW-1:0] index);
    logic [KEY_W-1:0] value;
    value = store[index][KEY_W-1:0];
    if (push_first && write_ptr == index)
      value = data_first[KEY_W-1:0];
    if (push_second && second_ptr == index)
      value = data_second[KEY_W-1:0];
    return value;
  endfunction

  always_ff @(posedge clk) begin
    key <= pop ? key_at(read_next) : key_at(read_ptr);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (pop)
        read_ptr <= read_next;
      if (push_second)
        write_ptr <= advance(second_ptr);
      else if (push_first)
        write_ptr <= write_next;
      count <= pop ? count_after_pop : count_pushed;
    end
  end

endmodule
