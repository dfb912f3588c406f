// Scan controller, with the sequencer, table and registers on clk_root and the
// FIB ring pointers and result stream on clk_half
module scn_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_half,
  input  logic        rst_half_n,
  input  logic        half_phase,

  // Gap handshake
  input  logic        gap_window,
  input  logic        gap_ack,
  output logic        gap_retune,
  output logic [15:0] gap_freq,

  // Result stream, clk_half
  output logic [31:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  // Register access from the APB bridge
  input  logic        reg_req,
  input  logic [11:0] reg_addr,
  input  logic        reg_write,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  // Chain control
  output logic        chain_acquire,
  output logic        chain_decode,
  output logic        chain_abort,
  output logic [7:0]  peak_ratio,
  input  logic        chain_null_seen,
  input  logic        chain_acq_done,
  input  logic        chain_acq_ok,
  input  logic [15:0] chain_offset,
  input  logic        chain_dec_done,
  input  logic [15:0] chain_lq,
  input  logic        chain_overrun,
  input  logic [15:0] sym_cycles,
  input  logic        sym_cycles_valid,

  // FIC decoder
  output logic        fic_start,
  output logic        fic_abort,
  input  logic        fic_done,
  input  logic [3:0]  fib_ok_count,
  input  logic        eid_valid,
  input  logic [15:0] eid,
  output logic [4:0]  ring_slot,
  output logic        ring_room,
  input  logic        fib_commit,
  input  logic        fib_dropped,
  output logic        perf_clear,
  input  logic [31:0] viterbi_busy,
  input  logic [31:0] viterbi_bits,
  input  logic [31:0] viterbi_starve,

  // Ensemble table port 0, clk_root
  output logic        table_p0_en,
  output logic        table_p0_we,
  output logic [3:0]  table_p0_mask,
  output logic [7:0]  table_p0_addr,
  output logic [31:0] table_p0_wdata,
  input  logic [31:0] table_p0_rdata,

  // FIB ring on clk_half, port 0 as the decoder drives it and port 1
  input  logic        ring_p0_en,
  input  logic [9:0]  ring_p0_addr,
  output logic        ring_p1_en,
  output logic [9:0]  ring_p1_addr,
  input  logic [7:0]  ring_p1_rdata
);

  import scn_pkg::table_op_t;

  // Register file
  logic        host_start;
  logic        host_done;
  logic [31:0] host_rdata;
  logic        fib_request;
  logic        fib_done;
  logic [31:0] fib_rdata;
  logic        scan_enable;
  logic [19:0] timeout;
  logic        config_changed;
  logic        busy;
  logic        clearing;
  logic        ring_wait;
  logic [5:0]  visit_entry;
  logic [2:0]  visit_step;
  logic [4:0]  read_slot;
  logic [5:0]  held;
  logic        visit_ended;
  logic        visit_abandoned;
  logic [7:0]  fibs_dropped;

  // Bits 1:0 of the byte address are always zero
  logic unused_byte_address;
  assign unused_byte_address = ^reg_addr[1:0];

  scn_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_req          (reg_req),
    .reg_addr         (reg_addr[11:2]),
    .reg_write        (reg_write),
    .reg_wdata        (reg_wdata[19:0]),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_err          (reg_err),
    .host_start       (host_start),
    .host_done        (host_done),
    .host_rdata       (host_rdata),
    .fib_request      (fib_request),
    .fib_done         (fib_done),
    .fib_rdata        (fib_rdata),
    .scan_enable      (scan_enable),
    .timeout          (timeout),
    .peak_ratio       (peak_ratio),
    .config_changed   (config_changed),
    .perf_clear       (perf_clear),
    .busy             (busy),
    .table_clear      (clearing),
    .ring_wait        (ring_wait),
    .visit_entry      (visit_entry),
    .visit_step       (visit_step),
    .write_slot       (ring_slot),
    .read_slot        (read_slot),
    .held             (held),
    .sym_cycles       (sym_cycles),
    .sym_cycles_valid (sym_cycles_valid),
    .viterbi_busy     (viterbi_busy),
    .viterbi_bits     (viterbi_bits),
    .viterbi_starve   (viterbi_starve),
    .visit_ended      (visit_ended),
    .visit_abandoned  (visit_abandoned),
    .chain_overrun    (chain_overrun),
    .fibs_dropped     (fibs_dropped)
  );

  // Ensemble table
  table_op_t   table_op;
  logic [5:0]  table_entry;
  logic [31:0] table_result;
  logic [31:0] table_quality;
  logic        table_accept;
  logic        table_done;
  logic        table_enable;
  logic [15:0] table_freq;
  logic        freq_hit;
  logic        freq_written;

  scn_table u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .p0_en        (table_p0_en),
    .p0_we        (table_p0_we),
    .p0_mask      (table_p0_mask),
    .p0_addr      (table_p0_addr),
    .p0_wdata     (table_p0_wdata),
    .p0_rdata     (table_p0_rdata),
    .clearing     (clearing),
    .host_start   (host_start),
    .host_write   (reg_write),
    .host_addr    (reg_addr[9:2]),
    .host_wdata   (reg_wdata),
    .host_done    (host_done),
    .host_rdata   (host_rdata),
    .freq_hit     (freq_hit),
    .freq_written (freq_written),
    .seq_op       (table_op),
    .seq_entry    (table_entry),
    .seq_result   (table_result),
    .seq_quality  (table_quality),
    .seq_accept   (table_accept),
    .seq_done     (table_done),
    .seq_enable   (table_enable),
    .seq_freq     (table_freq)
  );

  // Visit sequencer
  logic        ring_keep;
  logic [3:0]  kept_fibs;
  logic        record_push;
  logic        records_full;
  logic [2:0]  visit_status;
  logic [15:0] visit_eid;

  scn_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .half_phase      (half_phase),
    .scan_enable     (scan_enable),
    .timeout         (timeout),
    .config_changed  (config_changed),
    .gap_window      (gap_window),
    .gap_ack         (gap_ack),
    .gap_retune      (gap_retune),
    .gap_freq        (gap_freq),
    .clearing        (clearing),
    .table_op        (table_op),
    .table_result    (table_result),
    .table_quality   (table_quality),
    .table_accept    (table_accept),
    .table_done      (table_done),
    .table_enable    (table_enable),
    .table_freq      (table_freq),
    .freq_hit        (freq_hit),
    .freq_written    (freq_written),
    .table_entry     (table_entry),
    .ring_held       (held),
    .kept_fibs       (kept_fibs),
    .records_full    (records_full),
    .ring_keep       (ring_keep),
    .record_push     (record_push),
    .chain_acquire   (chain_acquire),
    .chain_decode    (chain_decode),
    .chain_abort     (chain_abort),
    .chain_null_seen (chain_null_seen),
    .chain_acq_done  (chain_acq_done),
    .chain_acq_ok    (chain_acq_ok),
    .chain_offset    (chain_offset),
    .chain_dec_done  (chain_dec_done),
    .chain_lq        (chain_lq),
    .fic_start       (fic_start),
    .fic_abort       (fic_abort),
    .fic_done        (fic_done),
    .fib_ok_count    (fib_ok_count),
    .eid_valid       (eid_valid),
    .eid             (eid),
    .visit_entry     (visit_entry),
    .visit_status    (visit_status),
    .visit_eid       (visit_eid),
    .visit_step      (visit_step),
    .busy            (busy),
    .ring_wait       (ring_wait),
    .visit_ended     (visit_ended),
    .visit_abandoned (visit_abandoned)
  );

  // FIB ring pointers and record queue, clk_half
  logic        record_pending;
  logic        record_taken;
  logic        slot_freed;
  logic [3:0]  record_fibs;
  logic [5:0]  record_entry;
  logic [2:0]  record_status;
  logic [15:0] record_eid;
  logic [15:0] record_freq;
  logic [31:0] record_quality;

  scn_ring u_ring (
    .clk            (clk_half),
    .rst_n          (rst_half_n),
    .fib_commit     (fib_commit),
    .fib_dropped    (fib_dropped),
    .ring_slot      (ring_slot),
    .ring_room      (ring_room),
    .ring_keep      (ring_keep),
    .record_push    (record_push),
    .visit_entry    (visit_entry),
    .visit_status   (visit_status),
    .visit_eid      (visit_eid),
    .visit_freq     (gap_freq),
    .visit_quality  (table_quality),
    .kept_fibs      (kept_fibs),
    .records_full   (records_full),
    .record_taken   (record_taken),
    .slot_freed     (slot_freed),
    .record_pending (record_pending),
    .record_fibs    (record_fibs),
    .record_entry   (record_entry),
    .record_status  (record_status),
    .record_eid     (record_eid),
    .record_freq    (record_freq),
    .record_quality (record_quality),
    .read_slot      (read_slot),
    .held           (held),
    .fibs_dropped   (fibs_dropped)
  );

  // Result stream, clk_half
  scn_format u_format (
    .clk            (clk_half),
    .rst_n          (rst_half_n),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .record_pending (record_pending),
    .record_fibs    (record_fibs),
    .record_entry   (record_entry),
    .record_status  (record_status),
    .record_eid     (record_eid),
    .record_freq    (record_freq),
    .record_quality (record_quality),
    .record_taken   (record_taken),
    .slot_freed     (slot_freed),
    .ring_p0_en     (ring_p0_en),
    .ring_p0_addr   (ring_p0_addr),
    .ring_p1_en     (ring_p1_en),
    .ring_p1_addr   (ring_p1_addr),
    .ring_p1_rdata  (ring_p1_rdata),
    .fib_request    (fib_request),
    .fib_address    (reg_addr[9:2]),
    .fib_done       (fib_done),
    .fib_rdata      (fib_rdata)
  );

endmodule
