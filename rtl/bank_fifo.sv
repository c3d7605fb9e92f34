// ----------------------------------------------------------------------
// bank_fifo.sv  Bank FIFO with two push ports
// ----------------------------------------------------------------------
module bank_fifo #(
  parameter int WIDTH    = 8,
  parameter int DEPTH    = 4,
  parameter int KEY_W    = 1,
  parameter bit LATE_POP = 1'b0,
  parameter bit PAUSE    = 1'b0,
  parameter bit HEAD_REG = 1'b0,
  parameter bit MARK     = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,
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
  output logic [WIDTH-1:0]           peek_data,

  // entries whose key equals mark_key while mark is high get a mark that
  // stays until the entry is written again
  input  logic                       mark,
  input  logic [KEY_W-1:0]           mark_key,
  output logic [DEPTH-1:0]           marked
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH+1);

  logic [WIDTH-1:0] store [DEPTH];
  logic [PW-1:0]    read_ptr;
  logic [PW-1:0]    write_ptr;
  logic [PW-1:0]    second_ptr;
  logic [PW-1:0]    read_next;
  logic [PW-1:0]    write_next;
  logic [CW-1:0]    held;
  logic             held_any;
  logic [KEY_W-1:0] head_key;
  logic             apply;

  // Pointer wrap for depths that are not a power of two
  function automatic logic [PW-1:0] advance(input logic [PW-1:0] ptr);
    return (ptr == PW'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // The pop comes late in the cycle, so it only selects.
  logic [CW-1:0] count_pushed;
  logic [CW-1:0] count_after_pop;

  assign count_pushed    = held + CW'(push_first) + CW'(push_second);
  assign count_after_pop = count_pushed - 1'b1;
  assign read_next       = advance(read_ptr);
  assign write_next      = advance(write_ptr);
  assign second_ptr      = push_first ? write_next : write_ptr;
  assign tail_index      = write_ptr;
  assign peek_data       = store[peek_index];

  // The entries take their clock from a gate that opens on a push, so
  // that the entries' own gates and their clock wires are quiet while no
  // entry is written.
  logic store_clk;

  clock_gate u_store_gate (
    .clk     (clk),
    .en      (push_first || push_second),
    .test_en (test_en),
    .gclk    (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (push_first)
      store[write_ptr] <= data_first;
    if (push_second)
      store[second_ptr] <= data_second;
  end

  // Low bits of an entry as they will be after this cycle's pushes
  function automatic logic [KEY_W-1:0] key_at(input logic [PW-1:0] index);
    logic [KEY_W-1:0] value;
    value = store[index][KEY_W-1:0];
    if (push_first && write_ptr == index)
      value = data_first[KEY_W-1:0];
    if (push_second && second_ptr == index)
      value = data_second[KEY_W-1:0];
    return value;
  endfunction

  // The low bits of the head entry are registered, for a consumer that
  // cannot wait for the read mux. The valid flag is a flop of its own, so
  // that the consumer's select does not share the count's fanout.
  // The head's key changes only with a push or a pop, so it is loaded
  // only then.
  logic moved;

  assign moved = push_first || push_second || apply;

  always_ff @(posedge clk) begin
    if (moved)
      head_key <= apply ? key_at(read_next) : key_at(read_ptr);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      held      <= '0;
      held_any  <= 1'b0;
    end else begin
      if (apply)
        read_ptr <= read_next;
      if (push_second)
        write_ptr <= advance(second_ptr);
      else if (push_first)
        write_ptr <= write_next;
      held     <= apply ? count_after_pop : count_pushed;
      held_any <= apply ? count_pushed > 1 : count_pushed != 0;
    end
  end

  // ====================================================================
  // Entry marks
  // ====================================================================
  // Each compare ends in its entry's mark flop, and a push marks its new
  // entry from the pushed data.
  if (MARK) begin : g_mark
    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (rst)
          marked[i] <= 1'b0;
        else if (push_first && write_ptr == PW'(i))
          marked[i] <= mark && data_first[KEY_W-1:0] == mark_key;
        else if (push_second && second_ptr == PW'(i))
          marked[i] <= mark && data_second[KEY_W-1:0] == mark_key;
        else if (mark && store[i][KEY_W-1:0] == mark_key)
          marked[i] <= 1'b1;
      end
    end
  end else begin : g_no_mark
    assign marked = '0;
  end

  // ====================================================================
  // Pop applied at once
  // ====================================================================
  if (!LATE_POP) begin : g_pop_now
    assign apply      = pop;
    assign valid      = held_any;
    assign key        = head_key;
    assign count      = held;
    assign head_index = read_ptr;
    assign data       = store[read_ptr];
  end

  // ====================================================================
  // Pop applied a cycle later, with a pause
  // ====================================================================
  // The pop is registered and moves the pointers and count in the next
  // cycle, and in that cycle the queue shows no head. It suits a queue
  // whose consumer can wait a cycle between entries.
  else if (PAUSE) begin : g_pop_pause
    logic popped;

    always_ff @(posedge clk) begin
      if (rst)
        popped <= 1'b0;
      else
        popped <= pop;
    end

    assign apply      = popped;
    assign valid      = held_any && !popped;
    assign key        = head_key;
    assign count      = held - CW'(popped);
    assign head_index = read_ptr;
    assign data       = store[read_ptr];
  end

  // ====================================================================
  // Pop applied a cycle later
  // ====================================================================
  // The pop is registered and moves the pointers and count in the next
  // cycle, which keeps the consumer's late decision off this state. Until
  // then the outputs already show the queue after it: the head is the
  // second entry, whose key is registered beside the head's.
  // The pop flop is duplicated: one copy selects the key and valid flag,
  // which the consumer's checks start from, the other the wide data read.
  else begin : g_pop_late
    logic             popped;
    logic             popped_data;
    logic             held_two;
    logic [KEY_W-1:0] second_key;

    always_ff @(posedge clk) begin
      if (rst) begin
        popped      <= 1'b0;
        popped_data <= 1'b0;
        held_two    <= 1'b0;
      end else begin
        popped      <= pop;
        popped_data <= pop;
        held_two    <= apply ? count_pushed > 2 : count_pushed > 1;
      end
      if (moved)
        second_key <= apply ? key_at(advance(read_next)) : key_at(read_next);
    end

    assign apply      = popped_data;
    assign count      = held - CW'(popped_data);
    assign head_index = popped_data ? read_next : read_ptr;
    assign data       = store[head_index];

    // With HEAD_REG the valid flag and key are chosen by the pop before
    // the edge, so that a consumer that starts a long path from them sees
    // bare flops. The pop then loads the select of those flops.
    if (HEAD_REG) begin : g_head_reg
      logic             valid_held;
      logic [KEY_W-1:0] key_held;
      logic             any_next;
      logic             two_next;
      logic [KEY_W-1:0] head_next;
      logic [KEY_W-1:0] second_next;

      assign any_next    = apply ? count_pushed > 1 : count_pushed != 0;
      assign two_next    = apply ? count_pushed > 2 : count_pushed > 1;
      assign head_next   = !moved ? head_key : apply ? key_at(read_next) : key_at(read_ptr);
      assign second_next = !moved ? second_key : apply ? key_at(advance(read_next)) : key_at(read_next);

      always_ff @(posedge clk) begin
        if (rst)
          valid_held <= 1'b0;
        else
          valid_held <= pop ? two_next : any_next;
        key_held <= pop ? second_next : head_next;
      end

      assign valid = valid_held;
      assign key   = key_held;
    end else begin : g_head_select
      assign valid = popped ? held_two : held_any;
      assign key   = popped ? second_key : head_key;
    end
  end

  // ====================================================================
  // Checks
  // ====================================================================
  always_ff @(posedge clk) begin
    if (!rst)
      assert (32'(held) + 32'(push_first) + 32'(push_second) <= 32'(DEPTH) + 32'(apply));
  end

endmodule
