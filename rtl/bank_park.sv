// ----------------------------------------------------------------------
// bank_park.sv  Park queue of one context bank
// ----------------------------------------------------------------------
module bank_park #(
  parameter int DEPTH = 4,
  parameter int CW    = 8,
  parameter int DW    = 128,
  parameter int HW    = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_en,

  // new entry from B2
  input  logic                       alloc,
  input  logic [CW-1:0]              alloc_conn,
  input  logic [DW-1:0]              alloc_data,
  input  logic                       alloc_first,

  // request refused behind the youngest entry of alloc_conn
  input  logic                       refuse,

  // connection whose parking condition may have ended
  input  logic                       wake,
  input  logic [CW-1:0]              wake_conn,
  input  logic                       wake_first,

  // low bits of the connections whose events hold back later ones
  input  logic [2:0]                 hold_valid,
  input  logic [2:0][HW-1:0]         hold_conn,

  // entry issued at B0, then left or kept at B2
  input  logic                       issue,
  input  logic [$clog2(DEPTH)-1:0]   issue_index,
  input  logic                       keep,
  input  logic                       remove,
  input  logic [$clog2(DEPTH)-1:0]   done_index,

  output logic                       select_valid,
  output logic [$clog2(DEPTH)-1:0]   select_index,
  output logic [CW-1:0]              select_conn,
  output logic [DW-1:0]              select_data,

  // read of an entry in B2
  input  logic [$clog2(DEPTH)-1:0]   read_index,
  output logic [DW-1:0]              read_data,

  output logic [DEPTH-1:0]           oldest,
  output logic [DEPTH-1:0]           last,
  output logic [DEPTH-1:0]           flagged,
  output logic [$clog2(DEPTH+1)-1:0] count,

  // entries of alloc_conn, from flops
  output logic                       conn_parked,
  output logic                       conn_refused
);

  localparam int IW = $clog2(DEPTH);

  logic             valid    [DEPTH];
  logic             ready    [DEPTH];
  logic             inflight [DEPTH];
  logic [DEPTH-1:0] older    [DEPTH];
  logic [CW-1:0]    conn     [DEPTH];
  logic             first    [DEPTH];
  logic             flag     [DEPTH];
  logic [DW-1:0]    data     [DEPTH];

  logic [DEPTH-1:0] same_conn;
  logic [DEPTH-1:0] woken;
  logic [DEPTH-1:0] held;
  logic [IW-1:0]    alloc_index;
  logic [DEPTH-1:0] eligible;

  // Same-connection entries of a new request and of a wake. A first
  // packet is woken only when it can take a ring slot, so an entry kept for
  // a full ring is not woken again by its own write.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      same_conn[i] = valid[i] && conn[i] == alloc_conn;
      woken[i]     = wake && valid[i] && conn[i] == wake_conn && (wake_first || !first[i]);
      held[i]      = 1'b0;
      for (int k = 0; k < 3; k++)
        if (hold_valid[k] && conn[i][HW-1:0] == hold_conn[k])
          held[i] = 1'b1;
    end
  end

  always_comb begin
    alloc_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--)
      if (!valid[i])
        alloc_index = IW'(i);
  end

  // An entry may issue when every older entry of its connection is in
  // flight ahead of it, so a connection's entries stream in order. Each
  // entry is checked against the held connections on its own, so that the
  // select passes over a held entry to the next one.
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
      eligible[i] = valid[i] && ready[i] && !inflight[i] && !blocked && !held[i];
      oldest[i]   = older[i] == '0;
      last[i]     = !younger;
      flagged[i]  = flag[i];
    end
  end

  // Only B2 allocates, removes and flags, so these are current for the
  // event in B2.
  always_comb begin
    conn_parked  = 1'b0;
    conn_refused = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (same_conn[i])
        conn_parked = 1'b1;
      if (same_conn[i] && last[i] && flag[i])
        conn_refused = 1'b1;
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

  assign select_conn = conn[select_index];
  assign select_data = data[select_index];
  assign read_data   = data[read_index];

  // Every entry changes only with an allocation, a wake, an issue or a
  // decision at B2, so the queue takes its clock from a gate that opens on
  // these and in reset.
  logic park_clk;

  clock_gate u_park_gate (
    .clk     (clk),
    .en      (rst || alloc || wake || issue || keep || remove || refuse),
    .test_en (test_en),
    .gclk    (park_clk)
  );

  // Entry data
  always_ff @(posedge park_clk) begin
    if (alloc) begin
      conn[alloc_index]  <= alloc_conn;
      first[alloc_index] <= alloc_first;
      data[alloc_index]  <= alloc_data;
    end
  end

  // Entry control
  always_ff @(posedge park_clk) begin
    if (rst) begin
      count <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        valid[i]    <= 1'b0;
        ready[i]    <= 1'b0;
        inflight[i] <= 1'b0;
        flag[i]     <= 1'b0;
        older[i]    <= '0;
      end
    end else begin
      count <= count + ($clog2(DEPTH+1))'(alloc) - ($clog2(DEPTH+1))'(remove);
      for (int i = 0; i < DEPTH; i++) begin
        if (woken[i])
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
        if (refuse && same_conn[i] && last[i])
          flag[i] <= 1'b1;

        if (alloc && alloc_index == IW'(i)) begin
          valid[i]    <= 1'b1;
          ready[i]    <= 1'b0;
          inflight[i] <= 1'b0;
          flag[i]     <= 1'b0;
          older[i]    <= same_conn & ~(remove ? (DEPTH'(1) << done_index) : '0);
        end
      end
    end
  end

endmodule
