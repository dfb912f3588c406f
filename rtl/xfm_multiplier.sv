// Radix-4 Booth multiplier for one butterfly product, left in carry-save form.
// The twiddle operand arrives recoded as nine digits, each {negate, two, one}.
// Every row has its sign bit inverted and one constant takes the borrowed 2^(width-1)
// terms back, so no row is sign-extended, and five levels of 3:2 compressors leave a
// sum and a carry word whose total, modulo 2^34, is the product.
module xfm_multiplier #(
  parameter int WIDTH = 17
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] multiplicand,
  input  logic [8:0][2:0]         digits,
  output logic [33:0]             product_sum,
  output logic [33:0]             product_carry
);

  localparam int ROW_WIDTH = WIDTH + 1;

  function automatic logic [33:0] sign_correction();
    logic [33:0] total = '0;
    for (int row = 0; row < 9; row++)
      total = total - (34'd1 << (ROW_WIDTH - 1 + 2 * row));
    return total;
  endfunction

  localparam logic [33:0] CORRECTION = sign_correction();

  // Partial-product rows
  // The +1 that completes a negated row goes into the free low bits of the next row.
  logic [ROW_WIDTH-1:0] extended;
  logic [9:0][33:0]     rows;

  assign extended = ROW_WIDTH'(multiplicand);

  for (genvar row = 0; row < 9; row++) begin : g_row
    logic                 negate, two, one;
    logic [ROW_WIDTH-1:0] magnitude, signed_row;
    logic [33:0]          placed;

    assign {negate, two, one} = digits[row];
    assign magnitude  = one ? extended : two ? {extended[ROW_WIDTH-2:0], 1'b0} : '0;
    assign signed_row = magnitude ^ {ROW_WIDTH{negate}};
    assign placed     = 34'({!signed_row[ROW_WIDTH-1], signed_row[ROW_WIDTH-2:0]}) << (2 * row);

    if (row == 0) begin : g_first
      assign rows[row] = placed;
    end else begin : g_next
      assign rows[row] = placed | (34'(digits[row-1][2]) << (2 * row - 2));
    end
  end

  assign rows[9] = CORRECTION | (34'(digits[8][2]) << 16);

  // Compressor tree
  function automatic logic [1:0][33:0] compress(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  logic [1:0][33:0] level1_a, level1_b, level1_c, level2_a, level2_b, level3, level4, level5;

  assign level1_a = compress(rows[0], rows[1], rows[2]);
  assign level1_b = compress(rows[3], rows[4], rows[5]);
  assign level1_c = compress(rows[6], rows[7], rows[8]);
  assign level2_a = compress(level1_a[0], level1_a[1], level1_b[0]);
  assign level2_b = compress(level1_b[1], level1_c[0], level1_c[1]);
  assign level3   = compress(level2_a[0], level2_a[1], level2_b[0]);
  assign level4   = compress(level3[0], level3[1], level2_b[1]);
  assign level5   = compress(level4[0], level4[1], rows[9]);

  always_ff @(posedge clk) begin
    product_sum   <= level5[0];
    product_carry <= level5[1];
  end

endmodule
