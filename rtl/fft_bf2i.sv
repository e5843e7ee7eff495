module fft_bf2i #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_en,
  input  logic                    enable,
  input  logic                    select,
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

  logic                  gated_clock;
  logic signed [WIDTH:0] sum_re;
  logic signed [WIDTH:0] sum_im;
  logic signed [WIDTH:0] difference_re;
  logic signed [WIDTH:0] difference_im;

  // butterfly
  assign sum_re = delay_re + in_re;
  assign sum_im = delay_im + in_im;
  assign difference_re = delay_re - in_re;
  assign difference_im = delay_im - in_im;

  // first half fills the delay line, second half returns the differences to it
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
