// Frequency de-interleaving order for mode I, as in section 14.6 of Radio Broadcasting
// Systems; Digital Audio Broadcasting (DAB) to mobile, portable and fixed receivers.
// Two steps of PI(i) = 13 PI(i-1) + 511 mod 2048 are taken a cycle, and the values kept
// (256..1792 except 1024) enter a six-entry queue as carrier numbers PI - 1024, from
// which the consumer takes up to two a cycle.
module dem_walk (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            restart,
  input  logic [1:0]      take,
  output logic [2:0]      available,
  output logic [1:0][10:0] head
);

  localparam int DEPTH = 6;

  // Two steps at once: PI(i+2) = 169 PI(i) + 1010 mod 2048
  function automatic logic [10:0] advance(input logic [10:0] value);
    return (value << 7) + (value << 5) + (value << 3) + value + 11'd1010;
  endfunction

  function automatic logic kept(input logic [10:0] value);
    return value >= 11'd256 && value <= 11'd1792 && value != 11'd1024;
  endfunction

  logic [10:0] even_value, odd_value;
  logic [9:0]  steps;
  logic        walking;
  logic [10:0] entry [DEPTH];
  logic [2:0]  count;

  assign available = count;
  assign head[0] = entry[0];
  assign head[1] = entry[1];

  // Step only while two free entries are certain
  logic       stepping;
  logic [1:0] pushes;
  assign stepping = walking && count <= 3'd4;
  assign pushes = stepping ? 2'(kept(even_value)) + 2'(kept(odd_value)) : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking    <= 1'b0;
      steps      <= '0;
      even_value <= '0;
      odd_value  <= '0;
      count      <= '0;
    end else if (restart) begin
      walking    <= 1'b1;
      steps      <= '0;
      even_value <= 11'd0;
      odd_value  <= 11'd511;
      count      <= '0;
    end else begin
      if (stepping) begin
        even_value <= advance(even_value);
        odd_value  <= advance(odd_value);
        steps      <= steps + 10'd1;
        if (steps == 10'd1023)
          walking <= 1'b0;
      end
      count <= count - 3'(take) + 3'(pushes);
    end
  end

  // Queue: drop the entries taken, append the kept values as carrier numbers
  logic [10:0] entry_next [DEPTH];

  always_comb begin
    logic [2:0] fill;
    for (int position = 0; position < DEPTH; position++)
      entry_next[position] = (position + int'(take) < DEPTH) ? entry[position + int'(take)] : entry[position];
    fill = count - 3'(take);
    if (stepping && kept(even_value)) begin
      entry_next[fill] = even_value ^ 11'h400;
      fill = fill + 3'd1;
    end
    if (stepping && kept(odd_value))
      entry_next[fill] = odd_value ^ 11'h400;
  end

  always_ff @(posedge clk)
    for (int position = 0; position < DEPTH; position++)
      entry[position] <= entry_next[position];

  // verilator lint_off SYNCASYNCNET
  always @(posedge clk)
    if (rst_n && !restart)
      assert (3'(take) <= count) else $error("dem_walk: took %0d of %0d entries", take, count);
  // verilator lint_on SYNCASYNCNET

endmodule
