// Trellis step sequencing, ACS clock enable and survivor hand-over
module fic_acs_ctrl
  import fic_pkg::*;
#(
  parameter int ACS_UNITS = 64,
  localparam int CHUNKS = 64 / ACS_UNITS,
  localparam int CHUNK_BITS = (CHUNKS > 1) ? $clog2(CHUNKS) : 1
) (
  input  logic clk_half,
  input  logic clk_acs,
  input  logic rst_half_n,

  input  logic       restart,
  input  logic       run,
  input  logic [1:0] frame_tag,

  input  logic                  metric_valid,
  output logic                  metric_consume,
  input  logic [STEP_WIDTH-1:0] step_limit,

  output logic                  acs_clk_en,
  output logic [CHUNK_BITS-1:0] chunk,
  output logic                  force_zero,

  // survivor word hand-over, clk_acs registers
  output logic                  survivor_toggle,
  output logic [1:0]            survivor_tag,
  output logic [STEP_WIDTH-1:0] survivor_step,
  output logic [CHUNK_BITS-1:0] survivor_chunk
);

  logic [STEP_WIDTH-1:0] step;
  logic [9:0]            block_step;
  logic                  last_chunk;

  assign last_chunk = (chunk == CHUNK_BITS'(CHUNKS - 1));

  // The survivor banks hold four segments of 64 steps. A step may only be
  // written once the traceback has released the row it overwrites.
  assign acs_clk_en = run && metric_valid && (step < step_limit);
  assign metric_consume = acs_clk_en && last_chunk;
  assign force_zero = (block_step < 10'(FORCED_STEPS));

  always_ff @(posedge clk_half or negedge rst_half_n)
    if (!rst_half_n) begin
      step <= '0;
      block_step <= '0;
      chunk <= '0;
    end else if (restart) begin
      step <= '0;
      block_step <= '0;
      chunk <= '0;
    end else if (acs_clk_en) begin
      chunk <= last_chunk ? '0 : chunk + CHUNK_BITS'(1);
      if (last_chunk) begin
        step <= step + STEP_WIDTH'(1);
        block_step <= (block_step == 10'(BLOCK_STEPS - 1)) ? '0 : block_step + 10'd1;
      end
    end

  // hand-over
  always_ff @(posedge clk_acs or negedge rst_half_n)
    if (!rst_half_n)
      survivor_toggle <= 1'b0;
    else
      survivor_toggle <= !survivor_toggle;

  always_ff @(posedge clk_acs) begin
    survivor_tag <= frame_tag;
    survivor_step <= step;
    survivor_chunk <= chunk;
  end

endmodule
