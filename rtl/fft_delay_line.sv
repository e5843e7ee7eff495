module fft_delay_line #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,
  input  logic             enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_re,
  input  logic [WIDTH-1:0] in_im,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_re,
  output logic [WIDTH-1:0] out_im
);

  wire [DEPTH:0]            valid_chain;
  wire [DEPTH:0][WIDTH-1:0] re_chain;
  wire [DEPTH:0][WIDTH-1:0] im_chain;

  assign valid_chain[0] = in_valid;
  assign re_chain[0] = in_re;
  assign im_chain[0] = in_im;

  // The kit's flip-flops have only an inverted output, so the data entries
  // alternate in polarity and the chain needs no inverters between them.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             gated_clock;
    logic             valid_q;
    logic [WIDTH-1:0] re_q;
    logic [WIDTH-1:0] im_q;

    clock_gate u_gate (
      .clk     (clk),
      .en      (enable),
      .test_en (test_en),
      .gclk    (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid_chain[i];
      end
    end

    always_ff @(posedge gated_clock) begin
      re_q <= ~re_chain[i];
      im_q <= ~im_chain[i];
    end

    assign valid_chain[i+1] = valid_q;
    assign re_chain[i+1] = re_q;
    assign im_chain[i+1] = im_q;
  end

  assign out_valid = valid_chain[DEPTH];
  assign out_re = (DEPTH % 2 == 0) ? re_chain[DEPTH] : ~re_chain[DEPTH];
  assign out_im = (DEPTH % 2 == 0) ? im_chain[DEPTH] : ~im_chain[DEPTH];

endmodule
