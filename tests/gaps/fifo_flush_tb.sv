`timescale 1ns/1ps

// one fifo with a writer and a reader that use every free entry and every beat, and a
// scoreboard of the beats that may be flushed
module fifo_lane #(
  parameter int ID = 0,
  parameter string NAME = "fifo"
) (
  input  logic wclk,
  input  logic wrst_ptr,
  input  logic wflush,
  input  logic rclk,
  input  logic rrst_ptr,
  input  logic rflush,
  input  logic traffic_on,
  input  int   write_pct,
  input  int   read_pct,
  output int   sent,
  output int   passed,
  output int   flushed,
  output int   late_writes,
  output int   errors,
  output bit   idle
);

  localparam int MESSAGE_LIMIT = 10;

  logic         write;
  logic [127:0] write_data;
  logic [6:0]   free;
  logic         read;
  logic [127:0] read_data;
  logic [6:0]   avail;

  cdc_fifo u_fifo (
    .wclk     (wclk),
    .wrst_ptr (wrst_ptr),
    .wflush   (wflush),
    .wr_en    (write),
    .wr_data  (write_data),
    .wr_free  (free),
    .rclk     (rclk),
    .rrst_ptr (rrst_ptr),
    .rflush   (rflush),
    .rd_en    (read),
    .rd_data  (read_data),
    .rd_avail (avail)
  );

  // A beat carries its sequence number and a pattern derived from it, so a lost, repeated
  // or overwritten entry shows at the reader.
  function automatic logic [127:0] beat_of(input int number);
    logic [31:0] tag;
    tag = 32'(number) * 32'h9e37_79b9 ^ 32'(ID << 28);
    return {tag, ~tag, 32'(ID), 32'(number)};
  endfunction

  task automatic report(input string message);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("ERROR at %0.3f ns: %s: %s", $realtime, NAME, message);
  endtask

  initial begin
    write = 1'b0;
    write_data = '0;
    read = 1'b0;
    sent = 0;
    passed = 0;
    flushed = 0;
    late_writes = 0;
    errors = 0;
  end

  // write side
  // Every beat written before the write side's own flush begins may be flushed. A beat
  // written once that flush has ended must reach the reader.
  int flushable = 0;
  bit flush_before = 1'b0;
  bit own_flush_seen = 1'b0;

  always @(posedge wclk) begin
    if (wflush && !flush_before)
      flushable = sent;
    flush_before = wflush;
    if (write && !wflush) begin
      sent++;
      if (rflush && own_flush_seen)
        late_writes++;
    end
    own_flush_seen = rflush && (own_flush_seen || wflush);
    write <= 1'b0;
    if (traffic_on && !wflush && free > 7'(write) && $urandom_range(99) < write_pct) begin
      write <= 1'b1;
      write_data <= beat_of(sent);
    end
  end

  // read side
  int expected = 0;
  bit read_before = 1'b0;

  task automatic check_beat(input logic [127:0] data);
    int number;
    number = int'(data[31:0]);
    if (data != beat_of(number)) begin
      report($sformatf("beat %h is corrupt", data));
      return;
    end
    if (number < expected) begin
      report($sformatf("beat %0d read again or out of order, %0d expected", number, expected));
      return;
    end
    for (int skipped = expected; skipped < number; skipped++) begin
      if (skipped >= flushable)
        report($sformatf("beat %0d was written after the flush and never read", skipped));
      flushed++;
    end
    expected = number + 1;
    passed++;
  endtask

  always @(posedge rclk) begin
    if (read_before)
      check_beat(read_data);
    read_before = read && !rflush;
    read <= !rflush && avail > 7'(read) && $urandom_range(99) < read_pct;
  end

  assign idle = !traffic_on && !write && !read && avail == 7'd0;

  task automatic final_check(input int min_passed, input int min_flushed);
    $display("%s: %0d beats written, %0d read, %0d flushed, %0d written after the write side reopened while the read side still flushed", NAME, sent, passed,
             flushed, late_writes);
    for (int missing = expected; missing < sent; missing++) begin
      if (missing >= flushable) begin
        report($sformatf("beat %0d was written and is still not read after the drain", missing));
        break;
      end
    end
    if (passed < min_passed)
      report($sformatf("only %0d beats passed, %0d wanted", passed, min_passed));
    if (flushed < min_flushed)
      report($sformatf("only %0d beats were flushed, so the flushes were not exercised", flushed));
  endtask

endmodule

module fifo_flush_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real STREAM_PERIOD = 2.5;
  localparam int EPISODES = 300;
  localparam int MIN_FLUSHED = 50;
  localparam int MIN_PASSED = 20000;

  logic core_clk = 1'b0;
  logic stream_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic stream_rst_n = 1'b0;
  logic write_rst_n = 1'b0;
  logic read_rst_n = 1'b0;

  int seed = 1;
  int write_pct = 80;
  int read_pct = 60;
  bit traffic_on = 1'b0;
  bit finished = 1'b0;

  // reset network of the top level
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
    .scan_mode (1'b0),
    .rst       (core_rst)
  );

  reset_sync u_rst_stream (
    .clk       (stream_clk),
    .rst_n_in  (stream_rst_n),
    .scan_mode (1'b0),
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

  // Flushes of each side on their own, with the read side's flush free to end after the
  // write side's. The top level never does that, so these two lanes are the ones that
  // depend on the write side staying closed while it sees the read side flushing.
  logic write_core_rst;
  logic write_stream_rst;
  logic read_core_rst;
  logic read_stream_rst;

  reset_sync u_rst_write_core (
    .clk       (core_clk),
    .rst_n_in  (write_rst_n),
    .scan_mode (1'b0),
    .rst       (write_core_rst)
  );

  reset_sync u_rst_write_stream (
    .clk       (stream_clk),
    .rst_n_in  (write_rst_n),
    .scan_mode (1'b0),
    .rst       (write_stream_rst)
  );

  reset_sync u_rst_read_core (
    .clk       (core_clk),
    .rst_n_in  (read_rst_n),
    .scan_mode (1'b0),
    .rst       (read_core_rst)
  );

  reset_sync u_rst_read_stream (
    .clk       (stream_clk),
    .rst_n_in  (read_rst_n),
    .scan_mode (1'b0),
    .rst       (read_stream_rst)
  );

  // lanes
  int  sent [4];
  int  passed [4];
  int  flushed [4];
  int  late_writes [4];
  int  errors [4];
  bit  idle [4];

  fifo_lane #(.ID(0), .NAME("input fifo")) u_in (
    .wclk (stream_clk), .wrst_ptr (stream_both_rst), .wflush (stream_rst | core_rst_stream),
    .rclk (core_clk), .rrst_ptr (core_both_rst), .rflush (core_logic_rst),
    .traffic_on (traffic_on), .write_pct (write_pct), .read_pct (read_pct),
    .sent (sent[0]), .passed (passed[0]), .flushed (flushed[0]), .late_writes (late_writes[0]),
    .errors (errors[0]), .idle (idle[0])
  );

  fifo_lane #(.ID(1), .NAME("output fifo")) u_out (
    .wclk (core_clk), .wrst_ptr (core_both_rst), .wflush (core_logic_rst),
    .rclk (stream_clk), .rrst_ptr (stream_both_rst), .rflush (stream_rst | core_rst_stream),
    .traffic_on (traffic_on), .write_pct (write_pct), .read_pct (read_pct),
    .sent (sent[1]), .passed (passed[1]), .flushed (flushed[1]), .late_writes (late_writes[1]),
    .errors (errors[1]), .idle (idle[1])
  );

  fifo_lane #(.ID(2), .NAME("stream to core, split flushes")) u_split_in (
    .wclk (stream_clk), .wrst_ptr (1'b0), .wflush (write_stream_rst),
    .rclk (core_clk), .rrst_ptr (1'b0), .rflush (read_core_rst),
    .traffic_on (traffic_on), .write_pct (write_pct), .read_pct (read_pct),
    .sent (sent[2]), .passed (passed[2]), .flushed (flushed[2]), .late_writes (late_writes[2]),
    .errors (errors[2]), .idle (idle[2])
  );

  fifo_lane #(.ID(3), .NAME("core to stream, split flushes")) u_split_out (
    .wclk (core_clk), .wrst_ptr (1'b0), .wflush (write_core_rst),
    .rclk (stream_clk), .rrst_ptr (1'b0), .rflush (read_stream_rst),
    .traffic_on (traffic_on), .write_pct (write_pct), .read_pct (read_pct),
    .sent (sent[3]), .passed (passed[3]), .flushed (flushed[3]), .late_writes (late_writes[3]),
    .errors (errors[3]), .idle (idle[3])
  );

  // clocks

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(STREAM_PERIOD / 2.0);
      stream_clk = ~stream_clk;
    end
  end

  // reset episodes
  // The top-level lanes see a core, stream or double reset of 20 to 40 ns. The split lanes
  // see a write and a read reset of 20 to 40 ns each that start up to 10 ns apart in either
  // order, so either side may reopen first.
  task automatic top_reset(input int kind, input real width_ns);
    if (kind != 1)
      core_rst_n = 1'b0;
    if (kind != 0)
      stream_rst_n = 1'b0;
    #(width_ns);
    core_rst_n = 1'b1;
    stream_rst_n = 1'b1;
  endtask

  task automatic split_reset(input real write_start_ns, input real write_width_ns, input real read_start_ns,
                             input real read_width_ns);
    fork
      begin
        #(write_start_ns);
        write_rst_n = 1'b0;
        #(write_width_ns);
        write_rst_n = 1'b1;
      end
      begin
        #(read_start_ns);
        read_rst_n = 1'b0;
        #(read_width_ns);
        read_rst_n = 1'b1;
      end
    join
  endtask

  function automatic real nanoseconds(input int low_ps, input int high_ps);
    return $urandom_range(low_ps, high_ps) / 1000.0;
  endfunction

  initial begin
    int error_total;
    bit all_idle;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("write_pct=%d", write_pct));
    void'($value$plusargs("read_pct=%d", read_pct));
    void'($urandom(seed));

    #25.1;
    core_rst_n = 1'b1;
    stream_rst_n = 1'b1;
    write_rst_n = 1'b1;
    read_rst_n = 1'b1;
    repeat (10) @(posedge stream_clk);
    traffic_on = 1'b1;

    for (int episode = 0; episode < EPISODES; episode++) begin
      #(nanoseconds(30000, 600000));
      fork
        top_reset($urandom_range(2), nanoseconds(20000, 40000));
        split_reset(nanoseconds(0, 10000), nanoseconds(20000, 40000), nanoseconds(0, 10000), nanoseconds(20000, 40000));
      join
    end
    #500.0;

    // drain
    traffic_on = 1'b0;
    all_idle = 1'b0;
    while (!all_idle) begin
      repeat (50) @(posedge stream_clk);
      all_idle = idle[0] && idle[1] && idle[2] && idle[3];
    end
    repeat (20) @(posedge stream_clk);

    u_in.final_check(MIN_PASSED, MIN_FLUSHED);
    u_out.final_check(MIN_PASSED, MIN_FLUSHED);
    u_split_in.final_check(MIN_PASSED, MIN_FLUSHED);
    u_split_out.final_check(MIN_PASSED, MIN_FLUSHED);
    error_total = errors[0] + errors[1] + errors[2] + errors[3];
    finished = 1'b1;
    if (error_total > 0) begin
      $display("BENCH FAIL: %0d errors", error_total);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #1ms;
    if (!finished)
      $display("BENCH FAIL: watchdog, the run did not end");
    $finish;
  end

endmodule
