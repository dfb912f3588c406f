// Stands in for fic_traceback inside fic_top, so that both copies see the
// frame control that drives them. The gold copy drives fic_top.
module fic_traceback
  import fic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic restart,
  input  logic run,

  input  logic [STEP_WIDTH-1:0] steps_written,
  output logic [STEP_WIDTH-1:0] step_limit,

  output logic        survivor_read,
  output logic [7:0]  survivor_row,
  input  logic [31:0] surv0_rdata,
  input  logic [31:0] surv1_rdata,

  output logic bit_valid,
  output logic bit_value,
  output logic frame_decoded
);

  logic [STEP_WIDTH-1:0] mutant_step_limit;
  logic                  mutant_survivor_read;
  logic [7:0]            mutant_survivor_row;
  logic                  mutant_bit_valid;
  logic                  mutant_bit_value;
  logic                  mutant_frame_decoded;

  fic_traceback_gold gold (
    .clk, .rst_n, .restart, .run, .steps_written, .step_limit, .survivor_read,
    .survivor_row, .surv0_rdata, .surv1_rdata, .bit_valid, .bit_value, .frame_decoded
  );

  fic_traceback_mutant mutant (
    .clk, .rst_n, .restart, .run, .steps_written,
    .step_limit    (mutant_step_limit),
    .survivor_read (mutant_survivor_read),
    .survivor_row  (mutant_survivor_row),
    .surv0_rdata, .surv1_rdata,
    .bit_valid     (mutant_bit_valid),
    .bit_value     (mutant_bit_value),
    .frame_decoded (mutant_frame_decoded)
  );

  // first cycle
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  // The registers without reset take one power-up value for both copies.
  always_comb
    if (!started) begin
      assume (!rst_n);
      assume (mutant.issue_step == gold.issue_step);
      assume (mutant.issue_count == gold.issue_count);
      assume (mutant.job_skip == gold.job_skip);
      assume (mutant.job_total == gold.job_total);
      assume (mutant.job_output == gold.job_output);
      assume (mutant.job_regular == gold.job_regular);
      assume (mutant.return_decode == gold.return_decode);
      assume (mutant.return_index == gold.return_index);
      assume (mutant.state == gold.state);
      assume (mutant.decoded == gold.decoded);
      assume (mutant.bit_value == gold.bit_value);
    end

  // outputs
  always_comb begin
    assert (mutant_step_limit == step_limit);
    assert (mutant_survivor_read == survivor_read);
    assert (mutant_survivor_row == survivor_row);
    assert (mutant_bit_valid == bit_valid);
    assert (mutant_bit_value == bit_value);
    assert (mutant_frame_decoded == frame_decoded);
  end

  // state of both copies
  always_comb begin
    assert (mutant.next_segment == gold.next_segment);
    assert (mutant.flush_stage == gold.flush_stage);
    assert (mutant.job_active == gold.job_active);
    assert (mutant.issue_step == gold.issue_step);
    assert (mutant.issue_count == gold.issue_count);
    assert (mutant.job_skip == gold.job_skip);
    assert (mutant.job_total == gold.job_total);
    assert (mutant.job_output == gold.job_output);
    assert (mutant.job_regular == gold.job_regular);
    assert (mutant.serial_active == gold.serial_active);
    assert (mutant.serial_index == gold.serial_index);
    assert (mutant.serial_count == gold.serial_count);
    assert (mutant.return_valid == gold.return_valid);
    assert (mutant.return_decode == gold.return_decode);
    assert (mutant.return_last == gold.return_last);
    assert (mutant.return_index == gold.return_index);
    assert (mutant.state == gold.state);
    assert (mutant.decoded == gold.decoded);
  end

  // fic_top raises run only with a restart, which clears flush_stage, and
  // lowers it only with a restart or once frame_decoded shows stage 2.
  always_comb
    assert (gold.flush_stage != 2'd1 || run);

endmodule
