module chirp_round
  import fpe_pkg::*;
(
  input  logic signed [19:0] value,
  output logic signed [15:0] rounded
);

  logic signed [19:0] quarter;

  assign quarter = (value + 20'sd2) >>> 2;

  always_comb begin
    if (quarter > 20'sd32767) begin
      rounded = 16'sd32767;
    end else if (quarter < -20'sd32767) begin
      rounded = -16'sd32767;
    end else begin
      rounded = quarter[15:0];
    end
  end

endmodule
