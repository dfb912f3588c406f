// Null detector on the power of the 2.048 Msps samples. A short average (time
// constant 32 samples, as noisy as a 64-sample window) is compared with a long
// average (time constant 2048 samples). The signal is quiet while the short
// average is below 1/8 of the long one, and the long average is frozen then.
// A quiet stretch of 2048 to 3071 samples is a null, and the sample that ends
// it is flagged. Only samples compared while capture listens for a null count:
// the quiet run is cleared at every quarter-rate edge at which listen is low.

module cap_null_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [17:0] power,
  input  logic        power_valid,
  input  logic        listen,
  output logic        null_end,
  output logic        sample_toggle
);

  localparam logic [1:0] UPDATE_SHORT = 2'd0;
  localparam logic [1:0] UPDATE_LONG  = 2'd1;
  localparam logic [1:0] COMPARE      = 2'd2;
  localparam logic [1:0] WAIT         = 2'd3;

  // Both averages share one adder in the two cycles that follow power_valid,
  // and the third cycle hands the result to the root domain by toggling
  // sample_toggle. Each average is scaled by its time constant.
  logic [22:0] short_sum;
  logic [28:0] long_sum;
  logic [28:0] average, decay, updated;
  logic [1:0]  cycle;
  logic        quiet, below, hold;
  logic [11:0] quiet_run;

  assign average = cycle == UPDATE_SHORT ? 29'(short_sum) : long_sum;
  assign decay   = cycle == UPDATE_SHORT ? 29'(short_sum >> 5) : long_sum >> 11;
  assign updated = average + 29'(power) - decay;
  assign below   = short_sum < 23'(long_sum >> 9);

  // A quiet stretch longer than any null is a drop in level, so the long
  // average tracks it again instead of staying frozen.
  assign hold = quiet && quiet_run[11:10] != 2'b11;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) cycle <= WAIT;
    else if (power_valid) cycle <= UPDATE_SHORT;
    else if (cycle != WAIT) cycle <= cycle + 2'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      short_sum     <= '0;
      long_sum      <= '0;
      quiet         <= 1'b0;
      quiet_run     <= '0;
      null_end      <= 1'b0;
      sample_toggle <= 1'b0;
    end else begin
      case (cycle)
        UPDATE_SHORT: short_sum <= 23'(updated);
        UPDATE_LONG:  if (!hold) long_sum <= updated;
        COMPARE: begin
          quiet <= below;
          if (!below) quiet_run <= '0;
          else if (quiet_run != '1) quiet_run <= quiet_run + 12'd1;
          // run length 2048 to 3071, counted while listening
          null_end      <= listen & quiet & ~below & (quiet_run[11:10] == 2'b10);
          sample_toggle <= ~sample_toggle;
        end
        default: ;
      endcase
      if (!listen) quiet_run <= '0;
    end

endmodule
