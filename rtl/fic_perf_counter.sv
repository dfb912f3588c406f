// 32-bit event counter, split so the carry into the upper bits is registered
module fic_perf_counter (
  input  logic clk,
  input  logic rst_n,

  input  logic clear,
  input  logic count,

  output logic [31:0] value
);

  logic [7:0]  low;
  logic [23:0] high;
  logic        low_full;

  assign value = {high, low};

  // low_full mirrors (low == 8'hFF), so the upper increment does not wait
  // for the lower carry chain
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      low <= '0;
      high <= '0;
      low_full <= 1'b0;
    end else if (clear) begin
      low <= '0;
      high <= '0;
      low_full <= 1'b0;
    end else if (count) begin
      low <= low + 8'd1;
      low_full <= (low == 8'hFE);
      if (low_full)
        high <= high + 24'd1;
    end

endmodule
