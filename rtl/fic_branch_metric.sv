// Branch metrics of one trellis step for the eight output patterns
module fic_branch_metric
  import fic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic restart,

  input  logic                       step_valid,
  input  logic [2:0][SOFT_WIDTH-1:0] step_soft,
  output logic                       step_ready,

  output logic                         metric_valid,
  output logic [7:0][BRANCH_WIDTH-1:0] metric,
  input  logic                         metric_consume
);

  // Cost of a coded bit is the soft magnitude when the hypothesis disagrees
  // with the sign, else zero. An erased bit (0) costs nothing either way.
  logic [2:0][2:0] cost_zero;
  logic [2:0][2:0] cost_one;

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_cost
    logic [SOFT_WIDTH-1:0] value;
    logic [SOFT_WIDTH-1:0] magnitude;
    logic [2:0]            cost;
    assign value = step_soft[bit_index];
    assign magnitude = value[SOFT_WIDTH-1] ? -value : value;
    // -8 is outside the soft range, clamp it to 7
    assign cost = magnitude[SOFT_WIDTH-1] ? 3'd7 : magnitude[2:0];
    assign cost_zero[bit_index] = value[SOFT_WIDTH-1] ? cost : 3'd0;
    assign cost_one[bit_index] = value[SOFT_WIDTH-1] ? 3'd0 : cost;
  end

  logic [7:0][BRANCH_WIDTH-1:0] metric_next;

  for (genvar pattern = 0; pattern < 8; pattern++) begin : g_pattern
    assign metric_next[pattern] = BRANCH_WIDTH'(pattern[0] ? cost_one[0] : cost_zero[0])
                                + BRANCH_WIDTH'(pattern[1] ? cost_one[1] : cost_zero[1])
                                + BRANCH_WIDTH'(pattern[2] ? cost_one[2] : cost_zero[2]);
  end

  logic load;
  assign step_ready = !metric_valid || metric_consume;
  assign load = step_valid && step_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      metric_valid <= 1'b0;
    else if (restart)
      metric_valid <= 1'b0;
    else if (load)
      metric_valid <= 1'b1;
    else if (metric_consume)
      metric_valid <= 1'b0;

  always_ff @(posedge clk)
    if (load)
      metric <= metric_next;

endmodule
