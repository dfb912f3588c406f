// APB3 slave on pclk that hands each transfer to clk_root through a
// four-phase request/acknowledge pair. The payload registers stay unchanged
// from the rising request until the acknowledge has been seen low again, so
// the core side copies them without synchronizers when it takes the request.
// After presetn, and after every core reset, a separate drain pair proves the
// core side idle before the next transfer may start.
module apb_bridge (
  // APB side
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,
  output logic        reg_req,
  output logic [11:0] reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  logic        request;
  logic        drain_request;
  logic        acknowledge;
  logic        drain_acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  // pclk side
  logic        ack_seen;
  logic        drain_ack_seen;
  logic        core_reset_seen;
  logic        busy;
  logic        ready_to_start;
  logic        start;
  logic [9:0]  address_q;
  logic        write_q;
  logic [31:0] wdata_q;

  sync_bits #(.WIDTH(3)) u_sync_pclk (
    .clk   (pclk),
    .rst_n (presetn),
    .d     ({acknowledge, drain_acknowledge, core_in_reset}),
    .q     ({ack_seen, drain_ack_seen, core_reset_seen})
  );

  assign ready_to_start = !busy && !pready && !ack_seen && !core_reset_seen
                          && (!drain_request || drain_ack_seen);
  assign start          = psel && ready_to_start;

  // Payload, loaded only when no request is outstanding
  always_ff @(posedge pclk)
    if (start) begin
      address_q <= paddr[11:2];
      write_q   <= pwrite;
      wdata_q   <= pwdata;
    end

  // Byte lanes are ignored
  logic unused_byte_address;
  assign unused_byte_address = ^paddr[1:0];

  always_ff @(posedge pclk or negedge presetn)
    if (!presetn) begin
      request       <= 1'b0;
      drain_request <= 1'b1;
      busy          <= 1'b0;
      pready        <= 1'b0;
      pslverr       <= 1'b0;
      prdata        <= '0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      if (core_reset_seen) begin
        // Answer at once and drain again when the core returns
        request       <= 1'b0;
        drain_request <= 1'b1;
        busy          <= 1'b0;
        if (psel && penable && !pready) begin
          pready  <= 1'b1;
          pslverr <= 1'b1;
          prdata  <= '0;
        end
      end else begin
        if (drain_request && drain_ack_seen && !ack_seen) drain_request <= 1'b0;
        if (start) begin
          request <= 1'b1;
          busy    <= 1'b1;
        end else if (busy && ack_seen) begin
          request <= 1'b0;
          busy    <= 1'b0;
          pready  <= 1'b1;
          pslverr <= response_error;
          prdata  <= response_data;
        end
      end
    end

  // Core side
  typedef enum logic [1:0] {CORE_IDLE, CORE_WAIT, CORE_ACKED} core_state_t;

  core_state_t core_state;
  logic        req_seen;
  logic        drain_req_seen;

  sync_bits #(.WIDTH(2)) u_sync_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({request, drain_request}),
    .q     ({req_seen, drain_req_seen})
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      core_state        <= CORE_IDLE;
      reg_req           <= 1'b0;
      acknowledge       <= 1'b0;
      drain_acknowledge <= 1'b0;
    end else begin
      reg_req           <= 1'b0;
      drain_acknowledge <= drain_req_seen && !req_seen && core_state == CORE_IDLE
                           && !core_in_reset;
      case (core_state)
        CORE_IDLE:
          if (req_seen) begin
            if (core_in_reset) begin
              acknowledge <= 1'b1;
              core_state  <= CORE_ACKED;
            end else begin
              reg_req    <= 1'b1;
              core_state <= CORE_WAIT;
            end
          end
        CORE_WAIT:
          if (reg_ack) begin
            acknowledge <= 1'b1;
            core_state  <= CORE_ACKED;
          end
        default:
          if (!req_seen) begin
            acknowledge <= 1'b0;
            core_state  <= CORE_IDLE;
          end
      endcase
    end

  // Core copy of the payload, so that no core logic hangs on a pclk register
  always_ff @(posedge clk)
    if (core_state == CORE_IDLE && req_seen) begin
      reg_addr  <= {address_q, 2'b00};
      reg_write <= write_q;
      reg_wdata <= wdata_q;
    end

  // Response, held from the acknowledge until the next request
  always_ff @(posedge clk)
    if (core_state == CORE_IDLE && req_seen && core_in_reset) begin
      response_data  <= '0;
      response_error <= 1'b1;
    end else if (core_state == CORE_WAIT && reg_ack) begin
      response_data  <= reg_rdata;
      response_error <= reg_err;
    end

endmodule
