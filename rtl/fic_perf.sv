// Decoder performance counters on clk_root
module fic_perf (
  input  logic clk,
  input  logic rst_n,

  input  logic perf_clear,

  // clk_half registers: the toggle flips every half cycle, the flags describe
  // the half cycle before it
  input  logic half_toggle,
  input  logic half_busy,
  input  logic half_starve,
  input  logic decoded_bit,

  output logic [31:0] viterbi_busy,
  output logic [31:0] viterbi_bits,
  output logic [31:0] viterbi_starve
);

  logic seen_toggle;
  logic half_tick;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      seen_toggle <= 1'b0;
    else
      seen_toggle <= half_toggle;

  assign half_tick = (half_toggle != seen_toggle);

  fic_perf_counter u_busy (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (perf_clear),
    .count (half_tick && half_busy),
    .value (viterbi_busy)
  );

  fic_perf_counter u_bits (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (perf_clear),
    .count (decoded_bit),
    .value (viterbi_bits)
  );

  fic_perf_counter u_starve (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (perf_clear),
    .count (half_tick && half_starve),
    .value (viterbi_starve)
  );

endmodule
