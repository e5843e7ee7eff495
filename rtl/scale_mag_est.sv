module scale_mag_est
  import fpe_pkg::*;
(
  input  logic        clk,
  input  logic [15:0] re,
  input  logic [15:0] im,
  output logic [15:0] mag
);

  // absolute values, -32768 maps to 32768
  logic [15:0] abs_re;
  logic [15:0] abs_im;

  always_ff @(posedge clk) begin
    abs_re <= re[15] ? -re : re;
    abs_im <= im[15] ? -im : im;
  end

  // order
  logic [15:0] larger;
  logic [15:0] smaller;

  always_ff @(posedge clk) begin
    if (abs_re > abs_im) begin
      larger <= abs_re;
      smaller <= abs_im;
    end else begin
      larger <= abs_im;
      smaller <= abs_re;
    end
  end

  // max + ceil(min / 2)
  always_ff @(posedge clk) begin
    mag <= larger + (smaller >> 1) + 16'(smaller[0]);
  end

endmodule
