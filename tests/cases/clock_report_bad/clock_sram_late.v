// Block clocked like updraft_bgs, whose SRAM clock passes six extra buffers, so the clk_root domain spans about 1 ns
module clock_sram_late (
  input  clk_root,
  input  scan_clk,
  input  test_mode,
  input  din,
  output dout
);

  wire high;
  wire low;
  wire clk_mux_out;
  wire clk_root_g;
  wire clk_root_sram;
  wire clk_half_g;
  wire clk_qtr_g;
  wire [5:0] clk_sram_delayed;
  wire root_a_q;
  wire half_a_q;
  wire half_b_q;
  wire qtr_a_q;

  sky130_fd_sc_hd__conb_1 tie (.HI(high), .LO(low));

  // Clock mux and gates
  sky130_fd_sc_hd__mux2_4 root_mux (.A0(clk_root), .A1(scan_clk), .S(test_mode), .X(clk_mux_out));
  sky130_fd_sc_hd__sdlclkp_4 gate_root (.CLK(clk_mux_out), .GATE(high), .SCE(test_mode), .GCLK(clk_root_g));
  sky130_fd_sc_hd__sdlclkp_4 gate_root_sram (.CLK(clk_mux_out), .GATE(high), .SCE(test_mode), .GCLK(clk_root_sram));
  sky130_fd_sc_hd__sdlclkp_4 gate_half (.CLK(clk_mux_out), .GATE(high), .SCE(test_mode), .GCLK(clk_half_g));
  sky130_fd_sc_hd__sdlclkp_4 gate_qtr (.CLK(clk_mux_out), .GATE(high), .SCE(test_mode), .GCLK(clk_qtr_g));

  // Planted fault
  sky130_fd_sc_hd__clkbuf_1 delay_0 (.A(clk_root_sram),       .X(clk_sram_delayed[0]));
  sky130_fd_sc_hd__clkbuf_1 delay_1 (.A(clk_sram_delayed[0]), .X(clk_sram_delayed[1]));
  sky130_fd_sc_hd__clkbuf_1 delay_2 (.A(clk_sram_delayed[1]), .X(clk_sram_delayed[2]));
  sky130_fd_sc_hd__clkbuf_1 delay_3 (.A(clk_sram_delayed[2]), .X(clk_sram_delayed[3]));
  sky130_fd_sc_hd__clkbuf_1 delay_4 (.A(clk_sram_delayed[3]), .X(clk_sram_delayed[4]));
  sky130_fd_sc_hd__clkbuf_8 delay_5 (.A(clk_sram_delayed[4]), .X(clk_sram_delayed[5]));

  // Registers: root to half and back
  sky130_fd_sc_hd__dfxtp_1 root_a (.CLK(clk_root_g),          .D(din),      .Q(root_a_q));
  sky130_fd_sc_hd__dfxtp_1 half_a (.CLK(clk_half_g),          .D(root_a_q), .Q(half_a_q));
  sky130_fd_sc_hd__dfxtp_1 half_b (.CLK(clk_half_g),          .D(half_a_q), .Q(half_b_q));
  sky130_fd_sc_hd__dfxtp_1 qtr_a  (.CLK(clk_qtr_g),           .D(root_a_q), .Q(qtr_a_q));
  sky130_fd_sc_hd__dfxtp_1 root_b (.CLK(clk_root_g),          .D(half_b_q), .Q(dout));

  // Macro on its own gate
  sky130_sram_1kbyte_1rw1r_8x1024_8 sram (
    .clk0   (clk_sram_delayed[5]),
    .csb0   (root_a_q),
    .web0   (high),
    .wmask0 (high),
    .addr0  ({low, low, low, low, low, low, low, low, low, low}),
    .din0   ({low, low, low, low, low, low, low, low}),
    .dout0  (),
    .clk1   (clk_sram_delayed[5]),
    .csb1   (high),
    .addr1  ({low, low, low, low, low, low, low, low, low, low}),
    .dout1  ()
  );

endmodule
