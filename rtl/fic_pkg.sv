// FIC decoder constants for DAB transmission mode I, from "Radio Broadcasting
// Systems; Digital Audio Broadcasting (DAB) to mobile, portable and fixed
// receivers", sections 5.2, 10 and 11
package fic_pkg;

  // trellis steps
  localparam int DATA_STEPS = 768;
  localparam int BLOCK_STEPS = DATA_STEPS + 6;
  localparam int FRAME_BLOCKS = 4;
  localparam int FRAME_STEPS = FRAME_BLOCKS * BLOCK_STEPS;
  localparam int FORCED_STEPS = 6;

  // puncturing: PI 15 from step 672, tail vector from step 768
  localparam int PI15_FIRST_STEP = 672;

  // soft bits of one frame, in pairs
  localparam int FRAME_PAIRS = FRAME_BLOCKS * 2304 / 2;

  // traceback segments
  localparam int SEGMENT_STEPS = 64;
  localparam int LAST_FULL_SEGMENT = FRAME_STEPS / SEGMENT_STEPS - 1;
  localparam int TAIL_SEGMENT_STEPS = FRAME_STEPS % SEGMENT_STEPS;

  // widths
  localparam int SOFT_WIDTH = 4;
  localparam int BRANCH_WIDTH = 5;

  // A branch costs at most 3 x 7, so metrics spread by at most 6 x 21 = 126
  // and two candidates by 147. Modulo compare needs that below 2^(width-1).
  localparam int METRIC_WIDTH = 9;
  localparam int STEP_WIDTH = 12;

  // generators of x0 to x2, the MSB taps the current input (x3 repeats x0)
  localparam logic [6:0] GENERATOR_X0 = 7'o133;
  localparam logic [6:0] GENERATOR_X1 = 7'o171;
  localparam logic [6:0] GENERATOR_X2 = 7'o145;

  // Outputs {x2, x1, x0} of the branch from state 2*butterfly with input 0.
  // Every generator taps both ends of the register, so the other three
  // branches of the butterfly carry this pattern or its complement.
  function automatic logic [2:0] branch_pattern(input logic [4:0] butterfly);
    logic [6:0] register;
    register = {1'b0, butterfly, 1'b0};
    return {^(register & GENERATOR_X2), ^(register & GENERATOR_X1), ^(register & GENERATOR_X0)};
  endfunction

endpackage
