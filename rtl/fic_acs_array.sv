// Add-compare-select array of the 64-state Viterbi decoder, updating
// ACS_UNITS states per clk_acs edge and so taking 64/ACS_UNITS edges per
// trellis step. Path metrics wrap modulo 2^METRIC_WIDTH and are compared by
// the sign of their difference. With fewer than 64 units the metrics form a
// queue of chunks that moves up one chunk per edge, with the front chunk read
// and the new metrics entering at the back, so neither a read mux nor a
// second metric bank is needed.
module fic_acs_array
  import fic_pkg::*;
#(
  parameter int ACS_UNITS = 64,
  localparam int CHUNKS = 64 / ACS_UNITS,
  localparam int CHUNK_BITS = (CHUNKS > 1) ? $clog2(CHUNKS) : 1,
  localparam int BUTTERFLIES = ACS_UNITS / 2
) (
  input  logic clk,

  input  logic [7:0][BRANCH_WIDTH-1:0] branch_metric,
  input  logic [CHUNK_BITS-1:0]        chunk,
  input  logic                         force_zero,

  output logic [BUTTERFLIES-1:0] decision_low,
  output logic [BUTTERFLIES-1:0] decision_high
);

  if (ACS_UNITS != 16 && ACS_UNITS != 32 && ACS_UNITS != 64) begin : g_check
    $error("fic_acs_array: ACS_UNITS must be 16, 32 or 64");
  end

  typedef logic [ACS_UNITS-1:0][METRIC_WIDTH-1:0] chunk_t;

  // slot 0 holds the chunk read in this cycle
  chunk_t slot [CHUNKS];
  chunk_t old_metric;

  assign old_metric = slot[0];

  // butterflies
  logic [BUTTERFLIES-1:0][METRIC_WIDTH-1:0] new_low;
  logic [BUTTERFLIES-1:0][METRIC_WIDTH-1:0] new_high;
  logic [BUTTERFLIES-1:0] select_low;
  logic [BUTTERFLIES-1:0] select_high;

  for (genvar butterfly = 0; butterfly < BUTTERFLIES; butterfly++) begin : g_butterfly
    logic [4:0] state_index;
    logic [2:0] pattern;
    logic [METRIC_WIDTH-1:0] metric_plain;
    logic [METRIC_WIDTH-1:0] metric_inverse;
    logic [METRIC_WIDTH-1:0] even_low, odd_low, even_high, odd_high;
    logic [METRIC_WIDTH-1:0] difference_low, difference_high;

    if (CHUNKS > 1) begin : g_chunked
      assign state_index = 5'(int'(chunk) * BUTTERFLIES + butterfly);
    end else begin : g_full
      assign state_index = 5'(butterfly);
    end

    assign pattern = branch_pattern(state_index);
    assign metric_plain = METRIC_WIDTH'(branch_metric[pattern]);
    assign metric_inverse = METRIC_WIDTH'(branch_metric[~pattern]);

    // new state j takes input 0, new state j+32 input 1
    assign even_low = old_metric[2*butterfly] + metric_plain;
    assign odd_low = old_metric[2*butterfly+1] + metric_inverse;
    assign even_high = old_metric[2*butterfly] + metric_inverse;
    assign odd_high = old_metric[2*butterfly+1] + metric_plain;

    assign difference_low = odd_low - even_low;
    assign difference_high = odd_high - even_high;

    // Forcing the even predecessor for the first steps of a block makes
    // every survivor start in state 0 without resetting the metrics.
    assign select_low[butterfly] = difference_low[METRIC_WIDTH-1] && !force_zero;
    assign select_high[butterfly] = difference_high[METRIC_WIDTH-1] && !force_zero;

    assign new_low[butterfly] = select_low[butterfly] ? odd_low : even_low;
    assign new_high[butterfly] = select_high[butterfly] ? odd_high : even_high;
  end

  always_ff @(posedge clk) begin
    decision_low <= select_low;
    decision_high <= select_high;
  end

  // metric update
  if (CHUNKS == 1) begin : g_update_full
    // a single chunk, so chunk is always 0
    logic unused_chunk;
    assign unused_chunk = chunk[0];

    always_ff @(posedge clk)
      slot[0] <= {new_high, new_low};
  end else if (CHUNKS == 2) begin : g_update_two
    // chunk 0 leaves its outputs in slot 1, chunk 1 completes them
    always_ff @(posedge clk) begin
      slot[0] <= chunk[0] ? {new_low, slot[1][BUTTERFLIES-1:0]} : slot[1];
      slot[1] <= {new_high, chunk[0] ? slot[1][ACS_UNITS-1:BUTTERFLIES] : new_low};
    end
  end else begin : g_update_four
    // Slot 3 takes the outputs of an even chunk. The odd chunk after it
    // completes new chunks m and m+2, and they end up in order after chunk 3.
    always_ff @(posedge clk) begin
      slot[0] <= slot[1];
      slot[1] <= (chunk == 2'd3) ? {new_low, slot[3][BUTTERFLIES-1:0]} : slot[2];
      slot[2] <= (chunk == 2'd1) ? {new_low, slot[3][BUTTERFLIES-1:0]}
               : (chunk == 2'd3) ? slot[2] : slot[3];
      slot[3] <= {new_high, chunk[0] ? slot[3][ACS_UNITS-1:BUTTERFLIES] : new_low};
    end
  end

endmodule
