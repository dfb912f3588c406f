// Angle of the guard correlation by a vectoring CORDIC, one iteration a cycle.
// The input is first shifted right until both parts fit in 16 bits, then turned into
// the right half plane, and 14 micro-rotations drive the imaginary part to zero while
// the angle builds up in units of 2^-16 turn.
module dem_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               abort,

  input  logic               start,
  input  logic signed [31:0] x_in,
  input  logic signed [31:0] y_in,
  output logic               busy,
  output logic signed [15:0] angle
);

  localparam int ITERATIONS = 14;

  // atan(2^-i) in 2^-16 turns
  function automatic logic [15:0] arctangent(input logic [3:0] i);
    case (i)
      4'd0:    return 16'd8192;
      4'd1:    return 16'd4836;
      4'd2:    return 16'd2555;
      4'd3:    return 16'd1297;
      4'd4:    return 16'd651;
      4'd5:    return 16'd326;
      4'd6:    return 16'd163;
      4'd7:    return 16'd81;
      4'd8:    return 16'd41;
      4'd9:    return 16'd20;
      4'd10:   return 16'd10;
      4'd11:   return 16'd5;
      4'd12:   return 16'd3;
      default: return 16'd1;
    endcase
  endfunction

  typedef enum logic [1:0] {IDLE, NORMALIZE, ROTATE} state_t;

  state_t             state;
  logic signed [31:0] x, y;
  logic [3:0]         step;

  assign busy = (state != IDLE);

  // x and y fit in 16 bits once bits 31..15 are all copies of the sign
  logic fits;
  assign fits = (x[31:15] == {17{x[31]}}) && (y[31:15] == {17{y[31]}});

  // Rotation works on the low 18 bits (gain 1.65, magnitude below 2^15.5 after normalization)
  logic signed [17:0] x_short, y_short, x_shifted, y_shifted;
  assign x_short = x[17:0];
  assign y_short = y[17:0];
  assign x_shifted = x_short >>> step;
  assign y_shifted = y_short >>> step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step  <= '0;
    end else if (abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (start)
            state <= NORMALIZE;
        NORMALIZE:
          if (fits) begin
            state <= ROTATE;
            step  <= '0;
          end
        ROTATE: begin
          step <= step + 4'd1;
          if (step == 4'(ITERATIONS - 1))
            state <= IDLE;
        end
        default:
          state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE:
        if (start) begin
          x <= x_in;
          y <= y_in;
        end
      NORMALIZE:
        if (!fits) begin
          x <= x >>> 1;
          y <= y >>> 1;
        end else if (x < 0) begin
          x <= -x;
          y <= -y;
          angle <= 16'h8000;
        end else begin
          angle <= 16'h0000;
        end
      ROTATE:
        if (y_short < 0) begin
          x[17:0] <= x_short - y_shifted;
          y[17:0] <= y_short + x_shifted;
          angle   <= angle - arctangent(step);
        end else begin
          x[17:0] <= x_short + y_shifted;
          y[17:0] <= y_short - x_shifted;
          angle   <= angle + arctangent(step);
        end
      default: ;
    endcase
  end

endmodule
