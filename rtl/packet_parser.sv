module packet_parser
  import fpe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // input fifo read side, shared with the pass 1 sample reads
  input  logic [6:0]             fifo_avail,
  input  logic [127:0]           fifo_data,
  output logic                   fifo_read,

  // sequencer
  output logic                   frame_hdr_valid,
  output logic [22:0]            row_bound,
  input  logic                   frame_take,
  input  logic                   body_done,
  input  logic                   drain_take,
  input  logic                   middle_select,

  // pre-fft chirp, input or middle chirp of the frame set
  output logic [PHASE_WIDTH-1:0] pre_phase_seed,
  output logic [PHASE_WIDTH-1:0] pre_line_incr,
  output logic [PHASE_WIDTH-1:0] pre_line_rate,
  output logic [PHASE_WIDTH-1:0] pre_sample_incr,
  output logic [PHASE_WIDTH-1:0] pre_sample_rate,

  // drain set
  output logic [PHASE_WIDTH-1:0] out_phase_seed,
  output logic [PHASE_WIDTH-1:0] out_line_incr,
  output logic [PHASE_WIDTH-1:0] out_line_rate,
  output logic [PHASE_WIDTH-1:0] out_sample_incr,
  output logic [PHASE_WIDTH-1:0] out_sample_rate,
  output logic [15:0]            drain_frame_number,
  output logic [15:0]            drain_slm_pitch,
  output logic [15:0]            drain_eyebox_pitch,

  output logic                   flag_error
);

  localparam int CHIRPS = 3;
  localparam int LINE_BITS = 3 * PHASE_WIDTH;
  localparam int SAMPLE_BITS = 2 * PHASE_WIDTH;

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_CONFIG,
    PARSE_HELD,
    PARSE_BODY
  } parse_state_t;

  parse_state_t state;
  logic         read_pending;
  logic         read_settle;
  logic [2:0]   beat;

  logic [7:0]   header_type;
  logic [15:0]  header_length;
  logic         is_frame;
  logic         is_config;
  logic         header_seen;
  logic         config_beat;
  logic         config_last;

  // one read in flight, and one cycle more for the fifo level to follow the read
  assign fifo_read = ((state == PARSE_HEADER) || (state == PARSE_CONFIG)) && !read_pending && !read_settle
                     && (fifo_avail != 7'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_settle <= 1'b0;
    end else begin
      read_pending <= fifo_read;
      read_settle <= read_pending;
    end
  end

  // header decode
  assign header_type = fifo_data[127:120];
  assign header_length = fifo_data[111:96];
  assign is_frame = (header_type == TYPE_FRAME) && (header_length == FRAME_BEATS);
  assign is_config = (header_type == TYPE_CONFIG) && (header_length == CONFIG_BEATS);
  assign header_seen = read_pending && (state == PARSE_HEADER);
  assign config_beat = read_pending && (state == PARSE_CONFIG);
  assign config_last = config_beat && (beat == 3'(CONFIG_BEATS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PARSE_HEADER;
      beat <= '0;
      frame_hdr_valid <= 1'b0;
      flag_error <= 1'b0;
    end else begin
      flag_error <= header_seen && !is_frame && !is_config;
      case (state)
        PARSE_HEADER: begin
          if (header_seen && is_frame) begin
            state <= PARSE_HELD;
            frame_hdr_valid <= 1'b1;
          end else if (header_seen && is_config) begin
            state <= PARSE_CONFIG;
            beat <= '0;
          end
        end
        PARSE_CONFIG: begin
          if (config_last) begin
            state <= PARSE_HEADER;
          end else if (config_beat) begin
            beat <= beat + 3'd1;
          end
        end
        PARSE_HELD: begin
          if (frame_take) begin
            state <= PARSE_BODY;
            frame_hdr_valid <= 1'b0;
          end
        end
        default: begin
          if (body_done) begin
            state <= PARSE_HEADER;
          end
        end
      endcase
    end
  end

  // frame header fields
  logic [15:0] header_frame_number;

  always_ff @(posedge clk) begin
    if (header_seen && is_frame) begin
      header_frame_number <= fifo_data[95:80];
      row_bound <= fifo_data[22:0];
    end
  end

  // receive buffer, staging, frame and drain sets keep their values over every reset
  logic [CHIRPS-1:0][LINE_BITS-1:0]   receive_line;
  logic [CHIRPS-1:0][SAMPLE_BITS-1:0] receive_sample;
  logic [CHIRPS-1:0][LINE_BITS-1:0]   staging_line;
  logic [CHIRPS-1:0][SAMPLE_BITS-1:0] staging_sample;
  logic [31:0]                        staging_pitch;
  logic [CHIRPS-1:0][LINE_BITS-1:0]   frame_line;
  logic [CHIRPS-1:0][SAMPLE_BITS-1:0] frame_sample;
  logic [31:0]                        frame_pitch;
  logic [15:0]                        frame_number;
  logic [LINE_BITS-1:0]               drain_line;
  logic [SAMPLE_BITS-1:0]             drain_sample;

  for (genvar c = 0; c < CHIRPS; c++) begin : g_receive
    always_ff @(posedge clk) begin
      if (config_beat && (beat == 3'(2 * c))) begin
        receive_line[c] <= fifo_data[LINE_BITS-1:0];
      end
      if (config_beat && (beat == 3'(2 * c + 1))) begin
        receive_sample[c] <= fifo_data[SAMPLE_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_last) begin
      staging_line <= receive_line;
      staging_sample <= receive_sample;
      staging_pitch <= fifo_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (frame_take) begin
      frame_line <= staging_line;
      frame_sample <= staging_sample;
      frame_pitch <= staging_pitch;
      frame_number <= header_frame_number;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_take) begin
      drain_line <= frame_line[2];
      drain_sample <= frame_sample[2];
      drain_slm_pitch <= frame_pitch[15:0];
      drain_eyebox_pitch <= frame_pitch[31:16];
      drain_frame_number <= frame_number;
    end
  end

  // chirp fields
  logic [LINE_BITS-1:0]   pre_line;
  logic [SAMPLE_BITS-1:0] pre_sample;

  assign pre_line = middle_select ? frame_line[1] : frame_line[0];
  assign pre_sample = middle_select ? frame_sample[1] : frame_sample[0];

  assign pre_phase_seed = pre_line[PHASE_WIDTH-1:0];
  assign pre_line_incr = pre_line[2*PHASE_WIDTH-1:PHASE_WIDTH];
  assign pre_line_rate = pre_line[3*PHASE_WIDTH-1:2*PHASE_WIDTH];
  assign pre_sample_incr = pre_sample[PHASE_WIDTH-1:0];
  assign pre_sample_rate = pre_sample[2*PHASE_WIDTH-1:PHASE_WIDTH];

  assign out_phase_seed = drain_line[PHASE_WIDTH-1:0];
  assign out_line_incr = drain_line[2*PHASE_WIDTH-1:PHASE_WIDTH];
  assign out_line_rate = drain_line[3*PHASE_WIDTH-1:2*PHASE_WIDTH];
  assign out_sample_incr = drain_sample[PHASE_WIDTH-1:0];
  assign out_sample_rate = drain_sample[2*PHASE_WIDTH-1:PHASE_WIDTH];

  // the sequencer owns the fifo from the frame take to the end of the body
  assert property (@(posedge clk) disable iff (rst) !frame_take || (state == PARSE_HELD));
  assert property (@(posedge clk) disable iff (rst) !body_done || (state == PARSE_BODY));

endmodule
