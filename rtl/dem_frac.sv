// Fraction 2^16 * numerator / denominator by restoring division for numerators not
// above the denominator. Each quotient bit takes two cycles, the trial subtraction in
// the first and the choice in the second, to keep the 31-bit subtractor alone in its
// cycle. The result saturates at 0xffff, and a zero denominator also gives 0xffff.
module dem_frac (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [29:0] numerator,
  input  logic [29:0] denominator,
  output logic        busy,
  output logic [15:0] quotient
);

  logic [5:0]  step;
  logic [30:0] remainder;
  logic [29:0] divisor;
  logic [31:0] difference;
  logic [16:0] bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      step <= step + 6'd1;
      if (step == 6'd33)
        busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {1'b0, numerator};
      divisor   <= denominator;
      bits      <= '0;
    end else if (busy && !step[0]) begin
      difference <= {1'b0, remainder} - {2'b00, divisor};
    end else if (busy) begin
      remainder <= (difference[31] ? remainder : difference[30:0]) << 1;
      bits      <= {bits[15:0], !difference[31]};
    end
  end

  assign quotient = bits[16] ? 16'hffff : bits[15:0];

endmodule
