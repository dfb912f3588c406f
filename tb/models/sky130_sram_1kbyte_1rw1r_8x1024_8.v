// Silent simulation model of sky130_sram_1kbyte_1rw1r_8x1024_8, with the port timing of the kit's model
`timescale 1ns/1ps

module sky130_sram_1kbyte_1rw1r_8x1024_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0, csb0, web0, wmask0, addr0, din0, dout0,
  clk1, csb1, addr1, dout1
);

  parameter NUM_WMASKS = 1;
  parameter DATA_WIDTH = 8;
  parameter ADDR_WIDTH = 10;
  parameter RAM_DEPTH = 1 << ADDR_WIDTH;
  parameter DELAY = 3;
  parameter T_HOLD = 1;

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input                   clk0;
  input                   csb0;
  input                   web0;
  input  [NUM_WMASKS-1:0] wmask0;
  input  [ADDR_WIDTH-1:0] addr0;
  input  [DATA_WIDTH-1:0] din0;
  output [DATA_WIDTH-1:0] dout0;
  input                   clk1;
  input                   csb1;
  input  [ADDR_WIDTH-1:0] addr1;
  output [DATA_WIDTH-1:0] dout1;

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];
  reg [DATA_WIDTH-1:0] dout0;
  reg [DATA_WIDTH-1:0] dout1;

  // Input registers
  reg                  csb0_reg;
  reg                  web0_reg;
  reg [NUM_WMASKS-1:0] wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [DATA_WIDTH-1:0] din0_reg;
  reg                  csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;

  // A port's output goes unknown after the hold time only at an edge that starts one
  // of its reads, and otherwise keeps the data of its last read.
  always @(posedge clk0) begin
    csb0_reg   <= csb0;
    web0_reg   <= web0;
    wmask0_reg <= wmask0;
    addr0_reg  <= addr0;
    din0_reg   <= din0;
    if (!csb0 && web0)
      dout0 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
  end

  always @(posedge clk1) begin
    csb1_reg  <= csb1;
    addr1_reg <= addr1;
    if (!csb1)
      dout1 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
  end

  // Array access on the falling edge
  // A port 1 read of the address that port 0 writes at the same edge returns X. The
  // wrapper asserts that it never happens, so the model stays silent.
  integer byte_index;

  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg)
      for (byte_index = 0; byte_index < NUM_WMASKS; byte_index = byte_index + 1)
        if (wmask0_reg[byte_index])
          mem[addr0_reg][byte_index*(DATA_WIDTH/NUM_WMASKS) +: DATA_WIDTH/NUM_WMASKS]
            <= din0_reg[byte_index*(DATA_WIDTH/NUM_WMASKS) +: DATA_WIDTH/NUM_WMASKS];
    if (!csb0_reg && web0_reg)
      dout0 <= #(DELAY) mem[addr0_reg];
  end

  always @(negedge clk1) begin
    if (!csb1_reg) begin
      if (!csb0_reg && !web0_reg && addr0_reg == addr1_reg)
        dout1 <= #(DELAY) {DATA_WIDTH{1'bx}};
      else
        dout1 <= #(DELAY) mem[addr1_reg];
    end
  end

endmodule
