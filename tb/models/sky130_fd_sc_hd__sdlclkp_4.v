// Behavioural model of the sky130_fd_sc_hd integrated clock gate for RTL simulation
module sky130_fd_sc_hd__sdlclkp_4 (
  output wire GCLK,
  input  wire SCE,
  input  wire GATE,
  input  wire CLK
);

  reg enable_latched;

  // Transparent while CLK is low
  /* verilator lint_off LATCH */
  always @(CLK or GATE or SCE)
    if (!CLK) enable_latched = GATE | SCE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
