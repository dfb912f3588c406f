// Synchronization, demodulation and the chain controller
module dem_top
  import dem_pkg::*;
#(
  parameter bit GUARD_CONJUGATE = 1'b0
) (
  input  logic             clk_root_g,
  input  logic             clk_dem,
  input  logic             rst_root_n,

  // Scan controller
  input  logic             chain_acquire,
  input  logic             chain_decode,
  input  logic             chain_abort,
  input  logic [7:0]       peak_ratio,
  output logic             chain_null_seen,
  output logic             chain_acq_done,
  output logic             chain_acq_ok,
  output logic [15:0]      chain_offset,
  output logic [11:0]      chain_timing,
  output logic             chain_dec_done,
  output logic [15:0]      chain_lq,
  output logic             chain_overrun,
  output logic [15:0]      sym_cycles,
  output logic             sym_cycles_valid,

  // Capture control and status
  output logic [1:0]       cap_mode,
  output logic             cap_arm,
  output logic             cap_disarm,
  output logic [23:0]      nco_freq,
  output logic             nco_load,
  output logic [11:0]      timing_adjust,
  output logic             timing_load,
  input  logic             null_found,
  input  logic             sym_done,
  input  logic [2:0]       sym_index,
  input  logic             guard_done,
  input  logic [31:0]      guard_corr_re,
  input  logic [31:0]      guard_corr_im,
  input  logic             cap_overrun,

  // Capture's guard store, routed to prev_bank0 in the acquisition frame
  input  logic             guard_p0_en,
  input  logic             guard_p0_we,
  input  logic [8:0]       guard_p0_addr,
  input  logic [31:0]      guard_p0_wdata,
  input  logic             guard_p1_en,
  input  logic [8:0]       guard_p1_addr,
  output logic [31:0]      guard_p1_rdata,

  // Transform engine and clock enables
  output logic             xfm_start,
  output logic             xfm_inverse,
  output logic [10:0]      xfm_scale_mask,
  input  logic             xfm_busy,
  input  logic             xfm_done,
  output logic             xfm_clk_en,
  output logic             dem_clk_en,

  // Symbol buffer arbiter, demodulator client
  output logic [1:0]       buf_owner,
  output logic [1:0]       dem_rd_en,
  output logic [1:0][10:0] dem_rd_addr,
  input  logic [1:0][31:0] dem_rd_data,
  output logic [1:0]       dem_wr_en,
  output logic [1:0][10:0] dem_wr_addr,
  output logic [1:0][31:0] dem_wr_data,

  // Previous-carrier banks
  output logic             prev0_p0_en,
  output logic             prev0_p0_we,
  output logic [3:0]       prev0_p0_mask,
  output logic [8:0]       prev0_p0_addr,
  output logic [31:0]      prev0_p0_wdata,
  output logic             prev0_p1_en,
  output logic [8:0]       prev0_p1_addr,
  input  logic [31:0]      prev0_p1_rdata,
  output logic             prev1_p0_en,
  output logic             prev1_p0_we,
  output logic [3:0]       prev1_p0_mask,
  output logic [8:0]       prev1_p0_addr,
  output logic [31:0]      prev1_p0_wdata,
  output logic             prev1_p1_en,
  output logic [8:0]       prev1_p1_addr,
  input  logic [31:0]      prev1_p1_rdata,

  // Soft bits to the FIC decoder
  output logic             soft_valid,
  output logic [7:0]       soft_data,
  input  logic             soft_ready,
  output logic             symbol_active
);

  // Controller to datapath
  logic        fic_symbol, soft_seen;
  logic        prev_grant, multiplier_diff;
  logic        cordic_start, cordic_busy;
  logic [15:0] angle;
  logic        sweep_start, sweep_busy;
  sweep_mode_t sweep_mode;
  logic [16:0] offset_fine;
  logic [3:0]  product_shift, best_shift;
  logic [27:0] magnitude_sum;
  logic [15:0] peak_magnitude;
  logic [10:0] peak_index;
  logic        diff_start, diff_fic, diff_busy, soft_shift_high;
  logic [3:0]  carrier_shift;
  logic [29:0] phase_error_sum, amplitude_sum;

  dem_ctrl #(
    .GUARD_CONJUGATE (GUARD_CONJUGATE)
  ) u_ctrl (
    .clk              (clk_root_g),
    .rst_n            (rst_root_n),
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
    .cap_overrun      (cap_overrun),
    .buf_owner        (buf_owner),
    .xfm_start        (xfm_start),
    .xfm_inverse      (xfm_inverse),
    .xfm_scale_mask   (xfm_scale_mask),
    .xfm_busy         (xfm_busy),
    .xfm_done         (xfm_done),
    .prev_grant       (prev_grant),
    .multiplier_diff  (multiplier_diff),
    .symbol_active    (fic_symbol),
    .cordic_start     (cordic_start),
    .cordic_busy      (cordic_busy),
    .angle            (angle),
    .sweep_start      (sweep_start),
    .sweep_mode       (sweep_mode),
    .offset_fine      (offset_fine),
    .product_shift    (product_shift),
    .sweep_busy       (sweep_busy),
    .magnitude_sum    (magnitude_sum),
    .peak_magnitude   (peak_magnitude),
    .peak_index       (peak_index),
    .best_shift       (best_shift),
    .diff_start       (diff_start),
    .diff_fic         (diff_fic),
    .carrier_shift    (carrier_shift),
    .soft_shift_high  (soft_shift_high),
    .diff_busy        (diff_busy),
    .phase_error_sum  (phase_error_sum),
    .amplitude_sum    (amplitude_sum)
  );

  // Clock enables. Each start pulse is part of the enable, so the gated clock delivers the
  // edge that samples it.
  assign xfm_clk_en = xfm_start || xfm_busy;
  assign dem_clk_en = chain_abort || cordic_start || sweep_start || diff_start
                      || cordic_busy || sweep_busy || diff_busy;

  dem_cordic u_cordic (
    .clk    (clk_dem),
    .rst_n  (rst_root_n),
    .abort  (chain_abort),
    .start  (cordic_start),
    .x_in   (guard_corr_re),
    .y_in   (guard_corr_im),
    .busy   (cordic_busy),
    .angle  (angle)
  );

  // Shared multipliers
  logic [1:0][11:0] sweep_a_re, sweep_a_im, diff_a_re, diff_a_im, mul_a_re, mul_a_im;
  logic [1:0][7:0]  sweep_b_re, sweep_b_im, diff_b_re, diff_b_im, mul_b_re, mul_b_im;
  logic [1:0][20:0] mul_re, mul_im;

  assign mul_a_re = multiplier_diff ? diff_a_re : sweep_a_re;
  assign mul_a_im = multiplier_diff ? diff_a_im : sweep_a_im;
  assign mul_b_re = multiplier_diff ? diff_b_re : sweep_b_re;
  assign mul_b_im = multiplier_diff ? diff_b_im : sweep_b_im;

  dem_cmul u_cmul (
    .clk  (clk_dem),
    .a_re (mul_a_re),
    .a_im (mul_a_im),
    .b_re (mul_b_re),
    .b_im (mul_b_im),
    .p_re (mul_re),
    .p_im (mul_im)
  );

  // Sweeps over the buffer
  logic [1:0]       sweep_rd_en;
  logic [1:0][10:0] sweep_rd_addr;

  dem_sweep u_sweep (
    .clk            (clk_dem),
    .rst_n          (rst_root_n),
    .abort          (chain_abort),
    .start          (sweep_start),
    .mode           (sweep_mode),
    .offset_fine    (offset_fine),
    .shift          (product_shift),
    .busy           (sweep_busy),
    .rd_en          (sweep_rd_en),
    .rd_addr        (sweep_rd_addr),
    .rd_data        (dem_rd_data),
    .wr_en          (dem_wr_en),
    .wr_addr        (dem_wr_addr),
    .wr_data        (dem_wr_data),
    .mul_a_re       (sweep_a_re),
    .mul_a_im       (sweep_a_im),
    .mul_b_re       (sweep_b_re),
    .mul_b_im       (sweep_b_im),
    .mul_re         (mul_re),
    .mul_im         (mul_im),
    .magnitude_sum  (magnitude_sum),
    .peak_magnitude (peak_magnitude),
    .peak_index     (peak_index),
    .best_shift     (best_shift)
  );

  // Differential demodulation
  logic [1:0]       diff_rd_en;
  logic [1:0][10:0] diff_rd_addr;
  logic [1:0]       prev_wr_en, prev_rd_en;
  logic [1:0][3:0]  prev_wr_mask;
  logic [1:0][8:0]  prev_wr_row, prev_rd_row;
  logic [1:0][31:0] prev_wr_data, prev_rd_data;

  dem_diff u_diff (
    .clk             (clk_dem),
    .rst_n           (rst_root_n),
    .abort           (chain_abort),
    .start           (diff_start),
    .fic             (diff_fic),
    .carrier_shift   (carrier_shift),
    .soft_shift_high (soft_shift_high),
    .busy            (diff_busy),
    .rd_en           (diff_rd_en),
    .rd_addr         (diff_rd_addr),
    .rd_data         (dem_rd_data),
    .prev_wr_en      (prev_wr_en),
    .prev_wr_mask    (prev_wr_mask),
    .prev_wr_row     (prev_wr_row),
    .prev_wr_data    (prev_wr_data),
    .prev_rd_en      (prev_rd_en),
    .prev_rd_row     (prev_rd_row),
    .prev_rd_data    (prev_rd_data),
    .mul_a_re        (diff_a_re),
    .mul_a_im        (diff_a_im),
    .mul_b_re        (diff_b_re),
    .mul_b_im        (diff_b_im),
    .mul_re          (mul_re),
    .mul_im          (mul_im),
    .soft_valid      (soft_valid),
    .soft_data       (soft_data),
    .soft_ready      (soft_ready),
    .phase_error_sum (phase_error_sum),
    .amplitude_sum   (amplitude_sum)
  );

  // Starvation counts only once the symbol's first soft bits have left the pipeline
  always_ff @(posedge clk_root_g or negedge rst_root_n)
    if (!rst_root_n)
      soft_seen <= 1'b0;
    else if (!fic_symbol)
      soft_seen <= 1'b0;
    else if (soft_valid && soft_ready)
      soft_seen <= 1'b1;

  assign symbol_active = fic_symbol && soft_seen;

  // Buffer reads; only one of the two units runs at a time
  for (genvar port = 0; port < 2; port++) begin : g_read
    assign dem_rd_en[port]   = sweep_rd_en[port] || diff_rd_en[port];
    assign dem_rd_addr[port] = sweep_rd_en[port] ? sweep_rd_addr[port] : diff_rd_addr[port];
  end

  // Previous-carrier banks, bank 0 lent to capture for the guard in the acquisition frame
  assign prev0_p0_en    = prev_grant ? guard_p0_en : prev_wr_en[0];
  assign prev0_p0_we    = prev_grant ? guard_p0_we : prev_wr_en[0];
  assign prev0_p0_mask  = prev_grant ? 4'hf : prev_wr_mask[0];
  assign prev0_p0_addr  = prev_grant ? guard_p0_addr : prev_wr_row[0];
  assign prev0_p0_wdata = prev_grant ? guard_p0_wdata : prev_wr_data[0];
  assign prev0_p1_en    = prev_grant ? guard_p1_en : prev_rd_en[0];
  assign prev0_p1_addr  = prev_grant ? guard_p1_addr : prev_rd_row[0];
  assign guard_p1_rdata = prev0_p1_rdata;

  assign prev1_p0_en    = prev_wr_en[1];
  assign prev1_p0_we    = prev_wr_en[1];
  assign prev1_p0_mask  = prev_wr_mask[1];
  assign prev1_p0_addr  = prev_wr_row[1];
  assign prev1_p0_wdata = prev_wr_data[1];
  assign prev1_p1_en    = prev_rd_en[1];
  assign prev1_p1_addr  = prev_rd_row[1];

  assign prev_rd_data[0] = prev0_p1_rdata;
  assign prev_rd_data[1] = prev1_p1_rdata;

  // Checks
  // verilator lint_off SYNCASYNCNET
  always @(posedge clk_root_g)
    if (rst_root_n) begin
      assert (!(sweep_busy && diff_busy)) else $error("dem_top: sweep and differential passes overlap");
      assert (!(prev_grant && (prev_wr_en != 2'b00 || prev_rd_en != 2'b00)))
        else $error("dem_top: previous-carrier access while capture holds bank 0");
    end
  // verilator lint_on SYNCASYNCNET

endmodule
