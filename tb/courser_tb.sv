// ----------------------------------------------------------------------
// courser_tb.sv  Self-checking top-level testbench
// ----------------------------------------------------------------------
module courser_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import courser_pkg::*;
  import courser_ref_pkg::*;
  import courser_stimulus_pkg::*;

  // ====================================================================
  // Register map
  // ====================================================================
  localparam logic [31:0] REG_ID       = 32'h00;
  localparam logic [31:0] REG_STATUS   = 32'h04;
  localparam logic [31:0] REG_SWEEP    = 32'h08;
  localparam logic [31:0] REG_PSN      = 32'h10;
  localparam logic [31:0] REG_PARAMS   = 32'h14;
  localparam logic [31:0] REG_COMMAND  = 32'h18;
  localparam logic [31:0] REG_STATE_LO = 32'h20;
  localparam logic [31:0] REG_STATE_HI = 32'h24;
  localparam logic [31:0] REG_TIMER    = 32'h28;
  localparam logic [31:0] ID_VALUE     = 32'h4352_5801;

  // Connections b, b + 8, b + 16 ... share a bank for any accepted bank count
  // (4 or 8), so bank b here is bank b modulo the design's count.
  localparam int BANK_COUNT = 8;

  // Bank count of the design. Without the macro it keeps its default of four.
`ifdef BANKS
  localparam int DESIGN_BANKS = `BANKS;
`else
  localparam int DESIGN_BANKS = 4;
`endif

  // Timer visits in a tick, SWEEP after reset, and the initialization window
  localparam int TICK_VISITS  = 512 / DESIGN_BANKS;
  localparam int SWEEP_RESET  = 8 * DESIGN_BANKS;
  localparam int INIT_MIN     = DESIGN_BANKS == 8 ? 128 : 256;
  localparam int INIT_MAX     = DESIGN_BANKS == 8 ? 160 : 300;

  // ====================================================================
  // Clocks, resets and ports
  // ====================================================================
  real          clk_period;
  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         hresetn;

  logic         req_valid;
  logic         req_ready;
  logic [191:0] req_data;
  logic         hdr_valid;
  logic         hdr_ready;
  logic [255:0] hdr_data;
  logic         ack_valid;
  logic         ack_ready;
  logic [63:0]  ack_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [63:0]  cpl_data;

  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // One slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // An eight-bank build defines BANKS (Verilator -DBANKS=8). Netlists have
  // no parameter, so the default build passes none.
  courser_rtx
`ifdef BANKS
    #(.BANKS(`BANKS))
