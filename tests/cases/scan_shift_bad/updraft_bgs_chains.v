// Stand-in for a stitched updraft_bgs netlist: the top ports, a test clock mux and eight short
// scan chains of 1 to 8 flops. Functional outputs are left undriven.
module updraft_bgs (
  input         clk_root,
  input         rst_n,
  input  [11:0] dfe_i,
  input  [11:0] dfe_q,
  input         dfe_valid,
  input         dfe_sync,
  input         gap_window,
  input         gap_ack,
  output        gap_retune,
  output [15:0] gap_freq,
  output [31:0] res_data,
  output        res_valid,
  input         res_ready,
  output        res_phase,
  input         pclk,
  input         presetn,
  input  [11:0] paddr,
  input         psel,
  input         penable,
  input         pwrite,
  input  [31:0] pwdata,
  output [31:0] prdata,
  output        pready,
  output        pslverr,
  input         scan_clk,
  input         test_mode,
  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  wire clk;
  wire [0:0] chain0_q;
  wire [1:0] chain1_q;
  wire [2:0] chain2_q;
  wire [3:0] chain3_q;
  wire [4:0] chain4_q;
  wire [5:0] chain5_q;
  wire [6:0] chain6_q;
  wire [7:0] chain7_q;

  sky130_fd_sc_hd__mux2_4 clock_mux (.A0(clk_root), .A1(scan_clk), .S(test_mode), .X(clk));

  // Chain 0
  sky130_fd_sc_hd__sdfxtp_1 chain0_0 (.CLK(clk), .D(dfe_i[0]), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0_q[0]));
  assign scan_out[0] = chain0_q[0];

  // Chain 1
  sky130_fd_sc_hd__sdfxtp_1 chain1_0 (.CLK(clk), .D(dfe_i[1]), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1_q[0]));
  sky130_fd_sc_hd__sdfxtp_1 chain1_1 (.CLK(clk), .D(dfe_i[2]), .SCD(chain1_q[0]), .SCE(scan_en), .Q(chain1_q[1]));
  assign scan_out[1] = chain1_q[1];

  // Chain 2
  sky130_fd_sc_hd__sdfxtp_1 chain2_0 (.CLK(clk), .D(dfe_i[2]), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain2_q[0]));
  sky130_fd_sc_hd__sdfxtp_1 chain2_1 (.CLK(clk), .D(dfe_i[3]), .SCD(chain2_q[0]), .SCE(scan_en), .Q(chain2_q[1]));
  sky130_fd_sc_hd__sdfxtp_1 chain2_2 (.CLK(clk), .D(dfe_i[4]), .SCD(chain2_q[1]), .SCE(scan_en), .Q(chain2_q[2]));
  assign scan_out[2] = chain2_q[2];

  // Chain 3
  sky130_fd_sc_hd__sdfxtp_1 chain3_0 (.CLK(clk), .D(dfe_i[3]), .SCD(scan_in[3]), .SCE(scan_en), .Q(chain3_q[0]));
  sky130_fd_sc_hd__sdfxtp_1 chain3_1 (.CLK(clk), .D(dfe_i[4]), .SCD(chain3_q[0]), .SCE(scan_en), .Q(chain3_q[1]));
  sky130_fd_sc_hd__sdfxtp_1 chain3_2 (.CLK(clk), .D(dfe_i[5]), .SCD(chain3_q[1]), .SCE(scan_en), .Q(chain3_q[2]));
  sky130_fd_sc_hd__sdfxtp_1 chain3_3 (.CLK(clk), .D(dfe_i[6]), .SCD(chain3_q[2]), .SCE(scan_en), .Q(chain3_q[3]));
  assign scan_out[3] = chain3_q[3];

  // Chain 4
  sky130_fd_sc_hd__sdfxtp_1 chain4_0 (.CLK(clk), .D(dfe_i[4]), .SCD(scan_in[4]), .SCE(scan_en), .Q(chain4_q[0]));
  sky130_fd_sc_hd__sdfxtp_1 chain4_1 (.CLK(clk), .D(dfe_i[5]), .SCD(chain4_q[0]), .SCE(scan_en), .Q(chain4_q[1]));
  sky130_fd_sc_hd__sdfxtp_1 chain4_2 (.CLK(clk), .D(dfe_i[6]), .SCD(chain4_q[1]), .SCE(scan_en), .Q(chain4_q[2]));
  sky130_fd_sc_hd__sdfxtp_1 chain4_3 (.CLK(clk), .D(dfe_i[7]), .SCD(chain4_q[2]), .SCE(scan_en), .Q(chain4_q[3]));
  sky130_fd_sc_hd__sdfxtp_1 chain4_4 (.CLK(clk), .D(dfe_i[8]), .SCD(chain4_q[3]), .SCE(scan_en), .Q(chain4_q[4]));
  assign scan_out[4] = chain4_q[4];

  // Chain 5
  sky130_fd_sc_hd__sdfxtp_1 chain5_0 (.CLK(clk), .D(dfe_i[5]), .SCD(scan_in[5]), .SCE(scan_en), .Q(chain5_q[0]));
  sky130_fd_sc_hd__sdfxtp_1 chain5_1 (.CLK(clk), .D(dfe_i[6]), .SCD(chain5_q[0]), .SCE(scan_en), .Q(chain5_q[1]));
  sky130_fd_sc_hd__sdfxtp_1 chain5_2 (.CLK(clk), .D(dfe_i[7]), .SCD(chain5_q[1]), .SCE(scan_en), .Q(chain5_q[2]));
  sky130_fd_sc_hd__sdfxtp_1 chain5_3 (.CLK(clk), .D(dfe_i[8]), .SCD(chain5_q[2]), .SCE(scan_en), .Q(chain5_q[3]));
  sky130_fd_sc_hd__sdfxtp_1 chain5_4 (.CLK(clk), .D(dfe_i[9]), .SCD(chain5_q[3]), .SCE(scan_en), .Q(chain5_q[4]));
  sky130_fd_sc_hd__sdfxtp_1 chain5_5 (.CLK(clk), .D(dfe_i[10]), .SCD(chain5_q[4]), .SCE(scan_en), .Q(chain5_q[5]));
  assign scan_out[5] = chain5_q[5];

  // Chain 6
  sky130_fd_sc_hd__sdfxtp_1 chain6_0 (.CLK(clk), .D(dfe_i[6]), .SCD(scan_in[6]), .SCE(scan_en), .Q(chain6_q[0]));
  sky130_fd_sc_hd__sdfxtp_1 chain6_1 (.CLK(clk), .D(dfe_i[7]), .SCD(chain6_q[0]), .SCE(scan_en), .Q(chain6_q[1]));
  sky130_fd_sc_hd__sdfxtp_1 chain6_2 (.CLK(clk), .D(dfe_i[8]), .SCD(chain6_q[1]), .SCE(scan_en), .Q(chain6_q[2]));
  sky130_fd_sc_hd__sdfxtp_1 chain6_3 (.CLK(clk), .D(dfe_i[9]), .SCD(chain6_q[2]), .SCE(scan_en), .Q(chain6_q[3]));
  sky130_fd_sc_hd__sdfxtp_1 chain6_4 (.CLK(clk), .D(dfe_i[10]), .SCD(chain6_q[3]), .SCE(scan_en), .Q(chain6_q[4]));
  sky130_fd_sc_hd__sdfxtp_1 chain6_5 (.CLK(clk), .D(dfe_i[11]), .SCD(chain6_q[4]), .SCE(scan_en), .Q(chain6_q[5]));
  sky130_fd_sc_hd__sdfxtp_1 chain6_6 (.CLK(clk), .D(dfe_i[0]), .SCD(chain6_q[5]), .SCE(scan_en), .Q(chain6_q[6]));
  assign scan_out[6] = chain6_q[6];

  // Chain 7
  sky130_fd_sc_hd__sdfxtp_1 chain7_0 (.CLK(clk), .D(dfe_i[7]), .SCD(scan_in[7]), .SCE(scan_en), .Q(chain7_q[0]));
  sky130_fd_sc_hd__sdfxtp_1 chain7_1 (.CLK(clk), .D(dfe_i[8]), .SCD(chain7_q[0]), .SCE(scan_en), .Q(chain7_q[1]));
  sky130_fd_sc_hd__sdfxtp_1 chain7_2 (.CLK(clk), .D(dfe_i[9]), .SCD(chain7_q[1]), .SCE(scan_en), .Q(chain7_q[2]));
  sky130_fd_sc_hd__sdfxtp_1 chain7_3 (.CLK(clk), .D(dfe_i[10]), .SCD(chain7_q[2]), .SCE(scan_en), .Q(chain7_q[3]));
  sky130_fd_sc_hd__sdfxtp_1 chain7_4 (.CLK(clk), .D(dfe_i[11]), .SCD(chain7_q[3]), .SCE(scan_en), .Q(chain7_q[4]));
  sky130_fd_sc_hd__sdfxtp_1 chain7_5 (.CLK(clk), .D(dfe_i[0]), .SCD(chain7_q[4]), .SCE(scan_en), .Q(chain7_q[5]));
  sky130_fd_sc_hd__sdfxtp_1 chain7_6 (.CLK(clk), .D(dfe_i[1]), .SCD(chain7_q[5]), .SCE(scan_en), .Q(chain7_q[6]));
  sky130_fd_sc_hd__sdfxtp_1 chain7_7 (.CLK(clk), .D(dfe_i[2]), .SCD(chain7_q[6]), .SCE(scan_en), .Q(chain7_q[7]));
  assign scan_out[7] = chain7_q[7];

endmodule
