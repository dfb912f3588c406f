// Depuncturing of the FIC blocks (PI 16, PI 15, tail vector)
module fic_depuncture
  import fic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic restart,
  input  logic run,

  input  logic [4:0]                 fifo_level,
  input  logic [2:0][SOFT_WIDTH-1:0] fifo_data,
  output logic [1:0]                 fifo_read_count,

  output logic                       step_valid,
  output logic [2:0][SOFT_WIDTH-1:0] step_soft,
  input  logic                       step_ready,
  output logic                       waiting
);

  logic [9:0] block_step;
  logic [1:0] block;
  logic       finished;

  // Every FIC vector punctures x3, and PI 15 and the tail vector also drop x2
  // once per group of eight steps or on every tail step.
  logic short_step;
  assign short_step = (block_step >= 10'(DATA_STEPS))
                   || (block_step >= 10'(PI15_FIRST_STEP) && block_step[2:0] == 3'd7);

  logic [2:0] needed;
  logic       want;
  logic       take;
  assign needed = short_step ? 3'd2 : 3'd3;
  assign want = run && !finished && (!step_valid || step_ready);
  assign take = want && (fifo_level >= 5'(needed));
  assign waiting = want && !take;
  assign fifo_read_count = take ? needed[1:0] : 2'd0;

  // step counters
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      block_step <= '0;
      block <= '0;
      finished <= 1'b0;
    end else if (restart) begin
      block_step <= '0;
      block <= '0;
      finished <= 1'b0;
    end else if (take) begin
      if (block_step == 10'(BLOCK_STEPS - 1)) begin
        block_step <= '0;
        block <= block + 2'd1;
        if (block == 2'(FRAME_BLOCKS - 1))
          finished <= 1'b1;
      end else begin
        block_step <= block_step + 10'd1;
      end
    end

  // step register
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      step_valid <= 1'b0;
    else if (restart)
      step_valid <= 1'b0;
    else if (take)
      step_valid <= 1'b1;
    else if (step_ready)
      step_valid <= 1'b0;

  always_ff @(posedge clk)
    if (take) begin
      step_soft[0] <= fifo_data[0];
      step_soft[1] <= fifo_data[1];
      step_soft[2] <= short_step ? '0 : fifo_data[2];
    end

endmodule
