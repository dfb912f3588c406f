// Survivor bank writes, one per ACS edge, issued on clk_root
module fic_survivor_writer
  import fic_pkg::*;
#(
  parameter int ACS_UNITS = 64,
  localparam int CHUNKS = 64 / ACS_UNITS,
  localparam int CHUNK_BITS = (CHUNKS > 1) ? $clog2(CHUNKS) : 1,
  localparam int BUTTERFLIES = ACS_UNITS / 2
) (
  input  logic clk,
  input  logic rst_n,

  input  logic       restart,
  input  logic [1:0] frame_tag,

  // clk_acs registers
  input  logic                   survivor_toggle,
  input  logic [1:0]             survivor_tag,
  input  logic [STEP_WIDTH-1:0]  survivor_step,
  input  logic [CHUNK_BITS-1:0]  survivor_chunk,
  input  logic [BUTTERFLIES-1:0] decision_low,
  input  logic [BUTTERFLIES-1:0] decision_high,

  output logic [STEP_WIDTH-1:0] steps_written,

  output logic        surv0_p0_en,
  output logic        surv0_p0_we,
  output logic [3:0]  surv0_p0_mask,
  output logic [7:0]  surv0_p0_addr,
  output logic [31:0] surv0_p0_wdata,
  output logic        surv1_p0_en,
  output logic        surv1_p0_we,
  output logic [3:0]  surv1_p0_mask,
  output logic [7:0]  surv1_p0_addr,
  output logic [31:0] surv1_p0_wdata
);

  // A clk_acs edge flips the toggle. The word behind it stays put for at
  // least two root cycles, and the write is issued in the first of them.
  logic seen_toggle;
  logic write;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      seen_toggle <= 1'b0;
    else
      seen_toggle <= survivor_toggle;

  assign write = (survivor_toggle != seen_toggle) && (survivor_tag == frame_tag);

  // byte lanes of this chunk
  logic [3:0] mask;

  if (CHUNKS == 1) begin : g_mask_full
    assign mask = 4'b1111;
  end else if (CHUNKS == 2) begin : g_mask_half
    assign mask = survivor_chunk[0] ? 4'b1100 : 4'b0011;
  end else begin : g_mask_byte
    assign mask = 4'b0001 << survivor_chunk;
  end

  assign surv0_p0_en = write;
  assign surv0_p0_we = write;
  assign surv0_p0_mask = mask;
  assign surv0_p0_addr = survivor_step[7:0];
  assign surv0_p0_wdata = {CHUNKS{decision_low}};

  assign surv1_p0_en = write;
  assign surv1_p0_we = write;
  assign surv1_p0_mask = mask;
  assign surv1_p0_addr = survivor_step[7:0];
  assign surv1_p0_wdata = {CHUNKS{decision_high}};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      steps_written <= '0;
    else if (restart)
      steps_written <= '0;
    else if (write && survivor_chunk == CHUNK_BITS'(CHUNKS - 1))
      steps_written <= survivor_step + STEP_WIDTH'(1);

endmodule
