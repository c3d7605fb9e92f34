// ----------------------------------------------------------------------
// courser_rtx.sv  Retransmission engine top level
// ----------------------------------------------------------------------
module courser_rtx
  import courser_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,

  // North edge
  input  logic          req_valid,
  output logic          req_ready,
  input  logic [191:0]  req_data,
  output logic          hdr_valid,
  input  logic          hdr_ready,
  output logic [255:0]  hdr_data,

  // South edge
  input  logic          ack_valid,
  output logic          ack_ready,
  input  logic [63:0]   ack_data,
  output logic          cpl_valid,
  input  logic          cpl_ready,
  output logic [63:0]   cpl_data,

  // West edge
  input  logic          ahb_hsel,
  input  logic [31:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp,

  // East edge
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  localparam int PAIRS = BANKS / 2;
  localparam int VW    = $clog2(512 / BANKS);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ====================================================================
  // Resets
  // ====================================================================
  logic rst;
  logic hrst;
  logic core_released;

  reset_sync u_rst_core (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst),
    .released  (core_released)
  );

  reset_sync u_rst_fabric (
    .clk       (hclk),
    .arst_n    (hresetn),
    .scan_mode (scan_mode),
    .rst       (hrst),
    .released  ()
  );

  // Port handshakes in reset
  // The synchronizer's last stage clears with the reset pin, so these masks
  // stop a transfer at the first edge of a reset, before the synchronous
  // resets of the ready and valid registers have acted.
  logic req_ready_q;
  logic ack_ready_q;
  logic hdr_valid_q;
  logic cpl_valid_q;

  assign req_ready = req_ready_q && core_released;
  assign ack_ready = ack_ready_q && core_released;
  assign hdr_valid = hdr_valid_q && core_released;
  assign cpl_valid = cpl_valid_q && core_released;

  // ====================================================================
  // Initialization (free branch)
  // ====================================================================
  // The gates stay forced open one cycle past init_done, so the units that
  // read it see it rise before their clocks may stop.
  logic [BANKS-1:0] bank_init_done;
  logic             init_done;
  logic             init_held;
  logic             force_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_done <= 1'b0;
      init_held <= 1'b0;
    end else begin
      init_done <= &bank_init_done;
      init_held <= init_done;
    end
  end

  assign force_open = rst || !init_held;

  // ====================================================================
  // Nets between the units
  // ====================================================================
  // Intakes
  logic              req_seen;
  logic [BANKS-1:0]  req_ev_valid;
  req_event_t        req_ev;
  logic [BANKS-1:0]  req_pop;
  logic              ack_seen;
  logic [BANKS-1:0]  ack_ev_valid;
  ack_event_t        ack_ev;
  logic [BANKS-1:0]  ack_pop;

  // Regenerator
  logic              rewind_valid;
  lane_item_t        rewind_item;
  logic              record_valid;
  lane_item_t        record_item;
  logic [BANKS-1:0]  rewind_credit;
  logic [BANKS-1:0]  regen_valid;
  regen_req_t        regen_req;
  logic [BANKS-1:0]  regen_pop;
  logic              replay_valid;
  logic              replay_ready;
  hdr_word_t         replay_hdr;
  logic              replay_last;
  logic              last_loaded;
  logic [CONN_W-1:0] last_conn;
  logic              regen_busy;

  // Configuration and crossing
  logic              cmd_req;
  logic              cmd_write;
  logic [7:0]        cmd_addr;
  logic [31:0]       cmd_wdata;
  logic              cmd_ack;
  logic [31:0]       rsp_rdata;
  logic              rsp_error;
  logic              core_ready;
  logic              cmd_seen;
  logic [BANKS-1:0]  cfg_valid;
  cfg_req_t          cfg_req;
  logic              cfg_rsp_valid;
  cfg_rsp_t          cfg_rsp;
  logic [15:0]       sweep_interval;

  // Timer sweep
  logic              visit_valid;
  logic [VW-1:0]     visit_word;
  logic [TIME_W-1:0] time_base;
  logic              any_armed;

  // Merges
  logic [PAIRS-1:0]       lane_valid;
  lane_item_t [PAIRS-1:0] lane_item;
  logic [PAIRS-1:0]       lane_pop;
  logic [PAIRS-1:0]       cpl_lane_valid;
  cpl_item_t [PAIRS-1:0]  cpl_lane_item;
  logic [PAIRS-1:0]       cpl_lane_pop;
  logic                   hdr_busy;
  logic                   cpl_busy;

  // Banks
  logic [BANKS-1:0]                   bank_req_valid;
  req_event_t [BANKS-1:0]             bank_req_event;
  logic [BANKS-1:0]                   bank_req_pop;
  logic [BANKS-1:0]                   bank_ack_valid;
  ack_event_t [BANKS-1:0]             bank_ack_event;
  logic [BANKS-1:0]                   bank_ack_pop;
  logic [BANKS-1:0]                   bank_regen_valid;
  regen_req_t [BANKS-1:0]             bank_regen_req;
  logic [BANKS-1:0]                   bank_regen_pop;
  logic [BANKS-1:0]                   bank_rewind_credit;
  logic [BANKS-1:0]                   bank_cfg_valid;
  cfg_req_t [BANKS-1:0]               bank_cfg_req;
  logic [BANKS-1:0]                   bank_cfg_rsp_valid;
  cfg_rsp_t [BANKS-1:0]               bank_cfg_rsp;
  logic [BANKS-1:0]                   bank_visit_valid;
  logic [BANKS-1:0][VW-1:0]           bank_visit_word;
  logic [BANKS-1:0][TIME_W-1:0]       bank_time_base;
  logic [BANKS-1:0]                   bank_timer_armed;
  logic [BANKS-1:0]                   bank_lane_valid;
  logic [BANKS-1:0]                   bank_lane_ready;
  lane_item_t [BANKS-1:0]             bank_lane_item;
  logic [BANKS-1:0]                   bank_cpl_valid;
  logic [BANKS-1:0]                   bank_cpl_ready;
  cpl_item_t [BANKS-1:0]              bank_cpl_item;
  logic [BANKS-1:0]                   bank_busy;

  // Crossbar
  logic [PAIRS-1:0]  rst_pair;
  logic              centre_wake;
  logic [PAIRS-1:0]  pair_wake;
  logic [BANKS-1:0]  bank_wake;

  // ====================================================================
  // Coarse clock gates beside the root
  // ====================================================================
  // Each gate opens one cycle ahead of the data bound for its unit, from a
  // registered valid at the edge, a crossbar stage, a busy unit or an armed
  // timer. Reset and initialization hold every gate open.
  logic              clk_req;
  logic              clk_ack;
  logic              clk_centre;
  logic [PAIRS-1:0]  clk_pair;
  logic [BANKS-1:0]  clk_bank;
  logic              clk_regen;
  logic              clk_hdr;
  logic              clk_cpl;
  logic              clk_sweep;
  logic              clk_csr;
  logic              en_req;
  logic              en_ack;
  logic              en_centre;
  logic [PAIRS-1:0]  en_pair;
  logic [BANKS-1:0]  en_bank;
  logic              en_regen;
  logic              en_hdr;
  logic              en_cpl;
  logic              en_sweep;
  logic              en_csr;
  logic              csr_busy;

  // Intakes, credit returns
  assign en_req = force_open || req_seen || (|req_pop);
  assign en_ack = force_open || ack_seen || (|ack_pop);

  // Crossbar centre, any traffic through the slice
  assign en_centre = force_open || centre_wake || req_seen || ack_seen ||
                     (|regen_valid) || (|rewind_credit) || (|cfg_valid) ||
                     visit_valid || hdr_busy || cpl_busy;

  // Pair stages and banks, from their crossbar stage or busy banks
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      en_pair[p] = force_open || rst_pair[p] || pair_wake[p] ||
                   bank_busy[2*p] || bank_busy[2*p+1];
    end
    for (int b = 0; b < BANKS; b++) begin
      en_bank[b] = force_open || rst_pair[b/2] || bank_wake[b] || bank_busy[b];
    end
  end

  // Regenerator, merges, sweep and configuration
  assign en_regen = force_open || regen_busy || rewind_valid || record_valid || (|regen_pop);
  assign en_hdr   = force_open || hdr_busy || (|lane_valid) || replay_valid;
  assign en_cpl   = force_open || cpl_busy || (|cpl_lane_valid);
  assign en_sweep = force_open || any_armed || visit_valid;
  assign en_csr   = force_open || cmd_seen || cmd_ack || csr_busy;

  clock_gate u_gate_req (
    .clk     (clk),
    .en      (en_req),
    .test_en (scan_en),
    .gclk    (clk_req)
  );

  clock_gate u_gate_ack (
    .clk     (clk),
    .en      (en_ack),
    .test_en (scan_en),
    .gclk    (clk_ack)
  );

  clock_gate u_gate_centre (
    .clk     (clk),
    .en      (en_centre),
    .test_en (scan_en),
    .gclk    (clk_centre)
  );

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair_gate
    clock_gate u_gate_pair (
      .clk     (clk),
      .en      (en_pair[p]),
      .test_en (scan_en),
      .gclk    (clk_pair[p])
    );
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_gate
    clock_gate u_gate_bank (
      .clk     (clk),
      .en      (en_bank[b]),
      .test_en (scan_en),
      .gclk    (clk_bank[b])
    );
  end

  clock_gate u_gate_regen (
    .clk     (clk),
    .en      (en_regen),
    .test_en (scan_en),
    .gclk    (clk_regen)
  );

  clock_gate u_gate_hdr (
    .clk     (clk),
    .en      (en_hdr),
    .test_en (scan_en),
    .gclk    (clk_hdr)
  );

  clock_gate u_gate_cpl (
    .clk     (clk),
    .en      (en_cpl),
    .test_en (scan_en),
    .gclk    (clk_cpl)
  );

  clock_gate u_gate_sweep (
    .clk     (clk),
    .en      (en_sweep),
    .test_en (scan_en),
    .gclk    (clk_sweep)
  );

  clock_gate u_gate_csr (
    .clk     (clk),
    .en      (en_csr),
    .test_en (scan_en),
    .gclk    (clk_csr)
  );

  // ====================================================================
  // Intakes
  // ====================================================================
  req_intake #(
    .BANKS (BANKS)
  ) u_req_intake (
    .clk_free  (clk),
    .clk       (clk_req),
    .rst       (rst),
    .req_valid (req_valid),
    .req_ready (req_ready_q),
    .req_data  (req_data),
    .init_done (init_done),
    .req_seen  (req_seen),
    .ev_valid  (req_ev_valid),
    .ev        (req_ev),
    .ev_pop    (req_pop)
  );

  ack_intake #(
    .BANKS (BANKS)
  ) u_ack_intake (
    .clk_free  (clk),
    .clk       (clk_ack),
    .rst       (rst),
    .ack_valid (ack_valid),
    .ack_ready (ack_ready_q),
    .ack_data  (ack_data),
    .init_done (init_done),
    .ack_seen  (ack_seen),
    .ev_valid  (ack_ev_valid),
    .ev        (ack_ev),
    .ev_pop    (ack_pop)
  );

  // ====================================================================
  // Event crossbar
  // ====================================================================
  event_xbar #(
    .BANKS (BANKS)
  ) u_xbar (
    .clk_centre         (clk_centre),
    .clk_pair           (clk_pair),
    .rst                (rst),
    .rst_pair           (rst_pair),
    .req_valid          (req_ev_valid),
    .req_event          (req_ev),
    .req_pop            (req_pop),
    .ack_valid          (ack_ev_valid),
    .ack_event          (ack_ev),
    .ack_pop            (ack_pop),
    .regen_valid        (regen_valid),
    .regen_req          (regen_req),
    .regen_pop          (regen_pop),
    .rewind_credit      (rewind_credit),
    .cfg_valid          (cfg_valid),
    .cfg_req            (cfg_req),
    .cfg_rsp_valid      (cfg_rsp_valid),
    .cfg_rsp            (cfg_rsp),
    .visit_valid        (visit_valid),
    .visit_word         (visit_word),
    .time_base          (time_base),
    .any_armed          (any_armed),
    .lane_valid         (lane_valid),
    .lane_item          (lane_item),
    .lane_pop           (lane_pop),
    .cpl_valid          (cpl_lane_valid),
    .cpl_item           (cpl_lane_item),
    .cpl_pop            (cpl_lane_pop),
    .bank_req_valid     (bank_req_valid),
    .bank_req_event     (bank_req_event),
    .bank_req_pop       (bank_req_pop),
    .bank_ack_valid     (bank_ack_valid),
    .bank_ack_event     (bank_ack_event),
    .bank_ack_pop       (bank_ack_pop),
    .bank_regen_valid   (bank_regen_valid),
    .bank_regen_req     (bank_regen_req),
    .bank_regen_pop     (bank_regen_pop),
    .bank_rewind_credit (bank_rewind_credit),
    .bank_cfg_valid     (bank_cfg_valid),
    .bank_cfg_req       (bank_cfg_req),
    .bank_cfg_rsp_valid (bank_cfg_rsp_valid),
    .bank_cfg_rsp       (bank_cfg_rsp),
    .bank_visit_valid   (bank_visit_valid),
    .bank_visit_word    (bank_visit_word),
    .bank_time_base     (bank_time_base),
    .bank_timer_armed   (bank_timer_armed),
    .bank_lane_valid    (bank_lane_valid),
    .bank_lane_ready    (bank_lane_ready),
    .bank_lane_item     (bank_lane_item),
    .bank_cpl_valid     (bank_cpl_valid),
    .bank_cpl_ready     (bank_cpl_ready),
    .bank_cpl_item      (bank_cpl_item),
    .centre_wake        (centre_wake),
    .pair_wake          (pair_wake),
    .bank_wake          (bank_wake)
  );

  // ====================================================================
  // Context banks
  // ====================================================================
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ctx_bank #(
      .BANKS   (BANKS),
      .BANK_ID (b)
    ) u_bank (
      .clk           (clk_bank[b]),
      .rst           (rst_pair[b/2]),
      .scan_en       (scan_en),
      .req_valid     (bank_req_valid[b]),
      .req_event     (bank_req_event[b]),
      .req_pop       (bank_req_pop[b]),
      .ack_valid     (bank_ack_valid[b]),
      .ack_event     (bank_ack_event[b]),
      .ack_pop       (bank_ack_pop[b]),
      .regen_valid   (bank_regen_valid[b]),
      .regen_req     (bank_regen_req[b]),
      .regen_pop     (bank_regen_pop[b]),
      .rewind_credit (bank_rewind_credit[b]),
      .cfg_valid     (bank_cfg_valid[b]),
      .cfg_req       (bank_cfg_req[b]),
      .cfg_rsp_valid (bank_cfg_rsp_valid[b]),
      .cfg_rsp       (bank_cfg_rsp[b]),
      .visit_valid   (bank_visit_valid[b]),
      .visit_word    (bank_visit_word[b]),
      .time_base     (bank_time_base[b]),
      .timer_armed   (bank_timer_armed[b]),
      .lane_valid    (bank_lane_valid[b]),
      .lane_ready    (bank_lane_ready[b]),
      .lane_item     (bank_lane_item[b]),
      .cpl_valid     (bank_cpl_valid[b]),
      .cpl_ready     (bank_cpl_ready[b]),
      .cpl_item      (bank_cpl_item[b]),
      .busy          (bank_busy[b]),
      .init_done     (bank_init_done[b])
    );
  end

  // ====================================================================
  // Regenerator and output merges
  // ====================================================================
  regenerator #(
    .BANKS (BANKS)
  ) u_regen (
    .clk           (clk_regen),
    .rst           (rst),
    .rewind_valid  (rewind_valid),
    .rewind_item   (rewind_item),
    .record_valid  (record_valid),
    .record_item   (record_item),
    .rewind_credit (rewind_credit),
    .regen_valid   (regen_valid),
    .regen_req     (regen_req),
    .regen_pop     (regen_pop),
    .replay_valid  (replay_valid),
    .replay_ready  (replay_ready),
    .replay_hdr    (replay_hdr),
    .replay_last   (replay_last),
    .last_loaded   (last_loaded),
    .last_conn     (last_conn),
    .busy          (regen_busy)
  );

  hdr_merge #(
    .BANKS (BANKS)
  ) u_hdr_merge (
    .clk          (clk_hdr),
    .rst          (rst),
    .lane_valid   (lane_valid),
    .lane_item    (lane_item),
    .lane_pop     (lane_pop),
    .replay_valid (replay_valid),
    .replay_ready (replay_ready),
    .replay_hdr   (replay_hdr),
    .replay_last  (replay_last),
    .last_loaded  (last_loaded),
    .last_conn    (last_conn),
    .rewind_valid (rewind_valid),
    .rewind_item  (rewind_item),
    .record_valid (record_valid),
    .record_item  (record_item),
    .hdr_valid    (hdr_valid_q),
    .hdr_ready    (hdr_ready),
    .hdr_data     (hdr_data),
    .busy         (hdr_busy)
  );

  cpl_merge #(
    .BANKS (BANKS)
  ) u_cpl_merge (
    .clk        (clk_cpl),
    .rst        (rst),
    .lane_valid (cpl_lane_valid),
    .lane_item  (cpl_lane_item),
    .lane_pop   (cpl_lane_pop),
    .cpl_valid  (cpl_valid_q),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data),
    .busy       (cpl_busy)
  );

  // ====================================================================
  // Timer sweep
  // ====================================================================
  timer_sweep #(
    .BANKS (BANKS)
  ) u_sweep (
    .clk            (clk_sweep),
    .rst            (rst),
    .sweep_interval (sweep_interval),
    .any_armed      (any_armed),
    .visit_valid    (visit_valid),
    .visit_word     (visit_word),
    .time_base      (time_base)
  );

  // ====================================================================
  // Registers and the fabric-clock crossing
  // ====================================================================
  ahb_slave u_ahb (
    .hclk             (hclk),
    .rst              (hrst),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .cmd_req          (cmd_req),
    .cmd_write        (cmd_write),
    .cmd_addr         (cmd_addr),
    .cmd_wdata        (cmd_wdata),
    .cmd_ack_async    (cmd_ack),
    .rsp_rdata_async  (rsp_rdata),
    .rsp_error_async  (rsp_error),
    .core_ready_async (core_ready)
  );

  // A command opens the configuration unit's gate; the unit keeps its own
  // synchronizer, which runs only behind that gate.
  sync_cell u_cmd_seen (
    .clk (clk),
    .rst (rst),
    .d   (cmd_req),
    .q   (cmd_seen)
  );

  csr #(
    .BANKS (BANKS)
  ) u_csr (
    .clk            (clk_csr),
    .rst            (rst),
    .init_done      (init_done),
    .cmd_req_async  (cmd_req),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .cmd_ack        (cmd_ack),
    .rsp_rdata      (rsp_rdata),
    .rsp_error      (rsp_error),
    .core_ready     (core_ready),
    .cfg_valid      (cfg_valid),
    .cfg_req        (cfg_req),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp        (cfg_rsp),
    .sweep_interval (sweep_interval),
    .busy           (csr_busy)
  );

endmodule
