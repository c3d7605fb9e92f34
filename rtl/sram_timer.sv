// ----------------------------------------------------------------------
// sram_timer.sv  Timer memory of one bank
// ----------------------------------------------------------------------
module sram_timer #(
  parameter  int BANKS = 8,
  localparam int DEPTH = 64 * 8 / BANKS,
  localparam int AW    = $clog2(DEPTH)
) (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          rd_en,
  input  logic [AW-1:0] rd_addr,
  output logic [63:0]   rd_data,
  input  logic          wr_en,
  input  logic [AW-1:0] wr_addr,
  input  logic [63:0]   wr_data,
  input  logic [63:0]   wr_mask
);

  localparam int MACROS = 8 / BANKS;

  logic [63:0] macro_data [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic read_hit;
    logic write_hit;
    logic read_clk;
    logic write_clk;

    // Macro select
    if (MACROS == 1) begin : g_whole
      assign read_hit  = rd_en;
      assign write_hit = wr_en;
    end else begin : g_part
      assign read_hit  = rd_en && rd_addr[AW-1:6] == (AW-6)'(m);
      assign write_hit = wr_en && wr_addr[AW-1:6] == (AW-6)'(m);
    end

    // Port clocks run only on an access
    clock_gate u_read_gate (
      .clk     (clk),
      .en      (read_hit),
      .test_en (scan_en),
      .gclk    (read_clk)
    );

    clock_gate u_write_gate (
      .clk     (clk),
      .en      (write_hit),
      .test_en (scan_en),
      .gclk    (write_clk)
    );

    fakeregfile_64x64 u_macro (
      .rclk      (read_clk),
      .ren_in    (read_hit),
      .raddr_in  (rd_addr[5:0]),
      .rdata_out (macro_data[m]),
      .wclk      (write_clk),
      .wen_in    (write_hit),
      .waddr_in  (wr_addr[5:0]),
      .wdata_in  (wr_data),
      .wmask_in  (wr_mask)
    );
  end

  // Read data
  if (MACROS == 1) begin : g_single
    assign rd_data = macro_data[0];
  end else begin : g_select
    logic [AW-7:0] read_macro;

    always_ff @(posedge clk) begin
      if (rd_en) begin
        read_macro <= rd_addr[AW-1:6];
      end
    end

    assign rd_data = macro_data[read_macro];
  end

endmodule
