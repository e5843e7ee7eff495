module fft_bf2ii #(
  parameter int WIDTH = 17
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_en,
  input  logic                    enable,
  input  logic                    select,
  input  logic                    rotate,
  input  logic                    in_valid,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  input  logic                    delay_valid,
  input  logic signed [WIDTH:0]   delay_re,
  input  logic signed [WIDTH:0]   delay_im,
  output logic                    feedback_valid,
  output logic signed [WIDTH:0]   feedback_re,
  output logic signed [WIDTH:0]   feedback_im,
  output logic                    out_valid,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im
);

  logic                    gated_clock;
  logic signed [WIDTH-1:0] operand_re;
  logic signed [WIDTH-1:0] operand_im;
  logic signed [WIDTH:0]   sum_re;
  logic signed [WIDTH:0]   difference_re;
  logic signed [WIDTH:0]   plus_im;
  logic signed [WIDTH:0]   minus_im;
  logic signed [WIDTH:0]   sum_im;
  logic signed [WIDTH:0]   difference_im;

  // rotate multiplies the input by -j, which swaps re and im and flips the im add
  assign operand_re = rotate ? in_im : in_re;
  assign operand_im = rotate ? in_re : in_im;

  // butterfly
  assign sum_re = delay_re + operand_re;
  assign difference_re = delay_re - operand_re;
  assign plus_im = delay_im + operand_im;
  assign minus_im = delay_im - operand_im;
  assign sum_im = rotate ? minus_im : plus_im;
  assign difference_im = rotate ? plus_im : minus_im;

  // first half fills the delay line unrotated
  assign feedback_valid = in_valid;
  assign feedback_re = select ? difference_re : (WIDTH+1)'(in_re);
  assign feedback_im = select ? difference_im : (WIDTH+1)'(in_im);

  // output register
  clock_gate u_gate (
    .clk     (clk),
    .en      (enable),
    .test_en (test_en),
    .gclk    (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= delay_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    out_re <= select ? sum_re : delay_re;
    out_im <= select ? sum_im : delay_im;
  end

endmodule
