// Behavioural model of the sky130_fd_sc_hd 2:1 multiplexer for RTL simulation
module sky130_fd_sc_hd__mux2_4 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);

  assign X = S ? A1 : A0;

endmodule
