module sequencer
  import fpe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // admission and parser
  output logic                     grant,
  input  logic                     frame_hdr_valid,
  input  logic [22:0]              row_bound,
  output logic                     frame_take,
  output logic                     body_done,
  output logic                     drain_take,
  output logic                     middle_select,

  // input fifo read side
  input  logic [6:0]               in_avail,
  input  logic [127:0]             in_data,
  output logic                     in_read,

  // pre-fft chirp and multiplier
  output logic                     pre_pass_start,
  output logic                     pre_sample_valid,
  output logic                     pre_line_first,
  output logic                     pre_mul_valid,
  output logic [15:0]              pre_mul_re,
  output logic [15:0]              pre_mul_im,
  output logic                     pre_mul_bypass,
  output logic                     pre_mul_enable,
  input  logic                     pre_mul_out_valid,

  // fft
  output logic                     fft_clear,
  output logic                     fft_flush,
  input  logic                     fft_out_valid,

  // block_scale
  output logic                     scale_pass_start,
  output logic [1:0]               scale_pass_index,
  output logic [22:0]              scale_row_bound,
  output logic                     scale_in_valid,
  output logic [15:0]              scale_in_re,
  output logic [15:0]              scale_in_im,
  output logic                     scale_fft_valid,
  input  logic [3:0][3:0]          store_shift,
  input  logic [4:0]               drain_shift,
  input  logic                     bound_exceeded,
  input  logic [7:0]               exponent,

  // addr_gen and bank_array
  output logic                     rd_start,
  output logic [1:0]               rd_kind,
  output logic                     rd_line_go,
  input  logic                     rd_req,
  output logic                     wr_start,
  output logic                     wr_dir,
  input  logic                     rd_valid,
  input  logic [31:0]              rd_data,

  // output chirp and multiplier
  output logic                     out_pass_start,
  output logic                     out_sample_valid,
  output logic                     out_line_first,
  output logic                     out_mul_valid,
  output logic [15:0]              out_mul_re,
  output logic [15:0]              out_mul_im,
  output logic [4:0]               out_mul_shift,
  output logic                     out_mul_enable,
  input  logic                     out_mul_out_valid,
  input  logic [15:0]              out_mul_y_re,
  input  logic [15:0]              out_mul_y_im,

  // drain set
  input  logic [15:0]              drain_frame_number,
  input  logic [15:0]              drain_slm_pitch,
  input  logic [15:0]              drain_eyebox_pitch,

  // output fifo write side
  input  logic [6:0]               out_free,
  output logic                     out_write,
  output logic [127:0]             out_data,

  output logic                     flag_done
);

  // the chirp strobes go out at the line decision, and each read follows by the chirp latency less
  // its own path to the multiplier input (addr_gen adds one register after rd_line_go)
  localparam int SETUP_CYCLES = 4;
  localparam int ADDR_READ_LATENCY = 1;
  localparam int FIFO_PATH = FIFO_READ_LATENCY + 1;
  localparam int BANK_PATH = ADDR_READ_LATENCY + BANK_READ_LATENCY + 1;
  localparam int FIFO_OFFSET = CHIRP_GEN_LATENCY - FIFO_PATH;
  localparam int BANK_GO_OFFSET = CHIRP_GEN_LATENCY - BANK_PATH;
  localparam int BANK_OFFSET = BANK_GO_OFFSET + ADDR_READ_LATENCY;

  // a drain line reads one cycle later after its decision than a pass 1 line, so pass 1 can decide
  // a line one cycle after the drain and still read it in the same cycle
  localparam int DRAIN_OFFSET = (FIFO_OFFSET + 1 > BANK_OFFSET) ? FIFO_OFFSET + 1 : BANK_OFFSET;

  // gap counts from the last line strobe of a pass to the next pass or the drain hand-off, and the
  // line position one cycle before the grant opens
  localparam int GAP_BASE = PASS_GAP + 1 - SETUP_CYCLES;
  localparam int GAP_FIRST = GAP_BASE + FIFO_OFFSET - BANK_OFFSET - 2;
  localparam int GAP_BANK = GAP_BASE - 2;
  localparam int GAP_DRAIN = GAP_BASE + BANK_OFFSET - DRAIN_OFFSET - 3;
  localparam int OPEN_POSITION = PASS_READS - 2 + GAP_BASE + BANK_OFFSET - DRAIN_OFFSET - ADMIT_CYCLES;

  localparam logic [1:0] KIND_DRAIN = 2'd0;
  localparam int ROW_BEATS = LINE_SAMPLES / 4;

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_SETUP,
    PASS_LINES,
    PASS_STALL,
    PASS_INTERVAL,
    PASS_HANDOFF
  } pass_state_t;

  pass_state_t pass_state;
  logic [1:0]  pass_index;
  logic [1:0]  setup_count;
  logic [6:0]  line;
  logic [6:0]  sample;
  logic [7:0]  gap_count;

  logic        drain_go;
  logic        drain_setup;
  logic        drain_reading;
  logic [7:0]  drain_lines;

  // pass 1 line rule
  logic [6:0]  fifo_pending;
  logic [6:0]  check_line;
  logic        fifo_row_ready;
  logic        drain_ahead;
  logic        line_ok;
  logic        frame_ready;

  assign check_line = (pass_state == PASS_LINES) ? line + 7'd1 : ((pass_state == PASS_STALL) ? line : 7'd0);
  assign fifo_row_ready = {1'b0, in_avail} >= ({1'b0, fifo_pending} + 8'(ROW_BEATS));
  assign drain_ahead = !drain_reading || ({1'b0, check_line} < drain_lines) || ((check_line == 7'd0) && drain_setup);
  assign line_ok = fifo_row_ready && drain_ahead;
  assign frame_ready = frame_hdr_valid && line_ok;

  // pass schedule
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_state <= PASS_IDLE;
      pass_index <= 2'd0;
      setup_count <= 2'd0;
      line <= 7'd0;
      sample <= 7'd0;
      gap_count <= 8'd0;
    end else begin
      case (pass_state)
        PASS_IDLE: begin
          if (frame_ready) begin
            pass_state <= PASS_SETUP;
            pass_index <= 2'd0;
            setup_count <= 2'd0;
          end
        end
        PASS_HANDOFF: begin
          if (drain_setup && frame_ready) begin
            pass_state <= PASS_SETUP;
            pass_index <= 2'd0;
            setup_count <= 2'd0;
          end else if (drain_setup) begin
            pass_state <= PASS_IDLE;
          end
        end
        PASS_SETUP: begin
          setup_count <= setup_count + 2'd1;
          if (setup_count == 2'(SETUP_CYCLES - 1)) begin
            pass_state <= PASS_LINES;
            line <= 7'd0;
            sample <= 7'd0;
          end
        end
        PASS_LINES: begin
          sample <= sample + 7'd1;
          if ((sample == 7'd127) && (line == 7'd127)) begin
            pass_state <= PASS_INTERVAL;
            case (pass_index)
              2'd0: gap_count <= 8'(GAP_FIRST);
              2'd3: gap_count <= 8'(GAP_DRAIN);
              default: gap_count <= 8'(GAP_BANK);
            endcase
          end else if (sample == 7'd127) begin
            line <= line + 7'd1;
            if ((pass_index == 2'd0) && !line_ok) begin
              pass_state <= PASS_STALL;
            end
          end
        end
        PASS_STALL: begin
          if (line_ok) begin
            pass_state <= PASS_LINES;
          end
        end
        default: begin
          gap_count <= gap_count - 8'd1;
          if ((gap_count == 8'd0) && (pass_index == 2'd3)) begin
            pass_state <= PASS_HANDOFF;
          end else if (gap_count == 8'd0) begin
            pass_state <= PASS_SETUP;
            pass_index <= pass_index + 2'd1;
            setup_count <= 2'd0;
          end
        end
      endcase
    end
  end

  // pass strobes
  logic pass_go;
  logic line_start;
  logic chirp_pass;
  logic pass_rd_start;

  assign pass_go = (pass_state == PASS_SETUP) && (setup_count == 2'd0);
  assign line_start = (pass_state == PASS_LINES) && (sample == 7'd0);
  assign chirp_pass = (pass_index == 2'd0) || (pass_index == 2'd2);
  assign frame_take = pass_go && (pass_index == 2'd0);
  assign pass_rd_start = pass_go && (pass_index != 2'd0);

  assign pre_pass_start = (pass_state == PASS_SETUP) && (setup_count == 2'(SETUP_CYCLES - 1)) && chirp_pass;
  assign pre_sample_valid = (pass_state == PASS_LINES) && chirp_pass;
  assign pre_line_first = line_start && chirp_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      middle_select <= 1'b0;
      pre_mul_bypass <= 1'b0;
      wr_dir <= 1'b0;
    end else begin
      middle_select <= (pass_index == 2'd2);
      pre_mul_bypass <= pass_index[0];
      wr_dir <= pass_index[0] ^ pass_index[1];
    end
  end

  assign scale_pass_index = pass_index;
  assign scale_row_bound = row_bound;

  // admission window
  logic open_event;

  assign open_event = (pass_state == PASS_LINES) && (pass_index == 2'd3) && ({line, sample} == 14'(OPEN_POSITION));

  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= 1'b0;
    end else begin
      grant <= !frame_hdr_valid && (grant || open_event || (pass_state == PASS_IDLE));
    end
  end

  // read starts after the chirp lead
  logic       fifo_tap_go;
  logic       fifo_tap_first;
  logic       fifo_tap_last;
  logic       bank_tap_go;
  logic       bank_tap_first;
  logic       pass_line_go;
  logic       pass_line_first;

  seq_delay #(
    .WIDTH (3),
    .DEPTH (FIFO_OFFSET - 1)
  ) u_fifo_lead (
    .clk (clk),
    .rst (rst),
    .d   ({line_start && (pass_index == 2'd0), line == 7'd0, line == 7'd127}),
    .q   ({fifo_tap_go, fifo_tap_first, fifo_tap_last})
  );

  seq_delay #(
    .WIDTH (2),
    .DEPTH (BANK_GO_OFFSET - 1)
  ) u_bank_lead (
    .clk (clk),
    .rst (rst),
    .d   ({line_start && (pass_index != 2'd0), line == 7'd0}),
    .q   ({bank_tap_go, bank_tap_first})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_line_go <= 1'b0;
      pass_line_first <= 1'b0;
    end else begin
      pass_line_go <= bank_tap_go;
      pass_line_first <= bank_tap_go && bank_tap_first;
    end
  end

  // pass 1 fifo reads, one beat every fourth sample
  logic       read_active;
  logic [6:0] read_slot;
  logic       read_first;
  logic       read_last;
  logic       read_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_slot <= 7'd0;
      read_first <= 1'b0;
      read_last <= 1'b0;
    end else if (fifo_tap_go) begin
      read_active <= 1'b1;
      read_slot <= 7'd0;
      read_first <= fifo_tap_first;
      read_last <= fifo_tap_last;
    end else if (read_active) begin
      read_slot <= read_slot + 7'd1;
      if (read_slot == 7'd127) begin
        read_active <= 1'b0;
      end
    end
  end

  assign in_read = read_active && (read_slot[1:0] == 2'd0);
  assign body_done = read_active && read_last && (read_slot == 7'd127);

  // a read leaves the pending count one cycle later, with the registered fifo level, because the
  // last row of a frame has no spare beat and a count one beat short would stall it
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      fifo_pending <= 7'd0;
    end else begin
      read_q <= in_read;
      fifo_pending <= fifo_pending + ((line_start && (pass_index == 2'd0)) ? 7'(ROW_BEATS) : 7'd0) - 7'(read_q);
    end
  end

  // pass 1 unpacking, sample 0 first
  logic         unpack_valid;
  logic [1:0]   unpack_index;
  logic [95:0]  beat_hold;
  logic [31:0]  fifo_sample;

  seq_delay #(
    .WIDTH (3),
    .DEPTH (FIFO_READ_LATENCY)
  ) u_fifo_data (
    .clk (clk),
    .rst (rst),
    .d   ({read_active, read_slot[1:0]}),
    .q   ({unpack_valid, unpack_index})
  );

  always_ff @(posedge clk) begin
    if (unpack_valid && (unpack_index == 2'd0)) begin
      beat_hold <= in_data[127:32];
    end
  end

  always_comb begin
    case (unpack_index)
      2'd0: fifo_sample = in_data[31:0];
      2'd1: fifo_sample = beat_hold[31:0];
      2'd2: fifo_sample = beat_hold[63:32];
      default: fifo_sample = beat_hold[95:64];
    endcase
  end

  // bank read data belongs to the drain from its rd_start to the next pass rd_start
  logic drain_rd_start;
  logic drain_line_go;
  logic drain_line_first;
  logic read_owner_drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_owner_drain <= 1'b0;
    end else if (drain_rd_start) begin
      read_owner_drain <= 1'b1;
    end else if (pass_rd_start) begin
      read_owner_drain <= 1'b0;
    end
  end

  assign rd_start = pass_rd_start || drain_rd_start;
  assign rd_kind = drain_rd_start ? KIND_DRAIN : pass_index;
  assign rd_line_go = pass_line_go || drain_line_go;

  // pre-fft multiplier input
  logic        pre_source_valid;
  logic [31:0] pre_sample;
  logic        pre_from_fifo;
  logic [13:0] pre_count;
  logic        pre_first;
  logic        pre_last;

  assign pre_source_valid = unpack_valid || (rd_valid && !read_owner_drain);

  always_ff @(posedge clk) begin
    if (rst) begin
      pre_mul_valid <= 1'b0;
      pre_from_fifo <= 1'b0;
      pre_first <= 1'b0;
      pre_last <= 1'b0;
    end else begin
      pre_mul_valid <= pre_source_valid;
      pre_from_fifo <= unpack_valid;
      pre_first <= pre_source_valid && (pre_count == 14'd0);
      pre_last <= pre_source_valid && (pre_count == 14'(PASS_READS - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (pre_source_valid) begin
      pre_sample <= unpack_valid ? fifo_sample : rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_go) begin
      pre_count <= 14'd0;
    end else if (pre_source_valid) begin
      pre_count <= pre_count + 14'd1;
    end
  end

  assign pre_mul_re = pre_sample[31:16];
  assign pre_mul_im = pre_sample[15:0];
  assign scale_in_valid = pre_mul_valid && pre_from_fifo;
  assign scale_in_re = pre_sample[31:16];
  assign scale_in_im = pre_sample[15:0];

  // multiplier clock runs until its valid pipeline is empty again
  logic [CHIRP_MUL_LATENCY-1:0] pre_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      pre_history <= '0;
    end else begin
      pre_history <= {pre_history[CHIRP_MUL_LATENCY-2:0], pre_mul_valid};
    end
  end

  assign pre_mul_enable = pre_mul_valid || (|pre_history);

  // fft clear at the first sample of a pass, flush after its last
  localparam int FLUSH_START = CHIRP_MUL_LATENCY + FFT_LATENCY - 1;

  logic [8:0] flush_timer;
  logic       advance_q;

  assign fft_clear = pre_mul_valid && pre_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_timer <= 9'd0;
    end else if (pre_mul_valid && pre_last) begin
      flush_timer <= 9'(FLUSH_START);
    end else if (flush_timer != 9'd0) begin
      flush_timer <= flush_timer - 9'd1;
    end
  end

  assign fft_flush = (flush_timer != 9'd0) && (flush_timer <= 9'(FFT_LATENCY - 1));

  // fft outputs hold while it stalls, so a result counts only in the cycle after an advance
  always_ff @(posedge clk) begin
    if (rst) begin
      advance_q <= 1'b0;
    end else begin
      advance_q <= pre_mul_out_valid || fft_flush;
    end
  end

  assign scale_fft_valid = fft_out_valid && advance_q;

  // first read of each pass and of the drain
  logic pass_read_pending;
  logic drain_read_pending;
  logic pass_first_read;
  logic drain_first_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_read_pending <= 1'b0;
      drain_read_pending <= 1'b0;
    end else begin
      if (pass_line_first) begin
        pass_read_pending <= 1'b1;
      end else if (rd_req) begin
        pass_read_pending <= 1'b0;
      end
      if (drain_line_go && drain_line_first) begin
        drain_read_pending <= 1'b1;
      end else if (rd_req) begin
        drain_read_pending <= 1'b0;
      end
    end
  end

  assign pass_first_read = (in_read && read_first && (read_slot == 7'd0)) || (rd_req && pass_read_pending);
  assign drain_first_read = rd_req && drain_read_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_pass_start <= 1'b0;
      wr_start <= 1'b0;
    end else begin
      scale_pass_start <= pass_first_read;
      wr_start <= pass_first_read;
    end
  end

  // pass cycle counts, first read to next first read
  logic [15:0] cycle_count;
  logic        cycle_counting;
  logic [15:0] pass1_cycles;
  logic [15:0] pass2_cycles;
  logic [15:0] pass3_cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= 16'd0;
      cycle_counting <= 1'b0;
    end else if (pass_first_read) begin
      cycle_count <= 16'd1;
      cycle_counting <= 1'b1;
    end else if (drain_first_read) begin
      cycle_counting <= 1'b0;
    end else if (cycle_counting && (cycle_count != 16'hffff)) begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_first_read && (pass_index == 2'd1)) begin
      pass1_cycles <= cycle_count;
    end
    if (pass_first_read && (pass_index == 2'd2)) begin
      pass2_cycles <= cycle_count;
    end
    if (pass_first_read && (pass_index == 2'd3)) begin
      pass3_cycles <= cycle_count;
    end
  end

  // drain
  seq_drain #(
    .STROBE_DELAY (DRAIN_OFFSET - BANK_OFFSET),
    .READ_DELAY   (DRAIN_OFFSET - ADDR_READ_LATENCY)
  ) u_drain (
    .clk                (clk),
    .rst                (rst),
    .due                (pass_state == PASS_HANDOFF),
    .drain_go           (drain_go),
    .drain_setup        (drain_setup),
    .drain_reading      (drain_reading),
    .drain_lines        (drain_lines),
    .line_go            (drain_line_go),
    .line_go_first      (drain_line_first),
    .chirp_pass_start   (out_pass_start),
    .chirp_sample_valid (out_sample_valid),
    .chirp_line_first   (out_line_first),
    .read_valid         (rd_valid && read_owner_drain),
    .read_data          (rd_data),
    .mul_valid          (out_mul_valid),
    .mul_re             (out_mul_re),
    .mul_im             (out_mul_im),
    .mul_shift          (out_mul_shift),
    .mul_enable         (out_mul_enable),
    .mul_out_valid      (out_mul_out_valid),
    .mul_out_re         (out_mul_y_re),
    .mul_out_im         (out_mul_y_im),
    .store_shift        (store_shift),
    .drain_shift        (drain_shift),
    .bound_exceeded     (bound_exceeded),
    .exponent           (exponent),
    .first_read         (drain_first_read),
    .pass1_cycles       (pass1_cycles),
    .pass2_cycles       (pass2_cycles),
    .pass3_cycles       (pass3_cycles),
    .pass4_cycles       (cycle_count),
    .frame_number       (drain_frame_number),
    .slm_pitch          (drain_slm_pitch),
    .eyebox_pitch       (drain_eyebox_pitch),
    .out_free           (out_free),
    .out_write          (out_write),
    .out_data           (out_data),
    .flag_done          (flag_done)
  );

  assign drain_take = drain_go;
  assign drain_rd_start = drain_go;

  // schedule checks
  assert property (@(posedge clk) disable iff (rst) !in_read || (in_avail != 7'd0));
  assert property (@(posedge clk) disable iff (rst) !(pass_line_go && drain_line_go));
  assert property (@(posedge clk) disable iff (rst) !fft_clear || !(pre_mul_out_valid || fft_flush));

endmodule
