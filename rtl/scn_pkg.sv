// Scan controller constants
package scn_pkg;

  localparam logic [31:0] BLOCK_ID   = 32'h4247_5301;
  localparam logic [7:0]  RECORD_TAG = 8'hB5;

  // Visit status codes
  localparam logic [2:0] STATUS_NONE      = 3'd0;
  localparam logic [2:0] STATUS_OK        = 3'd1;
  localparam logic [2:0] STATUS_NO_SIGNAL = 3'd2;
  localparam logic [2:0] STATUS_NO_DAB    = 3'd3;
  localparam logic [2:0] STATUS_NO_FIB    = 3'd4;

  // RESULT word
  localparam int INTERRUPTED_BIT = 12;

  // FIB ring
  localparam int RING_SLOTS     = 32;
  localparam int FIBS_PER_FRAME = 12;

  // Register reset values
  localparam logic [19:0] TIMEOUT_RESET    = 20'd8480;
  localparam logic [7:0]  PEAK_RATIO_RESET = 8'd32;

  typedef enum logic [1:0] {
    OP_NONE,
    OP_READ_FREQ,
    OP_FINISH,
    OP_INTERRUPT
  } table_op_t;

endpackage
