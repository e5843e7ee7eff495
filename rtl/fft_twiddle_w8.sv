module fft_twiddle_w8 #(
  parameter int WIDTH = 22
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_en,
  input  logic                    enable,
  input  logic        [1:0]       exponent,
  input  logic                    in_valid,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic                    out_valid,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  // W_8^1 = (23170, -23170) and W_8^3 = (-23170, -23170) after rounding, so both
  // reduce to (11585 * x + 2^13) >> 14 on a sum or difference of re and im.
  // The W_8^3 im term is formed from -(re + im) before the product to keep the
  // rounding of the negative value exact.
  localparam int SUM_WIDTH = WIDTH + 14;

  function automatic logic [WIDTH:0] majority(input logic [WIDTH:0] x, input logic [WIDTH:0] y, input logic [WIDTH:0] z);
    majority = (x & y) | (x & z) | (y & z);
  endfunction

  // operands, each one adder with its inputs gated and inverted before it
  //   exponent  0       1        2       3
  //   re        a       a + b    b       b - a
  //   im        b       b - a    -a      -a - b
  logic [WIDTH:0] a;
  logic [WIDTH:0] b;
  logic [WIDTH:0] re_x;
  logic [WIDTH:0] re_y;
  logic [WIDTH:0] re_z;
  logic [WIDTH:0] im_x;
  logic [WIDTH:0] im_y;
  logic [WIDTH:0] im_z;
  logic [WIDTH:0] operand_re;
  logic [WIDTH:0] operand_im;

  assign a = (WIDTH+1)'(in_re);
  assign b = (WIDTH+1)'(in_im);

  always_comb begin
    case (exponent)
      2'd0: begin
        re_x = a;
        re_y = '0;
        re_z = '0;
        im_x = '0;
        im_y = b;
        im_z = '0;
      end
      2'd1: begin
        re_x = a;
        re_y = b;
        re_z = '0;
        im_x = ~a;
        im_y = b;
        im_z = (WIDTH+1)'(1);
      end
      2'd2: begin
        re_x = '0;
        re_y = b;
        re_z = '0;
        im_x = ~a;
        im_y = '0;
        im_z = (WIDTH+1)'(1);
      end
      default: begin
        re_x = ~a;
        re_y = b;
        re_z = (WIDTH+1)'(1);
        im_x = ~a;
        im_y = ~b;
        im_z = (WIDTH+1)'(2);
      end
    endcase
  end

  assign operand_re = (re_x ^ re_y ^ re_z) + (majority(re_x, re_y, re_z) << 1);
  assign operand_im = (im_x ^ im_y ^ im_z) + (majority(im_x, im_y, im_z) << 1);

  logic           operand_clock;
  logic           operand_valid;
  logic           trivial_q;
  logic [WIDTH:0] operand_re_q;
  logic [WIDTH:0] operand_im_q;

  clock_gate u_operand_gate (
    .clk     (clk),
    .en      (enable),
    .test_en (test_en),
    .gclk    (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
    end
  end

  always_ff @(posedge operand_clock) begin
    trivial_q <= ~exponent[0];
    operand_re_q <= operand_re;
    operand_im_q <= operand_im;
  end

  // Constant products as shifted copies of the operand, 11585 = 2^13 + 2^11 +
  // 2^10 + 2^8 + 2^6 + 1. The operand enters unsigned, and the constants go
  // into free columns so that six rows remain: the sign correction above the
  // unshifted copy, and the rounding bit 2^13 as ones in columns 12 to 0 below
  // the top copy plus a one in column 0 of the copy shifted by 6. A trivial
  // exponent passes the operand as a single copy shifted by 14, which the
  // rounding leaves unchanged.
  localparam logic [SUM_WIDTH-1:0] SIGN_OFFSET = -(SUM_WIDTH'(11585) << (WIDTH + 1));
  localparam logic [SUM_WIDTH-1:0] LOW_ONES = SUM_WIDTH'(8191);

  function automatic logic [SUM_WIDTH-1:0] row_majority(input logic [SUM_WIDTH-1:0] x, input logic [SUM_WIDTH-1:0] y, input logic [SUM_WIDTH-1:0] z);
    row_majority = (x & y) | (x & z) | (y & z);
  endfunction

  function automatic int copy_shift(input int copy);
    case (copy)
      0: copy_shift = 0;
      1: copy_shift = 6;
      2: copy_shift = 8;
      3: copy_shift = 10;
      4: copy_shift = 11;
      default: copy_shift = 13;
    endcase
  endfunction

  function automatic int rows_after(input int rows, input int levels);
    rows_after = rows;
    for (int level = 0; level < levels; level++) begin
      rows_after = 2 * (rows_after / 3) + rows_after % 3;
    end
  endfunction

  localparam int LEVELS = 3;

  logic [5:0][SUM_WIDTH-1:0] re_rows;
  logic [5:0][SUM_WIDTH-1:0] im_rows;

  for (genvar i = 0; i < 6; i++) begin : g_copy
    logic [SUM_WIDTH-1:0] re_copy;
    logic [SUM_WIDTH-1:0] im_copy;
    logic [SUM_WIDTH-1:0] extra_re;
    logic [SUM_WIDTH-1:0] extra_im;

    if (i == 0) begin : g_sign
      assign re_copy = trivial_q ? SUM_WIDTH'(operand_re_q) << 14 : SUM_WIDTH'(operand_re_q);
      assign im_copy = trivial_q ? SUM_WIDTH'(operand_im_q) << 14 : SUM_WIDTH'(operand_im_q);
      assign extra_re = (operand_re_q[WIDTH] & ~trivial_q) ? SIGN_OFFSET : '0;
      assign extra_im = (operand_im_q[WIDTH] & ~trivial_q) ? SIGN_OFFSET : '0;
    end else begin : g_shifted
      assign re_copy = trivial_q ? '0 : SUM_WIDTH'(operand_re_q) << copy_shift(i);
      assign im_copy = trivial_q ? '0 : SUM_WIDTH'(operand_im_q) << copy_shift(i);
      assign extra_re = (i == 1) ? SUM_WIDTH'(1) : ((i == 5) ? LOW_ONES : '0);
      assign extra_im = (i == 1) ? SUM_WIDTH'(1) : ((i == 5) ? LOW_ONES : '0);
    end

    assign re_rows[i] = re_copy | extra_re;
    assign im_rows[i] = im_copy | extra_im;
  end

  // carry-save tree, six rows to two in three levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(6, level);
    localparam int GROUPS = COUNT / 3;

    logic [5:0][SUM_WIDTH-1:0] re_in;
    logic [5:0][SUM_WIDTH-1:0] im_in;
    logic [5:0][SUM_WIDTH-1:0] re_out;
    logic [5:0][SUM_WIDTH-1:0] im_out;

    if (level == 0) begin : g_first
      assign re_in = re_rows;
      assign im_in = im_rows;
    end else begin : g_next
      assign re_in = g_level[level-1].re_out;
      assign im_in = g_level[level-1].im_out;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      assign re_out[2*g] = re_in[3*g] ^ re_in[3*g+1] ^ re_in[3*g+2];
      assign re_out[2*g+1] = row_majority(re_in[3*g], re_in[3*g+1], re_in[3*g+2]) << 1;
      assign im_out[2*g] = im_in[3*g] ^ im_in[3*g+1] ^ im_in[3*g+2];
      assign im_out[2*g+1] = row_majority(im_in[3*g], im_in[3*g+1], im_in[3*g+2]) << 1;
    end

    for (genvar i = 3 * GROUPS; i < COUNT; i++) begin : g_pass
      assign re_out[i-GROUPS] = re_in[i];
      assign im_out[i-GROUPS] = im_in[i];
    end

    for (genvar i = COUNT - GROUPS; i < 6; i++) begin : g_unused
      assign re_out[i] = '0;
      assign im_out[i] = '0;
    end
  end

  // Columns 13 to 0 are only needed for their carry into column 14, which is
  // formed here so that the register keeps the upper columns alone.
  logic [SUM_WIDTH-1:0] re_first;
  logic [SUM_WIDTH-1:0] re_second;
  logic [SUM_WIDTH-1:0] im_first;
  logic [SUM_WIDTH-1:0] im_second;
  logic [14:0]          re_low;
  logic [14:0]          im_low;

  assign re_first = g_level[LEVELS-1].re_out[0];
  assign re_second = g_level[LEVELS-1].re_out[1];
  assign im_first = g_level[LEVELS-1].im_out[0];
  assign im_second = g_level[LEVELS-1].im_out[1];
  assign re_low = {1'b0, re_first[13:0]} + {1'b0, re_second[13:0]};
  assign im_low = {1'b0, im_first[13:0]} + {1'b0, im_second[13:0]};

  logic             partial_clock;
  logic             partial_valid;
  logic             re_carry_q;
  logic             im_carry_q;
  logic [WIDTH-1:0] re_first_q;
  logic [WIDTH-1:0] re_second_q;
  logic [WIDTH-1:0] im_first_q;
  logic [WIDTH-1:0] im_second_q;

  clock_gate u_partial_gate (
    .clk     (clk),
    .en      (enable),
    .test_en (test_en),
    .gclk    (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  always_ff @(posedge partial_clock) begin
    re_carry_q <= re_low[14];
    im_carry_q <= im_low[14];
    re_first_q <= re_first[SUM_WIDTH-1:14];
    re_second_q <= re_second[SUM_WIDTH-1:14];
    im_first_q <= im_first[SUM_WIDTH-1:14];
    im_second_q <= im_second[SUM_WIDTH-1:14];
  end

  // upper columns
  logic out_clock;

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (enable),
    .test_en (test_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= partial_valid;
    end
  end

  always_ff @(posedge out_clock) begin
    out_re <= re_first_q + re_second_q + WIDTH'(re_carry_q);
    out_im <= im_first_q + im_second_q + WIDTH'(im_carry_q);
  end

endmodule
