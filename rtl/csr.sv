// ----------------------------------------------------------------------
// csr.sv  Configuration registers and bank operations
// ----------------------------------------------------------------------
module csr
  import courser_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             init_done,
  input  logic             cmd_req_async,
  input  logic             cmd_write,
  input  logic [7:0]       cmd_addr,
  input  logic [31:0]      cmd_wdata,
  output logic             cmd_ack,
  output logic [31:0]      rsp_rdata,
  output logic             rsp_error,
  output logic             core_ready,
  output logic [BANKS-1:0] cfg_valid,
  output cfg_req_t         cfg_req,
  input  logic             cfg_rsp_valid,
  input  cfg_rsp_t         cfg_rsp,
  output logic [15:0]      sweep_interval,
  output logic             busy
);

  localparam int BANK_BITS = $clog2(BANKS);

  // ====================================================================
  // Register map
  // ====================================================================
  localparam logic [5:0] REG_ID       = 6'h00;
  localparam logic [5:0] REG_STATUS   = 6'h01;
  localparam logic [5:0] REG_SWEEP    = 6'h02;
  localparam logic [5:0] REG_PSN      = 6'h04;
  localparam logic [5:0] REG_PARAMS   = 6'h05;
  localparam logic [5:0] REG_COMMAND  = 6'h06;
  localparam logic [5:0] REG_STATE_LO = 6'h08;
  localparam logic [5:0] REG_STATE_HI = 6'h09;
  localparam logic [5:0] REG_TIMER    = 6'h0A;

  localparam logic [31:0] BLOCK_ID = 32'h4352_5801;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_BANK,
    PHASE_ACK
  } phase_t;

  phase_t        phase;
  logic          request;
  logic          abandoned;
  logic [23:0]   start_psn;
  logic [4:0]    timeout;
  logic [2:0]    mtu;
  logic [2:0]    retry_limit;
  logic [2:0]    rnr_limit;
  state_word_t   last_state;
  timer_word_t   last_timer;

  logic [5:0]    word_addr;
  logic          command_write;
  cfg_op_t       command_op;
  logic [9:0]    command_conn;
  logic          command_valid;
  logic [31:0]   read_value;
  logic          accept;
  logic          refuse;
  logic          answer;
  logic          bank_start;
  logic          bank_answered;
  logic          bank_retry;
  logic          bank_finished;
  logic          bank_failed;

  // ====================================================================
  // Crossing from the fabric clock
  // ====================================================================
  sync_cell u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (cmd_req_async),
    .q   (request)
  );

  // ====================================================================
  // Decode
  // ====================================================================
  assign word_addr     = cmd_addr[7:2];
  assign command_write = cmd_write && word_addr == REG_COMMAND;
  assign command_op    = cfg_op_t'(cmd_wdata[17:16]);
  assign command_conn  = cmd_wdata[9:0];
  assign command_valid = command_op == CFG_OPEN || command_op == CFG_CLOSE || command_op == CFG_READ;

  always_comb begin
    case (word_addr)
      REG_ID:       read_value = BLOCK_ID;
      REG_STATUS:   read_value = {31'd0, core_ready};
      REG_SWEEP:    read_value = {16'd0, sweep_interval};
      REG_PSN:      read_value = {8'd0, start_psn};
      REG_PARAMS:   read_value = {13'd0, rnr_limit, 1'b0, retry_limit, 1'b0, mtu, 3'd0, timeout};
      REG_STATE_LO: read_value = last_state[31:0];
      REG_STATE_HI: read_value = last_state[63:32];
      REG_TIMER:    read_value = last_timer;
      default:      read_value = 32'd0;
    endcase
  end

  // ====================================================================
  // Access steps
  // ====================================================================
  assign accept        = !rst && phase == PHASE_IDLE && request;
  assign refuse        = !core_ready || (command_write && !command_valid);
  assign answer        = accept && (refuse || !command_write);
  assign bank_start    = accept && !refuse && command_write;
  assign bank_answered = !rst && phase == PHASE_BANK && cfg_rsp_valid;
  assign bank_retry    = bank_answered && cfg_rsp.status == CFG_BUSY;
  assign bank_finished = bank_answered && cfg_rsp.status != CFG_BUSY;
  assign bank_failed   = cfg_rsp.status != CFG_DONE;

  // Clock gate request
  assign busy = phase != PHASE_IDLE || request || (|cfg_valid);

  // ====================================================================
  // Control
  // ====================================================================
  // An access whose request falls before the bank answers was dropped by
  // a fabric reset. The operation still completes, but no acknowledge is
  // raised, so that a later access never takes its response.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase      <= PHASE_IDLE;
      cmd_ack    <= 1'b0;
      abandoned  <= 1'b0;
      core_ready <= 1'b0;
      cfg_valid  <= '0;
    end else begin
      core_ready <= init_done;
      cfg_valid  <= '0;

      case (phase)
        PHASE_IDLE: begin
          if (answer) begin
            cmd_ack <= 1'b1;
            phase   <= PHASE_ACK;
          end
          if (bank_start) begin
            cfg_valid <= BANKS'(1) << command_conn[BANK_BITS-1:0];
            phase     <= PHASE_BANK;
          end
        end

        PHASE_BANK: begin
          if (!request) begin
            abandoned <= 1'b1;
          end
          if (bank_retry) begin
            cfg_valid <= BANKS'(1) << cfg_req.conn[BANK_BITS-1:0];
          end
          if (bank_finished) begin
            abandoned <= 1'b0;
            if (abandoned || !request) begin
              phase <= PHASE_IDLE;
            end else begin
              cmd_ack <= 1'b1;
              phase   <= PHASE_ACK;
            end
          end
        end

        default: begin
          if (!request) begin
            cmd_ack <= 1'b0;
            phase   <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // ====================================================================
  // Registers
  // ====================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_interval <= 16'(8 * BANKS);
      start_psn      <= '0;
      timeout        <= '0;
      mtu            <= '0;
      retry_limit    <= '0;
      rnr_limit      <= '0;
      last_state     <= '0;
      last_timer     <= '0;
    end else begin
      if (answer && !refuse && cmd_write) begin
        case (word_addr)
          REG_SWEEP: begin
            sweep_interval <= cmd_wdata[15:0];
          end
          REG_PSN: begin
            start_psn <= cmd_wdata[23:0];
          end
          REG_PARAMS: begin
            timeout     <= cmd_wdata[4:0];
            mtu         <= cmd_wdata[10:8];
            retry_limit <= cmd_wdata[14:12];
            rnr_limit   <= cmd_wdata[18:16];
          end
          default: begin
          end
        endcase
      end

      // Copy of the last read
      if (bank_finished && !bank_failed && cfg_req.op == CFG_READ) begin
        last_state <= cfg_rsp.state;
        last_timer <= cfg_rsp.timer;
      end
    end
  end

  // ====================================================================
  // Response and bank request
  // ====================================================================
  // The response has no reset. It is read across the crossing only while
  // the acknowledge is high, and must not change under it when the core
  // reset asserts.
  always_ff @(posedge clk) begin
    if (answer) begin
      rsp_error <= refuse;
    end
    if (answer && !cmd_write) begin
      rsp_rdata <= read_value;
    end
    if (bank_finished) begin
      rsp_error <= bank_failed;
    end

    if (bank_start) begin
      cfg_req.op          <= command_op;
      cfg_req.conn        <= command_conn;
      cfg_req.start_psn   <= start_psn;
      cfg_req.timeout     <= timeout;
      cfg_req.mtu         <= mtu;
      cfg_req.retry_limit <= retry_limit;
      cfg_req.rnr_limit   <= rnr_limit;
    end
  end

endmodule
