// Register file and performance counters. Plain registers answer in the next
// cycle, while TABLE accesses wait for the table port and FIB reads for the
// ring port on clk_half, so reg_ack may come many cycles after reg_req.
module scn_regs
  import scn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Register access from the APB bridge
  input  logic        reg_req,
  input  logic [11:2] reg_addr,
  input  logic        reg_write,
  input  logic [19:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  // Table access
  output logic        host_start,
  input  logic        host_done,
  input  logic [31:0] host_rdata,

  // FIB window, served on clk_half
  output logic        fib_request,
  input  logic        fib_done,
  input  logic [31:0] fib_rdata,

  // Configuration
  output logic        scan_enable,
  output logic [19:0] timeout,
  output logic [7:0]  peak_ratio,
  output logic        config_changed,
  output logic        perf_clear,

  // Status
  input  logic        busy,
  input  logic        table_clear,
  input  logic        ring_wait,
  input  logic [5:0]  visit_entry,
  input  logic [2:0]  visit_step,
  input  logic [4:0]  write_slot,
  input  logic [4:0]  read_slot,
  input  logic [5:0]  held,

  // Performance
  input  logic [15:0] sym_cycles,
  input  logic        sym_cycles_valid,
  input  logic [31:0] viterbi_busy,
  input  logic [31:0] viterbi_bits,
  input  logic [31:0] viterbi_starve,
  input  logic        visit_ended,
  input  logic        visit_abandoned,
  input  logic        chain_overrun,
  input  logic [7:0]  fibs_dropped
);

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CTRL        = 8'h01;
  localparam logic [7:0] ADDR_STATUS      = 8'h02;
  localparam logic [7:0] ADDR_TIMEOUT     = 8'h03;
  localparam logic [7:0] ADDR_PEAK_RATIO  = 8'h04;
  localparam logic [7:0] ADDR_RING        = 8'h05;
  localparam logic [7:0] ADDR_PERF_SYMBOL = 8'h06;
  localparam logic [7:0] ADDR_PERF_BUSY   = 8'h07;
  localparam logic [7:0] ADDR_PERF_BITS   = 8'h08;
  localparam logic [7:0] ADDR_PERF_STARVE = 8'h09;
  localparam logic [7:0] ADDR_PERF_EVENTS = 8'h0a;

  typedef enum logic [1:0] {R_IDLE, R_TABLE, R_FIB} state_t;

  state_t      state;
  logic [1:0]  region;
  logic [7:0]  word;
  logic        register_write;
  logic [31:0] register_value;
  logic [15:0] perf_symbol;
  logic [7:0]  visits_ended;
  logic [7:0]  visits_abandoned;
  logic [7:0]  symbols_missed;

  assign region         = reg_addr[11:10];
  assign word           = reg_addr[9:2];
  assign register_write = reg_req && reg_write && region == 2'd0;

  always_comb
    case (word)
      ADDR_ID:          register_value = BLOCK_ID;
      ADDR_CTRL:        register_value = {31'd0, scan_enable};
      ADDR_STATUS:      register_value = {12'd0, 1'b0, visit_step, 2'd0, visit_entry,
                                          5'd0, ring_wait, table_clear, busy};
      ADDR_TIMEOUT:     register_value = {12'd0, timeout};
      ADDR_PEAK_RATIO:  register_value = {24'd0, peak_ratio};
      ADDR_RING:        register_value = {10'd0, held, 3'd0, read_slot, 3'd0, write_slot};
      ADDR_PERF_SYMBOL: register_value = {16'd0, perf_symbol};
      ADDR_PERF_BUSY:   register_value = viterbi_busy;
      ADDR_PERF_BITS:   register_value = viterbi_bits;
      ADDR_PERF_STARVE: register_value = viterbi_starve;
      ADDR_PERF_EVENTS: register_value = {symbols_missed, fibs_dropped, visits_abandoned, visits_ended};
      default:          register_value = 32'd0;
    endcase

  // Access sequencing
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= R_IDLE;
      reg_ack     <= 1'b0;
      reg_rdata   <= 32'd0;
      reg_err     <= 1'b0;
      host_start  <= 1'b0;
      fib_request <= 1'b0;
    end else begin
      reg_ack    <= 1'b0;
      reg_err    <= 1'b0;
      host_start <= 1'b0;
      case (state)
        R_IDLE:
          if (reg_req)
            case (region)
              2'd0: begin
                reg_ack   <= 1'b1;
                reg_rdata <= reg_write ? 32'd0 : register_value;
              end
              2'd1: begin
                host_start <= 1'b1;
                state      <= R_TABLE;
              end
              2'd2:
                if (reg_write) begin
                  reg_ack   <= 1'b1;
                  reg_err   <= 1'b1;
                  reg_rdata <= 32'd0;
                end else begin
                  state <= R_FIB;
                end
              default: begin
                reg_ack   <= 1'b1;
                reg_rdata <= 32'd0;
              end
            endcase

        R_TABLE:
          if (host_done) begin
            reg_ack   <= 1'b1;
            reg_rdata <= reg_write ? 32'd0 : host_rdata;
            state     <= R_IDLE;
          end

        // A new request waits until the half domain has dropped the last done
        default:
          if (!fib_request && !fib_done) begin
            fib_request <= 1'b1;
          end else if (fib_request && fib_done) begin
            fib_request <= 1'b0;
            reg_ack     <= 1'b1;
            reg_rdata   <= fib_rdata;
            state       <= R_IDLE;
          end
      endcase
    end

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      scan_enable    <= 1'b0;
      timeout        <= TIMEOUT_RESET;
      peak_ratio     <= PEAK_RATIO_RESET;
      config_changed <= 1'b0;
      perf_clear     <= 1'b0;
    end else begin
      config_changed <= reg_req && reg_write && state == R_IDLE && region <= 2'd1;
      perf_clear     <= register_write && word == ADDR_PERF_BUSY;
      if (register_write && word == ADDR_CTRL)       scan_enable <= reg_wdata[0];
      if (register_write && word == ADDR_TIMEOUT)    timeout     <= reg_wdata[19:0];
      if (register_write && word == ADDR_PEAK_RATIO) peak_ratio  <= reg_wdata[7:0];
    end

  // Performance counters
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      perf_symbol      <= 16'd0;
      visits_ended     <= 8'd0;
      visits_abandoned <= 8'd0;
      symbols_missed   <= 8'd0;
    end else begin
      if (register_write && word == ADDR_PERF_SYMBOL)        perf_symbol <= 16'd0;
      else if (sym_cycles_valid && sym_cycles > perf_symbol) perf_symbol <= sym_cycles;

      if (visit_ended)     visits_ended     <= visits_ended + 8'd1;
      if (visit_abandoned) visits_abandoned <= visits_abandoned + 8'd1;
      if (chain_overrun)   symbols_missed   <= symbols_missed + 8'd1;
    end

endmodule