`endif
    dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .ack_valid     (ack_valid),
    .ack_ready     (ack_ready),
    .ack_data      (ack_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ====================================================================
  // Bench state
  // ====================================================================
  courser_ref       model;
  int               earlier_errors;
  string            test_name;
  longint           cycle;
  longint           cycle_limit;
  bit               finished;

  // Reset tracking
  bit               reset_seen;
  bit               core_in_reset;
  longint           reset_edge;
  longint           release_edge;
  bit               req_up;
  bit               ack_up;
  bit               check_init_window;
  bit               hclk_reset_seen;

  // Debug trace
  int               trace_conn;
  logic             trace_req_ready;
  logic             trace_ack_ready;

  // Output hold checks
  bit               hdr_waiting;
  logic [255:0]     hdr_waiting_data;
  bit               cpl_waiting;
  logic [63:0]      cpl_waiting_data;

  // Stimulus and measured transfers
  courser_stimulus  stim;
  longint           last_req_cycle[CONNS];
  longint           arm_cycle[CONNS];
  longint           last_ack_cycle[CONNS];
  int               replayed_headers[CONNS];
  int               requests_taken[CONNS];

  // Output readies
  int               hdr_mode;
  int               cpl_mode;
  int unsigned      hdr_ready_rate;
  int unsigned      cpl_ready_rate;
  int               hdr_burst_left;
  int               cpl_burst_left;

  // Measurement window
  bit               window_active;
  longint           window_requests;
  longint           window_acks;
  longint           window_ready_drops;
  bit               idle_active;
  logic [511:0]     idle_outputs;
  longint           req_ready_low_cycles;
  longint           ack_ready_low_cycles;
  longint           req_low_run;
  longint           req_low_longest;

  // Closed and reopened connection of the trail run
  int               trail_conn;
  longint           trail_close_cycle;
  longint           trail_open_cycle;
  longint           trail_refuse_cycle;
  longint           trail_resume_cycle;
  logic [15:0]      trail_old_wr;
  bit               trail_first_seen;
  hdr_word_t        trail_first;
  int               trail_old_headers;
  int               trail_late_refusals;

  // Registers as last written
  bit               regs_known;
  logic [31:0]      reg_psn;
  logic [31:0]      reg_params;
  int               opened[$];
  bit               reading;

  // ====================================================================
  // Clock generation
  // ====================================================================
  task automatic run_clk();
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  endtask

  // The fabric clock wanders by up to 2.5% a period around 2.0 ns, so its
  // phase against clk takes every value during a run.
  // The fabric clock draws from its own generator, so that the stimulus does
  // not depend on how a simulator orders events of the two clocks.
  int unsigned hclk_state;

  function automatic int unsigned hclk_draw(int unsigned limit);
    hclk_state = hclk_state * 32'd1664525 + 32'd1013904223;
    return (hclk_state >> 8) % limit;
  endfunction

  process hclk_process;

  task automatic run_hclk();
    real period;
    hclk_process = process::self();
    #(0.137 + hclk_draw(1800) / 1000.0);
    forever begin
      period = 1.95 + hclk_draw(101) / 1000.0;
      hclk = 1'b1;
      #(period / 2.0);
      hclk = 1'b0;
      #(period / 2.0);
    end
  endtask

  // ====================================================================
  // Checks that end the run
  // ====================================================================
  function automatic void fail(string text);
    model.fail(text);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    model.final_check();
    $display("SUMMARY cycles %0d requests %0d headers %0d replayed %0d notices %0d completions %0d ignored acks %0d",
             cycle, model.requests, model.headers_new, model.headers_replayed, model.notices,
             model.completions, model.acks_ignored);
    if (earlier_errors + model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches in %s", earlier_errors + model.errors, test_name);
      $error("%s failed", test_name);
    end
    $finish;
  endtask

  task automatic abort_run(string text);
    if (finished)
      return;
    fail(text);
    finished = 1;
    $display("BENCH FAIL %0d mismatches in %s", earlier_errors + model.errors, test_name);
    $error("%s failed", test_name);
    $finish;
  endtask

  // ====================================================================
  // Work at every clk edge
  // ====================================================================
  // Headers still to leave for requests taken, refused or under way
  function automatic int headers_due();
    int count;
    count = 0;
    foreach (model.conns[i])
      count += model.conns[i].pending_headers() + model.conns[i].resend.size() + stim.gen_left[i];
    return count + int'(req_valid === 1'b1);
  endfunction

  function automatic string held_list();
    string text;
    text = "";
    foreach (model.conns[i])
      if (model.conns[i].held)
        text = {text, $sformatf(" %0d", i)};
    return text == "" ? " none" : text;
  endfunction

  function automatic logic [511:0] output_snapshot();
    return 512'({req_ready, ack_ready, hdr_valid, cpl_valid, hdr_data, cpl_data,
                 ahb_hreadyout, ahb_hresp, ahb_hrdata, scan_out});
  endfunction

  task automatic edge_work();
    bit req_xfer;
    bit ack_xfer;
    bit hdr_xfer;
    bit cpl_xfer;
    bit reset_now;
    req_word_t request;
    ack_word_t acknowledgment;

    cycle++;
    model.cycle = cycle;
    stim.cycle = cycle;
    reset_now = 0;

    // Core reset: outputs are judged from the edge after the first low edge.
    if (rst_n !== 1'b1) begin
      if (!core_in_reset) begin
        reset_now = 1;
        reset_edge = cycle;
      end
      core_in_reset = 1;
      reset_seen = 1;
      req_up = 0;
      ack_up = 0;
    end else if (core_in_reset) begin
      core_in_reset = 0;
      release_edge = cycle;
      check_init_window = 1;
    end

    // Initialization ends in a fixed window after rst_n rises.
    if (!core_in_reset && reset_seen) begin
      if (!req_up && req_ready === 1'b1) begin
        req_up = 1;
        if (check_init_window && (cycle - release_edge < INIT_MIN || cycle - release_edge > INIT_MAX))
          fail($sformatf("req_ready rose %0d cycles after rst_n rose", cycle - release_edge));
      end
      if (!ack_up && ack_ready === 1'b1) begin
        ack_up = 1;
        if (check_init_window && (cycle - release_edge < INIT_MIN || cycle - release_edge > INIT_MAX))
          fail($sformatf("ack_ready rose %0d cycles after rst_n rose", cycle - release_edge));
      end
    end

    if (reset_seen && cycle > reset_edge) begin
      if ($isunknown({req_ready, ack_ready, hdr_valid, cpl_valid}))
        fail($sformatf("control output unknown: req_ready %b ack_ready %b hdr_valid %b cpl_valid %b",
                       req_ready, ack_ready, hdr_valid, cpl_valid));
      if (hdr_valid === 1'b1 && $isunknown(hdr_data))
        fail("hdr_data unknown while valid");
      if (cpl_valid === 1'b1 && $isunknown(cpl_data))
        fail("cpl_data unknown while valid");
      if (!req_up && req_ready !== 1'b0)
        fail("req_ready high during reset or initialization");
      if (!ack_up && ack_ready !== 1'b0)
        fail("ack_ready high during reset or initialization");
      if ((!req_up || !ack_up) && (hdr_valid !== 1'b0 || cpl_valid !== 1'b0))
        fail("output valid during reset or initialization");
    end

    req_xfer = req_valid === 1'b1 && req_ready === 1'b1;
    ack_xfer = ack_valid === 1'b1 && ack_ready === 1'b1;
    hdr_xfer = hdr_valid === 1'b1 && hdr_ready === 1'b1;
    cpl_xfer = cpl_valid === 1'b1 && cpl_ready === 1'b1;

    // An offered output stays offered and unchanged until it transfers.
    if (!core_in_reset) begin
      if (hdr_waiting && (hdr_valid !== 1'b1 || hdr_data !== hdr_waiting_data))
        fail($sformatf("header withdrawn or changed before its transfer: was %s",
                       header_text(hdr_waiting_data)));
      if (cpl_waiting && (cpl_valid !== 1'b1 || cpl_data !== cpl_waiting_data))
        fail($sformatf("completion withdrawn or changed before its transfer: was %s",
                       completion_text(cpl_waiting_data)));
    end
    hdr_waiting = !reset_now && !core_in_reset && hdr_valid === 1'b1 && !hdr_xfer;
    hdr_waiting_data = hdr_data;
    cpl_waiting = !reset_now && !core_in_reset && cpl_valid === 1'b1 && !cpl_xfer;
    cpl_waiting_data = cpl_data;

    // Trace of one connection and of the readies, for debugging
    if (trace_conn >= 0) begin
      if (req_xfer && int'(req_data[153:144]) == trace_conn)
        $display("TRACE %0d req  %h", cycle, req_data);
      if (ack_xfer && int'(ack_data[41:32]) == trace_conn)
        $display("TRACE %0d ack  %h", cycle, ack_data);
      if (hdr_xfer && int'(hdr_data[153:144]) == trace_conn)
        $display("TRACE %0d hdr  %s", cycle, header_text(hdr_data));
      if (cpl_xfer && int'(cpl_data[25:16]) == trace_conn)
        $display("TRACE %0d cpl  %s", cycle, completion_text(cpl_data));
      if (req_ready !== trace_req_ready || ack_ready !== trace_ack_ready)
        $display("TRACE %0d req_ready %b ack_ready %b", cycle, req_ready, ack_ready);
      trace_req_ready = req_ready;
      trace_ack_ready = ack_ready;
    end

    // Trail run: the reopened connection's headers and late refusals
    if (trail_conn >= 0) begin
      if (req_xfer && int'(req_data[153:144]) == trail_conn && resume_of(req_data))
        trail_resume_cycle = cycle;
      if (hdr_xfer && int'(hdr_data[153:144]) == trail_conn) begin
        if (hdr_data[161:160] == 2'(REFUSE_NOTICE)) begin
          trail_refuse_cycle = cycle;
          if (trail_close_cycle >= 0)
            trail_late_refusals++;
        end
        if (hdr_data[161:160] == 2'(NOTICE_PACKET) && !hdr_data[162] && trail_open_cycle >= 0) begin
          if (!trail_first_seen)
            trail_first = hdr_data;
          trail_first_seen = 1;
          if (hdr_data[143:128] == trail_old_wr)
            trail_old_headers++;
        end
      end
    end

    // Transfers into the model, inputs first
    if (req_xfer) begin
      if (model.conns[req_data[153:144]].outstanding() == 0)
        arm_cycle[req_data[153:144]] = cycle;
      model.request(req_data, stim.req_from_resend);
      requests_taken[req_data[153:144]]++;
      last_req_cycle[req_data[153:144]] = cycle;
    end
    if (ack_xfer) begin
      acknowledgment = ack_data;
      void'(model.ack(acknowledgment));
      last_ack_cycle[acknowledgment.conn] = cycle;
      if (stim.ack_from_script && stim.ack_measure) begin
        model.probe_conn = int'(acknowledgment.conn);
        model.probe_cycle = cycle;
        model.probe_latency = -1;
      end
    end
    if (hdr_xfer) begin
      model.header(hdr_data);
      if (hdr_data[161:160] == 2'(REFUSE_NOTICE))
        stim.refused(int'(hdr_data[153:144]));
      if (hdr_data[161:160] == 2'(NOTICE_PACKET) && hdr_data[162])
        replayed_headers[hdr_data[153:144]]++;
      else if (hdr_data[161:160] == 2'(NOTICE_PACKET))
        stim.header_sent(int'(hdr_data[153:144]), hdr_data[119:96]);
    end
    if (cpl_xfer)
      model.completion(cpl_data);
    if (reset_now) begin
      model.core_reset();
      foreach (stim.gen_left[i])
        stim.gen_left[i] = 0;
      stim.resend_conns.delete();
      regs_known = 0;
    end

    // Measurement window
    if (window_active) begin
      if (req_xfer)
        window_requests++;
      if (ack_xfer)
        window_acks++;
      if (req_ready !== 1'b1 || ack_ready !== 1'b1) begin
        if (window_ready_drops == 0)
          fail($sformatf("ready fell in the measurement window: req_ready %b ack_ready %b, held connections: %s",
                         req_ready, ack_ready, held_list()));
        window_ready_drops++;
      end
    end
    if (req_up && req_ready !== 1'b1) begin
      req_ready_low_cycles++;
      req_low_run++;
      if (req_low_run > req_low_longest)
        req_low_longest = req_low_run;
    end else begin
      req_low_run = 0;
    end
    if (ack_up && ack_ready !== 1'b1)
      ack_ready_low_cycles++;
    if (idle_active && output_snapshot() !== idle_outputs) begin
      fail("output activity in the idle window");
      idle_outputs = output_snapshot();
    end

    // Next offers
    if (req_xfer && stim.req_from_script)
      stim.last_script_req = cycle;
    if (!(req_valid === 1'b1 && !req_xfer)) begin
      if (stim.next_request(request)) begin
        req_valid <= 1'b1;
        req_data <= request;
      end else begin
        req_valid <= 1'b0;
        req_data <= '0;
      end
    end
    if (ack_xfer && stim.ack_from_script)
      stim.last_script_ack = cycle;
    if (!(ack_valid === 1'b1 && !ack_xfer)) begin
      if (stim.next_ack(acknowledgment)) begin
        ack_valid <= 1'b1;
        ack_data <= acknowledgment;
      end else begin
        ack_valid <= 1'b0;
        ack_data <= '0;
      end
    end
    hdr_ready <= stim.pattern_ready(hdr_mode, hdr_ready_rate, hdr_burst_left, hdr_ready);
    cpl_ready <= stim.pattern_ready(cpl_mode, cpl_ready_rate, cpl_burst_left, cpl_ready);

    if (model.stop_requested)
      abort_run("too many mismatches");
    if (cycle > cycle_limit)
      abort_run($sformatf("watchdog: run still going at cycle %0d", cycle));
  endtask

  always @(posedge clk)
    if (!finished)
      edge_work();

  // ====================================================================
  // Fabric side checks
  // ====================================================================
  // The bus is judged at every hclk edge by what the slave drove at the
  // edge before. Edge n of a reset is the n-th edge with hresetn low, and
  // edge n of a release the n-th edge with it high again.
  int      hclk_reset_edges;
  int      hclk_release_edges;
  longint  hclk_edges;

  // Data phases as the bus shows them
  bit          bus_armed;
  bit          bus_shape_known;
  logic        bus_last_ready;
  logic        bus_last_resp;
  bit          bus_open;
  bit          bus_error_due;
  string       bus_open_what;
  int          bus_starts;
  int          bus_ends;
  bit          bus_end_error;
  logic [31:0] bus_end_data;

  function automatic void fabric_edge_checks();
    bit ready;
    bit error;
    if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
      fail($sformatf("AHB response unknown: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      return;
    end
    ready = ahb_hreadyout;
    error = ahb_hresp;

    // No wait state from the first edge of hresetn, and hreadyout high from
    // the second
    if (hclk_reset_edges == 2 && !ready && !error)
      fail("wait state after the first hclk edge of hresetn");
    if (hclk_reset_edges >= 3 && !ready && (hclk_reset_edges == 3 || bus_last_ready === 1'b1))
      fail($sformatf("ahb_hreadyout low after hclk edge %0d of hresetn", hclk_reset_edges - 1));

    // ERROR takes two cycles, hreadyout low in the first.
    if (bus_shape_known) begin
      if (bus_last_ready === 1'b0 && bus_last_resp === 1'b1 && !(ready && error))
        fail("ERROR response without its second cycle");
      if (ready && error && !(bus_last_ready === 1'b0 && bus_last_resp === 1'b1))
        fail("ERROR response without its first cycle");
    end

    // Data phases end, and begin, where hready is high.
    if (ready) begin
      if (bus_open) begin
        bus_ends++;
        bus_end_error = error;
        bus_end_data = ahb_hrdata;
        if (bus_error_due && !error)
          fail($sformatf("%s reported done", bus_open_what));
        bus_open = 0;
      end
      if (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1) begin
        bus_open = 1;
        bus_starts++;
        bus_error_due = hclk_reset_edges > 0 || hclk_release_edges == 1;
        bus_open_what = hclk_reset_edges > 0 ? "transfer started under hresetn" :
                                               "transfer in the first cycle after hresetn";
      end
    end else if (hclk_reset_edges == 1 && bus_open) begin
      bus_error_due = 1;
      bus_open_what = "transfer open when hresetn asserted";
    end
  endfunction

  always @(posedge hclk) begin
    hclk_edges++;
    if (hresetn !== 1'b1) begin
      hclk_reset_edges++;
      hclk_release_edges = 0;
      hclk_reset_seen = 1;
    end else begin
      hclk_reset_edges = 0;
      if (hclk_reset_seen)
        hclk_release_edges++;
    end

    // Any start state may show until the first edge of the first reset has
    // acted.
    if (hclk_reset_edges == 2)
      bus_armed = 1;
    if (bus_armed && !finished)
      fabric_edge_checks();
    bus_shape_known = bus_armed;
    bus_last_ready = ahb_hreadyout;
    bus_last_resp = ahb_hresp;
  end

  // ====================================================================
  // AHB-Lite master
  // ====================================================================
  localparam int AHB_DONE      = 0;
  localparam int AHB_ERROR     = 1;
  localparam int AHB_ABANDONED = 2;
  localparam int AHB_TIMEOUT   = 3;

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
  endtask

  // Next hclk edge, or the assertion of hresetn if that comes first
  task automatic ahb_next_edge(output bit reached);
    @(posedge hclk or negedge hresetn);
    reached = hresetn === 1'b1;
  endtask

  // Signals change 50 ps after an hclk edge. With align clear the address
  // phase is driven at once, so that it can meet the first edge after a reset.
  // As in AHB-Lite the master is reset by hresetn: it starts a transfer only
  // while hresetn is high and drops it to IDLE the moment hresetn asserts.
  task automatic ahb_execute(input bit write, input logic [31:0] address, input logic [31:0] data,
                              input logic [2:0] size, input bit align,
                              output logic [31:0] rdata, output int outcome);
    int waits;
    bit reached;
    rdata = '0;
    outcome = AHB_ABANDONED;
    if (hresetn !== 1'b1)
      wait (hresetn === 1'b1);
    if (align) begin
      ahb_next_edge(reached);
      #0.05;
      if (hresetn !== 1'b1)
        return;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    waits = 0;
    forever begin
      ahb_next_edge(reached);
      if (!reached) begin
        ahb_idle();
        return;
      end
      if (ahb_hreadyout === 1'b1)
        break;
      waits++;
      if (waits > 4000) begin
        fail($sformatf("AHB address phase at %02h never accepted", address));
        outcome = AHB_TIMEOUT;
        ahb_idle();
        return;
      end
    end
    #0.05;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'h0;
    waits = 0;
    forever begin
      ahb_next_edge(reached);
      if (!reached) begin
        ahb_idle();
        return;
      end
      if (ahb_hreadyout === 1'b1) begin
        rdata = ahb_hrdata;
        outcome = ahb_hresp === 1'b1 ? AHB_ERROR : AHB_DONE;
        break;
      end
      waits++;
      if (waits > 4000) begin
        fail($sformatf("AHB transfer at %02h never completed", address));
        outcome = AHB_TIMEOUT;
        break;
      end
    end
    #0.05;
    ahb_idle();
  endtask

  // One process runs and checks every transfer, so callers stay small.
  localparam int CHECK_NONE    = 0;
  localparam int CHECK_OUTCOME = 1;
  localparam int CHECK_DATA    = 2;

  bit           ahb_command_write;
  logic [31:0]  ahb_command_address;
  logic [31:0]  ahb_command_data;
  logic [2:0]   ahb_command_size;
  bit           ahb_command_align;
  int           ahb_command_check;
  bit           ahb_command_error;
  logic [31:0]  ahb_command_expected;
  string        ahb_command_what;
  logic [31:0]  ahb_result_data;
  int           ahb_result_outcome;
  int           ahb_issued;
  int           ahb_completed;

  initial begin
    ahb_issued = 0;
    ahb_completed = 0;
    forever begin
      wait (ahb_issued != ahb_completed);
      ahb_execute(ahb_command_write, ahb_command_address, ahb_command_data, ahb_command_size,
                  ahb_command_align, ahb_result_data, ahb_result_outcome);
      if (ahb_command_check != CHECK_NONE &&
          ahb_result_outcome != (ahb_command_error ? AHB_ERROR : AHB_DONE))
        fail($sformatf("%s: %s of %02h ended %0d, expected %0d", ahb_command_what,
                       ahb_command_write ? "write" : "read ", ahb_command_address, ahb_result_outcome,
                       ahb_command_error ? AHB_ERROR : AHB_DONE));
      else if (ahb_command_check == CHECK_DATA && ahb_result_data !== ahb_command_expected)
        fail($sformatf("%s: register %02h reads %08h, expected %08h", ahb_command_what,
                       ahb_command_address, ahb_result_data, ahb_command_expected));
      ahb_completed++;
    end
  end

  task automatic ahb_command(bit write, logic [31:0] address, logic [31:0] data, logic [2:0] size, bit align,
                             int check, bit expect_error, logic [31:0] expected, string what,
                             output logic [31:0] rdata, output int outcome);
    ahb_command_write = write;
    ahb_command_address = address;
    ahb_command_data = data;
    ahb_command_size = size;
    ahb_command_align = align;
    ahb_command_check = check;
    ahb_command_error = expect_error;
    ahb_command_expected = expected;
    ahb_command_what = what;
    ahb_issued++;
    wait (ahb_completed == ahb_issued);
    rdata = ahb_result_data;
    outcome = ahb_result_outcome;
  endtask

  task automatic ahb_transfer(input bit write, input logic [31:0] address, input logic [31:0] data,
                              input logic [2:0] size, input bit align,
                              output logic [31:0] rdata, output int outcome);
    ahb_command(write, address, data, size, align, CHECK_NONE, 1'b0, 32'h0, "", rdata, outcome);
  endtask

  task automatic reg_write(logic [31:0] address, logic [31:0] data, bit expect_error, string what);
    logic [31:0] rdata;
    int outcome;
    ahb_command(1'b1, address, data, 3'b010, 1'b1, CHECK_OUTCOME, expect_error, 32'h0, what, rdata, outcome);
  endtask

  task automatic reg_read(logic [31:0] address, output logic [31:0] data, input bit expect_error, input string what);
    int outcome;
    ahb_command(1'b0, address, 32'h0, 3'b010, 1'b1, CHECK_OUTCOME, expect_error, 32'h0, what, data, outcome);
  endtask

  task automatic reg_check(logic [31:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    int outcome;
    ahb_command(1'b0, address, 32'h0, 3'b010, 1'b1, CHECK_DATA, 1'b0, expected, what, data, outcome);
  endtask

  function automatic logic [31:0] params_word(int timeout, int mtu, int retry, int rnr);
    return (32'(rnr) << 16) | (32'(retry) << 12) | (32'(mtu) << 8) | 32'(timeout);
  endfunction

  function automatic logic [31:0] command_word(cfg_op_t op, int index);
    return (32'(op) << 16) | 32'(index);
  endfunction

  task automatic set_sweep(int value);
    reg_write(REG_SWEEP, value, 1'b0, "SWEEP");
  endtask

  // Every packet of the connection refused and offered again has been taken
  function automatic bit offers_taken(int index);
    return !model.conns[index].dropping && model.conns[index].resend.size() == 0 &&
           !(req_valid === 1'b1 && int'(req_data[153:144]) == index);
  endfunction

  // The open is written once the request port has taken every packet of the
  // connection that the send pipeline offers again after a refusal.
  task automatic open_conn(int index, logic [23:0] start, int timeout, int mtu, int retry, int rnr);
    logic [31:0] params;
    for (int i = 0; i < 4000 && !offers_taken(index); i++)
      @(negedge clk);
    if (!offers_taken(index))
      fail($sformatf("open of conn %0d: refused packets still not taken again", index));
    params = params_word(timeout, mtu, retry, rnr);
    if (!regs_known || reg_psn != {8'h0, start})
      reg_write(REG_PSN, {8'h0, start}, 1'b0, "PSN");
    if (!regs_known || reg_params != params)
      reg_write(REG_PARAMS, params, 1'b0, "PARAMS");
    reg_psn = {8'h0, start};
    reg_params = params;
    regs_known = 1;
    reg_write(REG_COMMAND, command_word(CFG_OPEN, index), 1'b0, $sformatf("open of conn %0d", index));
    @(negedge clk);
    model.open_done(index, start, timeout, mtu, retry, rnr);
    stim.gen_left[index] = 0;
    if (!(index inside {opened}))
      opened.push_back(index);
  endtask

  task automatic close_conn(int index);
    @(negedge clk);
    model.close_issued(index);
    reg_write(REG_COMMAND, command_word(CFG_CLOSE, index), 1'b0, $sformatf("close of conn %0d", index));
    @(negedge clk);
    model.close_done(index);
  endtask

  // Cases that run side by side take turns, because the copy registers
  // hold the last read only.
  task automatic read_conn(int index, output state_word_t state, output timer_word_t timer);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] word;
    while (reading)
      @(negedge clk);
    reading = 1;
    reg_write(REG_COMMAND, command_word(CFG_READ, index), 1'b0, $sformatf("read of conn %0d", index));
    reg_read(REG_STATE_LO, low, 1'b0, "STATE_LO");
    reg_read(REG_STATE_HI, high, 1'b0, "STATE_HI");
    reg_read(REG_TIMER, word, 1'b0, "TIMER");
    reading = 0;
    state = {high, low};
    timer = word;
  endtask

  // State of a quiet open connection against the model
  function automatic void compare_state(int index, state_word_t state, timer_word_t timer, int ring_count,
                                        string what);
    ref_conn c;
    c = model.conns[index];
    // Parked requests flushed on exhaustion took no PSN, so next is not known in the error state.
    if ((state.next_psn != c.next_psn && !c.error) || state.oldest_psn != c.oldest || state.open != c.open ||
        state.error != c.error || state.ring_count != 3'(ring_count) || state.retry_left != 3'(c.retry_left) ||
        state.rnr_left != 3'(c.rnr_left) || state.replaying || state.parked || state.rewind_pending)
      fail($sformatf("%s: conn %0d state next %06h oldest %06h retry %0d rnr %0d ring %0d open %0d replaying %0d parked %0d error %0d pending %0d; expected next %06h oldest %06h retry %0d rnr %0d ring %0d open %0d error %0d",
                     what, index, state.next_psn, state.oldest_psn, state.retry_left, state.rnr_left,
                     state.ring_count, state.open, state.replaying, state.parked, state.error,
                     state.rewind_pending, c.next_psn, c.oldest, c.retry_left, c.rnr_left, ring_count,
                     c.open, c.error));
    if (c.open && (timer.timeout != 5'(c.timeout_code) || timer.mtu != 3'(c.mtu_code) ||
                   timer.retry_limit != 3'(c.retry_limit) || timer.rnr_limit != 3'(c.rnr_limit)))
      fail($sformatf("%s: conn %0d timer parameters timeout %0d mtu %0d retry %0d rnr %0d", what, index,
                     timer.timeout, timer.mtu, timer.retry_limit, timer.rnr_limit));
  endfunction

  task automatic check_state(int index, int ring_count, string what);
    state_word_t state;
    timer_word_t timer;
    read_conn(index, state, timer);
    compare_state(index, state, timer, ring_count, what);
  endtask

  task automatic check_timer(int index, timer_kind_t kind, int scale, string what);
    state_word_t state;
    timer_word_t timer;
    read_conn(index, state, timer);
    if (timer.kind != kind || (kind != TIMER_OFF && timer.scale != 5'(scale)))
      fail($sformatf("%s: conn %0d timer kind %0d scale %0d, expected kind %0d scale %0d",
                     what, index, timer.kind, timer.scale, kind, scale));
  endtask

  // ====================================================================
  // Sequencing tasks
  // ====================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Every request of the connection offered and its header seen
  task automatic wait_headers(int index, int limit, string what);
    for (int i = 0; i < limit; i++) begin
      @(negedge clk);
      if (!stim.scripted_for(index) && stim.gen_left[index] == 0 && !(req_valid && int'(req_data[153:144]) == index) &&
          model.conns[index].pending_headers() == 0 && !model.conns[index].dropping &&
          model.conns[index].resend.size() == 0)
        return;
    end
    fail($sformatf("%s: headers of conn %0d still missing after %0d cycles", what, index, limit));
  endtask

  task automatic wait_quiet(int index, int limit, string what);
    for (int i = 0; i < limit; i++) begin
      @(negedge clk);
      if (!stim.scripted_for(index) && stim.gen_left[index] == 0 && model.quiet(index))
        return;
    end
    fail($sformatf("%s: conn %0d not quiet after %0d cycles (%0d completions due, %0d headers due, replaying %0d, held %0d)",
                   what, index, limit, model.conns[index].messages.size(), model.conns[index].pending_headers(),
                   model.conns[index].replaying, model.conns[index].held));
  endtask

  // Replay number count has started and ended.
  task automatic wait_replay(int index, int count, int limit, string what);
    for (int i = 0; i < limit; i++) begin
      @(negedge clk);
      if (model.conns[index].replays >= count && !model.conns[index].replaying)
        return;
    end
    fail($sformatf("%s: conn %0d has %0d replays after %0d cycles, expected %0d", what, index,
                   model.conns[index].replays, limit, count));
  endtask

  // Every message of the connection completed, within limit cycles
  task automatic wait_completions(int index, int limit, string what);
    for (int i = 0; i < limit; i++) begin
      @(negedge clk);
      if (model.conns[index].messages.size() == 0)
        return;
    end
    fail($sformatf("%s: conn %0d still has %0d completions due after %0d cycles", what, index,
                   model.conns[index].messages.size(), limit));
  endtask

  task automatic wait_acks_sent(int limit);
    for (int i = 0; i < limit; i++) begin
      @(negedge clk);
      if (stim.ack_script.size() == 0 && !(ack_valid === 1'b1 && stim.ack_from_script))
        return;
    end
    fail("scripted acknowledgments not taken");
  endtask

  // Next packet of the message under way, on its own
  function automatic void script_packet(int index, int gap);
    script_request_t item;
    item.word = stim.packet_word(index);
    item.gap = gap;
    stim.req_script.push_back(item);
  endfunction

  // Sequence-error NAK with the latency of its first replayed header
  task automatic nak(int index, logic [23:0] psn, bit measure, output longint latency);
    int count_before;
    count_before = model.conns[index].replays;
    stim.script_ack(index, ACK_NAK_SEQ, psn, 0, 1, measure);
    wait_replay(index, count_before + 1, 600, $sformatf("NAK of conn %0d at %06h", index, psn));
    latency = model.probe_latency;
    if (model.conns[index].replay_start_psn != psn)
      fail($sformatf("NAK of conn %0d at %06h replayed from %06h", index, psn, model.conns[index].replay_start_psn));
    if (measure && (model.probe_conn != index || latency < 0))
      fail($sformatf("NAK of conn %0d: no latency measured", index));
  endtask

  function automatic int conn_of(int bank, int row);
    return row * BANK_COUNT + bank;
  endfunction

  task automatic start_background(int first_row, int rows, int unsigned rate);
    for (int row = first_row; row < first_row + rows; row++)
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        open_conn(conn_of(bank, row), stim.rand_psn(), stim.rand_range(12, 18), stim.rand_range(1, 5), 7, 7);
        stim.gen_conns.push_back(conn_of(bank, row));
        stim.resp_conns.push_back(conn_of(bank, row));
      end
    @(negedge clk);
    stim.gen_rate = rate;
    stim.resp_rate = rate;
    stim.gen_enable = 1;
    stim.resp_enable = 1;
  endtask

  // Stop new work, answer everything and wait until every connection is quiet.
  task automatic drain(int limit);
    @(negedge clk);
    stim.gen_enable = 0;
    hdr_mode = READY_HIGH;
    cpl_mode = READY_HIGH;
    foreach (stim.resp_muted[i])
      stim.resp_muted[i] = 0;
    stim.resp_conns = opened;
    stim.resp_enable = 1;
    stim.resp_rate = 1024;
    stim.resp_duplicates = 0;
    for (int i = 0; i < limit; i++) begin
      @(negedge clk);
      if (i % 8 != 0 || stim.req_script.size() != 0 || stim.ack_script.size() != 0)
        continue;
      if (req_valid === 1'b1 || ack_valid === 1'b1)
        continue;
      if (model.all_quiet()) begin
        stim.resp_enable = 0;
        repeat (24) begin
          @(negedge clk);
          if (hdr_valid !== 1'b0 || cpl_valid !== 1'b0)
            fail("output offered after every connection went quiet");
        end
        return;
      end
    end
    fail($sformatf("drain: work still outstanding after %0d cycles", limit));
  endtask

  // rst_n low for a given number of clk periods, from a random phase
  task automatic pulse_core_reset(int periods);
    #(stim.rand_below(700) / 1000.0 + 0.05);
    rst_n = 1'b0;
    #(periods * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(int periods);
    #(stim.rand_below(1900) / 1000.0 + 0.05);
    hresetn = 1'b0;
    #(periods * 2.0);
    hresetn = 1'b1;
  endtask

  task automatic wait_core_ready(int limit);
    for (int i = 0; i < limit; i++) begin
      @(negedge clk);
      if (req_up && ack_up)
        return;
    end
    abort_run("core did not come out of initialization");
  endtask

  task automatic forget_connections();
    @(negedge clk);
    opened.delete();
    stim.gen_conns.delete();
    stim.resp_conns.delete();
    stim.req_script.delete();
    regs_known = 0;
  endtask

  // ====================================================================
  // Runs
  // ====================================================================
  // Every connection open, in groups of 64 that share a start PSN and
  // parameters, so that most opens write COMMAND alone. The first two groups
  // start within 8 PSNs of the wrap.
  localparam int OPEN_GROUP = 64;

  task automatic open_every_connection();
    logic [23:0] start;
    int timeout;
    int mtu;
    for (int index = 0; index < CONNS; index++) begin
      if (index % OPEN_GROUP == 0) begin
        start = index < 2 * OPEN_GROUP ? 24'hFFFFFF - 24'(stim.rand_below(8)) : stim.rand_psn();
        timeout = stim.rand_range(10, 18);
        mtu = stim.rand_range(1, 5);
      end
      open_conn(index, start, timeout, mtu, 7, 7);
    end
  endtask

  // One request offered a cycle at full rate on a connection drawn uniformly
  // from every open one, each a single-packet message of a random kind, so
  // every request writes a record. The responder acknowledges every new
  // header in the order they left, with a duplicate acknowledgment where
  // none is due. Load runs for 600 cycles before a window of the given
  // length.
  task automatic offer_load(int unsigned rate, int length, output real start_ns);
    @(negedge clk);
    stim.gen_conns = opened;
    stim.resp_conns = opened;
    stim.gen_max_len = 1;
    stim.gen_rate = rate;
    stim.resp_rate = rate;
    stim.resp_duplicates = 1;
    stim.resp_in_order = 1;
    stim.gen_enable = 1;
    stim.resp_enable = 1;
    wait_cycles(600);
    window_requests = 0;
    window_acks = 0;
    window_ready_drops = 0;
    window_active = 1;
    start_ns = $realtime;
    wait_cycles(length);
    window_active = 0;
  endtask

  task automatic test_load(int unsigned rate, string label);
    real start_ns;
    open_every_connection();
    offer_load(rate, 8192, start_ns);
    $display("FIGURE %s_requests_per_kcycle %0d", label, window_requests * 1000 / 8192);
    $display("FIGURE %s_acks_per_kcycle %0d", label, window_acks * 1000 / 8192);
    if (label == "sustained") begin
      $display("FIGURE window_start_ns %0d", longint'(start_ns));
      $display("FIGURE window_end_ns %0d", longint'($realtime));
    end else begin
      $display("FIGURE %s_window_start_ns %0d", label, longint'(start_ns));
      $display("FIGURE %s_window_end_ns %0d", label, longint'($realtime));
    end
    if (window_ready_drops != 0)
      fail($sformatf("ready low in %0d cycles of the window", window_ready_drops));
    drain(4000);
  endtask

  // The workload's traffic with the stimulus generator reseeded for every
  // seed from 1 to SEED_COUNT, on connections opened once, since opening all
  // of them takes some 31,000 cycles. The window is cut to SEED_WINDOW cycles
  // to keep the run short.
  localparam int SEED_COUNT  = 16;
  localparam int SEED_WINDOW = 6144;

  task automatic test_seeds();
    real start_ns;
    longint requests;
    longint acks;
    longint lowest_requests;
    longint lowest_acks;
    longint low_cycles;
    lowest_requests = 1000;
    lowest_acks = 1000;
    low_cycles = 0;
    open_every_connection();
    for (int seed = 1; seed <= SEED_COUNT; seed++) begin
      stim.reseed(seed);
      offer_load(1024, SEED_WINDOW, start_ns);
      requests = window_requests * 1000 / SEED_WINDOW;
      acks = window_acks * 1000 / SEED_WINDOW;
      $display("SEED %0d requests_per_kcycle %0d acks_per_kcycle %0d ready_low_cycles %0d", seed, requests, acks,
               window_ready_drops);
      if (requests < 1000 || acks < 1000 || window_ready_drops != 0)
        fail($sformatf("seed %0d: %0d requests and %0d acknowledgments per 1,000 cycles, ready low in %0d cycles",
                       seed, requests, acks, window_ready_drops));
      if (requests < lowest_requests)
        lowest_requests = requests;
      if (acks < lowest_acks)
        lowest_acks = acks;
      low_cycles += window_ready_drops;
      drain(4000);
    end
    $display("FIGURE seeds_requests_per_kcycle %0d", lowest_requests);
    $display("FIGURE seeds_acks_per_kcycle %0d", lowest_acks);
    $display("FIGURE seeds_ready_low_cycles %0d", low_cycles);
  endtask

  task automatic test_idle();
    real start_ns;
    start_background(0, 2, 256);
    wait_cycles(1000);
    drain(4000);
    for (int bank = 0; bank < BANK_COUNT; bank += 7)
      check_timer(conn_of(bank, 0), TIMER_OFF, 0, "idle");
    wait_cycles(64);
    idle_outputs = output_snapshot();
    idle_active = 1;
    start_ns = $realtime;
    wait_cycles(4096);
    idle_active = 0;
    $display("FIGURE idle_window_start_ns %0d", longint'(start_ns));
    $display("FIGURE idle_window_end_ns %0d", longint'($realtime));
    if (req_ready !== 1'b1 || ack_ready !== 1'b1)
      fail("ready low at idle");
  endtask

  // A hold notice leaves ten cycles after its request, as a header does, with
  // one cycle more for a regenerator event taken ahead of the request and one
  // for a replayed header sent ahead of the notice.
  localparam int FETCH_NOTICE_LIMIT = 12;

  // A connection with four messages of six packets is NAKed at its oldest
  // PSN, and a single-packet request of it follows the NAK by 4 to 20
  // cycles, one offset for each replay, so that it meets the record fetches
  // of the replay in its bank. A fetch holds no event, so the request parks
  // at once, and its hold notice must leave within FETCH_NOTICE_LIMIT cycles
  // of its transfer. The earliest offset clears the NAK's own hold.
  task automatic request_during_fetches(int bank, output longint worst);
    int index;
    int replays;
    logic [23:0] first;
    longint nak_cycle;
    longint latency;
    string what;

    index = conn_of(bank, 8);
    open_conn(index, stim.rand_psn(), 0, bank % 5 + 1, 7, 7);
    stim.add_responder(index);
    worst = 0;
    for (int offset = 4; offset <= 20; offset++) begin
      what = $sformatf("request %0d cycles after a NAK on bank %0d", offset, bank);
      @(negedge clk);
      stim.resp_muted[index] = 1;
      first = model.conns[index].next_psn;
      replays = model.conns[index].replays;
      for (int k = 0; k < 4; k++)
        stim.script_message(index, 6, kind_t'(k), 1);
      wait_headers(index, 200, what);
      stim.script_ack(index, ACK_NAK_SEQ, first, 0, 1, 0);
      wait_acks_sent(50);
      nak_cycle = stim.last_script_ack;

      // A request scripted at a falling edge transfers two edges later.
      while (cycle < nak_cycle + longint'(offset) - 2)
        @(negedge clk);
      stim.script_message(index, 1, KIND_SEND, 1);
      for (int i = 0; i < 100 && !model.conns[index].held; i++)
        @(negedge clk);
      latency = model.conns[index].hold_cycle - last_req_cycle[index];
      if (last_req_cycle[index] != nak_cycle + longint'(offset))
        fail($sformatf("%s: request taken %0d cycles after the NAK", what, last_req_cycle[index] - nak_cycle));
      else if (!model.conns[index].held)
        fail($sformatf("%s: no hold notice", what));
      else begin
        if (latency > longint'(FETCH_NOTICE_LIMIT))
          fail($sformatf("%s: hold notice %0d cycles after the request, limit %0d", what, latency,
                         FETCH_NOTICE_LIMIT));
        if (latency > worst)
          worst = latency;
      end

      wait_replay(index, replays + 1, 400, what);
      stim.script_ack(index, ACK_ACK, psn_add(first, 23), 0, 1, 0);
      wait_headers(index, 200, what);
      @(negedge clk);
      stim.resp_muted[index] = 0;
      wait_quiet(index, 400, what);
    end
  endtask

  // Three rewinds queue up: the replay of a runs, b waits at the head of
  // the rewind queue with its own records, and d arrives behind b, so d
  // fetches its later records from its bank once b starts. a sends a
  // message of 30 packets and a single-packet one, b a message of 16 packets
  // and a single-packet one, and d four three-packet messages. The NAKs of
  // a, b and d transfer three cycles apart. A single-packet request of d
  // transfers 24 to 52 cycles after the first replayed header of a, one
  // offset a round, so that it meets the fetches of d in its bank.
  // Its hold notice must leave within FETCH_NOTICE_LIMIT cycles. The bound
  // holds only while no replay done of d can have reached the bank, which
  // the request must precede by its last replayed header and four cycles
  // more.
  task automatic request_during_queued_fetches(int bank, output longint worst);
    int index;
    int first_ahead;
    int second_ahead;
    int replays;
    logic [23:0] first;
    logic [23:0] first_start;
    logic [23:0] second_start;
    longint anchor;
    longint latency;
    string what;

    index = conn_of(bank, 56);
    first_ahead = conn_of((bank + 2) % BANK_COUNT, 57);
    second_ahead = conn_of((bank + 1) % BANK_COUNT, 58);
    open_conn(index, stim.rand_psn(), 0, bank % 5 + 1, 7, 7);
    open_conn(first_ahead, stim.rand_psn(), 0, (bank + 1) % 5 + 1, 7, 7);
    open_conn(second_ahead, stim.rand_psn(), 0, (bank + 2) % 5 + 1, 7, 7);
    stim.add_responder(index);
    stim.add_responder(first_ahead);
    stim.add_responder(second_ahead);
    worst = 0;
    for (int offset = 24; offset <= 52; offset++) begin
      what = $sformatf("request %0d cycles into the replays ahead of a fetching rewind on bank %0d", offset, bank);
      @(negedge clk);
      stim.resp_muted[index] = 1;
      stim.resp_muted[first_ahead] = 1;
      stim.resp_muted[second_ahead] = 1;
      first = model.conns[index].next_psn;
      first_start = model.conns[first_ahead].next_psn;
      second_start = model.conns[second_ahead].next_psn;
      replays = model.conns[index].replays;
      stim.script_message(first_ahead, 30, KIND_WRITE, 1);
      stim.script_message(first_ahead, 1, KIND_SEND, 1);
      stim.script_message(second_ahead, 16, KIND_WRITE_IMM, 1);
      stim.script_message(second_ahead, 1, KIND_SEND, 1);
      stim.script_messages(index, 4, 3, 1);
      wait_headers(first_ahead, 200, what);
      wait_headers(second_ahead, 200, what);
      wait_headers(index, 200, what);
      wait_cycles(12);
      stim.script_ack(first_ahead, ACK_NAK_SEQ, first_start, 0, 1, 0);
      stim.script_ack(second_ahead, ACK_NAK_SEQ, second_start, 0, 3, 0);
      stim.script_ack(index, ACK_NAK_SEQ, first, 0, 3, 0);
      wait_acks_sent(50);

      // Anchor at the first replayed header of a
      for (int i = 0; i < 100 && !model.conns[first_ahead].replaying; i++)
        @(negedge clk);
      anchor = model.conns[first_ahead].replay_start_cycle;
      while (cycle < anchor + longint'(offset) - 2)
        @(negedge clk);
      stim.script_message(index, 1, KIND_SEND, 1);
      for (int i = 0; i < 100 && !model.conns[index].held; i++)
        @(negedge clk);
      wait_replay(index, replays + 1, 400, what);
      latency = model.conns[index].hold_cycle - last_req_cycle[index];
      if (last_req_cycle[index] != anchor + longint'(offset))
        fail($sformatf("%s: request taken %0d cycles after the first replayed header of conn %0d", what,
                       last_req_cycle[index] - anchor, first_ahead));
      else if (last_req_cycle[index] > model.conns[index].replay_end_cycle - 4)
        fail($sformatf("%s: request taken %0d cycles before the last replayed header, at least 4 needed", what,
                       model.conns[index].replay_end_cycle - last_req_cycle[index]));
      else if (!model.conns[index].held)
        fail($sformatf("%s: no hold notice", what));
      else begin
        if (latency > longint'(FETCH_NOTICE_LIMIT))
          fail($sformatf("%s: hold notice %0d cycles after the request, limit %0d", what, latency,
                         FETCH_NOTICE_LIMIT));
        if (latency > worst)
          worst = latency;
      end

      wait_replay(first_ahead, model.conns[first_ahead].replays, 400, what);
      wait_replay(second_ahead, model.conns[second_ahead].replays, 400, what);
      $display("FETCH bank %0d request %0d cycles after the first replayed header of conn %0d, conn %0d replays from %0d to %0d, conn %0d from %0d: hold notice after %0d cycles",
               bank, offset, first_ahead, second_ahead, model.conns[second_ahead].replay_start_cycle - anchor,
               model.conns[second_ahead].replay_end_cycle - anchor, index,
               model.conns[index].replay_start_cycle - anchor, latency);
      stim.script_ack(first_ahead, ACK_ACK, psn_add(first_start, 30), 0, 1, 0);
      stim.script_ack(second_ahead, ACK_ACK, psn_add(second_start, 16), 0, 1, 0);
      stim.script_ack(index, ACK_ACK, psn_add(first, 11), 0, 1, 0);
      wait_headers(index, 200, what);
      @(negedge clk);
      stim.resp_muted[index] = 0;
      stim.resp_muted[first_ahead] = 0;
      stim.resp_muted[second_ahead] = 0;
      wait_quiet(index, 400, what);
      wait_quiet(first_ahead, 400, what);
      wait_quiet(second_ahead, 400, what);
    end
  endtask

  // A NAK whose retirement empties the head's ring word. Acknowledged
  // single-packet messages move the head of a fresh connection to the given
  // slot, four more go out, and 40 quiet cycles later a NAK of the message at
  // position retired retires that many records. Two records from slot 0 or 2
  // move the head into the other word, three from slot 1 or 3 return it to
  // the first word, so the NAK makes one or two passes over the other word.
  task automatic nak_across_words(int bank, int head, int retired, output longint latency);
    int index;
    logic [23:0] first;
    string what;

    what = $sformatf("NAK on bank %0d with the head at slot %0d retiring %0d records", bank, head, retired);
    index = conn_of(bank, 20 + head);
    open_conn(index, stim.rand_psn(), 16, bank % 5 + 1, 7, 7);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;
    if (head > 0) begin
      stim.script_messages(index, head, 1, 1);
      wait_headers(index, 200, what);
      stim.script_ack(index, ACK_ACK, psn_add(model.conns[index].next_psn, -1), 0, 1, 0);
      wait_completions(index, 200, what);
    end
    first = model.conns[index].next_psn;
    stim.script_messages(index, 4, 1, 1);
    wait_headers(index, 200, what);
    wait_cycles(40);
    nak(index, psn_add(first, retired), 1, latency);
    $display("NAK bank %0d head at slot %0d, %0d records retired: %0d cycles", bank, head, retired, latency);
    @(negedge clk);
    stim.resp_muted[index] = 0;
    wait_quiet(index, 400, what);
  endtask

  // A NAK behind a request of another connection of its bank. The NAKed
  // connection has four single-packet messages with its ring head at slot 0,
  // and the NAK of its third PSN retires two records. A single-packet request
  // of the other connection transfers 0 to 7 cycles ahead of the NAK, with 0,
  // 1 or 2 of its messages outstanding, so that its record goes to an even or
  // an odd ring slot. Each request takes a fresh connection, so its ring head
  // is at slot 0.
  task automatic nak_behind_request(int bank, output longint worst);
    int index;
    int other;
    logic [23:0] start;
    logic [23:0] first;
    longint nak_cycle;
    longint latency;
    longint slot_worst;
    string distances;
    string what;

    start = stim.rand_psn();
    index = conn_of(bank, 30);
    open_conn(index, start, 0, bank % 5 + 1, 7, 7);
    stim.add_responder(index);
    worst = 0;
    for (int slot = 0; slot < 3; slot++) begin
      slot_worst = 0;
      distances = "";
      for (int distance = 0; distance < 8; distance++) begin
        what = $sformatf("NAK on bank %0d behind a request into ring slot %0d %0d cycles ahead", bank, slot, distance);
        other = conn_of(bank, 31 + 8 * slot + distance);
        open_conn(other, start, 0, bank % 5 + 1, 7, 7);
        stim.add_responder(other);
        @(negedge clk);
        stim.resp_muted[index] = 1;
        stim.resp_muted[other] = 1;
        first = model.conns[index].next_psn;
        stim.script_messages(index, 4, 1, 1);
        stim.script_messages(other, slot, 1, 1);
        wait_headers(index, 200, what);
        wait_headers(other, 200, what);
        wait_cycles(12);

        // Request and NAK scripted at falling edges transfer two edges later.
        stim.script_message(other, 1, KIND_SEND, 1);
        wait_cycles(distance);
        nak(index, psn_add(first, 2), 1, latency);
        nak_cycle = stim.last_script_ack;
        $display("NAK bank %0d behind a request into ring slot %0d, %0d cycles ahead: %0d cycles", bank, slot,
                 distance, latency);
        if (nak_cycle - last_req_cycle[other] != longint'(distance))
          fail($sformatf("%s: request taken %0d cycles ahead of the NAK", what, nak_cycle - last_req_cycle[other]));
        if (latency > 16)
          distances = {distances, $sformatf(" %0d", distance)};
        if (latency > slot_worst)
          slot_worst = latency;

        @(negedge clk);
        stim.resp_muted[index] = 0;
        stim.resp_muted[other] = 0;
        wait_quiet(index, 400, what);
        wait_quiet(other, 400, what);
      end
      if (slot_worst > 16)
        fail($sformatf("bank %0d: %0d cycles from NAK to first replayed header behind a request into ring slot %0d, at distances%s",
                       bank, slot_worst, slot, distances));
      if (slot_worst > worst)
        worst = slot_worst;
    end
  endtask

  task automatic test_nak();
    longint latency;
    longint worst[BANK_COUNT];
    longint worst_all;
    int index;
    logic [23:0] first;

    // Latency on every bank, mid-message restart
    worst_all = 0;
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      index = conn_of(bank, 5);
      open_conn(index, stim.rand_psn(), 16, bank % 5 + 1, 7, 7);
      stim.add_responder(index);
    end
    @(negedge clk);
    stim.resp_enable = 1;
    stim.resp_rate = 1024;
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      index = conn_of(bank, 5);
      stim.resp_muted[index] = 1;
      first = model.conns[index].next_psn;
      stim.script_message(index, 2, KIND_SEND, 1);
      stim.script_message(index, 3, KIND_WRITE_IMM, 1);
      stim.script_message(index, 1, KIND_SEND_IMM, 1);
      wait_headers(index, 200, "nak latency");
      wait_cycles(8);
      nak(index, psn_add(first, 3), 1, latency);
      worst[bank] = latency;
      wait_cycles(8);
      nak(index, psn_add(model.conns[index].oldest, 1), 1, latency);
      if (latency > worst[bank])
        worst[bank] = latency;
      @(negedge clk);
      stim.resp_muted[index] = 0;
      wait_quiet(index, 400, "nak latency");

      // Retirements that empty the head's word
      for (int head = 0; head < 4; head++) begin
        nak_across_words(bank, head, head % 2 == 0 ? 2 : 3, latency);
        if (latency > worst[bank])
          worst[bank] = latency;
      end
      if (worst[bank] > 16)
        fail($sformatf("bank %0d: %0d cycles from NAK to first replayed header", bank, worst[bank]));

      // Requests of another connection ahead of the NAK
      nak_behind_request(bank, latency);
      if (latency > worst[bank])
        worst[bank] = latency;
      if (worst[bank] > worst_all)
        worst_all = worst[bank];
    end
    $display("FIGURE nak_latency_first_bank_cycles %0d", worst[0]);
    $display("FIGURE nak_latency_last_bank_cycles %0d", worst[BANK_COUNT - 1]);
    $display("FIGURE nak_latency_max_cycles %0d", worst_all);

    // Other connections stream from here on.
    start_background(10, 1, 400);

    // NAK while headers of the connection wait behind hdr_ready
    index = conn_of(3, 6);
    open_conn(index, 24'hFFFFFA, 16, 2, 7, 7);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;
    stim.script_messages(index, 2, 2, 1);
    wait_headers(index, 200, "nak backpressure");
    hdr_mode = READY_LOW;
    stim.script_message(index, 3, KIND_WRITE, 1);
    wait_cycles(20);
    fork
      nak(index, model.conns[index].oldest, 0, latency);
      begin
        wait_cycles(30);
        hdr_mode = READY_HIGH;
      end
    join
    @(negedge clk);
    stim.resp_muted[index] = 0;
    wait_quiet(index, 600, "nak backpressure");

    // A record retired while its replay waits behind hdr_ready
    index = conn_of(2, 6);
    open_conn(index, stim.rand_psn(), 16, 2, 7, 7);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;
    stim.script_message(index, 1, KIND_SEND, 1);
    wait_headers(index, 200, "retired in replay");
    hdr_mode = READY_LOW;
    stim.script_ack(index, ACK_NAK_SEQ, model.conns[index].oldest, 0, 1, 0);
    stim.script_ack(index, ACK_ACK, model.conns[index].oldest, 0, 2, 0);
    wait_acks_sent(50);
    wait_cycles(10);
    hdr_mode = READY_HIGH;
    wait_replay(index, 1, 400, "retired in replay");
    @(negedge clk);
    stim.resp_muted[index] = 0;
    wait_quiet(index, 400, "retired in replay");

    // Back-to-back single-packet sends share ring words.
    index = conn_of(5, 6);
    open_conn(index, stim.rand_psn(), 16, 3, 7, 7);
    stim.add_responder(index);
    for (int round = 0; round < 3; round++) begin
      @(negedge clk);
      stim.resp_muted[index] = 1;
      for (int k = 0; k < round; k++)
        stim.script_message(index, 2, KIND_SEND, 1);
      for (int k = round; k < 4; k++)
        stim.script_message(index, 1, kind_t'(k), 1);
      wait_headers(index, 200, "ring merge");
      nak(index, psn_add(model.conns[index].oldest, round), 0, latency);
      @(negedge clk);
      stim.resp_muted[index] = 0;
      wait_quiet(index, 400, "ring merge");
    end
    // NAK right behind the second of two back-to-back sends
    @(negedge clk);
    stim.resp_muted[index] = 1;
    first = model.conns[index].next_psn;
    stim.script_message(index, 1, KIND_SEND, 1);
    stim.script_message(index, 1, KIND_WRITE, 1);
    for (int i = 0; i < 200; i++) begin
      @(negedge clk);
      if (model.conns[index].any_sent && model.conns[index].last_sent == first)
        break;
    end
    nak(index, first, 0, latency);
    @(negedge clk);
    stim.resp_muted[index] = 0;
    wait_quiet(index, 400, "ring merge behind");

    // Restarts in the middle of messages, every MTU
    for (int mtu = 1; mtu <= 5; mtu++) begin
      index = conn_of(mtu, 7);
      open_conn(index, stim.rand_psn(), 16, mtu, 7, 7);
      stim.add_responder(index);
      @(negedge clk);
      stim.resp_muted[index] = 1;
      first = model.conns[index].next_psn;
      stim.script_message(index, 6, kind_t'(mtu % 4), 1);
      stim.script_message(index, 3, kind_t'((mtu + 1) % 4), 1);
      stim.script_message(index, 2, kind_t'((mtu + 2) % 4), 1);
      wait_headers(index, 200, "mid-message");
      nak(index, psn_add(first, 2), 0, latency);
      nak(index, psn_add(first, 5), 0, latency);
      nak(index, psn_add(first, 7), 0, latency);
      nak(index, psn_add(first, 10), 0, latency);
      @(negedge clk);
      stim.resp_muted[index] = 0;
      wait_quiet(index, 400, "mid-message");
    end
    drain(4000);

    // Requests among record fetches, on every bank, with nothing else running
    stim.resp_enable = 1;
    worst_all = 0;
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      request_during_fetches(bank, latency);
      if (latency > worst_all)
        worst_all = latency;
    end
    $display("FETCH hold notice at most %0d cycles after its request, limit %0d", worst_all, FETCH_NOTICE_LIMIT);

    // Requests among the fetches of a rewind queued behind two others
    worst_all = 0;
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      request_during_queued_fetches(bank, latency);
      if (latency > worst_all)
        worst_all = latency;
    end
    $display("FETCH behind two queued rewinds, hold notice at most %0d cycles after its request, limit %0d",
             worst_all, FETCH_NOTICE_LIMIT);
    drain(1000);
  endtask

  // Expiry measured in cycles against the timer bounds
  function automatic void check_expiry(string what, int index, longint from_cycle, longint to_cycle,
                                       longint unsigned fraction, int tick_cycles, int queued = 0);
    longint elapsed;
    longint unsigned earliest;
    longint unsigned latest;
    elapsed = to_cycle - from_cycle;
    earliest = timer_min_cycles(fraction, tick_cycles);
    // Arming and the replay pipeline add at most 48 cycles to the bound.
    latest = timer_max_cycles(fraction, tick_cycles) + 48 + longint'(queued);
    $display("TIMER %s conn %0d: %0d cycles, bounds %0d to %0d", what, index, elapsed, earliest, latest);
    if (elapsed < longint'(earliest) || elapsed > longint'(latest))
      fail($sformatf("%s of conn %0d after %0d cycles, expected %0d to %0d", what, index, elapsed,
                     earliest, latest));
  endfunction

  task automatic test_rnr();
    int codes[5] = '{1, 2, 3, 6, 9};
    int conn_list[5];
    logic [23:0] restart[5];
    bit done[5];
    int left;
    int index;

    start_background(10, 1, 300);
    set_sweep(2);
    for (int i = 0; i < 5; i++) begin
      conn_list[i] = conn_of(i + 2, 20);
      open_conn(conn_list[i], stim.rand_psn(), 16, 2, 7, 3);
      stim.add_responder(conn_list[i]);
      @(negedge clk);
      stim.resp_muted[conn_list[i]] = 1;
      stim.script_messages(conn_list[i], 2, 2, 1);
    end
    for (int i = 0; i < 5; i++)
      wait_headers(conn_list[i], 300, "rnr");
    for (int i = 0; i < 5; i++) begin
      restart[i] = psn_add(model.conns[conn_list[i]].oldest, 1);
      stim.script_ack(conn_list[i], ACK_NAK_RNR, restart[i], codes[i], 1, 0);
      done[i] = 0;
    end
    wait_acks_sent(100);
    left = 5;
    for (int t = 0; t < 24000 && left > 0; t++) begin
      @(negedge clk);
      for (int i = 0; i < 5; i++) begin
        index = conn_list[i];
        if (!done[i] && model.conns[index].replays > 0) begin
          done[i] = 1;
          left--;
          check_expiry($sformatf("RNR wait code %0d", codes[i]), index, last_ack_cycle[index],
                       model.conns[index].replay_start_cycle, rnr_wait_fraction(codes[i]), 2 * TICK_VISITS);
          if (model.conns[index].replay_start_psn != restart[i])
            fail($sformatf("RNR rewind of conn %0d from %06h, expected %06h", index,
                           model.conns[index].replay_start_psn, restart[i]));
        end
      end
    end
    if (left > 0)
      fail($sformatf("%0d RNR waits never expired", left));

    // A second RNR NAK without progress takes another RNR retry.
    index = conn_list[0];
    wait_replay(index, 1, 200, "rnr second");
    restart[0] = model.conns[index].oldest;
    stim.script_ack(index, ACK_NAK_RNR, restart[0], 1, 1, 0);
    wait_acks_sent(50);
    wait_replay(index, 2, 2000, "rnr second");
    check_expiry("RNR wait code 1", index, last_ack_cycle[index], model.conns[index].replay_start_cycle,
                 rnr_wait_fraction(1), 2 * TICK_VISITS);
    check_state(index, 2, "rnr second");
    @(negedge clk);
    foreach (conn_list[i])
      stim.resp_muted[conn_list[i]] = 0;
    foreach (conn_list[i])
      wait_quiet(conn_list[i], 400, "rnr");

    // The longest RNR wait, 655.36 ms, is held at scale 8.
    index = conn_of(1, 21);
    open_conn(index, 24'h000010, 16, 1, 7, 2);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;
    stim.script_messages(index, 2, 1, 1);
    wait_headers(index, 200, "rnr code 0");
    stim.script_ack(index, ACK_NAK_RNR, model.conns[index].oldest, 0, 1, 0);
    wait_acks_sent(50);
    wait_cycles(40);
    check_timer(index, TIMER_RNR, timer_scale(rnr_wait_fraction(0)), "rnr code 0");
    check_state(index, 2, "rnr code 0");
    close_conn(index);
    wait_quiet(index, 400, "rnr code 0 close");
    open_conn(index, 24'h800000, 3, 2, 5, 5);
    check_state(index, 0, "rnr code 0 reopen");
    check_timer(index, TIMER_OFF, 0, "rnr code 0 reopen");
    @(negedge clk);
    stim.resp_muted[index] = 0;
    stim.script_messages(index, 2, 2, 1);
    wait_quiet(index, 400, "rnr code 0 reopen");

    // Every RNR code rearms the wait at the scale of its length.
    index = conn_of(2, 21);
    open_conn(index, stim.rand_psn(), 16, 1, 7, 7);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;
    stim.script_messages(index, 1, 1, 1);
    wait_headers(index, 200, "rnr codes");
    for (int code = 31; code >= 0; code--) begin
      stim.script_ack(index, ACK_NAK_RNR, model.conns[index].oldest, code, 1, 0);
      wait_acks_sent(50);
      wait_cycles(12);
      check_timer(index, TIMER_RNR, timer_scale(rnr_wait_fraction(code)), $sformatf("rnr code %0d", code));
    end
    close_conn(index);
    wait_quiet(index, 400, "rnr codes");

    // An RNR NAK during a replay marks a rewind pending, which starts at
    // replay done and takes a retry, so no RNR retry is needed.
    index = conn_of(3, 21);
    open_conn(index, stim.rand_psn(), 16, 1, 7, 0);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;
    stim.script_messages(index, 3, 4, 1);
    wait_headers(index, 200, "rnr in replay");
    hdr_mode = READY_RANDOM;
    hdr_ready_rate = 100;
    stim.script_ack(index, ACK_NAK_SEQ, model.conns[index].oldest, 0, 1, 0);
    wait_acks_sent(50);
    for (int i = 0; i < 400 && !model.conns[index].replaying; i++)
      @(negedge clk);
    stim.script_ack(index, ACK_NAK_RNR, psn_add(model.conns[index].oldest, 2), 2, 1, 0);
    wait_acks_sent(50);
    if (!model.conns[index].replaying)
      fail("rnr in replay: the replay ended before the RNR NAK");
    model.conns[index].rnr_wait = 0;
    model.conns[index].expect_replay_next = 1;
    wait_replay(index, 2, 2000, "rnr in replay");
    hdr_mode = READY_HIGH;
    @(negedge clk);
    stim.resp_muted[index] = 0;
    wait_quiet(index, 400, "rnr in replay");
    if (model.conns[index].error)
      fail("rnr in replay: the pending rewind took an RNR retry");
    drain(4000);
  endtask

  task automatic test_timeout();
    int codes[6] = '{1, 2, 4, 6, 9, 10};
    int conn_list[6];
    int mass[16];
    int first_word[BANK_COUNT];
    int stage[6];
    longint end_first[6];
    int left;
    int index;

    set_sweep(1);
    @(negedge clk);
    stim.resp_enable = 1;
    stim.resp_rate = 1024;
    for (int i = 0; i < 6; i++) begin
      conn_list[i] = conn_of(i, 30);
      open_conn(conn_list[i], stim.rand_psn(), codes[i], 3, 7, 7);
      stim.add_responder(conn_list[i]);
      stim.resp_muted[conn_list[i]] = 1;
      stage[i] = 0;
    end
    @(negedge clk);
    for (int i = 0; i < 6; i++)
      stim.script_message(conn_list[i], 1, KIND_SEND, 1);

    fork
      // First expiry from the request, the second from the end of the replay
      begin
        left = 6;
        for (int t = 0; t < 180000 && left > 0; t++) begin
          @(negedge clk);
          for (int i = 0; i < 6; i++) begin
            ref_conn c;
            c = model.conns[conn_list[i]];
            case (stage[i])
              0: if (c.replays >= 1) begin
                   check_expiry($sformatf("ack timeout code %0d", codes[i]), conn_list[i],
                                last_req_cycle[conn_list[i]], c.replay_start_cycle,
                                ack_timeout_fraction(codes[i]), TICK_VISITS);
                   stage[i] = 1;
                 end
              1: if (!c.replaying) begin
                   end_first[i] = c.replay_end_cycle;
                   if (codes[i] <= 2) begin
                     stage[i] = 2;
                   end else begin
                     stim.resp_muted[conn_list[i]] = 0;
                     stage[i] = 3;
                     left--;
                   end
                 end
              2: if (c.replays >= 2) begin
                   check_expiry($sformatf("second ack timeout code %0d", codes[i]), conn_list[i],
                                end_first[i], c.replay_start_cycle, ack_timeout_fraction(codes[i]), TICK_VISITS);
                   stim.resp_muted[conn_list[i]] = 0;
                   stage[i] = 3;
                   left--;
                 end
              default: ;
            endcase
          end
        end
        if (left > 0)
          fail($sformatf("%0d ack timers never expired", left));
      end

      begin
        // Every connection times out at once: the rewind queue overflows.
        for (int k = 0; k < 16; k++) begin
          mass[k] = conn_of(k % BANK_COUNT, 31 + k / BANK_COUNT);
          open_conn(mass[k], stim.rand_psn(), 1, 2, 7, 7);
          stim.add_responder(mass[k]);
          @(negedge clk);
          stim.resp_muted[mass[k]] = 1;
          stim.script_messages(mass[k], 4, 3, 1);
        end
        // Each expires within its bound, plus 400 cycles for the replays
        // queued ahead of it.
        for (int k = 0; k < 16; k++) begin
          wait_replay(mass[k], 1, 8000, "mass timeout");
          if (model.conns[mass[k]].replays > 0)
            check_expiry("mass ack timeout code 1", mass[k], arm_cycle[mass[k]],
                         model.conns[mass[k]].first_replay_cycle, ack_timeout_fraction(1), TICK_VISITS, 400);
        end
        @(negedge clk);
        foreach (mass[k])
          stim.resp_muted[mass[k]] = 0;
        foreach (mass[k])
          wait_quiet(mass[k], 1000, "mass timeout");

        // The largest code is held at scale 22; code 0 arms nothing.
        index = conn_of(6, 33);
        open_conn(index, stim.rand_psn(), 31, 1, 7, 7);
        stim.add_responder(index);
        @(negedge clk);
        stim.resp_muted[index] = 1;
        stim.script_messages(index, 2, 2, 1);
        wait_headers(index, 200, "timeout code 31");
        check_timer(index, TIMER_ACK, timer_scale(ack_timeout_fraction(31)), "timeout code 31");
        @(negedge clk);
        stim.resp_muted[index] = 0;
        wait_quiet(index, 400, "timeout code 31");
        check_timer(index, TIMER_OFF, 0, "timeout code 31 acknowledged");
        index = conn_of(7, 33);
        open_conn(index, stim.rand_psn(), 0, 1, 7, 7);
        stim.add_responder(index);
        @(negedge clk);
        stim.resp_muted[index] = 1;
        stim.script_messages(index, 2, 2, 1);
        wait_headers(index, 200, "timeout code 0");
        check_timer(index, TIMER_OFF, 0, "timeout code 0");
        wait_cycles(1500);
        if (model.conns[index].replays != 0)
          fail("ack timeout code 0 fired");
        @(negedge clk);
        stim.resp_muted[index] = 0;
        wait_quiet(index, 400, "timeout code 0");
      end
    join

    // The first timer word of each bank, with the word beside it idle, so
    // that only the word's own armed bit brings its visits
    foreach (first_word[bank]) begin
      first_word[bank] = conn_of(bank, 0);
      open_conn(first_word[bank], stim.rand_psn(), 1, 2, 7, 7);
      stim.add_responder(first_word[bank]);
      @(negedge clk);
      stim.resp_muted[first_word[bank]] = 1;
      stim.script_message(first_word[bank], 1, KIND_SEND, 1);
    end
    foreach (first_word[bank]) begin
      wait_replay(first_word[bank], 1, 2000, "first timer word");
      if (model.conns[first_word[bank]].replays > 0)
        check_expiry("first timer word ack timeout code 1", first_word[bank], arm_cycle[first_word[bank]],
                     model.conns[first_word[bank]].first_replay_cycle, ack_timeout_fraction(1), TICK_VISITS, 100);
    end
    @(negedge clk);
    foreach (first_word[bank])
      stim.resp_muted[first_word[bank]] = 0;
    foreach (first_word[bank])
      wait_quiet(first_word[bank], 1000, "first timer word");
    drain(4000);
  endtask

  // ====================================================================
  // Partner of an arming connection
  // ====================================================================
  // A timer word holds local rows 2k and 2k + 1 of its bank, which are
  // bench connections c and c + 4 with four banks and c and c + 8 with eight.
  function automatic int word_conn(int bank, int word, bit upper);
    if (DESIGN_BANKS == 8)
      return conn_of(bank, 2 * word + int'(upper));
    return conn_of(bank + 4 * int'(upper), word);
  endfunction

  localparam int PARTNER_WORD  = 20;
  localparam int PARTNER_FIRST = -3;
  localparam int PARTNER_LAST  = 6;

  // One round on every bank of the design at once. On each bank, connection
  // A requests a single-packet message with its acknowledgments withheld, and
  // its partner B in the same timer word is acknowledged offset cycles after
  // that request, which leaves the timer of B stopped. B is idle (duplicate
  // acknowledgment) or has its one packet retired. The banks go one cycle
  // apart on each port, so every pair keeps the same offset.
  task automatic partner_round(bit upper, bit retire, int offset, output bit missed);
    int active[DESIGN_BANKS];
    int partner[DESIGN_BANKS];
    int replays[DESIGN_BANKS];
    longint earliest;
    longint latest;
    longint elapsed;
    string figures;
    string late;
    string half;
    string partner_kind;
    string what;
    bit done;
    ref_conn c;

    half = "lower";
    if (upper)
      half = "upper";
    partner_kind = "idle";
    if (retire)
      partner_kind = "retired";
    what = $sformatf("partner round with A %s and B %s, offset %0d", half, partner_kind, offset);
    earliest = longint'(timer_min_cycles(ack_timeout_fraction(1), TICK_VISITS));
    latest = longint'(timer_max_cycles(ack_timeout_fraction(1), TICK_VISITS)) + 48;
    for (int bank = 0; bank < DESIGN_BANKS; bank++) begin
      active[bank] = word_conn(bank, PARTNER_WORD, upper);
      partner[bank] = word_conn(bank, PARTNER_WORD, !upper);
      replays[bank] = model.conns[active[bank]].replays;
    end

    // Last packet of B outstanding
    if (retire) begin
      @(negedge clk);
      foreach (partner[bank])
        stim.script_message(partner[bank], 1, KIND_SEND, 1);
      foreach (partner[bank])
        wait_headers(partner[bank], 200, what);
    end
    wait_cycles(8);

    // Requests of A and acknowledgments of B
    if (offset < 0) begin
      foreach (partner[bank])
        stim.script_ack(partner[bank], ACK_ACK, psn_add(model.conns[partner[bank]].next_psn, -1), 0, 1, 0);
      wait_cycles(-offset);
    end
    foreach (active[bank])
      stim.script_message(active[bank], 1, KIND_SEND, 1);
    if (offset >= 0) begin
      wait_cycles(offset);
      foreach (partner[bank])
        stim.script_ack(partner[bank], ACK_ACK, psn_add(model.conns[partner[bank]].next_psn, -1), 0, 1, 0);
    end
    wait_acks_sent(50);
    foreach (active[bank])
      wait_headers(active[bank], 200, what);
    foreach (active[bank])
      if (last_ack_cycle[partner[bank]] - last_req_cycle[active[bank]] != longint'(offset))
        fail($sformatf("%s: conn %0d acknowledged %0d cycles after the request of conn %0d", what, partner[bank],
                       last_ack_cycle[partner[bank]] - last_req_cycle[active[bank]], active[bank]));

    // Expiry of every A
    done = 0;
    while (!done && cycle - last_req_cycle[active[DESIGN_BANKS - 1]] <= latest) begin
      @(negedge clk);
      done = 1;
      foreach (active[bank])
        if (model.conns[active[bank]].replays == replays[bank])
          done = 0;
    end
    figures = "";
    late = "";
    foreach (active[bank]) begin
      c = model.conns[active[bank]];
      if (c.replays == replays[bank]) begin
        figures = {figures, "    -"};
        late = {late, $sformatf(" %0d", active[bank])};
        continue;
      end
      elapsed = c.replay_start_cycle - last_req_cycle[active[bank]];
      figures = {figures, $sformatf(" %4d", elapsed)};
      if (elapsed < earliest || elapsed > latest)
        late = {late, $sformatf(" %0d", active[bank])};
    end
    $display("PARTNER A %s, B %s, offset %2d: expiry%s cycles, bounds %0d to %0d", half, partner_kind, offset,
             figures, earliest, latest);
    missed = late != "";
    if (missed)
      fail($sformatf("%s: no replay of conn%s by its ack timeout %0d to %0d cycles after its request", what, late,
                     earliest, latest));

    // A acknowledged and quiet again
    foreach (active[bank])
      if (model.conns[active[bank]].replays > replays[bank])
        wait_replay(active[bank], replays[bank] + 1, 400, what);
    @(negedge clk);
    foreach (active[bank])
      stim.resp_muted[active[bank]] = 0;
    foreach (active[bank])
      wait_quiet(active[bank], 400, what);
    foreach (partner[bank])
      wait_quiet(partner[bank], 400, what);
    @(negedge clk);
    foreach (active[bank])
      stim.resp_muted[active[bank]] = 1;
  endtask

  task automatic test_partner();
    int index;
    int rounds;
    int failed;
    bit missed;
    longint start;

    set_sweep(1);
    @(negedge clk);
    stim.resp_enable = 1;
    stim.resp_rate = 1024;
    start = cycle;
    for (int bank = 0; bank < DESIGN_BANKS; bank++)
      for (int half = 0; half < 2; half++) begin
        index = word_conn(bank, PARTNER_WORD, half[0]);
        open_conn(index, stim.rand_psn(), 1, 2, 7, 7);
        stim.add_responder(index);
        stim.resp_muted[index] = 1;
      end

    rounds = 0;
    failed = 0;
    for (int upper = 0; upper < 2; upper++)
      for (int retire = 0; retire < 2; retire++)
        for (int offset = PARTNER_FIRST; offset <= PARTNER_LAST; offset++) begin
          partner_round(upper[0], retire[0], offset, missed);
          rounds++;
          if (missed)
            failed++;
        end
    $display("PARTNER %0d rounds on %0d banks in %0d cycles, %0d failed", rounds, DESIGN_BANKS, cycle - start, failed);
    drain(2000);
  endtask

  // Six-packet messages stream with a pause of five cycles while an RNR
  // wait with no RNR retry left runs out. The expiry waits for a pause in
  // its connection's events, so the next first packet follows it by one or
  // two cycles. The first header of each message acknowledges the one
  // before, which keeps the ring below full and a message outstanding, so
  // the wait is never stopped.
  task automatic requests_at_rnr_exhaustion(int index);
    script_request_t item;
    logic [23:0] seen;
    longint unsigned latest;
    state_word_t state;
    timer_word_t timer;
    ref_conn c;
    c = model.conns[index];
    open_conn(index, stim.rand_psn(), 16, 1, 7, 0);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;
    stim.script_message(index, 2, KIND_SEND, 1);
    wait_headers(index, 200, "requests at RNR exhaustion");
    stim.script_ack(index, ACK_NAK_RNR, c.oldest, 1, 1, 0);
    wait_acks_sent(50);
    seen = c.last_sent;
    latest = timer_max_cycles(rnr_wait_fraction(1), TICK_VISITS) + 48;
    while (!c.error && cycle - last_ack_cycle[index] < longint'(latest)) begin
      @(negedge clk);
      if (!stim.scripted_for(index)) begin
        stim.begin_message(index, 6, kind_t'(cycle % 4));
        for (int k = 0; k < 6; k++) begin
          item.word = stim.packet_word(index);
          item.gap = k == 0 ? 5 : 1;
          stim.req_script.push_back(item);
        end
      end
      if (c.last_sent != seen) begin
        seen = c.last_sent;
        if (c.sent[seen].offset == '0)
          stim.script_ack(index, ACK_ACK, psn_add(seen, -1), 0, 1, 0);
      end
    end
    stim.req_script.delete();
    if (!c.error) begin
      read_conn(index, state, timer);
      fail($sformatf("requests at RNR exhaustion: conn %0d not exhausted after %0d cycles, timer kind %0d deadline %0d",
                     index, latest, timer.kind, timer.deadline));
    end
    wait_quiet(index, 600, "requests at RNR exhaustion");
    close_conn(index);
  endtask

  // An exhaustion at replay done puts its error completion out some 10 to 40
  // cycles after the last replayed header. The ack timer of code 1 expires
  // 2.5 ticks after replay done at the earliest, which is 320 cycles at
  // SWEEP = 2 with eight banks.
  localparam int EXHAUST_AT_DONE_LIMIT = 100;

  task automatic test_exhaust();
    int index;
    longint count_before;
    longint error_cycle;

    start_background(10, 1, 300);
    set_sweep(2);

    // Retry exhaustion with a full ring and parked messages
    index = conn_of(2, 50);
    open_conn(index, 24'hFFFFF0, 1, 2, 2, 7);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;
    stim.hold_grace = 7;
    count_before = model.completions_by_status[CPL_RETRY_EXCEEDED];
    stim.script_messages(index, 6, 2, 1);
    for (int i = 0; i < 6000 && !model.conns[index].error; i++)
      @(negedge clk);
    if (!model.conns[index].error)
      fail("retry count never ran out");
    if (model.conns[index].holds == 0)
      fail("no hold notice for a connection with parked requests");
    wait_quiet(index, 600, "retry exhaustion");
    if (model.completions_by_status[CPL_RETRY_EXCEEDED] != count_before + 1)
      fail("retry exhaustion without exactly one error completion");
    if (model.conns[index].replays != 2)
      fail($sformatf("retry limit 2 gave %0d replays", model.conns[index].replays));
    stim.hold_grace = 0;
    // Later requests complete flushed with no header; acknowledgments are ignored.
    stim.script_message(index, 1, KIND_SEND, 1);
    stim.script_message(index, 3, KIND_WRITE, 1);
    stim.script_ack(index, ACK_ACK, model.conns[index].last_sent, 0, 1, 0);
    wait_quiet(index, 400, "error state");
    check_state(index, 0, "error state");
    close_conn(index);
    open_conn(index, 24'h000123, 1, 2, 2, 7);
    check_state(index, 0, "reopen after error");
    @(negedge clk);
    stim.resp_muted[index] = 0;
    stim.script_messages(index, 3, 2, 1);
    wait_quiet(index, 600, "reopen after error");

    // RNR exhaustion with parked messages
    index = conn_of(6, 51);
    open_conn(index, stim.rand_psn(), 12, 3, 7, 1);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;
    stim.hold_grace = 7;
    count_before = model.completions_by_status[CPL_RNR_EXCEEDED];
    stim.script_messages(index, 4, 1, 1);
    stim.script_messages(index, 2, 3, 1);
    for (int i = 0; i < 300 && model.conns[index].holds == 0; i++)
      @(negedge clk);
    stim.script_ack(index, ACK_NAK_RNR, model.conns[index].oldest, 1, 1, 0);
    wait_replay(index, 1, 2000, "rnr exhaustion");
    stim.script_ack(index, ACK_NAK_RNR, model.conns[index].oldest, 1, 1, 0);
    for (int i = 0; i < 4000 && !model.conns[index].error; i++)
      @(negedge clk);
    if (!model.conns[index].error)
      fail("RNR retry count never ran out");
    stim.hold_grace = 0;
    wait_quiet(index, 600, "rnr exhaustion");
    if (model.completions_by_status[CPL_RNR_EXCEEDED] != count_before + 1)
      fail("RNR exhaustion without exactly one error completion");
    close_conn(index);
    open_conn(index, stim.rand_psn(), 12, 3, 7, 1);
    @(negedge clk);
    stim.resp_muted[index] = 0;
    stim.script_messages(index, 2, 2, 1);
    wait_quiet(index, 600, "reopen after RNR error");

    // Retry limit 0: the first NAK exhausts.
    index = conn_of(1, 52);
    open_conn(index, stim.rand_psn(), 14, 1, 0, 0);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;
    stim.script_messages(index, 3, 2, 1);
    wait_headers(index, 200, "retry limit 0");
    stim.script_ack(index, ACK_NAK_SEQ, psn_add(model.conns[index].oldest, 1), 0, 1, 0);
    wait_quiet(index, 600, "retry limit 0");
    if (!model.conns[index].error || model.conns[index].replays != 0)
      fail("retry limit 0: NAK did not exhaust at once");
    close_conn(index);

    // An RNR NAK during the last retry's replay merges as a retry rewind,
    // which exhausts at replay done, on every bank. The error must come well
    // before the ack timer, restarted by replay done, could expire.
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      index = conn_of(bank, 53);
      open_conn(index, stim.rand_psn(), 1, 1, 1, 7);
      stim.add_responder(index);
      @(negedge clk);
      stim.resp_muted[index] = 1;
      count_before = model.completions_by_status[CPL_RETRY_EXCEEDED];
      stim.script_messages(index, 2, 6, 1);
      wait_headers(index, 200, "exhaustion in replay");
      hdr_mode = READY_RANDOM;
      hdr_ready_rate = 300;
      for (int i = 0; i < 3000 && !model.conns[index].replaying; i++)
        @(negedge clk);
      stim.script_ack(index, ACK_NAK_RNR, model.conns[index].oldest, 1, 1, 0);
      wait_acks_sent(50);
      if (!model.conns[index].replaying)
        fail($sformatf("exhaustion in replay on bank %0d: the replay ended before the RNR NAK", bank));
      model.conns[index].rnr_wait = 0;
      for (int i = 0; i < 3000 && !model.conns[index].error; i++)
        @(negedge clk);
      error_cycle = cycle;
      hdr_mode = READY_HIGH;
      wait_quiet(index, 600, "exhaustion in replay");
      if (!model.conns[index].error || model.conns[index].replays != 1 ||
          model.completions_by_status[CPL_RETRY_EXCEEDED] != count_before + 1)
        fail($sformatf("exhaustion in replay on bank %0d: error %0d after %0d replays", bank,
                       model.conns[index].error, model.conns[index].replays));
      else if (error_cycle - model.conns[index].replay_end_cycle > longint'(EXHAUST_AT_DONE_LIMIT))
        fail($sformatf("exhaustion in replay on bank %0d: error completion %0d cycles after the last replayed header, limit %0d",
                       bank, error_cycle - model.conns[index].replay_end_cycle, EXHAUST_AT_DONE_LIMIT));
      close_conn(index);
    end

    // The trailing packet of a message flushed at exhaustion gives nothing.
    index = conn_of(4, 54);
    open_conn(index, stim.rand_psn(), 1, 2, 0, 7);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;
    stim.begin_message(index, 2, KIND_WRITE);
    script_packet(index, 1);
    for (int i = 0; i < 3000 && !model.conns[index].error; i++)
      @(negedge clk);
    if (!model.conns[index].error)
      fail("trailing packet: timeout never exhausted retry limit 0");
    script_packet(index, 1);
    stim.script_message(index, 1, KIND_SEND, 1);
    wait_quiet(index, 400, "trailing packet");
    close_conn(index);

    // Requests arriving around the moment of exhaustion
    index = conn_of(5, 54);
    open_conn(index, stim.rand_psn(), 1, 2, 0, 7);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;
    for (int k = 0; k < 40; k++)
      stim.script_message(index, 1, kind_t'(k % 4), k == 0 ? 1 : 7);
    wait_quiet(index, 4000, "requests at exhaustion");
    if (!model.conns[index].error)
      fail("requests at exhaustion: no exhaustion");
    close_conn(index);

    // A full ring with two parked messages, retry limit 0: an acknowledgment
    // frees a slot and wakes the parked entries, and a NAK right behind it
    // exhausts. The NAK issues first, so the woken entries must wait for the
    // flush. Every bank is tried, with the other traffic stopped.
    @(negedge clk);
    stim.gen_enable = 0;
    stim.resp_enable = 0;
    wait_cycles(100);
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      index = conn_of(bank, 48);
      open_conn(index, stim.rand_psn(), 14, 1, 0, 0);
      stim.add_responder(index);
      @(negedge clk);
      stim.resp_muted[index] = 1;
      stim.hold_grace = 7;
      stim.script_messages(index, 6, 2, 1);
      for (int i = 0; i < 300; i++) begin
        @(negedge clk);
        if (model.conns[index].held && model.conns[index].any_sent &&
            psn_distance(model.conns[index].oldest, model.conns[index].last_sent) == 7)
          break;
      end
      if (!model.conns[index].held)
        fail($sformatf("wake and exhaust: conn %0d never held", index));
      wait_cycles(10);
      stim.script_ack(index, ACK_ACK, psn_add(model.conns[index].oldest, 1), 0, 1, 0);
      stim.script_ack(index, ACK_NAK_SEQ, psn_add(model.conns[index].oldest, 2), 0, 1, 0);
      wait_quiet(index, 600, "wake and exhaust");
      if (!model.conns[index].error)
        fail($sformatf("wake and exhaust: conn %0d did not exhaust", index));
      stim.hold_grace = 0;
      close_conn(index);
    end
    @(negedge clk);
    stim.gen_enable = 1;
    stim.resp_enable = 1;

    // Requests right behind an RNR wait that exhausts, on every bank
    set_sweep(1);
    for (int bank = 0; bank < BANK_COUNT; bank++)
      requests_at_rnr_exhaustion(conn_of(bank, 56));
    set_sweep(2);
    drain(4000);
  endtask

  // Forty connections of banks 0 and 1, one bank pair, each retire four
  // messages while completions stall, which leaves their pair's completion
  // lane with about 160 completions to send. One completion of bank 2, of
  // the next pair, waits in its own lane and must leave within 30 cycles of
  // cpl_ready rising.
  task automatic lanes_take_turns();
    int stream[$];
    int probe;
    int backlog;
    longint release_cycle;

    for (int row = 108; row < 128; row++)
      for (int bank = 0; bank < 2; bank++)
        stream.push_back(conn_of(bank, row));
    probe = conn_of(2, 108);
    foreach (stream[k])
      open_conn(stream[k], stim.rand_psn(), 16, 1, 7, 7);
    open_conn(probe, stim.rand_psn(), 16, 1, 7, 7);
    @(negedge clk);
    stim.resp_enable = 1;
    stim.add_responder(probe);
    stim.resp_muted[probe] = 1;
    foreach (stream[k]) begin
      stim.add_responder(stream[k]);
      stim.resp_muted[stream[k]] = 1;
      stim.script_messages(stream[k], 4, 1, 1);
    end
    stim.script_messages(probe, 1, 1, 1);
    foreach (stream[k])
      wait_headers(stream[k], 400, "completion lanes");
    wait_headers(probe, 400, "completion lanes");

    cpl_mode = READY_LOW;
    foreach (stream[k]) begin
      if (k == 8)
        stim.script_ack(probe, ACK_ACK, model.conns[probe].last_sent, 0, 1, 0);
      stim.script_ack(stream[k], ACK_ACK, model.conns[stream[k]].last_sent, 0, 1, 0);
    end
    wait_cycles(100);
    backlog = 0;
    foreach (stream[k])
      backlog += model.conns[stream[k]].messages.size();
    cpl_mode = READY_HIGH;
    release_cycle = cycle;
    while (model.conns[probe].messages.size() != 0 && cycle - release_cycle <= 31)
      @(negedge clk);
    if (model.conns[probe].messages.size() != 0)
      fail($sformatf("completion lanes: conn %0d not completed %0d cycles after cpl_ready rose, with %0d completions of banks 0 and 1 due",
                     probe, cycle - release_cycle, backlog));
    if (backlog < 100)
      fail($sformatf("completion lanes: only %0d completions of banks 0 and 1 waited", backlog));

    wait_acks_sent(600);
    @(negedge clk);
    stim.resp_muted[probe] = 0;
    foreach (stream[k])
      stim.resp_muted[stream[k]] = 0;
    wait_quiet(probe, 600, "completion lanes");
    foreach (stream[k])
      wait_quiet(stream[k], 600, "completion lanes");
  endtask

  task automatic test_backpressure();
    int index;
    int keys[6];
    longint low_before;

    start_background(0, 4, 768);
    stim.gen_max_len = 5;
    @(negedge clk);
    hdr_mode = READY_RANDOM;
    hdr_ready_rate = 512;
    cpl_mode = READY_BURSTS;
    wait_cycles(2500);
    hdr_mode = READY_BURSTS;
    cpl_mode = READY_RANDOM;
    cpl_ready_rate = 300;
    wait_cycles(2500);
    drain(6000);

    // One connection streamed into one bank while headers stall
    index = conn_of(7, 100);
    open_conn(index, stim.rand_psn(), 16, 1, 7, 7);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_enable = 1;
    stim.resp_muted[index] = 1;
    for (int k = 0; k < 5; k++)
      stim.script_message(index, 64, KIND_WRITE, 1);
    hdr_mode = READY_LOW;
    low_before = req_ready_low_cycles;
    wait_cycles(300);
    if (req_ready_low_cycles == low_before)
      fail("req_ready never fell with headers stalled");
    hdr_mode = READY_HIGH;
    stim.resp_muted[index] = 0;
    wait_quiet(index, 3000, "stream into one bank");

    // Completions stalled while acknowledgments keep arriving
    stim.gen_enable = 1;
    stim.gen_rate = 1024;
    stim.resp_rate = 1024;
    cpl_mode = READY_LOW;
    wait_cycles(400);
    cpl_mode = READY_HIGH;
    wait_cycles(400);
    drain(6000);

    // Completion lanes take turns
    lanes_take_turns();

    // Requests and acknowledgments of one bank take turns, so that neither
    // stream holds up the other. Every bank is tried.
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      index = conn_of(bank, 101);
      open_conn(index, stim.rand_psn(), 16, 1, 7, 7);
      stim.add_responder(index);
      foreach (keys[k]) begin
        keys[k] = conn_of(bank, 102 + k);
        open_conn(keys[k], stim.rand_psn(), 16, 2, 7, 7);
        stim.add_responder(keys[k]);
      end
      @(negedge clk);
      stim.resp_enable = 1;
      stim.resp_muted[index] = 1;
      foreach (keys[k]) begin
        stim.resp_muted[keys[k]] = 1;
        stim.script_message(keys[k], 2, KIND_SEND, 1);
      end
      foreach (keys[k])
        wait_headers(keys[k], 300, "turns");

      // An acknowledgment among a request a cycle
      stim.script_message(index, 64, KIND_WRITE, 1);
      stim.script_message(index, 64, KIND_SEND, 1);
      wait_cycles(40);
      stim.script_ack(keys[0], ACK_ACK, model.conns[keys[0]].last_sent, 0, 1, 0);
      wait_acks_sent(20);
      wait_completions(keys[0], 30, "acknowledgment among requests");
      if (!stim.scripted_for(index))
        fail("turns: the request stream ended before the acknowledgment was served");
      wait_headers(index, 400, "turns");

      // A request among an acknowledgment a cycle, each a duplicate
      for (int i = 0; i < 160; i++)
        stim.script_ack(keys[1 + i % 5], ACK_ACK, psn_add(model.conns[keys[1 + i % 5]].oldest, -1), 0, 1, 0);
      wait_cycles(40);
      stim.script_message(keys[0], 1, KIND_SEND, 1);
      while (stim.scripted_for(keys[0]))
        @(negedge clk);
      wait_headers(keys[0], 30, "request among acknowledgments");
      if (stim.ack_script.size() == 0)
        fail("turns: the acknowledgment stream ended before the request was served");
      wait_acks_sent(300);
      @(negedge clk);
      stim.resp_muted[index] = 0;
      foreach (keys[k])
        stim.resp_muted[keys[k]] = 0;
      wait_quiet(index, 600, "turns");
      foreach (keys[k])
        wait_quiet(keys[k], 600, "turns");
    end

    drain(4000);
  endtask

  // A record of one connection waits in its bank's ring write buffer while
  // duplicate acknowledgments of four others read the ring in every cycle.
  // The connection is closed and reopened, and its first new message takes
  // the same ring slot while the old record may still wait, so the buffer
  // can hold two records for one slot. The new message must complete with
  // its own work-request index and kind.
  task automatic reopen_behind_buffer(int bank);
    int index;
    int keys[4];
    string what;
    what = $sformatf("reopen behind the write buffer on bank %0d", bank);
    index = conn_of(bank, 30);
    foreach (keys[k]) begin
      keys[k] = conn_of(bank, 31 + k);
      open_conn(keys[k], stim.rand_psn(), 16, 1, 7, 7);
      stim.add_responder(keys[k]);
    end
    open_conn(index, stim.rand_psn(), 16, 1, 7, 7);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_enable = 1;
    stim.resp_muted[index] = 1;
    foreach (keys[k]) begin
      stim.resp_muted[keys[k]] = 1;
      stim.script_message(keys[k], 1, KIND_SEND, 1);
    end
    foreach (keys[k])
      wait_headers(keys[k], 300, what);

    for (int i = 0; i < 400; i++)
      stim.script_ack(keys[i % 4], ACK_ACK, psn_add(model.conns[keys[i % 4]].oldest, -1), 0, 1, 0);
    wait_cycles(20);
    stim.script_message(index, 1, KIND_SEND, 1);
    wait_headers(index, 100, what);
    close_conn(index);
    open_conn(index, stim.rand_psn(), 16, 1, 7, 7);
    @(negedge clk);
    stim.script_message(index, 1, KIND_SEND, 1);
    wait_headers(index, 100, what);
    if (stim.ack_script.size() == 0)
      fail($sformatf("%s: the acknowledgment stream ended before the new record was written", what));

    wait_acks_sent(600);
    @(negedge clk);
    stim.resp_muted[index] = 0;
    foreach (keys[k])
      stim.resp_muted[keys[k]] = 0;
    wait_quiet(index, 400, what);
    foreach (keys[k])
      wait_quiet(keys[k], 400, what);
  endtask

  // Two records of one ring slot in the write buffer at once. Sequence-error
  // NAKs outside their window stream into the bank, one a cycle over six
  // connections, and take every cycle after a fill read, so the buffer's
  // head entry (the second record of connection x, which needs a fill) stays
  // put and the old record of connection d queues behind it. d is closed and
  // reopened, and its new message takes the same slot, so the buffer fills
  // and drains x, which leaves the old and the new record of the slot. The
  // new message must complete with its own work-request index and kind. No
  // timer is armed in the bank, because a timer visit would let the fill
  // write through.
  task automatic reopen_behind_stolen_fills(int bank);
    int index;
    int filler;
    int keys[6];
    string what;

    what = $sformatf("reopen behind a held fill on bank %0d", bank);
    index = conn_of(bank, 60);
    filler = conn_of(bank, 61);
    foreach (keys[k]) begin
      keys[k] = conn_of(bank, 62 + k);
      open_conn(keys[k], stim.rand_psn(), 0, 1, 7, 7);
      stim.add_responder(keys[k]);
    end
    open_conn(filler, stim.rand_psn(), 0, 1, 7, 7);
    stim.add_responder(filler);
    open_conn(index, stim.rand_psn(), 0, 1, 7, 7);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_enable = 1;
    stim.resp_muted[index] = 1;
    stim.resp_muted[filler] = 1;
    foreach (keys[k]) begin
      stim.resp_muted[keys[k]] = 1;
      stim.script_message(keys[k], 1, KIND_SEND, 1);
    end
    stim.script_message(filler, 1, KIND_SEND, 1);
    foreach (keys[k])
      wait_headers(keys[k], 300, what);
    wait_headers(filler, 300, what);
    wait_cycles(20);

    // Stale NAKs of the PSN before the oldest
    for (int i = 0; i < 1500; i++)
      stim.script_ack(keys[i % 6], ACK_NAK_SEQ, psn_add(model.conns[keys[i % 6]].oldest, -1), 0, 1, 0);
    wait_cycles(20);
    stim.script_message(filler, 1, KIND_WRITE, 1);
    wait_headers(filler, 100, what);
    stim.script_message(index, 1, KIND_WRITE_IMM, 1);
    wait_headers(index, 100, what);
    close_conn(index);
    open_conn(index, stim.rand_psn(), 0, 1, 7, 7);
    @(negedge clk);
    stim.script_message(index, 1, KIND_SEND, 1);
    wait_headers(index, 100, what);
    if (stim.ack_script.size() == 0)
      fail($sformatf("%s: the NAK stream ended before the new record was written", what));

    wait_acks_sent(2000);
    @(negedge clk);
    stim.resp_muted[index] = 0;
    stim.resp_muted[filler] = 0;
    foreach (keys[k])
      stim.resp_muted[keys[k]] = 0;
    wait_quiet(index, 400, what);
    wait_quiet(filler, 400, what);
    foreach (keys[k])
      wait_quiet(keys[k], 400, what);
  endtask

  // A close meets a first packet of its own connection that waits in the
  // bank's request queue behind stalled headers. The close starts 6 cycles
  // after the fork and hdr_ready rises a given number of cycles after it, so
  // the packet issues before, during or after the close's passage through
  // the bank. Either order is allowed, but the packet's completion must
  // follow those of the two messages that the close flushes.
  task automatic close_meets_request(int index, int filler, int rise, output bit ahead);
    logic [23:0] psn;
    string what;
    what = $sformatf("close of conn %0d with hdr_ready at %0d", index, rise);
    open_conn(index, stim.rand_psn(), 16, 1, 7, 7);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;
    stim.script_messages(index, 2, 1, 1);
    wait_headers(index, 200, what);

    hdr_mode = READY_LOW;
    stim.script_message(filler, 20, KIND_WRITE, 1);
    psn = model.conns[index].next_psn;
    stim.script_message(index, 1, KIND_SEND, 1);
    for (int i = 0; i < 200 && (stim.req_script.size() != 0 || req_valid === 1'b1); i++)
      @(negedge clk);
    if (stim.req_script.size() != 0)
      fail($sformatf("%s: requests not taken with headers stalled", what));
    wait_cycles(10);
    fork
      begin
        wait_cycles(6);
        close_conn(index);
      end
      begin
        wait_cycles(rise);
        hdr_mode = READY_HIGH;
      end
    join
    wait_quiet(index, 400, what);
    wait_quiet(filler, 400, what);
    ahead = model.conns[index].sent.exists(psn);
  endtask

  task automatic test_config();
    logic [31:0] data;
    int index;
    int outcome;
    int replays;
    bit ahead;
    int aheads;

    // Reset values, aliases, unmapped and read-only addresses
    reg_check(REG_ID, ID_VALUE, "ID");
    reg_check(REG_STATUS, 32'h1, "STATUS");
    reg_check(REG_SWEEP, SWEEP_RESET, "SWEEP");
    reg_check(REG_PSN, 32'h0, "PSN");
    reg_check(REG_PARAMS, 32'h0, "PARAMS");
    reg_check(REG_STATE_LO, 32'h0, "STATE_LO");
    reg_check(REG_STATE_HI, 32'h0, "STATE_HI");
    reg_check(REG_TIMER, 32'h0, "TIMER");
    reg_check(32'h1234_5600, ID_VALUE, "ID alias");
    reg_write(32'h0C, 32'hFFFF_FFFF, 1'b0, "unmapped");
    reg_check(32'h0C, 32'h0, "unmapped");
    reg_check(32'h1C, 32'h0, "unmapped");
    reg_check(32'h2C, 32'h0, "unmapped");
    reg_check(32'hFC, 32'h0, "unmapped");
    reg_write(REG_ID, 32'h0, 1'b0, "ID write");
    reg_check(REG_ID, ID_VALUE, "ID after write");
    reg_write(REG_STATUS, 32'h0, 1'b0, "STATUS write");
    reg_check(REG_STATUS, 32'h1, "STATUS after write");
    reg_write(REG_TIMER, 32'h5555_5555, 1'b0, "TIMER write");
    reg_check(REG_TIMER, 32'h0, "TIMER after write");

    // Fields only
    reg_write(REG_SWEEP, 32'hFFFF_1234, 1'b0, "SWEEP");
    reg_check(REG_SWEEP, 32'h0000_1234, "SWEEP");
    reg_write(REG_PSN, 32'hFFFF_FFFF, 1'b0, "PSN");
    reg_check(REG_PSN, 32'h00FF_FFFF, "PSN");
    reg_write(REG_PARAMS, 32'hFFFF_FFFF, 1'b0, "PARAMS");
    reg_check(REG_PARAMS, 32'h0007_771F, "PARAMS");
    regs_known = 0;

    // Sizes other than a word
    ahb_transfer(1'b1, REG_SWEEP, 32'h0000_0077, 3'b000, 1'b1, data, outcome);
    if (outcome != AHB_ERROR)
      fail("byte write not refused");
    ahb_transfer(1'b1, REG_SWEEP, 32'h0000_0077, 3'b001, 1'b1, data, outcome);
    if (outcome != AHB_ERROR)
      fail("halfword write not refused");
    ahb_transfer(1'b0, REG_SWEEP, 32'h0, 3'b001, 1'b1, data, outcome);
    if (outcome != AHB_ERROR)
      fail("halfword read not refused");
    reg_check(REG_SWEEP, 32'h0000_1234, "SWEEP after refused writes");
    set_sweep(SWEEP_RESET);

    // Every ack timeout code is held at the scale of its length.
    @(negedge clk);
    stim.resp_enable = 1;
    stim.resp_rate = 1024;
    for (int code = 1; code < 32; code++) begin
      open_conn(conn_of(code % BANK_COUNT, 20 + code / BANK_COUNT), 24'h00_0400, code, 1, 7, 7);
      stim.add_responder(conn_of(code % BANK_COUNT, 20 + code / BANK_COUNT));
      stim.resp_muted[conn_of(code % BANK_COUNT, 20 + code / BANK_COUNT)] = 1;
      stim.script_message(conn_of(code % BANK_COUNT, 20 + code / BANK_COUNT), 1, KIND_SEND, 1);
    end
    for (int code = 1; code < 32; code++) begin
      wait_headers(conn_of(code % BANK_COUNT, 20 + code / BANK_COUNT), 200, "ack codes");
      check_timer(conn_of(code % BANK_COUNT, 20 + code / BANK_COUNT), TIMER_ACK,
                  timer_scale(ack_timeout_fraction(code)), $sformatf("ack code %0d", code));
    end
    @(negedge clk);
    for (int code = 1; code < 32; code++)
      stim.resp_muted[conn_of(code % BANK_COUNT, 20 + code / BANK_COUNT)] = 0;
    for (int code = 1; code < 32; code++)
      wait_quiet(conn_of(code % BANK_COUNT, 20 + code / BANK_COUNT), 400, "ack codes");

    // Open, refused open and close, state reads
    index = conn_of(5, 9);
    open_conn(index, 24'h00ABCD, 5, 3, 5, 4);
    check_state(index, 0, "open");
    check_timer(index, TIMER_OFF, 0, "open");
    reg_write(REG_COMMAND, command_word(CFG_OPEN, index), 1'b1, "second open");
    check_state(index, 0, "after refused open");
    reg_write(REG_COMMAND, command_word(CFG_CLOSE, conn_of(5, 10)), 1'b1, "close of a closed connection");
    reg_write(REG_COMMAND, command_word(cfg_op_t'(3), index), 1'b1, "operation 3");
    check_state(index, 0, "after operation 3");
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_enable = 1;
    stim.resp_rate = 1024;
    stim.resp_muted[index] = 1;
    stim.script_messages(index, 3, 2, 1);
    wait_headers(index, 200, "state read");
    check_state(index, 3, "three outstanding");
    // A reserved acknowledgment code is dropped.
    stim.script_ack(index, ACK_RESERVED, model.conns[index].last_sent, 0, 1, 0);
    wait_acks_sent(50);
    wait_cycles(30);
    check_state(index, 3, "reserved acknowledgment");
    check_timer(index, TIMER_ACK, timer_scale(ack_timeout_fraction(5)), "three outstanding");
    stim.script_ack(index, ACK_ACK, psn_add(model.conns[index].oldest, 1), 0, 1, 0);
    for (int i = 0; i < 200 && model.conns[index].messages.size() > 2; i++)
      @(negedge clk);
    check_state(index, 2, "one retired");
    @(negedge clk);
    stim.resp_muted[index] = 0;
    wait_quiet(index, 400, "state read");
    check_state(index, 0, "all retired");
    check_timer(index, TIMER_OFF, 0, "all retired");

    // Close and reopen in the middle of a replay
    index = conn_of(6, 10);
    open_conn(index, stim.rand_psn(), 14, 4, 7, 7);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;
    stim.script_messages(index, 3, 4, 1);
    wait_headers(index, 200, "close in replay");
    hdr_mode = READY_RANDOM;
    hdr_ready_rate = 60;
    stim.script_ack(index, ACK_NAK_SEQ, psn_add(model.conns[index].oldest, 1), 0, 1, 0);
    for (int i = 0; i < 400 && !model.conns[index].replaying; i++)
      @(negedge clk);
    if (!model.conns[index].replaying)
      fail("close in replay: replay did not start");
    fork
      close_conn(index);
      begin
        wait_cycles(120);
        hdr_mode = READY_HIGH;
      end
    join
    wait_quiet(index, 400, "close in replay");
    replays = model.conns[index].replays;
    open_conn(index, 24'h000777, 2, 1, 3, 2);
    check_state(index, 0, "reopen after replay");
    check_timer(index, TIMER_OFF, 0, "reopen after replay");
    @(negedge clk);
    stim.resp_muted[index] = 0;
    stim.script_messages(index, 2, 3, 1);
    wait_quiet(index, 400, "reopen after replay");
    if (model.conns[index].replays != replays)
      fail("reopened connection replayed");

    // Close and reopen with the ack timer armed
    set_sweep(1);
    index = conn_of(7, 11);
    open_conn(index, stim.rand_psn(), 1, 2, 7, 7);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;
    stim.script_messages(index, 1, 2, 1);
    wait_headers(index, 200, "close with timer");
    check_timer(index, TIMER_ACK, 0, "close with timer");
    close_conn(index);
    wait_quiet(index, 400, "close with timer");
    replays = model.conns[index].replays;
    open_conn(index, stim.rand_psn(), 1, 2, 7, 7);
    check_timer(index, TIMER_OFF, 0, "reopen with timer");
    wait_cycles(600);
    if (model.conns[index].replays != replays)
      fail("reopened connection timed out on an old timer");
    @(negedge clk);
    stim.resp_muted[index] = 0;
    stim.script_messages(index, 2, 1, 1);
    wait_quiet(index, 400, "reopen with timer");
    set_sweep(SWEEP_RESET);
    drain(3000);

    // A close and a queued first packet of its connection, on every bank. The
    // packet may issue ahead of the close, or after it as a packet of a closed
    // connection, and the sweep must see it ahead at the early offsets.
    @(negedge clk);
    stim.resp_enable = 1;
    stim.resp_rate = 1024;
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      open_conn(conn_of(bank, 41), stim.rand_psn(), 16, 1, 7, 7);
      stim.add_responder(conn_of(bank, 41));
      aheads = 0;
      for (int rise = 4; rise < 16; rise++) begin
        close_meets_request(conn_of(bank, 40), conn_of(bank, 41), rise, ahead);
        if (ahead)
          aheads++;
      end
      if (aheads == 0)
        fail($sformatf("close meets a request on bank %0d: the packet never issued ahead of the close", bank));
    end
    drain(3000);

    // Reopen while the old record still waits to be written
    for (int bank = 0; bank < BANK_COUNT; bank++)
      reopen_behind_buffer(bank);
    for (int bank = 0; bank < BANK_COUNT; bank++)
      reopen_behind_stolen_fills(bank);
    drain(3000);

    // Accesses while the core is in reset and initializing
    fork
      pulse_core_reset(16);
      begin
        wait (rst_n === 1'b0);
        #3.0;
        ahb_transfer(1'b0, REG_ID, 32'h0, 3'b010, 1'b1, data, outcome);
        if (outcome != AHB_ERROR)
          fail($sformatf("access during core reset ended %0d", outcome));
      end
    join
    forget_connections();
    ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'b010, 1'b1, data, outcome);
    if (outcome != AHB_ERROR)
      fail($sformatf("access during initialization ended %0d", outcome));
    wait_core_ready(INIT_MAX + 100);
    reg_check(REG_SWEEP, SWEEP_RESET, "SWEEP after reset");
    reg_check(REG_PSN, 32'h0, "PSN after reset");
    reg_check(REG_ID, ID_VALUE, "ID after reset");
  endtask

  // A transfer hit by hresetn a given number of hclk edges after it starts,
  // at a drawn phase. The answer is the one the bus gave, also where the
  // master dropped the transfer, and AHB_ABANDONED where no data phase began.
  task automatic transfer_under_fabric_reset(bit write, logic [31:0] address, logic [31:0] wdata,
                                             logic [2:0] size, int edge_count, int periods,
                                             output int answer, output logic [31:0] rdata);
    int outcome;
    int starts;
    int ends;
    starts = bus_starts;
    ends = bus_ends;
    fork
      ahb_transfer(write, address, wdata, size, 1'b1, rdata, outcome);
      begin
        @(posedge hclk);
        repeat (edge_count) @(posedge hclk);
        pulse_fabric_reset(periods);
      end
    join
    answer = outcome;
    if (outcome == AHB_ABANDONED && bus_starts != starts) begin
      if (bus_open || bus_ends == ends) begin
        fail($sformatf("transfer at %02h dropped by hresetn still open after the reset", address));
        answer = AHB_TIMEOUT;
      end else begin
        answer = bus_end_error ? AHB_ERROR : AHB_DONE;
        rdata = bus_end_data;
      end
    end
  endtask

  // Operation hit by a reset: open of a connection, then its state read back.
  // Under hresetn an operation handed to the core may still take effect, so
  // only an open that the bus reported done must have, and one that never
  // reached the bus must not. Under rst_n the transfer must end, and ERROR
  // means that the open did not take effect after the initialization.
  task automatic reset_during_transfer(bit core, int edge_count, int index);
    logic [31:0] data;
    int outcome;
    state_word_t state;
    timer_word_t timer;
    if (core) begin
      fork
        ahb_transfer(1'b1, REG_COMMAND, command_word(CFG_OPEN, index), 3'b010, 1'b1, data, outcome);
        begin
          @(posedge hclk);
          repeat (edge_count) @(posedge hclk);
          pulse_core_reset(16);
        end
      join
    end else begin
      transfer_under_fabric_reset(1'b1, REG_COMMAND, command_word(CFG_OPEN, index), 3'b010, edge_count, 8,
                                  outcome, data);
    end
    if (outcome == AHB_TIMEOUT)
      fail($sformatf("open met by a reset in cycle %0d of the transfer never ended", edge_count));
    if (core) begin
      forget_connections();
      wait_core_ready(INIT_MAX + 300);
    end
    repeat (4) @(posedge hclk);
    read_conn(index, state, timer);
    if (state.open) begin
      if (core && outcome == AHB_ERROR)
        fail($sformatf("open answered ERROR across a core reset took effect (cycle %0d of the transfer)", edge_count));
      if (!core && outcome == AHB_ABANDONED)
        fail($sformatf("open dropped before its address phase took effect (cycle %0d of the transfer)", edge_count));
      @(negedge clk);
      model.open_done(index, state.next_psn, int'(timer.timeout), int'(timer.mtu),
                      int'(timer.retry_limit), int'(timer.rnr_limit));
      if (!(index inside {opened}))
        opened.push_back(index);
      close_conn(index);
    end else if (!core && outcome == AHB_DONE) begin
      fail($sformatf("open answered OKAY did not take effect (cycle %0d of the transfer)", edge_count));
    end
    regs_known = 0;
  endtask

  // hresetn meets the slave in a state drawn from the seed: a transfer of a
  // drawn kind, hit after a drawn number of hclk edges at a drawn phase, for a
  // drawn length, with or without an address phase in the first cycle after
  // the release. The first draw is fixed on an operation that waits for the
  // core with hreadyout low, the state that a power-up start can also show.
  task automatic fabric_reset_draws(int count);
    // About the length of each kind of transfer, in hclk edges
    int edge_limit[5] = '{8, 8, 12, 3, 12};
    logic [31:0] sweep;
    logic [31:0] wanted;
    logic [31:0] data;
    int kind;
    int edge_count;
    int periods;
    int answer;
    int outcome;
    string what;
    sweep = 32'd100;
    set_sweep(sweep);
    for (int draw = 0; draw < count; draw++) begin
      kind = draw == 0 ? 2 : int'(stim.rand_below(5));
      edge_count = draw == 0 ? 6 : int'(stim.rand_below(edge_limit[kind]));
      periods = 8 + int'(stim.rand_below(5));
      wanted = sweep + 1;
      case (kind)
        0: begin
          what = "read";
          transfer_under_fabric_reset(1'b0, REG_SWEEP, 32'h0, 3'b010, edge_count, periods, answer, data);
        end
        1: begin
          what = "write";
          transfer_under_fabric_reset(1'b1, REG_SWEEP, wanted, 3'b010, edge_count, periods, answer, data);
        end
        2: begin
          what = "state read operation";
          transfer_under_fabric_reset(1'b1, REG_COMMAND, command_word(CFG_READ, draw), 3'b010, edge_count,
                                      periods, answer, data);
        end
        3: begin
          what = "byte write";
          transfer_under_fabric_reset(1'b1, REG_SWEEP, wanted, 3'b000, edge_count, periods, answer, data);
        end
        default: begin
          what = "operation 3";
          transfer_under_fabric_reset(1'b1, REG_COMMAND, command_word(cfg_op_t'(3), draw), 3'b010,
                                      edge_count, periods, answer, data);
        end
      endcase
      if (answer == AHB_DONE && (kind == 3 || kind == 4))
        fail($sformatf("draw %0d: refused %s met by hresetn at edge %0d reported done", draw, what, edge_count));
      if (answer == AHB_DONE && kind == 0 && data !== sweep)
        fail($sformatf("draw %0d: read met by hresetn at edge %0d returned %08h, expected %08h", draw,
                       edge_count, data, sweep));

      // A write in the first cycle after the release is refused and not
      // performed.
      if (draw == 0 || stim.chance(512)) begin
        ahb_transfer(1'b1, REG_SWEEP, 32'hBAD, 3'b010, 1'b0, data, outcome);
        if (outcome != AHB_ERROR)
          fail($sformatf("draw %0d: write in the first cycle after hresetn ended %0d", draw, outcome));
      end

      repeat (2) @(posedge hclk);
      reg_read(REG_SWEEP, data, 1'b0, "SWEEP after a drawn hresetn");
      if (kind == 1 && answer == AHB_DONE && data !== wanted ||
          kind == 1 && answer == AHB_ABANDONED && data !== sweep ||
          kind == 1 && answer == AHB_ERROR && data !== sweep && data !== wanted ||
          kind != 1 && data !== sweep)
        fail($sformatf("draw %0d: SWEEP is %08h after a %s met by hresetn at edge %0d, answer %0d", draw, data,
                       what, edge_count, answer));
      sweep = data;
    end
    set_sweep(SWEEP_RESET);
  endtask

  task automatic test_reset();
    logic [31:0] data;
    int outcome;
    int length;
    longint started;

    // rst_n alone in mid-traffic, with every port offered across it
    start_background(0, 2, 768);
    wait_cycles(1500);
    stim.offer_always = 1;
    fork
      pulse_core_reset(16);
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        ahb_transfer(1'b0, REG_ID, 32'h0, 3'b010, 1'b0, data, outcome);
        if (outcome != AHB_ERROR)
          fail($sformatf("access in the first cycle after rst_n ended %0d", outcome));
      end
    join
    forget_connections();
    wait_core_ready(INIT_MAX + 100);
    wait_cycles(50);
    stim.offer_always = 0;
    reg_check(REG_SWEEP, SWEEP_RESET, "SWEEP after rst_n");
    reg_check(REG_STATUS, 32'h1, "STATUS after rst_n");
    start_background(2, 2, 768);
    wait_cycles(1000);

    // hresetn alone: the core carries on.
    set_sweep(100);
    fork
      pulse_fabric_reset(8);
      begin
        wait (hresetn === 1'b0);
        wait (hresetn === 1'b1);
        ahb_transfer(1'b0, REG_SWEEP, 32'h0, 3'b010, 1'b0, data, outcome);
        if (outcome != AHB_ERROR)
          fail($sformatf("access in the first cycle after hresetn ended %0d", outcome));
      end
    join
    reg_check(REG_SWEEP, 32'd100, "SWEEP after hresetn");

    // Accesses a few hclk cycles after hresetn ends. The slave's reset is
    // released at the second edge, so an address phase at the first two
    // edges may be answered ERROR and a later one must not.
    for (int delay = 1; delay <= 4; delay++) begin
      pulse_fabric_reset(8);
      repeat (delay) @(posedge hclk);
      #0.05;
      ahb_transfer(1'b0, REG_SWEEP, 32'h0, 3'b010, 1'b0, data, outcome);
      if (outcome == AHB_TIMEOUT || (outcome == AHB_ERROR && delay > 1) ||
          (outcome == AHB_DONE && data !== 32'd100))
        fail($sformatf("read %0d hclk cycles after hresetn ended %0d with %08h", delay, outcome, data));
    end

    // hresetn in each cycle of transfers that end ERROR: a byte write, and
    // an operation that the core refuses. The master drops the transfer, and
    // the bus must still answer ERROR where a data phase began.
    for (int k = 0; k <= 4; k++)
      for (int op = 0; op < 2; op++) begin
        if (op == 0)
          transfer_under_fabric_reset(1'b1, REG_SWEEP, 32'h77, 3'b000, k, 8, outcome, data);
        else
          transfer_under_fabric_reset(1'b1, REG_COMMAND, command_word(cfg_op_t'(3), 7), 3'b010, 2 * k + 6, 8,
                                      outcome, data);
        if (outcome != AHB_ERROR && outcome != AHB_ABANDONED)
          fail($sformatf("refused %s met by hresetn in cycle %0d ended %0d", op == 0 ? "byte write" : "operation 3",
                         k, outcome));
        repeat (4) @(posedge hclk);
      end
    reg_check(REG_SWEEP, 32'd100, "SWEEP after refused transfers");

    // hresetn on slave states drawn from the seed
    fabric_reset_draws(24);
    wait_cycles(1000);

    // Both together
    stim.offer_always = 1;
    fork
      pulse_core_reset(16);
      pulse_fabric_reset(8);
      begin
        wait (rst_n === 1'b0 && hresetn === 1'b0);
        wait (rst_n === 1'b1 && hresetn === 1'b1);
        ahb_transfer(1'b0, REG_ID, 32'h0, 3'b010, 1'b0, data, outcome);
        if (outcome != AHB_ERROR)
          fail($sformatf("access in the first cycle after both resets ended %0d", outcome));
      end
    join
    forget_connections();
    wait_core_ready(INIT_MAX + 100);
    wait_cycles(50);
    stim.offer_always = 0;
    reg_check(REG_ID, ID_VALUE, "ID after both resets");
    start_background(4, 2, 768);
    wait_cycles(1000);
    drain(4000);

    // Length of an undisturbed operation, in hclk edges
    reg_write(REG_PSN, 32'h00_0100, 1'b0, "PSN");
    reg_write(REG_PARAMS, params_word(12, 2, 7, 7), 1'b0, "PARAMS");
    started = hclk_edges;
    ahb_transfer(1'b1, REG_COMMAND, command_word(CFG_READ, 7), 3'b010, 1'b1, data, outcome);
    length = int'(hclk_edges - started);
    $display("FIGURE ahb_operation_hclk_cycles %0d", length);

    // A reset in each cycle of an operation between the clocks
    for (int k = 0; k <= length; k++) begin
      reset_during_transfer(1'b0, k, conn_of(k % BANK_COUNT, 90 + k / BANK_COUNT));
      reg_write(REG_PSN, 32'h00_0100, 1'b0, "PSN");
      reg_write(REG_PARAMS, params_word(12, 2, 7, 7), 1'b0, "PARAMS");
    end
    for (int k = 0; k <= length; k++) begin
      reset_during_transfer(1'b1, k, conn_of(k % BANK_COUNT, 95 + k / BANK_COUNT));
      reg_write(REG_PSN, 32'h00_0100, 1'b0, "PSN");
      reg_write(REG_PARAMS, params_word(12, 2, 7, 7), 1'b0, "PARAMS");
    end

    // Traffic after it all
    start_background(6, 2, 768);
    wait_cycles(800);
    drain(4000);
  endtask

  // A full ring with one parked message at a chosen park place, retry limit
  // 0: an acknowledgment frees a slot and wakes the entry, and a NAK right
  // behind it exhausts, so the entry must wait for the flush. Another
  // connection of the bank parks first to fill the places below.
  task automatic wake_and_exhaust_at(int bank, int place);
    int filler;
    int index;
    string what;
    what = $sformatf("wake and exhaust at place %0d", place);
    // Swap the rows on the second pass over the banks, so that the parked
    // connection's low bits, which the park queue compares, take both values.
    filler = conn_of(bank, bank < BANK_COUNT / 2 ? 80 : 81);
    index = conn_of(bank, bank < BANK_COUNT / 2 ? 81 : 80);
    stim.hold_grace = 1000;
    if (place > 0) begin
      open_conn(filler, stim.rand_psn(), 14, 1, 7, 7);
      stim.add_responder(filler);
      @(negedge clk);
      stim.resp_muted[filler] = 1;
      stim.script_messages(filler, 4 + place, 1, 1);
      for (int i = 0; i < 300 && !(stim.req_script.size() == 0 && model.conns[filler].held); i++)
        @(negedge clk);
      if (!model.conns[filler].held)
        fail($sformatf("%s on bank %0d: filler conn %0d never held", what, bank, filler));
    end

    open_conn(index, stim.rand_psn(), 14, 1, 0, 0);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;
    stim.script_messages(index, 5, 1, 1);
    for (int i = 0; i < 300; i++) begin
      @(negedge clk);
      if (stim.req_script.size() == 0 && model.conns[index].held && model.conns[index].any_sent &&
          psn_distance(model.conns[index].oldest, model.conns[index].last_sent) == 3)
        break;
    end
    if (!model.conns[index].held)
      fail($sformatf("%s on bank %0d: conn %0d never held", what, bank, index));
    wait_cycles(10);
    stim.script_ack(index, ACK_ACK, model.conns[index].oldest, 0, 1, 0);
    stim.script_ack(index, ACK_NAK_SEQ, psn_add(model.conns[index].oldest, 1), 0, 1, 0);
    wait_quiet(index, 600, what);
    if (!model.conns[index].error)
      fail($sformatf("%s on bank %0d: conn %0d did not exhaust", what, bank, index));
    close_conn(index);

    if (place > 0) begin
      @(negedge clk);
      stim.resp_muted[filler] = 0;
      wait_quiet(filler, 600, what);
      close_conn(filler);
    end
    stim.hold_grace = 0;
  endtask

  // Connections of the design bank of index, other than index, that hold
  // park places or drop their requests
  function automatic int others_parked(int index);
    int count;
    count = 0;
    foreach (model.conns[i])
      if (i != index && i % DESIGN_BANKS == index % DESIGN_BANKS && (model.conns[i].held || model.conns[i].dropping))
        count++;
    return count;
  endfunction

  // The connection's ring is full and more of its packets must park than its
  // bank has places, so one is refused. While the ring stays full it gets no
  // release and no new header, and the others keep streaming. Its parked
  // packets then get ring slots and leave while it still drops its requests,
  // so no release may follow them. Its resumed packets meet a full ring
  // again and bring a new hold notice. The caller keeps the resume back until
  // it is released here.
  task automatic ring_full_refusal(int index, int packets);
    int parked;
    int parked_messages;
    int holds_before;
    int holds_start;
    int refusals_start;
    int releases_start;
    longint headers_before;
    longint low_before;
    longint header_cycle;
    logic [23:0] start;
    string what;

    what = $sformatf("ring full on conn %0d", index);
    start = model.conns[index].next_psn;
    holds_start = model.conns[index].holds;
    refusals_start = model.conns[index].refusals;
    releases_start = model.conns[index].releases;

    // Held, then refused
    for (int i = 0; i < 600 && model.conns[index].refusals == refusals_start; i++)
      @(negedge clk);
    parked = model.conns[index].pending_headers();
    if (model.conns[index].holds != holds_start + 1 || model.conns[index].refusals != refusals_start + 1)
      fail($sformatf("%s: %0d hold and %0d refuse notices with %0d packets behind the ring, expected one of each",
                     what, model.conns[index].holds - holds_start, model.conns[index].refusals - refusals_start,
                     packets - RING_SLOTS * 3));
    if (parked < 1 || parked > PARK_DEPTH)
      fail($sformatf("%s: %0d packets parked before the refusal, %0d places", what, parked, PARK_DEPTH));
    else if (parked != PARK_DEPTH && others_parked(index) == 0)
      fail($sformatf("%s: refused with %0d of %0d places taken and no other connection parked", what, parked,
                     PARK_DEPTH));

    // Ring full for 200 cycles
    wait_cycles(20);
    headers_before = model.headers_new;
    low_before = req_ready_low_cycles;
    header_cycle = model.conns[index].last_header_cycle;
    wait_cycles(200);
    if (model.conns[index].releases != releases_start || model.conns[index].last_header_cycle != header_cycle ||
        model.conns[index].pending_headers() != parked)
      fail($sformatf("%s: %0d releases and %0d of %0d parked headers with the ring still full", what,
                     model.conns[index].releases - releases_start, parked - model.conns[index].pending_headers(),
                     parked));
    if (model.headers_new - headers_before < 50)
      fail($sformatf("other connections slowed while one is held: %0d headers in 200 cycles",
                     model.headers_new - headers_before));
    if (req_ready_low_cycles != low_before)
      fail($sformatf("req_ready fell while one connection is held, held connections: %s", held_list()));

    // Slots for the parked messages. The last parked entry leaves while the
    // connection still drops its requests, so no release follows it.
    parked_messages = model.conns[index].messages.size() - RING_SLOTS;
    stim.script_ack(index, ACK_ACK, psn_add(model.conns[index].oldest, 3 * parked_messages - 1), 0, 1, 0);
    for (int i = 0; i < 200 && model.conns[index].pending_headers() != 0; i++)
      @(negedge clk);
    wait_cycles(40);
    if (model.conns[index].pending_headers() != 0 || model.conns[index].releases != releases_start ||
        !model.conns[index].dropping)
      fail($sformatf("%s: %0d of %0d parked packets still without a header, %0d releases and dropping %0d after %0d messages acknowledged",
                     what, model.conns[index].pending_headers(), parked,
                     model.conns[index].releases - releases_start, model.conns[index].dropping, parked_messages));

    // The resume meets a full ring, so a new hold follows. A further
    // refusal, possible only while another connection holds places, is
    // resumed in the usual way.
    holds_before = model.conns[index].holds;
    stim.resume_low = 8;
    stim.resume_high = 160;
    stim.resume_at[index] = stim.cycle;
    for (int i = 0; i < 2000 && !(model.conns[index].holds > holds_before && model.conns[index].held); i++)
      @(negedge clk);
    header_cycle = model.conns[index].last_header_cycle;
    wait_cycles(100);
    if (model.conns[index].holds == holds_before || !model.conns[index].held ||
        model.conns[index].releases != releases_start || model.conns[index].last_header_cycle != header_cycle)
      fail($sformatf("%s: after the resume %0d new holds, held %0d, %0d releases and a header %0d cycles ago, ring full",
                     what, model.conns[index].holds - holds_before, model.conns[index].held,
                     model.conns[index].releases - releases_start, cycle - model.conns[index].last_header_cycle));

    // Every packet once
    @(negedge clk);
    stim.resp_muted[index] = 0;
    wait_quiet(index, 1000, what);
    if (psn_distance(start, model.conns[index].next_psn) != packets || model.conns[index].sent.size() != packets ||
        model.conns[index].resumes != model.conns[index].refusals)
      fail($sformatf("%s: %0d PSNs and %0d headers for %0d packets, %0d refusals and %0d resumes", what,
                     psn_distance(start, model.conns[index].next_psn), model.conns[index].sent.size(), packets,
                     model.conns[index].refusals, model.conns[index].resumes));
  endtask

  task automatic test_park();
    int churn[3];
    int held;
    int passed;
    int held_b;

    // Every park place of every bank, before any other parking
    @(negedge clk);
    stim.resp_rate = 1024;
    stim.resp_enable = 1;
    for (int bank = 0; bank < BANK_COUNT; bank++)
      for (int place = 0; place < PARK_DEPTH; place++)
        wake_and_exhaust_at(bank, place);

    start_background(0, 3, 700);

    // Ring-full messages of three packets, with more packets behind the
    // ring than the bank has park places. Others keep streaming.
    held = conn_of(3, 60);
    open_conn(held, stim.rand_psn(), 16, 2, 7, 7);
    stim.add_responder(held);
    @(negedge clk);
    stim.resp_muted[held] = 1;
    model.conns[held].strict_release = 1;
    stim.hold_grace = 3;
    stim.resume_low = 4000;
    stim.resume_high = 4000;
    stim.script_messages(held, RING_SLOTS + PARK_DEPTH / 3, 3, 1);
    if (PARK_DEPTH % 3 != 0)
      stim.script_message(held, PARK_DEPTH % 3, KIND_SEND, 1);
    stim.script_message(held, 3, KIND_WRITE, 1);
    ring_full_refusal(held, 3 * RING_SLOTS + PARK_DEPTH + 3);
    stim.hold_grace = 0;

    // Replay under streaming
    passed = conn_of(5, 61);
    open_conn(passed, stim.rand_psn(), 16, 3, 7, 7);
    stim.add_responder(passed);
    @(negedge clk);
    stim.resp_muted[passed] = 1;
    model.conns[passed].strict_release = 1;
    stim.hold_grace = 2;
    stim.script_messages(passed, 2, 8, 1);
    stim.script_messages(passed, 6, 2, 1);
    for (int i = 0; i < 400 && model.headers_new >= 0; i++) begin
      @(negedge clk);
      if (model.conns[passed].any_sent &&
          psn_distance(model.conns[passed].oldest, model.conns[passed].last_sent) >= 9)
        break;
    end
    stim.script_ack(passed, ACK_NAK_SEQ, psn_add(model.conns[passed].oldest, 3), 0, 1, 0);
    wait_acks_sent(50);
    @(negedge clk);
    stim.resp_muted[passed] = 0;
    wait_quiet(passed, 1500, "replay under streaming");
    if (model.conns[passed].replays < 1)
      fail("replay under streaming did not replay");
    stim.hold_grace = 0;

    // Two held connections in one bank: the one whose condition ends is released.
    held_b = conn_of(6, 62);
    passed = conn_of(6, 63);
    open_conn(held_b, stim.rand_psn(), 16, 1, 7, 7);
    open_conn(passed, stim.rand_psn(), 16, 4, 7, 7);
    stim.add_responder(held_b);
    stim.add_responder(passed);
    @(negedge clk);
    stim.resp_muted[held_b] = 1;
    stim.resp_muted[passed] = 1;
    stim.script_messages(held_b, 5, 1, 1);
    stim.script_messages(passed, 3, 2, 1);
    for (int i = 0; i < 400 && !model.conns[held_b].held; i++)
      @(negedge clk);
    if (!model.conns[held_b].held)
      fail("second ring-full connection never held");
    wait_headers(passed, 300, "passed over");
    stim.script_ack(passed, ACK_NAK_SEQ, model.conns[passed].oldest, 0, 1, 0);
    stim.script_message(passed, 3, KIND_SEND, 1);
    wait_headers(passed, 600, "passed over");
    if (!model.conns[held_b].held)
      fail("held connection released while its ring is full");
    @(negedge clk);
    stim.resp_muted[passed] = 0;
    stim.resp_muted[held_b] = 0;
    wait_quiet(passed, 600, "passed over");
    wait_quiet(held_b, 600, "passed over");
    drain(4000);

    // Three connections of one bank fill their rings over and over, so park
    // places are freed and taken again in every order. Every bank is tried.
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      stim.gen_conns.delete();
      foreach (churn[k]) begin
        churn[k] = conn_of(bank, 64 + k);
        open_conn(churn[k], stim.rand_psn(), 16, 2, 7, 7);
        stim.gen_conns.push_back(churn[k]);
      end
      @(negedge clk);
      stim.resp_conns = stim.gen_conns;
      stim.gen_max_len = 3;
      stim.gen_rate = 1024;
      stim.resp_rate = 90;
      stim.hold_grace = 7;
      stim.gen_enable = 1;
      stim.resp_enable = 1;
      wait_cycles(500);
      stim.gen_enable = 0;
      stim.resp_rate = 1024;
      foreach (churn[k])
        wait_quiet(churn[k], 1000, "park churn");
      stim.hold_grace = 0;
    end
    drain(4000);
  endtask

  // Three connections of one bank are NAKed while headers stall. The first
  // replays and takes a second NAK, the second takes the bank's rewind
  // credit and the third waits for it. Without drained, the third then has
  // its oldest PSN moved while it waits, which gives its count back, so a NAK
  // of that PSN after its replay rewinds again. With drained, the first and
  // the third are acknowledged in full while they wait, so the first replays
  // only once and the third not at all.
  task automatic waiting_rewinds(int bank, bit drained);
    int trio[3];
    string what;
    state_word_t state;
    timer_word_t timer;
    longint latency;
    what = drained ? "waiting rewinds drained" : "waiting rewinds";
    foreach (trio[k]) begin
      trio[k] = conn_of(bank, 74 + 3 * int'(drained) + k);
      open_conn(trio[k], stim.rand_psn(), 16, 2, 7, 7);
      stim.add_responder(trio[k]);
    end
    @(negedge clk);
    foreach (trio[k])
      stim.resp_muted[trio[k]] = 1;
    stim.script_messages(trio[0], 2, 8, 1);
    stim.script_messages(trio[1], 1, 3, 1);
    stim.script_messages(trio[2], 1, 3, 1);
    foreach (trio[k])
      wait_headers(trio[k], 300, what);
    wait_cycles(20);

    hdr_mode = READY_LOW;
    stim.script_ack(trio[0], ACK_NAK_SEQ, model.conns[trio[0]].oldest, 0, 1, 0);
    stim.script_ack(trio[1], ACK_NAK_SEQ, model.conns[trio[1]].oldest, 0, 12, 0);
    stim.script_ack(trio[2], ACK_NAK_SEQ, psn_add(model.conns[trio[2]].oldest, 1), 0, 8, 0);
    stim.script_ack(trio[0], ACK_NAK_SEQ, psn_add(model.conns[trio[0]].oldest, 4), 0, 8, 0);
    if (drained) begin
      stim.script_ack(trio[2], ACK_ACK, model.conns[trio[2]].last_sent, 0, 4, 0);
      stim.script_ack(trio[0], ACK_ACK, model.conns[trio[0]].last_sent, 0, 4, 0);
    end else begin
      stim.script_ack(trio[2], ACK_ACK, psn_add(model.conns[trio[2]].oldest, 1), 0, 4, 0);
    end
    wait_acks_sent(100);
    wait_cycles(20);
    if (!drained)
      model.conns[trio[0]].expect_replay_next = 1;
    hdr_mode = READY_HIGH;

    wait_replay(trio[0], drained ? 1 : 2, 1000, what);
    wait_replay(trio[1], 1, 1000, what);
    if (!drained) begin
      wait_replay(trio[2], 1, 1000, what);

      // The waiting rewind took its retry when it was decided, and the
      // acknowledgment during the wait gave it back. The model counts at the
      // first replayed header, so the count is checked here and not there.
      read_conn(trio[2], state, timer);
      if (state.retry_left != 3'(model.conns[trio[2]].retry_limit) ||
          state.oldest_psn != model.conns[trio[2]].oldest)
        fail($sformatf("%s on bank %0d: conn %0d after its replay has retry %0d oldest %06h, expected %0d and %06h",
                       what, bank, trio[2], state.retry_left, state.oldest_psn,
                       model.conns[trio[2]].retry_limit, model.conns[trio[2]].oldest));

      // With both counts at their limits, a NAK of the oldest PSN rewinds.
      nak(trio[2], model.conns[trio[2]].oldest, 0, latency);
    end
    @(negedge clk);
    foreach (trio[k])
      stim.resp_muted[trio[k]] = 0;
    foreach (trio[k])
      wait_quiet(trio[k], 600, what);
    if (model.conns[trio[0]].replays != (drained ? 1 : 2) || model.conns[trio[1]].replays != 1 ||
        model.conns[trio[2]].replays != (drained ? 0 : 2))
      fail($sformatf("%s on bank %0d: %0d, %0d and %0d replays", what, bank, model.conns[trio[0]].replays,
                     model.conns[trio[1]].replays, model.conns[trio[2]].replays));
  endtask

  // A single-packet message and a message of twelve packets are offered back
  // to back into one bank. They write two records, which the ring write
  // buffer of three always has room for, so no request of the burst waits in
  // the bank and the thirteen headers must leave in consecutive cycles.
  task automatic burst_rate(int bank, output int widest);
    int single;
    int index;
    longint taken[$];
    longint sent[$];
    string what;

    what = $sformatf("burst on bank %0d", bank);
    single = conn_of(bank, 80);
    index = conn_of(bank, 81);
    open_conn(single, stim.rand_psn(), 0, 1, 7, 7);
    open_conn(index, stim.rand_psn(), 0, 2, 7, 7);
    stim.add_responder(single);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[single] = 1;
    stim.resp_muted[index] = 1;
    stim.script_message(single, 1, KIND_SEND, 1);
    stim.script_message(index, 12, KIND_WRITE, 1);
    for (int i = 0; i < 100 && sent.size() < 13; i++) begin
      @(negedge clk);
      if (last_req_cycle[single] == cycle || last_req_cycle[index] == cycle)
        taken.push_back(cycle);
      if (model.conns[single].last_header_cycle == cycle || model.conns[index].last_header_cycle == cycle)
        sent.push_back(cycle);
    end

    widest = 0;
    if (taken.size() != 13 || taken[12] - taken[0] != 12)
      fail($sformatf("%s: requests not taken in consecutive cycles", what));
    else if (sent.size() != 13)
      fail($sformatf("%s: %0d of 13 headers within 100 cycles", what, sent.size()));
    else
      for (int k = 1; k < 13; k++) begin
        if (sent[k] - sent[k - 1] > longint'(widest))
          widest = int'(sent[k] - sent[k - 1]);
        if (sent[k] - sent[k - 1] != 1)
          fail($sformatf("%s: header %0d of 13 left %0d cycles after the one before", what, k + 1,
                         sent[k] - sent[k - 1]));
      end

    @(negedge clk);
    stim.resp_muted[single] = 0;
    stim.resp_muted[index] = 0;
    wait_quiet(single, 400, what);
    wait_quiet(index, 400, what);
  endtask

  task automatic test_order();
    int index;
    int group[8];
    logic [23:0] first;
    longint low_before;
    int slow;
    int other;
    int bank_gap;
    int widest;
    int slots;
    int ready_high;

    start_background(0, 2, 600);

    // One connection at spacings of 1 to 4 cycles, with acknowledgments between
    index = conn_of(4, 70);
    open_conn(index, 24'hFFFFF8, 16, 2, 7, 7);
    stim.add_responder(index);
    for (int gap = 1; gap <= 4; gap++) begin
      @(negedge clk);
      stim.resp_muted[index] = 1;
      first = model.conns[index].next_psn;
      for (int k = 0; k < 4; k++)
        stim.script_message(index, k % 3 + 1, kind_t'(k), gap);
      wait_headers(index, 300, "spacing");

      // Only PSNs that have left are acknowledged. An acknowledgment of a
      // later PSN can wait in the bank behind this connection's requests
      // until the next round has given that PSN to a new packet.
      for (int k = 0; k < int'(psn_distance(first, model.conns[index].next_psn)); k++)
        stim.script_ack(index, ACK_ACK, psn_add(first, k), 0, gap, 0);
      wait_acks_sent(100);
      @(negedge clk);
      stim.resp_muted[index] = 0;
      wait_quiet(index, 400, "spacing");
    end

    // Acknowledgment on the last PSN of each message length
    for (int length = 1; length <= 5; length++) begin
      @(negedge clk);
      stim.resp_muted[index] = 1;
      stim.script_message(index, length, KIND_SEND, 1);
      wait_headers(index, 200, "ack on last");
      stim.script_ack(index, ACK_ACK, model.conns[index].last_sent, 0, 1, 0);
      wait_quiet(index, 300, "ack on last");
    end
    stim.resp_muted[index] = 0;

    // Back-to-back acknowledgments retiring across ring words
    index = conn_of(0, 71);
    open_conn(index, stim.rand_psn(), 16, 1, 7, 7);
    stim.add_responder(index);
    for (int round = 0; round < 4; round++) begin
      @(negedge clk);
      stim.resp_muted[index] = 1;
      first = model.conns[index].next_psn;
      for (int k = 0; k < 4; k++)
        stim.script_message(index, 1, kind_t'(k), 1);
      wait_headers(index, 200, "cross-word retire");
      stim.script_ack(index, ACK_ACK, first, 0, 1, 0);
      for (int i = 0; i < 200 && model.conns[index].messages.size() > 3; i++)
        @(negedge clk);
      stim.script_ack(index, ACK_ACK, psn_add(first, 1), 0, 1, 0);
      stim.script_ack(index, ACK_ACK, psn_add(first, 2), 0, 1, 0);
      for (int i = 0; i < 200 && model.conns[index].messages.size() > 1; i++)
        @(negedge clk);
      if (model.conns[index].messages.size() != 1)
        fail("back-to-back acknowledgments did not retire two messages");
      stim.script_ack(index, ACK_ACK, psn_add(first, 3), 0, 1, 0);
      wait_quiet(index, 300, "cross-word retire");
      // Shift the ring head for the next round.
      stim.script_message(index, 1, KIND_SEND, 1);
      wait_headers(index, 200, "cross-word retire");
      stim.script_ack(index, ACK_ACK, model.conns[index].last_sent, 0, 1, 0);
      wait_quiet(index, 300, "cross-word retire");
    end

    // NAKs beyond the rewind queue; acknowledgments of others keep flowing.
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      group[bank] = conn_of(bank, 72);
      open_conn(group[bank], stim.rand_psn(), 16, 1, 7, 7);
      stim.add_responder(group[bank]);
      @(negedge clk);
      stim.resp_muted[group[bank]] = 1;
      stim.script_messages(group[bank], 4, 12, 1);
    end
    foreach (group[bank])
      wait_headers(group[bank], 800, "rewind queue full");
    low_before = ack_ready_low_cycles;
    // Half of the rewinds see an acknowledgment while they may still wait.
    foreach (group[bank])
      stim.script_ack(group[bank], ACK_NAK_SEQ, model.conns[group[bank]].oldest, 0, 1, 0);
    for (int bank = 0; bank < BANK_COUNT; bank += 2)
      stim.script_ack(group[bank], ACK_ACK, model.conns[group[bank]].oldest, 0, 1, 0);
    foreach (group[bank])
      wait_replay(group[bank], 1, 3000, "rewind queue full");
    if (ack_ready_low_cycles != low_before)
      fail($sformatf("ack_ready low for %0d cycles while rewinds waited", ack_ready_low_cycles - low_before));
    @(negedge clk);
    foreach (group[bank])
      stim.resp_muted[group[bank]] = 0;
    foreach (group[bank])
      wait_quiet(group[bank], 1000, "rewind queue full");

    // A NAK and a timeout during a running replay
    set_sweep(2);
    slow = conn_of(2, 73);
    other = conn_of(3, 73);
    open_conn(slow, stim.rand_psn(), 1, 1, 1, 7);
    open_conn(other, stim.rand_psn(), 1, 1, 7, 7);
    stim.add_responder(slow);
    stim.add_responder(other);
    @(negedge clk);
    stim.resp_muted[slow] = 1;
    stim.resp_muted[other] = 1;
    stim.script_messages(slow, 4, 12, 1);
    wait_headers(slow, 300, "nak in replay");
    hdr_mode = READY_RANDOM;
    hdr_ready_rate = 80;
    stim.script_ack(slow, ACK_NAK_SEQ, model.conns[slow].oldest, 0, 1, 0);
    stim.script_message(other, 1, KIND_SEND, 1);
    for (int i = 0; i < 400; i++) begin
      @(negedge clk);
      if (model.conns[slow].replaying && psn_distance(model.conns[slow].replay_next, model.conns[slow].replay_last) > 20)
        break;
    end
    if (!model.conns[slow].replaying)
      fail("nak in replay: replay not running");
    stim.script_ack(slow, ACK_NAK_SEQ, psn_add(model.conns[slow].oldest, 14), 0, 1, 0);
    stim.gen_enable = 0;
    wait_acks_sent(50);
    if (model.conns[slow].replaying)
      model.conns[slow].expect_replay_next = 1;
    stim.script_message(slow, 2, KIND_SEND, 1);

    // The streams stop with the second NAK, so that only headers due now can
    // go ahead of the second replay. The pending rewind's marker waits in the
    // lanes behind them, so the budget counts cycles with hdr_ready high: one
    // for each due header, for both replays, for the notices and retries that
    // can still come, and 16 for each replay start.
    slots = headers_due() + 4 * stim.gen_conns.size() + model.conns[other].retry_limit + 1 + 2 + 2 + 32 +
            psn_distance(model.conns[slow].oldest, model.conns[slow].next_psn);
    if (model.conns[slow].replaying)
      slots += psn_distance(model.conns[slow].replay_next, model.conns[slow].replay_last) + 1;
    ready_high = 0;
    for (int i = 0; i < 100000 && ready_high <= slots; i++) begin
      @(negedge clk);
      if (model.conns[slow].replays >= 2 && !model.conns[slow].replaying)
        break;
      if (hdr_ready === 1'b1)
        ready_high++;
    end
    if (model.conns[slow].replays < 2 || model.conns[slow].replaying)
      fail($sformatf("nak in replay: conn %0d has %0d replays after %0d cycles with hdr_ready high, limit %0d",
                     slow, model.conns[slow].replays, ready_high, slots));
    $display("ORDER second replay ended after %0d cycles with hdr_ready high, limit %0d", ready_high, slots);
    wait_replay(other, 1, 4000, "timeout in replay");
    @(negedge clk);
    hdr_mode = READY_HIGH;
    stim.resp_muted[slow] = 0;
    stim.resp_muted[other] = 0;
    wait_quiet(slow, 800, "nak in replay");
    wait_quiet(other, 800, "timeout in replay");
    if (model.conns[slow].replays != 2)
      fail($sformatf("nak in replay: %0d replays, expected 2", model.conns[slow].replays));
    set_sweep(SWEEP_RESET);

    // Rewinds that wait for the bank's credit, on every bank
    @(negedge clk);
    stim.gen_enable = 0;
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      waiting_rewinds(bank, 0);
      waiting_rewinds(bank, 1);
    end
    @(negedge clk);
    stim.gen_enable = 1;
    drain(4000);

    // Issue rate of a burst, on every bank, with nothing else running
    stim.resp_enable = 1;
    widest = 0;
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      burst_rate(bank, bank_gap);
      if (bank_gap > widest)
        widest = bank_gap;
    end
    $display("BURST widest gap between headers %0d cycles, limit 1", widest);
    drain(1000);
  endtask

  // Ack timeout code of the stale NAK cases. It expires 5 ticks after
  // replay done, 320 cycles at SWEEP = 1 with eight banks, which leaves room
  // for a state read before the acknowledgment.
  localparam int STALE_TIMEOUT = 2;

  // Replay number count has started at the header port. With stall set,
  // hdr_ready falls at once, so that at most one more header of the replay
  // leaves before it is raised again.
  task automatic wait_replay_start(int index, int count, int limit, bit stall, string what);
    for (int i = 0; i < limit && model.conns[index].replays < count; i++)
      @(negedge clk);
    if (model.conns[index].replays < count)
      fail($sformatf("%s: conn %0d has %0d replays after %0d cycles, expected %0d", what, index,
                     model.conns[index].replays, limit, count));
    if (stall)
      hdr_mode = READY_LOW;
  endtask

  // Replays and replayed headers of a connection since the case began
  task automatic check_replays(int index, int replays, int headers, int count_before, string what);
    if (model.conns[index].replays != replays || replayed_headers[index] - count_before != headers)
      fail($sformatf("%s: conn %0d has %0d replays of %0d headers, expected %0d of %0d", what, index,
                     model.conns[index].replays, replayed_headers[index] - count_before, replays, headers));
  endtask

  // Message A (one packet) and message B (four packets) go unanswered until
  // the ack timer rewinds to A. The NAK of A that the original of B drew then
  // arrives, while the replay waits behind hdr_ready or after its last
  // header. It only acknowledges: one replay of five headers, no count, and
  // after the acknowledgment of B both complete with success.
  task automatic stale_nak(int bank, int limit, bit after_done);
    int index;
    int count_before;
    logic [23:0] first;
    string what;

    index = conn_of(bank, 90 + 2 * int'(limit > 1) + int'(after_done));
    what = $sformatf("stale NAK %s on bank %0d, retry limit %0d", after_done ? "after replay done" : "in the replay",
                     bank, limit);
    open_conn(index, stim.rand_psn(), STALE_TIMEOUT, bank % 5 + 1, limit, 7);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;
    first = model.conns[index].next_psn;
    count_before = replayed_headers[index];
    stim.script_message(index, 1, KIND_SEND, 1);
    stim.script_message(index, 4, KIND_WRITE, 1);
    wait_headers(index, 200, what);

    wait_replay_start(index, 1, 3000, !after_done, what);
    if (after_done) begin
      wait_replay(index, 1, 200, what);
      wait_cycles(20);
    end
    stim.script_ack(index, ACK_NAK_SEQ, first, 0, 1, 0);
    wait_acks_sent(50);
    if (!after_done) begin
      wait_cycles(10);
      if (!model.conns[index].replaying)
        fail($sformatf("%s: the replay ended before the NAK", what));
      hdr_mode = READY_HIGH;
    end

    wait_cycles(60);
    check_replays(index, 1, 5, count_before, what);
    if (!model.conns[index].error)
      check_state(index, 2, what);
    stim.script_ack(index, ACK_ACK, psn_add(first, 4), 0, 1, 0);
    wait_quiet(index, 400, what);
    if (model.conns[index].error)
      fail($sformatf("%s: conn %0d ended in the error state", what, index));
    check_replays(index, 1, 5, count_before, what);
    @(negedge clk);
    stim.resp_muted[index] = 0;
  endtask

  // The stale NAK of A transfers from six cycles before the last replayed
  // header to six cycles after it, one offset a round, so that it meets
  // replay done in the bank on either side. With a retry limit of 1 every
  // round must complete with success after one replay. Nothing else runs.
  task automatic stale_nak_around_done(int bank);
    int index;
    int count_before;
    int left;
    int earliest;
    int latest;
    longint release_cycle;
    longint nak_cycle;
    longint offset_seen;
    logic [23:0] first;
    string what;

    index = conn_of(bank, 94);
    open_conn(index, stim.rand_psn(), STALE_TIMEOUT, 2, 1, 7);
    stim.add_responder(index);
    earliest = 0;
    latest = 0;
    for (int offset = -6; offset <= 6; offset++) begin
      what = $sformatf("stale NAK %0d cycles from the end of the replay on bank %0d", offset, bank);
      @(negedge clk);
      stim.resp_muted[index] = 1;
      first = model.conns[index].next_psn;
      count_before = replayed_headers[index];
      stim.script_message(index, 1, KIND_SEND, 1);
      stim.script_message(index, 4, KIND_SEND_IMM, 1);
      wait_headers(index, 200, what);
      wait_replay_start(index, model.conns[index].replays + 1, 3000, 1, what);
      wait_cycles(4);

      // An acknowledgment transfers two edges after the falling edge that
      // offers it, and the rest of the replay leaves a header a cycle from
      // about three cycles after hdr_ready rises. The offset is measured
      // all the same.
      left = int'(psn_distance(model.conns[index].replay_next, model.conns[index].replay_last)) + 1;
      release_cycle = cycle + 4;
      nak_cycle = release_cycle + longint'(left + 1 + offset);
      while (cycle < release_cycle || cycle < nak_cycle) begin
        if (cycle == release_cycle)
          hdr_mode = READY_HIGH;
        if (cycle == nak_cycle)
          stim.script_ack(index, ACK_NAK_SEQ, first, 0, 1, 0);
        @(negedge clk);
      end
      if (cycle == release_cycle)
        hdr_mode = READY_HIGH;
      if (cycle == nak_cycle)
        stim.script_ack(index, ACK_NAK_SEQ, first, 0, 1, 0);
      wait_acks_sent(50);
      wait_replay(index, model.conns[index].replays, 200, what);
      offset_seen = last_ack_cycle[index] - model.conns[index].replay_end_cycle;
      if (offset_seen < earliest)
        earliest = int'(offset_seen);
      if (offset_seen > latest)
        latest = int'(offset_seen);

      wait_cycles(60);
      check_replays(index, offset + 7, 5, count_before, what);
      stim.script_ack(index, ACK_ACK, psn_add(first, 4), 0, 1, 0);
      wait_quiet(index, 400, what);
      if (model.conns[index].error) begin
        fail($sformatf("%s: conn %0d ended in the error state", what, index));
        break;
      end
      @(negedge clk);
      stim.resp_muted[index] = 0;
    end
    $display("STALE NAK from %0d to %0d cycles after the last replayed header", earliest, latest);
    if (!model.conns[index].error && (earliest >= 0 || latest <= 0))
      fail($sformatf("stale NAK around replay done: offsets %0d to %0d do not span the last replayed header",
                     earliest, latest));
  endtask

  // The replay that the ack timer started is lost too, and the NAK of A
  // comes halfway through the next timeout. It only acknowledges, so the
  // timer that replay done restarted must rewind within its own bound,
  // neither restarted by the NAK nor stopped. Code 3 gives 10 to 13 ticks
  // and 48 cycles, and a restart at the NAK 15 ticks at the least.
  task automatic double_loss(int bank);
    int index;
    int count_before;
    longint done_cycle;
    logic [23:0] first;
    string what;

    what = $sformatf("double loss on bank %0d", bank);
    index = conn_of(bank, 95);
    open_conn(index, stim.rand_psn(), 3, 1, 7, 7);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;
    first = model.conns[index].next_psn;
    count_before = replayed_headers[index];
    stim.script_message(index, 1, KIND_WRITE, 1);
    stim.script_message(index, 2, KIND_SEND, 1);
    wait_headers(index, 200, what);
    wait_replay(index, 1, 4000, what);

    done_cycle = model.conns[index].replay_end_cycle;
    while (cycle < done_cycle + longint'(timer_min_cycles(ack_timeout_fraction(3), TICK_VISITS) / 2))
      @(negedge clk);
    stim.script_ack(index, ACK_NAK_SEQ, first, 0, 1, 0);
    wait_acks_sent(50);
    wait_replay(index, 2, 4000, what);
    if (model.conns[index].replays == 2)
      check_expiry("ack timeout after a repeated NAK", index, done_cycle, model.conns[index].replay_start_cycle,
                   ack_timeout_fraction(3), TICK_VISITS);
    check_replays(index, 2, 6, count_before, what);
    wait_cycles(10);
    check_state(index, 2, what);
    stim.script_ack(index, ACK_ACK, psn_add(first, 2), 0, 1, 0);
    wait_quiet(index, 400, what);
    if (model.conns[index].error)
      fail($sformatf("%s: conn %0d ended in the error state", what, index));
    @(negedge clk);
    stim.resp_muted[index] = 0;
  endtask

  // An acknowledgment that moves the oldest PSN after a replay, and in the
  // next cycle a NAK of the new oldest PSN. The NAK must see the counts
  // that the acknowledgment reloaded, so it rewinds and takes a retry.
  task automatic ack_then_nak(int bank);
    int index;
    longint ack_cycle;
    longint nak_cycle;
    longint latency;
    logic [23:0] first;
    string what;

    what = $sformatf("ACK and NAK back to back on bank %0d", bank);
    index = conn_of(bank, 96);
    open_conn(index, stim.rand_psn(), 16, bank % 5 + 1, 7, 7);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;
    first = model.conns[index].next_psn;
    stim.script_message(index, 1, KIND_SEND, 1);
    stim.script_message(index, 2, KIND_WRITE_IMM, 1);
    wait_headers(index, 200, what);
    nak(index, first, 0, latency);
    wait_cycles(20);

    stim.script_ack(index, ACK_ACK, first, 0, 1, 0);
    stim.script_ack(index, ACK_NAK_SEQ, psn_add(first, 1), 0, 1, 1);
    ack_cycle = -1;
    nak_cycle = -1;
    for (int i = 0; i < 50 && nak_cycle < 0; i++) begin
      @(negedge clk);
      if (last_ack_cycle[index] == cycle) begin
        if (ack_cycle < 0)
          ack_cycle = cycle;
        else
          nak_cycle = cycle;
      end
    end
    if (nak_cycle != ack_cycle + 1)
      fail($sformatf("%s: ACK at cycle %0d and NAK at %0d are not back to back", what, ack_cycle, nak_cycle));
    wait_replay(index, 2, 400, what);
    if (model.conns[index].replay_start_psn != psn_add(first, 1))
      fail($sformatf("%s: replay from %06h, expected %06h", what, model.conns[index].replay_start_psn,
                     psn_add(first, 1)));
    $display("STALE ACK and NAK back to back on bank %0d: replay %0d cycles after the NAK", bank,
             model.probe_latency);
    wait_cycles(10);
    check_state(index, 1, what);
    stim.script_ack(index, ACK_ACK, psn_add(first, 2), 0, 1, 0);
    wait_quiet(index, 400, what);
    @(negedge clk);
    stim.resp_muted[index] = 0;
  endtask

  // Message A and the two-packet message B with the ack timer off (code 0).
  // After a rewind, the NAK of A that the replayed B draws must rewind again
  // within the recovery latency and take a retry, because no timer would
  // send A again. The first rewind is an RNR wait's or a NAK's.
  task automatic repeat_without_timer(int bank, bit rnr_first);
    int index;
    int count_before;
    longint latency;
    logic [23:0] first;
    string what;

    what = $sformatf("repeated NAK with the ack timer off after %s on bank %0d", rnr_first ? "an RNR wait" : "a NAK",
                     bank);
    index = conn_of(bank, 97 + int'(rnr_first));
    if (rnr_first)
      open_conn(index, stim.rand_psn(), 0, 1, 2, 1);
    else
      open_conn(index, stim.rand_psn(), 0, 1, 7, 7);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;
    first = model.conns[index].next_psn;
    count_before = replayed_headers[index];
    stim.script_message(index, 1, KIND_SEND, 1);
    stim.script_message(index, 2, KIND_WRITE, 1);
    wait_headers(index, 200, what);
    if (rnr_first) begin
      stim.script_ack(index, ACK_NAK_RNR, first, 1, 1, 0);
      wait_acks_sent(50);
      wait_replay(index, 1, 2000, what);
    end else begin
      nak(index, first, 0, latency);
    end

    wait_cycles(20);
    nak(index, first, 1, latency);
    if (latency > 16)
      fail($sformatf("%s: %0d cycles from NAK to first replayed header", what, latency));
    check_replays(index, 2, 6, count_before, what);
    wait_cycles(10);
    check_state(index, 2, what);
    stim.script_ack(index, ACK_ACK, psn_add(first, 2), 0, 1, 0);
    wait_quiet(index, 400, what);
    if (model.conns[index].error)
      fail($sformatf("%s: conn %0d ended in the error state", what, index));
    @(negedge clk);
    stim.resp_muted[index] = 0;
  endtask

  // After an RNR wait's replay, a NAK of A sent for the original of B by a
  // responder that NAKs every packet out of order. The RNR count is spent,
  // so the NAK only acknowledges: no second replay, and the retry count
  // stays at its limit.
  task automatic stale_nak_after_rnr(int bank, bit after_done);
    int index;
    int count_before;
    logic [23:0] first;
    string what;

    what = $sformatf("stale NAK %s of an RNR wait on bank %0d", after_done ? "after the replay" : "in the replay", bank);
    index = conn_of(bank, 99 + int'(after_done));
    open_conn(index, stim.rand_psn(), 10, 2, 7, 7);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;
    first = model.conns[index].next_psn;
    count_before = replayed_headers[index];
    stim.script_message(index, 1, KIND_SEND, 1);
    stim.script_message(index, 3, KIND_SEND, 1);
    wait_headers(index, 200, what);
    stim.script_ack(index, ACK_NAK_RNR, first, 1, 1, 0);
    wait_acks_sent(50);

    wait_replay_start(index, 1, 2000, !after_done, what);
    if (after_done) begin
      wait_replay(index, 1, 200, what);
      wait_cycles(20);
    end
    stim.script_ack(index, ACK_NAK_SEQ, first, 0, 1, 0);
    wait_acks_sent(50);
    if (!after_done) begin
      wait_cycles(10);
      if (!model.conns[index].replaying)
        fail($sformatf("%s: the replay ended before the NAK", what));
      hdr_mode = READY_HIGH;
    end

    wait_cycles(60);
    check_replays(index, 1, 4, count_before, what);
    check_state(index, 2, what);
    stim.script_ack(index, ACK_ACK, psn_add(first, 3), 0, 1, 0);
    wait_quiet(index, 400, what);
    @(negedge clk);
    stim.resp_muted[index] = 0;
  endtask

  // With a retry limit of 2, the ack timer replays A and retry 1 is left.
  // Message B then goes out, its first packet is lost and the NAK of it
  // comes with no acknowledgment of A before it. That NAK names a PSN past
  // the last replay, so A completes and a replay from B follows.
  task automatic nak_past_replay(int bank);
    int index;
    longint latency;
    logic [23:0] first;
    string what;

    what = $sformatf("NAK past the last replay on bank %0d", bank);
    index = conn_of(bank, 101);
    open_conn(index, stim.rand_psn(), STALE_TIMEOUT, 3, 2, 7);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;
    first = model.conns[index].next_psn;
    stim.script_message(index, 1, KIND_WRITE_IMM, 1);
    wait_headers(index, 200, what);
    wait_replay(index, 1, 3000, what);

    stim.script_message(index, 2, KIND_SEND, 1);
    wait_headers(index, 200, what);
    nak(index, psn_add(first, 1), 0, latency);
    if (model.conns[index].messages.size() != 1)
      fail($sformatf("%s: %0d messages outstanding after the NAK, expected 1", what,
                     model.conns[index].messages.size()));
    wait_cycles(10);
    check_state(index, 1, what);
    stim.script_ack(index, ACK_ACK, psn_add(first, 2), 0, 1, 0);
    wait_quiet(index, 400, what);
    @(negedge clk);
    stim.resp_muted[index] = 0;
  endtask

  // With a retry limit of 2, the ack timer replays A, B and C. The original
  // of B was lost, and its NAK arrives during the replay. It completes A,
  // reloads the count and chains a second replay from B, with no new PSN
  // between, after which retry 1 is left.
  task automatic nak_in_timeout_replay(int bank);
    int index;
    logic [23:0] first;
    string what;

    what = $sformatf("NAK of B in a timeout replay on bank %0d", bank);
    index = conn_of(bank, 102);
    open_conn(index, stim.rand_psn(), STALE_TIMEOUT, 4, 2, 7);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;
    first = model.conns[index].next_psn;
    stim.script_message(index, 1, KIND_SEND, 1);
    stim.script_message(index, 1, KIND_WRITE_IMM, 1);
    stim.script_message(index, 2, KIND_SEND_IMM, 1);
    wait_headers(index, 200, what);
    wait_replay_start(index, 1, 3000, 1, what);

    stim.script_ack(index, ACK_NAK_SEQ, psn_add(first, 1), 0, 1, 0);
    wait_acks_sent(50);
    wait_cycles(10);
    if (!model.conns[index].replaying)
      fail($sformatf("%s: the replay ended before the NAK", what));
    model.conns[index].expect_replay_next = 1;
    hdr_mode = READY_HIGH;
    wait_replay(index, 2, 400, what);
    if (model.conns[index].replay_start_psn != psn_add(first, 1))
      fail($sformatf("%s: second replay from %06h, expected %06h", what, model.conns[index].replay_start_psn,
                     psn_add(first, 1)));
    wait_cycles(10);
    check_state(index, 2, what);
    stim.script_ack(index, ACK_ACK, psn_add(first, 3), 0, 1, 0);
    wait_quiet(index, 400, what);
    @(negedge clk);
    stim.resp_muted[index] = 0;
  endtask

  // Three connections of one bank NAKed while headers stall: the first
  // replays, the second takes the bank's rewind credit and the third waits
  // for it. A second NAK of the oldest PSN of the second finds its replay
  // started in the bank and not yet at the port, and one of the third finds
  // its rewind pending with the count taken. Each only acknowledges, so
  // each connection replays once and the two keep retry 6.
  task automatic stale_nak_waiting(int bank);
    int trio[3];
    string what;

    what = $sformatf("stale NAK while rewinds wait on bank %0d", bank);
    foreach (trio[k]) begin
      trio[k] = conn_of(bank, 103 + k);
      open_conn(trio[k], stim.rand_psn(), 16, 2, 7, 7);
      stim.add_responder(trio[k]);
    end
    @(negedge clk);
    foreach (trio[k])
      stim.resp_muted[trio[k]] = 1;
    stim.script_messages(trio[0], 2, 8, 1);
    stim.script_messages(trio[1], 1, 3, 1);
    stim.script_messages(trio[2], 1, 3, 1);
    foreach (trio[k])
      wait_headers(trio[k], 300, what);
    wait_cycles(20);

    hdr_mode = READY_LOW;
    stim.script_ack(trio[0], ACK_NAK_SEQ, model.conns[trio[0]].oldest, 0, 1, 0);
    stim.script_ack(trio[1], ACK_NAK_SEQ, model.conns[trio[1]].oldest, 0, 12, 0);
    stim.script_ack(trio[2], ACK_NAK_SEQ, model.conns[trio[2]].oldest, 0, 8, 0);
    stim.script_ack(trio[1], ACK_NAK_SEQ, model.conns[trio[1]].oldest, 0, 8, 0);
    stim.script_ack(trio[2], ACK_NAK_SEQ, model.conns[trio[2]].oldest, 0, 4, 0);
    wait_acks_sent(100);
    wait_cycles(20);
    hdr_mode = READY_HIGH;

    foreach (trio[k])
      wait_replay(trio[k], 1, 1000, what);
    wait_cycles(10);
    check_state(trio[1], 1, what);
    check_state(trio[2], 1, what);
    @(negedge clk);
    foreach (trio[k])
      stim.resp_muted[trio[k]] = 0;
    foreach (trio[k])
      wait_quiet(trio[k], 600, what);
    foreach (trio[k])
      if (model.conns[trio[k]].replays != 1)
        fail($sformatf("%s: conn %0d replayed %0d times, expected once", what, trio[k], model.conns[trio[k]].replays));
  endtask

  // Retry limit 0 with RNR retries to spare: a NAK of the oldest PSN finds
  // both counts at their limits and exhausts at once.
  task automatic nak_at_limit_zero(int bank);
    int index;
    longint count_before;
    string what;

    what = $sformatf("NAK at retry limit 0 on bank %0d", bank);
    index = conn_of(bank, 106);
    open_conn(index, stim.rand_psn(), 14, 1, 0, 3);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;
    count_before = model.completions_by_status[CPL_RETRY_EXCEEDED];
    stim.script_messages(index, 2, 2, 1);
    wait_headers(index, 200, what);
    stim.script_ack(index, ACK_NAK_SEQ, model.conns[index].oldest, 0, 1, 0);
    wait_quiet(index, 600, what);
    if (!model.conns[index].error || model.conns[index].replays != 0 ||
        model.completions_by_status[CPL_RETRY_EXCEEDED] != count_before + 1)
      fail($sformatf("%s: error %0d after %0d replays", what, model.conns[index].error,
                     model.conns[index].replays));
    close_conn(index);
  endtask

  task automatic test_stale();
    set_sweep(1);
    @(negedge clk);
    stim.resp_enable = 1;
    stim.resp_rate = 1024;

    // Recovery latency and back-to-back events, with nothing else running
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      ack_then_nak(bank);
      repeat_without_timer(bank, bank % 2 == 1);
    end
    stale_nak_around_done(3);
    drain(1000);

    // The rest among other connections' traffic
    start_background(10, 1, 300);
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      stale_nak(bank, 1, 0);
      stale_nak(bank, 1, 1);
      stale_nak(bank, 7, 0);
      stale_nak(bank, 7, 1);
    end
    double_loss(1);
    double_loss(6);
    stale_nak_after_rnr(2, 0);
    stale_nak_after_rnr(5, 1);
    nak_past_replay(4);
    nak_in_timeout_replay(7);
    nak_at_limit_zero(0);

    @(negedge clk);
    stim.gen_enable = 0;
    stale_nak_waiting(2);
    stale_nak_waiting(7);
    @(negedge clk);
    stim.gen_enable = 1;
    drain(4000);
    set_sweep(SWEEP_RESET);
  endtask

  // From release 1.4 an RNR retry limit of 7 retries without limit. Its
  // count falls by one at each counted RNR rewind down to 0 and stays there,
  // so it reads 7 - n after n rewinds and 0 from the seventh on.
  localparam int UNLIMITED_ROUNDS = 20;

  function automatic void check_rnr_left(int index, state_word_t state, int rewinds, string what);
    int expected;
    expected = rewinds < 7 ? 7 - rewinds : 0;
    if (int'(state.rnr_left) != expected)
      fail($sformatf("%s: conn %0d reads RNR count %0d after %0d RNR rewinds, expected %0d", what, index,
                     state.rnr_left, rewinds, expected));
  endfunction

  // Replay number count done, or the connection exhausted
  task automatic wait_replay_or_error(int index, int count, int limit);
    for (int i = 0; i < limit; i++) begin
      @(negedge clk);
      if (model.conns[index].error || (model.conns[index].replays >= count && !model.conns[index].replaying))
        return;
    end
  endtask

  // A NAK of the oldest PSN after RNR rewinds at limit 7 finds the RNR count
  // below its limit, so it only acknowledges: no replay, no count and the
  // same timer word. It transfers more than a tick after replay done, so
  // that a restart of the ack timer would move the deadline.
  task automatic nak_after_rnr_rounds(int index, int rounds, int headers_before);
    state_word_t state;
    timer_word_t timer_old;
    timer_word_t timer_new;
    string what;

    what = $sformatf("NAK of the oldest PSN after %0d RNR rewinds at limit 7", rounds);
    read_conn(index, state, timer_old);
    if (timer_old.kind != TIMER_ACK)
      fail($sformatf("%s: conn %0d timer kind %0d after replay done, expected the ack timer", what, index,
                     timer_old.kind));
    while (cycle < model.conns[index].replay_end_cycle + TICK_VISITS + 32)
      @(negedge clk);
    stim.script_ack(index, ACK_NAK_SEQ, model.conns[index].oldest, 0, 1, 0);
    wait_acks_sent(50);
    wait_cycles(40);

    read_conn(index, state, timer_new);
    compare_state(index, state, timer_new, 2, what);
    check_rnr_left(index, state, rounds, what);
    if (timer_new != timer_old)
      fail($sformatf("%s: conn %0d timer kind %0d deadline %0d, before the NAK kind %0d deadline %0d", what,
                     index, timer_new.kind, timer_new.deadline, timer_old.kind, timer_old.deadline));
    check_replays(index, rounds, 4 * rounds, headers_before, what);
  endtask

  // Twenty RNR waits run out on one connection while others stream, each
  // after an RNR NAK of the oldest PSN. The state read in each wait gives
  // the count that the rewinds before it left. The read takes about 100
  // cycles and a wait of code 1 at least 3.05 ticks (196 cycles at SWEEP =
  // 1 with eight banks).
  task automatic unlimited_rnr(int index);
    state_word_t state;
    timer_word_t timer;
    int headers_before;
    logic [23:0] first;
    string what;

    first = model.conns[index].oldest;
    headers_before = replayed_headers[index];
    for (int round = 1; round <= UNLIMITED_ROUNDS; round++) begin
      what = $sformatf("RNR round %0d at limit 7", round);
      stim.script_ack(index, ACK_NAK_RNR, first, 1, 1, 0);
      wait_acks_sent(50);
      read_conn(index, state, timer);
      compare_state(index, state, timer, 2, what);
      check_rnr_left(index, state, round - 1, what);

      wait_replay_or_error(index, round, 1200);
      if (model.conns[index].error) begin
        fail($sformatf("%s: conn %0d exhausted after %0d RNR rewinds", what, index, model.conns[index].replays));
        return;
      end
      if (model.conns[index].replays != round || model.conns[index].replaying) begin
        fail($sformatf("%s: conn %0d has %0d replays, expected %0d", what, index, model.conns[index].replays,
                       round));
        return;
      end

      // An RNR NAK that meets replay done in the bank merges into a retry
      // rewind, so the next one waits.
      wait_cycles(20);
      if (round inside {1, 7, 8, UNLIMITED_ROUNDS})
        nak_after_rnr_rounds(index, round, headers_before);
    end
  endtask

  // At RNR retry limit 6 the seventh RNR wait exhausts.
  task automatic rnr_limit_six(int index);
    longint nak_cycle;
    logic [23:0] first;

    first = model.conns[index].oldest;
    for (int round = 1; round <= 7; round++) begin
      stim.script_ack(index, ACK_NAK_RNR, first, 1, 1, 0);
      wait_acks_sent(50);
      nak_cycle = last_ack_cycle[index];
      wait_replay_or_error(index, round, 1200);
      if (model.conns[index].error || model.conns[index].replays < round)
        break;
      wait_cycles(20);
    end
    if (!model.conns[index].error)
      fail($sformatf("RNR limit 6: conn %0d not exhausted after seven RNR waits, %0d replays", index,
                     model.conns[index].replays));
    else if (model.conns[index].replays != 6)
      fail($sformatf("RNR limit 6: conn %0d exhausted after %0d RNR rewinds, expected 6", index,
                     model.conns[index].replays));
    else
      check_expiry("RNR wait code 1 to exhaustion at limit 6", index, nak_cycle, cycle, rnr_wait_fraction(1),
                   TICK_VISITS);
  endtask

  // At retry limit 7 the eighth ack timeout exhausts.
  task automatic retry_limit_seven(int index);
    for (int i = 0; i < 8000 && !model.conns[index].error; i++)
      @(negedge clk);
    if (!model.conns[index].error)
      fail($sformatf("retry limit 7: conn %0d not exhausted, %0d replays", index, model.conns[index].replays));
    else if (model.conns[index].replays != 7)
      fail($sformatf("retry limit 7: conn %0d exhausted after %0d ack timeouts, expected 8", index,
                     model.conns[index].replays + 1));
    else
      check_expiry("ack timeout code 1 to exhaustion at retry limit 7", index,
                   model.conns[index].replay_end_cycle, cycle, ack_timeout_fraction(1), TICK_VISITS);
  endtask

  // Retry limit 1 beside RNR retry limit 7
  localparam int SILENT_ROUNDS = 10;
  localparam int PAST_ROUNDS   = 8;

  // RNR NAK of the oldest PSN with code 1, and the replay at the end of its
  // wait. With timed set, the wait is held to its bounds.
  task automatic rnr_round(int index, bit timed, string what, output bit replayed);
    int count;
    longint nak_cycle;

    count = model.conns[index].replays + 1;
    stim.script_ack(index, ACK_NAK_RNR, model.conns[index].oldest, 1, 1, 0);
    wait_acks_sent(50);
    nak_cycle = last_ack_cycle[index];
    wait_replay_or_error(index, count, 1200);
    replayed = !model.conns[index].error && model.conns[index].replays == count && !model.conns[index].replaying;
    if (!replayed) begin
      fail($sformatf("%s: conn %0d has %0d replays, expected %0d, error %0d", what, index,
                     model.conns[index].replays, count, model.conns[index].error));
      return;
    end
    if (timed)
      check_expiry(what, index, nak_cycle, model.conns[index].replay_start_cycle, rnr_wait_fraction(1),
                   TICK_VISITS);
    wait_cycles(20);
  endtask

  // Ack timeout of a muted connection from the last replay done, which
  // either replays again or exhausts, held to the timer's bounds
  task automatic silent_timeout(int index, bit exhausts, string what);
    int count;
    longint done_cycle;

    count = model.conns[index].replays;
    done_cycle = model.conns[index].replay_end_cycle;
    wait_replay_or_error(index, count + 1, 2000);
    if (exhausts) begin
      if (!model.conns[index].error || model.conns[index].replays != count)
        fail($sformatf("%s: conn %0d error %0d after %0d replays, expected exhaustion after %0d", what, index,
                       model.conns[index].error, model.conns[index].replays, count));
      else
        check_expiry(what, index, done_cycle, cycle, ack_timeout_fraction(STALE_TIMEOUT), TICK_VISITS);
    end else begin
      if (model.conns[index].error || model.conns[index].replays != count + 1)
        fail($sformatf("%s: conn %0d error %0d after %0d replays, expected a replay", what, index,
                       model.conns[index].error, model.conns[index].replays));
      else
        check_expiry(what, index, done_cycle, model.conns[index].replay_start_cycle,
                     ack_timeout_fraction(STALE_TIMEOUT), TICK_VISITS);
    end
  endtask

  // Messages A (one packet) and B (two) at retry limit 1. Ten RNR rounds
  // take the RNR count to 0 and leave the retry count alone. The bench then
  // stays silent: the first ack timeout replays with the one retry, and the
  // second exhausts with status 1 for A and 3 for B.
  task automatic silent_after_rnr(int index);
    state_word_t state;
    timer_word_t timer;
    bit replayed;
    string what;

    for (int round = 1; round <= SILENT_ROUNDS; round++) begin
      rnr_round(index, 1, $sformatf("RNR wait code 1, round %0d at limit 7 and retry limit 1", round), replayed);
      if (!replayed)
        return;
    end

    what = $sformatf("retry limit 1 after %0d RNR rewinds", SILENT_ROUNDS);
    read_conn(index, state, timer);
    compare_state(index, state, timer, 2, what);
    check_rnr_left(index, state, SILENT_ROUNDS, what);
    if (state.retry_left != 3'd1 || timer.kind != TIMER_ACK)
      fail($sformatf("%s: conn %0d retry count %0d timer kind %0d, expected 1 and the ack timer", what, index,
                     state.retry_left, timer.kind));

    silent_timeout(index, 0, "ack timeout after RNR rounds at limit 7");
    if (model.conns[index].error)
      return;
    wait_cycles(20);
    what = "retry limit 1 after an ack timeout";
    read_conn(index, state, timer);
    compare_state(index, state, timer, 2, what);
    check_rnr_left(index, state, SILENT_ROUNDS, what);
    if (state.retry_left != 3'd0)
      fail($sformatf("%s: conn %0d retry count %0d after the ack timeout, expected 0", what, index,
                     state.retry_left));

    silent_timeout(index, 1, "ack timeout to exhaustion after RNR rounds at limit 7");
  endtask

  // Messages A (one packet), B (two) and C (one) at retry limit 1. After
  // eight RNR rounds a sequence-error NAK of B, past the oldest PSN, is no
  // repeated NAK. It completes A, which reloads both counts, and its rewind
  // takes the one retry. Two RNR rounds from B then leave the retry count
  // at 0, so the first ack timeout exhausts with status 1 for B and 3 for C.
  task automatic nak_past_rnr_rounds(int index);
    state_word_t state;
    timer_word_t timer;
    longint latency;
    bit replayed;
    logic [23:0] first;
    string what;

    first = model.conns[index].oldest;
    for (int round = 1; round <= PAST_ROUNDS; round++) begin
      rnr_round(index, 0, $sformatf("RNR round %0d before a NAK past the oldest PSN", round), replayed);
      if (!replayed)
        return;
    end

    what = $sformatf("NAK past the oldest PSN after %0d RNR rewinds at limit 7", PAST_ROUNDS);
    nak(index, psn_add(first, 1), 0, latency);
    wait_cycles(20);
    read_conn(index, state, timer);
    compare_state(index, state, timer, 2, what);
    check_rnr_left(index, state, 0, what);
    if (state.oldest_psn != psn_add(first, 1) || state.retry_left != 3'd0)
      fail($sformatf("%s: conn %0d oldest %06h retry count %0d, expected %06h and 0", what, index,
                     state.oldest_psn, state.retry_left, psn_add(first, 1)));

    for (int round = 1; round <= 2; round++) begin
      rnr_round(index, 0, $sformatf("RNR round %0d after a NAK past the oldest PSN", round), replayed);
      if (!replayed)
        return;
    end
    read_conn(index, state, timer);
    compare_state(index, state, timer, 2, what);
    check_rnr_left(index, state, 2, what);
    if (state.retry_left != 3'd0)
      fail($sformatf("%s: conn %0d retry count %0d after two RNR rounds, expected 0", what, index,
                     state.retry_left));

    silent_timeout(index, 1, "ack timeout to exhaustion after a NAK past the oldest PSN");
  endtask

  // RNR NAK of the oldest PSN, and as soon as the wait's replay has sent it
  // again, the sequence-error NAK of it that the original of the next PSN
  // drew. The NAK only acknowledges. The message behind the oldest PSN has
  // ten packets, so that the replay is still running when the NAK reaches
  // the bank. A stall of hdr_ready is avoided, because the other cases of
  // the run would feel it.
  task automatic stale_nak_in_rnr_replay(int index, int rewinds, int headers, int headers_before, string what);
    state_word_t state;
    timer_word_t timer;
    int count;
    logic [23:0] oldest;

    oldest = model.conns[index].oldest;
    count = model.conns[index].replays + 1;
    stim.script_ack(index, ACK_NAK_RNR, oldest, 1, 1, 0);
    wait_acks_sent(50);
    for (int i = 0; i < 1200 && model.conns[index].replays < count && !model.conns[index].error; i++)
      @(negedge clk);
    if (model.conns[index].error || model.conns[index].replays < count) begin
      fail($sformatf("%s: conn %0d has %0d replays, expected %0d, error %0d", what, index,
                     model.conns[index].replays, count, model.conns[index].error));
      return;
    end

    stim.script_ack(index, ACK_NAK_SEQ, oldest, 0, 1, 0);
    wait_acks_sent(50);
    wait_cycles(4);
    if (!model.conns[index].replaying)
      fail($sformatf("%s: the replay ended before the NAK", what));
    wait_cycles(60);
    check_replays(index, count, headers, headers_before, what);
    read_conn(index, state, timer);
    compare_state(index, state, timer, 2, what);
    check_rnr_left(index, state, rewinds, what);
    if (state.retry_left != 3'd1)
      fail($sformatf("%s: conn %0d retry count %0d, expected 1", what, index, state.retry_left));
  endtask

  // An acknowledgment of every PSN completes both messages with success and
  // reloads both counts.
  task automatic acknowledge_after_rnr(int index, logic [23:0] last, string what);
    state_word_t state;
    timer_word_t timer;

    stim.script_ack(index, ACK_ACK, last, 0, 1, 0);
    wait_completions(index, 400, what);
    if (model.conns[index].error) begin
      fail($sformatf("%s: conn %0d ended in the error state", what, index));
      return;
    end
    read_conn(index, state, timer);
    compare_state(index, state, timer, 0, what);
    check_rnr_left(index, state, 0, what);
    if (state.retry_left != 3'd1)
      fail($sformatf("%s: conn %0d retry count %0d after the acknowledgment, expected 1", what, index,
                     state.retry_left));
  endtask

  // GBN-19 at retry limit 1: A (one packet) and B (ten), and the NAK of A
  // in the replay that the first RNR wait started.
  task automatic stale_nak_first_rnr(int index);
    int headers_before;
    logic [23:0] first;

    first = model.conns[index].oldest;
    headers_before = replayed_headers[index];
    stale_nak_in_rnr_replay(index, 1, 11, headers_before, "NAK of the oldest PSN in the first RNR replay at limit 7");
    if (!model.conns[index].error)
      acknowledge_after_rnr(index, psn_add(first, 10), "acknowledgment after the first RNR replay at limit 7");
  endtask

  // GBN-18 at retry limit 1: seven RNR rounds of A alone take the RNR count
  // to 0. B (ten packets) then goes out, and the NAK of A comes in the
  // eighth RNR replay, where a count that wrapped would be back at its
  // limit.
  task automatic stale_nak_eighth_rnr(int index);
    int headers_before;
    bit replayed;
    logic [23:0] first;

    first = model.conns[index].oldest;
    headers_before = replayed_headers[index];
    for (int round = 1; round <= 7; round++) begin
      rnr_round(index, 0, $sformatf("RNR round %0d of A alone", round), replayed);
      if (!replayed)
        return;
    end
    stim.script_message(index, 10, KIND_WRITE, 1);
    wait_headers(index, 200, "B after seven RNR rounds");
    stale_nak_in_rnr_replay(index, 8, 18, headers_before, "NAK of the oldest PSN in the eighth RNR replay at limit 7");
    if (!model.conns[index].error)
      acknowledge_after_rnr(index, psn_add(first, 10), "acknowledgment after the eighth RNR replay at limit 7");
  endtask

  task automatic test_rnr7();
    int unlimited;
    int limited;
    int timed;
    int silent;
    int past;
    int first_rnr;
    int eighth_rnr;
    int muted[$];
    longint rnr_errors;
    longint retry_errors;
    longint flushed;
    logic [23:0] first;

    start_background(10, 1, 300);
    set_sweep(1);
    unlimited = conn_of(7, 60);
    limited = conn_of(2, 61);
    timed = conn_of(5, 62);
    open_conn(unlimited, stim.rand_psn(), STALE_TIMEOUT, 3, 7, 7);
    open_conn(limited, stim.rand_psn(), STALE_TIMEOUT, 2, 7, 6);
    open_conn(timed, stim.rand_psn(), 1, 4, 7, 7);
    silent = conn_of(3, 63);
    past = conn_of(6, 64);
    first_rnr = conn_of(0, 65);
    eighth_rnr = conn_of(1, 66);
    open_conn(silent, stim.rand_psn(), STALE_TIMEOUT, 1, 1, 7);
    open_conn(past, stim.rand_psn(), STALE_TIMEOUT, 5, 1, 7);
    open_conn(first_rnr, stim.rand_psn(), STALE_TIMEOUT, 2, 1, 7);
    open_conn(eighth_rnr, stim.rand_psn(), STALE_TIMEOUT, 3, 1, 7);
    muted = '{unlimited, limited, timed, silent, past, first_rnr, eighth_rnr};
    foreach (muted[i])
      stim.add_responder(muted[i]);
    @(negedge clk);
    foreach (muted[i])
      stim.resp_muted[muted[i]] = 1;
    rnr_errors = model.completions_by_status[CPL_RNR_EXCEEDED];
    retry_errors = model.completions_by_status[CPL_RETRY_EXCEEDED];
    flushed = model.completions_by_status[CPL_FLUSHED];
    first = model.conns[unlimited].next_psn;
    stim.script_message(unlimited, 1, KIND_SEND, 1);
    stim.script_message(unlimited, 3, KIND_WRITE, 1);
    stim.script_messages(limited, 3, 2, 1);
    stim.script_messages(timed, 2, 2, 1);
    stim.script_message(silent, 1, KIND_SEND_IMM, 1);
    stim.script_message(silent, 2, KIND_WRITE, 1);
    stim.script_message(past, 1, KIND_WRITE_IMM, 1);
    stim.script_message(past, 2, KIND_SEND, 1);
    stim.script_message(past, 1, KIND_SEND, 1);
    stim.script_message(first_rnr, 1, KIND_SEND, 1);
    stim.script_message(first_rnr, 10, KIND_WRITE, 1);
    stim.script_message(eighth_rnr, 1, KIND_SEND_IMM, 1);
    foreach (muted[i])
      wait_headers(muted[i], 200, "rnr7");

    fork
      unlimited_rnr(unlimited);
      rnr_limit_six(limited);
      retry_limit_seven(timed);
      silent_after_rnr(silent);
      nak_past_rnr_rounds(past);
      stale_nak_first_rnr(first_rnr);
      stale_nak_eighth_rnr(eighth_rnr);
    join

    // The head message of each exhausted connection fails and the rest are
    // flushed.
    if (model.completions_by_status[CPL_RNR_EXCEEDED] != rnr_errors + 1 ||
        model.completions_by_status[CPL_RETRY_EXCEEDED] != retry_errors + 3 ||
        model.completions_by_status[CPL_FLUSHED] != flushed + 5)
      fail($sformatf("rnr7: %0d RNR and %0d retry exhaustions, %0d flushed, expected 1, 3 and 5",
                     model.completions_by_status[CPL_RNR_EXCEEDED] - rnr_errors,
                     model.completions_by_status[CPL_RETRY_EXCEEDED] - retry_errors,
                     model.completions_by_status[CPL_FLUSHED] - flushed));

    // One acknowledgment completes both messages of the limit-7 connection.
    stim.script_ack(unlimited, ACK_ACK, psn_add(first, 3), 0, 1, 0);
    wait_completions(unlimited, 400, "rnr7 acknowledgment");
    if (model.conns[unlimited].error)
      fail($sformatf("rnr7: conn %0d ended in the error state", unlimited));
    drain(4000);
  endtask

  // ====================================================================
  // Replay and close cases
  // ====================================================================
  // Single-packet messages acknowledged in full move the ring head of an
  // open connection forward by count slots.
  task automatic advance_head(int index, int count, string what);
    if (count == 0)
      return;
    stim.script_messages(index, count, 1, 1);
    wait_headers(index, 200, what);
    stim.script_ack(index, ACK_ACK, psn_add(model.conns[index].next_psn, -1), 0, 1, 0);
    wait_completions(index, 200, what);
  endtask

  // A three-packet message M has its record at the given ring slot. A NAK
  // of its first PSN starts a replay, and a NAK of its last PSN three cycles
  // later acknowledges the middle packet and merges into that replay. At
  // replay done the chained replay restarts in the middle of M, so it must
  // rebuild the last packet's header from M's own record.
  task automatic chained_replay(int bank, int head);
    int index;
    int replays;
    logic [23:0] first;
    string what;

    what = $sformatf("chained replay on bank %0d with the head at slot %0d", bank, head);
    index = conn_of(bank, 30 + head);
    open_conn(index, stim.rand_psn(), 0, bank % 5 + 1, 7, 7);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;
    advance_head(index, head, what);

    first = model.conns[index].next_psn;
    replays = model.conns[index].replays;
    stim.script_message(index, 3, KIND_WRITE, 1);
    wait_headers(index, 200, what);
    wait_cycles(20);
    stim.script_ack(index, ACK_NAK_SEQ, first, 0, 1, 0);
    stim.script_ack(index, ACK_NAK_SEQ, psn_add(first, 2), 0, 3, 0);
    wait_acks_sent(50);
    wait_replay(index, replays + 2, 400, what);
    if (model.conns[index].replay_start_psn != psn_add(first, 2))
      fail($sformatf("%s: conn %0d last replayed from %06h, expected %06h", what, index,
                     model.conns[index].replay_start_psn, psn_add(first, 2)));

    stim.script_ack(index, ACK_ACK, psn_add(first, 2), 0, 1, 0);
    wait_completions(index, 400, what);
    @(negedge clk);
    stim.resp_muted[index] = 0;
    wait_quiet(index, 400, what);
  endtask

  task automatic test_chain();
    stim.resp_enable = 1;
    stim.resp_rate = 1024;
    for (int bank = 0; bank < BANK_COUNT; bank++)
      for (int head = 0; head < 4; head++)
        chained_replay(bank, head);
    drain(1000);
  endtask

  // With nothing else running and hdr_ready high, a replay must offer one
  // header a cycle, also where it moves on to the next message and needs that
  // message's record.
  task automatic replay_pace(int bank, int count, int length, output int widest);
    int index;
    int total;
    int headers;
    int late;
    logic [23:0] first;
    longint sent[$];
    string what;

    what = $sformatf("replay of %0d messages of %0d packets on bank %0d", count, length, bank);
    index = conn_of(bank, 50);
    total = count * length;
    @(negedge clk);
    stim.resp_muted[index] = 1;
    first = model.conns[index].next_psn;
    stim.script_messages(index, count, length, 1);
    wait_headers(index, 200, what);
    wait_cycles(20);
    headers = replayed_headers[index];
    stim.script_ack(index, ACK_NAK_SEQ, first, 0, 1, 0);
    for (int i = 0; i < 400 && sent.size() < total; i++) begin
      @(negedge clk);
      if (replayed_headers[index] - headers > sent.size())
        sent.push_back(cycle);
    end

    widest = 0;
    late = 0;
    if (sent.size() != total)
      fail($sformatf("%s: %0d of %0d replayed headers within 400 cycles", what, sent.size(), total));
    else
      for (int k = 1; k < total; k++)
        if (sent[k] - sent[k - 1] > longint'(widest)) begin
          widest = int'(sent[k] - sent[k - 1]);
          late = k + 1;
        end
    if (widest > 1)
      fail($sformatf("%s: replayed header %0d of %0d left %0d cycles after the one before", what, late, total,
                     widest));

    stim.script_ack(index, ACK_ACK, psn_add(first, total - 1), 0, 1, 0);
    wait_completions(index, 400, what);
    @(negedge clk);
    stim.resp_muted[index] = 0;
    wait_quiet(index, 400, what);
  endtask

  task automatic test_pace();
    int widest;
    int widest_all;
    int index;
    stim.resp_enable = 1;
    stim.resp_rate = 1024;
    widest_all = 0;
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      index = conn_of(bank, 50);
      open_conn(index, stim.rand_psn(), 0, bank % 5 + 1, 7, 7);
      stim.add_responder(index);
      replay_pace(bank, 4, 1, widest);
      widest_all = widest > widest_all ? widest : widest_all;
      replay_pace(bank, 4, 2, widest);
      widest_all = widest > widest_all ? widest : widest_all;
      replay_pace(bank, 2, 5, widest);
      widest_all = widest > widest_all ? widest : widest_all;
    end
    $display("PACE widest gap between replayed headers %0d cycles", widest_all);
    drain(1000);
  endtask

  // The replay of a six-packet and a one-packet message stalls with its
  // sixth header in the port register and the seventh behind it. Until the
  // seventh has entered the port register the replay is not done: the state
  // read gives replaying, and a close waits. hdr_ready rises 200 cycles after
  // the close is issued, and with reopen set the connection is opened again
  // at once after the close.
  localparam int TAIL_STALL = 200;

  task automatic replay_tail(int bank, bit reopen);
    int index;
    int headers;
    logic [23:0] first;
    longint rise_cycle;
    longint close_cycle;
    state_word_t state;
    timer_word_t timer;
    string what;

    what = $sformatf("replay tail on bank %0d", bank);
    index = conn_of(bank, 40);
    open_conn(index, stim.rand_psn(), 0, bank % 5 + 1, 7, 7);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;
    first = model.conns[index].next_psn;
    stim.script_message(index, 6, KIND_WRITE, 1);
    stim.script_message(index, 1, KIND_SEND, 1);
    wait_headers(index, 200, what);
    wait_cycles(20);

    // hdr_ready falls at the edge at which the fifth replayed header leaves.
    headers = replayed_headers[index];
    stim.script_ack(index, ACK_NAK_SEQ, first, 0, 1, 0);
    for (int i = 0; i < 400 && hdr_mode != READY_LOW; i++) begin
      @(negedge clk);
      if (replayed_headers[index] - headers == 4 && hdr_valid === 1'b1 && hdr_data[162] &&
          hdr_data[119:96] == psn_add(first, 4))
        hdr_mode = READY_LOW;
    end
    wait_cycles(30);
    if (replayed_headers[index] - headers != 5 || hdr_valid !== 1'b1 || hdr_data[119:96] != psn_add(first, 5))
      fail($sformatf("%s: %0d headers replayed, the sixth not held in the port register", what,
                     replayed_headers[index] - headers));

    read_conn(index, state, timer);
    if (!state.replaying)
      fail($sformatf("%s: state read gives replaying 0 with psn %06h not yet in the port register", what,
                     psn_add(first, 6)));

    rise_cycle = -1;
    fork
      begin
        close_conn(index);
        close_cycle = cycle;
        if (reopen)
          open_conn(index, stim.rand_psn(), 0, bank % 5 + 1, 7, 7);
      end
      begin
        wait_cycles(TAIL_STALL);
        rise_cycle = cycle;
        hdr_mode = READY_HIGH;
      end
    join
    if (close_cycle < rise_cycle)
      fail($sformatf("%s: close of conn %0d completed at cycle %0d with hdr_ready low and psn %06h not yet in the port register",
                     what, index, close_cycle, psn_add(first, 6)));
    wait_quiet(index, 400, what);

    if (reopen) begin
      @(negedge clk);
      stim.resp_muted[index] = 0;
      stim.script_message(index, 1, KIND_SEND, 1);
      wait_quiet(index, 400, what);
    end
  endtask

  task automatic test_tail();
    stim.resp_enable = 1;
    stim.resp_rate = 1024;
    for (int bank = 0; bank < BANK_COUNT; bank++)
      replay_tail(bank, bank % 2);
    drain(1000);
  endtask

  // With hdr_ready low, a message of a filler connection stalls the bank
  // until its request queue holds x's packets at offsets 2 to 5, behind
  // filler packets. x's first two packets have left. x is then closed and
  // opened again, and the reopened connection must never number the queued
  // packets. hdr_ready rises once the open has completed, or 400 cycles after
  // the close was issued, since a close that follows the queue waits.
  //
  // The port stops only when the bank's request queue is full, so the bank
  // is first filled to that point once to count the requests it takes. The
  // case then offers six fewer, so the port keeps taking and x's packets are
  // among the last six taken, which wait in the queue.
  task automatic close_behind_queue(int bank, output int capacity);
    int filler;
    int index;
    int taken;
    int idle;
    bit reopened;
    longint low_before;
    string what;

    what = $sformatf("close behind the request queue on bank %0d", bank);
    index = conn_of(bank, 70);
    filler = conn_of(bank, 71);
    open_conn(filler, stim.rand_psn(), 0, 1, 7, 7);
    stim.add_responder(filler);
    open_conn(index, stim.rand_psn(), 0, 2, 7, 7);
    stim.add_responder(index);
    @(negedge clk);
    stim.resp_muted[index] = 1;

    // Requests the bank takes with its headers stalled
    hdr_mode = READY_LOW;
    taken = requests_taken[filler];
    stim.script_message(filler, 64, KIND_WRITE, 1);
    idle = 0;
    for (int i = 0; i < 400 && idle < 32; i++) begin
      @(negedge clk);
      idle = last_req_cycle[filler] == cycle ? 0 : idle + 1;
    end
    capacity = requests_taken[filler] - taken;
    hdr_mode = READY_HIGH;
    wait_quiet(filler, 1000, what);
    if (capacity < 8 || capacity >= 64)
      fail($sformatf("%s: %0d requests taken with hdr_ready low", what, capacity));

    // The first two packets of x
    stim.begin_message(index, 6, KIND_WRITE);
    script_packet(index, 1);
    script_packet(index, 1);
    for (int i = 0; i < 200 && (stim.scripted_for(index) || req_valid === 1'b1 ||
                                model.conns[index].pending_headers() != 0); i++)
      @(negedge clk);

    // Filler packets stall, and x's four packets queue behind them.
    hdr_mode = READY_LOW;
    low_before = req_ready_low_cycles;
    stim.script_message(filler, capacity - 6, KIND_WRITE, 1);
    for (int k = 0; k < 4; k++)
      script_packet(index, 1);
    for (int i = 0; i < 200 && (stim.req_script.size() != 0 || req_valid === 1'b1); i++)
      @(negedge clk);
    wait_cycles(20);
    if (stim.req_script.size() != 0 || model.conns[index].pending_headers() != 4 ||
        req_ready_low_cycles != low_before)
      fail($sformatf("%s: packets of conn %0d not waiting in the request queue", what, index));

    reopened = 0;
    fork
      begin
        close_conn(index);
        open_conn(index, stim.rand_psn(), 0, 2, 7, 7);
        reopened = 1;
      end
      begin
        for (int i = 0; i < 400 && !reopened; i++)
          @(negedge clk);
        hdr_mode = READY_HIGH;
      end
    join
    wait_quiet(filler, 1000, what);

    // A message of the reopened connection
    @(negedge clk);
    stim.resp_muted[index] = 0;
    stim.script_message(index, 1, KIND_SEND, 1);
    wait_quiet(index, 400, what);
  endtask

  task automatic test_overtake();
    int capacity;
    int lowest;
    int highest;
    stim.resp_enable = 1;
    stim.resp_rate = 1024;
    lowest = 0;
    highest = 0;
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      close_behind_queue(bank, capacity);
      lowest = bank == 0 || capacity < lowest ? capacity : lowest;
      highest = capacity > highest ? capacity : highest;
    end
    $display("OVERTAKE requests taken into one bank with hdr_ready low %0d to %0d, the case offers six fewer",
             lowest, highest);
    drain(1000);
  endtask

  // Four connections of one bank, each with three single-packet messages
  // outstanding and its responder muted, are NAKed at their oldest PSN in
  // four consecutive cycles, while four other connections of the bank
  // stream single-packet messages and hdr_ready falls at random. The NAKs
  // follow the last of their headers by 0 to 7 cycles, one offset a round.
  // Every NAK must replay its connection once, and every round ends quiet.
  localparam int VOLLEY_ROUNDS = 16;

  task automatic nak_volley(int bank);
    int targets[4];
    int stream[4];
    string what;

    what = $sformatf("NAK volley on bank %0d", bank);
    foreach (targets[k]) begin
      targets[k] = conn_of(bank, 60 + k);
      stream[k] = conn_of(bank, 70 + k);
      open_conn(targets[k], stim.rand_psn(), 16, 2, 7, 7);
      open_conn(stream[k], stim.rand_psn(), 16, 2, 7, 7);
      stim.add_responder(targets[k]);
      stim.add_responder(stream[k]);
    end

    // Stream into the bank
    @(negedge clk);
    stim.gen_conns.delete();
    foreach (stream[k])
      stim.gen_conns.push_back(stream[k]);
    stim.gen_max_len = 1;
    stim.gen_rate = 900;
    stim.gen_enable = 1;
    stim.resp_rate = 700;
    stim.resp_enable = 1;
    hdr_mode = READY_RANDOM;
    hdr_ready_rate = 700;

    // Rounds of four NAKs
    for (int round = 0; round < VOLLEY_ROUNDS; round++) begin
      @(negedge clk);
      foreach (targets[k]) begin
        stim.resp_muted[targets[k]] = 1;
        stim.script_messages(targets[k], 3, 1, 1);
      end
      foreach (targets[k])
        wait_headers(targets[k], 2000, what);
      wait_cycles(round % 8);
      foreach (targets[k])
        stim.script_ack(targets[k], ACK_NAK_SEQ, model.conns[targets[k]].oldest, 0, 1, 0);
      wait_acks_sent(400);
      foreach (targets[k])
        wait_replay(targets[k], round + 1, 2000, what);
      @(negedge clk);
      foreach (targets[k])
        stim.resp_muted[targets[k]] = 0;
      foreach (targets[k])
        wait_quiet(targets[k], 3000, what);
    end
    foreach (targets[k])
      if (model.conns[targets[k]].replays != VOLLEY_ROUNDS)
        fail($sformatf("%s: conn %0d replayed %0d times in %0d rounds", what, targets[k],
                       model.conns[targets[k]].replays, VOLLEY_ROUNDS));

    // Stream stopped
    @(negedge clk);
    stim.gen_enable = 0;
    hdr_mode = READY_HIGH;
    foreach (stream[k])
      wait_quiet(stream[k], 3000, what);
  endtask

  task automatic test_volley();
    for (int bank = 0; bank < BANK_COUNT; bank++)
      nak_volley(bank);
    drain(4000);
  endtask

  // ====================================================================
  // Queued replay and refusal cases
  // ====================================================================
  // Gaps between consecutive cycles of a list, and the widest of them
  function automatic string gap_list(longint sent[$], output int widest);
    string text;
    text = "";
    widest = 0;
    for (int k = 1; k < sent.size(); k++) begin
      text = {text, $sformatf(" %0d", sent[k] - sent[k - 1])};
      if (sent[k] - sent[k - 1] > longint'(widest))
        widest = int'(sent[k] - sent[k - 1]);
    end
    return text == "" ? " none" : text;
  endfunction

  // Connection A sends four messages of the given length and B four
  // single-packet messages. With nothing else in the engine, a NAK of A's
  // first PSN is followed by a NAK of B's first PSN delay cycles later, so
  // that B's rewind waits behind A's replay. B's replay must offer one header
  // a cycle from its first header to its last. A's replay runs while B's
  // rewind is on its way through the engine, so its gaps are printed and
  // not held to that rule.
  task automatic queued_replays(int first, int second, int length, int delay, output int widest);
    int total;
    int count_first;
    int count_second;
    int widest_first;
    int widest_second;
    logic [23:0] start_first;
    logic [23:0] start_second;
    longint sent_first[$];
    longint sent_second[$];
    string gaps_first;
    string gaps_second;
    string what;

    what = $sformatf("queued replays of conn %0d (4 messages of %0d) and conn %0d (4 of 1), NAK of B %0d cycles after A's",
                     first, length, second, delay);
    total = 4 * length;
    @(negedge clk);
    stim.resp_muted[first] = 1;
    stim.resp_muted[second] = 1;
    start_first = model.conns[first].next_psn;
    start_second = model.conns[second].next_psn;
    stim.script_messages(first, 4, length, 1);
    stim.script_messages(second, 4, 1, 1);
    wait_headers(first, 400, what);
    wait_headers(second, 400, what);
    wait_cycles(30);

    count_first = replayed_headers[first];
    count_second = replayed_headers[second];
    stim.script_ack(first, ACK_NAK_SEQ, start_first, 0, 1, 0);
    stim.script_ack(second, ACK_NAK_SEQ, start_second, 0, delay, 0);
    for (int i = 0; i < 800 && (sent_first.size() < total || sent_second.size() < 4); i++) begin
      @(negedge clk);
      while (replayed_headers[first] - count_first > sent_first.size())
        sent_first.push_back(cycle);
      while (replayed_headers[second] - count_second > sent_second.size())
        sent_second.push_back(cycle);
    end
    if (last_ack_cycle[second] - last_ack_cycle[first] != longint'(delay))
      fail($sformatf("%s: NAKs transferred %0d cycles apart", what, last_ack_cycle[second] - last_ack_cycle[first]));

    gaps_first = gap_list(sent_first, widest_first);
    gaps_second = gap_list(sent_second, widest_second);
    if (widest_first > 1)
      $display("QUEUE %s: B gaps%s, A gaps%s", what, gaps_second, gaps_first);
    else
      $display("QUEUE %s: B gaps%s, A widest %0d", what, gaps_second, widest_first);
    if (sent_first.size() != total || sent_second.size() != 4)
      fail($sformatf("%s: %0d of %0d and %0d of 4 replayed headers within 800 cycles", what, sent_first.size(),
                     total, sent_second.size()));
    if (widest_second > 1)
      fail($sformatf("%s: replay of B with gaps%s", what, gaps_second));
    widest = widest_second;

    stim.script_ack(first, ACK_ACK, psn_add(start_first, total - 1), 0, 1, 0);
    stim.script_ack(second, ACK_ACK, psn_add(start_second, 3), 0, 1, 0);
    wait_completions(first, 400, what);
    wait_completions(second, 400, what);
    @(negedge clk);
    stim.resp_muted[first] = 0;
    stim.resp_muted[second] = 0;
    wait_quiet(first, 400, what);
    wait_quiet(second, 400, what);
  endtask

  task automatic test_queue();
    int lengths[6] = '{2, 5, 8, 1, 3, 11};
    int first_bank[3] = '{1, 2, 0};
    int second_bank[3] = '{1, 3, 6};
    int first;
    int second;
    int widest;
    int widest_all;

    stim.resp_enable = 1;
    stim.resp_rate = 1024;
    widest_all = 0;
    foreach (first_bank[layout]) begin
      first = conn_of(first_bank[layout], 40);
      second = conn_of(second_bank[layout], 41);
      open_conn(first, stim.rand_psn(), 0, first_bank[layout] % 5 + 1, 7, 7);
      open_conn(second, stim.rand_psn(), 0, second_bank[layout] % 5 + 1, 7, 7);
      stim.add_responder(first);
      stim.add_responder(second);
      foreach (lengths[k])
        for (int delay = 2; delay <= 5; delay++) begin
          queued_replays(first, second, lengths[k], delay, widest);
          widest_all = widest > widest_all ? widest : widest_all;
        end
      close_conn(first);
      close_conn(second);
    end
    $display("QUEUE widest gap in the replay of a rewind that waited %0d cycles", widest_all);
    drain(1000);
  endtask

  // Connection x of one bank fills its ring and then the bank's park storage,
  // and keeps it full through six RNR waits of code 1. Two connections of
  // every bank send one message a round and are acknowledged as their headers
  // leave. Those requests never park, so they must be taken at once: the
  // port may stop for no more than a few cycles of credit return. Connection
  // y of the same bank, with its own ring full, is refused, and resumes once
  // its ring is acknowledged after round 2.
  localparam int REFUSE_ROUNDS    = 6;
  localparam int REFUSE_READY_LOW = 8;

  task automatic refuse_rounds(int bank, output longint longest_low);
    int x;
    int y;
    int others[$];
    int taken_before[$];
    int taken;
    int waiting;
    int replays;
    longint round_start;
    logic [23:0] x_start;
    logic [23:0] y_start;
    string what;

    x = conn_of(bank, 90);
    y = conn_of(bank, 91);
    x_start = stim.rand_psn();
    y_start = stim.rand_psn();
    open_conn(x, x_start, 0, 1, 7, 7);
    open_conn(y, y_start, 0, 2, 7, 7);
    stim.add_responder(x);
    stim.add_responder(y);
    for (int b = 0; b < BANK_COUNT; b++)
      for (int row = 92; row < 94; row++) begin
        others.push_back(conn_of(b, row));
        open_conn(conn_of(b, row), stim.rand_psn(), 0, b % 5 + 1, 7, 7);
        stim.add_responder(conn_of(b, row));
      end
    @(negedge clk);
    stim.resp_muted[x] = 1;
    stim.resp_muted[y] = 1;

    // Full rings, then x fills the park storage
    stim.script_messages(x, 4, 1, 1);
    stim.script_messages(y, 4, 1, 1);
    wait_headers(x, 300, "refusal rings");
    wait_headers(y, 300, "refusal rings");
    stim.hold_grace = 7;
    stim.gen_enable = 0;
    stim.gen_conns.delete();
    stim.gen_conns.push_back(x);
    stim.gen_conns.push_back(y);
    stim.begin_message(x, 24, KIND_SEND);
    for (int i = 0; i < 400 && !model.conns[x].held; i++)
      @(negedge clk);
    if (!model.conns[x].held)
      fail($sformatf("refusal on bank %0d: conn %0d never held", bank, x));
    wait_cycles(40);
    stim.begin_message(y, 3, KIND_WRITE);

    // Rounds of an RNR wait and a replay of x
    for (int round = 0; round < REFUSE_ROUNDS; round++) begin
      what = $sformatf("refusal on bank %0d, round %0d", bank, round);
      @(negedge clk);
      round_start = cycle;
      req_low_longest = 0;
      taken_before.delete();
      foreach (others[k]) begin
        taken_before.push_back(requests_taken[others[k]]);
        stim.script_message(others[k], 1, kind_t'(stim.rand_below(4)), 1);
      end
      replays = model.conns[x].replays;
      stim.script_ack(x, ACK_NAK_RNR, model.conns[x].oldest, 1, 1, 0);
      if (round == 2)
        stim.script_ack(y, ACK_ACK, psn_add(y_start, 3), 0, 1, 0);
      wait_replay(x, replays + 1, 3000, what);
      wait_cycles(20);

      taken = 0;
      waiting = 0;
      foreach (others[k]) begin
        taken += requests_taken[others[k]] - taken_before[k];
        waiting += model.conns[others[k]].pending_headers();
      end
      $display("REFUSE bank %0d round %0d: %0d cycles, requests of other connections taken %0d of %0d, headers due %0d, longest req_ready low %0d cycles, refusals of x %0d and y %0d",
               bank, round, cycle - round_start, taken, others.size(), waiting, req_low_longest,
               model.conns[x].refusals, model.conns[y].refusals);
      if (taken != others.size() || waiting != 0)
        fail($sformatf("%s: %0d of %0d requests of other connections taken, %0d headers due", what, taken,
                       others.size(), waiting));
      if (req_low_longest > REFUSE_READY_LOW)
        fail($sformatf("%s: req_ready low for %0d cycles in a row, limit %0d", what, req_low_longest,
                       REFUSE_READY_LOW));
      if (req_low_longest > longest_low)
        longest_low = req_low_longest;
    end

    // y resumed while x still holds the storage
    if (model.conns[y].refusals == 0 || model.conns[y].dropping || model.conns[y].resend.size() != 0 ||
        model.conns[y].pending_headers() != 0)
      fail($sformatf("refusal on bank %0d: conn %0d refused %0d times, resumed %0d, dropping %0d, %0d headers due",
                     bank, y, model.conns[y].refusals, model.conns[y].resumes, model.conns[y].dropping,
                     model.conns[y].pending_headers()));

    // x acknowledged: its parked and refused packets follow
    stim.script_ack(x, ACK_ACK, psn_add(x_start, 3), 0, 1, 0);
    wait_acks_sent(50);
    @(negedge clk);
    stim.resp_muted[x] = 0;
    stim.resp_muted[y] = 0;
    wait_quiet(x, 4000, "refusal, x after its acknowledgment");
    wait_quiet(y, 1000, "refusal, y");
    if (model.conns[x].refusals == 0 || model.conns[x].resumes != model.conns[x].refusals ||
        psn_distance(x_start, model.conns[x].next_psn) != 28 || model.conns[x].sent.size() != 28)
      fail($sformatf("refusal on bank %0d: conn %0d refused %0d times, resumed %0d, %0d PSNs used and %0d headers, expected 28",
                     bank, x, model.conns[x].refusals, model.conns[x].resumes,
                     psn_distance(x_start, model.conns[x].next_psn), model.conns[x].sent.size()));
    $display("REFUSE bank %0d: conn %0d refused %0d times, conn %0d %0d times, %0d packets dropped",
             bank, x, model.conns[x].refusals, y, model.conns[y].refusals, model.conns[x].dropped + model.conns[y].dropped);
    stim.hold_grace = 0;
    stim.gen_conns.delete();
    close_conn(x);
    close_conn(y);

    // The others never have to park, so they are never refused.
    foreach (others[k]) begin
      wait_quiet(others[k], 400, "refusal, other connections");
      if (model.conns[others[k]].refusals != 0)
        fail($sformatf("refusal on bank %0d: conn %0d refused %0d times with its ring never full", bank,
                       others[k], model.conns[others[k]].refusals));
      close_conn(others[k]);
    end
  endtask

  task automatic test_refuse();
    int banks[2] = '{0, 5};
    longint longest;
    longint longest_all;
    set_sweep(1);
    stim.resp_enable = 1;
    stim.resp_rate = 1024;
    longest_all = 0;
    foreach (banks[k]) begin
      longest = 0;
      refuse_rounds(banks[k], longest);
      longest_all = longest > longest_all ? longest : longest_all;
    end
    $display("REFUSE longest req_ready low in the rounds %0d cycles", longest_all);
    drain(4000);
  endtask

  // A close meets a packet refused while its connection held the bank's
  // last park place. Connections f1 to f3 of the bank, with full rings,
  // each park a request. With hdr_ready low, x parks message M in the
  // fourth place, g sends a message of the given length and x the two
  // packets of message W, which wait in the request queue behind g's. The
  // close of x follows W by about 4 cycles and hdr_ready rises 80 cycles
  // after M. The refused packet of W is offered again 22 cycles after its
  // refuse notice, and the packet behind it 41 cycles after that. The open
  // of x is written 38 cycles after the close has completed, once every
  // packet offered again has been taken. Its first header must be that of
  // the first message offered after the open, at the open's start PSN.
  //
  // In the error rounds x has retry limit 0, and a sequence-error NAK of its
  // oldest PSN, sent right after W, exhausts it while M stays parked, so W
  // meets the flush of the error state. The close of x is written once the
  // exhaustion has completed, either at once or after the refuse notice.
  // g sends at most 8 packets there, because a longer message was seen to
  // hold the NAK until after hdr_ready rises. The open follows the close by
  // 20 cycles, so that on release 1.5 it is written before the refuse notice
  // leaves, as in the open rounds.
  localparam int TRAIL_ROUNDS = 8;

  typedef enum int {
    TRAIL_OPEN,
    TRAIL_ERROR_EARLY,
    TRAIL_ERROR_LATE
  } trail_kind_t;

  task automatic close_trail(int bank, int length, trail_kind_t kind, output longint span, output bit refused);
    int x;
    int g;
    int full[3];
    int all[$];
    longint t;
    longint last;
    int taken;
    logic [23:0] start;
    logic [15:0] next_wr;
    string what;
    int row;
    bit exhausts;
    longint exhausted;
    longint head_errors;

    what = $sformatf("close trail (%s) on bank %0d with %0d packets of g", kind.name(), bank, length);
    exhausts = kind != TRAIL_OPEN;
    row = 110 + 5 * int'(kind);
    x = conn_of(bank, row);
    g = conn_of(bank, row + 4);
    foreach (full[k])
      full[k] = conn_of(bank, row + 1 + k);
    all = '{x, full[0], full[1], full[2], g};
    foreach (all[k]) begin
      open_conn(all[k], stim.rand_psn(), 0, 1, exhausts && k == 0 ? 0 : 7, 7);
      stim.add_responder(all[k]);
    end
    @(negedge clk);
    foreach (all[k])
      stim.resp_muted[all[k]] = 1;

    // Full rings, then one parked request on each of f1 to f3
    stim.script_messages(x, 4, 1, 1);
    foreach (full[k])
      stim.script_messages(full[k], 4, 1, 1);
    wait_headers(x, 300, what);
    foreach (full[k])
      wait_headers(full[k], 300, what);
    foreach (full[k])
      stim.script_messages(full[k], 1, 1, 1);
    for (int i = 0; i < 300 && !(model.conns[full[0]].held && model.conns[full[1]].held &&
                                 model.conns[full[2]].held); i++)
      @(negedge clk);
    foreach (full[k])
      if (!model.conns[full[k]].held)
        fail($sformatf("%s: conn %0d never held", what, full[k]));

    // M, g's message and W behind stalled headers
    hdr_mode = READY_LOW;
    @(negedge clk);
    taken = requests_taken[x];
    stim.script_message(x, 1, KIND_SEND, 1);
    stim.script_message(g, length, KIND_WRITE, 1);
    trail_old_wr = stim.gen_wr[x];
    stim.script_message(x, 2, KIND_SEND, 1);
    for (int i = 0; i < 100 && requests_taken[x] == taken; i++)
      @(negedge clk);
    t = last_req_cycle[x];
    for (int i = 0; i < 100 && (stim.scripted_for(x) || (req_valid === 1'b1 && int'(req_data[153:144]) == x)); i++)
      @(negedge clk);
    last = last_req_cycle[x];

    // Exhaustion of x by a NAK of its oldest PSN
    exhausted = -1;
    head_errors = model.completions_by_status[CPL_RETRY_EXCEEDED];
    if (exhausts) begin
      stim.script_ack(x, ACK_NAK_SEQ, model.conns[x].oldest, 0, 1, 0);
      for (int i = 0; i < 200 && !model.conns[x].error; i++)
        @(negedge clk);
      if (!model.conns[x].error)
        fail($sformatf("%s: NAK of the oldest PSN never exhausted conn %0d", what, x));
      exhausted = cycle;
    end

    trail_conn = x;
    trail_close_cycle = -1;
    trail_open_cycle = -1;
    trail_refuse_cycle = -1;
    trail_resume_cycle = -1;
    trail_first_seen = 0;
    trail_old_headers = 0;
    trail_late_refusals = 0;
    stim.resume_low = 22;
    stim.resume_high = 22;
    stim.resume_follow = 41;
    start = stim.rand_psn();
    fork
      begin
        while (cycle < last + 3)
          @(negedge clk);
        if (kind == TRAIL_ERROR_LATE) begin
          for (int i = 0; i < 400 && trail_refuse_cycle < 0; i++)
            @(negedge clk);
          wait_cycles(4);
        end
        close_conn(x);
        trail_close_cycle = cycle;
        wait_cycles(exhausts ? 20 : 38);
        open_conn(x, start, 0, 1, 7, 7);
        trail_open_cycle = cycle;
      end
      begin
        while (cycle < t + 80)
          @(negedge clk);
        hdr_mode = READY_HIGH;
      end
    join

    // A message of the reopened connection, then every connection answered
    for (int i = 0; i < 400 && !offers_taken(x); i++)
      @(negedge clk);
    wait_cycles(4);
    next_wr = stim.gen_wr[x];
    stim.script_message(x, 2, KIND_SEND, 1);
    @(negedge clk);
    foreach (all[k])
      stim.resp_muted[all[k]] = 0;
    foreach (all[k])
      wait_quiet(all[k], 2000, what);

    refused = trail_refuse_cycle >= 0;
    if (refused)
      $display("TRAIL %s bank %0d g %0d: M at cycle %0d, exhausted +%0d, W refused at +%0d and resumed at +%0d, close done +%0d, open done +%0d, first header of x psn %06h off %0d wr %0d (open at %06h, first wr %0d), headers of W after the open %0d, refusals after the close %0d",
               kind.name(), bank, length, t, exhausted < 0 ? 0 : exhausted - t, trail_refuse_cycle - t,
               trail_resume_cycle - t, trail_close_cycle - t, trail_open_cycle - t, trail_first.psn,
               trail_first.offset, trail_first.wr_index, start, next_wr, trail_old_headers, trail_late_refusals);
    else
      $display("TRAIL %s bank %0d g %0d: M at cycle %0d, exhausted +%0d, W not refused, close done +%0d, open done +%0d, first header of x psn %06h off %0d wr %0d (open at %06h, first wr %0d), headers of W after the open %0d",
               kind.name(), bank, length, t, exhausted < 0 ? 0 : exhausted - t, trail_close_cycle - t,
               trail_open_cycle - t, trail_first.psn, trail_first.offset, trail_first.wr_index, start, next_wr,
               trail_old_headers);
    if (exhausts && model.completions_by_status[CPL_RETRY_EXCEEDED] != head_errors + 1)
      fail($sformatf("%s: %0d completions of status 1, expected exactly one for the head of conn %0d", what,
                     model.completions_by_status[CPL_RETRY_EXCEEDED] - head_errors, x));
    if (trail_old_headers != 0)
      fail($sformatf("%s: the reopened conn %0d numbered %0d packets of W (wr %0d)", what, x, trail_old_headers,
                     trail_old_wr));
    if (!trail_first_seen || trail_first.psn != start || trail_first.wr_index != next_wr ||
        trail_first.offset != 0)
      fail($sformatf("%s: first header of the reopened conn %0d is %s, expected psn %06h off 0 wr %0d", what, x,
                     header_text(trail_first), start, next_wr));
    if (trail_late_refusals != 0)
      fail($sformatf("%s: %0d refusals of conn %0d after its close completed", what, trail_late_refusals, x));
    span = cycle - t;
    trail_conn = -1;
    stim.resume_low = 8;
    stim.resume_high = 160;
    stim.resume_follow = 0;
  endtask

  // Where the close reaches the bank ahead of W, W parks behind M and is
  // flushed, which the specification allows, so some rounds need not refuse.
  task automatic test_trail();
    longint span;
    longint longest;
    bit refused;
    int refusals;
    trail_kind_t kind;
    stim.resp_enable = 1;
    stim.resp_rate = 1024;
    kind = kind.first();
    do begin
      longest = 0;
      refusals = 0;
      for (int round = 0; round < TRAIL_ROUNDS; round++) begin
        close_trail(round, kind == TRAIL_OPEN ? 3 + round : 3 + round % 6, kind, span, refused);
        longest = span > longest ? span : longest;
        refusals += refused;
      end
      $display("TRAIL %s: %0d rounds, W refused in %0d, longest round %0d cycles from M", kind.name(), TRAIL_ROUNDS,
               refusals, longest);
      if (refusals == 0)
        fail($sformatf("close trail (%s): W was never refused, so the case did not arise", kind.name()));
      kind = kind.next();
    end while (kind != kind.first());
    drain(2000);
  endtask

  // ====================================================================
  // Main sequence
  // ====================================================================
  task automatic ports_idle();
    req_valid = 1'b0;
    req_data = '0;
    ack_valid = 1'b0;
    ack_data = '0;
    hdr_ready = 1'b1;
    cpl_ready = 1'b1;
    ahb_idle();
  endtask

  // Bench, model and generators as at time 0
  function automatic void bench_init(longint unsigned seed);
    model = new(TICK_VISITS);
    stim = new(model, seed);
    hclk_state = 32'(seed) ^ 32'h5EED_C10C;
    reset_seen = 0;
    core_in_reset = 0;
    reset_edge = 0;
    release_edge = 0;
    req_up = 0;
    ack_up = 0;
    check_init_window = 0;
    hdr_waiting = 0;
    hdr_waiting_data = '0;
    cpl_waiting = 0;
    cpl_waiting_data = '0;
    foreach (last_req_cycle[i]) begin
      last_req_cycle[i] = 0;
      arm_cycle[i] = 0;
      last_ack_cycle[i] = 0;
      replayed_headers[i] = 0;
      requests_taken[i] = 0;
    end
    hdr_mode = READY_HIGH;
    cpl_mode = READY_HIGH;
    hdr_ready_rate = 1024;
    cpl_ready_rate = 1024;
    hdr_burst_left = 0;
    cpl_burst_left = 0;
    window_active = 0;
    window_requests = 0;
    window_acks = 0;
    window_ready_drops = 0;
    idle_active = 0;
    idle_outputs = '0;
    req_ready_low_cycles = 0;
    ack_ready_low_cycles = 0;
    req_low_run = 0;
    req_low_longest = 0;
    regs_known = 0;
    reg_psn = '0;
    reg_params = '0;
    reading = 0;
    opened.delete();
    trail_conn = -1;
  endfunction

  // Both resets from before the first edge, released apart. They fall 10 ps
  // in, so that the synchronizers see a clearing edge whatever their start
  // state.
  task automatic power_up();
    #0.01;
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (10) @(posedge hclk);
        #0.3;
        hresetn = 1'b1;
      end
      begin
        repeat (20) @(posedge clk);
        #(clk_period * 0.37);
        rst_n = 1'b1;
      end
    join
    wait_core_ready(INIT_MAX + 100);
    wait_cycles(4);
  endtask

  // A power-up in mid-run with a given seed. It starts at a falling clk edge,
  // where clk stands as at time 0, and restarts hclk from its first draw, so
  // the run that follows is the one that the seed gives from time 0.
  task automatic restart(longint unsigned seed);
    @(negedge clk);
    model.final_check();
    earlier_errors += model.errors;
    hclk_process.kill();
    hclk = 1'b0;
    ports_idle();
    bench_init(seed);
    fork
      run_hclk();
    join_none
    power_up();
  endtask

  function automatic longint test_cycle_limit(string name);
    case (name)
      "timeout": return 220000;
      "partner": return 60000;
      "workload": return 80000;
      "nak":     return 140000;
      "quarter": return 80000;
      "config":  return 60000;
      "seeds":   return 400000;
      "stale":   return 120000;
      "rnr7":    return 30000;
      "queue":   return 60000;
      "refuse":  return 60000;
      "trail":   return 40000;
      default:   return 40000;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":     test_load(1024, "sustained");
      "quarter":      test_load(256, "quarter");
      "idle":         test_idle();
      "nak":          test_nak();
      "rnr":          test_rnr();
      "timeout":      test_timeout();
      "partner":      test_partner();
      "exhaust":      test_exhaust();
      "backpressure": test_backpressure();
      "config":       test_config();
      "reset":        test_reset();
      "park":         test_park();
      "order":        test_order();
      "seeds":        test_seeds();
      "stale":        test_stale();
      "rnr7":         test_rnr7();
      "chain":        test_chain();
      "pace":         test_pace();
      "tail":         test_tail();
      "overtake":     test_overtake();
      "volley":       test_volley();
      "queue":        test_queue();
      "refuse":       test_refuse();
      "trail":        test_trail();
      default:        abort_run($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test takes one run or several joined by '+'. Each run after the first
  // starts from a power-up of its own, so it is the same as alone.
  initial begin
    longint unsigned seed;
    string names[$];
    int from;
    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    ports_idle();

    clk_period = 0.8;
    void'($value$plusargs("period_ns=%f", clk_period));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace_conn = -1;
    void'($value$plusargs("trace=%d", trace_conn));
    trace_req_ready = 1'b0;
    trace_ack_ready = 1'b0;
    earlier_errors = 0;
    cycle = 0;
    finished = 0;
    hclk_reset_seen = 0;
    hclk_reset_edges = 0;
    hclk_release_edges = 0;
    hclk_edges = 0;
    bus_armed = 0;
    bus_shape_known = 0;
    bus_last_ready = 1'b0;
    bus_last_resp = 1'b0;
    bus_open = 0;
    bus_error_due = 0;
    bus_open_what = "";
    bus_starts = 0;
    bus_ends = 0;
    bus_end_error = 0;
    bus_end_data = '0;
    bench_init(seed);

    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == "+") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    cycle_limit = 0;
    foreach (names[i])
      cycle_limit += test_cycle_limit(names[i]);

    fork
      run_clk();
      run_hclk();
    join_none
    power_up();

    foreach (names[i]) begin
      if (i > 0)
        restart(seed);
      run_test(names[i]);
    end
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
