`timescale 1ns/1ps

module fpe_scan_tb;

  localparam int CHAINS = 18;
  localparam realtime HALF_PERIOD = 5.0;

  logic              core_clk = 1'b0;
  logic              stream_clk = 1'b0;
  logic              core_rst_n = 1'b1;
  logic              stream_rst_n = 1'b1;
  logic              in_valid = 1'b0;
  logic [127:0]      in_data = '0;
  logic              in_ready;
  logic              out_valid;
  logic [127:0]      out_data;
  logic              out_ready = 1'b0;
  logic              flag_done;
  logic              flag_error;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [31:0]       pattern [CHAINS];
  logic [CHAINS-1:0] sample_out;
  int                cycles;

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

  // both domains shift on one clock
  always #(HALF_PERIOD) begin
    core_clk = ~core_clk;
    stream_clk = ~stream_clk;
  end

  // xorshift32, one generator a chain
  function automatic logic [31:0] next_pattern(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Each line gives the bits driven for the next rising edge and the scan_out seen before it,
  // so a chain of L flops returns the input of line k on line k + L.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FAIL no +cycles given");
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h1357_9bdf + chain * 32'h9e37_79b9;
      scan_in[chain] = pattern[chain][0];
    end
    $display("SHIFT %b %b", scan_in, scan_out);

    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      sample_out = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = next_pattern(pattern[chain]);
        scan_in[chain] = pattern[chain][0];
      end
      $display("SHIFT %b %b", scan_in, sample_out);
    end

    $display("SCAN DONE %0d", cycles);
    $finish;
  end

endmodule
