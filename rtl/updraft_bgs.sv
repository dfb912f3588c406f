// Updraft-BGS background DAB ensemble scanner
module updraft_bgs #(
  parameter int ACS_UNITS = 32
) (
  input  logic        clk_root,
  input  logic        rst_n,

  // Tuner samples
  input  logic [11:0] dfe_i,
  input  logic [11:0] dfe_q,
  input  logic        dfe_valid,
  input  logic        dfe_sync,

  // Gap handshake
  input  logic        gap_window,
  input  logic        gap_ack,
  output logic        gap_retune,
  output logic [15:0] gap_freq,

  // Result stream
  output logic [31:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_phase,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Test
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Clocks and resets
  logic clk_root_g;
  logic clk_root_sram;
  logic clk_xfm;
  logic clk_dem;
  logic clk_half_g;
  logic clk_half_sram;
  logic clk_acs;
  logic clk_qtr_g;
  logic pclk_g;
  logic half_phase;
  logic phase_locked;
  logic xfm_clk_en;
  logic dem_clk_en;
  logic acs_clk_en;
  logic rst_root_n;
  logic presetn_sync_n;
  logic core_in_reset;

  // rst_gen also samples these on clk_root, where they are released
  /* verilator lint_off SYNCASYNCNET */
  logic rst_half_n;
  logic rst_qtr_n;
  /* verilator lint_on SYNCASYNCNET */

  // Quarter phase and mux output have no user here
  logic unused_clk_mux_out;
  logic unused_qtr_phase;

  clk_gen u_clk (
    .clk_root      (clk_root),
    .scan_clk      (scan_clk),
    .pclk          (pclk),
    .test_mode     (test_mode),
    .dfe_sync      (dfe_sync),
    .rst_root_n    (rst_root_n),
    .xfm_clk_en    (xfm_clk_en),
    .dem_clk_en    (dem_clk_en),
    .acs_clk_en    (acs_clk_en),
    .clk_root_g    (clk_root_g),
    .clk_root_sram (clk_root_sram),
    .clk_xfm       (clk_xfm),
    .clk_dem       (clk_dem),
    .clk_half_g    (clk_half_g),
    .clk_half_sram (clk_half_sram),
    .clk_acs       (clk_acs),
    .clk_qtr_g     (clk_qtr_g),
    .pclk_g        (pclk_g),
    .clk_mux_out   (unused_clk_mux_out),
    .half_phase    (half_phase),
    .qtr_phase     (unused_qtr_phase),
    .res_phase     (res_phase),
    .phase_locked  (phase_locked)
  );

  rst_gen u_rst (
    .clk_root_g     (clk_root_g),
    .clk_half_g     (clk_half_g),
    .clk_qtr_g      (clk_qtr_g),
    .pclk_g         (pclk_g),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .rst_root_n     (rst_root_n),
    .rst_half_n     (rst_half_n),
    .rst_qtr_n      (rst_qtr_n),
    .presetn_sync_n (presetn_sync_n),
    .core_in_reset  (core_in_reset)
  );

  // APB bridge
  logic        reg_req;
  logic [11:0] reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;

  apb_bridge u_apb (
    .pclk          (pclk_g),
    .presetn       (presetn_sync_n),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .clk           (clk_root_g),
    .rst_n         (rst_root_n),
    .core_in_reset (core_in_reset),
    .reg_req       (reg_req),
    .reg_addr      (reg_addr),
    .reg_write     (reg_write),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err)
  );

  // Scan controller
  logic        chain_acquire;
  logic        chain_decode;
  logic        chain_abort;
  logic [7:0]  peak_ratio;
  logic        chain_null_seen;
  logic        chain_acq_done;
  logic        chain_acq_ok;
  logic [15:0] chain_offset;
  logic [11:0] chain_timing;
  logic        chain_dec_done;
  logic [15:0] chain_lq;
  logic        chain_overrun;
  logic [15:0] sym_cycles;
  logic        sym_cycles_valid;
  logic        fic_start;
  logic        fic_abort;
  logic        fic_busy;
  logic        fic_done;
  logic [3:0]  fib_ok_count;
  logic        eid_valid;
  logic [15:0] eid;
  logic [4:0]  ring_slot;
  logic        ring_room;
  logic        fib_commit;
  logic        fib_dropped;
  logic        perf_clear;
  logic [31:0] viterbi_busy;
  logic [31:0] viterbi_bits;
  logic [31:0] viterbi_starve;
  logic        table_p0_en;
  logic        table_p0_we;
  logic [3:0]  table_p0_mask;
  logic [7:0]  table_p0_addr;
  logic [31:0] table_p0_wdata;
  logic [31:0] table_p0_rdata;
  logic        ring_p0_en;
  logic        ring_p0_we;
  logic [9:0]  ring_p0_addr;
  logic [7:0]  ring_p0_wdata;
  logic        ring_p1_en;
  logic [9:0]  ring_p1_addr;
  logic [7:0]  ring_p1_rdata;

  scn_top u_scn (
    .clk              (clk_root_g),
    .rst_n            (rst_root_n),
    .clk_half         (clk_half_g),
    .rst_half_n       (rst_half_n),
    .half_phase       (half_phase),
    .gap_window       (gap_window),
    .gap_ack          (gap_ack),
    .gap_retune       (gap_retune),
    .gap_freq         (gap_freq),
    .res_data         (res_data),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .reg_req          (reg_req),
    .reg_addr         (reg_addr),
    .reg_write        (reg_write),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_err          (reg_err),
    .chain_acquire    (chain_acquire),
    .chain_decode     (chain_decode),
    .chain_abort      (chain_abort),
    .peak_ratio       (peak_ratio),
    .chain_null_seen  (chain_null_seen),
    .chain_acq_done   (chain_acq_done),
    .chain_acq_ok     (chain_acq_ok),
    .chain_offset     (chain_offset),
    .chain_dec_done   (chain_dec_done),
    .chain_lq         (chain_lq),
    .chain_overrun    (chain_overrun),
    .sym_cycles       (sym_cycles),
    .sym_cycles_valid (sym_cycles_valid),
    .fic_start        (fic_start),
    .fic_abort        (fic_abort),
    .fic_done         (fic_done),
    .fib_ok_count     (fib_ok_count),
    .eid_valid        (eid_valid),
    .eid              (eid),
    .ring_slot        (ring_slot),
    .ring_room        (ring_room),
    .fib_commit       (fib_commit),
    .fib_dropped      (fib_dropped),
    .perf_clear       (perf_clear),
    .viterbi_busy     (viterbi_busy),
    .viterbi_bits     (viterbi_bits),
    .viterbi_starve   (viterbi_starve),
    .table_p0_en      (table_p0_en),
    .table_p0_we      (table_p0_we),
    .table_p0_mask    (table_p0_mask),
    .table_p0_addr    (table_p0_addr),
    .table_p0_wdata   (table_p0_wdata),
    .table_p0_rdata   (table_p0_rdata),
    .ring_p0_en       (ring_p0_en),
    .ring_p0_addr     (ring_p0_addr),
    .ring_p1_en       (ring_p1_en),
    .ring_p1_addr     (ring_p1_addr),
    .ring_p1_rdata    (ring_p1_rdata)
  );

  // Capture
  logic [1:0]  cap_mode;
  logic        cap_arm;
  logic        cap_disarm;
  logic [23:0] nco_freq;
  logic        nco_load;
  logic [11:0] timing_adjust;
  logic        timing_load;
  logic [1:0]  buf_owner;
  logic        cap_wr_en;
  logic [10:0] cap_wr_addr;
  logic [31:0] cap_wr_data;
  logic        guard_p0_en;
  logic        guard_p0_we;
  logic [8:0]  guard_p0_addr;
  logic [31:0] guard_p0_wdata;
  logic        guard_p1_en;
  logic [8:0]  guard_p1_addr;
  logic [31:0] guard_p1_rdata;
  logic        null_found;
  logic        sym_done;
  logic [2:0]  sym_index;
  logic        guard_done;
  logic [31:0] guard_corr_re;
  logic [31:0] guard_corr_im;
  logic        cap_overrun;

  cap_top u_cap (
    .clk_qtr_g      (clk_qtr_g),
    .rst_qtr_n      (rst_qtr_n),
    .clk_root_g     (clk_root_g),
    .rst_root_n     (rst_root_n),
    .dfe_i          (dfe_i),
    .dfe_q          (dfe_q),
    .dfe_valid      (dfe_valid),
    .phase_locked   (phase_locked),
    .cap_mode       (cap_mode),
    .cap_arm        (cap_arm),
    .cap_disarm     (cap_disarm),
    .nco_freq       (nco_freq),
    .nco_load       (nco_load),
    .timing_adjust  (timing_adjust),
    .timing_load    (timing_load),
    .buf_owned      (buf_owner == 2'd0),
    .cap_wr_en      (cap_wr_en),
    .cap_wr_addr    (cap_wr_addr),
    .cap_wr_data    (cap_wr_data),
    .guard_p0_en    (guard_p0_en),
    .guard_p0_we    (guard_p0_we),
    .guard_p0_addr  (guard_p0_addr),
    .guard_p0_wdata (guard_p0_wdata),
    .guard_p1_en    (guard_p1_en),
    .guard_p1_addr  (guard_p1_addr),
    .guard_p1_rdata (guard_p1_rdata),
    .null_found     (null_found),
    .sym_done       (sym_done),
    .sym_index      (sym_index),
    .guard_done     (guard_done),
    .guard_corr_re  (guard_corr_re),
    .guard_corr_im  (guard_corr_im),
    .cap_overrun    (cap_overrun)
  );

  // Demodulator and chain controller
  logic             xfm_start;
  logic             xfm_inverse;
  logic [10:0]      xfm_scale_mask;
  logic             xfm_busy;
  logic             xfm_done;
  logic [1:0]       dem_rd_en;
  logic [1:0][10:0] dem_rd_addr;
  logic [1:0][31:0] dem_rd_data;
  logic [1:0]       dem_wr_en;
  logic [1:0][10:0] dem_wr_addr;
  logic [1:0][31:0] dem_wr_data;
  logic             prev0_p0_en;
  logic             prev0_p0_we;
  logic [3:0]       prev0_p0_mask;
  logic [8:0]       prev0_p0_addr;
  logic [31:0]      prev0_p0_wdata;
  logic             prev0_p1_en;
  logic [8:0]       prev0_p1_addr;
  logic [31:0]      prev0_p1_rdata;
  logic             prev1_p0_en;
  logic             prev1_p0_we;
  logic [3:0]       prev1_p0_mask;
  logic [8:0]       prev1_p0_addr;
  logic [31:0]      prev1_p0_wdata;
  logic             prev1_p1_en;
  logic [8:0]       prev1_p1_addr;
  logic [31:0]      prev1_p1_rdata;
  logic             soft_valid;
  logic [7:0]       soft_data;
  logic             soft_ready;
  logic             symbol_active;

  dem_top u_dem (
    .clk_root_g       (clk_root_g),
    .clk_dem          (clk_dem),
    .rst_root_n       (rst_root_n),
    .chain_acquire    (chain_acquire),
    .chain_decode     (chain_decode),
    .chain_abort      (chain_abort),
    .peak_ratio       (peak_ratio),
    .chain_null_seen  (chain_null_seen),
    .chain_acq_done   (chain_acq_done),
    .chain_acq_ok     (chain_acq_ok),
    .chain_offset     (chain_offset),
    .chain_timing     (chain_timing),
    .chain_dec_done   (chain_dec_done),
    .chain_lq         (chain_lq),
    .chain_overrun    (chain_overrun),
    .sym_cycles       (sym_cycles),
    .sym_cycles_valid (sym_cycles_valid),
    .cap_mode         (cap_mode),
    .cap_arm          (cap_arm),
    .cap_disarm       (cap_disarm),
    .nco_freq         (nco_freq),
    .nco_load         (nco_load),
    .timing_adjust    (timing_adjust),
    .timing_load      (timing_load),
    .null_found       (null_found),
    .sym_done         (sym_done),
    .sym_index        (sym_index),
    .guard_done       (guard_done),
    .guard_corr_re    (guard_corr_re),
    .guard_corr_im    (guard_corr_im),
    .cap_overrun      (cap_overrun),
    .guard_p0_en      (guard_p0_en),
    .guard_p0_we      (guard_p0_we),
    .guard_p0_addr    (guard_p0_addr),
    .guard_p0_wdata   (guard_p0_wdata),
    .guard_p1_en      (guard_p1_en),
    .guard_p1_addr    (guard_p1_addr),
    .guard_p1_rdata   (guard_p1_rdata),
    .xfm_start        (xfm_start),
    .xfm_inverse      (xfm_inverse),
    .xfm_scale_mask   (xfm_scale_mask),
    .xfm_busy         (xfm_busy),
    .xfm_done         (xfm_done),
    .xfm_clk_en       (xfm_clk_en),
    .dem_clk_en       (dem_clk_en),
    .buf_owner        (buf_owner),
    .dem_rd_en        (dem_rd_en),
    .dem_rd_addr      (dem_rd_addr),
    .dem_rd_data      (dem_rd_data),
    .dem_wr_en        (dem_wr_en),
    .dem_wr_addr      (dem_wr_addr),
    .dem_wr_data      (dem_wr_data),
    .prev0_p0_en      (prev0_p0_en),
    .prev0_p0_we      (prev0_p0_we),
    .prev0_p0_mask    (prev0_p0_mask),
    .prev0_p0_addr    (prev0_p0_addr),
    .prev0_p0_wdata   (prev0_p0_wdata),
    .prev0_p1_en      (prev0_p1_en),
    .prev0_p1_addr    (prev0_p1_addr),
    .prev0_p1_rdata   (prev0_p1_rdata),
    .prev1_p0_en      (prev1_p0_en),
    .prev1_p0_we      (prev1_p0_we),
    .prev1_p0_mask    (prev1_p0_mask),
    .prev1_p0_addr    (prev1_p0_addr),
    .prev1_p0_wdata   (prev1_p0_wdata),
    .prev1_p1_en      (prev1_p1_en),
    .prev1_p1_addr    (prev1_p1_addr),
    .prev1_p1_rdata   (prev1_p1_rdata),
    .soft_valid       (soft_valid),
    .soft_data        (soft_data),
    .soft_ready       (soft_ready),
    .symbol_active    (symbol_active)
  );

  // Transform engine and symbol-buffer arbiter
  logic [3:0]       eng_rd_en;
  logic [3:0][8:0]  eng_rd_row;
  logic [3:0][31:0] eng_rd_data;
  logic [3:0]       eng_wr_en;
  logic [3:0][8:0]  eng_wr_row;
  logic [3:0][31:0] eng_wr_data;
  logic [3:0]       bank_p0_en;
  logic [3:0]       bank_p0_we;
  logic [3:0][8:0]  bank_p0_addr;
  logic [3:0][31:0] bank_p0_wdata;
  logic [3:0]       bank_p1_en;
  logic [3:0][8:0]  bank_p1_addr;
  logic [3:0][31:0] bank_p1_rdata;

  // The engine's own clock enable and overflow flag have no user here
  logic unused_xfm_clk_en;
  logic unused_xfm_overflow;

  xfm_engine u_xfm (
    .clk         (clk_xfm),
    .rst_n       (rst_root_n),
    .start       (xfm_start),
    .inverse     (xfm_inverse),
    .scale_mask  (xfm_scale_mask),
    .busy        (xfm_busy),
    .done        (xfm_done),
    .overflow    (unused_xfm_overflow),
    .clk_en      (unused_xfm_clk_en),
    .eng_rd_en   (eng_rd_en),
    .eng_rd_row  (eng_rd_row),
    .eng_rd_data (eng_rd_data),
    .eng_wr_en   (eng_wr_en),
    .eng_wr_row  (eng_wr_row),
    .eng_wr_data (eng_wr_data)
  );

  xfm_bank_arbiter u_arb (
    .clk           (clk_root_g),
    .rst_n         (rst_root_n),
    .owner         (buf_owner),
    .cap_wr_en     (cap_wr_en),
    .cap_wr_addr   (cap_wr_addr),
    .cap_wr_data   (cap_wr_data),
    .eng_rd_en     (eng_rd_en),
    .eng_rd_row    (eng_rd_row),
    .eng_rd_data   (eng_rd_data),
    .eng_wr_en     (eng_wr_en),
    .eng_wr_row    (eng_wr_row),
    .eng_wr_data   (eng_wr_data),
    .dem_rd_en     (dem_rd_en),
    .dem_rd_addr   (dem_rd_addr),
    .dem_rd_data   (dem_rd_data),
    .dem_wr_en     (dem_wr_en),
    .dem_wr_addr   (dem_wr_addr),
    .dem_wr_data   (dem_wr_data),
    .bank_p0_en    (bank_p0_en),
    .bank_p0_we    (bank_p0_we),
    .bank_p0_addr  (bank_p0_addr),
    .bank_p0_wdata (bank_p0_wdata),
    .bank_p1_en    (bank_p1_en),
    .bank_p1_addr  (bank_p1_addr),
    .bank_p1_rdata (bank_p1_rdata)
  );

  // FIC decoder
  logic        surv0_p0_en;
  logic        surv0_p0_we;
  logic [3:0]  surv0_p0_mask;
  logic [7:0]  surv0_p0_addr;
  logic [31:0] surv0_p0_wdata;
  logic        surv0_p1_en;
  logic [7:0]  surv0_p1_addr;
  logic [31:0] surv0_p1_rdata;
  logic        surv1_p0_en;
  logic        surv1_p0_we;
  logic [3:0]  surv1_p0_mask;
  logic [7:0]  surv1_p0_addr;
  logic [31:0] surv1_p0_wdata;
  logic        surv1_p1_en;
  logic [7:0]  surv1_p1_addr;
  logic [31:0] surv1_p1_rdata;

  fic_top #(
    .ACS_UNITS (ACS_UNITS)
  ) u_fic (
    .clk_root_g     (clk_root_g),
    .clk_half_g     (clk_half_g),
    .clk_acs        (clk_acs),
    .rst_root_n     (rst_root_n),
    .rst_half_n     (rst_half_n),
    .soft_valid     (soft_valid),
    .soft_data      (soft_data),
    .soft_ready     (soft_ready),
    .symbol_active  (symbol_active),
    .fic_start      (fic_start),
    .fic_abort      (fic_abort),
    .fic_busy       (fic_busy),
    .fic_done       (fic_done),
    .fib_ok_count   (fib_ok_count),
    .eid_valid      (eid_valid),
    .eid            (eid),
    .ring_p0_en     (ring_p0_en),
    .ring_p0_we     (ring_p0_we),
    .ring_p0_addr   (ring_p0_addr),
    .ring_p0_wdata  (ring_p0_wdata),
    .ring_slot      (ring_slot),
    .ring_room      (ring_room),
    .fib_commit     (fib_commit),
    .fib_dropped    (fib_dropped),
    .surv0_p0_en    (surv0_p0_en),
    .surv0_p0_we    (surv0_p0_we),
    .surv0_p0_mask  (surv0_p0_mask),
    .surv0_p0_addr  (surv0_p0_addr),
    .surv0_p0_wdata (surv0_p0_wdata),
    .surv0_p1_en    (surv0_p1_en),
    .surv0_p1_addr  (surv0_p1_addr),
    .surv0_p1_rdata (surv0_p1_rdata),
    .surv1_p0_en    (surv1_p0_en),
    .surv1_p0_we    (surv1_p0_we),
    .surv1_p0_mask  (surv1_p0_mask),
    .surv1_p0_addr  (surv1_p0_addr),
    .surv1_p0_wdata (surv1_p0_wdata),
    .surv1_p1_en    (surv1_p1_en),
    .surv1_p1_addr  (surv1_p1_addr),
    .surv1_p1_rdata (surv1_p1_rdata),
    .acs_clk_en     (acs_clk_en),
    .perf_clear     (perf_clear),
    .viterbi_busy   (viterbi_busy),
    .viterbi_bits   (viterbi_bits),
    .viterbi_starve (viterbi_starve)
  );

  // Symbol buffer banks, written in whole words
  logic [3:0][31:0] unused_bank_p0_rdata;

  sram_512x32 sym_bank0 (
    .clk_macro (clk_root_sram),
    .clk       (clk_root_g),
    .p0_en     (bank_p0_en[0]),
    .p0_we     (bank_p0_we[0]),
    .p0_mask   (4'hf),
    .p0_addr   (bank_p0_addr[0]),
    .p0_wdata  (bank_p0_wdata[0]),
    .p0_rdata  (unused_bank_p0_rdata[0]),
    .p1_en     (bank_p1_en[0]),
    .p1_addr   (bank_p1_addr[0]),
    .p1_rdata  (bank_p1_rdata[0])
  );

  sram_512x32 sym_bank1 (
    .clk_macro (clk_root_sram),
    .clk       (clk_root_g),
    .p0_en     (bank_p0_en[1]),
    .p0_we     (bank_p0_we[1]),
    .p0_mask   (4'hf),
    .p0_addr   (bank_p0_addr[1]),
    .p0_wdata  (bank_p0_wdata[1]),
    .p0_rdata  (unused_bank_p0_rdata[1]),
    .p1_en     (bank_p1_en[1]),
    .p1_addr   (bank_p1_addr[1]),
    .p1_rdata  (bank_p1_rdata[1])
  );

  sram_512x32 sym_bank2 (
    .clk_macro (clk_root_sram),
    .clk       (clk_root_g),
    .p0_en     (bank_p0_en[2]),
    .p0_we     (bank_p0_we[2]),
    .p0_mask   (4'hf),
    .p0_addr   (bank_p0_addr[2]),
    .p0_wdata  (bank_p0_wdata[2]),
    .p0_rdata  (unused_bank_p0_rdata[2]),
    .p1_en     (bank_p1_en[2]),
    .p1_addr   (bank_p1_addr[2]),
    .p1_rdata  (bank_p1_rdata[2])
  );

  sram_512x32 sym_bank3 (
    .clk_macro (clk_root_sram),
    .clk       (clk_root_g),
    .p0_en     (bank_p0_en[3]),
    .p0_we     (bank_p0_we[3]),
    .p0_mask   (4'hf),
    .p0_addr   (bank_p0_addr[3]),
    .p0_wdata  (bank_p0_wdata[3]),
    .p0_rdata  (unused_bank_p0_rdata[3]),
    .p1_en     (bank_p1_en[3]),
    .p1_addr   (bank_p1_addr[3]),
    .p1_rdata  (bank_p1_rdata[3])
  );

  // Previous-carrier banks, port 0 written only
  logic [31:0] unused_prev0_p0_rdata;
  logic [31:0] unused_prev1_p0_rdata;

  sram_512x32 prev_bank0 (
    .clk_macro (clk_root_sram),
    .clk       (clk_root_g),
    .p0_en     (prev0_p0_en),
    .p0_we     (prev0_p0_we),
    .p0_mask   (prev0_p0_mask),
    .p0_addr   (prev0_p0_addr),
    .p0_wdata  (prev0_p0_wdata),
    .p0_rdata  (unused_prev0_p0_rdata),
    .p1_en     (prev0_p1_en),
    .p1_addr   (prev0_p1_addr),
    .p1_rdata  (prev0_p1_rdata)
  );

  sram_512x32 prev_bank1 (
    .clk_macro (clk_root_sram),
    .clk       (clk_root_g),
    .p0_en     (prev1_p0_en),
    .p0_we     (prev1_p0_we),
    .p0_mask   (prev1_p0_mask),
    .p0_addr   (prev1_p0_addr),
    .p0_wdata  (prev1_p0_wdata),
    .p0_rdata  (unused_prev1_p0_rdata),
    .p1_en     (prev1_p1_en),
    .p1_addr   (prev1_p1_addr),
    .p1_rdata  (prev1_p1_rdata)
  );

  // Survivor banks, port 0 written only
  logic [31:0] unused_surv0_p0_rdata;
  logic [31:0] unused_surv1_p0_rdata;

  sram_256x32 surv_bank0 (
    .clk_macro (clk_root_sram),
    .clk       (clk_root_g),
    .p0_en     (surv0_p0_en),
    .p0_we     (surv0_p0_we),
    .p0_mask   (surv0_p0_mask),
    .p0_addr   (surv0_p0_addr),
    .p0_wdata  (surv0_p0_wdata),
    .p0_rdata  (unused_surv0_p0_rdata),
    .p1_en     (surv0_p1_en),
    .p1_addr   (surv0_p1_addr),
    .p1_rdata  (surv0_p1_rdata)
  );

  sram_256x32 surv_bank1 (
    .clk_macro (clk_root_sram),
    .clk       (clk_root_g),
    .p0_en     (surv1_p0_en),
    .p0_we     (surv1_p0_we),
    .p0_mask   (surv1_p0_mask),
    .p0_addr   (surv1_p0_addr),
    .p0_wdata  (surv1_p0_wdata),
    .p0_rdata  (unused_surv1_p0_rdata),
    .p1_en     (surv1_p1_en),
    .p1_addr   (surv1_p1_addr),
    .p1_rdata  (surv1_p1_rdata)
  );

  // Ensemble table, port 1 unused
  logic [31:0] unused_table_p1_rdata;

  sram_256x32 ens_table (
    .clk_macro (clk_root_sram),
    .clk       (clk_root_g),
    .p0_en     (table_p0_en),
    .p0_we     (table_p0_we),
    .p0_mask   (table_p0_mask),
    .p0_addr   (table_p0_addr),
    .p0_wdata  (table_p0_wdata),
    .p0_rdata  (table_p0_rdata),
    .p1_en     (1'b0),
    .p1_addr   (8'd0),
    .p1_rdata  (unused_table_p1_rdata)
  );

  // FIB ring on clk_half, port 0 written only
  logic [7:0] unused_ring_p0_rdata;

  sram_1024x8 fib_ring (
    .clk_macro (clk_half_sram),
    .clk       (clk_half_g),
    .p0_en     (ring_p0_en),
    .p0_we     (ring_p0_we),
    .p0_mask   (1'b1),
    .p0_addr   (ring_p0_addr),
    .p0_wdata  (ring_p0_wdata),
    .p0_rdata  (unused_ring_p0_rdata),
    .p1_en     (ring_p1_en),
    .p1_addr   (ring_p1_addr),
    .p1_rdata  (ring_p1_rdata)
  );

  // Status without a register in this block
  logic unused_status;
  assign unused_status = fic_busy ^ (^chain_timing);

  // Scan chains are not part of the RTL, so their outputs stay low
  logic unused_scan;
  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out    = '0;

endmodule
