module seq_drain
  import fpe_pkg::*;
#(
  parameter int STROBE_DELAY = 4,
  parameter int READ_DELAY = 18
) (
  input  logic            clk,
  input  logic            rst,

  // hand-off from the pass schedule
  input  logic            due,
  output logic            drain_go,
  output logic            drain_setup,
  output logic            drain_reading,
  output logic [7:0]      drain_lines,

  // bank reads and output chirp
  output logic            line_go,
  output logic            line_go_first,
  output logic            chirp_pass_start,
  output logic            chirp_sample_valid,
  output logic            chirp_line_first,
  input  logic            read_valid,
  input  logic [31:0]     read_data,

  // output multiplier
  output logic            mul_valid,
  output logic [15:0]     mul_re,
  output logic [15:0]     mul_im,
  output logic [4:0]      mul_shift,
  output logic            mul_enable,
  input  logic            mul_out_valid,
  input  logic [15:0]     mul_out_re,
  input  logic [15:0]     mul_out_im,

  // header and trailer fields
  input  logic [3:0][3:0] store_shift,
  input  logic [4:0]      drain_shift,
  input  logic            bound_exceeded,
  input  logic [7:0]      exponent,
  input  logic            first_read,
  input  logic [15:0]     pass1_cycles,
  input  logic [15:0]     pass2_cycles,
  input  logic [15:0]     pass3_cycles,
  input  logic [15:0]     pass4_cycles,
  input  logic [15:0]     frame_number,
  input  logic [15:0]     slm_pitch,
  input  logic [15:0]     eyebox_pitch,

  // output fifo write side
  input  logic [6:0]      out_free,
  output logic            out_write,
  output logic [127:0]    out_data,

  output logic            flag_done
);

  localparam int LINE_BEATS = LINE_SAMPLES / 4;
  localparam int ROOM_BEATS = LINE_BEATS + 2;

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_SETUP,
    DRAIN_LINES,
    DRAIN_WAIT
  } drain_state_t;

  drain_state_t state;
  logic [1:0]   setup_count;
  logic [6:0]   line;
  logic [6:0]   sample;
  logic [6:0]   outstanding;
  logic         busy;
  logic         room_ok;
  logic         line_start;
  logic         write_q;

  // room for a line, the header and the trailer beyond the beats already promised
  assign room_ok = {1'b0, out_free} >= ({1'b0, outstanding} + 8'(ROOM_BEATS));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DRAIN_IDLE;
      setup_count <= 2'd0;
      line <= 7'd0;
      sample <= 7'd0;
      drain_lines <= 8'd0;
    end else begin
      case (state)
        DRAIN_IDLE: begin
          if (due && room_ok && !busy) begin
            state <= DRAIN_SETUP;
            setup_count <= 2'd0;
            drain_lines <= 8'd0;
          end
        end
        DRAIN_SETUP: begin
          setup_count <= setup_count + 2'd1;
          if (setup_count == 2'd3) begin
            state <= DRAIN_LINES;
            line <= 7'd0;
            sample <= 7'd0;
            drain_lines <= drain_lines + 8'd1;
          end
        end
        DRAIN_LINES: begin
          sample <= sample + 7'd1;
          if ((sample == 7'd127) && (line == 7'd127)) begin
            state <= DRAIN_IDLE;
          end else if (sample == 7'd127) begin
            line <= line + 7'd1;
            if (room_ok) begin
              drain_lines <= drain_lines + 8'd1;
            end else begin
              state <= DRAIN_WAIT;
            end
          end
        end
        default: begin
          if (room_ok) begin
            state <= DRAIN_LINES;
            drain_lines <= drain_lines + 8'd1;
          end
        end
      endcase
    end
  end

  assign drain_go = (state == DRAIN_SETUP) && (setup_count == 2'd0);
  assign drain_setup = (state == DRAIN_SETUP);
  assign drain_reading = (state != DRAIN_IDLE);
  assign line_start = (state == DRAIN_LINES) && (sample == 7'd0);
  assign chirp_pass_start = (state == DRAIN_SETUP) && (setup_count == 2'd3);

  // header at the start, then each line, the last one with the trailer, and a write leaves the
  // count one cycle later with the registered free count of the fifo
  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
      outstanding <= 7'd0;
    end else begin
      write_q <= out_write;
      outstanding <= outstanding + 7'(drain_go) + (line_start ? ((line == 7'd127) ? 7'(LINE_BEATS + 1) : 7'(LINE_BEATS)) : 7'd0)
                     - 7'(write_q);
    end
  end

  // chirp strobes and reads behind the line decision
  logic read_tap_go;
  logic read_tap_first;

  seq_delay #(
    .WIDTH (2),
    .DEPTH (STROBE_DELAY)
  ) u_strobe_delay (
    .clk (clk),
    .rst (rst),
    .d   ({state == DRAIN_LINES, line_start}),
    .q   ({chirp_sample_valid, chirp_line_first})
  );

  seq_delay #(
    .WIDTH (2),
    .DEPTH (READ_DELAY - 1)
  ) u_read_delay (
    .clk (clk),
    .rst (rst),
    .d   ({line_start, line == 7'd0}),
    .q   ({read_tap_go, read_tap_first})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      line_go <= 1'b0;
      line_go_first <= 1'b0;
    end else begin
      line_go <= read_tap_go;
      line_go_first <= read_tap_go && read_tap_first;
    end
  end

  // output multiplier input
  logic [31:0]                  mul_sample;
  logic [CHIRP_MUL_LATENCY-1:0] mul_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      mul_valid <= 1'b0;
      mul_history <= '0;
    end else begin
      mul_valid <= read_valid;
      mul_history <= {mul_history[CHIRP_MUL_LATENCY-2:0], mul_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      mul_sample <= read_data;
    end
  end

  assign mul_re = mul_sample[31:16];
  assign mul_im = mul_sample[15:0];
  assign mul_enable = mul_valid || (|mul_history);

  // frame results for the header and trailer
  logic [3:0][3:0] frame_shift;
  logic            frame_bound;
  logic [7:0]      frame_exponent;
  logic [15:0]     frame_cycles [4];

  always_ff @(posedge clk) begin
    if (drain_go) begin
      frame_shift <= store_shift;
      mul_shift <= drain_shift;
      frame_bound <= bound_exceeded;
      frame_exponent <= exponent;
    end
    if (first_read) begin
      frame_cycles[0] <= pass1_cycles;
      frame_cycles[1] <= pass2_cycles;
      frame_cycles[2] <= pass3_cycles;
      frame_cycles[3] <= pass4_cycles;
    end
  end

  // four samples a beat, sample 0 in the low word
  logic [1:0]  pack_index;
  logic [95:0] pack_hold;
  logic [11:0] beat_count;
  logic        beat_now;
  logic        header_now;
  logic        trailer_now;
  logic        out_trailer;

  assign beat_now = mul_out_valid && (pack_index == 2'd3);
  assign header_now = (state == DRAIN_SETUP) && (setup_count == 2'd1);

  always_ff @(posedge clk) begin
    if (rst || drain_go) begin
      pack_index <= 2'd0;
      beat_count <= 12'd0;
    end else if (mul_out_valid) begin
      pack_index <= pack_index + 2'd1;
      if (pack_index == 2'd3) begin
        beat_count <= beat_count + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mul_out_valid) begin
      case (pack_index)
        2'd0: pack_hold[31:0] <= {mul_out_re, mul_out_im};
        2'd1: pack_hold[63:32] <= {mul_out_re, mul_out_im};
        2'd2: pack_hold[95:64] <= {mul_out_re, mul_out_im};
        default: ;
      endcase
    end
  end

  // output register, header and trailer never meet a sample beat
  logic [127:0] header;
  logic [127:0] trailer;

  assign header = {TYPE_OUTPUT, 8'h00, 16'(FRAME_BEATS + 1), frame_number, 8'h00, frame_exponent, 32'h0,
                   eyebox_pitch, slm_pitch};
  assign trailer = {16'h0, frame_cycles[3], frame_cycles[2], frame_cycles[1], frame_cycles[0], 19'h0,
                    mul_shift, frame_shift[3], frame_shift[2], frame_shift[1], frame_shift[0], 5'h0,
                    frame_bound, 2'b01};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      trailer_now <= 1'b0;
      out_write <= 1'b0;
      out_trailer <= 1'b0;
      flag_done <= 1'b0;
    end else begin
      if (drain_go) begin
        busy <= 1'b1;
      end else if (trailer_now) begin
        busy <= 1'b0;
      end
      trailer_now <= beat_now && (beat_count == 12'hfff);
      out_write <= header_now || beat_now || trailer_now;
      out_trailer <= trailer_now;
      flag_done <= out_write && out_trailer;
    end
  end

  always_ff @(posedge clk) begin
    if (header_now) begin
      out_data <= header;
    end else if (trailer_now) begin
      out_data <= trailer;
    end else if (beat_now) begin
      out_data <= {mul_out_re, mul_out_im, pack_hold};
    end
  end

  assert property (@(posedge clk) disable iff (rst) !out_write || (out_free != 7'd0));
  assert property (@(posedge clk) disable iff (rst) !(header_now && beat_now));

endmodule
