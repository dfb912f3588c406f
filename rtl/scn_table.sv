// Ensemble table access. Port 0 of the table RAM serves the clear after
// reset, the host and the visit sequencer, one atomic sequence at a time and
// the host first. A host FREQ write is followed at once by a write of 0 to
// the entry's RESULT word, and freq_hit tells the sequencer when that entry
// is its own.
module scn_table
  import scn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Table RAM port 0
  output logic        p0_en,
  output logic        p0_we,
  output logic [3:0]  p0_mask,
  output logic [7:0]  p0_addr,
  output logic [31:0] p0_wdata,
  input  logic [31:0] p0_rdata,
  output logic        clearing,

  // Host
  input  logic        host_start,
  input  logic        host_write,
  input  logic [7:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic [31:0] host_rdata,
  output logic        freq_hit,
  output logic        freq_written,

  // Sequencer
  input  table_op_t   seq_op,
  input  logic [5:0]  seq_entry,
  input  logic [31:0] seq_result,
  input  logic [31:0] seq_quality,
  output logic        seq_accept,
  output logic        seq_done,
  output logic        seq_enable,
  output logic [15:0] seq_freq
);

  typedef enum logic [2:0] {
    T_CLEAR,
    T_IDLE,
    T_HOST_FREQ,
    T_FINISH_QUALITY,
    T_FINISH_VISITS,
    T_READ_WAIT
  } state_t;

  typedef enum logic [1:0] {
    READ_HOST,
    READ_FREQ,
    READ_VISITS,
    READ_RESULT
  } read_t;

  state_t     state;
  read_t      read_kind;
  logic [1:0] read_wait;
  logic [7:0] clear_address;
  logic       host_pending;

  assign clearing = state == T_CLEAR;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= T_CLEAR;
      read_kind     <= READ_HOST;
      read_wait     <= 2'd0;
      clear_address <= 8'd0;
      host_pending  <= 1'b0;
      host_done     <= 1'b0;
      host_rdata    <= '0;
      freq_hit      <= 1'b0;
      freq_written  <= 1'b0;
      seq_accept    <= 1'b0;
      seq_done      <= 1'b0;
      seq_enable    <= 1'b0;
      seq_freq      <= '0;
      p0_en         <= 1'b0;
      p0_we         <= 1'b0;
      p0_mask       <= 4'h0;
      p0_addr       <= 8'd0;
      p0_wdata      <= '0;
    end else begin
      p0_en        <= 1'b0;
      p0_we        <= 1'b0;
      p0_mask      <= 4'hf;
      host_done    <= 1'b0;
      freq_hit     <= 1'b0;
      freq_written <= 1'b0;
      seq_accept   <= 1'b0;
      seq_done     <= 1'b0;
      if (host_start) host_pending <= 1'b1;

      case (state)
        T_CLEAR: begin
          p0_en         <= 1'b1;
          p0_we         <= 1'b1;
          p0_addr       <= clear_address;
          p0_wdata      <= '0;
          clear_address <= clear_address + 8'd1;
          if (clear_address == 8'hff) state <= T_IDLE;
        end

        T_IDLE:
          if (host_pending) begin
            host_pending <= 1'b0;
            p0_en        <= 1'b1;
            p0_we        <= host_write;
            p0_addr      <= host_addr;
            p0_wdata     <= host_wdata;
            if (!host_write) begin
              read_kind <= READ_HOST;
              read_wait <= 2'd2;
              state     <= T_READ_WAIT;
            end else if (host_addr[1:0] == 2'd0) begin
              freq_hit     <= host_addr[7:2] == seq_entry;
              freq_written <= 1'b1;
              state        <= T_HOST_FREQ;
            end else begin
              host_done <= 1'b1;
            end
          end else if (seq_op != OP_NONE) begin
            seq_accept <= 1'b1;
            p0_en      <= 1'b1;
            case (seq_op)
              OP_READ_FREQ: begin
                p0_addr   <= {seq_entry, 2'd0};
                read_kind <= READ_FREQ;
                read_wait <= 2'd2;
                state     <= T_READ_WAIT;
              end
              OP_FINISH: begin
                p0_we    <= 1'b1;
                p0_addr  <= {seq_entry, 2'd1};
                p0_wdata <= seq_result;
                state    <= T_FINISH_QUALITY;
              end
              default: begin
                p0_addr   <= {seq_entry, 2'd1};
                read_kind <= READ_RESULT;
                read_wait <= 2'd2;
                state     <= T_READ_WAIT;
              end
            endcase
          end

        // The FREQ word is being written in this cycle
        T_HOST_FREQ: begin
          p0_en     <= 1'b1;
          p0_we     <= 1'b1;
          p0_addr   <= {host_addr[7:2], 2'd1};
          p0_wdata  <= '0;
          host_done <= 1'b1;
          state     <= T_IDLE;
        end

        T_FINISH_QUALITY: begin
          p0_en    <= 1'b1;
          p0_we    <= 1'b1;
          p0_addr  <= {seq_entry, 2'd2};
          p0_wdata <= seq_quality;
          state    <= T_FINISH_VISITS;
        end

        T_FINISH_VISITS: begin
          p0_en     <= 1'b1;
          p0_addr   <= {seq_entry, 2'd3};
          read_kind <= READ_VISITS;
          read_wait <= 2'd2;
          state     <= T_READ_WAIT;
        end

        // Read data is on p0_rdata when read_wait reaches 0
        default:
          if (read_wait != 2'd0) begin
            read_wait <= read_wait - 2'd1;
          end else begin
            state <= T_IDLE;
            case (read_kind)
              READ_HOST: begin
                host_rdata <= p0_rdata;
                host_done  <= 1'b1;
              end
              READ_FREQ: begin
                seq_enable <= p0_rdata[31];
                seq_freq   <= p0_rdata[15:0];
                seq_done   <= 1'b1;
              end
              READ_VISITS: begin
                p0_en    <= 1'b1;
                p0_we    <= 1'b1;
                p0_mask  <= 4'b0011;
                p0_addr  <= {seq_entry, 2'd3};
                p0_wdata <= {16'd0, p0_rdata[15:0] + 16'd1};
                seq_done <= 1'b1;
              end
              default: begin
                p0_en    <= 1'b1;
                p0_we    <= 1'b1;
                p0_mask  <= 4'(1 << (INTERRUPTED_BIT / 8));
                p0_addr  <= {seq_entry, 2'd1};
                p0_wdata <= p0_rdata | (32'd1 << INTERRUPTED_BIT);
                seq_done <= 1'b1;
              end
            endcase
          end
      endcase
    end

endmodule
