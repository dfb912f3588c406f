// Symbol-buffer arbiter: passes the owner's requests to the four banks through one
// register stage beside the macros, and steers read data back to the demodulator.
module xfm_bank_arbiter
  import xfm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       owner,

  input  logic             cap_wr_en,
  input  logic [10:0]      cap_wr_addr,
  input  logic [31:0]      cap_wr_data,

  input  logic [3:0]       eng_rd_en,
  input  logic [3:0][8:0]  eng_rd_row,
  output logic [3:0][31:0] eng_rd_data,
  input  logic [3:0]       eng_wr_en,
  input  logic [3:0][8:0]  eng_wr_row,
  input  logic [3:0][31:0] eng_wr_data,

  input  logic [1:0]       dem_rd_en,
  input  logic [1:0][10:0] dem_rd_addr,
  output logic [1:0][31:0] dem_rd_data,
  input  logic [1:0]       dem_wr_en,
  input  logic [1:0][10:0] dem_wr_addr,
  input  logic [1:0][31:0] dem_wr_data,

  output logic [3:0]       bank_p0_en,
  output logic [3:0]       bank_p0_we,
  output logic [3:0][8:0]  bank_p0_addr,
  output logic [3:0][31:0] bank_p0_wdata,
  output logic [3:0]       bank_p1_en,
  output logic [3:0][8:0]  bank_p1_addr,
  input  logic [3:0][31:0] bank_p1_rdata
);

  localparam logic [1:0] OWNER_CAPTURE = 2'd0;
  localparam logic [1:0] OWNER_ENGINE  = 2'd1;
  localparam logic [1:0] OWNER_DEMOD   = 2'd2;

  // Requests by bank
  logic [3:0]       write_en, read_en;
  logic [3:0][8:0]  write_row, read_row;
  logic [3:0][31:0] write_data;

  always_comb begin
    write_en   = '0;
    write_row  = '0;
    write_data = '0;
    read_en    = '0;
    read_row   = '0;
    case (owner)
      OWNER_CAPTURE: begin
        write_en[bank_of(cap_wr_addr)]   = cap_wr_en;
        write_row[bank_of(cap_wr_addr)]  = row_of(cap_wr_addr);
        write_data[bank_of(cap_wr_addr)] = cap_wr_data;
      end
      OWNER_ENGINE: begin
        write_en   = eng_wr_en;
        write_row  = eng_wr_row;
        write_data = eng_wr_data;
        read_en    = eng_rd_en;
        read_row   = eng_rd_row;
      end
      OWNER_DEMOD: begin
        for (int port = 0; port < 2; port++) begin
          if (dem_wr_en[port]) begin
            write_en[bank_of(dem_wr_addr[port])]   = 1'b1;
            write_row[bank_of(dem_wr_addr[port])]  = row_of(dem_wr_addr[port]);
            write_data[bank_of(dem_wr_addr[port])] = dem_wr_data[port];
          end
          if (dem_rd_en[port]) begin
            read_en[bank_of(dem_rd_addr[port])]  = 1'b1;
            read_row[bank_of(dem_rd_addr[port])] = row_of(dem_rd_addr[port]);
          end
        end
      end
      default: ;
    endcase
  end

  // Bank registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_p0_en <= '0;
      bank_p1_en <= '0;
    end else begin
      bank_p0_en <= write_en;
      bank_p1_en <= read_en;
    end
  end

  assign bank_p0_we = bank_p0_en;

  always_ff @(posedge clk) begin
    bank_p0_addr  <= write_row;
    bank_p0_wdata <= write_data;
    bank_p1_addr  <= read_row;
  end

  // Read data
  assign eng_rd_data = bank_p1_rdata;

  logic [BUF_READ_LATENCY-1:0][1:0][1:0] dem_rd_bank;

  always_ff @(posedge clk) begin
    dem_rd_bank[0] <= {bank_of(dem_rd_addr[1]), bank_of(dem_rd_addr[0])};
    for (int stage = 1; stage < BUF_READ_LATENCY; stage++)
      dem_rd_bank[stage] <= dem_rd_bank[stage-1];
  end

  always_comb
    for (int port = 0; port < 2; port++)
      dem_rd_data[port] = bank_p1_rdata[dem_rd_bank[BUF_READ_LATENCY-1][port]];

  // Client checks
  // verilator lint_off SYNCASYNCNET
  always @(posedge clk) begin
    if (rst_n && dem_rd_en == 2'b11)
      assert (bank_of(dem_rd_addr[0]) != bank_of(dem_rd_addr[1]))
        else $error("xfm_bank_arbiter: demodulator reads %0d and %0d share a bank", dem_rd_addr[0], dem_rd_addr[1]);
    if (rst_n && dem_wr_en == 2'b11)
      assert (bank_of(dem_wr_addr[0]) != bank_of(dem_wr_addr[1]))
        else $error("xfm_bank_arbiter: demodulator writes %0d and %0d share a bank", dem_wr_addr[0], dem_wr_addr[1]);
    if (rst_n && owner != OWNER_CAPTURE)
      assert (!cap_wr_en) else $error("xfm_bank_arbiter: capture request without ownership");
    if (rst_n && owner != OWNER_ENGINE)
      assert (eng_rd_en == '0 && eng_wr_en == '0) else $error("xfm_bank_arbiter: engine request without ownership");
    if (rst_n && owner != OWNER_DEMOD)
      assert (dem_rd_en == '0 && dem_wr_en == '0) else $error("xfm_bank_arbiter: demodulator request without ownership");
  end
  // verilator lint_on SYNCASYNCNET

endmodule
