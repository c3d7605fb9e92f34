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

  // Asynchronous clear, not scanned
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Scan mode bypasses the stages
  assign rst = scan_mode ? !arst_n : !release_stage[1];

  // Register output for the port handshake masks
  assign released = release_stage[1];

endmodule
