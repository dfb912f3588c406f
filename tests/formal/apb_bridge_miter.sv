// Two apb_bridge copies on the same inputs, behind the block's own reset
// generator. Every output is compared in every step except reg_write, which
// the register file reads only from reg_req until reg_ack.
module apb_bridge_miter (
  (* gclk *) input logic step,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,

  input  logic        clk,
  input  logic        clk_half,
  input  logic        clk_qtr,
  input  logic        rst_n,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  logic [31:0] gold_prdata,    mutant_prdata;
  logic        gold_pready,    mutant_pready;
  logic        gold_pslverr,   mutant_pslverr;
  logic        gold_reg_req,   mutant_reg_req;
  logic [11:0] gold_reg_addr,  mutant_reg_addr;
  logic        gold_reg_write, mutant_reg_write;
  logic [31:0] gold_reg_wdata, mutant_reg_wdata;

  logic presetn_sync_n;
  logic rst_root_n;
  logic core_in_reset;
  logic unused_rst_half_n;
  logic unused_rst_qtr_n;

  // functional mode
  rst_gen u_rst (
    .clk_root_g     (clk),
    .clk_half_g     (clk_half),
    .clk_qtr_g      (clk_qtr),
    .pclk_g         (pclk),
    .rst_n,
    .presetn,
    .test_mode      (1'b0),
    .rst_root_n,
    .rst_half_n     (unused_rst_half_n),
    .rst_qtr_n      (unused_rst_qtr_n),
    .presetn_sync_n,
    .core_in_reset
  );

  apb_bridge_gold gold (
    .pclk,
    .presetn   (presetn_sync_n),
    .paddr, .psel, .penable, .pwrite, .pwdata,
    .prdata    (gold_prdata),
    .pready    (gold_pready),
    .pslverr   (gold_pslverr),
    .clk,
    .rst_n     (rst_root_n),
    .core_in_reset,
    .reg_req   (gold_reg_req),
    .reg_addr  (gold_reg_addr),
    .reg_write (gold_reg_write),
    .reg_wdata (gold_reg_wdata),
    .reg_ack, .reg_rdata, .reg_err
  );

  apb_bridge_mutant mutant (
    .pclk,
    .presetn   (presetn_sync_n),
    .paddr, .psel, .penable, .pwrite, .pwdata,
    .prdata    (mutant_prdata),
    .pready    (mutant_pready),
    .pslverr   (mutant_pslverr),
    .clk,
    .rst_n     (rst_root_n),
    .core_in_reset,
    .reg_req   (mutant_reg_req),
    .reg_addr  (mutant_reg_addr),
    .reg_write (mutant_reg_write),
    .reg_wdata (mutant_reg_wdata),
    .reg_ack, .reg_rdata, .reg_err
  );

  // first step
  logic started = 1'b0;

  always_ff @(posedge step)
    started <= 1'b1;

  // Both resets are asserted at power-up, and the registers without reset
  // take one power-up value for both copies.
  always_comb
    if (!started) begin
      assume (!presetn);
      assume (!rst_n);
      assume (mutant.address_q == gold.address_q);
      assume (mutant.write_q == gold.write_q);
      assume (mutant.wdata_q == gold.wdata_q);
      assume (mutant.reg_addr == gold.reg_addr);
      assume (mutant.reg_write == gold.reg_write);
      assume (mutant.reg_wdata == gold.reg_wdata);
      assume (mutant.response_data == gold.response_data);
      assume (mutant.response_error == gold.response_error);
    end

  // clock edges, one solver step apart
  logic clk_last = 1'b0;
  logic pclk_last = 1'b0;
  logic half_last = 1'b0;
  logic qtr_last = 1'b0;
  logic clk_rise;
  logic pclk_rise;
  logic half_rise;
  logic qtr_rise;

  always_ff @(posedge step) begin
    clk_last <= clk;
    pclk_last <= pclk;
    half_last <= clk_half;
    qtr_last <= clk_qtr;
  end

  assign clk_rise = clk && !clk_last;
  assign pclk_rise = pclk && !pclk_last;
  assign half_rise = clk_half && !half_last;
  assign qtr_rise = clk_qtr && !qtr_last;

  // clk rising edges since the last rising edge of each other clock, and
  // since the pclk edge before the last, counted up to 7
  logic [2:0] since_pclk = 3'd7;
  logic [2:0] since_pclk_before = 3'd7;
  logic [2:0] since_half = 3'd7;
  logic [2:0] since_qtr = 3'd7;
  logic [2:0] edges_pclk;
  logic [2:0] edges_pclk_before;
  logic [2:0] edges_half;
  logic [2:0] edges_qtr;

  function automatic logic [2:0] add_edge(logic [2:0] count, logic edge_seen);
    return (count == 3'd7) ? count : count + 3'(edge_seen);
  endfunction

  // A clk edge in the same step counts for the period that ends there
  assign edges_pclk = add_edge(since_pclk, clk_rise);
  assign edges_pclk_before = add_edge(since_pclk_before, clk_rise);
  assign edges_half = add_edge(since_half, clk_rise);
  assign edges_qtr = add_edge(since_qtr, clk_rise);

  // pclk edges since power-up, counted up to 2
  logic [1:0] pclk_edges = 2'd0;

  always_ff @(posedge step) begin
    if (pclk_rise && pclk_edges != 2'd2)
      pclk_edges <= pclk_edges + 2'd1;
    since_pclk <= pclk_rise ? 3'd0 : edges_pclk;
    since_pclk_before <= pclk_rise ? edges_pclk : edges_pclk_before;
    since_half <= half_rise ? 3'd0 : edges_half;
    since_qtr <= qtr_rise ? 3'd0 : edges_qtr;
  end

  // All clocks start low, so that no edge falls in the power-up step.
  always_comb
    if (!started)
      assume (!clk && !pclk && !clk_half && !clk_qtr);

  // One pclk period of 20 ns holds one or two clk rising edges of 12.207 ns,
  // and two pclk periods hold three or four.
  always_comb
    if (pclk_rise) begin
      if (pclk_edges != 2'd0)
        assume (edges_pclk == 3'd1 || edges_pclk == 3'd2);
      if (pclk_edges == 2'd2)
        assume (edges_pclk_before == 3'd3 || edges_pclk_before == 3'd4);
    end

  // Divided edges are clk rising edges, at least two and four of them apart
  // while the root domain is out of reset. clk_gen opens its gates through
  // the reset, and a gate that is open in the step before the release still
  // passes an edge, so any edge counts up to one step after rst_root_n rises.
  logic root_reset_last = 1'b1;

  always_ff @(posedge step)
    root_reset_last <= !rst_root_n;

  always_comb begin
    if (half_rise)
      assume (clk_rise && (edges_half >= 3'd2 || !rst_root_n || root_reset_last));
    if (qtr_rise)
      assume (clk_rise && (edges_qtr >= 3'd4 || !rst_root_n || root_reset_last));
  end

  // access window of the register file
  logic access_open;

  always_ff @(posedge clk or negedge rst_root_n)
    if (!rst_root_n)
      access_open <= 1'b0;
    else
      access_open <= (gold_reg_req || access_open) && !reg_ack;

  // outputs
  always_comb begin
    assert (mutant_prdata == gold_prdata);
    assert (mutant_pready == gold_pready);
    assert (mutant_pslverr == gold_pslverr);
    assert (mutant_reg_req == gold_reg_req);
    assert (mutant_reg_addr == gold_reg_addr);
    assert (mutant_reg_wdata == gold_reg_wdata);
    if (gold_reg_req || access_open)
      assert (mutant_reg_write == gold_reg_write);
  end

  // state of both copies
  always_comb begin
    assert (mutant.request == gold.request);
    assert (mutant.drain_request == gold.drain_request);
    assert (mutant.busy == gold.busy);
    assert (mutant.address_q == gold.address_q);
    assert (mutant.write_q == gold.write_q);
    assert (mutant.wdata_q == gold.wdata_q);
    assert (mutant.u_sync_pclk.stage[0] == gold.u_sync_pclk.stage[0]);
    assert (mutant.u_sync_pclk.stage[1] == gold.u_sync_pclk.stage[1]);
    assert (mutant.u_sync_core.stage[0] == gold.u_sync_core.stage[0]);
    assert (mutant.u_sync_core.stage[1] == gold.u_sync_core.stage[1]);
    assert (mutant.core_state == gold.core_state);
    assert (mutant.acknowledge == gold.acknowledge);
    assert (mutant.drain_acknowledge == gold.drain_acknowledge);
    assert (mutant.response_data == gold.response_data);
    assert (mutant.response_error == gold.response_error);
  end

endmodule
