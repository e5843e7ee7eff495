module chirp_gen
  import fpe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_en,
  input  logic [PHASE_WIDTH-1:0] cfg_phase_seed,
  input  logic [PHASE_WIDTH-1:0] cfg_line_incr,
  input  logic [PHASE_WIDTH-1:0] cfg_line_rate,
  input  logic [PHASE_WIDTH-1:0] cfg_sample_incr,
  input  logic [PHASE_WIDTH-1:0] cfg_sample_rate,
  input  logic                   pass_start,
  input  logic                   sample_valid,
  input  logic                   line_first,
  output logic                   phasor_valid,
  output logic [15:0]            phasor_re,
  output logic [15:0]            phasor_im
);

  localparam int CORDIC_STAGES = 15;
  localparam int PIPE_STAGES = CORDIC_STAGES + 2;

  // atan(2^-i) in 2^-20 turn, iteration 15 first
  localparam logic [16*21-1:0] ANGLE_TABLE = {
    21'd5,      21'd10,    21'd20,    21'd41,
    21'd81,     21'd163,   21'd326,   21'd652,
    21'd1304,   21'd2607,  21'd5213,  21'd10417,
    21'd20753,  21'd40884, 21'd77376, 21'd131072
  };

  // 2^17 divided by the gain of 16 iterations
  localparam logic signed [19:0] START_X = 20'sd79594;

  // line seed accumulators
  logic                   line_advance;
  logic                   line_clock;
  logic [PHASE_WIDTH-1:0] line_phase;
  logic [PHASE_WIDTH-1:0] line_incr;
  logic [PHASE_WIDTH-1:0] line_phase_base;
  logic [PHASE_WIDTH-1:0] line_incr_base;
  logic [PHASE_WIDTH-1:0] line_phase_sum;
  logic [PHASE_WIDTH-1:0] line_incr_sum;

  assign line_advance = sample_valid & line_first;
  assign line_phase_base = pass_start ? cfg_phase_seed : line_phase;
  assign line_incr_base = pass_start ? cfg_line_incr : line_incr;

  chirp_prefix_adder u_line_phase_add (
    .a   (line_phase_base),
    .b   (line_incr_base),
    .sum (line_phase_sum)
  );

  chirp_prefix_adder u_line_incr_add (
    .a   (line_incr_base),
    .b   (cfg_line_rate),
    .sum (line_incr_sum)
  );

  clock_gate u_line_gate (
    .clk     (clk),
    .en      (rst | pass_start | line_advance),
    .test_en (test_en),
    .gclk    (line_clock)
  );

  always_ff @(posedge line_clock) begin
    if (line_advance) begin
      line_phase <= line_phase_sum;
      line_incr <= line_incr_sum;
    end else begin
      line_phase <= line_phase_base;
      line_incr <= line_incr_base;
    end
  end

  // sample accumulators
  logic                   sample_clock;
  logic [PHASE_WIDTH-1:0] phase;
  logic [PHASE_WIDTH-1:0] incr;
  logic [PHASE_WIDTH-1:0] phase_sum;
  logic [PHASE_WIDTH-1:0] incr_sum;

  chirp_prefix_adder u_phase_add (
    .a   (phase),
    .b   (incr),
    .sum (phase_sum)
  );

  chirp_prefix_adder u_incr_add (
    .a   (incr),
    .b   (cfg_sample_rate),
    .sum (incr_sum)
  );

  clock_gate u_sample_gate (
    .clk     (clk),
    .en      (rst | sample_valid),
    .test_en (test_en),
    .gclk    (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    if (line_first) begin
      phase <= line_phase_base;
      incr <= cfg_sample_incr;
    end else begin
      phase <= phase_sum;
      incr <= incr_sum;
    end
  end

  // valid pipeline
  logic [PIPE_STAGES-1:0] valid_pipe;
  logic                   pipe_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[PIPE_STAGES-2:0], sample_valid};
    end
  end

  assign phasor_valid = valid_pipe[PIPE_STAGES-1];

  // the phasor datapath moves only while a sample is in flight
  clock_gate u_pipe_gate (
    .clk     (clk),
    .en      (rst | (|valid_pipe[PIPE_STAGES-2:0])),
    .test_en (test_en),
    .gclk    (pipe_clock)
  );

  // cordic, one iteration a stage
  logic signed [19:0] cordic_x [CORDIC_STAGES+1];
  logic signed [19:0] cordic_y [CORDIC_STAGES+1];
  logic signed [20:0] cordic_z [CORDIC_STAGES+1];
  logic [1:0]         cordic_quadrant [CORDIC_STAGES+1];

  // iteration 0 always turns up from a residual in [0, 2^18), so its result is wired
  assign cordic_x[0] = START_X;
  assign cordic_y[0] = START_X;
  assign cordic_z[0] = {{4{~phase[37]}}, phase[36:20]};
  assign cordic_quadrant[0] = phase[39:38];

  // the residual entering iteration k lies within +-A(k-1) < 2^(19-k), so it needs 20 - k bits
  for (genvar stage = 0; stage < CORDIC_STAGES; stage++) begin : g_cordic
    chirp_cordic_stage #(
      .ITERATION (stage + 1),
      .ANGLE     (ANGLE_TABLE[21*(stage+1) +: 21]),
      .Z_WIDTH   (19 - stage)
    ) u_stage (
      .clk          (pipe_clock),
      .x_in         (cordic_x[stage]),
      .y_in         (cordic_y[stage]),
      .z_in         (cordic_z[stage]),
      .quadrant_in  (cordic_quadrant[stage]),
      .x_out        (cordic_x[stage+1]),
      .y_out        (cordic_y[stage+1]),
      .z_out        (cordic_z[stage+1]),
      .quadrant_out (cordic_quadrant[stage+1])
    );
  end

  // round, saturate, quadrant map
  logic signed [19:0] final_x;
  logic signed [19:0] final_y;
  logic [1:0]         quadrant;
  logic signed [15:0] cos_value;
  logic signed [15:0] sin_value;
  logic signed [15:0] cos_negated;
  logic signed [15:0] sin_negated;

  assign final_x = cordic_x[CORDIC_STAGES];
  assign final_y = cordic_y[CORDIC_STAGES];
  assign quadrant = cordic_quadrant[CORDIC_STAGES];

  chirp_round u_cos_round (
    .value   (final_x),
    .rounded (cos_value)
  );

  chirp_round u_sin_round (
    .value   (final_y),
    .rounded (sin_value)
  );

  // -floor((v + 2) / 4) equals (~v + 2) >> 2, so the negated values need no second adder
  chirp_round u_cos_negate (
    .value   (~final_x),
    .rounded (cos_negated)
  );

  chirp_round u_sin_negate (
    .value   (~final_y),
    .rounded (sin_negated)
  );

  always_ff @(posedge pipe_clock) begin
    case (quadrant)
      2'd0: begin
        phasor_re <= cos_value;
        phasor_im <= sin_value;
      end
      2'd1: begin
        phasor_re <= sin_negated;
        phasor_im <= cos_value;
      end
      2'd2: begin
        phasor_re <= cos_negated;
        phasor_im <= sin_negated;
      end
      default: begin
        phasor_re <= sin_value;
        phasor_im <= cos_negated;
      end
    endcase
  end

endmodule
