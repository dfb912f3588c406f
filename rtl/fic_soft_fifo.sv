// Soft-bit FIFO, pairs written on clk_root, up to three bits read on clk_half
module fic_soft_fifo
  import fic_pkg::*;
(
  input  logic clk_root,
  input  logic rst_root_n,
  input  logic clk_half,
  input  logic rst_half_n,

  input  logic                       write_en,
  input  logic [2*SOFT_WIDTH-1:0]    write_data,
  output logic                       write_room,
  output logic [4:0]                 write_pointer,

  input  logic                       flush,
  input  logic [4:0]                 flush_pointer,
  input  logic [1:0]                 read_count,
  output logic [4:0]                 read_level,
  output logic [2:0][SOFT_WIDTH-1:0] read_data
);

  logic [2*SOFT_WIDTH-1:0] pair_entry [8];
  logic [4:0] read_pointer;

  // write side
  always_ff @(posedge clk_root or negedge rst_root_n)
    if (!rst_root_n)
      write_pointer <= '0;
    else if (write_en)
      write_pointer <= write_pointer + 5'd2;

  always_ff @(posedge clk_root)
    if (write_en)
      pair_entry[write_pointer[3:1]] <= write_data;

  // The read pointer is a clk_half register, so the level seen here can lag
  // by one half cycle. That only makes the room estimate conservative.
  assign write_room = (write_pointer - read_pointer) <= 5'd14;

  // read side
  assign read_level = write_pointer - read_pointer;

  for (genvar position = 0; position < 3; position++) begin : g_read
    logic [3:0] index;
    logic [2*SOFT_WIDTH-1:0] pair;
    assign index = read_pointer[3:0] + 4'(position);
    assign pair = pair_entry[index[3:1]];
    assign read_data[position] = index[0] ? pair[2*SOFT_WIDTH-1:SOFT_WIDTH] : pair[SOFT_WIDTH-1:0];
  end

  always_ff @(posedge clk_half or negedge rst_half_n)
    if (!rst_half_n)
      read_pointer <= '0;
    else if (flush)
      read_pointer <= flush_pointer;
    else
      read_pointer <= read_pointer + 5'(read_count);

  always @(posedge clk_root)
    if (write_en)
      assert (write_pointer - read_pointer <= 5'd14)
        else $error("fic_soft_fifo: write into a full FIFO");

endmodule
