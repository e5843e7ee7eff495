`timescale 1ns/1ps

module fpe_xcheck_tb;

  localparam realtime CORE_HALF = 0.5;
  localparam realtime STREAM_HALF = 1.25;
  localparam realtime STREAM_PHASE = 0.37;
  localparam realtime RESET_PULSE = 20.25;
  localparam realtime CHECK_FROM = 10.0;
  localparam int CONFIG_DELAY = 24;
  localparam int CONFIG_BEATS = 7;
  localparam int FRAME_BEATS = 4096;
  localparam int OUTPUT_BEATS = FRAME_BEATS + 2;
  localparam int PACKET_BEATS = CONFIG_BEATS + 2 + FRAME_BEATS + 1;
  localparam int FRAME_NUMBER = 16'h0d01;
  localparam int SETTLE_CORE_CYCLES = 600;
  localparam int LIMIT_CORE_CYCLES = 110000;

  logic         core_clk = 1'b0;
  logic         stream_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         stream_rst_n = 1'b0;
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_ready;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_ready;
  logic         flag_done;
  logic         flag_error;
  logic         scan_en;
  logic         scan_mode;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

  logic         checking = 1'b0;
  logic         failed = 1'b0;
  int           edges = 0;
  int           core_cycles = 0;
  int           beats_sent = 0;
  int           beats_received = 0;
  int           done_pulses = 0;
  int           error_pulses = 0;
  int           out_valid_rise = -1;
  int           flag_done_rise = -1;
  logic         out_valid_before = 1'b0;
  logic         flag_done_before = 1'b0;
  logic [127:0] output_header = '0;
  logic [127:0] output_trailer = '0;
  logic [127:0] packet [PACKET_BEATS];

  fpe dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .stream_clk   (stream_clk),
    .stream_rst_n (stream_rst_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_ready    (out_ready),
    .flag_done    (flag_done),
    .flag_error   (flag_error),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks
  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(STREAM_PHASE);
    forever #(STREAM_HALF) stream_clk = ~stream_clk;
  end

  // configuration packet, an unknown header to pulse flag_error, then one frame
  // The chirp fields are zero and the frame holds one sample per row, because Icarus takes
  // about seven times as long for a full-scale frame under live chirps, and no control
  // signal depends on the sample values.
  initial begin
    int base;
    logic [15:0] re;
    logic [15:0] im;
    packet[0] = '0;
    packet[0][127:120] = 8'h02;
    packet[0][111:96] = 16'(CONFIG_BEATS);
    for (int beat = 1; beat <= CONFIG_BEATS; beat++) begin
      packet[beat] = '0;
    end
    packet[CONFIG_BEATS] = {96'd0, 32'h0456_0123};
    packet[CONFIG_BEATS + 1] = {8'h7f, 120'd0};

    base = CONFIG_BEATS + 2;
    packet[base] = '0;
    packet[base][127:120] = 8'h01;
    packet[base][111:96] = 16'(FRAME_BEATS);
    packet[base][95:80] = 16'(FRAME_NUMBER);
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      re = 16'((beat * 2654435761) >> 19) & 16'h0fff;
      im = 16'((beat * 40503 + 12345) >> 3) & 16'h0fff;
      packet[base + 1 + beat] = '0;
      if (beat % (FRAME_BEATS / 128) == 0)
        packet[base + 1 + beat][31:0] = {re - 16'h0800, im - 16'h0800};
    end
  end

  // stimulus
  initial begin
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;

    #(CHECK_FROM);
    checking = 1'b1;
    #(RESET_PULSE - CHECK_FROM);
    core_rst_n = 1'b1;
    stream_rst_n = 1'b1;

    repeat (CONFIG_DELAY) @(posedge stream_clk);
    in_valid <= 1'b1;
    in_data <= packet[0];
    while (beats_sent < PACKET_BEATS) begin
      @(posedge stream_clk);
      if (in_ready) begin
        beats_sent++;
        in_data <= (beats_sent < PACKET_BEATS) ? packet[beats_sent] : '0;
        in_valid <= beats_sent < PACKET_BEATS;
      end
    end
  end

  // four-state check on every edge of both clocks
  task automatic check_output(input string name, input logic value);
    if (!failed && $isunknown(value)) begin
      failed = 1'b1;
      $display("XCHECK FAIL %s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(posedge core_clk or negedge core_clk or posedge stream_clk or negedge stream_clk) begin
    if (checking) begin
      edges++;
      check_output("in_ready", in_ready);
      check_output("out_valid", out_valid);
      check_output("flag_done", flag_done);
      check_output("flag_error", flag_error);
    end
  end

  // output packet, its data known on every transfer
  always @(posedge stream_clk) begin
    if (checking && out_valid === 1'b1 && out_ready) begin
      if (!failed && $isunknown(out_data)) begin
        failed = 1'b1;
        $display("XCHECK FAIL out_data is %h on output beat %0d at %0.3f ns", out_data, beats_received, $realtime);
      end
      if (beats_received == 0)
        output_header = out_data;
      if (beats_received == OUTPUT_BEATS - 1)
        output_trailer = out_data;
      beats_received++;
    end
    if (checking && out_valid === 1'b1 && out_valid_before === 1'b0 && out_valid_rise < 0)
      out_valid_rise = core_cycles;
    out_valid_before = out_valid;
  end

  // flag pulses and the first rise of flag_done
  always @(posedge core_clk) begin
    if (checking) begin
      core_cycles++;
      if (flag_error === 1'b1)
        error_pulses++;
      if (flag_done === 1'b1)
        done_pulses++;
      if (flag_done === 1'b1 && flag_done_before === 1'b0 && flag_done_rise < 0)
        flag_done_rise = core_cycles;
      flag_done_before = flag_done;
    end
  end

  // end of run
  task automatic check_result(input bit good, input string message);
    if (!failed && !good) begin
      failed = 1'b1;
      $display("XCHECK FAIL %s", message);
    end
  endtask

  initial begin
    wait (checking);
    while (beats_received < OUTPUT_BEATS && core_cycles < LIMIT_CORE_CYCLES && !failed)
      @(posedge core_clk);
    repeat (SETTLE_CORE_CYCLES) @(posedge core_clk);

    $display("xcheck: %0d edges checked, %0d input beats accepted, %0d output beats seen, %0d flag_error pulses, %0d flag_done pulses",
             edges, beats_sent, beats_received, error_pulses, done_pulses);
    $display("xcheck: out_valid first high after %0d core cycles, flag_done after %0d", out_valid_rise, flag_done_rise);
    check_result(beats_sent == PACKET_BEATS, $sformatf("only %0d of %0d input beats were accepted", beats_sent, PACKET_BEATS));
    check_result(out_valid_rise >= 0, "out_valid never rose");
    check_result(flag_done_rise >= 0, "flag_done never rose");
    check_result(beats_received == OUTPUT_BEATS, $sformatf("%0d output beats, %0d expected", beats_received, OUTPUT_BEATS));
    check_result(output_header[127:120] == 8'h81 && output_header[111:96] == 16'(FRAME_BEATS + 1)
                 && output_header[95:80] == 16'(FRAME_NUMBER), $sformatf("output header %h", output_header));
    check_result(output_trailer[1:0] == 2'b01, $sformatf("output trailer %h is not complete", output_trailer));
    check_result(done_pulses == 1, $sformatf("%0d flag_done pulses, 1 expected", done_pulses));
    check_result(error_pulses == 1, $sformatf("%0d flag_error pulses, 1 expected", error_pulses));
    if (!failed) begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
