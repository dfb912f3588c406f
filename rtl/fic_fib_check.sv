// Energy-dispersal descrambler, FIB CRC and byte hand-over to the ring writer
module fic_fib_check
  import fic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic restart,

  input  logic bit_valid,
  input  logic bit_value,

  output logic data_bit,

  // byte hand-over to clk_half
  output logic       byte_toggle,
  output logic [7:0] byte_data,
  output logic [4:0] byte_index,
  output logic       byte_crc_ok,

  output logic [3:0]  fib_ok_count,
  output logic        eid_valid,
  output logic [15:0] eid
);

  localparam logic [15:0] CRC_POLYNOMIAL = 16'h1021;

  logic [9:0]  block_step;
  logic [8:0]  prbs;
  logic [7:0]  fib_bit;
  logic [15:0] crc;
  logic        crc_error;
  logic [6:0]  byte_shift;

  logic tail;
  logic descrambled;
  logic prbs_bit;
  logic crc_feedback;
  logic check_bit;
  logic check_error;
  logic byte_end;
  logic fib_end;
  logic fib_good;

  // tail steps carry no data
  assign tail = (block_step >= 10'(DATA_STEPS));
  assign data_bit = bit_valid && !tail;

  assign prbs_bit = prbs[8] ^ prbs[4];
  assign descrambled = bit_value ^ prbs_bit;

  assign check_bit = (fib_bit >= 8'd240);
  assign crc_feedback = crc[15] ^ descrambled;
  // the check field is sent inverted
  assign check_error = check_bit && (descrambled == crc[15]);
  assign byte_end = (fib_bit[2:0] == 3'd7);
  assign fib_end = (fib_bit == 8'd255);
  assign fib_good = !crc_error && !check_error;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      block_step <= '0;
      prbs <= '1;
      fib_bit <= '0;
      crc <= '1;
      crc_error <= 1'b0;
    end else if (restart) begin
      block_step <= '0;
      prbs <= '1;
      fib_bit <= '0;
      crc <= '1;
      crc_error <= 1'b0;
    end else if (bit_valid) begin
      block_step <= (block_step == 10'(BLOCK_STEPS - 1)) ? '0 : block_step + 10'd1;

      // PRBS x^9 + x^5 + 1, preset at the start of each block
      if (tail)
        prbs <= '1;
      else
        prbs <= {prbs[7:0], prbs_bit};

      if (!tail) begin
        fib_bit <= fib_bit + 8'd1;
        if (fib_end) begin
          crc <= '1;
          crc_error <= 1'b0;
        end else if (check_bit) begin
          crc <= {crc[14:0], 1'b0};
          crc_error <= crc_error || check_error;
        end else begin
          crc <= {crc[14:0], 1'b0} ^ (crc_feedback ? CRC_POLYNOMIAL : 16'h0000);
        end
      end
    end

  // byte assembly
  always_ff @(posedge clk)
    if (data_bit)
      byte_shift <= {byte_shift[5:0], descrambled};

  // A byte that ends in a restart cycle is not handed over. The frame results
  // below are cleared in that cycle, and a FIB ending there must not reach
  // the ring without them.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      byte_toggle <= 1'b0;
    else if (data_bit && byte_end && !restart)
      byte_toggle <= !byte_toggle;

  always_ff @(posedge clk)
    if (data_bit && byte_end) begin
      byte_data <= {byte_shift, descrambled};
      byte_index <= fib_bit[7:3];
      byte_crc_ok <= fib_good;
    end

  // FIG 0/0
  logic        parser_found;
  logic [15:0] parser_eid;

  fic_fig_parser u_parser (
    .clk        (clk),
    .rst_n      (rst_n),
    .byte_valid (data_bit && byte_end),
    .byte_index (fib_bit[7:3]),
    .byte_data  ({byte_shift, descrambled}),
    .found      (parser_found),
    .eid        (parser_eid)
  );

  // frame results
  logic fib_passed;
  assign fib_passed = data_bit && fib_end && fib_good;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fib_ok_count <= '0;
      eid_valid <= 1'b0;
    end else if (restart) begin
      fib_ok_count <= '0;
      eid_valid <= 1'b0;
    end else if (fib_passed) begin
      fib_ok_count <= fib_ok_count + 4'd1;
      if (parser_found)
        eid_valid <= 1'b1;
    end

  // The parser has seen the last data byte long before the check field
  // ends, so its result is settled here.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      eid <= '0;
    else if (fib_passed && parser_found && !eid_valid)
      eid <= parser_eid;

endmodule
