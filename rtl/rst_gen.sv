// Reset synchronizers. The root domain leaves reset first and starts the
// phase counter, and the half and quarter domains follow two of their own
// edges later, once their clocks run at the divided rate.
module rst_gen (
  input  logic clk_root_g,
  input  logic clk_half_g,
  input  logic clk_qtr_g,
  input  logic pclk_g,
  input  logic rst_n,
  input  logic presetn,
  input  logic test_mode,
  output logic rst_root_n,
  output logic rst_half_n,
  output logic rst_qtr_n,
  output logic presetn_sync_n,
  output logic core_in_reset
);

  reset_sync u_sync_root (.clk(clk_root_g), .rst_n(rst_n),      .test_mode(test_mode), .rst_sync_n(rst_root_n));
  reset_sync u_sync_half (.clk(clk_half_g), .rst_n(rst_root_n), .test_mode(test_mode), .rst_sync_n(rst_half_n));
  reset_sync u_sync_qtr  (.clk(clk_qtr_g),  .rst_n(rst_root_n), .test_mode(test_mode), .rst_sync_n(rst_qtr_n));
  reset_sync u_sync_apb  (.clk(pclk_g),     .rst_n(presetn),    .test_mode(test_mode), .rst_sync_n(presetn_sync_n));

  // Core stays in reset until the last domain is released
  always_ff @(posedge clk_root_g or negedge rst_root_n)
    if (!rst_root_n) core_in_reset <= 1'b1;
    else             core_in_reset <= !(rst_half_n && rst_qtr_n);

endmodule
