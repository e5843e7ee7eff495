module chirp_mul
  import fpe_pkg::*;
#(
  parameter int  OUTPUT_STAGE = 0,
  localparam int OUT_WIDTH = (OUTPUT_STAGE != 0) ? SAMPLE_WIDTH : FFT_WIDTH
) (
  input  logic                 clk,
  input  logic                 in_valid,
  input  logic [15:0]          x_re,
  input  logic [15:0]          x_im,
  input  logic [15:0]          c_re,
  input  logic [15:0]          c_im,
  input  logic                 bypass,
  input  logic [4:0]           drain_shift,
  output logic                 out_valid,
  output logic [OUT_WIDTH-1:0] y_re,
  output logic [OUT_WIDTH-1:0] y_im
);

  localparam logic signed [19:0]          PRE_ROUND = 20'sd1 <<< (31 - FFT_WIDTH);
  localparam logic signed [OUT_WIDTH-1:0] OUT_HIGH = 32767;
  localparam logic signed [OUT_WIDTH-1:0] OUT_LOW = -32767;

  // the bypass phasor is 2^15 exactly
  logic signed [16:0] phasor_re;
  logic signed [16:0] phasor_im;

  assign phasor_re = ((OUTPUT_STAGE == 0) && bypass) ? 17'sd32768 : {c_re[15], c_re};
  assign phasor_im = ((OUTPUT_STAGE == 0) && bypass) ? 17'sd0 : {c_im[15], c_im};

  logic       input_valid;
  logic [4:0] input_shift;

  always_ff @(posedge clk) begin
    input_valid <= in_valid;
    input_shift <= drain_shift;
  end

  // real products, three stages with their input registers
  logic signed [32:0] re_by_re;
  logic signed [32:0] im_by_im;
  logic signed [32:0] re_by_im;
  logic signed [32:0] im_by_re;
  logic [4:0]         product_shift;
  logic signed [19:0] product_round;

  chirp_product u_re_by_re (
    .clk     (clk),
    .sample  (x_re),
    .factor  (phasor_re),
    .product (re_by_re)
  );

  chirp_product u_im_by_im (
    .clk     (clk),
    .sample  (x_im),
    .factor  (phasor_im),
    .product (im_by_im)
  );

  chirp_product u_re_by_im (
    .clk     (clk),
    .sample  (x_re),
    .factor  (phasor_im),
    .product (re_by_im)
  );

  chirp_product u_im_by_re (
    .clk     (clk),
    .sample  (x_im),
    .factor  (phasor_re),
    .product (im_by_re)
  );

  // rounding constant 2^(14 - dn) and shift 15 - dn for a drain shift dn of -1 to 14
  logic       digit_valid;
  logic       product_valid;
  logic [4:0] digit_shift;

  always_ff @(posedge clk) begin
    digit_valid <= input_valid;
    product_valid <= digit_valid;
    digit_shift <= input_shift;
    product_shift <= 5'd15 - digit_shift;
    if (OUTPUT_STAGE != 0) begin
      product_round <= 20'sd1 <<< (4'd14 - digit_shift[3:0]);
    end else begin
      product_round <= PRE_ROUND;
    end
  end

  // complex sums
  logic               sum_valid;
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic [4:0]         sum_shift;

  always_ff @(posedge clk) begin
    sum_valid <= product_valid;
    sum_re <= re_by_re - im_by_im + 33'(product_round);
    sum_im <= re_by_im + im_by_re + 33'(product_round);
    sum_shift <= product_shift;
  end

  // output scaling
  logic signed [32:0] scaled_re;
  logic signed [32:0] scaled_im;

  assign scaled_re = sum_re >>> sum_shift;
  assign scaled_im = sum_im >>> sum_shift;

  always_ff @(posedge clk) begin
    out_valid <= sum_valid;
    if (OUTPUT_STAGE != 0) begin
      if (scaled_re > 33'sd32767) begin
        y_re <= OUT_HIGH;
      end else if (scaled_re < -33'sd32767) begin
        y_re <= OUT_LOW;
      end else begin
        y_re <= scaled_re[OUT_WIDTH-1:0];
      end

      if (scaled_im > 33'sd32767) begin
        y_im <= OUT_HIGH;
      end else if (scaled_im < -33'sd32767) begin
        y_im <= OUT_LOW;
      end else begin
        y_im <= scaled_im[OUT_WIDTH-1:0];
      end
    end else begin
      y_re <= sum_re[31:32-OUT_WIDTH];
      y_im <= sum_im[31:32-OUT_WIDTH];
    end
  end

endmodule
