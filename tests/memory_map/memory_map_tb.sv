`timescale 1ns/1ps

module memory_map_tb;
  import fpe_pkg::*;

  localparam int LINE = LINE_SAMPLES;
  localparam int SAMPLES = PASS_READS;
  localparam int PAIRS = SAMPLES / 2;
  localparam int BANKS = 16;
  localparam int WORDS = 256;
  localparam int SLOTS = 4;
  localparam int SW = 2 * SAMPLE_WIDTH;
  localparam int LATENCY = 153;
  localparam int FIRST_PASS = 10;
  localparam int SETTLE = 40;
  localparam int MAX_ERRORS = 20;
  localparam string HEADER = "row,column,bank,address,slot,real_bits,imag_bits";

  // frame 1 passes 1 to 4, then pass 1 of frame 2 beside the drain of frame 1
  localparam int STORE_PASSES = 5;
  localparam int READ_PASSES = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic         rd_start;
  logic [1:0]   rd_kind;
  logic         rd_line_go;
  logic         rd_req;
  logic [3:0]   rd_bank;
  logic [7:0]   rd_addr;
  logic [1:0]   rd_slot;
  logic         wr_start;
  logic         wr_dir;
  logic         st_valid;
  logic [SW-1:0] st_data;
  logic         pair_valid;
  logic [3:0]   pair_bank;
  logic [7:0]   pair_addr;
  logic [3:0]   pair_slot_en;
  logic [127:0] pair_data;
  logic         rd_valid;
  logic [SW-1:0] rd_data;
  logic         queue_empty;
  logic [3:0]   queue_occupancy;

  addr_gen u_addr (
    .clk          (clk),
    .rst          (rst),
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
    .st_data      (st_data),
    .pair_valid   (pair_valid),
    .pair_bank    (pair_bank),
    .pair_addr    (pair_addr),
    .pair_slot_en (pair_slot_en),
    .pair_data    (pair_data)
  );

  bank_array u_array (
    .clk             (clk),
    .rst             (rst),
    .test_en         (1'b0),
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

  always #0.5 clk = ~clk;

  // table
  int map_bank [SAMPLES];
  int map_address [SAMPLES];
  int map_slot [SAMPLES];
  int owner [BANKS * WORDS * SLOTS];
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("MEMORY MAP MISMATCH %s", message);
    end
  endtask

  function automatic int location(input int bank, input int address, input int slot);
    return (bank * WORDS + address) * SLOTS + slot;
  endfunction

  task automatic load_map(input string path);
    int fd;
    int code;
    int line_number;
    string text;
    int row, column, bank, address, slot;
    int real_high, real_low, imag_high, imag_low;
    int sample, place, entries;

    for (int i = 0; i < SAMPLES; i++) begin
      map_bank[i] = -1;
    end
    for (int i = 0; i < BANKS * WORDS * SLOTS; i++) begin
      owner[i] = -1;
    end

    // a table that cannot be read ends the run at once
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("MEMORY MAP FAIL cannot open %s", path);
      $finish;
      return;
    end
    code = $fgets(text, fd);
    if (code == 0 || text.substr(0, HEADER.len() - 1) != HEADER) begin
      fail($sformatf("%s does not start with the line %s", path, HEADER));
    end

    line_number = 1;
    entries = 0;
    while (!$feof(fd)) begin
      code = $fgets(text, fd);
      if (code == 0) begin
        break;
      end
      line_number++;
      code = $sscanf(text, "%d,%d,%d,%d,%d,%d:%d,%d:%d", row, column, bank, address, slot,
                     real_high, real_low, imag_high, imag_low);
      if (code != 9) begin
        fail($sformatf("line %0d of the table cannot be read: %s", line_number, text));
        continue;
      end
      if (row < 0 || row >= LINE || column < 0 || column >= LINE || bank < 0 || bank >= BANKS
          || address < 0 || address >= WORDS || slot < 0 || slot >= SLOTS) begin
        fail($sformatf("line %0d of the table is out of range", line_number));
        continue;
      end
      if (real_high != SW * slot + SW - 1 || real_low != SW * slot + SAMPLE_WIDTH
          || imag_high != SW * slot + SAMPLE_WIDTH - 1 || imag_low != SW * slot) begin
        fail($sformatf("line %0d of the table gives bits %0d:%0d and %0d:%0d for slot %0d",
                       line_number, real_high, real_low, imag_high, imag_low, slot));
      end
      sample = row * LINE + column;
      place = location(bank, address, slot);
      if (map_bank[sample] >= 0) begin
        fail($sformatf("sample (%0d,%0d) appears twice in the table", row, column));
      end
      if (owner[place] >= 0) begin
        fail($sformatf("bank %0d address %0d slot %0d holds two samples in the table", bank, address, slot));
      end
      map_bank[sample] = bank;
      map_address[sample] = address;
      map_slot[sample] = slot;
      owner[place] = sample;
      entries++;
    end
    $fclose(fd);

    if (entries != SAMPLES) begin
      fail($sformatf("the table has %0d samples, not %0d", entries, SAMPLES));
    end
    for (int i = 0; i < SAMPLES; i++) begin
      if (map_bank[i] < 0) begin
        map_bank[i] = 0;
        map_address[i] = 0;
        map_slot[i] = 0;
      end
    end
  endtask

  // sample numbering and data
  function automatic int bitrev7(input int value);
    int result = 0;
    for (int i = 0; i < 7; i++) begin
      result |= ((value >> i) & 1) << (6 - i);
    end
    return result;
  endfunction

  function automatic int line_sample(input int line, input int position, input logic by_column);
    return by_column ? position * LINE + line : line * LINE + position;
  endfunction

  // each pass writes its own number beside the sample's row and column in both polarities
  function automatic logic [SW-1:0] tag(input int pass, input int sample);
    logic [6:0] row = 7'(sample / LINE);
    logic [6:0] column = 7'(sample % LINE);
    return {4'(pass), row, column, ~row, ~column};
  endfunction

  function automatic string name(input int sample);
    return $sformatf("(%0d,%0d)", sample / LINE, sample % LINE);
  endfunction

  // schedule
  // Every drain line may wait before it starts, as behind a slow sink. The next pass 1 starts a
  // row no earlier than the drain has started it, and may trail the drain by an offset.
  int drain_wait = 0;
  int next_offset = 0;
  int read_line_start [READ_PASSES][LINE];
  int store_line_start [STORE_PASSES][LINE];

  task automatic plan_lines();
    int drain_first = FIRST_PASS + 4 * PASS_PERIOD;
    int next = drain_first + next_offset;

    for (int line = 0; line < LINE; line++) begin
      for (int pass = 0; pass < READ_PASSES - 1; pass++) begin
        read_line_start[pass][line] = FIRST_PASS + (pass + 1) * PASS_PERIOD + LINE * line;
      end
      read_line_start[READ_PASSES - 1][line] = drain_first + (LINE + drain_wait) * line;

      for (int pass = 0; pass < STORE_PASSES - 1; pass++) begin
        store_line_start[pass][line] = FIRST_PASS + pass * PASS_PERIOD + LINE * line;
      end
      if (next < read_line_start[READ_PASSES - 1][line]) begin
        next = read_line_start[READ_PASSES - 1][line];
      end
      store_line_start[STORE_PASSES - 1][line] = next;
      next += LINE;
    end
  endtask

  // last line started at or before a cycle, -1 before the first
  function automatic int read_line_at(input int pass, input int at);
    int found = -1;
    int low = 0;
    int high = LINE - 1;
    while (low <= high) begin
      automatic int middle = (low + high) / 2;
      if (read_line_start[pass][middle] <= at) begin
        found = middle;
        low = middle + 1;
      end else begin
        high = middle - 1;
      end
    end
    return found;
  endfunction

  function automatic int store_line_at(input int pass, input int at);
    int found = -1;
    int low = 0;
    int high = LINE - 1;
    while (low <= high) begin
      automatic int middle = (low + high) / 2;
      if (store_line_start[pass][middle] <= at) begin
        found = middle;
        low = middle + 1;
      end else begin
        high = middle - 1;
      end
    end
    return found;
  endfunction

  // stores of a line follow its reads by LATENCY
  function automatic int store_end(input int pass);
    return store_line_start[pass][LINE - 1] + LATENCY + LINE;
  endfunction

  function automatic logic store_by_column(input int pass);
    return pass == 1 || pass == 2;
  endfunction

  function automatic logic read_by_column(input int pass);
    return pass == 0 || pass == 1;
  endfunction

  // read_pass 3 is the drain, rd_kind 0
  function automatic logic [1:0] read_kind(input int pass);
    return 2'((pass + 1) % 4);
  endfunction

  function automatic string read_name(input int pass);
    return pass == 3 ? "drain" : $sformatf("pass %0d", pass + 2);
  endfunction

  function automatic string store_name(input int pass);
    return pass == 4 ? "next pass 1" : $sformatf("pass %0d", pass + 1);
  endfunction

  int cycle = 0;

  always @(posedge clk) begin
    if (!rst) begin
      cycle <= cycle + 1;
    end
  end

  // stimulus
  always_comb begin
    rd_start = 1'b0;
    rd_kind = 2'd0;
    rd_line_go = 1'b0;
    for (int pass = 0; pass < READ_PASSES; pass++) begin
      automatic int line = read_line_at(pass, cycle);
      if (cycle == read_line_start[pass][0] - 2) begin
        rd_start = 1'b1;
        rd_kind = read_kind(pass);
      end
      if (line >= 0 && cycle == read_line_start[pass][line]) begin
        rd_line_go = 1'b1;
      end
    end

    wr_start = 1'b0;
    wr_dir = 1'b0;
    st_valid = 1'b0;
    st_data = '0;
    for (int pass = 0; pass < STORE_PASSES; pass++) begin
      automatic int line = store_line_at(pass, cycle - LATENCY);
      automatic int position = line >= 0 ? cycle - LATENCY - store_line_start[pass][line] : LINE;
      if (cycle == store_line_start[pass][0] + 2) begin
        wr_start = 1'b1;
        wr_dir = store_by_column(pass);
      end
      if (position < LINE) begin
        st_valid = 1'b1;
        st_data = tag(pass + 1, line_sample(line, bitrev7(position), store_by_column(pass)));
      end
    end
  end

  // reads against the table, and their data against the previous pass
  int read_pass = -1;
  int read_count [READ_PASSES];
  int expected_reads [$];
  int data_count = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (rd_start) begin
        read_pass <= read_pass + 1;
      end

      if (rd_req && read_pass < 0) begin
        fail("read before the first rd_start");
      end else if (rd_req) begin
        automatic int count = read_count[read_pass];
        automatic int sample = line_sample(count / LINE, count % LINE, read_by_column(read_pass));
        if (int'(rd_bank) != map_bank[sample] || int'(rd_addr) != map_address[sample]
            || int'(rd_slot) != map_slot[sample]) begin
          fail($sformatf("read %0d of %s, sample %s: rtl bank %0d address %0d slot %0d, table %0d %0d %0d",
                         count, read_name(read_pass), name(sample), rd_bank, rd_addr, rd_slot,
                         map_bank[sample], map_address[sample], map_slot[sample]));
        end
        expected_reads.push_back(sample);
        read_count[read_pass] <= count + 1;
      end

      if (rd_valid) begin
        if (expected_reads.size() == 0) begin
          fail("read data without a read");
        end else begin
          automatic int sample = expected_reads.pop_front();
          if (rd_data != tag(read_pass + 1, sample)) begin
            fail($sformatf("read data of sample %s in %s: %h, expected %h",
                           name(sample), read_name(read_pass), rd_data, tag(read_pass + 1, sample)));
          end
          data_count <= data_count + 1;
        end
      end
    end
  end

  // pair writes against the table
  int store_pass = -1;
  int pair_count [STORE_PASSES];
  int max_occupancy = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (wr_start) begin
        store_pass <= store_pass + 1;
      end

      if (pair_valid && store_pass < 0) begin
        fail("pair write before the first wr_start");
      end else if (pair_valid) begin
        automatic int count = pair_count[store_pass];
        automatic int k = bitrev7(2 * (count % (LINE / 2)));
        automatic logic by_column = store_by_column(store_pass);
        automatic int first = line_sample(count / (LINE / 2), k, by_column);
        automatic int second = line_sample(count / (LINE / 2), k + LINE / 2, by_column);
        automatic logic [3:0] slots = 4'((1 << map_slot[first]) | (1 << map_slot[second]));
        if (int'(pair_bank) != map_bank[first] || int'(pair_bank) != map_bank[second]
            || int'(pair_addr) != map_address[first] || int'(pair_addr) != map_address[second]
            || pair_slot_en != slots) begin
          fail($sformatf("pair %0d of %s, samples %s and %s: rtl bank %0d address %0d slots %b, table %0d %0d %0d and %0d %0d %0d",
                         count, store_name(store_pass), name(first), name(second), pair_bank, pair_addr, pair_slot_en,
                         map_bank[first], map_address[first], map_slot[first],
                         map_bank[second], map_address[second], map_slot[second]));
        end else if (pair_data[SW * map_slot[first] +: SW] != tag(store_pass + 1, first)
                     || pair_data[SW * map_slot[second] +: SW] != tag(store_pass + 1, second)) begin
          fail($sformatf("pair %0d of %s, samples %s and %s: data %h in the wrong slots",
                         count, store_name(store_pass), name(first), name(second), pair_data));
        end
        pair_count[store_pass] <= count + 1;
      end

      if (int'(queue_occupancy) > max_occupancy) begin
        max_occupancy <= int'(queue_occupancy);
      end
    end
  end

  // bank contents after each pass's writes have settled
  logic snapshot;
  logic [127:0] image [BANKS][WORDS];
  int words_checked = 0;

  always_comb begin
    snapshot = 1'b0;
    for (int pass = 0; pass < STORE_PASSES; pass++) begin
      if (cycle == store_end(pass) + SETTLE) begin
        snapshot = 1'b1;
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_image
    always @(posedge clk) begin
      if (snapshot) begin
        for (int a = 0; a < WORDS; a++) begin
          image[b][a] <= u_array.g_bank[b].u_bank.u_macro.mem[a];
        end
      end
    end
  end

  logic compare;

  always @(posedge clk) begin
    compare <= snapshot;
    if (snapshot && !queue_empty) begin
      fail($sformatf("pair queue of %s not empty %0d cycles after its last store", store_name(store_pass), SETTLE));
    end
    if (compare) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int a = 0; a < WORDS; a++) begin
          for (int s = 0; s < SLOTS; s++) begin
            automatic int sample = owner[location(b, a, s)];
            if (sample >= 0 && image[b][a][SW * s +: SW] != tag(store_pass + 1, sample)) begin
              fail($sformatf("after %s bank %0d address %0d slot %0d holds %h, expected sample %s %h",
                             store_name(store_pass), b, a, s, image[b][a][SW * s +: SW], name(sample),
                             tag(store_pass + 1, sample)));
            end
          end
          words_checked++;
        end
      end
    end
  end

  // run
  initial begin
    string path;
    if (!$value$plusargs("map=%s", path)) begin
      path = "views/memory_map.csv";
    end
    void'($value$plusargs("drain_wait=%d", drain_wait));
    void'($value$plusargs("next_offset=%d", next_offset));
    plan_lines();
    load_map(path);

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    wait (cycle == store_end(4) + 2 * SETTLE);
    @(posedge clk);

    for (int pass = 0; pass < READ_PASSES; pass++) begin
      if (read_count[pass] != SAMPLES) begin
        fail($sformatf("%s made %0d reads, not %0d", read_name(pass), read_count[pass], SAMPLES));
      end
    end
    for (int pass = 0; pass < STORE_PASSES; pass++) begin
      if (pair_count[pass] != PAIRS) begin
        fail($sformatf("%s wrote %0d pairs, not %0d", store_name(pass), pair_count[pass], PAIRS));
      end
    end
    if (data_count != READ_PASSES * SAMPLES || expected_reads.size() != 0) begin
      fail($sformatf("%0d read data words for %0d reads", data_count, READ_PASSES * SAMPLES));
    end
    if (words_checked != STORE_PASSES * BANKS * WORDS) begin
      fail($sformatf("%0d words compared, not %0d", words_checked, STORE_PASSES * BANKS * WORDS));
    end

    $display("memory map, drain wait %0d, next pass 1 offset %0d: %0d reads and %0d read data words, %0d pair writes, %0d bank words compared, at most %0d pairs queued",
             drain_wait, next_offset, READ_PASSES * SAMPLES, data_count, STORE_PASSES * PAIRS, words_checked, max_occupancy);
    if (errors == 0) begin
      $display("MEMORY MAP PASS");
    end else begin
      $display("MEMORY MAP FAIL %0d mismatches", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    wait (!rst);
    wait (cycle == store_end(4) + 10000);
    $display("MEMORY MAP FAIL watchdog");
    $finish;
  end

endmodule
