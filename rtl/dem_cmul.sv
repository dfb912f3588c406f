// Two complex multipliers a * conj(b), results three cycles after the operands.
// Each 12 x 8 product is split on the upper and lower nibble of b: the first stage holds
// eight 12 x 4 products of four partial-product rows each, the second adds them in
// pairs, and the third joins the upper and lower halves.
module dem_cmul (
  input  logic             clk,

  input  logic [1:0][11:0] a_re,
  input  logic [1:0][11:0] a_im,
  input  logic [1:0][7:0]  b_re,
  input  logic [1:0][7:0]  b_im,

  output logic [1:0][20:0] p_re,
  output logic [1:0][20:0] p_im
);

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [11:0] ar, ai;
    logic signed [3:0]  br_upper, bi_upper;
    logic signed [4:0]  br_lower, bi_lower;
    logic signed [15:0] rr_upper, ii_upper, ir_upper, ri_upper;
    logic signed [15:0] rr_lower, ii_lower, ir_lower, ri_lower;
    logic signed [15:0] rr_upper_q, ii_upper_q, ir_upper_q, ri_upper_q;
    logic signed [15:0] rr_lower_q, ii_lower_q, ir_lower_q, ri_lower_q;
    logic signed [16:0] re_upper, re_lower, im_upper, im_lower;

    assign ar = a_re[lane];
    assign ai = a_im[lane];
    assign br_upper = b_re[lane][7:4];
    assign bi_upper = b_im[lane][7:4];
    assign br_lower = {1'b0, b_re[lane][3:0]};
    assign bi_lower = {1'b0, b_im[lane][3:0]};

    // Partial products
    assign rr_upper = ar * br_upper;
    assign ii_upper = ai * bi_upper;
    assign ir_upper = ai * br_upper;
    assign ri_upper = ar * bi_upper;
    assign rr_lower = ar * br_lower;
    assign ii_lower = ai * bi_lower;
    assign ir_lower = ai * br_lower;
    assign ri_lower = ar * bi_lower;

    always_ff @(posedge clk) begin
      rr_upper_q <= rr_upper;
      ii_upper_q <= ii_upper;
      ir_upper_q <= ir_upper;
      ri_upper_q <= ri_upper;
      rr_lower_q <= rr_lower;
      ii_lower_q <= ii_lower;
      ir_lower_q <= ir_lower;
      ri_lower_q <= ri_lower;
    end

    // Recombination
    always_ff @(posedge clk) begin
      re_upper <= 17'(rr_upper_q) + 17'(ii_upper_q);
      re_lower <= 17'(rr_lower_q) + 17'(ii_lower_q);
      im_upper <= 17'(ir_upper_q) - 17'(ri_upper_q);
      im_lower <= 17'(ir_lower_q) - 17'(ri_lower_q);
    end

    always_ff @(posedge clk) begin
      p_re[lane] <= (21'(re_upper) <<< 4) + 21'(re_lower);
      p_im[lane] <= (21'(im_upper) <<< 4) + 21'(im_lower);
    end
  end

endmodule
