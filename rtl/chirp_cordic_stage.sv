module chirp_cordic_stage
  import fpe_pkg::*;
#(
  parameter int                 ITERATION = 1,
  parameter logic signed [20:0] ANGLE = '0,
  parameter int                 Z_WIDTH = 21
) (
  input  logic               clk,
  input  logic signed [19:0] x_in,
  input  logic signed [19:0] y_in,
  input  logic signed [20:0] z_in,
  input  logic [1:0]         quadrant_in,
  output logic signed [19:0] x_out,
  output logic signed [19:0] y_out,
  output logic signed [20:0] z_out,
  output logic [1:0]         quadrant_out
);

  logic signed [Z_WIDTH-1:0] residual;
  logic signed [Z_WIDTH-1:0] residual_next;
  logic                      up;
  logic                      down;
  logic signed [19:0]        x_shift;
  logic signed [19:0]        y_shift;

  // rotate up while the residual angle is not negative
  assign residual = z_in[Z_WIDTH-1:0];
  assign up = ~residual[Z_WIDTH-1];
  assign down = residual[Z_WIDTH-1];
  assign x_shift = x_in >>> ITERATION;
  assign y_shift = y_in >>> ITERATION;
  assign residual_next = up ? residual - Z_WIDTH'(ANGLE) : residual + Z_WIDTH'(ANGLE);

  always_ff @(posedge clk) begin
    x_out <= x_in + (y_shift ^ {20{up}}) + 20'(up);
    y_out <= y_in + (x_shift ^ {20{down}}) + 20'(down);
    z_out <= 21'(residual_next);
    quadrant_out <= quadrant_in;
  end

endmodule
