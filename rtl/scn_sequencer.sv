// Visit sequencer. When the gap window is open it finds the next enabled
// table entry, borrows the second tuner through the gap handshake, runs the
// acquisition and decode frames on the chain and writes the entry's result.
// A visit that loses the tuner, the scan enable or its table entry is
// abandoned, which marks the entry interrupted and streams no record.
module scn_sequencer
  import scn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        half_phase,

  // Configuration
  input  logic        scan_enable,
  input  logic [19:0] timeout,
  input  logic        config_changed,

  // Gap handshake
  input  logic        gap_window,
  input  logic        gap_ack,
  output logic        gap_retune,
  output logic [15:0] gap_freq,

  // Table
  input  logic        clearing,
  output table_op_t   table_op,
  output logic [31:0] table_result,
  output logic [31:0] table_quality,
  input  logic        table_accept,
  input  logic        table_done,
  input  logic        table_enable,
  input  logic [15:0] table_freq,
  input  logic        freq_hit,
  input  logic        freq_written,
  output logic [5:0]  table_entry,

  // FIB ring
  input  logic [5:0]  ring_held,
  input  logic [3:0]  kept_fibs,
  input  logic        records_full,
  output logic        ring_keep,
  output logic        record_push,

  // Chain
  output logic        chain_acquire,
  output logic        chain_decode,
  output logic        chain_abort,
  input  logic        chain_null_seen,
  input  logic        chain_acq_done,
  input  logic        chain_acq_ok,
  input  logic [15:0] chain_offset,
  input  logic        chain_dec_done,
  input  logic [15:0] chain_lq,

  // FIC decoder
  output logic        fic_start,
  output logic        fic_abort,
  input  logic        fic_done,
  input  logic [3:0]  fib_ok_count,
  input  logic        eid_valid,
  input  logic [15:0] eid,

  // Visit record and status
  output logic [5:0]  visit_entry,
  output logic [2:0]  visit_status,
  output logic [15:0] visit_eid,
  output logic [2:0]  visit_step,
  output logic        busy,
  output logic        ring_wait,
  output logic        visit_ended,
  output logic        visit_abandoned
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_SEARCH,
    S_REQUEST,
    S_ACQUIRE,
    S_DECODE,
    S_FINISH,
    S_PUSH,
    S_ABANDON
  } state_t;

  localparam logic [2:0] STEP_IDLE    = 3'd0;
  localparam logic [2:0] STEP_REQUEST = 3'd1;
  localparam logic [2:0] STEP_ACQUIRE = 3'd2;
  localparam logic [2:0] STEP_DECODE  = 3'd3;
  localparam logic [2:0] STEP_FINISH  = 3'd4;

  state_t      state;
  logic        window_q;
  logic        ack_q;
  logic [2:0]  quiet_count;
  logic [5:0]  candidate;
  logic [5:0]  searched;
  logic        exhausted;
  logic        sweep_dirty;
  logic        op_started;
  logic [9:0]  prescale;
  logic [19:0] timer;
  logic [3:0]  settle;
  logic        null_seen;
  logic        dec_done_seen;
  logic        fic_done_seen;
  logic [15:0] visit_offset;
  logic [15:0] visit_lq;
  logic        visit_eid_ok;

  logic visit_allowed;
  logic ring_ready;
  logic can_start;
  logic lost;
  logic timer_expired;
  logic timer_load;
  logic decode_complete;

  // Gap inputs are registered once
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      window_q <= 1'b0;
      ack_q    <= 1'b0;
    end else begin
      window_q <= gap_window;
      ack_q    <= gap_ack;
    end

  // No new request until gap_ack has been low for four cycles
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                      quiet_count <= 3'd0;
    else if (ack_q || gap_retune)    quiet_count <= 3'd0;
    else if (quiet_count != 3'd4)    quiet_count <= quiet_count + 3'd1;

  assign visit_allowed = scan_enable && window_q;
  assign ring_ready    = ring_held <= 6'(RING_SLOTS - FIBS_PER_FRAME) && !records_full;
  assign can_start     = visit_allowed && quiet_count == 3'd4 && !clearing && ring_ready && !exhausted;
  assign lost          = !visit_allowed || freq_hit;

  assign busy      = visit_step != STEP_IDLE;
  assign ring_wait = scan_enable && state == S_IDLE && !clearing && !ring_ready;
  assign ring_keep = state == S_DECODE || state == S_FINISH || state == S_PUSH;

  // Record push lands on a clk_half edge
  assign record_push = state == S_PUSH && settle == 4'd0 && half_phase;

  assign table_entry   = state == S_SEARCH ? candidate : visit_entry;
  // RESULT and the record both count the FIBs in the ring
  assign table_result  = {visit_eid, 4'd0, kept_fibs, 5'd0, visit_status};
  assign table_quality = {visit_offset, visit_lq};

  // RESULT is written only once settle has run out, so that a FIB still in
  // the clk_half ring writer when the decoder stops is in kept_fibs
  always_comb begin
    table_op = OP_NONE;
    if (!op_started)
      case (state)
        S_SEARCH:  table_op = OP_READ_FREQ;
        S_FINISH:  if (settle == 4'd0) table_op = OP_FINISH;
        S_ABANDON: table_op = OP_INTERRUPT;
        default:   table_op = OP_NONE;
      endcase
  end

  // Step time-out in units of 1,024 cycles
  assign timer_expired = timer == 20'd0;
  assign timer_load    = (state == S_REQUEST && ack_q && gap_retune && !lost)
                         || (state == S_ACQUIRE && chain_acq_done && chain_acq_ok && !lost);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      prescale <= 10'd0;
      timer    <= 20'd0;
    end else if (timer_load) begin
      prescale <= 10'd1023;
      timer    <= timeout;
    end else if (!timer_expired) begin
      prescale <= prescale - 10'd1;
      if (prescale == 10'd0) timer <= timer - 20'd1;
    end

  // Step outcome
  logic       decode_ok;
  logic       abandon_now;
  logic       finish_now;
  logic       stop_chain;
  logic [2:0] finish_status;

  assign decode_complete = (dec_done_seen || chain_dec_done) && (fic_done_seen || fic_done);
  assign decode_ok       = fic_done ? fib_ok_count != 4'd0 && eid_valid : visit_eid_ok;

  always_comb begin
    abandon_now   = 1'b0;
    finish_now    = 1'b0;
    stop_chain    = 1'b0;
    finish_status = visit_status;
    case (state)
      S_REQUEST:
        abandon_now = lost;
      S_ACQUIRE:
        if (lost) begin
          abandon_now = 1'b1;
        end else if (chain_acq_done && !chain_acq_ok) begin
          finish_now    = 1'b1;
          finish_status = STATUS_NO_DAB;
        end else if (!chain_acq_done && timer_expired) begin
          finish_now    = 1'b1;
          stop_chain    = 1'b1;
          finish_status = null_seen || chain_null_seen ? STATUS_NO_DAB : STATUS_NO_SIGNAL;
        end
      S_DECODE:
        if (lost) begin
          abandon_now = 1'b1;
        end else if (decode_complete) begin
          finish_now    = 1'b1;
          finish_status = decode_ok ? STATUS_OK : STATUS_NO_FIB;
        end else if (timer_expired) begin
          finish_now    = 1'b1;
          stop_chain    = 1'b1;
          finish_status = null_seen || chain_null_seen ? STATUS_NO_FIB : STATUS_NO_SIGNAL;
        end
      S_FINISH:
        abandon_now = freq_hit && !op_started;
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state           <= S_IDLE;
      candidate       <= 6'd0;
      searched        <= 6'd0;
      exhausted       <= 1'b0;
      sweep_dirty     <= 1'b0;
      op_started      <= 1'b0;
      settle          <= 4'd0;
      gap_retune      <= 1'b0;
      gap_freq        <= 16'd0;
      visit_entry     <= 6'd0;
      visit_step      <= STEP_IDLE;
      visit_status    <= STATUS_NONE;
      visit_eid       <= 16'd0;
      visit_eid_ok    <= 1'b0;
      visit_offset    <= 16'd0;
      visit_lq        <= 16'd0;
      null_seen       <= 1'b0;
      dec_done_seen   <= 1'b0;
      fic_done_seen   <= 1'b0;
      chain_acquire   <= 1'b0;
      chain_decode    <= 1'b0;
      chain_abort     <= 1'b0;
      fic_start       <= 1'b0;
      fic_abort       <= 1'b0;
      visit_ended     <= 1'b0;
      visit_abandoned <= 1'b0;
    end else begin
      chain_acquire   <= 1'b0;
      chain_decode    <= 1'b0;
      chain_abort     <= 1'b0;
      fic_start       <= 1'b0;
      fic_abort       <= 1'b0;
      visit_ended     <= 1'b0;
      visit_abandoned <= 1'b0;

      // A sweep of the table that finds no entry enabled stops the scanner until the next
      // configuration write. A FREQ word written from the sweep's first read on may have
      // enabled an entry that the sweep has already passed, so a sweep with such a write
      // does not stop the scanner, and the next sweep reads the table again. The table
      // marks the write itself (freq_written), because config_changed comes a cycle or
      // more before it and the sweep's first read can slip in between.
      if (config_changed || freq_written) exhausted <= 1'b0;
      if (config_changed || freq_written) sweep_dirty <= 1'b1;
      else if (state == S_SEARCH && table_accept && searched == 6'd0) sweep_dirty <= 1'b0;
      if (table_accept)    op_started <= 1'b1;
      if (table_done)      op_started <= 1'b0;
      if (settle != 4'd0)  settle <= settle - 4'd1;
      if (chain_null_seen) null_seen <= 1'b1;

      if (chain_acq_done && state == S_ACQUIRE) visit_offset <= chain_offset;
      if (chain_dec_done && state == S_DECODE) begin
        dec_done_seen <= 1'b1;
        visit_lq      <= chain_lq;
      end
      if (fic_done && state == S_DECODE) begin
        fic_done_seen <= 1'b1;
        visit_eid_ok  <= eid_valid;
        visit_eid     <= eid;
      end

      if (abandon_now) begin
        chain_abort     <= 1'b1;
        fic_abort       <= 1'b1;
        gap_retune      <= 1'b0;
        visit_abandoned <= 1'b1;
        state           <= S_ABANDON;
      end else if (finish_now) begin
        chain_abort  <= stop_chain;
        fic_abort    <= stop_chain && state == S_DECODE;
        gap_retune   <= 1'b0;
        visit_status <= finish_status;
        visit_step   <= STEP_FINISH;
        if (finish_status != STATUS_OK) visit_eid <= 16'd0;
        settle       <= 4'd8;
        state        <= S_FINISH;
      end else begin
        case (state)
          S_IDLE:
            if (can_start) state <= S_SEARCH;

          // Read FREQ words from the candidate onwards
          S_SEARCH:
            if (table_done) begin
              if (table_enable && visit_allowed) begin
                visit_entry  <= candidate;
                gap_freq     <= table_freq;
                visit_step   <= STEP_REQUEST;
                visit_status <= STATUS_NONE;
                visit_eid    <= 16'd0;
                visit_eid_ok <= 1'b0;
                visit_offset <= 16'd0;
                visit_lq     <= 16'd0;
                searched     <= 6'd0;
                state        <= S_REQUEST;
              end else if (table_enable) begin
                state <= S_IDLE;
              end else begin
                candidate <= candidate + 6'd1;
                searched  <= searched + 6'd1;
                if (searched == 6'd63) begin
                  exhausted <= !(sweep_dirty || config_changed || freq_written);
                  searched  <= 6'd0;
                  state     <= S_IDLE;
                end else if (!visit_allowed) begin
                  state <= S_IDLE;
                end
              end
            end

          // gap_freq is already stable when gap_retune rises
          S_REQUEST: begin
            if (quiet_count == 3'd4) gap_retune <= 1'b1;
            if (ack_q && gap_retune) begin
              chain_acquire <= 1'b1;
              null_seen     <= 1'b0;
              visit_step    <= STEP_ACQUIRE;
              state         <= S_ACQUIRE;
            end
          end

          S_ACQUIRE:
            if (chain_acq_done) begin
              chain_decode  <= 1'b1;
              fic_start     <= 1'b1;
              null_seen     <= 1'b0;
              dec_done_seen <= 1'b0;
              fic_done_seen <= 1'b0;
              visit_step    <= STEP_DECODE;
              state         <= S_DECODE;
            end

          // A decode cut by the time-out keeps the EId of the FIBs that passed.
          // The decoder clears it at the edge that ends fic_abort, so it is
          // read while fic_abort is high.
          S_FINISH: begin
            if (fic_abort && eid_valid) begin
              visit_status <= STATUS_OK;
              visit_eid    <= eid;
            end
            if (table_done) state <= S_PUSH;
          end

          S_PUSH:
            if (record_push) begin
              visit_ended <= 1'b1;
              visit_step  <= STEP_IDLE;
              candidate   <= visit_entry + 6'd1;
              state       <= S_IDLE;
            end

          S_ABANDON:
            if (table_done) begin
              visit_step <= STEP_IDLE;
              candidate  <= visit_entry + 6'd1;
              state      <= S_IDLE;
            end

          default: ;
        endcase
      end
    end

endmodule
