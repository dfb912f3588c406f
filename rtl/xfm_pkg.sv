// Symbol-buffer bank mapping and transform engine constants
package xfm_pkg;

  // verilator lint_off UNUSEDPARAM

  localparam int XFM_POINTS = 2048;
  localparam int XFM_PASSES = $clog2(XFM_POINTS);
  localparam int XFM_GROUPS = XFM_POINTS / 4;

  // Buffer latencies seen by an arbiter client
  localparam int BUF_READ_LATENCY = 3;
  localparam int BUF_WRITE_LATENCY = 1;
  // verilator lint_on UNUSEDPARAM

  // Bank mapping of a sample index
  function automatic logic [1:0] bank_of(input logic [10:0] index);
    return {^index, index[0]};
  endfunction

  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [8:0] row_of(input logic [10:0] index);
    return index[9:1];
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  function automatic logic [10:0] index_of(input logic [1:0] bank, input logic [8:0] row);
    return {bank[1] ^ bank[0] ^ (^row), row, bank[0]};
  endfunction

endpackage
