// FIC decoder for one frame, from soft bits to checked FIBs in the ring.
// Soft bits enter a FIFO on clk_root and are depunctured on clk_half into
// branch metrics for the ACS array, which runs on clk_acs and hands each
// survivor word back to clk_root. The traceback reads the survivor banks at
// root rate, and the decoded bits are descrambled and checked FIB by FIB
// before the ring writer stores them on clk_half.
module fic_top
  import fic_pkg::*;
#(
  parameter int ACS_UNITS = 64,
  localparam int CHUNKS = 64 / ACS_UNITS,
  localparam int CHUNK_BITS = (CHUNKS > 1) ? $clog2(CHUNKS) : 1,
  localparam int BUTTERFLIES = ACS_UNITS / 2
) (
  input  logic clk_root_g,
  input  logic clk_half_g,
  input  logic clk_acs,
  input  logic rst_root_n,
  input  logic rst_half_n,

  // soft bits, clk_root
  input  logic       soft_valid,
  input  logic [7:0] soft_data,
  output logic       soft_ready,
  input  logic       symbol_active,

  // control and status, clk_root
  input  logic        fic_start,
  input  logic        fic_abort,
  output logic        fic_busy,
  output logic        fic_done,
  output logic [3:0]  fib_ok_count,
  output logic        eid_valid,
  output logic [15:0] eid,

  // FIB ring port 0, clk_half
  output logic       ring_p0_en,
  output logic       ring_p0_we,
  output logic [9:0] ring_p0_addr,
  output logic [7:0] ring_p0_wdata,
  input  logic [4:0] ring_slot,
  input  logic       ring_room,
  output logic       fib_commit,
  output logic       fib_dropped,

  // survivor banks, clk_root
  output logic        surv0_p0_en,
  output logic        surv0_p0_we,
  output logic [3:0]  surv0_p0_mask,
  output logic [7:0]  surv0_p0_addr,
  output logic [31:0] surv0_p0_wdata,
  input  logic [31:0] surv0_p0_rdata,
  output logic        surv0_p1_en,
  output logic [7:0]  surv0_p1_addr,
  input  logic [31:0] surv0_p1_rdata,
  output logic        surv1_p0_en,
  output logic        surv1_p0_we,
  output logic [3:0]  surv1_p0_mask,
  output logic [7:0]  surv1_p0_addr,
  output logic [31:0] surv1_p0_wdata,
  input  logic [31:0] surv1_p0_rdata,
  output logic        surv1_p1_en,
  output logic [7:0]  surv1_p1_addr,
  input  logic [31:0] surv1_p1_rdata,

  output logic acs_clk_en,

  // performance counters, clk_root
  input  logic        perf_clear,
  output logic [31:0] viterbi_busy,
  output logic [31:0] viterbi_bits,
  output logic [31:0] viterbi_starve
);

  // clk_root side

  // frame control
  logic       restart;
  logic [1:0] frame_tag;
  logic       frame_run;
  logic [4:0] frame_base;
  logic [12:0] pairs_taken;
  logic       accepting;
  logic       frame_decoded;
  logic       byte_toggle;
  logic       byte_ack;
  logic       fifo_room;
  logic [4:0] fifo_write_pointer;
  logic       soft_write;

  assign restart = fic_start || fic_abort;
  assign accepting = frame_run && (pairs_taken != 13'(FRAME_PAIRS));

  // Pairs arriving outside a frame are taken and dropped
  assign soft_ready = accepting ? fifo_room : 1'b1;
  assign soft_write = soft_valid && accepting && fifo_room && !restart;

  always_ff @(posedge clk_root_g or negedge rst_root_n)
    if (!rst_root_n) begin
      frame_tag <= '0;
      frame_run <= 1'b0;
      frame_base <= '0;
      pairs_taken <= '0;
      fic_done <= 1'b0;
    end else begin
      fic_done <= 1'b0;
      if (restart) begin
        frame_tag <= frame_tag + 2'd1;
        frame_run <= fic_start;
        frame_base <= fifo_write_pointer;
        pairs_taken <= '0;
      end else begin
        if (soft_write)
          pairs_taken <= pairs_taken + 13'd1;
        if (frame_run && frame_decoded && byte_ack == byte_toggle) begin
          frame_run <= 1'b0;
          fic_done <= 1'b1;
        end
      end
    end

  assign fic_busy = frame_run;

  // clk_half side

  logic [1:0] frame_seen;
  logic       restart_half;
  logic       half_run;
  logic [STEP_WIDTH-1:0] step_limit_root;
  logic [STEP_WIDTH-1:0] step_limit;
  logic       symbol_active_half;
  logic       half_toggle;
  logic       half_busy;
  logic       half_starve;

  // A new tag from clk_root restarts the half-rate pipeline and drops what
  // is left of the previous frame in the FIFO.
  assign restart_half = (frame_tag != frame_seen);

  always_ff @(posedge clk_half_g or negedge rst_half_n)
    if (!rst_half_n) begin
      frame_seen <= '0;
      half_run <= 1'b0;
      half_toggle <= 1'b0;
    end else begin
      frame_seen <= frame_tag;
      half_toggle <= !half_toggle;
      if (restart_half)
        half_run <= frame_run;
    end

  // The limit only grows during a frame, so a copy one half cycle old is safe
  always_ff @(posedge clk_half_g) begin
    step_limit <= step_limit_root;
    symbol_active_half <= symbol_active;
  end

  // soft bits
  logic [1:0]                 fifo_read_count;
  logic [4:0]                 fifo_level;
  logic [2:0][SOFT_WIDTH-1:0] fifo_data;

  fic_soft_fifo u_fifo (
    .clk_root      (clk_root_g),
    .rst_root_n    (rst_root_n),
    .clk_half      (clk_half_g),
    .rst_half_n    (rst_half_n),
    .write_en      (soft_write),
    .write_data    (soft_data),
    .write_room    (fifo_room),
    .write_pointer (fifo_write_pointer),
    .flush         (restart_half),
    .flush_pointer (frame_base),
    .read_count    (fifo_read_count),
    .read_level    (fifo_level),
    .read_data     (fifo_data)
  );

  logic                       step_valid;
  logic [2:0][SOFT_WIDTH-1:0] step_soft;
  logic                       step_ready;
  logic                       depuncture_waiting;

  fic_depuncture u_depuncture (
    .clk             (clk_half_g),
    .rst_n           (rst_half_n),
    .restart         (restart_half),
    .run             (half_run),
    .fifo_level      (fifo_level),
    .fifo_data       (fifo_data),
    .fifo_read_count (fifo_read_count),
    .step_valid      (step_valid),
    .step_soft       (step_soft),
    .step_ready      (step_ready),
    .waiting         (depuncture_waiting)
  );

  logic                         metric_valid;
  logic [7:0][BRANCH_WIDTH-1:0] branch_metric;
  logic                         metric_consume;

  fic_branch_metric u_branch (
    .clk            (clk_half_g),
    .rst_n          (rst_half_n),
    .restart        (restart_half),
    .step_valid     (step_valid),
    .step_soft      (step_soft),
    .step_ready     (step_ready),
    .metric_valid   (metric_valid),
    .metric         (branch_metric),
    .metric_consume (metric_consume)
  );

  // ACS
  logic [CHUNK_BITS-1:0]  chunk;
  logic                   force_zero;
  logic                   survivor_toggle;
  logic [1:0]             survivor_tag;
  logic [STEP_WIDTH-1:0]  survivor_step;
  logic [CHUNK_BITS-1:0]  survivor_chunk;
  logic [BUTTERFLIES-1:0] decision_low;
  logic [BUTTERFLIES-1:0] decision_high;

  fic_acs_ctrl #(.ACS_UNITS(ACS_UNITS)) u_acs_ctrl (
    .clk_half        (clk_half_g),
    .clk_acs         (clk_acs),
    .rst_half_n      (rst_half_n),
    .restart         (restart_half),
    .run             (half_run),
    .frame_tag       (frame_seen),
    .metric_valid    (metric_valid),
    .metric_consume  (metric_consume),
    .step_limit      (step_limit),
    .acs_clk_en      (acs_clk_en),
    .chunk           (chunk),
    .force_zero      (force_zero),
    .survivor_toggle (survivor_toggle),
    .survivor_tag    (survivor_tag),
    .survivor_step   (survivor_step),
    .survivor_chunk  (survivor_chunk)
  );

  fic_acs_array #(.ACS_UNITS(ACS_UNITS)) u_acs (
    .clk           (clk_acs),
    .branch_metric (branch_metric),
    .chunk         (chunk),
    .force_zero    (force_zero),
    .decision_low  (decision_low),
    .decision_high (decision_high)
  );

  // counter flags
  always_ff @(posedge clk_half_g or negedge rst_half_n)
    if (!rst_half_n) begin
      half_busy <= 1'b0;
      half_starve <= 1'b0;
    end else begin
      half_busy <= acs_clk_en || (half_run && !metric_valid && depuncture_waiting && symbol_active_half);
      half_starve <= half_run && !metric_valid && depuncture_waiting && symbol_active_half;
    end

  // back on clk_root

  logic [STEP_WIDTH-1:0] steps_written;

  fic_survivor_writer #(.ACS_UNITS(ACS_UNITS)) u_survivor (
    .clk             (clk_root_g),
    .rst_n           (rst_root_n),
    .restart         (restart),
    .frame_tag       (frame_tag),
    .survivor_toggle (survivor_toggle),
    .survivor_tag    (survivor_tag),
    .survivor_step   (survivor_step),
    .survivor_chunk  (survivor_chunk),
    .decision_low    (decision_low),
    .decision_high   (decision_high),
    .steps_written   (steps_written),
    .surv0_p0_en     (surv0_p0_en),
    .surv0_p0_we     (surv0_p0_we),
    .surv0_p0_mask   (surv0_p0_mask),
    .surv0_p0_addr   (surv0_p0_addr),
    .surv0_p0_wdata  (surv0_p0_wdata),
    .surv1_p0_en     (surv1_p0_en),
    .surv1_p0_we     (surv1_p0_we),
    .surv1_p0_mask   (surv1_p0_mask),
    .surv1_p0_addr   (surv1_p0_addr),
    .surv1_p0_wdata  (surv1_p0_wdata)
  );

  logic       survivor_read;
  logic [7:0] survivor_row;
  logic       bit_valid;
  logic       bit_value;

  fic_traceback u_traceback (
    .clk           (clk_root_g),
    .rst_n         (rst_root_n),
    .restart       (restart),
    .run           (frame_run),
    .steps_written (steps_written),
    .step_limit    (step_limit_root),
    .survivor_read (survivor_read),
    .survivor_row  (survivor_row),
    .surv0_rdata   (surv0_p1_rdata),
    .surv1_rdata   (surv1_p1_rdata),
    .bit_valid     (bit_valid),
    .bit_value     (bit_value),
    .frame_decoded (frame_decoded)
  );

  // port 0 only writes
  logic [63:0] unused_p0_rdata;
  assign unused_p0_rdata = {surv1_p0_rdata, surv0_p0_rdata};

  assign surv0_p1_en = survivor_read;
  assign surv0_p1_addr = survivor_row;
  assign surv1_p1_en = survivor_read;
  assign surv1_p1_addr = survivor_row;

  logic       data_bit;
  logic [7:0] byte_data;
  logic [4:0] byte_index;
  logic       byte_crc_ok;

  fic_fib_check u_fib (
    .clk          (clk_root_g),
    .rst_n        (rst_root_n),
    .restart      (restart),
    .bit_valid    (bit_valid),
    .bit_value    (bit_value),
    .data_bit     (data_bit),
    .byte_toggle  (byte_toggle),
    .byte_data    (byte_data),
    .byte_index   (byte_index),
    .byte_crc_ok  (byte_crc_ok),
    .fib_ok_count (fib_ok_count),
    .eid_valid    (eid_valid),
    .eid          (eid)
  );

  fic_ring_writer u_ring (
    .clk           (clk_half_g),
    .rst_n         (rst_half_n),
    .byte_toggle   (byte_toggle),
    .byte_data     (byte_data),
    .byte_index    (byte_index),
    .byte_crc_ok   (byte_crc_ok),
    .byte_ack      (byte_ack),
    .ring_p0_en    (ring_p0_en),
    .ring_p0_we    (ring_p0_we),
    .ring_p0_addr  (ring_p0_addr),
    .ring_p0_wdata (ring_p0_wdata),
    .ring_slot     (ring_slot),
    .ring_room     (ring_room),
    .fib_commit    (fib_commit),
    .fib_dropped   (fib_dropped)
  );

  fic_perf u_perf (
    .clk            (clk_root_g),
    .rst_n          (rst_root_n),
    .perf_clear     (perf_clear),
    .half_toggle    (half_toggle),
    .half_busy      (half_busy),
    .half_starve    (half_starve),
    .decoded_bit    (data_bit),
    .viterbi_busy   (viterbi_busy),
    .viterbi_bits   (viterbi_bits),
    .viterbi_starve (viterbi_starve)
  );

endmodule
