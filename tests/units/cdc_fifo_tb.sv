`timescale 1ns/1ps

module cdc_fifo_tb;

  localparam int DEPTH = 64;
  localparam int REPORT_LIMIT = 12;
  localparam realtime RESET_MIN = 20.0;

  logic         wclk = 1'b0;
  logic         rclk = 1'b0;
  logic         write_rst_n = 1'b0;
  logic         read_rst_n = 1'b0;
  logic         write_rst;
  logic         read_rst;
  logic         read_rst_at_write;
  logic         write_rst_at_read;
  logic         wflush;
  logic         rflush;
  logic         wrst_ptr;
  logic         rrst_ptr;
  logic         wr_en = 1'b0;
  logic [127:0] wr_data = '0;
  logic [6:0]   wr_free;
  logic         rd_en = 1'b0;
  logic [127:0] rd_data;
  logic [6:0]   rd_avail;

  // reset network as at the top level
  // Each side is flushed by its own reset or by the other's seen through a synchronizer, and
  // the pointers clear only while both are seen.
  reset_sync u_write_reset (
    .clk       (wclk),
    .rst_n_in  (write_rst_n),
    .scan_mode (1'b0),
    .rst       (write_rst)
  );

  reset_sync u_read_reset (
    .clk       (rclk),
    .rst_n_in  (read_rst_n),
    .scan_mode (1'b0),
    .rst       (read_rst)
  );

  sync_2ff #(.WIDTH(1)) u_read_reset_seen (
    .clk (wclk),
    .d   (read_rst),
    .q   (read_rst_at_write)
  );

  sync_2ff #(.WIDTH(1)) u_write_reset_seen (
    .clk (rclk),
    .d   (write_rst),
    .q   (write_rst_at_read)
  );

  assign wflush = write_rst | read_rst_at_write;
  assign wrst_ptr = write_rst & read_rst_at_write;
  assign rflush = read_rst | write_rst_at_read;
  assign rrst_ptr = read_rst & write_rst_at_read;

  cdc_fifo dut (
    .wclk     (wclk),
    .wrst_ptr (wrst_ptr),
    .wflush   (wflush),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .wr_free  (wr_free),
    .rclk     (rclk),
    .rrst_ptr (rrst_ptr),
    .rflush   (rflush),
    .rd_en    (rd_en),
    .rd_data  (rd_data),
    .rd_avail (rd_avail)
  );

  // clocks
  // The read period is off by drift_ps from its nominal value, so the phase between the
  // clocks sweeps through every offset during the run.
  realtime write_half;
  realtime read_half;

  initial begin
    int period_ps;
    int drift_ps;
    int seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("wclk_ps=%d", period_ps)) period_ps = 1000;
    write_half = period_ps / 2000.0;
    if (!$value$plusargs("rclk_ps=%d", period_ps)) period_ps = 2500;
    if (!$value$plusargs("drift_ps=%d", drift_ps)) drift_ps = 2;
    read_half = (period_ps + drift_ps) / 2000.0;
    #(($urandom_range(999) + 1) / 1000.0);
    fork
      forever #(write_half) wclk = ~wclk;
      begin
        #(($urandom_range(2499) + 1) / 1000.0);
        forever #(read_half) rclk = ~rclk;
      end
    join_none
  end

  int failures = 0;
  int reported = 0;

  task automatic fail(input string message);
    failures++;
    if (reported < REPORT_LIMIT) begin
      $display("%0t: %s", $time, message);
    end
    reported++;
  endtask

  function automatic logic [127:0] beat(input int number);
    logic [31:0] value;

    value = 32'(number);
    return {value, ~value, value * 32'h9e3779b1, value ^ 32'h5a5a_c3c3};
  endfunction

  // traffic levels, in percent of cycles
  int write_percent = 0;
  int read_percent = 0;

  // writer
  int  accepted = 0;
  int  full_cycles = 0;
  bit  write_flushed = 1'b1;

  always @(posedge wclk) begin
    if (wr_en && !wflush) begin
      accepted++;
    end
    write_flushed = wflush;
  end

  always @(negedge wclk) begin
    if (write_flushed && wr_free !== 7'd0) begin
      fail($sformatf("wr_free is %0d while the write side is flushed", wr_free));
    end
    if (wr_free > 7'(DEPTH)) begin
      fail($sformatf("wr_free is %0d", wr_free));
    end
    if (!wflush && wr_free == 7'd0) begin
      full_cycles++;
    end
    wr_en = !wflush && wr_free != 7'd0 && $urandom_range(99) < write_percent;
    wr_data = wr_en ? beat(accepted) : {$urandom, $urandom, $urandom, $urandom};
  end

  // reset events
  // Every beat accepted before the release of a reset is flushed, unless it was read before
  // the flush. The first beat read after the reset is the first one accepted after it.
  int  boundary = 0;
  bit  jump_pending = 1'b0;
  bit  read_reopened = 1'b1;
  bit  free_checked = 1'b1;
  int  events = 0;
  int  flushed_beats = 0;

  task automatic reset_event(input bit reset_write, input bit reset_read);
    realtime length;
    realtime offset;

    length = RESET_MIN + $urandom_range(20000) / 1000.0;
    offset = (reset_write && reset_read) ? $urandom_range(9000) / 1000.0 : 0.0;
    events++;
    if (reset_write) write_rst_n = 1'b0;
    if (reset_read && !reset_write) read_rst_n = 1'b0;
    #(offset);
    if (reset_read) read_rst_n = 1'b0;
    jump_pending = 1'b1;
    read_reopened = 1'b0;
    #(length);
    if (wr_free !== 7'd0) begin
      fail($sformatf("wr_free is %0d at the end of a reset", wr_free));
    end
    boundary = accepted;
    free_checked = 1'b0;
    if (reset_write) write_rst_n = 1'b1;
    #(offset);
    if (reset_read) read_rst_n = 1'b1;
  endtask

  // the first free count after a reset shows the whole FIFO
  always @(negedge wclk) begin
    if (!free_checked && wr_free != 7'd0) begin
      if (wr_free != 7'(DEPTH)) begin
        fail($sformatf("wr_free is %0d when the write side reopens after a reset", wr_free));
      end
      free_checked = 1'b1;
    end
  end

  // reader
  int  next_read = 0;
  int  beats_read = 0;
  int  empty_cycles = 0;
  bit  read_done = 1'b0;
  bit  read_flushed = 1'b1;
  bit  reopen_check = 1'b0;

  always @(posedge rclk) begin
    read_done = rd_en && !rflush;
    if (read_flushed && !rflush && !read_reopened) begin
      read_reopened = 1'b1;
      reopen_check = 1'b1;
    end else begin
      reopen_check = 1'b0;
    end
    read_flushed = rflush;
  end

  always @(negedge rclk) begin
    logic [31:0] number;

    if (read_flushed && rd_avail !== 7'd0) begin
      fail($sformatf("rd_avail is %0d while the read side is flushed", rd_avail));
    end
    if (reopen_check && rd_avail !== 7'd0) begin
      fail($sformatf("rd_avail is %0d when the read side reopens after a reset", rd_avail));
    end
    if (rd_avail > 7'(DEPTH)) begin
      fail($sformatf("rd_avail is %0d", rd_avail));
    end

    if (read_done) begin
      number = rd_data[127:96];
      beats_read++;
      if (rd_data !== beat(number)) begin
        fail($sformatf("beat %0d expected, read a word that no beat holds: %h", next_read, rd_data));
      end else if (jump_pending && read_reopened && next_read < boundary) begin
        if (number != 32'(boundary)) begin
          fail($sformatf("beat %0d read after a reset, the first beat accepted after it is %0d", number, boundary));
        end
        flushed_beats += boundary - next_read;
        jump_pending = 1'b0;
        next_read = boundary + 1;
      end else if (number != 32'(next_read)) begin
        fail($sformatf("beat %0d read, %0d expected", number, next_read));
        next_read = int'(number) + 1;
      end else begin
        next_read++;
      end
      if (read_reopened && next_read > boundary) begin
        jump_pending = 1'b0;
      end
    end

    if (!rflush && rd_avail == 7'd0) begin
      empty_cycles++;
    end
    rd_en = !rflush && rd_avail != 7'd0 && $urandom_range(99) < read_percent;
  end

  // traffic between resets, with spells of a full and an empty FIFO
  task automatic traffic(input realtime length);
    int levels [5] = '{100, 90, 60, 20, 0};

    repeat (4) begin
      write_percent = levels[$urandom_range(4)];
      read_percent = levels[$urandom_range(4)];
      #(length / 4.0);
    end
    write_percent = 100;
    read_percent = 100;
  endtask

  initial begin
    int resets;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("resets=%d", resets)) resets = 9;

    // power-up with both resets, released apart
    #(30.0 + $urandom_range(5000) / 1000.0);
    write_rst_n = 1'b1;
    #($urandom_range(7000) / 1000.0);
    read_rst_n = 1'b1;
    boundary = 0;
    jump_pending = 1'b0;

    for (int event_number = 0; event_number < resets; event_number++) begin
      traffic(1000.0 + $urandom_range(2000));
      // write side alone, read side alone, then both
      case (event_number % 3)
        0: reset_event(1'b1, 1'b0);
        1: reset_event(1'b0, 1'b1);
        default: reset_event(1'b1, 1'b1);
      endcase
    end
    traffic(2000.0);

    // drain and check the idle state
    write_percent = 0;
    read_percent = 100;
    #(500.0);
    if (next_read != accepted || jump_pending) begin
      fail($sformatf("%0d beats accepted after the last reset, %0d read", accepted - boundary, next_read - boundary));
    end
    if (rd_avail !== 7'd0 || wr_free !== 7'(DEPTH)) begin
      fail($sformatf("idle FIFO shows rd_avail %0d and wr_free %0d", rd_avail, wr_free));
    end

    $display("summary: %0d beats accepted, %0d read, %0d flushed by %0d resets, %0d write cycles full, %0d read cycles empty",
             accepted, beats_read, flushed_beats, events, full_cycles, empty_cycles);
    if (failures == 0 && events == resets && beats_read > 1000 && full_cycles > 0 && empty_cycles > 0) begin
      $display("UNIT cdc_fifo PASS");
      $finish;
    end else begin
      $display("UNIT cdc_fifo FAIL %0d errors", failures);
      $fatal(1, "cdc_fifo bench failed");
    end
  end

  initial begin
    #1ms;
    $display("UNIT cdc_fifo FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
