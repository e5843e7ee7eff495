`timescale 1ns/1ps

module bank_write_queue_tb;

  localparam int DEPTH = 8;
  localparam int RESET_MAX = 20;
  localparam int REPORT_LIMIT = 12;

  typedef struct {
    int           number;
    logic [3:0]   bank;
    logic [7:0]   addr;
    logic [3:0]   slot_en;
    logic [127:0] data;
    int           arrival;
  } pair_t;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         pair_valid = 1'b0;
  logic [3:0]   pair_bank = '0;
  logic [7:0]   pair_addr = '0;
  logic [3:0]   pair_slot_en = '0;
  logic [127:0] pair_data = '0;
  logic         near_read_valid = 1'b0;
  logic [3:0]   near_read_bank = '0;
  logic         far_read_valid = 1'b0;
  logic [3:0]   far_read_bank = '0;
  logic [15:0]  fetch_select;
  logic [7:0]   fetch_addr;
  logic [15:0]  merge_select;
  logic [7:0]   merge_addr;
  logic [3:0]   merge_slot_en;
  logic [127:0] merge_data;
  logic         queue_empty;
  logic [3:0]   queue_occupancy;

  bank_write_queue dut (
    .clk             (clk),
    .rst             (rst),
    .test_en         (1'b0),
    .pair_valid      (pair_valid),
    .pair_bank       (pair_bank),
    .pair_addr       (pair_addr),
    .pair_slot_en    (pair_slot_en),
    .pair_data       (pair_data),
    .near_read_valid (near_read_valid),
    .near_read_bank  (near_read_bank),
    .far_read_valid  (far_read_valid),
    .far_read_bank   (far_read_bank),
    .fetch_select    (fetch_select),
    .fetch_addr      (fetch_addr),
    .merge_select    (merge_select),
    .merge_addr      (merge_addr),
    .merge_slot_en   (merge_slot_en),
    .merge_data      (merge_data),
    .queue_empty     (queue_empty),
    .queue_occupancy (queue_occupancy)
  );

  always #0.5 clk = ~clk;

  int failures = 0;
  int reported = 0;

  task automatic fail(input string message);
    failures++;
    if (reported < REPORT_LIMIT) begin
      $display("%0t: cycle %0d: %s", $time, cycle, message);
    end
    reported++;
  endtask

  // bank macro timeline
  // read_plan[k] is the pass or drain read of the macros k cycles ahead (-1 for none). The
  // issue decision registered at the end of cycle c sees cycle c+1 on the near port and c+2
  // on the far port, as the bank array drives them from its request register and its read port.
  int read_plan [2] = '{-1, -1};

  // reference queue
  pair_t waiting [$];
  pair_t fetched;
  bit    fetched_valid = 1'b0;
  int    merge_bank = -1;
  int    cycle = 0;
  int    pairs_sent = 0;
  int    pairs_written = 0;
  int    full_cycles = 0;
  int    largest_occupancy = 0;
  int    resets = 0;
  bit    reset_next = 1'b1;

  function automatic int onehot_bank(input logic [15:0] select);
    if (select == '0) begin
      return -1;
    end
    if ((select & (select - 16'd1)) != '0) begin
      return -2;
    end
    for (int i = 0; i < 16; i++) begin
      if (select[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic logic [31:0] slot_value(input logic [127:0] word, input int slot);
    return word[32*slot +: 32];
  endfunction

  // Pairs presented in cycle t reach the issue decision in t+1 and are fetched from t+2. The
  // head is fetched in the first cycle in which its bank has no macro read in that cycle or
  // the next and no merge in that cycle.
  function automatic bit head_due();
    if (waiting.size() == 0 || waiting[0].arrival > cycle - 2) begin
      return 1'b0;
    end
    return waiting[0].bank != read_plan[0] && waiting[0].bank != read_plan[1] && waiting[0].bank != merge_bank;
  endfunction

  function automatic int occupancy();
    int count;

    count = 0;
    foreach (waiting[i]) begin
      if (waiting[i].arrival <= cycle - 1) begin
        count++;
      end
    end
    return count;
  endfunction

  // checks in the middle of each cycle, after the outputs have settled
  task automatic check_cycle();
    int fetch_bank;
    int merged_bank;
    bit due;

    fetch_bank = onehot_bank(fetch_select);
    merged_bank = onehot_bank(merge_select);
    if (fetch_bank == -2 || merged_bank == -2) begin
      fail($sformatf("more than one bank selected, fetch %b merge %b", fetch_select, merge_select));
    end

    // one access per bank and cycle
    if (fetch_bank >= 0 && fetch_bank == read_plan[0]) begin
      fail($sformatf("bank %0d fetched in a cycle of a pass read", fetch_bank));
    end
    if (merged_bank >= 0 && merged_bank == read_plan[0]) begin
      fail($sformatf("bank %0d written in a cycle of a pass read", merged_bank));
    end
    if (fetch_bank >= 0 && fetch_bank == merged_bank) begin
      fail($sformatf("bank %0d fetched and written in one cycle", fetch_bank));
    end

    // write half of the pair fetched last cycle
    merge_bank = -1;
    if (fetched_valid) begin
      if (merged_bank != fetched.bank) begin
        fail($sformatf("pair %0d fetched from bank %0d, but merge select is %b", fetched.number, fetched.bank,
                       merge_select));
      end else begin
        merge_bank = merged_bank;
        if (merge_addr !== fetched.addr || merge_slot_en !== fetched.slot_en) begin
          fail($sformatf("pair %0d written at %h slots %b, sent for %h slots %b", fetched.number, merge_addr,
                         merge_slot_en, fetched.addr, fetched.slot_en));
        end
        for (int slot = 0; slot < 4; slot++) begin
          if (fetched.slot_en[slot] && slot_value(merge_data, slot) !== slot_value(fetched.data, slot)) begin
            fail($sformatf("pair %0d slot %0d written as %h, sent as %h", fetched.number, slot,
                           slot_value(merge_data, slot), slot_value(fetched.data, slot)));
          end
        end
        pairs_written++;
      end
    end else if (merged_bank != -1) begin
      fail($sformatf("write to bank %0d without a fetched pair", merged_bank));
    end
    fetched_valid = 1'b0;

    // fetch of the head, exactly when the reference says so
    due = head_due();
    if (due && fetch_bank < 0) begin
      fail($sformatf("pair %0d for bank %0d not fetched, reads %0d %0d", waiting[0].number, waiting[0].bank,
                     read_plan[0], read_plan[1]));
    end else if (!due && fetch_bank >= 0) begin
      if (waiting.size() == 0) begin
        fail($sformatf("fetch from bank %0d with no pair waiting", fetch_bank));
      end else begin
        fail($sformatf("pair %0d for bank %0d fetched early or in a busy bank, reads %0d %0d", waiting[0].number,
                       waiting[0].bank, read_plan[0], read_plan[1]));
      end
    end
    if (fetch_bank >= 0 && waiting.size() != 0) begin
      fetched = waiting.pop_front();
      fetched_valid = 1'b1;
      if (fetch_bank != fetched.bank || fetch_addr !== fetched.addr) begin
        fail($sformatf("pair %0d fetched from bank %0d at %h, sent for bank %0d at %h", fetched.number, fetch_bank,
                       fetch_addr, fetched.bank, fetched.addr));
      end
    end

    // status
    if (queue_occupancy !== 4'(occupancy())) begin
      fail($sformatf("occupancy %0d, %0d pairs waiting", queue_occupancy, occupancy()));
    end
    if (queue_empty !== (occupancy() == 0 && fetch_bank < 0 && merged_bank < 0)) begin
      fail($sformatf("queue_empty is %b with %0d waiting, fetch %0d, merge %0d", queue_empty, occupancy(), fetch_bank,
                     merged_bank));
    end
    if (occupancy() > largest_occupancy) begin
      largest_occupancy = occupancy();
    end
    if (occupancy() == DEPTH) begin
      full_cycles++;
    end
  endtask

  // stimulus for the next rising edge
  function automatic pair_t random_pair(input int bank);
    pair_t pair;
    logic [3:0] patterns [4] = '{4'b0011, 4'b1100, 4'b0101, 4'b1010};

    pair.number = 0;
    pair.bank = (bank >= 0) ? 4'(bank) : 4'($urandom);
    pair.addr = 8'($urandom);
    pair.slot_en = patterns[$urandom_range(3)];
    pair.data = {$urandom, $urandom, $urandom, $urandom};
    pair.arrival = 0;
    return pair;
  endfunction

  // bank, address and slots of frame sample (row, column)
  function automatic pair_t map_pair(input int row, input int column, input bit by_row);
    pair_t pair;
    logic [5:0] a;
    logic [5:0] b;

    a = 6'(row);
    b = 6'(column);
    pair = random_pair(-1);
    pair.bank = a[3:0] ^ b[3:0] ^ {a[5:4] ^ b[5:4], 2'b00};
    pair.addr = {a, b[5:4]};
    if (by_row) begin
      pair.slot_en = row[6] ? 4'b1100 : 4'b0011;
    end else begin
      pair.slot_en = column[6] ? 4'b1010 : 4'b0101;
    end
    return pair;
  endfunction

  function automatic int map_bank(input int row, input int column);
    logic [5:0] a;
    logic [5:0] b;

    a = 6'(row);
    b = 6'(column);
    return int'(a[3:0] ^ b[3:0] ^ {a[5:4] ^ b[5:4], 2'b00});
  endfunction

  task automatic present(input pair_t pair);
    pair.number = pairs_sent;
    pair.arrival = cycle;
    pair_valid = 1'b1;
    pair_bank = pair.bank;
    pair_addr = pair.addr;
    pair_slot_en = pair.slot_en;
    pair_data = pair.data;
    if (!rst) begin
      waiting.push_back(pair);
    end
    pairs_sent++;
  endtask

  // one cycle: check the outputs, then set the inputs of the next edge
  // A pair is sent only while the queue has room, unless overfill is set.
  task automatic step(input int read_bank, input bit send, input pair_t pair, input bit overfill = 1'b0);
    @(negedge clk);
    check_cycle();

    // an edge with reset drops every pair, the one fetched in this cycle too
    rst = reset_next;
    if (rst) begin
      waiting.delete();
      fetched_valid = 1'b0;
    end

    pair_valid = 1'b0;
    pair_bank = 4'($urandom);
    pair_data = {$urandom, $urandom, $urandom, $urandom};
    if (send && (occupancy() < DEPTH || overfill)) begin
      present(pair);
    end
    read_plan[0] = read_plan[1];
    read_plan[1] = read_bank;
    near_read_valid = read_plan[0] >= 0;
    near_read_bank = 4'(read_plan[0]);
    far_read_valid = read_plan[1] >= 0;
    far_read_bank = 4'(read_plan[1]);
    cycle++;
  endtask

  // random reads and arrivals
  task automatic random_traffic(input int cycles, input int arrival_percent, input int read_percent);
    int bank;

    repeat (cycles) begin
      bank = ($urandom_range(99) < read_percent) ? int'($urandom_range(15)) : -1;
      step(bank, $urandom_range(99) < arrival_percent, random_pair(-1));
    end
  endtask

  // lines of a pass, one read a cycle, and the pairs of an earlier line every two cycles
  task automatic pass_traffic(input int lines, input bit by_row, input int line_gap);
    int pair_line;
    int pair_index;
    int frequency;

    for (int line = 0; line < lines; line++) begin
      for (int j = 0; j < 128; j++) begin
        pair_line = (line + 126) % 128;
        pair_index = j / 2;
        frequency = 0;
        for (int i = 0; i < 7; i++) begin
          frequency |= (((2 * pair_index) >> i) & 1) << (6 - i);
        end
        step(by_row ? map_bank(line, j) : map_bank(j, line), j % 2 == 0,
             by_row ? map_pair(pair_line, frequency, 1'b1) : map_pair(frequency, pair_line, 1'b0));
      end
      repeat (line_gap) begin
        step(-1, 1'b0, random_pair(-1));
      end
    end
  endtask

  // reads of one bank every cycle hold the queue, which then fills and drains in order
  task automatic fill_and_hold(input int hold_cycles, input bit overflow);
    int bank;

    bank = $urandom_range(15);
    step(bank, 1'b1, random_pair(bank));
    while (occupancy() < DEPTH) begin
      step(bank, 1'b1, random_pair(-1));
    end
    repeat (hold_cycles) begin
      step(bank, 1'b0, random_pair(-1));
    end
    if (queue_occupancy !== 4'(DEPTH)) begin
      fail($sformatf("occupancy %0d with the queue full", queue_occupancy));
    end
    if (overflow) begin
      $display("UNIT bank_write_queue EXPECT overflow assertion at cycle %0d", cycle);
      step(bank, 1'b1, random_pair(-1), 1'b1);
      repeat (4) begin
        step(bank, 1'b0, random_pair(-1));
      end
      $display("UNIT bank_write_queue FAIL a pair reached a full queue and no assertion fired");
      $fatal(1, "no overflow assertion");
    end
    repeat (24) begin
      step(-1, 1'b0, random_pair(-1));
    end
  endtask

  task automatic reset_queue(input int length);
    reset_next = 1'b1;
    resets++;
    repeat (length) begin
      step($urandom_range(1) ? int'($urandom_range(15)) : -1, $urandom_range(1), random_pair(-1), 1'b1);
    end
    reset_next = 1'b0;
  endtask

  initial begin
    int seed;
    int arrival_percent;
    int read_percent;
    string test;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("arrival=%d", arrival_percent)) arrival_percent = 50;
    if (!$value$plusargs("reads=%d", read_percent)) read_percent = 60;
    if (!$value$plusargs("test=%s", test)) test = "traffic";
    void'($urandom(seed));

    repeat (4) begin
      step(-1, 1'b0, random_pair(-1));
    end
    reset_next = 1'b0;
    repeat (2) begin
      step(-1, 1'b0, random_pair(-1));
    end

    if (test == "overflow") begin
      fill_and_hold(10, 1'b1);
    end

    for (int round = 0; round < 6; round++) begin
      random_traffic(1500, arrival_percent, read_percent);
      reset_queue(1 + $urandom_range(RESET_MAX - 1));
      pass_traffic(3, round % 2 == 0, round);
      fill_and_hold(20 + $urandom_range(30), 1'b0);
      random_traffic(400, 100, read_percent);
      // reset while the queue holds pairs and one is being written
      while (occupancy() < 3 || !fetched_valid) begin
        step($urandom_range(3) == 0 ? int'($urandom_range(15)) : -1, 1'b1, random_pair(-1));
      end
      reset_queue(1 + $urandom_range(RESET_MAX - 1));
    end

    random_traffic(800, arrival_percent, read_percent);
    repeat (40) begin
      step(-1, 1'b0, random_pair(-1));
    end
    if (waiting.size() != 0 || queue_empty !== 1'b1) begin
      fail($sformatf("%0d pairs left at the end", waiting.size()));
    end

    $display("summary: %0d pairs sent, %0d written, %0d dropped by %0d resets, largest occupancy %0d, %0d cycles full",
             pairs_sent, pairs_written, pairs_sent - pairs_written, resets, largest_occupancy, full_cycles);
    if (failures == 0 && full_cycles > 0 && pairs_written > 1000) begin
      $display("UNIT bank_write_queue PASS");
      $finish;
    end else begin
      $display("UNIT bank_write_queue FAIL %0d errors", failures);
      $fatal(1, "bank_write_queue bench failed");
    end
  end

  initial begin
    #2ms;
    $display("UNIT bank_write_queue FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
