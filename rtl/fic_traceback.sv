// Viterbi traceback over the survivor banks.
// A job reads one survivor row per root cycle, newest step first, and walks
// the state back with the bit that the current state selects. Regular jobs
// start at the end of a complete 64-step segment, train over it and decode
// the segment before, so two rows are read per decoded bit. The frame ends
// with two flush jobs that start from state 0 at the last tail step and
// decode the last full segment and then the short one behind it.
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

  localparam int READ_LATENCY = 2;
  localparam int FRAME_LAST_STEP = FRAME_STEPS - 1;

  logic [5:0] next_segment;
  logic [1:0] flush_stage;

  // job
  logic                  job_active;
  logic [STEP_WIDTH-1:0] issue_step;
  logic [7:0]            issue_count;
  logic [7:0]            job_skip;
  logic [7:0]            job_total;
  logic [6:0]            job_output;
  logic                  job_regular;

  // serializer
  logic       serial_active;
  logic [5:0] serial_index;
  logic [6:0] serial_count;

  logic segment_ready;
  logic start_regular;
  logic start_flush_long;
  logic start_flush_short;

  assign segment_ready = (next_segment <= 6'(LAST_FULL_SEGMENT))
                      && ({next_segment, 6'b111111} < 12'(steps_written));

  // A regular job trains for 64 rows before its first decoded bit lands, so
  // it may start while the serializer still empties the previous segment.
  // The flush jobs decode earlier and wait for it.
  assign start_regular = run && !job_active && segment_ready;
  assign start_flush_long = run && !job_active && !serial_active && flush_stage == 2'd0
                         && next_segment == 6'(LAST_FULL_SEGMENT + 1)
                         && steps_written == STEP_WIDTH'(FRAME_STEPS);
  assign start_flush_short = run && !job_active && !serial_active && flush_stage == 2'd1;

  // Rows of segment next_segment-1 and later are still needed
  assign step_limit = {next_segment, 6'd0} + STEP_WIDTH'(3 * SEGMENT_STEPS);

  // read issue
  logic issue;
  assign issue = job_active && (issue_count != '0);
  assign survivor_read = issue;
  assign survivor_row = issue_step[7:0];

  // return pipeline
  logic [READ_LATENCY-1:0] return_valid;
  logic [READ_LATENCY-1:0] return_decode;
  logic [READ_LATENCY-1:0] return_last;
  logic [READ_LATENCY-1:0][5:0] return_index;

  logic [7:0] issued;
  assign issued = job_total - issue_count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      return_valid <= '0;
      return_last <= '0;
    end else if (restart) begin
      return_valid <= '0;
      return_last <= '0;
    end else begin
      return_valid <= {return_valid[READ_LATENCY-2:0], issue};
      return_last <= {return_last[READ_LATENCY-2:0], issue && issue_count == 8'd1};
    end

  always_ff @(posedge clk) begin
    return_decode <= {return_decode[READ_LATENCY-2:0], issued >= job_skip};
    return_index <= {return_index[READ_LATENCY-2:0], issue_step[5:0]};
  end

  logic [63:0] survivor_word;
  logic        survivor_bit;
  logic [5:0]  state;
  logic [63:0] decoded;
  logic        job_end;

  assign survivor_word = {surv1_rdata, surv0_rdata};
  assign survivor_bit = survivor_word[state];
  assign job_end = return_valid[READ_LATENCY-1] && return_last[READ_LATENCY-1];

  // job control
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      next_segment <= 6'd1;
      flush_stage <= '0;
      job_active <= 1'b0;
    end else if (restart) begin
      next_segment <= 6'd1;
      flush_stage <= '0;
      job_active <= 1'b0;
    end else if (!job_active) begin
      if (start_regular || start_flush_long || start_flush_short)
        job_active <= 1'b1;
      if (start_flush_long)
        flush_stage <= 2'd1;
      else if (start_flush_short)
        flush_stage <= 2'd2;
    end else if (job_end) begin
      job_active <= 1'b0;
      if (job_regular)
        next_segment <= next_segment + 6'd1;
    end

  always_ff @(posedge clk)
    if (!job_active) begin
      job_regular <= start_regular;
      if (start_regular) begin
        issue_step <= {next_segment, 6'b111111};
        issue_count <= 8'(2 * SEGMENT_STEPS);
        job_total <= 8'(2 * SEGMENT_STEPS);
        job_skip <= 8'(SEGMENT_STEPS);
        job_output <= 7'(SEGMENT_STEPS);
      end else if (start_flush_long) begin
        issue_step <= STEP_WIDTH'(FRAME_LAST_STEP);
        issue_count <= 8'(SEGMENT_STEPS + TAIL_SEGMENT_STEPS);
        job_total <= 8'(SEGMENT_STEPS + TAIL_SEGMENT_STEPS);
        job_skip <= 8'(TAIL_SEGMENT_STEPS);
        job_output <= 7'(SEGMENT_STEPS);
      end else begin
        issue_step <= STEP_WIDTH'(FRAME_LAST_STEP);
        issue_count <= 8'(TAIL_SEGMENT_STEPS);
        job_total <= 8'(TAIL_SEGMENT_STEPS);
        job_skip <= '0;
        job_output <= 7'(TAIL_SEGMENT_STEPS);
      end
      // every job starts from state 0
      state <= '0;
    end else begin
      if (issue) begin
        issue_step <= issue_step - STEP_WIDTH'(1);
        issue_count <= issue_count - 8'd1;
      end
      if (return_valid[READ_LATENCY-1]) begin
        if (return_decode[READ_LATENCY-1])
          decoded[return_index[READ_LATENCY-1]] <= state[5];
        state <= {state[4:0], survivor_bit};
      end
    end

  // serializer, oldest step first
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      serial_active <= 1'b0;
      serial_index <= '0;
      serial_count <= '0;
    end else if (restart) begin
      serial_active <= 1'b0;
      serial_index <= '0;
      serial_count <= '0;
    end else if (job_active && job_end) begin
      serial_active <= 1'b1;
      serial_index <= '0;
      serial_count <= job_output;
    end else if (serial_active) begin
      serial_index <= serial_index + 6'd1;
      if (7'(serial_index) + 7'd1 == serial_count)
        serial_active <= 1'b0;
    end

  // output register, the bit select is a 64-input mux
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      bit_valid <= 1'b0;
    else
      bit_valid <= serial_active && !restart;

  always_ff @(posedge clk)
    bit_value <= decoded[serial_index];

  assign frame_decoded = (flush_stage == 2'd2) && !job_active && !serial_active && !bit_valid;

  // hazard
  always @(posedge clk)
    if (job_active && job_end)
      assert (!serial_active) else $error("fic_traceback: serializer overrun");

endmodule
