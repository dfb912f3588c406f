// Capture unit: DFE input, decimation, derotation, null search and symbol capture

module cap_top (
  input  logic        clk_qtr_g,
  input  logic        rst_qtr_n,
  input  logic        clk_root_g,
  input  logic        rst_root_n,

  // DFE samples at 4.096 Msps
  input  logic [11:0] dfe_i,
  input  logic [11:0] dfe_q,
  input  logic        dfe_valid,
  input  logic        phase_locked,

  // control
  input  logic [1:0]  cap_mode,
  input  logic        cap_arm,
  input  logic        cap_disarm,
  input  logic [23:0] nco_freq,
  input  logic        nco_load,
  input  logic [11:0] timing_adjust,
  input  logic        timing_load,

  // symbol buffer
  input  logic        buf_owned,
  output logic        cap_wr_en,
  output logic [10:0] cap_wr_addr,
  output logic [31:0] cap_wr_data,

  // prev_bank0 in the acquisition frame
  output logic        guard_p0_en,
  output logic        guard_p0_we,
  output logic [8:0]  guard_p0_addr,
  output logic [31:0] guard_p0_wdata,
  output logic        guard_p1_en,
  output logic [8:0]  guard_p1_addr,
  input  logic [31:0] guard_p1_rdata,

  // status
  output logic        null_found,
  output logic        sym_done,
  output logic [2:0]  sym_index,
  output logic        guard_done,
  output logic [31:0] guard_corr_re,
  output logic [31:0] guard_corr_im,
  output logic        cap_overrun
);

  // control registers, read by the quarter-rate side as synchronous data
  logic [23:0]        nco_freq_reg;
  logic signed [11:0] adjust_reg;

  always_ff @(posedge clk_root_g or negedge rst_root_n)
    if (!rst_root_n) begin
      nco_freq_reg <= '0;
      adjust_reg   <= '0;
    end else begin
      if (nco_load) nco_freq_reg <= nco_freq;
      if (timing_load) adjust_reg <= timing_adjust;
    end

  // quarter-rate chain
  logic signed [15:0] front_re, front_im;
  logic        [17:0] front_power;
  logic               front_valid, front_null_end, front_toggle;
  logic               listen;

  cap_front u_front (
    .clk          (clk_qtr_g),
    .rst_n        (rst_qtr_n),
    .dfe_i        (dfe_i),
    .dfe_q        (dfe_q),
    .dfe_valid    (dfe_valid),
    .phase_locked (phase_locked),
    .nco_freq     (nco_freq_reg),
    .sample_re    (front_re),
    .sample_im    (front_im),
    .sample_power (front_power),
    .sample_valid (front_valid)
  );

  cap_null_detect u_null_detect (
    .clk           (clk_qtr_g),
    .rst_n         (rst_qtr_n),
    .power         (front_power),
    .power_valid   (front_valid),
    .listen        (listen),
    .null_end      (front_null_end),
    .sample_toggle (front_toggle)
  );

  // root-domain windowing and guard correlation
  logic               corr_clear, corr_start, corr_counted, corr_last;
  logic signed [15:0] useful_re, useful_im;

  cap_window u_window (
    .clk            (clk_root_g),
    .rst_n          (rst_root_n),
    .phase_locked   (phase_locked),
    .front_re       (front_re),
    .front_im       (front_im),
    .front_null_end (front_null_end),
    .front_toggle   (front_toggle),
    .listen         (listen),
    .cap_mode       (cap_mode),
    .cap_arm        (cap_arm),
    .cap_disarm     (cap_disarm),
    .adjust         (adjust_reg),
    .buf_owned      (buf_owned),
    .cap_wr_en      (cap_wr_en),
    .cap_wr_addr    (cap_wr_addr),
    .cap_wr_data    (cap_wr_data),
    .guard_p0_en    (guard_p0_en),
    .guard_p0_we    (guard_p0_we),
    .guard_p0_addr  (guard_p0_addr),
    .guard_p0_wdata (guard_p0_wdata),
    .guard_p1_en    (guard_p1_en),
    .guard_p1_addr  (guard_p1_addr),
    .corr_clear     (corr_clear),
    .corr_start     (corr_start),
    .corr_counted   (corr_counted),
    .corr_last      (corr_last),
    .useful_re      (useful_re),
    .useful_im      (useful_im),
    .null_found     (null_found),
    .sym_done       (sym_done),
    .sym_index      (sym_index),
    .cap_overrun    (cap_overrun)
  );

  cap_guard_corr u_guard_corr (
    .clk           (clk_root_g),
    .rst_n         (rst_root_n),
    .clear         (corr_clear),
    .start         (corr_start),
    .counted       (corr_counted),
    .last          (corr_last),
    .guard_word    (guard_p1_rdata),
    .useful_re     (useful_re),
    .useful_im     (useful_im),
    .guard_done    (guard_done),
    .guard_corr_re (guard_corr_re),
    .guard_corr_im (guard_corr_im)
  );

endmodule
