module fft_twiddle_mul #(
  parameter int WIDTH = 18
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_en,
  input  logic                    enable,
  input  logic                    in_valid,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  input  logic        [23:0]      cos_digits,
  input  logic        [23:0]      sin_digits,
  output logic                    out_valid,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  // Sums are formed modulo 2^SUM_WIDTH, which holds every bit from 15 up that
  // the rounded result keeps.
  localparam int SUM_WIDTH = WIDTH + 15;
  localparam int DIGITS = 8;
  localparam int ROWS = 2 * DIGITS + 1;
  localparam int PARTIAL_ROWS = 3;

  // Each partial product row is stored with its sign bit inverted, which
  // adds 2^WIDTH to it, so the rows need no sign extension. The constant
  // row takes back 2^WIDTH * 4^k for all 16 rows and adds the rounding bit.
  localparam logic [SUM_WIDTH-1:0] ROUND = SUM_WIDTH'(16384);
  localparam logic [SUM_WIDTH-1:0] SIGN_OFFSET = SUM_WIDTH'(21845) << (WIDTH + 1);
  localparam logic [SUM_WIDTH-1:0] CONSTANT = ROUND - SIGN_OFFSET;
  localparam logic [SUM_WIDTH-1:0] TOP_UNIT = SUM_WIDTH'(1) << (2 * DIGITS - 2);

  typedef struct packed {
    logic negative;
    logic one;
    logic two;
  } digit_t;

  function automatic logic [WIDTH:0] partial_product(input logic signed [WIDTH-1:0] value, input digit_t digit);
    logic [WIDTH:0] magnitude;
    logic [WIDTH:0] signed_row;

    magnitude = digit.one ? (WIDTH+1)'(value) : (digit.two ? {value, 1'b0} : '0);
    signed_row = magnitude ^ {(WIDTH+1){digit.negative}};
    partial_product = {~signed_row[WIDTH], signed_row[WIDTH-1:0]};
  endfunction

  function automatic logic [SUM_WIDTH-1:0] majority(input logic [SUM_WIDTH-1:0] x, input logic [SUM_WIDTH-1:0] y, input logic [SUM_WIDTH-1:0] z);
    majority = (x & y) | (x & z) | (y & z);
  endfunction

  function automatic int rows_after(input int rows, input int levels);
    rows_after = rows;
    for (int level = 0; level < levels; level++) begin
      rows_after = 2 * (rows_after / 3) + rows_after % 3;
    end
  endfunction

  function automatic int levels_to(input int rows, input int target);
    levels_to = 0;
    while (rows_after(rows, levels_to) > target) begin
      levels_to++;
    end
  endfunction

  localparam int LEVELS = levels_to(ROWS, PARTIAL_ROWS);

  // radix-4 digits of the twiddle, least significant first
  digit_t [DIGITS-1:0] cos_digit;
  digit_t [DIGITS-1:0] sin_digit;
  digit_t [DIGITS-1:0] minus_sin_digit;

  assign cos_digit = cos_digits;
  assign sin_digit = sin_digits;

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    assign minus_sin_digit[k] = {~sin_digit[k].negative, sin_digit[k].one, sin_digit[k].two};
  end

  // partial products: re = in_re * cos - in_im * sin, im = in_re * sin + in_im * cos
  logic [ROWS-1:0][SUM_WIDTH-1:0] re_rows;
  logic [ROWS-1:0][SUM_WIDTH-1:0] im_rows;

  // The +1 of each negative row goes into the free column below the next
  // row. The top digits have none, so theirs are folded into the constant.
  for (genvar k = 0; k < DIGITS; k++) begin : g_row
    logic [SUM_WIDTH-1:0] re_first;
    logic [SUM_WIDTH-1:0] re_second;
    logic [SUM_WIDTH-1:0] im_first;
    logic [SUM_WIDTH-1:0] im_second;

    assign re_first = SUM_WIDTH'(partial_product(in_re, cos_digit[k])) << (2 * k);
    assign re_second = SUM_WIDTH'(partial_product(in_im, minus_sin_digit[k])) << (2 * k);
    assign im_first = SUM_WIDTH'(partial_product(in_re, sin_digit[k])) << (2 * k);
    assign im_second = SUM_WIDTH'(partial_product(in_im, cos_digit[k])) << (2 * k);

    if (k == 0) begin : g_first
      assign re_rows[k] = re_first;
      assign re_rows[DIGITS+k] = re_second;
      assign im_rows[k] = im_first;
      assign im_rows[DIGITS+k] = im_second;
    end else begin : g_next
      assign re_rows[k] = re_first | (SUM_WIDTH'(cos_digit[k-1].negative) << (2 * k - 2));
      assign re_rows[DIGITS+k] = re_second | (SUM_WIDTH'(minus_sin_digit[k-1].negative) << (2 * k - 2));
      assign im_rows[k] = im_first | (SUM_WIDTH'(sin_digit[k-1].negative) << (2 * k - 2));
      assign im_rows[DIGITS+k] = im_second | (SUM_WIDTH'(cos_digit[k-1].negative) << (2 * k - 2));
    end
  end

  logic [1:0]           re_top_negative;
  logic [1:0]           im_top_negative;
  logic [SUM_WIDTH-1:0] re_constant;
  logic [SUM_WIDTH-1:0] im_constant;

  assign re_top_negative = {cos_digit[DIGITS-1].negative, minus_sin_digit[DIGITS-1].negative};
  assign im_top_negative = {sin_digit[DIGITS-1].negative, cos_digit[DIGITS-1].negative};

  always_comb begin
    case (re_top_negative)
      2'b00: re_constant = CONSTANT;
      2'b11: re_constant = CONSTANT + (TOP_UNIT << 1);
      default: re_constant = CONSTANT + TOP_UNIT;
    endcase
    case (im_top_negative)
      2'b00: im_constant = CONSTANT;
      2'b11: im_constant = CONSTANT + (TOP_UNIT << 1);
      default: im_constant = CONSTANT + TOP_UNIT;
    endcase
  end

  assign re_rows[ROWS-1] = re_constant;
  assign im_rows[ROWS-1] = im_constant;

  // carry-save trees, three rows at a time per level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(ROWS, level);
    localparam int GROUPS = COUNT / 3;

    logic [ROWS-1:0][SUM_WIDTH-1:0] re_in;
    logic [ROWS-1:0][SUM_WIDTH-1:0] im_in;
    logic [ROWS-1:0][SUM_WIDTH-1:0] re_out;
    logic [ROWS-1:0][SUM_WIDTH-1:0] im_out;

    if (level == 0) begin : g_first
      assign re_in = re_rows;
      assign im_in = im_rows;
    end else begin : g_next
      assign re_in = g_level[level-1].re_out;
      assign im_in = g_level[level-1].im_out;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      assign re_out[2*g] = re_in[3*g] ^ re_in[3*g+1] ^ re_in[3*g+2];
      assign re_out[2*g+1] = majority(re_in[3*g], re_in[3*g+1], re_in[3*g+2]) << 1;
      assign im_out[2*g] = im_in[3*g] ^ im_in[3*g+1] ^ im_in[3*g+2];
      assign im_out[2*g+1] = majority(im_in[3*g], im_in[3*g+1], im_in[3*g+2]) << 1;
    end

    for (genvar i = 3 * GROUPS; i < COUNT; i++) begin : g_pass
      assign re_out[i-GROUPS] = re_in[i];
      assign im_out[i-GROUPS] = im_in[i];
    end

    for (genvar i = COUNT - GROUPS; i < ROWS; i++) begin : g_unused
      assign re_out[i] = '0;
      assign im_out[i] = '0;
    end
  end

  // partial sums, one clock gate per row
  logic [PARTIAL_ROWS-1:0] re_clock;
  logic [PARTIAL_ROWS-1:0] im_clock;
  logic                    partial_valid;
  logic [PARTIAL_ROWS-1:0][SUM_WIDTH-1:0] re_partial_q;
  logic [PARTIAL_ROWS-1:0][SUM_WIDTH-1:0] im_partial_q;

  for (genvar i = 0; i < PARTIAL_ROWS; i++) begin : g_partial
    logic [SUM_WIDTH-1:0] re_q;
    logic [SUM_WIDTH-1:0] im_q;

    clock_gate u_re_gate (
      .clk     (clk),
      .en      (enable),
      .test_en (test_en),
      .gclk    (re_clock[i])
    );

    clock_gate u_im_gate (
      .clk     (clk),
      .en      (enable),
      .test_en (test_en),
      .gclk    (im_clock[i])
    );

    always_ff @(posedge re_clock[i]) begin
      re_q <= g_level[LEVELS-1].re_out[i];
    end

    always_ff @(posedge im_clock[i]) begin
      im_q <= g_level[LEVELS-1].im_out[i];
    end

    assign re_partial_q[i] = re_q;
    assign im_partial_q[i] = im_q;
  end

  always_ff @(posedge re_clock[0]) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= in_valid;
    end
  end

  // last adder level, carry-propagate add and rounding shift
  logic [SUM_WIDTH-1:0] re_sum;
  logic [SUM_WIDTH-1:0] im_sum;
  logic [SUM_WIDTH-1:0] re_carry;
  logic [SUM_WIDTH-1:0] im_carry;
  logic [SUM_WIDTH-1:0] re_total;
  logic [SUM_WIDTH-1:0] im_total;

  assign re_sum = re_partial_q[0] ^ re_partial_q[1] ^ re_partial_q[2];
  assign re_carry = majority(re_partial_q[0], re_partial_q[1], re_partial_q[2]) << 1;
  assign im_sum = im_partial_q[0] ^ im_partial_q[1] ^ im_partial_q[2];
  assign im_carry = majority(im_partial_q[0], im_partial_q[1], im_partial_q[2]) << 1;
  assign re_total = re_sum + re_carry;
  assign im_total = im_sum + im_carry;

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
    out_re <= re_total[SUM_WIDTH-1:15];
    out_im <= im_total[SUM_WIDTH-1:15];
  end

endmodule
