// sky130_sram_1kbyte_1rw1r_8x1024_8 with active-high controls and registered read data
module sram_1024x8 (
  input  logic       clk_macro,
  input  logic       clk,

  input  logic       p0_en,
  input  logic       p0_we,
  input  logic [0:0] p0_mask,
  input  logic [9:0] p0_addr,
  input  logic [7:0] p0_wdata,
  output logic [7:0] p0_rdata,

  input  logic       p1_en,
  input  logic [9:0] p1_addr,
  output logic [7:0] p1_rdata
);

  logic [7:0] dout0, dout1;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk_macro),
    .csb0   (!p0_en),
    .web0   (!p0_we),
    .wmask0 (p0_mask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (dout0),
    .clk1   (clk_macro),
    .csb1   (!p1_en),
    .addr1  (p1_addr),
    .dout1  (dout1)
  );

  // Read data capture
  // The macro outputs are valid only from shortly after the falling edge to just
  // past the next rising edge, so they are registered at that rising edge.
  logic p0_read, p1_read;

  always_ff @(posedge clk) begin
    p0_read <= p0_en && !p0_we;
    p1_read <= p1_en;
    if (p0_read)
      p0_rdata <= dout0;
    if (p1_read)
      p1_rdata <= dout1;
  end

  // A port 1 read of the row that port 0 writes in the same cycle is undefined in the macro.
  always @(posedge clk)
    if (p0_en && p0_we && p1_en)
      assert (p0_addr != p1_addr) else $error("%m: port 1 read and port 0 write of row %0d in one cycle", p1_addr);

endmodule
