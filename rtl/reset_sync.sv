// ----------------------------------------------------------------------
// reset_sync.sv  Reset synchronizer, asynchronous assertion
// ----------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst,
  output logic released
);

  logic [1:0] release_stage;
  logic       clear_n;

  // Test mode holds the stages released, so the reset pin reaches nothing
  // but these two clear pins in any mode, and a scan test starts from the
  // state that the chains load.
  assign clear_n = arst_n || scan_mode;

  // Asynchronous clear, not scanned
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  assign rst      = !release_stage[1];
  assign released = release_stage[1];

endmodule
