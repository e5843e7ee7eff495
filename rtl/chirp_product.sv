module chirp_product
  import fpe_pkg::*;
(
  input  logic               clk,
  input  logic signed [15:0] sample,
  input  logic signed [16:0] factor,
  output logic signed [32:0] product
);

  // factor digits: signed bits 16:12, unsigned bits 11:6 and 5:0
  logic signed [4:0]  factor_high;
  logic signed [6:0]  factor_middle;
  logic signed [6:0]  factor_low;
  logic signed [20:0] part_high;
  logic signed [22:0] part_middle;
  logic signed [22:0] part_low;

  assign factor_high = factor[16:12];
  assign factor_middle = {1'b0, factor[11:6]};
  assign factor_low = {1'b0, factor[5:0]};

  always_ff @(posedge clk) begin
    part_high <= sample * factor_high;
    part_middle <= sample * factor_middle;
    part_low <= sample * factor_low;
  end

  always_ff @(posedge clk) begin
    product <= (part_high <<< 12) + (part_middle <<< 6) + part_low;
  end

endmodule
