// Reset synchronizer, asserted asynchronously and released on the second clock edge
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic       reset_in_n;
  logic [1:0] stage;

  // Scan controls every synchronized reset, so test_mode holds it released
  assign reset_in_n = rst_n | test_mode;

  always_ff @(posedge clk or negedge reset_in_n)
    if (!reset_in_n) stage <= 2'b00;
    else             stage <= {stage[0], 1'b1};

  assign rst_sync_n = stage[1] | test_mode;

endmodule
