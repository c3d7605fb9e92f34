// ----------------------------------------------------------------------
// bank_park.sv  Park queue of one context bank
// ----------------------------------------------------------------------
module bank_park
  import courser_pkg::*;
#(
  parameter int DEPTH = PARK_DEPTH
) (
  input  logic                     clk,
  input  logic                     rst,

  // new entry from B2
  input  logic                     alloc,
  input  req_event_t               alloc_event,

  // connection whose parking condition may have ended
  input  logic                     wake,
  input  logic [CONN_W-1:0]        wake_conn,

  // entry issued at B0, then left or kept at B2
  input  logic                     issue,
  input  logic [$clog2(DEPTH)-1:0] issue_index,
  input  logic                     keep,
  input  logic                     remove,
  input  logic [$clog2(DEPTH)-1:0] done_index,

  output logic                     select_valid,
  output logic [$clog2(DEPTH)-1:0] select_index,
  output req_event_t               select_event,
  output logic [DEPTH-1:0]         oldest,
  output logic [DEPTH-1:0]         last,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int IW = $clog2(DEPTH);

  logic             valid    [DEPTH];
  logic             ready    [DEPTH];
  logic             inflight [DEPTH];
  logic [DEPTH-1:0] older    [DEPTH];
  req_event_t       entry    [DEPTH];

  logic [DEPTH-1:0] same_conn;
  logic [DEPTH-1:0] free;
  logic [IW-1:0]    alloc_index;
  logic [DEPTH-1:0] eligible;

  // Same-connection entries of a new request
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      same_conn[i] = valid[i] && entry[i].conn == alloc_event.conn;
      free[i]      = !valid[i];
    end
  end

  always_comb begin
    alloc_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--)
      if (free[i])
        alloc_index = IW'(i);
  end

  // An entry may issue when every older entry of its connection is in
  // flight ahead of it, so a connection's entries stream in order.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic blocked;
      logic younger;
      blocked = 1'b0;
      younger = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (older[i][j] && !inflight[j])
          blocked = 1'b1;
        if (older[j][i])
          younger = 1'b1;
      end
      eligible[i] = valid[i] && ready[i] && !inflight[i] && !blocked;
      oldest[i]   = older[i] == '0;
      last[i]     = !younger;
    end
  end

  always_comb begin
    select_valid = 1'b0;
    select_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (eligible[i]) begin
        select_valid = 1'b1;
        select_index = IW'(i);
      end
    end
  end

  assign select_event = entry[select_index];

  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++)
      count = count + ($clog2(DEPTH+1))'(valid[i]);
  end

  // Entry data
  always_ff @(posedge clk) begin
    if (alloc)
      entry[alloc_index] <= alloc_event;
  end

  // Entry control
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DEPTH; i++) begin
        valid[i]    <= 1'b0;
        ready[i]    <= 1'b0;
        inflight[i] <= 1'b0;
        older[i]    <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (wake && valid[i] && entry[i].conn == wake_conn)
          ready[i] <= 1'b1;
        if (issue && issue_index == IW'(i))
          inflight[i] <= 1'b1;

        // The decision at B2 has seen the wake of the event ahead, so it wins.
        if (keep && done_index == IW'(i)) begin
          ready[i]    <= 1'b0;
          inflight[i] <= 1'b0;
        end
        if (remove && done_index == IW'(i)) begin
          valid[i]    <= 1'b0;
          ready[i]    <= 1'b0;
          inflight[i] <= 1'b0;
        end
        if (remove)
          older[i][done_index] <= 1'b0;

        if (alloc && alloc_index == IW'(i)) begin
          valid[i]    <= 1'b1;
          ready[i]    <= 1'b0;
          inflight[i] <= 1'b0;
          older[i]    <= same_conn & ~(remove ? (DEPTH'(1) << done_index) : '0);
        end
      end
    end
  end

endmodule
