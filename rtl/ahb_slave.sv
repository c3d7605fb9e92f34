// ----------------------------------------------------------------------
// ahb_slave.sv  AHB-Lite register slave on the fabric clock
// ----------------------------------------------------------------------
module ahb_slave (
  input  logic        hclk,
  input  logic        rst,
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        cmd_req,
  output logic        cmd_write,
  output logic [7:0]  cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_ack_async,
  input  logic [31:0] rsp_rdata_async,
  input  logic        rsp_error_async,
  input  logic        core_ready_async
);

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_START,
    STEP_WAIT,
    STEP_HELD,
    STEP_ERROR,
    STEP_ERROR_LAST
  } step_t;

  step_t      step;
  logic [5:0] word_addr;
  logic       ack;
  logic       core_ready;
  logic [1:0] settle;
  logic       address_phase;
  logic       word_size;

  // ====================================================================
  // Crossing from the core clock
  // ====================================================================
  sync_cell u_ack_sync (
    .clk (hclk),
    .rst (rst),
    .d   (cmd_ack_async),
    .q   (ack)
  );

  sync_cell u_ready_sync (
    .clk (hclk),
    .rst (rst),
    .d   (core_ready_async),
    .q   (core_ready)
  );

  // The synchronizers show their reset value for two edges after the reset
  // ends, so a transfer waits that long before it looks at the core.
  always_ff @(posedge hclk) begin
    if (rst) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word_size     = ahb_hsize == 3'b010;

  // ====================================================================
  // Transfer steps
  // ====================================================================
  // A transfer must never be reported done unless the core performed it.
  // A data phase open under the reset, whether from before it or from a
  // power-up state, is answered ERROR at once, so hreadyout is high from the
  // second edge of the reset on. An address phase taken in the last cycle
  // of the synchronized reset, after hresetn has risen, thus waits one cycle
  // and is answered ERROR after the release.
  always_ff @(posedge hclk) begin
    if (rst) begin
      cmd_req <= 1'b0;
      if (ahb_hready) begin
        step          <= address_phase ? STEP_HELD : STEP_IDLE;
        ahb_hreadyout <= !address_phase;
        ahb_hresp     <= 1'b0;
      end else if (step == STEP_ERROR) begin
        step          <= STEP_ERROR_LAST;
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b1;
      end else if (step == STEP_START || step == STEP_WAIT || step == STEP_HELD) begin
        step          <= STEP_ERROR;
        ahb_hreadyout <= 1'b0;
        ahb_hresp     <= 1'b1;
      end else begin
        step          <= STEP_IDLE;
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b0;
      end
    end else begin
      case (step)
        STEP_IDLE, STEP_ERROR_LAST: begin
          ahb_hresp <= 1'b0;
          if (address_phase && word_size) begin
            step          <= STEP_START;
            ahb_hreadyout <= 1'b0;
          end else if (address_phase) begin
            step          <= STEP_ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b1;
          end else begin
            step          <= STEP_IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end

        // Write data is on the bus from here until the transfer ends
        STEP_START: begin
          if (settle[1] && !core_ready) begin
            step      <= STEP_ERROR;
            ahb_hresp <= 1'b1;
          end else if (settle[1] && !ack) begin
            step    <= STEP_WAIT;
            cmd_req <= 1'b1;
          end
        end

        STEP_WAIT: begin
          if (ack) begin
            cmd_req <= 1'b0;
            if (rsp_error_async) begin
              step      <= STEP_ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              step          <= STEP_IDLE;
              ahb_hreadyout <= 1'b1;
            end
          end else if (!core_ready) begin
            cmd_req   <= 1'b0;
            step      <= STEP_ERROR;
            ahb_hresp <= 1'b1;
          end
        end

        STEP_HELD: begin
          step      <= STEP_ERROR;
          ahb_hresp <= 1'b1;
        end

        default: begin
          step          <= STEP_ERROR_LAST;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // ====================================================================
  // Command and read data
  // ====================================================================
  // The command has no reset. The core side may still be sampling it when
  // the fabric reset drops the request, so it changes only with a new
  // address phase.
  always_ff @(posedge hclk) begin
    if (address_phase && word_size && (step == STEP_IDLE || step == STEP_ERROR_LAST)) begin
      cmd_write <= ahb_hwrite;
      word_addr <= ahb_haddr[7:2];
    end
    if (!rst && step == STEP_START && settle[1] && core_ready && !ack && cmd_write) begin
      cmd_wdata <= ahb_hwdata;
    end
  end

  assign cmd_addr = {word_addr, 2'b00};

  always_ff @(posedge hclk) begin
    if (rst) begin
      ahb_hrdata <= '0;
    end else if (step == STEP_WAIT && ack && !rsp_error_async && !cmd_write) begin
      ahb_hrdata <= rsp_rdata_async;
    end
  end

endmodule
