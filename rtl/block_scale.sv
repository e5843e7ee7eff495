module block_scale
  import fpe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_en,
  input  logic                     pass_start,
  input  logic [1:0]               pass_index,
  input  logic [22:0]              row_bound,
  input  logic                     in1_valid,
  input  logic [15:0]              in1_re,
  input  logic [15:0]              in1_im,
  input  logic                     fft_valid,
  input  logic [FFT_OUT_WIDTH-1:0] fft_re,
  input  logic [FFT_OUT_WIDTH-1:0] fft_im,
  output logic                     st_valid,
  output logic [15:0]              st_re,
  output logic [15:0]              st_im,
  output logic [3:0][3:0]          store_shift,
  output logic [4:0]               drain_shift,
  output logic                     bound_exceeded,
  output logic [7:0]               exponent
);

  localparam int W = FFT_WIDTH;
  localparam int SUM_WIDTH = 23;
  localparam logic [SUM_WIDTH-1:0] NO_BOUND = 23'(LINE_SAMPLES * 49152);
  localparam logic [7:0] EXPONENT_OFFSET = 8'(4 * (17 - W));
  localparam logic signed [W+6:0] SAT_HIGH = 32767;
  localparam logic signed [W+6:0] SAT_LOW = -32767;

  // pass tracking
  logic       pass1_start;
  logic [1:0] pass_current;

  assign pass1_start = pass_start & (pass_index == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_current <= '0;
    end else if (pass_start) begin
      pass_current <= pass_index;
    end
  end

  // store shift of the running pass
  logic [3:0][3:0] shift_work;
  logic [3:0]      shift_current;

  always_ff @(posedge clk) begin
    shift_current <= shift_work[pass_current];
  end

  // store rounding, the bit below the shift is kept as the rounding bit
  logic                  round_valid;
  logic signed [W+7:0]   extended_re;
  logic signed [W+7:0]   extended_im;
  logic signed [W+7:0]   shifted_re;
  logic signed [W+7:0]   shifted_im;
  logic signed [W+6:0]   rounded_re;
  logic signed [W+6:0]   rounded_im;

  assign extended_re = {fft_re, 1'b0};
  assign extended_im = {fft_im, 1'b0};

  always_ff @(posedge clk) begin
    shifted_re <= extended_re >>> shift_current;
    shifted_im <= extended_im >>> shift_current;
  end

  assign rounded_re = shifted_re[W+7:1] + (W+7)'(shifted_re[0]);
  assign rounded_im = shifted_im[W+7:1] + (W+7)'(shifted_im[0]);

  // store saturation
  always_ff @(posedge clk) begin
    if (rounded_re > SAT_HIGH) begin
      st_re <= 16'sd32767;
    end else if (rounded_re < SAT_LOW) begin
      st_re <= -16'sd32767;
    end else begin
      st_re <= rounded_re[15:0];
    end

    if (rounded_im > SAT_HIGH) begin
      st_im <= 16'sd32767;
    end else if (rounded_im < SAT_LOW) begin
      st_im <= -16'sd32767;
    end else begin
      st_im <= rounded_im[15:0];
    end
  end

  // magnitude of each stored value
  logic        store_abs_valid;
  logic        store_order_valid;
  logic        store_mag_valid;
  logic [15:0] store_mag;

  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
      st_valid <= 1'b0;
      store_abs_valid <= 1'b0;
      store_order_valid <= 1'b0;
      store_mag_valid <= 1'b0;
    end else begin
      round_valid <= fft_valid;
      st_valid <= round_valid;
      store_abs_valid <= st_valid;
      store_order_valid <= store_abs_valid;
      store_mag_valid <= store_order_valid;
    end
  end

  scale_mag_est u_store_mag (
    .clk (clk),
    .re  (st_re),
    .im  (st_im),
    .mag (store_mag)
  );

  // store count and end of pass
  logic [13:0] store_count;
  logic        last_store;
  logic        ring_pass;
  logic [1:0]  finished_pass;
  logic        pass_finished;
  logic        line_max_done;
  logic        drain_fix;

  assign last_store = store_mag_valid & (store_count == 14'(PASS_READS - 1));
  assign ring_pass = ~pass_current[0];
  assign drain_fix = pass_finished & (finished_pass == 2'd3);

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      store_count <= '0;
    end else if (store_mag_valid) begin
      store_count <= store_count + 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (last_store) begin
      finished_pass <= pass_current;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_finished <= 1'b0;
      line_max_done <= 1'b0;
    end else begin
      pass_finished <= last_store;
      line_max_done <= pass_finished & (finished_pass == 2'd1);
    end
  end

  // line sums across the lines of passes 1 and 3
  logic                 sweep_active;
  logic                 sweep_fix;
  logic [6:0]           sweep_count;
  logic                 sweep_done;
  logic [SUM_WIDTH-1:0] ring_head;

  scale_sum_ring u_ring (
    .clk     (clk),
    .rst     (rst),
    .test_en (test_en),
    .shift   (sweep_active | (store_mag_valid & ring_pass)),
    .clear   (sweep_active),
    .mag     (store_mag),
    .head    (ring_head)
  );

  // a reset starts a sweep without a fix, which clears the ring in the 128 cycles after it
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_fix <= 1'b0;
      sweep_count <= '0;
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= 1'b0;
      if (last_store & ring_pass) begin
        sweep_active <= 1'b1;
        sweep_fix <= 1'b1;
        sweep_count <= '0;
      end else if (sweep_active) begin
        sweep_count <= sweep_count + 7'd1;
        if (sweep_count == 7'd127) begin
          sweep_active <= 1'b0;
          sweep_done <= sweep_fix;
        end
      end
    end
  end

  // line sums along the lines of pass 2
  logic                 line_sum_valid;
  logic [SUM_WIDTH-1:0] line_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_sum_valid <= 1'b0;
    end else begin
      line_sum_valid <= store_mag_valid & (pass_current == 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (store_mag_valid & (pass_current == 2'd1)) begin
      if (store_count[6:0] == 7'd0) begin
        line_sum <= SUM_WIDTH'(store_mag);
      end else begin
        line_sum <= line_sum + SUM_WIDTH'(store_mag);
      end
    end
  end

  // largest line sum, or largest magnitude in pass 4
  logic                 candidate_valid;
  logic [SUM_WIDTH-1:0] candidate;
  logic [SUM_WIDTH-1:0] largest;

  always_comb begin
    if (sweep_active) begin
      candidate_valid = sweep_fix;
      candidate = ring_head;
    end else if (line_sum_valid) begin
      candidate_valid = 1'b1;
      candidate = line_sum;
    end else begin
      candidate_valid = store_mag_valid & (pass_current == 2'd3);
      candidate = SUM_WIDTH'(store_mag);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | sweep_done | line_max_done | drain_fix) begin
      largest <= '0;
    end else if (candidate_valid & (candidate > largest)) begin
      largest <= candidate;
    end
  end

  // store shift from the largest sum, st = max(0, clog2(S + 2048) + W - 32)
  logic                 fix_request;
  logic                 fix_sum_valid;
  logic                 fix_total_valid;
  logic [1:0]           fix_sum_target;
  logic [1:0]           fix_total_target;
  logic [SUM_WIDTH-1:0] fix_sum;
  logic [SUM_WIDTH:0]   fix_total;
  logic [4:0]           total_bits;
  logic [3:0]           shift_value;

  assign fix_request = pass1_start | sweep_done | line_max_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      fix_sum_valid <= 1'b0;
      fix_total_valid <= 1'b0;
    end else begin
      fix_sum_valid <= fix_request;
      fix_total_valid <= fix_sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pass1_start) begin
      fix_sum <= (row_bound == '0) ? NO_BOUND : row_bound;
      fix_sum_target <= 2'd0;
    end else begin
      fix_sum <= largest;
      fix_sum_target <= finished_pass + 2'd1;
    end
    fix_total <= (SUM_WIDTH+1)'(fix_sum) + (SUM_WIDTH+1)'(2047);
    fix_total_target <= fix_sum_target;
  end

  // clog2(S + 2048) is the bit count of S + 2047
  always_comb begin
    total_bits = '0;
    for (int position = 0; position <= SUM_WIDTH; position++) begin
      if (fix_total[position]) begin
        total_bits = 5'(position + 1);
      end
    end
  end

  assign shift_value = (total_bits > 5'(32 - W)) ? 4'(total_bits - 5'(32 - W)) : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_work <= '0;
    end else if (fix_total_valid) begin
      shift_work[fix_total_target] <= shift_value;
    end
  end

  // drain shift from the largest pass 4 magnitude
  logic [4:0] largest_bits;
  logic [4:0] drain_work;
  logic       publish;

  always_comb begin
    largest_bits = '0;
    for (int position = 0; position < SUM_WIDTH; position++) begin
      if (largest[position]) begin
        largest_bits = 5'(position + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_fix) begin
      if (largest_bits >= 5'd16) begin
        drain_work <= 5'h1f;
      end else if (largest_bits == 5'd0) begin
        drain_work <= 5'd14;
      end else begin
        drain_work <= 5'd15 - largest_bits;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      publish <= 1'b0;
    end else begin
      publish <= drain_fix;
    end
  end

  // row sums of the pass 1 input against the header bound
  logic                 input_abs_valid;
  logic                 input_order_valid;
  logic                 input_mag_valid;
  logic [15:0]          input_mag;
  logic [6:0]           input_count;
  logic                 row_sum_valid;
  logic [SUM_WIDTH-1:0] row_sum;
  logic [SUM_WIDTH-1:0] bound;
  logic                 bound_flag;

  scale_mag_est u_input_mag (
    .clk (clk),
    .re  (in1_re),
    .im  (in1_im),
    .mag (input_mag)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      input_abs_valid <= 1'b0;
      input_order_valid <= 1'b0;
      input_mag_valid <= 1'b0;
      row_sum_valid <= 1'b0;
    end else begin
      input_abs_valid <= in1_valid;
      input_order_valid <= input_abs_valid;
      input_mag_valid <= input_order_valid;
      row_sum_valid <= input_mag_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass1_start) begin
      input_count <= '0;
    end else if (input_mag_valid) begin
      input_count <= input_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (input_mag_valid) begin
      if (input_count == 7'd0) begin
        row_sum <= SUM_WIDTH'(input_mag);
      end else begin
        row_sum <= row_sum + SUM_WIDTH'(input_mag);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass1_start) begin
      bound <= row_bound;
    end
  end

  // a partial sum above the bound means the whole row is above it
  always_ff @(posedge clk) begin
    if (rst | pass1_start) begin
      bound_flag <= 1'b0;
    end else if (row_sum_valid & (bound != '0) & (row_sum > bound)) begin
      bound_flag <= 1'b1;
    end
  end

  // frame results, held until the next frame's pass 4 is done
  always_ff @(posedge clk) begin
    if (rst) begin
      store_shift <= '0;
      drain_shift <= '0;
      bound_exceeded <= 1'b0;
      exponent <= '0;
    end else if (publish) begin
      store_shift <= shift_work;
      drain_shift <= drain_work;
      bound_exceeded <= bound_flag;
      exponent <= 8'(shift_work[0]) + 8'(shift_work[1]) + 8'(shift_work[2]) + 8'(shift_work[3]) + EXPONENT_OFFSET - {{3{drain_work[4]}}, drain_work};
    end
  end

  // the schedule leaves the ring idle while it sweeps
  assert property (@(posedge clk) disable iff (rst) !(sweep_active && store_mag_valid && ring_pass));

endmodule
