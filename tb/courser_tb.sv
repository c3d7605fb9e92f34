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

  // Timer visits in a tick, SWEEP after reset, and the initialization window
  localparam int TICK_VISITS  = 128;
  localparam int SWEEP_RESET  = 32;
  localparam int INIT_MIN     = 256;
  localparam int INIT_MAX     = 300;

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

  courser_rtx dut (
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

  // Registers as last written
  bit               regs_known;
  logic [31:0]      reg_psn;
  logic [31:0]      reg_params;
  int               opened[$];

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

  task automatic run_hclk();
    real period;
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
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches in %s", model.errors, test_name);
      $error("%s failed", test_name);
    end
    $finish;
  endtask

  task automatic abort_run(string text);
    if (finished)
      return;
    fail(text);
    finished = 1;
    $display("BENCH FAIL %0d mismatches in %s", model.errors, test_name);
    $error("%s failed", test_name);
    $finish;
  endtask

  // ====================================================================
  // Work at every clk edge
  // ====================================================================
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

    // Transfers into the model, inputs first
    if (req_xfer) begin
      if (model.conns[req_data[153:144]].outstanding() == 0)
        arm_cycle[req_data[153:144]] = cycle;
      model.request(req_data);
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
    if (hdr_xfer)
      model.header(hdr_data);
    if (cpl_xfer)
      model.completion(cpl_data);
    if (reset_now) begin
      model.core_reset();
      foreach (stim.gen_left[i])
        stim.gen_left[i] = 0;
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
    if (req_up && req_ready !== 1'b1)
      req_ready_low_cycles++;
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

  task automatic open_conn(int index, logic [23:0] start, int timeout, int mtu, int retry, int rnr);
    logic [31:0] params;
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

  task automatic read_conn(int index, output state_word_t state, output timer_word_t timer);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] word;
    reg_write(REG_COMMAND, command_word(CFG_READ, index), 1'b0, $sformatf("read of conn %0d", index));
    reg_read(REG_STATE_LO, low, 1'b0, "STATE_LO");
    reg_read(REG_STATE_HI, high, 1'b0, "STATE_HI");
    reg_read(REG_TIMER, word, 1'b0, "TIMER");
    state = {high, low};
    timer = word;
  endtask

  // State of a quiet open connection against the model
  task automatic check_state(int index, int ring_count, string what);
    state_word_t state;
    timer_word_t timer;
    ref_conn c;
    c = model.conns[index];
    read_conn(index, state, timer);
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
          model.conns[index].pending_headers() == 0)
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
  task automatic test_load(int unsigned rate, string label);
    int index;
    real start_ns;
    for (int k = 0; k < 64; k++) begin
      index = conn_of(k % BANK_COUNT, (k * 13) % 128);
      open_conn(index, k < 8 ? 24'hFFFFFF - 24'(stim.rand_below(64)) : 24'(stim.rand32()),
                stim.rand_range(10, 18), stim.rand_range(1, 5), 7, 7);
      stim.gen_conns.push_back(index);
    end
    @(negedge clk);
    stim.resp_conns = stim.gen_conns;
    stim.gen_max_len = 6;
    stim.gen_rate = rate;
    stim.resp_rate = rate;
    stim.resp_duplicates = 1;
    stim.gen_enable = 1;
    stim.resp_enable = 1;
    wait_cycles(600);
    window_requests = 0;
    window_acks = 0;
    window_ready_drops = 0;
    window_active = 1;
    start_ns = $realtime;
    wait_cycles(8192);
    window_active = 0;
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
      nak(index, model.conns[index].oldest, 1, latency);
      if (latency > worst[bank])
        worst[bank] = latency;
      if (worst[bank] > 16)
        fail($sformatf("bank %0d: %0d cycles from NAK to first replayed header", bank, worst[bank]));
      if (worst[bank] > worst_all)
        worst_all = worst[bank];
      @(negedge clk);
      stim.resp_muted[index] = 0;
      wait_quiet(index, 400, "nak latency");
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

  task automatic test_exhaust();
    int index;
    longint count_before;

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

    // A NAK during the last retry's replay exhausts at replay done, on
    // every bank.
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
      stim.script_ack(index, ACK_NAK_SEQ, model.conns[index].oldest, 0, 1, 0);
      for (int i = 0; i < 3000 && !model.conns[index].error; i++)
        @(negedge clk);
      hdr_mode = READY_HIGH;
      wait_quiet(index, 600, "exhaustion in replay");
      if (!model.conns[index].error || model.conns[index].replays != 1 ||
          model.completions_by_status[CPL_RETRY_EXCEEDED] != count_before + 1)
        fail($sformatf("exhaustion in replay on bank %0d: error %0d after %0d replays", bank,
                       model.conns[index].error, model.conns[index].replays));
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
    int last_ahead;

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

    // A close and a queued first packet of its connection, in every order,
    // on every bank. The sweep must see the packet go both ahead of the close
    // and after it.
    @(negedge clk);
    stim.resp_enable = 1;
    stim.resp_rate = 1024;
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      open_conn(conn_of(bank, 41), stim.rand_psn(), 16, 1, 7, 7);
      stim.add_responder(conn_of(bank, 41));
      aheads = 0;
      last_ahead = -1;
      for (int rise = 4; rise < 16; rise++) begin
        close_meets_request(conn_of(bank, 40), conn_of(bank, 41), rise, ahead);
        if (ahead) begin
          aheads++;
          last_ahead = rise;
        end
      end
      if (aheads == 0 || last_ahead > 12)
        fail($sformatf("close meets a request on bank %0d: the sweep does not span the close (packet ahead %0d times, last at %0d)",
                       bank, aheads, last_ahead));
    end
    drain(3000);

    // Reopen while the old record still waits to be written
    for (int bank = 0; bank < BANK_COUNT; bank++)
      reopen_behind_buffer(bank);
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

  task automatic test_park();
    int churn[3];
    int held;
    int passed;
    int held_b;
    longint headers_before;
    longint low_before;

    // Every park place of every bank, before any other parking
    @(negedge clk);
    stim.resp_rate = 1024;
    stim.resp_enable = 1;
    for (int bank = 0; bank < BANK_COUNT; bank++)
      for (int place = 0; place < PARK_DEPTH; place++)
        wake_and_exhaust_at(bank, place);

    start_background(0, 3, 700);

    // Ring-full messages of several packets; others keep streaming.
    held = conn_of(3, 60);
    open_conn(held, stim.rand_psn(), 16, 2, 7, 7);
    stim.add_responder(held);
    @(negedge clk);
    stim.resp_muted[held] = 1;
    model.conns[held].strict_release = 1;
    stim.hold_grace = 3;
    stim.script_messages(held, 6, 3, 1);
    for (int i = 0; i < 400 && !model.conns[held].held; i++)
      @(negedge clk);
    if (!model.conns[held].held)
      fail("ring-full connection never held");
    headers_before = model.headers_new;
    low_before = req_ready_low_cycles;
    wait_cycles(200);
    if (!model.conns[held].held)
      fail("held connection released with its ring still full");
    if (model.headers_new - headers_before < 50)
      fail($sformatf("other connections slowed while one is held: %0d headers in 200 cycles",
                     model.headers_new - headers_before));
    if (req_ready_low_cycles != low_before)
      fail($sformatf("req_ready fell while one connection is held, held connections: %s", held_list()));
    stim.script_ack(held, ACK_ACK, psn_add(model.conns[held].oldest, 2), 0, 1, 0);
    wait_cycles(60);
    @(negedge clk);
    stim.resp_muted[held] = 0;
    wait_quiet(held, 1000, "ring full");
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
  // its oldest PSN moved while it waits. With drained, the first and the
  // third are acknowledged in full while they wait, so the first replays
  // only once and the third not at all.
  task automatic waiting_rewinds(int bank, bit drained);
    int trio[3];
    string what;
    state_word_t state;
    timer_word_t timer;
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
    end
    @(negedge clk);
    foreach (trio[k])
      stim.resp_muted[trio[k]] = 0;
    foreach (trio[k])
      wait_quiet(trio[k], 600, what);
    if (model.conns[trio[0]].replays != (drained ? 1 : 2) || model.conns[trio[1]].replays != 1 ||
        model.conns[trio[2]].replays != (drained ? 0 : 1))
      fail($sformatf("%s on bank %0d: %0d, %0d and %0d replays", what, bank, model.conns[trio[0]].replays,
                     model.conns[trio[1]].replays, model.conns[trio[2]].replays));
  endtask

  task automatic test_order();
    int index;
    int group[8];
    logic [23:0] first;
    longint low_before;
    int slow;
    int other;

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
      for (int k = 0; k < 10; k++)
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
    wait_acks_sent(50);
    if (model.conns[slow].replaying)
      model.conns[slow].expect_replay_next = 1;
    stim.script_message(slow, 2, KIND_SEND, 1);
    wait_replay(slow, 2, 4000, "nak in replay");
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
  endtask

  // ====================================================================
  // Main sequence
  // ====================================================================
  initial begin
    longint unsigned seed;
    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    req_valid = 1'b0;
    req_data = '0;
    ack_valid = 1'b0;
    ack_data = '0;
    hdr_ready = 1'b1;
    cpl_ready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    ahb_idle();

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
    model = new();
    stim = new(model, seed);
    hclk_state = 32'(seed) ^ 32'h5EED_C10C;
    cycle = 0;
    cycle_limit = 60000;
    finished = 0;
    reset_seen = 0;
    core_in_reset = 0;
    reset_edge = 0;
    release_edge = 0;
    req_up = 0;
    ack_up = 0;
    check_init_window = 0;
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
    hdr_waiting = 0;
    hdr_waiting_data = '0;
    cpl_waiting = 0;
    cpl_waiting_data = '0;
    foreach (last_req_cycle[i]) begin
      last_req_cycle[i] = 0;
      arm_cycle[i] = 0;
      last_ack_cycle[i] = 0;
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
    regs_known = 0;
    reg_psn = '0;
    reg_params = '0;

    case (test_name)
      "timeout": cycle_limit = 220000;
      "config":  cycle_limit = 60000;
      "reset":   cycle_limit = 40000;
      default:   cycle_limit = 40000;
    endcase

    fork
      run_clk();
      run_hclk();
    join_none

    // Power-up: both resets from before the first edge, released apart. They
    // fall 10 ps in, so that the synchronizers see a clearing edge whatever
    // their start state.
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

    case (test_name)
      "workload":     test_load(1024, "sustained");
      "quarter":      test_load(256, "quarter");
      "idle":         test_idle();
      "nak":          test_nak();
      "rnr":          test_rnr();
      "timeout":      test_timeout();
      "exhaust":      test_exhaust();
      "backpressure": test_backpressure();
      "config":       test_config();
      "reset":        test_reset();
      "park":         test_park();
      "order":        test_order();
      default:        abort_run($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
