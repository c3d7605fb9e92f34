// ----------------------------------------------------------------------
// reset_sync.sv  Reset synchronizer, asynchronous assertion
// ----------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] release_stage;

  // Asynchronous clear, not scanned
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // The pin also acts directly, so that the output is known at the first
  // edge, before the flops have been cleared. Scan mode leaves only the pin.
  assign rst = !arst_n || (!scan_mode && !release_stage[1]);

endmodule
