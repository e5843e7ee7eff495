`timescale 1ns/1ps

module fft128_tb;
  import fpe_pkg::*;

  localparam int W = FFT_WIDTH;
  localparam int OW = FFT_WIDTH + 7;
  localparam int POINTS = 128;
  localparam int MAX_LINES = 64;
  localparam int RESET_CYCLES = 20;
  localparam int REPORT_LIMIT = 12;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          clear = 1'b0;
  logic          in_valid = 1'b0;
  logic          flush = 1'b0;
  logic [W-1:0]  in_re = '0;
  logic [W-1:0]  in_im = '0;
  logic          out_valid;
  logic [OW-1:0] out_re;
  logic [OW-1:0] out_im;

  fft128 dut (
    .clk       (clk),
    .rst       (rst),
    .test_en   (1'b0),
    .clear     (clear),
    .in_valid  (in_valid),
    .flush     (flush),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (out_valid),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  always #0.5 clk = ~clk;

  // vectors from tests/units/fft_vectors.py
  string         case_names [6] = '{"random", "chirped", "impulse", "tone", "dc", "corner"};
  int            line_count;
  int            line_case  [MAX_LINES];
  int            line_gap   [MAX_LINES];
  int            line_first [MAX_LINES];
  int            line_cut   [MAX_LINES];
  logic [W-1:0]  input_re   [MAX_LINES][POINTS];
  logic [W-1:0]  input_im   [MAX_LINES][POINTS];
  logic [OW-1:0] expect_re  [MAX_LINES][POINTS];
  logic [OW-1:0] expect_im  [MAX_LINES][POINTS];

  int failures = 0;
  int reported = 0;

  function automatic int bitrev7(input int position);
    bitrev7 = 0;
    for (int i = 0; i < 7; i++) begin
      bitrev7 |= ((position >> i) & 1) << (6 - i);
    end
  endfunction

  task automatic fail(input string message);
    failures++;
    if (reported < REPORT_LIMIT) begin
      $display("%0t: %s", $time, message);
    end
    reported++;
  endtask

  task automatic finish_bench();
    if (failures == 0) begin
      $display("UNIT fft128 PASS");
      $finish;
    end else begin
      $display("UNIT fft128 FAIL %0d errors", failures);
      $fatal(1, "fft128 bench failed");
    end
  endtask

  task automatic read_vectors();
    string path;
    int    fd;
    int    width;
    int    code;
    string tag;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("UNIT fft128 FAIL no +vectors= file given");
      $fatal(1, "no vectors");
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("UNIT fft128 FAIL cannot open %s", path);
      $fatal(1, "no vectors");
    end

    code = $fscanf(fd, " %s %d %d", tag, width, line_count);
    if (code != 3 || tag != "W" || width != W || line_count < 1 || line_count > MAX_LINES) begin
      $display("UNIT fft128 FAIL %s is for FFT_WIDTH %0d and %0d lines, the bench has %0d", path, width, line_count, W);
      $fatal(1, "bad vectors");
    end

    for (int line = 0; line < line_count; line++) begin
      code = $fscanf(fd, " %s %d %d %d %d", tag, line_case[line], line_gap[line], line_first[line], line_cut[line]);
      if (code != 5 || tag != "L") begin
        $display("UNIT fft128 FAIL %s is cut short at line %0d", path, line);
        $fatal(1, "bad vectors");
      end
      for (int p = 0; p < POINTS; p++) begin
        code = $fscanf(fd, " %h %h", input_re[line][p], input_im[line][p]);
      end
      for (int p = 0; p < POINTS; p++) begin
        code = $fscanf(fd, " %h %h", expect_re[line][p], expect_im[line][p]);
      end
      if (code != 2) begin
        $display("UNIT fft128 FAIL %s is cut short at line %0d", path, line);
        $fatal(1, "bad vectors");
      end
    end
    $fclose(fd);
  endtask

  // output monitor
  // A result counts only in the cycle after an advance, as the sequencer takes it. Sample j of
  // a pass must leave on the advance that lies FFT_LATENCY advances after it entered.
  int  pass_first_line = 0;
  int  pass_sent = 0;
  int  pass_advances = 0;
  int  pass_results = 0;
  int  line_errors [MAX_LINES];
  bit  advanced = 1'b0;

  always @(posedge clk) begin
    int index;
    int line;
    int position;

    if (advanced) begin
      index = pass_advances - FFT_LATENCY;
      if (out_valid) begin
        if (index < 0 || index >= pass_sent) begin
          fail($sformatf("result on pass advance %0d, which no sample of the pass has reached", pass_advances));
        end else begin
          line = pass_first_line + index / POINTS;
          position = index % POINTS;
          pass_results++;
          if (out_re !== expect_re[line][position] || out_im !== expect_im[line][position]) begin
            line_errors[line]++;
            fail($sformatf("line %0d (%s) position %0d (k = %0d): got %h %h, model %h %h", line,
                           case_names[line_case[line]], position, bitrev7(position),
                           out_re, out_im, expect_re[line][position], expect_im[line][position]));
          end
        end
      end else if (index >= 0 && index < pass_sent) begin
        fail($sformatf("no result for pass sample %0d on advance %0d", index, pass_advances));
      end
    end

    advanced = (in_valid || flush) && !rst;
    if (advanced) begin
      pass_advances++;
    end
  end

  // stimulus
  // Inputs change on the falling edge. The gated clocks inside rise a delta after clk, and
  // would otherwise take inputs written at the same rising edge.
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
      flush = 1'b0;
      clear = 1'b0;
      in_re = W'($urandom);
      in_im = W'($urandom);
    end
  endtask

  task automatic start_pass(input int line);
    idle(7);
    pass_first_line = line;
    pass_sent = 0;
    pass_advances = 0;
    pass_results = 0;
    @(negedge clk);
    clear = 1'b1;
  endtask

  task automatic send_line(input int line);
    for (int p = 0; p < POINTS; p++) begin
      @(negedge clk);
      clear = 1'b0;
      in_valid = 1'b1;
      in_re = input_re[line][p];
      in_im = input_im[line][p];
      pass_sent++;
    end
  endtask

  task automatic end_pass();
    int lines;

    lines = pass_sent / POINTS;
    repeat (FFT_LATENCY - 1) begin
      @(negedge clk);
      in_valid = 1'b0;
      flush = 1'b1;
    end
    idle(3);
    if (pass_results != pass_sent) begin
      fail($sformatf("pass from line %0d: %0d results for %0d samples", pass_first_line, pass_results, pass_sent));
    end
    $display("%0t: pass of lines %0d to %0d, %0d results compared", $time, pass_first_line,
             pass_first_line + lines - 1, pass_results);
  endtask

  task automatic cut_pass();
    // stall with the pipeline full, then reset it without a flush
    idle(40);
    @(negedge clk);
    rst = 1'b1;
    idle(RESET_CYCLES);
    @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (out_valid !== 1'b0) begin
      fail("out_valid is high after a reset");
    end
    $display("%0t: pass from line %0d reset during a stall, %0d of %0d results compared before it",
             $time, pass_first_line, pass_results, pass_sent);
    pass_sent = 0;
    pass_advances = 0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    read_vectors();
    idle(RESET_CYCLES);
    @(negedge clk);
    rst = 1'b0;

    for (int line = 0; line < line_count; line++) begin
      if (line_first[line] != 0) begin
        start_pass(line);
      end else begin
        idle(line_gap[line]);
      end
      send_line(line);
      if (line_cut[line] != 0) begin
        cut_pass();
      end else if (line == line_count - 1 || line_first[line + 1] != 0) begin
        end_pass();
      end
    end

    for (int line = 0; line < line_count; line++) begin
      if (line_errors[line] != 0) begin
        $display("line %0d (%s): %0d of 128 results differ from the model", line, case_names[line_case[line]],
                 line_errors[line]);
      end
    end
    finish_bench();
  end

  initial begin
    #200us;
    $display("UNIT fft128 FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
