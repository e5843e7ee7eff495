`timescale 1ns/1ps

module fpe_xcheck_tb;

  localparam realtime CORE_HALF = 0.5;
  localparam realtime STREAM_HALF = 1.25;
  localparam realtime STREAM_PHASE = 0.37;
  localparam realtime RESET_PULSE = 20.25;
  localparam int RUN_CORE_CYCLES = 600;
  localparam int CONFIG_DELAY = 24;
  localparam int CONFIG_BEATS = 7;
  localparam int PACKET_BEATS = CONFIG_BEATS + 2;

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
  int           beats_sent = 0;
  int           beats_received = 0;
  int           error_pulses = 0;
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

  // configuration packet, then an unknown header to pulse flag_error
  initial begin
    packet[0] = '0;
    packet[0][127:120] = 8'h02;
    packet[0][111:96] = 16'(CONFIG_BEATS);
    for (int beat = 1; beat <= CONFIG_BEATS; beat++) begin
      packet[beat] = {4{32'h9e37_79b9 * beat}};
    end
    packet[CONFIG_BEATS + 1] = {8'h7f, 120'd0};
  end

  // stimulus
  initial begin
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;

    #(RESET_PULSE);
    core_rst_n = 1'b1;
    stream_rst_n = 1'b1;
    checking = 1'b1;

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

  always @(posedge stream_clk) begin
    if (checking && out_valid === 1'b1 && out_ready) begin
      beats_received++;
    end
  end

  always @(posedge core_clk) begin
    if (checking && flag_error === 1'b1) begin
      error_pulses++;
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

  // end of run
  initial begin
    #(RESET_PULSE);
    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    $display("xcheck: %0d edges checked, %0d input beats accepted, %0d output beats seen, %0d flag_error pulses",
             edges, beats_sent, beats_received, error_pulses);
    if (!failed) begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
