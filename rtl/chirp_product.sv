module chirp_product
  import fpe_pkg::*;
(
  input  logic               clk,
  input  logic signed [15:0] sample,
  input  logic signed [16:0] factor,
  output logic signed [32:0] product
);

  // own input registers, to keep the fan-out of each sample bit low
  logic signed [15:0] sample_held;
  logic signed [16:0] factor_held;

  always_ff @(posedge clk) begin
    sample_held <= sample;
    factor_held <= factor;
  end

  // factor digits: signed bits 16:12, unsigned bits 11:8, 7:4 and 3:0
  logic signed [4:0]  digit3;
  logic signed [4:0]  digit2;
  logic signed [4:0]  digit1;
  logic signed [4:0]  digit0;
  logic signed [20:0] part3;
  logic signed [20:0] part2;
  logic signed [20:0] part1;
  logic signed [20:0] part0;

  assign digit3 = factor_held[16:12];
  assign digit2 = {1'b0, factor_held[11:8]};
  assign digit1 = {1'b0, factor_held[7:4]};
  assign digit0 = {1'b0, factor_held[3:0]};

  always_ff @(posedge clk) begin
    part3 <= sample_held * digit3;
    part2 <= sample_held * digit2;
    part1 <= sample_held * digit1;
    part0 <= sample_held * digit0;
  end

  always_ff @(posedge clk) begin
    product <= (33'(part3) <<< 12) + (33'(part2) <<< 8) + (33'(part1) <<< 4) + 33'(part0);
  end

endmodule
