`timescale 1ns/1ps

module fpe_tb;

  // input.hex items
  localparam int ITEM_BEAT = 0;
  localparam int ITEM_IDLE = 1;
  localparam int ITEM_WAIT_OUTPUT = 2;
  localparam int ITEM_WAIT_TRAILERS = 3;
  localparam int ITEM_RESET_CORE = 4;
  localparam int ITEM_RESET_STREAM = 5;

  // packets
  localparam logic [7:0] TYPE_FRAME = 8'h01;
  localparam logic [7:0] TYPE_CONFIG = 8'h02;
  localparam logic [7:0] TYPE_OUTPUT = 8'h81;
  localparam int FRAME_BEATS = 4096;
  localparam int CONFIG_BEATS = 7;
  localparam int OUTPUT_LENGTH = 4097;
  localparam int FRAME_SAMPLES = 16384;

  // schedule
  localparam int PASS_PERIOD = 16584;
  localparam int ADMIT_CYCLES = 384;
  localparam int FRAME_PERIOD = 4 * PASS_PERIOD;

  // Output headers cross the FIFO through Gray pointers, which moves their arrival by up to
  // two stream cycles. Pass 1 may also start a few cycles after the drain that it follows.
  localparam int FRAME_JITTER = 6;
  localparam int FRAME_SLACK = 16;

  // goals
  localparam int FRAME_CYCLES_GOAL = 67000;
  localparam int LATENCY_GOAL = 86000;
  localparam real SNR_GOAL_DB = 60.0;

  // clocks, resets and limits
  localparam real STREAM_PERIOD_NS = 2.5;
  localparam real RESET_PULSE_NS = 20.0;
  localparam int PROGRESS_LIMIT_CYCLES = 150000;
  localparam int SETTLE_CYCLES = 1000;
  localparam int MESSAGE_LIMIT = 20;
  localparam int ERROR_LIMIT = 200;

  logic core_clk = 1'b0;
  logic stream_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic stream_rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic in_ready;
  logic out_valid;
  logic [127:0] out_data;
  logic out_ready = 1'b0;
  logic flag_done;
  logic flag_error;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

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

  // run options
  string case_name = "workload";
  string cases_folder = "tests/cases";
  int seed = 1;
  int source_stall = 0;
  int sink_stall = 0;
  int sink_hold = 0;
  int sink_hold_at = 2000;
  int stream_phase_ps = 370;
  int watchdog_us = 0;
  real period_ns = 1.0;
  real reset_pulse_ns = RESET_PULSE_NS;
  bit throughput_run = 1'b0;
  bit exact_flags = 1'b0;

  // case contents
  int item_kind[$];
  logic [127:0] item_value[$];
  logic [127:0] expected_value[$];
  logic [127:0] expected_mask[$];
  real reference_re[$];
  real reference_im[$];
  int reference_start[int];
  int frames_expected = -1;
  string about = "";
  longint idle_total = 0;
  string words[$];

  // verdict
  int error_count = 0;
  bit finished = 1'b0;

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL: %s", message);
      $finish;
    end
  endtask

  task automatic report_error(input string message);
    error_count++;
    if (error_count <= MESSAGE_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count == MESSAGE_LIMIT)
      $display("further errors are only counted");
    if (error_count >= ERROR_LIMIT)
      fail($sformatf("%0d errors, stopped", error_count));
  endtask

  function automatic int core_cycles(input real nanoseconds);
    return $rtoi(nanoseconds / period_ns + 0.5);
  endfunction

  // case files

  function automatic string case_file(input string name);
    return {cases_folder, "/", case_name, "/", name};
  endfunction

  function automatic void split_words(input string line);
    int start;
    bit blank;
    start = -1;
    words.delete();
    for (int i = 0; i <= line.len(); i++) begin
      blank = (i == line.len()) || line.getc(i) == " " || line.getc(i) == "\t" || line.getc(i) == "\n" || line.getc(i) == "\r";
      if (blank && start >= 0) begin
        words.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (!blank && start < 0) begin
        start = i;
      end
    end
    // case files open with a comment line naming their generator
    if (words.size() > 0 && words[0].len() >= 2 && words[0].substr(0, 1) == "//")
      words.delete();
  endfunction

  function automatic bit read_beat(input string text, output logic [127:0] value);
    value = '0;
    if (text.len() != 32)
      return 1'b0;
    for (int i = 0; i < 32; i++) begin
      byte digit;
      digit = text.getc(i);
      if (!((digit >= "0" && digit <= "9") || (digit >= "a" && digit <= "f") || (digit >= "A" && digit <= "F")))
        return 1'b0;
    end
    return $sscanf(text, "%h", value) == 1;
  endfunction

  function automatic bit read_count(input string text, output int value);
    value = 0;
    if (text.len() == 0 || text.len() > 9)
      return 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (text.getc(i) < "0" || text.getc(i) > "9")
        return 1'b0;
    value = text.atoi();
    return 1'b1;
  endfunction

  task automatic load_case_description();
    int handle;
    string line;
    int value;
    handle = $fopen(case_file("case.txt"), "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", case_file("case.txt")));
      return;
    end
    while ($fgets(line, handle) > 0) begin
      split_words(line);
      if (words.size() == 0)
        continue;
      if (words[0] == "frames") begin
        if (words.size() != 2 || !read_count(words[1], frames_expected))
          fail($sformatf("case.txt: bad line '%s'", line));
      end else if (words[0] == "snr_frames") begin
        for (int i = 1; i < words.size(); i++) begin
          if (!read_count(words[i], value))
            fail($sformatf("case.txt: bad line '%s'", line));
          reference_start[value] = -1;
        end
      end else if (words[0] == "about") begin
        about = "";
        for (int i = 1; i < words.size(); i++)
          about = i == 1 ? words[i] : {about, " ", words[i]};
      end
    end
    $fclose(handle);
    if (frames_expected < 0)
      fail("case.txt gives no frames line");
  endtask

  task automatic load_input();
    int handle;
    int number;
    int count;
    string line;
    logic [127:0] value;
    handle = $fopen(case_file("input.hex"), "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", case_file("input.hex")));
      return;
    end
    number = 0;
    while ($fgets(line, handle) > 0) begin
      number++;
      split_words(line);
      if (words.size() == 0)
        continue;
      if (words[0].getc(0) != "@") begin
        if (words.size() != 1 || !read_beat(words[0], value))
          fail($sformatf("input.hex line %0d: not a beat", number));
        item_kind.push_back(ITEM_BEAT);
        item_value.push_back(value);
        continue;
      end
      if (words.size() != 2)
        fail($sformatf("input.hex line %0d: bad directive", number));
      if (words[0] == "@reset") begin
        if (words[1] == "core")
          item_kind.push_back(ITEM_RESET_CORE);
        else if (words[1] == "stream")
          item_kind.push_back(ITEM_RESET_STREAM);
        else
          fail($sformatf("input.hex line %0d: unknown reset '%s'", number, words[1]));
        item_value.push_back('0);
        continue;
      end
      if (!read_count(words[1], count))
        fail($sformatf("input.hex line %0d: bad count", number));
      if (words[0] == "@idle") begin
        item_kind.push_back(ITEM_IDLE);
        idle_total += count;
      end else if (words[0] == "@wait_output") begin
        item_kind.push_back(ITEM_WAIT_OUTPUT);
      end else if (words[0] == "@wait_trailers") begin
        item_kind.push_back(ITEM_WAIT_TRAILERS);
      end else begin
        fail($sformatf("input.hex line %0d: unknown directive '%s'", number, words[0]));
      end
      item_value.push_back(128'(count));
    end
    $fclose(handle);

    // a reset carries the next beat through its pulse
    for (int i = 0; i < item_kind.size(); i++)
      if ((item_kind[i] == ITEM_RESET_CORE || item_kind[i] == ITEM_RESET_STREAM)
          && (i + 1 >= item_kind.size() || item_kind[i + 1] != ITEM_BEAT))
        fail("input.hex: a reset directive must be followed by a beat");
  endtask

  task automatic load_expected();
    int handle;
    int number;
    string line;
    logic [127:0] value;
    logic [127:0] mask;
    handle = $fopen(case_file("expected.hex"), "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", case_file("expected.hex")));
      return;
    end
    number = 0;
    while ($fgets(line, handle) > 0) begin
      number++;
      split_words(line);
      if (words.size() == 0)
        continue;
      mask = '1;
      if (words.size() > 2 || !read_beat(words[0], value) || (words.size() == 2 && !read_beat(words[1], mask)))
        fail($sformatf("expected.hex line %0d: not a beat and mask", number));
      expected_value.push_back(value);
      expected_mask.push_back(mask);
    end
    $fclose(handle);
  endtask

  task automatic load_reference();
    int handle;
    int number;
    int frame;
    string line;
    real re;
    real im;
    if (reference_start.size() == 0)
      return;
    handle = $fopen(case_file("reference.txt"), "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", case_file("reference.txt")));
      return;
    end
    number = 0;
    frame = -1;
    while ($fgets(line, handle) > 0) begin
      number++;
      if (line.len() > 5 && line.substr(0, 4) == "frame") begin
        split_words(line);
        if (words.size() != 2 || !read_count(words[1], frame))
          fail($sformatf("reference.txt line %0d: bad frame line", number));
        if (!reference_start.exists(frame))
          fail($sformatf("reference.txt: frame %0d is not in snr_frames", frame));
        reference_start[frame] = reference_re.size();
      end else if ($sscanf(line, "%f %f", re, im) == 2) begin
        if (frame < 0)
          fail($sformatf("reference.txt line %0d: sample before a frame line", number));
        reference_re.push_back(re);
        reference_im.push_back(im);
      end
    end
    $fclose(handle);
    foreach (reference_start[frame_index]) begin
      if (reference_start[frame_index] < 0)
        fail($sformatf("reference.txt has no frame %0d", frame_index));
    end
    if (reference_re.size() != reference_start.size() * FRAME_SAMPLES)
      fail($sformatf("reference.txt holds %0d samples for %0d frames", reference_re.size(), reference_start.size()));
  endtask

  task automatic load_case();
    load_case_description();
    if (finished)
      return;
    load_input();
    if (finished)
      return;
    load_expected();
    if (finished)
      return;
    load_reference();
  endtask

  // clocks and resets

  int reset_requests = 0;
  int reset_releases = 0;
  int reset_kind = ITEM_RESET_CORE;
  bit flags_armed = 1'b0;

  task automatic drive_core_clock();
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  task automatic drive_stream_clock();
    #(stream_phase_ps / 1000.0);
    forever begin
      stream_clk = 1'b1;
      #(STREAM_PERIOD_NS / 2.0);
      stream_clk = 1'b0;
      #(STREAM_PERIOD_NS / 2.0);
    end
  endtask

  // Resets are asserted and released 0.3 stream periods after a stream edge, so that they
  // never meet a stream edge and the port checks know which edges fall inside the pulse.
  task automatic drive_resets();
    #0.1;
    core_rst_n = 1'b0;
    stream_rst_n = 1'b0;
    #(reset_pulse_ns);
    @(posedge stream_clk);
    #(0.3 * STREAM_PERIOD_NS);
    core_rst_n = 1'b1;
    stream_rst_n = 1'b1;
    flags_armed = 1'b1;

    forever begin
      wait (reset_requests != reset_releases);
      #(0.3 * STREAM_PERIOD_NS);
      if (reset_kind == ITEM_RESET_CORE)
        core_rst_n = 1'b0;
      else
        stream_rst_n = 1'b0;
      #(reset_pulse_ns);
      core_rst_n = 1'b1;
      stream_rst_n = 1'b1;
      reset_releases++;
    end
  endtask

  // stream side state

  bit input_moves;
  bit output_moves;
  bit port_closed;
  bit reset_near;
  bit resets_before = 1'b0;
  int stream_release_edges = 0;
  int core_release_edges = 0;
  int core_reset_edges = 0;
  int reset_epoch = 0;
  int resets_applied = 0;
  longint stall_events = 0;
  real last_progress = 0.0;

  // input packets
  bit input_expect_header = 1'b1;
  int input_remaining = 0;
  bit ready_must_fall = 1'b0;
  int unknown_packets = 0;
  int frames_admitted = 0;
  real last_admit_time = -1.0;
  int last_admit_epoch = -1;
  real admitted_time[$];
  int admitted_number[$];
  longint admitted_mark[$];

  // output packets
  int output_beats = 0;
  int output_position = 0;
  int packets_started = 0;
  int trailers = 0;
  int complete_trailers = 0;
  bit held_pending = 1'b0;
  logic [127:0] held_data = '0;
  int packet_index = 0;
  real packet_header_time = 0.0;
  bit packet_matched = 1'b0;
  real packet_admit_time = 0.0;
  longint packet_admit_mark = 0;
  bit packet_has_reference = 1'b0;
  real signal_power = 0.0;
  real error_power = 0.0;
  int previous_clean_packet = -1;
  real previous_clean_header_time = 0.0;

  // figures
  int frame_cycles_worst = -1;
  int latency_worst = -1;
  real snr_worst = 1.0e9;
  int snr_frames_measured = 0;

  // flags
  int done_pulses = 0;
  int error_pulses = 0;
  bit done_before = 1'b0;
  bit error_before = 1'b0;

  // source and sink
  int item_index = 0;
  bit source_presented = 1'b0;
  bit source_done = 1'b0;
  int idle_left = -1;
  bit reset_follows = 1'b0;
  int reset_low_edges = 0;
  bit wait_reset_end = 1'b0;
  bit sink_directive_hold = 1'b0;
  bit hold_ends_at_directive = 1'b0;
  bit hold_ends_at_reset = 1'b0;
  bit long_hold_started = 1'b0;
  int long_hold_left = 0;
  bit next_valid = 1'b0;
  logic [127:0] next_data = '0;
  bit next_ready = 1'b0;
  bit run_complete = 1'b0;
  real settle_until = 0.0;

  function automatic bit reset_busy();
    return reset_requests != reset_releases;
  endfunction

  // reset views at the ports

  // A core reset reaches the stream side through a two-flop synchronizer, so the ports may
  // still move on the first two stream edges after core_rst_n falls. Both ports must be
  // closed from then on, and on the first two edges after either reset is released.
  task automatic watch_reset_views();
    bit reset_now;
    port_closed = 1'b0;
    if (!stream_rst_n) begin
      port_closed = 1'b1;
      stream_release_edges = 2;
    end else if (stream_release_edges > 0) begin
      port_closed = 1'b1;
      stream_release_edges--;
    end
    if (!core_rst_n) begin
      core_reset_edges++;
      if (core_reset_edges > 2)
        port_closed = 1'b1;
      core_release_edges = 2;
    end else begin
      core_reset_edges = 0;
      if (core_release_edges > 0) begin
        port_closed = 1'b1;
        core_release_edges--;
      end
    end

    if (port_closed && in_ready)
      report_error("in_ready is high while a reset is asserted or being seen");
    if (port_closed && out_valid)
      report_error("out_valid is high while a reset is asserted or being seen");

    reset_now = !stream_rst_n || !core_rst_n;
    reset_near = reset_now || port_closed;
    if (reset_now && !resets_before) begin
      reset_epoch++;
      stall_events++;
      if (flags_armed)
        resets_applied++;
    end
    if (!reset_now && resets_before) begin
      admitted_time.delete();
      admitted_number.delete();
      admitted_mark.delete();
    end
    resets_before = reset_now;

    // a stream reset restarts both streams at a packet boundary
    if (!stream_rst_n) begin
      input_expect_header = 1'b1;
      input_remaining = 0;
      ready_must_fall = 1'b0;
      output_position = 0;
    end
  endtask

  task automatic watch_output_hold();
    if (held_pending && !reset_near) begin
      if (!out_valid)
        report_error("out_valid fell while a beat was waiting");
      else if (out_data != held_data)
        report_error("out_data changed while a beat was waiting");
    end
    held_pending = out_valid && !out_ready && !reset_near;
    held_data = out_data;
  endtask

  // input transfers

  task automatic admit_frame(input int number);
    int spacing;
    if (last_admit_time >= 0.0 && last_admit_epoch == reset_epoch) begin
      spacing = core_cycles($realtime - last_admit_time);
      if (spacing < FRAME_PERIOD - ADMIT_CYCLES - 16)
        report_error($sformatf("frame header %0d accepted %0d core cycles after the previous one, inside one admission", number, spacing));
    end
    last_admit_time = $realtime;
    last_admit_epoch = reset_epoch;
    frames_admitted++;
    admitted_time.push_back($realtime);
    admitted_number.push_back(number);
    admitted_mark.push_back(stall_events);
  endtask

  task automatic take_input_beat();
    logic [7:0] kind;
    int length;
    last_progress = $realtime;
    if (input_expect_header) begin
      kind = in_data[127:120];
      length = int'(in_data[111:96]);
      if (kind == TYPE_FRAME && length == FRAME_BEATS)
        admit_frame(int'(in_data[95:80]));
      else if (!(kind == TYPE_CONFIG && length == CONFIG_BEATS))
        unknown_packets++;
      input_remaining = length;
      input_expect_header = length == 0;
    end else begin
      input_remaining--;
      input_expect_header = input_remaining == 0;
    end
    ready_must_fall = input_expect_header;
  endtask

  // output transfers

  task automatic start_packet();
    int number;
    if (out_data[127:120] != TYPE_OUTPUT || int'(out_data[111:96]) != OUTPUT_LENGTH)
      report_error($sformatf("output packet %0d: header type %h length %0d", packets_started, out_data[127:120], out_data[111:96]));
    if (out_data[119:112] != '0 || out_data[79:72] != '0 || out_data[63:32] != '0)
      report_error($sformatf("output packet %0d: reserved header bits set: %h", packets_started, out_data));
    packet_index = packets_started;
    packets_started++;
    packet_header_time = $realtime;

    // every output frame answers exactly one accepted frame header
    number = int'(out_data[95:80]);
    packet_matched = 1'b0;
    while (admitted_number.size() > 0 && !packet_matched) begin
      if (admitted_number[0] == number) begin
        packet_matched = 1'b1;
        packet_admit_time = admitted_time[0];
        packet_admit_mark = admitted_mark[0];
      end else begin
        report_error($sformatf("frame %0d was accepted but frame %0d came out first", admitted_number[0], number));
      end
      void'(admitted_time.pop_front());
      void'(admitted_number.pop_front());
      void'(admitted_mark.pop_front());
    end
    if (!packet_matched)
      report_error($sformatf("output packet %0d carries frame %0d, which no accepted header announced", packet_index, number));

    packet_has_reference = reference_start.exists(packet_index);
    signal_power = 0.0;
    error_power = 0.0;
  endtask

  task automatic take_samples();
    int base;
    real re;
    real im;
    real wanted_re;
    real wanted_im;
    base = reference_start[packet_index] + 4 * (output_position - 1);
    for (int s = 0; s < 4; s++) begin
      re = $itor($signed(out_data[32 * s + 16 +: 16]));
      im = $itor($signed(out_data[32 * s +: 16]));
      wanted_re = reference_re[base + s];
      wanted_im = reference_im[base + s];
      signal_power += wanted_re * wanted_re + wanted_im * wanted_im;
      error_power += (re - wanted_re) * (re - wanted_re) + (im - wanted_im) * (im - wanted_im);
    end
  endtask

  task automatic finish_snr();
    real snr;
    if (error_power == 0.0)
      snr = 999.0;
    else if (signal_power == 0.0)
      snr = -999.0;
    else
      snr = 10.0 * $log10(signal_power / error_power);
    $display("output packet %0d: SNR %0.2f dB", packet_index, snr);
    snr_frames_measured++;
    if (snr < snr_worst)
      snr_worst = snr;
    if (snr < SNR_GOAL_DB)
      report_error($sformatf("output packet %0d: SNR %0.2f dB is below %0.1f dB", packet_index, snr, SNR_GOAL_DB));
  endtask

  task automatic end_packet();
    int pass_cycles[4];
    bit clean;
    int latency;
    int interval;
    string remark;
    trailers++;
    clean = 1'b0;
    if (out_data[1:0] == 2'b01) begin
      complete_trailers++;
      if (out_data[127:112] != '0 || out_data[47:29] != '0 || out_data[7:3] != '0)
        report_error($sformatf("output packet %0d: reserved trailer bits set: %h", packet_index, out_data));
      if (done_pulses < complete_trailers)
        report_error($sformatf("output packet %0d: trailer left before its flag_done pulse", packet_index));

      // pass lengths, exact unless an input or output stall reached this frame
      clean = packet_matched && stall_events == packet_admit_mark;
      for (int p = 0; p < 4; p++)
        pass_cycles[p] = int'(out_data[48 + 16 * p +: 16]);
      for (int p = 1; p < 4; p++)
        if (pass_cycles[p] != PASS_PERIOD)
          report_error($sformatf("output packet %0d: pass %0d took %0d cycles, not %0d", packet_index, p + 1, pass_cycles[p], PASS_PERIOD));
      if (clean && pass_cycles[0] != PASS_PERIOD)
        report_error($sformatf("output packet %0d: pass 1 took %0d cycles without a stall, not %0d", packet_index, pass_cycles[0], PASS_PERIOD));
      if (pass_cycles[0] < PASS_PERIOD)
        report_error($sformatf("output packet %0d: pass 1 took %0d cycles, under %0d", packet_index, pass_cycles[0], PASS_PERIOD));

      latency = packet_matched ? core_cycles($realtime - packet_admit_time) : -1;
      remark = clean ? "" : " after a stall or reset";
      $display("output packet %0d: passes %0d %0d %0d %0d, latency %0d core cycles%s", packet_index, pass_cycles[0], pass_cycles[1],
               pass_cycles[2], pass_cycles[3], latency, remark);
      if (clean) begin
        if (latency > latency_worst)
          latency_worst = latency;
        if (latency > LATENCY_GOAL)
          report_error($sformatf("output packet %0d: latency %0d core cycles is over %0d", packet_index, latency, LATENCY_GOAL));
        if (previous_clean_packet >= 0 && previous_clean_packet == packet_index - 1) begin
          interval = core_cycles(packet_header_time - previous_clean_header_time);
          if (interval > frame_cycles_worst)
            frame_cycles_worst = interval;
          if (throughput_run && (interval < FRAME_PERIOD - FRAME_JITTER || interval > FRAME_PERIOD + FRAME_SLACK))
            report_error($sformatf("output packets %0d and %0d: headers %0d core cycles apart, not %0d", packet_index - 1, packet_index,
                                   interval, FRAME_PERIOD));
        end
      end

      if (packet_has_reference)
        finish_snr();
    end else if (out_data[1:0] == 2'b10) begin
      if (out_data[127:2] != '0)
        report_error($sformatf("output packet %0d: aborted trailer has fields set: %h", packet_index, out_data));
      if (packet_has_reference)
        report_error($sformatf("output packet %0d: aborted, so its SNR cannot be measured", packet_index));
    end else begin
      report_error($sformatf("output packet %0d: trailer status %b", packet_index, out_data[1:0]));
    end
    previous_clean_packet = clean ? packet_index : -1;
    previous_clean_header_time = packet_header_time;
  endtask

  task automatic take_output_beat();
    int index;
    last_progress = $realtime;
    index = output_beats;
    output_beats++;
    if (index >= expected_value.size())
      report_error($sformatf("output beat %0d is beyond the %0d expected: %h", index, expected_value.size(), out_data));
    else if (((out_data ^ expected_value[index]) & expected_mask[index]) != '0)
      report_error($sformatf("output beat %0d (packet %0d, position %0d): got %h, expected %h mask %h", index,
                             output_position == 0 ? packets_started : packet_index, output_position, out_data, expected_value[index], expected_mask[index]));

    if (output_position == 0)
      start_packet();
    else if (output_position <= FRAME_BEATS && packet_has_reference)
      take_samples();
    if (output_position == OUTPUT_LENGTH) begin
      end_packet();
      output_position = 0;
    end else begin
      output_position++;
    end
  endtask

  // source

  task automatic end_directive_hold();
    if (hold_ends_at_directive) begin
      sink_directive_hold = 1'b0;
      hold_ends_at_directive = 1'b0;
    end
  endtask

  task automatic step_source();
    bit waiting;
    if (source_presented && input_moves) begin
      source_presented = 1'b0;
      item_index++;
      if (reset_follows) begin
        reset_follows = 1'b0;
        wait_reset_end = 1'b1;
      end
    end

    // A core reset closes the ports only from the third stream edge after it is asserted, so
    // the beat that it carries is raised there to keep it from moving before the release.
    if (reset_follows && reset_busy() && (!core_rst_n || !stream_rst_n))
      reset_low_edges++;

    waiting = source_presented;
    while (!waiting) begin
      if (reset_follows && reset_low_edges < 2) begin
        next_valid = 1'b0;
        waiting = 1'b1;
      end else if (wait_reset_end && reset_busy()) begin
        next_valid = 1'b0;
        waiting = 1'b1;
      end else if (item_index >= item_kind.size()) begin
        wait_reset_end = 1'b0;
        next_valid = 1'b0;
        source_done = 1'b1;
        waiting = 1'b1;
      end else begin
        wait_reset_end = 1'b0;
        case (item_kind[item_index])
          ITEM_BEAT: begin
            if (!reset_follows && source_stall > 0 && $urandom_range(99) < source_stall) begin
              next_valid = 1'b0;
            end else begin
              next_valid = 1'b1;
              next_data = item_value[item_index];
              source_presented = 1'b1;
            end
            waiting = 1'b1;
          end
          ITEM_IDLE: begin
            if (idle_left < 0)
              idle_left = int'(item_value[item_index]);
            if (idle_left > 0) begin
              idle_left--;
              next_valid = 1'b0;
              last_progress = $realtime;
              waiting = 1'b1;
            end else begin
              idle_left = -1;
              item_index++;
              end_directive_hold();
            end
          end
          ITEM_WAIT_OUTPUT: begin
            end_directive_hold();
            if (output_beats >= int'(item_value[item_index])) begin
              item_index++;
              sink_directive_hold = 1'b1;
              hold_ends_at_directive = 1'b1;
            end else begin
              next_valid = 1'b0;
              waiting = 1'b1;
            end
          end
          ITEM_WAIT_TRAILERS: begin
            end_directive_hold();
            if (trailers >= int'(item_value[item_index])) begin
              item_index++;
            end else begin
              next_valid = 1'b0;
              waiting = 1'b1;
            end
          end
          default: begin
            if (hold_ends_at_directive) begin
              hold_ends_at_directive = 1'b0;
              hold_ends_at_reset = 1'b1;
            end
            reset_kind = item_kind[item_index];
            reset_requests++;
            reset_follows = 1'b1;
            reset_low_edges = 0;
            item_index++;
          end
        endcase
      end
    end
  endtask

  // sink

  task automatic step_sink();
    bit hold;
    if (hold_ends_at_reset && !reset_busy()) begin
      hold_ends_at_reset = 1'b0;
      sink_directive_hold = 1'b0;
    end
    if (sink_hold > 0 && !long_hold_started && output_beats >= sink_hold_at) begin
      long_hold_started = 1'b1;
      long_hold_left = sink_hold;
      $display("sink holds out_ready low for %0d stream cycles after output beat %0d", sink_hold, output_beats);
    end
    hold = sink_directive_hold;
    if (long_hold_left > 0) begin
      long_hold_left--;
      hold = 1'b1;
      last_progress = $realtime;
    end
    next_ready = !hold && !(sink_stall > 0 && $urandom_range(99) < sink_stall);
  endtask

  always @(posedge stream_clk) begin
    input_moves = in_valid && in_ready;
    output_moves = out_valid && out_ready;
    if (ready_must_fall && in_ready)
      report_error("in_ready is high in the cycle after the last beat of a packet");
    ready_must_fall = 1'b0;

    // stalls that may lengthen pass 1 and the latency of frames in flight
    if (!input_expect_header && !in_valid)
      stall_events++;
    if (!out_ready)
      stall_events++;

    watch_reset_views();
    watch_output_hold();
    if (input_moves)
      take_input_beat();
    if (output_moves)
      take_output_beat();

    step_source();
    step_sink();
    in_valid <= next_valid;
    in_data <= next_data;
    out_ready <= next_ready;

    if (!run_complete && source_done && !reset_busy() && output_beats >= expected_value.size() && output_position == 0) begin
      run_complete = 1'b1;
      settle_until = $realtime + SETTLE_CYCLES * period_ns;
    end
  end

  // flags

  always @(posedge core_clk) begin
    if (flags_armed && core_rst_n) begin
      if (flag_done && done_before)
        report_error("flag_done is high for more than one core cycle");
      if (flag_error && error_before)
        report_error("flag_error is high for more than one core cycle");
      if (flag_done && !done_before)
        done_pulses++;
      if (flag_error && !error_before)
        error_pulses++;
    end
    done_before = flag_done;
    error_before = flag_error;
  end

  // verdict

  task automatic finish_run();
    if (packets_started != frames_expected)
      report_error($sformatf("%0d output packets, case.txt expects %0d", packets_started, frames_expected));
    if (output_beats != expected_value.size())
      report_error($sformatf("%0d output beats, expected.hex holds %0d", output_beats, expected_value.size()));
    // a reset may empty a FIFO after flag_done, or before the parser saw an unknown header
    if (resets_applied == 0 ? done_pulses != complete_trailers : done_pulses < complete_trailers)
      report_error($sformatf("%0d flag_done pulses for %0d complete trailers", done_pulses, complete_trailers));
    if (resets_applied == 0 ? error_pulses != unknown_packets : error_pulses > unknown_packets)
      report_error($sformatf("%0d flag_error pulses for %0d unknown packets", error_pulses, unknown_packets));
    if (snr_frames_measured != reference_start.size())
      report_error($sformatf("%0d of the %0d SNR frames were measured", snr_frames_measured, reference_start.size()));

    // resets that cut a frame in mid-pass must neither pulse a flag nor leave one out
    if (exact_flags && done_pulses != complete_trailers)
      report_error($sformatf("%0d flag_done pulses for %0d complete trailers, exactly one each expected", done_pulses, complete_trailers));
    if (exact_flags && error_pulses != unknown_packets)
      report_error($sformatf("%0d flag_error pulses for %0d unknown packets, exactly one each expected", error_pulses, unknown_packets));
    if (exact_flags && complete_trailers != frames_expected)
      report_error($sformatf("%0d complete trailers, case.txt expects %0d", complete_trailers, frames_expected));

    if (throughput_run) begin
      if (frame_cycles_worst < 0)
        report_error("no two consecutive output frames came without a stall, so the frame period is not measured");
      else if (frame_cycles_worst > FRAME_CYCLES_GOAL)
        report_error($sformatf("frame period %0d core cycles is over %0d", frame_cycles_worst, FRAME_CYCLES_GOAL));
      if (frame_cycles_worst >= 0)
        $display("FIGURE frame_cycles %0d", frame_cycles_worst);
    end
    if (latency_worst >= 0)
      $display("FIGURE latency_cycles %0d", latency_worst);
    if (snr_frames_measured > 0)
      $display("FIGURE snr_db %0.2f", snr_worst);

    $display("case %s: %0d input frames accepted, %0d output packets (%0d complete), %0d output beats, %0d unknown packets, %0d resets",
             case_name, frames_admitted, packets_started, complete_trailers, output_beats, unknown_packets, resets_applied);
    if (error_count > 0) begin
      fail($sformatf("%0d errors", error_count));
    end else begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  task automatic supervise();
    real time_limit_ns;
    real progress_limit_ns;
    longint budget_cycles;
    budget_cycles = longint'(frames_expected + 2) * 100000 + longint'($rtoi((idle_total + sink_hold) * STREAM_PERIOD_NS / period_ns));
    if (source_stall > 0 || sink_stall > 0)
      budget_cycles = budget_cycles * 2;
    time_limit_ns = watchdog_us > 0 ? watchdog_us * 1000.0 : budget_cycles * period_ns;
    progress_limit_ns = PROGRESS_LIMIT_CYCLES * period_ns;
    forever begin
      #(SETTLE_CYCLES * period_ns);
      if (run_complete && $realtime >= settle_until)
        finish_run();
      if ($realtime - last_progress > progress_limit_ns)
        fail($sformatf("watchdog: no transfer for %0d core cycles, %0d of %0d input items played, %0d of %0d output beats",
                       PROGRESS_LIMIT_CYCLES, item_index, item_kind.size(), output_beats, expected_value.size()));
      if ($realtime > time_limit_ns)
        fail($sformatf("watchdog: time out after %0.0f ns, %0d of %0d input items played, %0d of %0d output beats",
                       time_limit_ns, item_index, item_kind.size(), output_beats, expected_value.size()));
    end
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("src_stall=%d", source_stall));
    void'($value$plusargs("sink_stall=%d", sink_stall));
    void'($value$plusargs("sink_hold=%d", sink_hold));
    void'($value$plusargs("sink_hold_at=%d", sink_hold_at));
    void'($value$plusargs("stream_phase_ps=%d", stream_phase_ps));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("period_ns=%f", period_ns));
    throughput_run = case_name == "workload" || $test$plusargs("throughput");
    exact_flags = case_name == "reset_queue" || $test$plusargs("exact_flags");
    void'($urandom(seed));

    // The pulse covers 20 ns, 20 core cycles and 8 stream cycles, whichever is longest.
    if (20.0 * period_ns > reset_pulse_ns)
      reset_pulse_ns = 20.0 * period_ns;
    if (8.0 * STREAM_PERIOD_NS > reset_pulse_ns)
      reset_pulse_ns = 8.0 * STREAM_PERIOD_NS;
    if (period_ns <= 0.0 || source_stall < 0 || source_stall > 95 || sink_stall < 0 || sink_stall > 95 || stream_phase_ps <= 0)
      fail("bad run options");

    load_case();
    if (!finished) begin
      $display("case %s: %s", case_name, about);
      $display("%0d input items, %0d output beats to compare, %0d output packets, %0d SNR frames, core period %0.3f ns, stream phase %0d ps, seed %0d",
               item_kind.size(), expected_value.size(), frames_expected, reference_start.size(), period_ns, stream_phase_ps, seed);
      fork
        drive_core_clock();
        drive_stream_clock();
        drive_resets();
        supervise();
      join_none
    end
  end

endmodule
