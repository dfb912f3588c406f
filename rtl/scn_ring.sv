// FIB ring slot pointers and record queue on clk_half. The decoder fills the
// slot at the write pointer and the record formatter frees slots from the
// read pointer. The FIBs of a visit belong to a record only once the
// sequencer pushes it, and a visit that ends without a push gives its slots
// back. Two records can wait for the stream.
module scn_ring
  import scn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Decoder
  input  logic        fib_commit,
  input  logic        fib_dropped,
  output logic [4:0]  ring_slot,
  output logic        ring_room,

  // Sequencer, clk_root
  input  logic        ring_keep,
  input  logic        record_push,
  input  logic [5:0]  visit_entry,
  input  logic [2:0]  visit_status,
  input  logic [15:0] visit_eid,
  input  logic [15:0] visit_freq,
  input  logic [31:0] visit_quality,
  output logic [3:0]  kept_fibs,
  output logic        records_full,

  // Formatter
  input  logic        record_taken,
  input  logic        slot_freed,
  output logic        record_pending,
  output logic [3:0]  record_fibs,
  output logic [5:0]  record_entry,
  output logic [2:0]  record_status,
  output logic [15:0] record_eid,
  output logic [15:0] record_freq,
  output logic [31:0] record_quality,

  // Status
  output logic [4:0]  read_slot,
  output logic [5:0]  held,
  output logic [7:0]  fibs_dropped
);

  // One wrap bit above the slot number tells a full ring from an empty one
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [5:0] base_pointer;
  logic [5:0] visit_fibs;

  assign held       = write_pointer - read_pointer;
  assign visit_fibs = write_pointer - base_pointer;
  assign kept_fibs  = visit_fibs[3:0];
  assign ring_slot  = write_pointer[4:0];
  assign read_slot  = read_pointer[4:0];
  assign ring_room  = held != 6'(RING_SLOTS);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      base_pointer  <= 6'd0;
      fibs_dropped  <= 8'd0;
    end else begin
      if (!ring_keep)      write_pointer <= base_pointer;
      else if (fib_commit) write_pointer <= write_pointer + 6'd1;
      if (record_push)     base_pointer  <= write_pointer;
      if (slot_freed)      read_pointer  <= read_pointer + 6'd1;
      if (fib_dropped)     fibs_dropped  <= fibs_dropped + 8'd1;

      assert (!(fib_commit && ring_keep && !ring_room))
        else $error("FIB committed to a full ring");
      assert (!record_push || visit_fibs <= 6'(FIBS_PER_FRAME))
        else $error("more FIBs in a visit than a frame holds");
      assert (!(record_push && records_full))
        else $error("record pushed into a full queue");
    end

  // Record queue
  typedef struct packed {
    logic [3:0]  fibs;
    logic [5:0]  entry;
    logic [2:0]  status;
    logic [15:0] eid;
    logic [15:0] freq;
    logic [31:0] quality;
  } record_t;

  record_t    queue [2];
  record_t    head;
  logic       push_index;
  logic       take_index;
  logic [1:0] count;

  always_ff @(posedge clk)
    if (record_push)
      queue[push_index] <= {kept_fibs, visit_entry, visit_status, visit_eid, visit_freq, visit_quality};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      push_index <= 1'b0;
      take_index <= 1'b0;
      count      <= 2'd0;
    end else begin
      if (record_push)  push_index <= !push_index;
      if (record_taken) take_index <= !take_index;
      count <= count + 2'(record_push) - 2'(record_taken);
    end

  assign head           = queue[take_index];
  assign record_pending = count != 2'd0;
  assign records_full   = count == 2'd2;
  assign record_fibs    = head.fibs;
  assign record_entry   = head.entry;
  assign record_status  = head.status;
  assign record_eid     = head.eid;
  assign record_freq    = head.freq;
  assign record_quality = head.quality;

endmodule
