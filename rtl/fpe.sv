module fpe
  import fpe_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         stream_clk,
  input  logic         stream_rst_n,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,

  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready,

  output logic         flag_done,
  output logic         flag_error,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  localparam int W = FFT_WIDTH;

  // resets
  logic core_rst;
  logic stream_rst;
  logic stream_rst_core;
  logic core_rst_stream;
  logic core_logic_rst;
  logic core_both_rst;
  logic stream_both_rst;

  reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  reset_sync u_rst_stream (
    .clk       (stream_clk),
    .rst_n_in  (stream_rst_n),
    .scan_mode (scan_mode),
    .rst       (stream_rst)
  );

  sync_2ff #(.WIDTH(1)) u_sync_stream_rst (
    .clk (core_clk),
    .d   (stream_rst),
    .q   (stream_rst_core)
  );

  sync_2ff #(.WIDTH(1)) u_sync_core_rst (
    .clk (stream_clk),
    .d   (core_rst),
    .q   (core_rst_stream)
  );

  assign core_logic_rst = core_rst | stream_rst_core;
  assign core_both_rst = core_rst & stream_rst_core;
  assign stream_both_rst = stream_rst & core_rst_stream;

  // admission grant
  logic grant;
  logic grant_stream;

  sync_2ff #(.WIDTH(1)) u_sync_grant (
    .clk (stream_clk),
    .d   (grant),
    .q   (grant_stream)
  );

  // input stream
  logic         rx_write;
  logic [127:0] rx_data;
  logic [6:0]   rx_free;

  stream_rx u_rx (
    .clk           (stream_clk),
    .rst           (stream_rst),
    .core_rst_seen (core_rst_stream),
    .grant         (grant_stream),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_ready      (in_ready),
    .fifo_wr_en    (rx_write),
    .fifo_wr_data  (rx_data),
    .fifo_wr_free  (rx_free)
  );

  logic         in_fifo_read;
  logic [127:0] in_fifo_data;
  logic [6:0]   in_fifo_avail;

  cdc_fifo u_in_fifo (
    .wclk     (stream_clk),
    .wrst_ptr (stream_both_rst),
    .wflush   (stream_rst | core_rst_stream),
    .wr_en    (rx_write),
    .wr_data  (rx_data),
    .wr_free  (rx_free),
    .rclk     (core_clk),
    .rrst_ptr (core_both_rst),
    .rflush   (core_logic_rst),
    .rd_en    (in_fifo_read),
    .rd_data  (in_fifo_data),
    .rd_avail (in_fifo_avail)
  );

  // parser
  logic                   parser_read;
  logic                   frame_hdr_valid;
  logic [22:0]            row_bound;
  logic                   frame_take;
  logic                   body_done;
  logic                   drain_take;
  logic                   middle_select;
  logic [PHASE_WIDTH-1:0] pre_phase_seed;
  logic [PHASE_WIDTH-1:0] pre_line_incr;
  logic [PHASE_WIDTH-1:0] pre_line_rate;
  logic [PHASE_WIDTH-1:0] pre_sample_incr;
  logic [PHASE_WIDTH-1:0] pre_sample_rate;
  logic [PHASE_WIDTH-1:0] out_phase_seed;
  logic [PHASE_WIDTH-1:0] out_line_incr;
  logic [PHASE_WIDTH-1:0] out_line_rate;
  logic [PHASE_WIDTH-1:0] out_sample_incr;
  logic [PHASE_WIDTH-1:0] out_sample_rate;
  logic [15:0]            drain_frame_number;
  logic [15:0]            drain_slm_pitch;
  logic [15:0]            drain_eyebox_pitch;
  logic                   parser_error;

  packet_parser u_parser (
    .clk                (core_clk),
    .rst                (core_logic_rst),
    .fifo_avail         (in_fifo_avail),
    .fifo_data          (in_fifo_data),
    .fifo_read          (parser_read),
    .frame_hdr_valid    (frame_hdr_valid),
    .row_bound          (row_bound),
    .frame_take         (frame_take),
    .body_done          (body_done),
    .drain_take         (drain_take),
    .middle_select      (middle_select),
    .pre_phase_seed     (pre_phase_seed),
    .pre_line_incr      (pre_line_incr),
    .pre_line_rate      (pre_line_rate),
    .pre_sample_incr    (pre_sample_incr),
    .pre_sample_rate    (pre_sample_rate),
    .out_phase_seed     (out_phase_seed),
    .out_line_incr      (out_line_incr),
    .out_line_rate      (out_line_rate),
    .out_sample_incr    (out_sample_incr),
    .out_sample_rate    (out_sample_rate),
    .drain_frame_number (drain_frame_number),
    .drain_slm_pitch    (drain_slm_pitch),
    .drain_eyebox_pitch (drain_eyebox_pitch),
    .flag_error         (parser_error)
  );

  // sequencer
  logic                   seq_read;
  logic                   pre_pass_start;
  logic                   pre_sample_valid;
  logic                   pre_line_first;
  logic                   pre_mul_valid;
  logic [15:0]            pre_mul_re;
  logic [15:0]            pre_mul_im;
  logic                   pre_mul_bypass;
  logic                   pre_mul_enable;
  logic                   pre_mul_out_valid;
  logic [W-1:0]           pre_mul_y_re;
  logic [W-1:0]           pre_mul_y_im;
  logic                   fft_clear;
  logic                   fft_flush;
  logic                   fft_out_valid;
  logic [W+6:0]           fft_out_re;
  logic [W+6:0]           fft_out_im;
  logic                   scale_pass_start;
  logic [1:0]             scale_pass_index;
  logic [22:0]            scale_row_bound;
  logic                   scale_in_valid;
  logic [15:0]            scale_in_re;
  logic [15:0]            scale_in_im;
  logic                   scale_fft_valid;
  logic                   st_valid;
  logic [15:0]            st_re;
  logic [15:0]            st_im;
  logic [3:0][3:0]        store_shift;
  logic [4:0]             drain_shift;
  logic                   bound_exceeded;
  logic [7:0]             exponent;
  logic                   rd_start;
  logic [1:0]             rd_kind;
  logic                   rd_line_go;
  logic                   rd_req;
  logic [3:0]             rd_bank;
  logic [7:0]             rd_addr;
  logic [1:0]             rd_slot;
  logic                   wr_start;
  logic                   wr_dir;
  logic                   rd_valid;
  logic [31:0]            rd_data;
  logic                   pair_valid;
  logic [3:0]             pair_bank;
  logic [7:0]             pair_addr;
  logic [3:0]             pair_slot_en;
  logic [127:0]           pair_data;
  logic                   out_pass_start;
  logic                   out_sample_valid;
  logic                   out_line_first;
  logic                   out_mul_valid;
  logic [15:0]            out_mul_re;
  logic [15:0]            out_mul_im;
  logic [4:0]             out_mul_shift;
  logic                   out_mul_enable;
  logic                   out_mul_out_valid;
  logic [15:0]            out_mul_y_re;
  logic [15:0]            out_mul_y_im;
  logic [6:0]             out_fifo_free;
  logic                   out_fifo_write;
  logic [127:0]           out_fifo_data;
  logic                   seq_done;

  sequencer u_seq (
    .clk                (core_clk),
    .rst                (core_logic_rst),
    .grant              (grant),
    .frame_hdr_valid    (frame_hdr_valid),
    .row_bound          (row_bound),
    .frame_take         (frame_take),
    .body_done          (body_done),
    .drain_take         (drain_take),
    .middle_select      (middle_select),
    .in_avail           (in_fifo_avail),
    .in_data            (in_fifo_data),
    .in_read            (seq_read),
    .pre_pass_start     (pre_pass_start),
    .pre_sample_valid   (pre_sample_valid),
    .pre_line_first     (pre_line_first),
    .pre_mul_valid      (pre_mul_valid),
    .pre_mul_re         (pre_mul_re),
    .pre_mul_im         (pre_mul_im),
    .pre_mul_bypass     (pre_mul_bypass),
    .pre_mul_enable     (pre_mul_enable),
    .pre_mul_out_valid  (pre_mul_out_valid),
    .fft_clear          (fft_clear),
    .fft_flush          (fft_flush),
    .fft_out_valid      (fft_out_valid),
    .scale_pass_start   (scale_pass_start),
    .scale_pass_index   (scale_pass_index),
    .scale_row_bound    (scale_row_bound),
    .scale_in_valid     (scale_in_valid),
    .scale_in_re        (scale_in_re),
    .scale_in_im        (scale_in_im),
    .scale_fft_valid    (scale_fft_valid),
    .store_shift        (store_shift),
    .drain_shift        (drain_shift),
    .bound_exceeded     (bound_exceeded),
    .exponent           (exponent),
    .rd_start           (rd_start),
    .rd_kind            (rd_kind),
    .rd_line_go         (rd_line_go),
    .rd_req             (rd_req),
    .wr_start           (wr_start),
    .wr_dir             (wr_dir),
    .rd_valid           (rd_valid),
    .rd_data            (rd_data),
    .out_pass_start     (out_pass_start),
    .out_sample_valid   (out_sample_valid),
    .out_line_first     (out_line_first),
    .out_mul_valid      (out_mul_valid),
    .out_mul_re         (out_mul_re),
    .out_mul_im         (out_mul_im),
    .out_mul_shift      (out_mul_shift),
    .out_mul_enable     (out_mul_enable),
    .out_mul_out_valid  (out_mul_out_valid),
    .out_mul_y_re       (out_mul_y_re),
    .out_mul_y_im       (out_mul_y_im),
    .drain_frame_number (drain_frame_number),
    .drain_slm_pitch    (drain_slm_pitch),
    .drain_eyebox_pitch (drain_eyebox_pitch),
    .out_free           (out_fifo_free),
    .out_write          (out_fifo_write),
    .out_data           (out_fifo_data),
    .flag_done          (seq_done)
  );

  assign in_fifo_read = parser_read | seq_read;

  // pre-fft chirp
  logic        pre_phasor_valid;
  logic [15:0] pre_phasor_re;
  logic [15:0] pre_phasor_im;
  logic        pre_mul_clk;

  chirp_gen u_chirp_pre (
    .clk             (core_clk),
    .rst             (core_logic_rst),
    .test_en         (scan_en),
    .cfg_phase_seed  (pre_phase_seed),
    .cfg_line_incr   (pre_line_incr),
    .cfg_line_rate   (pre_line_rate),
    .cfg_sample_incr (pre_sample_incr),
    .cfg_sample_rate (pre_sample_rate),
    .pass_start      (pre_pass_start),
    .sample_valid    (pre_sample_valid),
    .line_first      (pre_line_first),
    .phasor_valid    (pre_phasor_valid),
    .phasor_re       (pre_phasor_re),
    .phasor_im       (pre_phasor_im)
  );

  clock_gate u_gate_mul_pre (
    .clk     (core_clk),
    .en      (pre_mul_enable | core_logic_rst),
    .test_en (scan_en),
    .gclk    (pre_mul_clk)
  );

  chirp_mul #(.OUTPUT_STAGE(0)) u_mul_pre (
    .clk         (pre_mul_clk),
    .in_valid    (pre_mul_valid),
    .x_re        (pre_mul_re),
    .x_im        (pre_mul_im),
    .c_re        (pre_phasor_re),
    .c_im        (pre_phasor_im),
    .bypass      (pre_mul_bypass),
    .drain_shift (5'd0),
    .out_valid   (pre_mul_out_valid),
    .y_re        (pre_mul_y_re),
    .y_im        (pre_mul_y_im)
  );

  // fft
  fft128 u_fft (
    .clk       (core_clk),
    .rst       (core_logic_rst),
    .test_en   (scan_en),
    .clear     (fft_clear),
    .in_valid  (pre_mul_out_valid),
    .flush     (fft_flush),
    .in_re     (pre_mul_y_re),
    .in_im     (pre_mul_y_im),
    .out_valid (fft_out_valid),
    .out_re    (fft_out_re),
    .out_im    (fft_out_im)
  );

  // store scaling
  block_scale u_scale (
    .clk            (core_clk),
    .rst            (core_logic_rst),
    .test_en        (scan_en),
    .pass_start     (scale_pass_start),
    .pass_index     (scale_pass_index),
    .row_bound      (scale_row_bound),
    .in1_valid      (scale_in_valid),
    .in1_re         (scale_in_re),
    .in1_im         (scale_in_im),
    .fft_valid      (scale_fft_valid),
    .fft_re         (fft_out_re),
    .fft_im         (fft_out_im),
    .st_valid       (st_valid),
    .st_re          (st_re),
    .st_im          (st_im),
    .store_shift    (store_shift),
    .drain_shift    (drain_shift),
    .bound_exceeded (bound_exceeded),
    .exponent       (exponent)
  );

  // frame memory
  logic       queue_empty;
  logic [3:0] queue_occupancy;

  addr_gen u_addr (
    .clk          (core_clk),
    .rst          (core_logic_rst),
    .rd_start     (rd_start),
    .rd_kind      (rd_kind),
    .rd_line_go   (rd_line_go),
    .rd_req       (rd_req),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .rd_slot      (rd_slot),
    .wr_start     (wr_start),
    .wr_dir       (wr_dir),
    .st_valid     (st_valid),
    .st_data      ({st_re, st_im}),
    .pair_valid   (pair_valid),
    .pair_bank    (pair_bank),
    .pair_addr    (pair_addr),
    .pair_slot_en (pair_slot_en),
    .pair_data    (pair_data)
  );

  bank_array u_bank_array (
    .clk             (core_clk),
    .rst             (core_logic_rst),
    .test_en         (scan_en),
    .rd_req          (rd_req),
    .rd_bank         (rd_bank),
    .rd_addr         (rd_addr),
    .rd_slot         (rd_slot),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .pair_valid      (pair_valid),
    .pair_bank       (pair_bank),
    .pair_addr       (pair_addr),
    .pair_slot_en    (pair_slot_en),
    .pair_data       (pair_data),
    .queue_empty     (queue_empty),
    .queue_occupancy (queue_occupancy)
  );

  // output chirp
  logic        out_phasor_valid;
  logic [15:0] out_phasor_re;
  logic [15:0] out_phasor_im;
  logic        out_mul_clk;

  chirp_gen u_chirp_out (
    .clk             (core_clk),
    .rst             (core_logic_rst),
    .test_en         (scan_en),
    .cfg_phase_seed  (out_phase_seed),
    .cfg_line_incr   (out_line_incr),
    .cfg_line_rate   (out_line_rate),
    .cfg_sample_incr (out_sample_incr),
    .cfg_sample_rate (out_sample_rate),
    .pass_start      (out_pass_start),
    .sample_valid    (out_sample_valid),
    .line_first      (out_line_first),
    .phasor_valid    (out_phasor_valid),
    .phasor_re       (out_phasor_re),
    .phasor_im       (out_phasor_im)
  );

  clock_gate u_gate_mul_out (
    .clk     (core_clk),
    .en      (out_mul_enable | core_logic_rst),
    .test_en (scan_en),
    .gclk    (out_mul_clk)
  );

  chirp_mul #(.OUTPUT_STAGE(1)) u_mul_out (
    .clk         (out_mul_clk),
    .in_valid    (out_mul_valid),
    .x_re        (out_mul_re),
    .x_im        (out_mul_im),
    .c_re        (out_phasor_re),
    .c_im        (out_phasor_im),
    .bypass      (1'b0),
    .drain_shift (out_mul_shift),
    .out_valid   (out_mul_out_valid),
    .y_re        (out_mul_y_re),
    .y_im        (out_mul_y_im)
  );

  // output stream
  logic         tx_read;
  logic [127:0] tx_data;
  logic [6:0]   tx_avail;

  cdc_fifo u_out_fifo (
    .wclk     (core_clk),
    .wrst_ptr (core_both_rst),
    .wflush   (core_logic_rst),
    .wr_en    (out_fifo_write),
    .wr_data  (out_fifo_data),
    .wr_free  (out_fifo_free),
    .rclk     (stream_clk),
    .rrst_ptr (stream_both_rst),
    .rflush   (stream_rst | core_rst_stream),
    .rd_en    (tx_read),
    .rd_data  (tx_data),
    .rd_avail (tx_avail)
  );

  stream_tx u_tx (
    .clk           (stream_clk),
    .rst           (stream_rst),
    .core_rst_seen (core_rst_stream),
    .fifo_rd_en    (tx_read),
    .fifo_rd_data  (tx_data),
    .fifo_rd_avail (tx_avail),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (out_ready)
  );

  // flags
  always_ff @(posedge core_clk) begin
    if (core_logic_rst) begin
      flag_done <= 1'b0;
      flag_error <= 1'b0;
    end else begin
      flag_done <= seq_done;
      flag_error <= parser_error;
    end
  end

  assign scan_out = '0;

  // each phasor meets its sample
  assert property (@(posedge core_clk) disable iff (core_logic_rst) pre_phasor_valid == (pre_mul_valid && !pre_mul_bypass));
  assert property (@(posedge core_clk) disable iff (core_logic_rst) out_phasor_valid == out_mul_valid);

endmodule
