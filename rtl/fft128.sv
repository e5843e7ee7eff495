module fft128
  import fpe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,
  input  logic                 clear,
  input  logic                 in_valid,
  input  logic                 flush,
  input  logic [FFT_WIDTH-1:0] in_re,
  input  logic [FFT_WIDTH-1:0] in_im,
  output logic                 out_valid,
  output logic [FFT_WIDTH+6:0] out_re,
  output logic [FFT_WIDTH+6:0] out_im
);

  localparam int W = FFT_WIDTH;

  logic advance;
  logic gate_enable;
  logic control_enable;

  assign advance = in_valid | flush;
  assign gate_enable = advance | rst;
  assign control_enable = advance | clear | rst;

  // line position and stage controls
  logic       control_clock;
  logic [6:0] position;
  logic [6:0] next_position;
  logic [6:0] stage2_position;
  logic [6:0] stage3_position;
  logic [6:0] stage4_position;
  logic [6:0] stage6_position;
  logic [2:0] w8_position;
  logic [1:0] w8_exponent;
  logic       select1;
  logic       select2;
  logic       rotate2;
  logic       select3;
  logic       select4;
  logic       rotate4;
  logic       select5;
  logic       select6;
  logic       rotate6;
  logic       select7;
  logic [6:0] twiddle128_position;
  logic [4:0] twiddle32_position;
  logic [1:0] twiddle8_exponent;

  // Each register below holds the control for the sample that reaches its
  // stage at the next advance. The offsets are the pipeline registers and
  // delay lines in front of each stage.
  assign next_position = (rst || clear) ? 7'd0 : position + 7'd1;
  assign stage2_position = next_position + 7'd63;
  assign stage3_position = next_position + 7'd28;
  assign stage4_position = next_position + 7'd11;
  assign stage6_position = next_position + 7'd123;

  assign w8_position = next_position[2:0];

  always_comb begin
    case (w8_position)
      3'd3: w8_exponent = 2'd2;
      3'd5: w8_exponent = 2'd1;
      3'd7: w8_exponent = 2'd3;
      default: w8_exponent = 2'd0;
    endcase
  end

  clock_gate u_control_gate (
    .clk     (clk),
    .en      (control_enable),
    .test_en (test_en),
    .gclk    (control_clock)
  );

  always_ff @(posedge control_clock) begin
    position <= next_position;
    select1 <= next_position[6];
    select2 <= stage2_position[5];
    rotate2 <= stage2_position[6] & stage2_position[5];
    select3 <= stage3_position[4];
    select4 <= stage4_position[3];
    rotate4 <= stage4_position[4] & stage4_position[3];
    select5 <= next_position[2];
    select6 <= stage6_position[1];
    rotate6 <= stage6_position[2] & stage6_position[1];
    select7 <= ~next_position[0];
    twiddle128_position <= next_position + 7'd31;
    twiddle32_position <= next_position[4:0] + 5'd3;
    twiddle8_exponent <= w8_exponent;
  end

  // first delay line pointers
  logic       pointer_clock;
  logic [5:0] write_pointer;
  logic       filled;
  logic [5:0] idle_count;
  logic [5:0] idle_step;
  logic [5:0] idle_next;
  logic       read_enable;
  logic [5:0] read_address;

  // idle_count counts advances since the last valid input and stops at 63.
  // At 63 the macro holds no valid sample that is still to be read, so reads
  // are switched off and the scrambled read data is marked invalid.
  assign idle_step = in_valid ? 6'd0 : (&idle_count ? idle_count : idle_count + 6'd1);
  assign idle_next = advance ? idle_step : idle_count;

  // The macro delays by 63 advances and a register on its read data by one
  // more, so that no arithmetic follows the macro access. The macro returns
  // data only in the cycle after an enabled read, and the FFT may stop
  // between lines, so the address needed at the next advance is read in
  // every cycle. The read address runs one or two ahead of the write.
  assign read_enable = ~&idle_next;
  assign read_address = advance ? write_pointer + 6'd2 : write_pointer + 6'd1;

  clock_gate u_pointer_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (test_en),
    .gclk    (pointer_clock)
  );

  always_ff @(posedge pointer_clock) begin
    if (rst) begin
      write_pointer <= '0;
      filled <= 1'b0;
      idle_count <= 6'd63;
    end else begin
      write_pointer <= write_pointer + 6'd1;
      filled <= filled | (write_pointer == 6'd62);
      idle_count <= idle_step;
    end
  end

  // stage 1 with the 64-sample delay line in the register file
  logic               feedback1_valid;
  logic signed [W:0]  feedback1_re;
  logic signed [W:0]  feedback1_im;
  logic        [63:0] delay_write_data;
  logic        [63:0] delay_read_data;
  logic               delay_clock;
  logic               delay1_valid;
  logic signed [W:0]  delay1_re;
  logic signed [W:0]  delay1_im;
  logic               stage1_valid;
  logic signed [W:0]  stage1_re;
  logic signed [W:0]  stage1_im;

  assign delay_write_data = 64'({feedback1_valid, feedback1_im, feedback1_re});

  regfile_64x64 u_delay (
    .wclk  (clk),
    .wen   (advance),
    .waddr (write_pointer),
    .wdata (delay_write_data),
    .rclk  (clk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (delay_read_data)
  );

  clock_gate u_delay_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (test_en),
    .gclk    (delay_clock)
  );

  // Read data counts only after every entry was rewritten since reset, and
  // only when the read was enabled.
  always_ff @(posedge delay_clock) begin
    if (rst) begin
      delay1_valid <= 1'b0;
    end else begin
      delay1_valid <= delay_read_data[2*W+2] & filled & ~&idle_count;
    end
  end

  always_ff @(posedge delay_clock) begin
    delay1_re <= delay_read_data[W:0];
    delay1_im <= delay_read_data[2*W+1:W+1];
  end

  fft_bf2i #(
    .WIDTH (W)
  ) u_stage1 (
    .clk            (clk),
    .rst            (rst),
    .test_en        (test_en),
    .enable         (gate_enable),
    .select         (select1),
    .in_valid       (in_valid),
    .in_re          (in_re),
    .in_im          (in_im),
    .delay_valid    (delay1_valid),
    .delay_re       (delay1_re),
    .delay_im       (delay1_im),
    .feedback_valid (feedback1_valid),
    .feedback_re    (feedback1_re),
    .feedback_im    (feedback1_im),
    .out_valid      (stage1_valid),
    .out_re         (stage1_re),
    .out_im         (stage1_im)
  );

  // stage 2
  logic                delay2_valid;
  logic signed [W+1:0] delay2_re;
  logic signed [W+1:0] delay2_im;
  logic                feedback2_valid;
  logic signed [W+1:0] feedback2_re;
  logic signed [W+1:0] feedback2_im;
  logic                stage2_valid;
  logic signed [W+1:0] stage2_re;
  logic signed [W+1:0] stage2_im;

  fft_delay_line #(
    .WIDTH (W + 2),
    .DEPTH (32)
  ) u_line2 (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .enable    (gate_enable),
    .in_valid  (feedback2_valid),
    .in_re     (feedback2_re),
    .in_im     (feedback2_im),
    .out_valid (delay2_valid),
    .out_re    (delay2_re),
    .out_im    (delay2_im)
  );

  fft_bf2ii #(
    .WIDTH (W + 1)
  ) u_stage2 (
    .clk            (clk),
    .rst            (rst),
    .test_en        (test_en),
    .enable         (gate_enable),
    .select         (select2),
    .rotate         (rotate2),
    .in_valid       (stage1_valid),
    .in_re          (stage1_re),
    .in_im          (stage1_im),
    .delay_valid    (delay2_valid),
    .delay_re       (delay2_re),
    .delay_im       (delay2_im),
    .feedback_valid (feedback2_valid),
    .feedback_re    (feedback2_re),
    .feedback_im    (feedback2_im),
    .out_valid      (stage2_valid),
    .out_re         (stage2_re),
    .out_im         (stage2_im)
  );

  // W_128 twiddle, looked up beside stage 2
  logic                twiddle128_clock;
  logic        [23:0]  twiddle128_cos;
  logic        [23:0]  twiddle128_sin;
  logic        [23:0]  twiddle128_cos_q;
  logic        [23:0]  twiddle128_sin_q;
  logic                product1_valid;
  logic signed [W+1:0] product1_re;
  logic signed [W+1:0] product1_im;

  fft_twiddle_rom_128 u_rom128 (
    .position   (twiddle128_position),
    .cos_digits (twiddle128_cos),
    .sin_digits (twiddle128_sin)
  );

  clock_gate u_twiddle128_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (test_en),
    .gclk    (twiddle128_clock)
  );

  always_ff @(posedge twiddle128_clock) begin
    twiddle128_cos_q <= twiddle128_cos;
    twiddle128_sin_q <= twiddle128_sin;
  end

  fft_twiddle_mul #(
    .WIDTH (W + 2)
  ) u_twiddle128 (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .enable     (gate_enable),
    .in_valid   (stage2_valid),
    .in_re      (stage2_re),
    .in_im      (stage2_im),
    .cos_digits (twiddle128_cos_q),
    .sin_digits (twiddle128_sin_q),
    .out_valid  (product1_valid),
    .out_re     (product1_re),
    .out_im     (product1_im)
  );

  // stage 3
  logic                delay3_valid;
  logic signed [W+2:0] delay3_re;
  logic signed [W+2:0] delay3_im;
  logic                feedback3_valid;
  logic signed [W+2:0] feedback3_re;
  logic signed [W+2:0] feedback3_im;
  logic                stage3_valid;
  logic signed [W+2:0] stage3_re;
  logic signed [W+2:0] stage3_im;

  fft_delay_line #(
    .WIDTH (W + 3),
    .DEPTH (16)
  ) u_line3 (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .enable    (gate_enable),
    .in_valid  (feedback3_valid),
    .in_re     (feedback3_re),
    .in_im     (feedback3_im),
    .out_valid (delay3_valid),
    .out_re    (delay3_re),
    .out_im    (delay3_im)
  );

  fft_bf2i #(
    .WIDTH (W + 2)
  ) u_stage3 (
    .clk            (clk),
    .rst            (rst),
    .test_en        (test_en),
    .enable         (gate_enable),
    .select         (select3),
    .in_valid       (product1_valid),
    .in_re          (product1_re),
    .in_im          (product1_im),
    .delay_valid    (delay3_valid),
    .delay_re       (delay3_re),
    .delay_im       (delay3_im),
    .feedback_valid (feedback3_valid),
    .feedback_re    (feedback3_re),
    .feedback_im    (feedback3_im),
    .out_valid      (stage3_valid),
    .out_re         (stage3_re),
    .out_im         (stage3_im)
  );

  // stage 4
  logic                delay4_valid;
  logic signed [W+3:0] delay4_re;
  logic signed [W+3:0] delay4_im;
  logic                feedback4_valid;
  logic signed [W+3:0] feedback4_re;
  logic signed [W+3:0] feedback4_im;
  logic                stage4_valid;
  logic signed [W+3:0] stage4_re;
  logic signed [W+3:0] stage4_im;

  fft_delay_line #(
    .WIDTH (W + 4),
    .DEPTH (8)
  ) u_line4 (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .enable    (gate_enable),
    .in_valid  (feedback4_valid),
    .in_re     (feedback4_re),
    .in_im     (feedback4_im),
    .out_valid (delay4_valid),
    .out_re    (delay4_re),
    .out_im    (delay4_im)
  );

  fft_bf2ii #(
    .WIDTH (W + 3)
  ) u_stage4 (
    .clk            (clk),
    .rst            (rst),
    .test_en        (test_en),
    .enable         (gate_enable),
    .select         (select4),
    .rotate         (rotate4),
    .in_valid       (stage3_valid),
    .in_re          (stage3_re),
    .in_im          (stage3_im),
    .delay_valid    (delay4_valid),
    .delay_re       (delay4_re),
    .delay_im       (delay4_im),
    .feedback_valid (feedback4_valid),
    .feedback_re    (feedback4_re),
    .feedback_im    (feedback4_im),
    .out_valid      (stage4_valid),
    .out_re         (stage4_re),
    .out_im         (stage4_im)
  );

  // W_32 twiddle, looked up beside stage 4
  logic                twiddle32_clock;
  logic        [23:0]  twiddle32_cos;
  logic        [23:0]  twiddle32_sin;
  logic        [23:0]  twiddle32_cos_q;
  logic        [23:0]  twiddle32_sin_q;
  logic                product2_valid;
  logic signed [W+3:0] product2_re;
  logic signed [W+3:0] product2_im;

  fft_twiddle_rom_32 u_rom32 (
    .position   (twiddle32_position),
    .cos_digits (twiddle32_cos),
    .sin_digits (twiddle32_sin)
  );

  clock_gate u_twiddle32_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (test_en),
    .gclk    (twiddle32_clock)
  );

  always_ff @(posedge twiddle32_clock) begin
    twiddle32_cos_q <= twiddle32_cos;
    twiddle32_sin_q <= twiddle32_sin;
  end

  fft_twiddle_mul #(
    .WIDTH (W + 4)
  ) u_twiddle32 (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .enable     (gate_enable),
    .in_valid   (stage4_valid),
    .in_re      (stage4_re),
    .in_im      (stage4_im),
    .cos_digits (twiddle32_cos_q),
    .sin_digits (twiddle32_sin_q),
    .out_valid  (product2_valid),
    .out_re     (product2_re),
    .out_im     (product2_im)
  );

  // stage 5
  logic                delay5_valid;
  logic signed [W+4:0] delay5_re;
  logic signed [W+4:0] delay5_im;
  logic                feedback5_valid;
  logic signed [W+4:0] feedback5_re;
  logic signed [W+4:0] feedback5_im;
  logic                stage5_valid;
  logic signed [W+4:0] stage5_re;
  logic signed [W+4:0] stage5_im;

  fft_delay_line #(
    .WIDTH (W + 5),
    .DEPTH (4)
  ) u_line5 (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .enable    (gate_enable),
    .in_valid  (feedback5_valid),
    .in_re     (feedback5_re),
    .in_im     (feedback5_im),
    .out_valid (delay5_valid),
    .out_re    (delay5_re),
    .out_im    (delay5_im)
  );

  fft_bf2i #(
    .WIDTH (W + 4)
  ) u_stage5 (
    .clk            (clk),
    .rst            (rst),
    .test_en        (test_en),
    .enable         (gate_enable),
    .select         (select5),
    .in_valid       (product2_valid),
    .in_re          (product2_re),
    .in_im          (product2_im),
    .delay_valid    (delay5_valid),
    .delay_re       (delay5_re),
    .delay_im       (delay5_im),
    .feedback_valid (feedback5_valid),
    .feedback_re    (feedback5_re),
    .feedback_im    (feedback5_im),
    .out_valid      (stage5_valid),
    .out_re         (stage5_re),
    .out_im         (stage5_im)
  );

  // stage 6
  logic                delay6_valid;
  logic signed [W+5:0] delay6_re;
  logic signed [W+5:0] delay6_im;
  logic                feedback6_valid;
  logic signed [W+5:0] feedback6_re;
  logic signed [W+5:0] feedback6_im;
  logic                stage6_valid;
  logic signed [W+5:0] stage6_re;
  logic signed [W+5:0] stage6_im;

  fft_delay_line #(
    .WIDTH (W + 6),
    .DEPTH (2)
  ) u_line6 (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .enable    (gate_enable),
    .in_valid  (feedback6_valid),
    .in_re     (feedback6_re),
    .in_im     (feedback6_im),
    .out_valid (delay6_valid),
    .out_re    (delay6_re),
    .out_im    (delay6_im)
  );

  fft_bf2ii #(
    .WIDTH (W + 5)
  ) u_stage6 (
    .clk            (clk),
    .rst            (rst),
    .test_en        (test_en),
    .enable         (gate_enable),
    .select         (select6),
    .rotate         (rotate6),
    .in_valid       (stage5_valid),
    .in_re          (stage5_re),
    .in_im          (stage5_im),
    .delay_valid    (delay6_valid),
    .delay_re       (delay6_re),
    .delay_im       (delay6_im),
    .feedback_valid (feedback6_valid),
    .feedback_re    (feedback6_re),
    .feedback_im    (feedback6_im),
    .out_valid      (stage6_valid),
    .out_re         (stage6_re),
    .out_im         (stage6_im)
  );

  // W_8 twiddle
  logic                product3_valid;
  logic signed [W+5:0] product3_re;
  logic signed [W+5:0] product3_im;

  fft_twiddle_w8 #(
    .WIDTH (W + 6)
  ) u_twiddle8 (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .enable    (gate_enable),
    .exponent  (twiddle8_exponent),
    .in_valid  (stage6_valid),
    .in_re     (stage6_re),
    .in_im     (stage6_im),
    .out_valid (product3_valid),
    .out_re    (product3_re),
    .out_im    (product3_im)
  );

  // stage 7
  logic                delay7_valid;
  logic signed [W+6:0] delay7_re;
  logic signed [W+6:0] delay7_im;
  logic                feedback7_valid;
  logic signed [W+6:0] feedback7_re;
  logic signed [W+6:0] feedback7_im;

  fft_delay_line #(
    .WIDTH (W + 7),
    .DEPTH (1)
  ) u_line7 (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .enable    (gate_enable),
    .in_valid  (feedback7_valid),
    .in_re     (feedback7_re),
    .in_im     (feedback7_im),
    .out_valid (delay7_valid),
    .out_re    (delay7_re),
    .out_im    (delay7_im)
  );

  fft_bf2i #(
    .WIDTH (W + 6)
  ) u_stage7 (
    .clk            (clk),
    .rst            (rst),
    .test_en        (test_en),
    .enable         (gate_enable),
    .select         (select7),
    .in_valid       (product3_valid),
    .in_re          (product3_re),
    .in_im          (product3_im),
    .delay_valid    (delay7_valid),
    .delay_re       (delay7_re),
    .delay_im       (delay7_im),
    .feedback_valid (feedback7_valid),
    .feedback_re    (feedback7_re),
    .feedback_im    (feedback7_im),
    .out_valid      (out_valid),
    .out_re         (out_re),
    .out_im         (out_im)
  );

  clear_without_advance : assert property (@(posedge clk) disable iff (rst) !(clear && advance));

endmodule
