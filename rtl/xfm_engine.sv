// 2048-point radix-2 decimation-in-frequency transform, in place in the four-bank
// symbol buffer, natural-order input and bit-reversed output. Pass p spans address
// bit 10 - p, and each cycle reads four operands, one from every bank, for two
// butterflies that also differ in bit 0 (bit 1 in the last pass). Results go back
// to the addresses they were read from eight cycles later, and the engine drains
// this pipeline before the next pass reads, so a transform takes 5,723 cycles.
module xfm_engine
  import xfm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic             inverse,
  input  logic [10:0]      scale_mask,
  output logic             busy,
  output logic             done,
  output logic             overflow,
  output logic             clk_en,

  output logic [3:0]       eng_rd_en,
  output logic [3:0][8:0]  eng_rd_row,
  input  logic [3:0][31:0] eng_rd_data,
  output logic [3:0]       eng_wr_en,
  output logic [3:0][8:0]  eng_wr_row,
  output logic [3:0][31:0] eng_wr_data
);

  // Stage numbers counted from the cycle in which a read request is on the ports
  localparam int DATA_STAGE  = BUF_READ_LATENCY;
  localparam int WRITE_STAGE = BUF_READ_LATENCY + 5;
  localparam int LAST_PASS   = XFM_PASSES - 1;

  typedef logic [3:0][1:0] operand_banks_t;
  typedef logic [3:0][8:0] bank_rows_t;

  // Operand order: upper and lower of butterfly 0, then of butterfly 1
  function automatic logic [3:0][10:0] operand_index(input logic [8:0] group, input logic [3:0] pass);
    logic [3:0]  gap;
    logic [9:0]  spread;
    logic [10:0] base, span, pair;
    gap = (pass < 4'd9) ? 4'd9 - pass : 4'd0;
    for (int i = 0; i < 10; i++) begin
      if (i < int'(gap))
        spread[i] = group[i];
      else if (i == int'(gap))
        spread[i] = 1'b0;
      else
        spread[i] = group[i-1];
    end
    base = {spread, 1'b0};
    span = 11'd1 << (4'd10 - pass);
    pair = (pass == 4'(LAST_PASS)) ? 11'd2 : 11'd1;
    return {base | span | pair, base | pair, base | span, base};
  endfunction

  // Banks follow from the parity of the group number, which equals that of the base
  function automatic operand_banks_t operand_banks(input logic [8:0] group, input logic [3:0] pass);
    logic parity, last;
    parity = ^group;
    last = (pass == 4'(LAST_PASS));
    return {{parity, 1'b1}, {!parity, !last}, {!parity, last}, {parity, 1'b0}};
  endfunction

  function automatic bank_rows_t bank_rows(input logic [8:0] group, input logic [3:0] pass);
    logic [3:0][10:0] index;
    operand_banks_t   banks;
    bank_rows_t       rows;
    index = operand_index(group, pass);
    banks = operand_banks(group, pass);
    rows  = '0;
    for (int bank = 0; bank < 4; bank++)
      for (int operand = 0; operand < 4; operand++)
        if (banks[operand] == 2'(bank))
          rows[bank] = rows[bank] | row_of(index[operand]);
    return rows;
  endfunction

  // Pass sequencing
  // A pass reads its first word one cycle after the previous pass requested its last
  // write. The arbiter delays reads and writes alike, and a read of a row in the cycle
  // in which the macro writes it would collide.
  localparam int DRAIN_CYCLES = WRITE_STAGE;
  localparam int DRAIN_BITS   = $clog2(DRAIN_CYCLES + 1);

  logic                  read_active;
  logic [8:0]            read_group;
  logic [3:0]            read_pass;
  logic [DRAIN_BITS-1:0] drain_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      read_active <= 1'b0;
      read_group  <= '0;
      read_pass   <= '0;
      drain_count <= '0;
    end else if (start && !busy) begin
      busy        <= 1'b1;
      read_active <= 1'b1;
      read_group  <= '0;
      read_pass   <= '0;
    end else begin
      if (read_active) begin
        read_group <= read_group + 9'd1;
        if (read_group == 9'(XFM_GROUPS - 1)) begin
          read_active <= 1'b0;
          if (read_pass != 4'(LAST_PASS))
            drain_count <= DRAIN_BITS'(DRAIN_CYCLES);
        end
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 1'b1;
        if (drain_count == DRAIN_BITS'(1)) begin
          read_active <= 1'b1;
          read_pass   <= read_pass + 4'd1;
        end
      end
      if (done)
        busy <= 1'b0;
    end
  end

  assign clk_en = start | busy;

  // Group and pass of each request along the pipeline
  logic [WRITE_STAGE:0] stage_valid;
  logic [8:0]           stage_group [WRITE_STAGE+1];
  logic [3:0]           stage_pass [WRITE_STAGE+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[WRITE_STAGE-1:0], read_active};
  end

  always_ff @(posedge clk) begin
    stage_group[0] <= read_group;
    stage_pass[0]  <= read_pass;
    for (int stage = 1; stage <= WRITE_STAGE; stage++) begin
      stage_group[stage] <= stage_group[stage-1];
      stage_pass[stage]  <= stage_pass[stage-1];
    end
  end

  // Read requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      eng_rd_en <= '0;
    else
      eng_rd_en <= {4{read_active}};
  end

  always_ff @(posedge clk)
    eng_rd_row <= bank_rows(read_group, read_pass);

  // Twiddle indices, W^k with k = j 2^pass for butterfly offset j
  localparam int TWIDDLE_STAGE = DATA_STAGE - 2;

  logic [9:0] twiddle_index [2];

  always_ff @(posedge clk) begin
    twiddle_index[0] <= 10'({stage_group[TWIDDLE_STAGE], 1'b0} << stage_pass[TWIDDLE_STAGE]);
    twiddle_index[1] <= 10'({stage_group[TWIDDLE_STAGE], 1'b1} << stage_pass[TWIDDLE_STAGE]);
  end

  logic [8:0][2:0] re_digits [2], sum_digits [2], difference_digits [2];

  for (genvar unit = 0; unit < 2; unit++) begin : g_twiddle
    xfm_twiddle u_twiddle (
      .clk               (clk),
      .index             (twiddle_index[unit]),
      .inverse           (inverse),
      .re_digits         (re_digits[unit]),
      .sum_digits        (sum_digits[unit]),
      .difference_digits (difference_digits[unit])
    );
  end

  // Read data to operands
  operand_banks_t   read_banks;
  logic [3:0][31:0] operand;
  logic             scale;

  always_ff @(posedge clk)
    read_banks <= operand_banks(stage_group[DATA_STAGE-1], stage_pass[DATA_STAGE-1]);

  for (genvar index = 0; index < 4; index++) begin : g_operand
    always_ff @(posedge clk)
      operand[index] <= eng_rd_data[read_banks[index]];
  end

  always_ff @(posedge clk)
    scale <= scale_mask[stage_pass[DATA_STAGE]];

  // Butterflies
  logic [3:0][31:0] result;
  logic [1:0]       unit_overflow;

  for (genvar unit = 0; unit < 2; unit++) begin : g_butterfly
    xfm_butterfly u_butterfly (
      .clk               (clk),
      .upper             (operand[2*unit]),
      .lower             (operand[2*unit+1]),
      .scale             (scale),
      .re_digits         (re_digits[unit]),
      .sum_digits        (sum_digits[unit]),
      .difference_digits (difference_digits[unit]),
      .sum_out           (result[2*unit]),
      .difference_out    (result[2*unit+1]),
      .overflow          (unit_overflow[unit])
    );
  end

  // Write requests back to the operand addresses
  localparam int RESULT_STAGE = WRITE_STAGE - 1;

  operand_banks_t write_banks;

  assign write_banks = operand_banks(stage_group[RESULT_STAGE], stage_pass[RESULT_STAGE]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      eng_wr_en <= '0;
    else
      eng_wr_en <= {4{stage_valid[RESULT_STAGE]}};
  end

  always_ff @(posedge clk)
    eng_wr_row <= bank_rows(stage_group[RESULT_STAGE], stage_pass[RESULT_STAGE]);

  for (genvar bank = 0; bank < 4; bank++) begin : g_write_data
    always_ff @(posedge clk)
      eng_wr_data[bank] <= ({32{write_banks[0] == 2'(bank)}} & result[0])
                         | ({32{write_banks[1] == 2'(bank)}} & result[1])
                         | ({32{write_banks[2] == 2'(bank)}} & result[2])
                         | ({32{write_banks[3] == 2'(bank)}} & result[3]);
  end

  // Completion and overflow
  // done is raised in the cycle in which the macros write the last results.
  logic                         last_request;
  logic [BUF_WRITE_LATENCY-1:0] last_write;

  assign last_request = stage_valid[WRITE_STAGE] && stage_pass[WRITE_STAGE] == 4'(LAST_PASS)
                        && stage_group[WRITE_STAGE] == 9'(XFM_GROUPS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_write <= '0;
      done       <= 1'b0;
      overflow   <= 1'b0;
    end else begin
      last_write <= BUF_WRITE_LATENCY'({last_write, last_request});
      done       <= last_write[BUF_WRITE_LATENCY-1];
      if (start && !busy)
        overflow <= 1'b0;
      else if (stage_valid[RESULT_STAGE] && unit_overflow != '0)
        overflow <= 1'b1;
    end
  end

  // Hazard checks: no read while results of another pass are still on their way
  // verilator lint_off SYNCASYNCNET
  always @(posedge clk) begin
    if (rst_n && start)
      assert (!busy) else $error("xfm_engine: start while busy");
    for (int stage = 1; stage <= WRITE_STAGE; stage++)
      if (rst_n && stage_valid[0] && stage_valid[stage])
        assert (stage_pass[stage] == stage_pass[0])
          else $error("xfm_engine: pass %0d read while pass %0d results are pending", stage_pass[0], stage_pass[stage]);
  end
  // verilator lint_on SYNCASYNCNET

endmodule
