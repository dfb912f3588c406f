// FIB bytes into the ring slot on clk_half, commit or drop at the end
module fic_ring_writer (
  input  logic clk,
  input  logic rst_n,

  // clk_root registers, a new byte at most every eight root cycles
  input  logic       byte_toggle,
  input  logic [7:0] byte_data,
  input  logic [4:0] byte_index,
  input  logic       byte_crc_ok,
  output logic       byte_ack,

  output logic       ring_p0_en,
  output logic       ring_p0_we,
  output logic [9:0] ring_p0_addr,
  output logic [7:0] ring_p0_wdata,
  input  logic [4:0] ring_slot,
  input  logic       ring_room,
  output logic       fib_commit,
  output logic       fib_dropped
);

  logic seen_toggle;
  logic new_byte;
  logic first_byte;
  logic slot_free;
  logic room;
  logic finish;
  logic finish_good;

  assign new_byte = (byte_toggle != seen_toggle);
  assign first_byte = (byte_index == 5'd0);

  // Room is taken at the first byte of a FIB and kept for the rest of it.
  // The next first byte can be looked at in the cycle after fib_commit, so
  // ring_slot and ring_room must move on at the edge that ends fib_commit.
  assign room = first_byte ? ring_room : slot_free;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      seen_toggle <= 1'b0;
      byte_ack <= 1'b0;
      slot_free <= 1'b0;
      ring_p0_en <= 1'b0;
      finish <= 1'b0;
      finish_good <= 1'b0;
      fib_commit <= 1'b0;
      fib_dropped <= 1'b0;
    end else begin
      seen_toggle <= byte_toggle;
      if (new_byte)
        slot_free <= room;
      ring_p0_en <= new_byte && room;
      finish <= new_byte && (byte_index == 5'd31);
      finish_good <= byte_crc_ok;
      fib_commit <= finish && finish_good && slot_free;
      fib_dropped <= finish && finish_good && !slot_free;
      byte_ack <= finish ? seen_toggle : byte_ack;
    end

  always_ff @(posedge clk)
    if (new_byte) begin
      ring_p0_addr <= {ring_slot, byte_index};
      ring_p0_wdata <= byte_data;
    end

  assign ring_p0_we = ring_p0_en;

endmodule
