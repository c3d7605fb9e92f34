// ----------------------------------------------------------------------
// sram_ring.sv  Message ring memory of one bank
// ----------------------------------------------------------------------
module sram_ring #(
  parameter  int BANKS = 8,
  localparam int DEPTH = 256 * 8 / BANKS,
  localparam int AW    = $clog2(DEPTH)
) (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          en,
  input  logic          we,
  input  logic [AW-1:0] addr,
  input  logic [255:0]  wr_data,
  output logic [255:0]  rd_data
);

  localparam int MACROS = 8 / BANKS;

  logic [255:0] macro_data [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic hit;
    logic macro_clk;

    // Macro select
    if (MACROS == 1) begin : g_whole
      assign hit = en;
    end else begin : g_part
      assign hit = en && addr[AW-1:8] == (AW-8)'(m);
    end

    // Clock runs only on an access
    clock_gate u_gate (
      .clk     (clk),
      .en      (hit),
      .test_en (scan_en),
      .gclk    (macro_clk)
    );

    fakeram7_256x256 u_macro (
      .clk     (macro_clk),
      .ce_in   (hit),
      .we_in   (we),
      .addr_in (addr[7:0]),
      .wd_in   (wr_data),
      .rd_out  (macro_data[m])
    );
  end

  // Read data
  if (MACROS == 1) begin : g_single
    assign rd_data = macro_data[0];
  end else begin : g_select
    logic [AW-9:0] read_macro;

    always_ff @(posedge clk) begin
      if (en && !we) begin
        read_macro <= addr[AW-1:8];
      end
    end

    assign rd_data = macro_data[read_macro];
  end

endmodule
