// Result stream on clk_half. A pushed record leaves as three header words
// followed by its FIBs, which are read from port 1 of the FIB ring one byte a
// cycle and packed four to a word. Host reads of the FIB window share the
// port and go first. A read of the byte that the decoder writes in the same
// cycle is held for one cycle, because the macro leaves it undefined.
module scn_format
  import scn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Stream
  output logic [31:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  // Record, held until taken
  input  logic        record_pending,
  input  logic [3:0]  record_fibs,
  input  logic [5:0]  record_entry,
  input  logic [2:0]  record_status,
  input  logic [15:0] record_eid,
  input  logic [15:0] record_freq,
  input  logic [31:0] record_quality,
  output logic        record_taken,
  output logic        slot_freed,

  // FIB ring, port 0 as the decoder drives it and port 1
  input  logic        ring_p0_en,
  input  logic [9:0]  ring_p0_addr,
  output logic        ring_p1_en,
  output logic [9:0]  ring_p1_addr,
  input  logic [7:0]  ring_p1_rdata,

  // Host reads, clk_root request held until done
  input  logic        fib_request,
  input  logic [7:0]  fib_address,
  output logic        fib_done,
  output logic [31:0] fib_rdata
);

  typedef enum logic [1:0] {F_IDLE, F_WORD1, F_WORD2, F_FIBS} state_t;

  state_t      state;
  logic        output_free;
  logic        slot_end;
  logic [3:0]  fibs;
  logic [6:0]  words_left;
  logic [2:0]  word_in_slot;
  logic [9:0]  issue_address;
  logic [8:0]  bytes_to_issue;
  logic [2:0]  reserved;
  logic [2:0]  received;
  logic [31:0] gather;
  logic [2:0]  host_issued;
  logic [2:0]  host_received;
  logic        host_issue;
  logic        format_issue;
  logic        word_ready;

  // Read tags follow each byte read until its data returns two cycles later
  logic        request_valid;
  logic        request_host;
  logic        blocked;
  logic [1:0]  tag_valid;
  logic [1:0]  tag_host;

  assign blocked      = request_valid && ring_p0_en && ring_p0_addr == ring_p1_addr;
  assign ring_p1_en   = request_valid && !blocked;

  assign output_free  = !res_valid || res_ready;
  assign slot_freed   = res_valid && res_ready && slot_end;
  assign record_taken = state == F_WORD2 && output_free;

  assign host_issue   = !blocked && fib_request && !fib_done && host_issued != 3'd4;
  assign format_issue = !blocked && !host_issue && state == F_FIBS && bytes_to_issue != 9'd0
                        && reserved != 3'd4;
  assign word_ready   = state == F_FIBS && received == 3'd4 && output_free;

  // Port 1 requests
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_host  <= 1'b0;
      ring_p1_addr  <= 10'd0;
      tag_valid     <= 2'b00;
      tag_host      <= 2'b00;
    end else begin
      if (!blocked) begin
        request_valid <= host_issue || format_issue;
        request_host  <= host_issue;
        ring_p1_addr  <= host_issue ? {fib_address, host_issued[1:0]} : issue_address;
      end
      tag_valid <= {tag_valid[0], ring_p1_en};
      tag_host  <= {tag_host[0], request_host};
    end

  // Host word
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      host_issued   <= 3'd0;
      host_received <= 3'd0;
      fib_done      <= 1'b0;
    end else if (!fib_request) begin
      host_issued   <= 3'd0;
      host_received <= 3'd0;
      fib_done      <= 1'b0;
    end else begin
      if (host_issue) host_issued <= host_issued + 3'd1;
      if (tag_valid[1] && tag_host[1]) begin
        host_received <= host_received + 3'd1;
        if (host_received == 3'd3) fib_done <= 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (tag_valid[1] && tag_host[1]) fib_rdata <= {ring_p1_rdata, fib_rdata[31:8]};

  // Record words
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state          <= F_IDLE;
      res_valid      <= 1'b0;
      res_data       <= '0;
      slot_end       <= 1'b0;
      fibs           <= 4'd0;
      words_left     <= 7'd0;
      word_in_slot   <= 3'd0;
      issue_address  <= 10'd0;
      bytes_to_issue <= 9'd0;
      reserved       <= 3'd0;
      received       <= 3'd0;
      gather         <= '0;
    end else begin
      if (output_free) begin
        res_valid <= 1'b0;
        slot_end  <= 1'b0;
      end

      if (format_issue) begin
        issue_address  <= issue_address + 10'd1;
        bytes_to_issue <= bytes_to_issue - 9'd1;
        reserved       <= reserved + 3'd1;
      end
      if (tag_valid[1] && !tag_host[1]) begin
        gather   <= {ring_p1_rdata, gather[31:8]};
        received <= received + 3'd1;
      end

      case (state)
        F_IDLE:
          if (record_pending && output_free) begin
            res_data  <= {RECORD_TAG, 2'd0, record_entry, 4'd0, record_fibs, 5'd0, record_status};
            res_valid <= 1'b1;
            fibs      <= record_fibs;
            state     <= F_WORD1;
          end

        F_WORD1:
          if (output_free) begin
            res_data  <= {record_eid, record_freq};
            res_valid <= 1'b1;
            state     <= F_WORD2;
          end

        F_WORD2:
          if (output_free) begin
            res_data       <= record_quality;
            res_valid      <= 1'b1;
            bytes_to_issue <= {fibs, 5'd0};
            words_left     <= {fibs, 3'd0};
            if (fibs == 4'd0)
              state <= F_IDLE;
            else
              state <= F_FIBS;
          end

        default:
          if (word_ready) begin
            res_data     <= gather;
            res_valid    <= 1'b1;
            slot_end     <= word_in_slot == 3'd7;
            word_in_slot <= word_in_slot + 3'd1;
            words_left   <= words_left - 7'd1;
            reserved     <= 3'd0;
            received     <= 3'd0;
            if (words_left == 7'd1) state <= F_IDLE;
          end
      endcase
    end

endmodule
