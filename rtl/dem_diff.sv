// Differential demodulation of the FIC symbols in de-interleaved order, and the store of
// the phase reference carriers it works against. Each pass walks the 1536 carriers two at
// a time in the order of dem_walk. The store pass writes every carrier, scaled to 8-bit
// I and Q, into the previous-carrier banks, the real pass sends Re(Y_l conj(Y_l-1)) as a
// soft bit, and the imaginary pass sends the imaginary part and overwrites the stored
// carrier. Soft bits leave through a 16-entry queue, and reads are issued only against
// free space in it.
module dem_diff
  import xfm_pkg::*;
  import dem_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             abort,

  input  logic             start,
  input  logic             fic,
  input  logic [3:0]       carrier_shift,
  input  logic             soft_shift_high,
  output logic             busy,

  // Symbol buffer reads
  output logic [1:0]       rd_en,
  output logic [1:0][10:0] rd_addr,
  input  logic [1:0][31:0] rd_data,

  // Previous-carrier banks, port 0 writes and port 1 reads
  output logic [1:0]       prev_wr_en,
  output logic [1:0][3:0]  prev_wr_mask,
  output logic [1:0][8:0]  prev_wr_row,
  output logic [1:0][31:0] prev_wr_data,
  output logic [1:0]       prev_rd_en,
  output logic [1:0][8:0]  prev_rd_row,
  input  logic [1:0][31:0] prev_rd_data,

  // Shared multipliers
  output logic [1:0][11:0] mul_a_re,
  output logic [1:0][11:0] mul_a_im,
  output logic [1:0][7:0]  mul_b_re,
  output logic [1:0][7:0]  mul_b_im,
  input  logic [1:0][20:0] mul_re,
  input  logic [1:0][20:0] mul_im,

  // Soft bits, two a transfer, [3:0] the earlier
  output logic             soft_valid,
  output logic [7:0]       soft_data,
  input  logic             soft_ready,

  output logic [29:0]      phase_error_sum,
  output logic [29:0]      amplitude_sum
);

  localparam int QUEUE_DEPTH = 16;
  localparam int DATA_STAGE  = BUF_READ_LATENCY;
  localparam int WRITE_STAGE = DATA_STAGE + 1;
  localparam int SOFT_STAGE  = WRITE_STAGE + MULTIPLY_LATENCY;
  localparam int LAST_STAGE  = SOFT_STAGE + 1;

  // 8-bit carrier: round(value / 2^shift), limited to +-127
  function automatic logic [7:0] scale_carrier(input logic [15:0] value, input logic [3:0] shift);
    logic signed [16:0] doubled;
    doubled = $signed({value, 1'b0}) >>> shift;
    return saturate_8((doubled + 17'sd1) >>> 1);
  endfunction

  // Soft bit: round(value / 2^7 or 2^8), limited to +-7
  function automatic logic [3:0] soft_bit(input logic [20:0] value, input logic high);
    logic signed [20:0] halved;
    logic signed [20:0] rounded;
    halved = high ? $signed(value) >>> 7 : $signed(value) >>> 6;
    rounded = (halved + 21'sd1) >>> 1;
    if (rounded > 21'sd7)
      return 4'sd7;
    if (rounded < -21'sd7)
      return -4'sd7;
    return rounded[3:0];
  endfunction

  function automatic logic [16:0] absolute(input logic [20:0] value);
    return value[20] ? 17'(-value) : 17'(value);
  endfunction

  // Issue state
  logic        running;
  diff_pass_t  pass;
  logic [10:0] position;

  logic [2:0]       available;
  logic [1:0][10:0] head;
  logic [1:0]       take;
  logic             walk_restart;

  dem_walk u_walk (
    .clk       (clk),
    .rst_n     (rst_n),
    .restart   (walk_restart),
    .take      (take),
    .available (available),
    .head      (head)
  );

  // Per stage: lanes in flight, their pass and the position of lane 0
  logic [1:0]       stage_lanes    [1:LAST_STAGE];
  diff_pass_t       stage_pass     [1:LAST_STAGE];
  logic [10:0]      stage_position [1:LAST_STAGE];
  logic [4:0]       queue_count;
  logic [4:0]       inflight;

  // Issue, two carriers a cycle when they sit in different buffer banks
  logic       soft_pass, pair_possible, room_one, room_two, pass_end;
  logic [5:0] room;
  logic [9:0] read_word;
  logic [1:0] lanes;
  logic [1:0] write_lanes;
  logic [9:0] write_word [2];
  logic       hold;

  assign soft_pass = (pass != PASS_STORE);
  assign pair_possible = (available >= 3'd2) && (position <= 11'(ACTIVE_CARRIERS - 2))
                         && (bank_of(bit_reverse(head[0])) != bank_of(bit_reverse(head[1])));
  assign room = 6'(QUEUE_DEPTH) - 6'(queue_count) - 6'(inflight);
  assign room_one = !soft_pass || room >= 6'd1;
  assign room_two = !soft_pass || room >= 6'd2;

  // The macro cannot read a row that port 0 writes in the same cycle, so such a read is
  // held for one cycle. It happens when the second carrier of a word follows the first
  // after a stall.
  assign read_word = position[10:1];
  assign write_lanes = (stage_pass[WRITE_STAGE] == PASS_REAL) ? 2'b00 : stage_lanes[WRITE_STAGE];
  assign write_word[0] = stage_position[WRITE_STAGE][10:1];
  assign write_word[1] = 10'((stage_position[WRITE_STAGE] + 11'd1) >> 1);
  assign hold = running && pass == PASS_IMAG && available != 3'd0
                && ((write_lanes[0] && write_word[0] == read_word)
                    || (write_lanes[1] && write_word[1] == read_word));

  always_comb begin
    if (!running || available == 3'd0 || hold)
      lanes = 2'b00;
    else if (pair_possible && room_two)
      lanes = 2'b11;
    else if (room_one)
      lanes = 2'b01;
    else
      lanes = 2'b00;
  end

  assign take = 2'(lanes[0]) + 2'(lanes[1]);
  assign pass_end = (position + 11'(take)) == 11'(ACTIVE_CARRIERS);
  assign walk_restart = start || (running && pass_end && pass == PASS_REAL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      pass     <= PASS_STORE;
      position <= '0;
    end else if (abort) begin
      running <= 1'b0;
    end else if (start) begin
      running  <= 1'b1;
      position <= '0;
      if (fic)
        pass <= PASS_REAL;
      else
        pass <= PASS_STORE;
    end else if (running) begin
      position <= position + 11'(take);
      if (pass_end) begin
        position <= '0;
        if (pass == PASS_REAL)
          pass <= PASS_IMAG;
        else
          running <= 1'b0;
      end
    end
  end

  // Buffer and previous-carrier read requests; two lanes in one bank share a word
  logic [9:0] lane_word;
  logic [1:0] read_in_bank [2];
  assign lane_word = 10'((position + 11'd1) >> 1);

  assign rd_en = lanes;
  assign rd_addr[0] = bit_reverse(head[0]);
  assign rd_addr[1] = bit_reverse(head[1]);

  for (genvar bank = 0; bank < 2; bank++) begin : g_read_bank
    assign read_in_bank[bank][0] = soft_pass && lanes[0] && read_word[0] == 1'(bank);
    assign read_in_bank[bank][1] = soft_pass && lanes[1] && lane_word[0] == 1'(bank);
    assign prev_rd_en[bank]  = read_in_bank[bank] != 2'b00;
    assign prev_rd_row[bank] = read_in_bank[bank][0] ? read_word[9:1] : lane_word[9:1];
  end

  // Stage tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= LAST_STAGE; stage++)
        stage_lanes[stage] <= 2'b00;
    end else begin
      stage_lanes[1] <= abort ? 2'b00 : lanes;
      for (int stage = 2; stage <= LAST_STAGE; stage++)
        stage_lanes[stage] <= abort ? 2'b00 : stage_lanes[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    stage_pass[1]     <= pass;
    stage_position[1] <= position;
    for (int stage = 2; stage <= LAST_STAGE; stage++) begin
      stage_pass[stage]     <= stage_pass[stage-1];
      stage_position[stage] <= stage_position[stage-1];
    end
  end

  // Stored words arrive two cycles after their request
  logic [1:0][31:0] stored_word;

  always_ff @(posedge clk)
    stored_word <= prev_rd_data;

  // Data stage: scale both carriers to 8 bits and pick the stored halves
  logic [1:0][15:0] current, previous;

  for (genvar lane = 0; lane < 2; lane++) begin : g_data
    logic [31:0] sample, stored;
    logic [1:0]  lane_position;
    assign sample = rd_data[lane];
    assign lane_position = stage_position[DATA_STAGE][1:0] + 2'(lane);
    assign stored = lane_position[1] ? stored_word[1] : stored_word[0];

    always_ff @(posedge clk) begin
      current[lane]  <= {scale_carrier(sample[31:16], carrier_shift), scale_carrier(sample[15:0], carrier_shift)};
      previous[lane] <= lane_position[0] ? stored[31:16] : stored[15:0];
    end

    // Products against the stored carriers
    logic [15:0] current_lane, previous_lane;
    assign current_lane  = current[lane];
    assign previous_lane = previous[lane];
    assign mul_a_re[lane] = 12'($signed(current_lane[15:8]));
    assign mul_a_im[lane] = 12'($signed(current_lane[7:0]));
    assign mul_b_re[lane] = previous_lane[15:8];
    assign mul_b_im[lane] = previous_lane[7:0];
  end

  // Write stage: overwrite the stored halves of this pass's carriers
  // Carrier d of the walk sits in word d/2, that is bank (d/2) mod 2 and row d/4, in the
  // upper half for odd d, with I in the upper byte of the half.
  logic [10:0] write_position [2];
  assign write_position[0] = stage_position[WRITE_STAGE];
  assign write_position[1] = stage_position[WRITE_STAGE] + 11'd1;

  for (genvar bank = 0; bank < 2; bank++) begin : g_write_bank
    logic [1:0] in_bank, upper;
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      assign in_bank[lane] = write_lanes[lane] && write_position[lane][1] == 1'(bank);
      assign upper[lane] = write_position[lane][0];
    end
    assign prev_wr_en[bank]   = in_bank != 2'b00;
    assign prev_wr_row[bank]  = in_bank[0] ? write_position[0][10:2] : write_position[1][10:2];
    assign prev_wr_mask[bank] = {in_bank[0] && upper[0] || in_bank[1] && upper[1],
                                 in_bank[0] && upper[0] || in_bank[1] && upper[1],
                                 in_bank[0] && !upper[0] || in_bank[1] && !upper[1],
                                 in_bank[0] && !upper[0] || in_bank[1] && !upper[1]};
    assign prev_wr_data[bank] = {(in_bank[1] && upper[1]) ? current[1] : current[0],
                                 (in_bank[1] && !upper[1]) ? current[1] : current[0]};
  end

  // Soft bits
  logic [1:0]      soft_lanes;
  logic [1:0][3:0] soft_value;
  logic [1:0]      push;
  logic            pop;

  assign soft_lanes = (stage_pass[SOFT_STAGE] == PASS_STORE) ? 2'b00 : stage_lanes[SOFT_STAGE];

  for (genvar lane = 0; lane < 2; lane++) begin : g_soft
    assign soft_value[lane] = soft_bit((stage_pass[SOFT_STAGE] == PASS_REAL) ? mul_re[lane] : mul_im[lane],
                                       soft_shift_high);
  end

  // Soft-bit queue
  logic [3:0]  queue [QUEUE_DEPTH];
  logic [3:0]  write_pointer, read_pointer;

  assign push = soft_lanes;
  assign soft_valid = queue_count >= 5'd2;
  assign soft_data = {queue[4'(read_pointer + 4'd1)], queue[read_pointer]};
  assign pop = soft_valid && soft_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
      inflight      <= '0;
    end else if (abort) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
      inflight      <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(push[0]) + 4'(push[1]);
      if (pop)
        read_pointer <= read_pointer + 4'd2;
      queue_count <= queue_count + 5'(push[0]) + 5'(push[1]) - (pop ? 5'd2 : 5'd0);
      inflight <= inflight + (soft_pass ? 5'(take) : 5'd0) - 5'(push[0]) - 5'(push[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (push[0])
      queue[write_pointer] <= soft_value[0];
    if (push[1])
      queue[4'(write_pointer + 4'(push[0]))] <= soft_value[1];
  end

  // Link quality: |Re| - |Im| against |Re| + |Im| over the real pass
  logic [1:0]       quality_lanes;
  logic [1:0][16:0] error_term, amplitude_term;

  always_ff @(posedge clk)
    quality_lanes <= (stage_pass[SOFT_STAGE] == PASS_REAL) ? stage_lanes[SOFT_STAGE] : 2'b00;

  for (genvar lane = 0; lane < 2; lane++) begin : g_quality
    logic [16:0] re_abs, im_abs;
    assign re_abs = absolute(mul_re[lane]);
    assign im_abs = absolute(mul_im[lane]);
    always_ff @(posedge clk) begin
      error_term[lane]     <= (re_abs > im_abs) ? re_abs - im_abs : im_abs - re_abs;
      amplitude_term[lane] <= re_abs + im_abs;
    end
  end

  // The sums restart with the store of each decode frame's PRS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_error_sum <= '0;
      amplitude_sum   <= '0;
    end else if (start && !fic) begin
      phase_error_sum <= '0;
      amplitude_sum   <= '0;
    end else begin
      phase_error_sum <= phase_error_sum + (quality_lanes[0] ? 30'(error_term[0]) : 30'd0)
                                         + (quality_lanes[1] ? 30'(error_term[1]) : 30'd0);
      amplitude_sum   <= amplitude_sum + (quality_lanes[0] ? 30'(amplitude_term[0]) : 30'd0)
                                       + (quality_lanes[1] ? 30'(amplitude_term[1]) : 30'd0);
    end
  end

  logic lanes_in_flight;

  always_comb begin
    lanes_in_flight = 1'b0;
    for (int stage = 1; stage <= LAST_STAGE; stage++)
      lanes_in_flight = lanes_in_flight || (stage_lanes[stage] != 2'b00);
  end

  assign busy = running || (queue_count != 5'd0) || (quality_lanes != 2'b00)
                || lanes_in_flight;

  // Checks
  // verilator lint_off SYNCASYNCNET
  always @(posedge clk)
    if (rst_n) begin
      assert (32'(queue_count) + 32'(push[0]) + 32'(push[1]) <= QUEUE_DEPTH)
        else $error("dem_diff: soft-bit queue overflow");
      if (prev_wr_en[0] && prev_rd_en[0])
        assert (prev_wr_row[0] != prev_rd_row[0]) else $error("dem_diff: read of row %0d while it is written", prev_rd_row[0]);
      if (prev_wr_en[1] && prev_rd_en[1])
        assert (prev_wr_row[1] != prev_rd_row[1]) else $error("dem_diff: read of row %0d while it is written", prev_rd_row[1]);
    end
  // verilator lint_on SYNCASYNCNET

endmodule
