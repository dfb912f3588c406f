// Clock generation. A two-bit phase counter on clk_root opens the half and
// quarter gates, so every divided edge is a clk_root edge. A dfe_sync that
// finds the counter out of phase reloads it and closes the divided gates for
// three cycles, which stretches the divided periods but never shortens them.
module clk_gen (
  input  logic clk_root,
  input  logic scan_clk,
  input  logic pclk,
  input  logic test_mode,
  input  logic dfe_sync,
  input  logic rst_root_n,
  input  logic xfm_clk_en,
  input  logic dem_clk_en,
  input  logic acs_clk_en,
  output logic clk_root_g,
  output logic clk_root_sram,
  output logic clk_xfm,
  output logic clk_dem,
  output logic clk_half_g,
  output logic clk_half_sram,
  output logic clk_acs,
  output logic clk_qtr_g,
  output logic pclk_g,
  output logic clk_mux_out,
  output logic half_phase,
  output logic qtr_phase,
  output logic res_phase,
  output logic phase_locked
);

  // Clock sources
  clock_mux u_root_mux (.clk0(clk_root), .clk1(scan_clk), .select(test_mode), .clk(clk_mux_out));
  clock_mux u_pclk_mux (.clk0(pclk),     .clk1(scan_clk), .select(test_mode), .clk(pclk_g));

  // Phase counter
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic [1:0] hold_count;
  logic       sync_seen;
  logic       reload;
  logic       suppress;
  logic       half_enable;
  logic       qtr_enable;
  logic [3:0] lock_count;

  assign reload     = sync_seen && phase != 2'd3;
  assign phase_next = reload ? 2'd0 : phase + 2'd1;
  assign suppress   = reload || hold_count != 2'd0;

  always_ff @(posedge clk_root_g or negedge rst_root_n)
    if (!rst_root_n) begin
      sync_seen   <= 1'b0;
      phase       <= 2'd0;
      hold_count  <= 2'd0;
      half_enable <= 1'b0;
      qtr_enable  <= 1'b0;
      res_phase   <= 1'b0;
    end else begin
      sync_seen   <= dfe_sync;
      phase       <= phase_next;
      hold_count  <= reload ? 2'd2 : hold_count - {1'b0, hold_count != 2'd0};
      half_enable <= !suppress && phase_next[0];
      qtr_enable  <= !suppress && phase_next == 2'd3;
      res_phase   <= !suppress && phase_next[0];
    end

  assign half_phase = half_enable;
  assign qtr_phase  = qtr_enable;

  // Lock after one full quarter period in the new phase
  always_ff @(posedge clk_root_g or negedge rst_root_n)
    if (!rst_root_n) begin
      lock_count   <= 4'd0;
      phase_locked <= 1'b0;
    end else if (reload) begin
      lock_count   <= 4'd8;
      phase_locked <= 1'b0;
    end else if (sync_seen && !phase_locked && lock_count == 4'd0) begin
      lock_count <= 4'd4;
    end else if (lock_count != 4'd0) begin
      lock_count <= lock_count - 4'd1;
      if (lock_count == 4'd1) phase_locked <= 1'b1;
    end

  // Gates
  // Every gate stays open while the root domain is in reset, so that each
  // register sees clock edges with its reset asserted. The counter restarts
  // from 0 at the release, which puts the first divided edges a full period
  // after the last open one.
  logic in_reset;

  assign in_reset = !rst_root_n;

  clock_gate u_gate_root      (.clk(clk_mux_out), .enable(1'b1),                                   .test_enable(test_mode), .gated(clk_root_g));
  clock_gate u_gate_root_sram (.clk(clk_mux_out), .enable(1'b1),                                   .test_enable(test_mode), .gated(clk_root_sram));
  clock_gate u_gate_xfm       (.clk(clk_mux_out), .enable(xfm_clk_en || in_reset),                 .test_enable(test_mode), .gated(clk_xfm));
  clock_gate u_gate_dem       (.clk(clk_mux_out), .enable(dem_clk_en || in_reset),                 .test_enable(test_mode), .gated(clk_dem));
  clock_gate u_gate_half      (.clk(clk_mux_out), .enable(half_enable || in_reset),                .test_enable(test_mode), .gated(clk_half_g));
  clock_gate u_gate_half_sram (.clk(clk_mux_out), .enable(half_enable || in_reset),                .test_enable(test_mode), .gated(clk_half_sram));
  clock_gate u_gate_acs       (.clk(clk_mux_out), .enable(half_enable && acs_clk_en || in_reset), .test_enable(test_mode), .gated(clk_acs));
  clock_gate u_gate_qtr       (.clk(clk_mux_out), .enable(qtr_enable || in_reset),                 .test_enable(test_mode), .gated(clk_qtr_g));

  // Divided periods never shorter than nominal
  logic       half_previous;
  logic [1:0] qtr_gap;

  always_ff @(posedge clk_root_g or negedge rst_root_n)
    if (!rst_root_n) begin
      half_previous <= 1'b0;
      qtr_gap       <= 2'd3;
    end else begin
      half_previous <= half_enable;
      qtr_gap       <= qtr_enable ? 2'd0 : qtr_gap + {1'b0, qtr_gap != 2'd3};
      if (!test_mode) begin
        assert (!(half_enable && half_previous))
          else $error("clk_half period shorter than two clk_root cycles");
        assert (!qtr_enable || qtr_gap == 2'd3)
          else $error("clk_qtr period shorter than four clk_root cycles");
        assert (!qtr_enable || half_enable)
          else $error("clk_qtr edge without a clk_half edge");
      end
    end

  // res_phase check
  // The half domain toggles on every clk_half edge and the root domain on
  // every cycle that announces one, so the two toggles always agree.
  logic half_toggle;
  logic announced_toggle;

  always_ff @(posedge clk_half_g or negedge rst_root_n)
    if (!rst_root_n) half_toggle <= 1'b0;
    else             half_toggle <= !half_toggle;

  always_ff @(posedge clk_root_g or negedge rst_root_n)
    if (!rst_root_n) announced_toggle <= 1'b0;
    else begin
      announced_toggle <= announced_toggle ^ res_phase;
      if (!test_mode)
        assert (half_toggle == announced_toggle)
          else $error("clk_half edge and res_phase disagree");
    end

endmodule
