module bank_write_queue
  import fpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         pair_valid,
  input  logic [3:0]   pair_bank,
  input  logic [7:0]   pair_addr,
  input  logic [3:0]   pair_slot_en,
  input  logic [127:0] pair_data,

  input  logic         near_read_valid,
  input  logic [3:0]   near_read_bank,
  input  logic         far_read_valid,
  input  logic [3:0]   far_read_bank,

  output logic [15:0]  fetch_select,
  output logic [7:0]   fetch_addr,
  output logic [15:0]  merge_select,
  output logic [7:0]   merge_addr,
  output logic [3:0]   merge_slot_en,
  output logic [127:0] merge_data,

  output logic         queue_empty,
  output logic [3:0]   queue_occupancy
);

  localparam int SW = 2 * SAMPLE_WIDTH;
  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = 4 + 8 + 4 + 2 * SW;

  logic [SW-1:0] pair_low;
  logic [SW-1:0] pair_high;

  logic [ENTRY_BITS-1:0] pair_entry;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [ENTRY_BITS-1:0] head_entry;

  logic [2:0] tail;
  logic [2:0] head;
  logic [3:0] count;

  logic [3:0] head_bank;
  logic       bank_busy;
  logic       issue;

  logic          fetch_valid;
  logic [3:0]    fetch_bank;
  logic [3:0]    fetch_slot_en;
  logic [SW-1:0] fetch_low;
  logic [SW-1:0] fetch_high;
  logic          fetch_gclk;

  logic          merge_valid;
  logic          merge_gclk;

  // two new samples of the pair, lower slot first
  always_comb begin
    if (pair_slot_en[0]) begin
      pair_low = pair_data[SW-1:0];
    end else if (pair_slot_en[1]) begin
      pair_low = pair_data[2*SW-1:SW];
    end else begin
      pair_low = pair_data[3*SW-1:2*SW];
    end
  end

  always_comb begin
    if (pair_slot_en[3]) begin
      pair_high = pair_data[4*SW-1:3*SW];
    end else if (pair_slot_en[2]) begin
      pair_high = pair_data[3*SW-1:2*SW];
    end else begin
      pair_high = pair_data[2*SW-1:SW];
    end
  end

  // queue entries
  assign pair_entry = {pair_bank, pair_addr, pair_slot_en, pair_high, pair_low};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_load;
    logic                  entry_gclk;
    logic [ENTRY_BITS-1:0] entry_q;

    assign entry_load = (pair_valid && tail == 3'(i)) || rst;

    clock_gate u_gate (
      .clk     (clk),
      .en      (entry_load),
      .test_en (test_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry_q <= pair_entry;
    end

    assign entry[i] = entry_q;
  end

  // issue decision
  // The head is issued in this cycle to read its word in the next one and write it in the one
  // after, so its bank must be free of pass reads in both and must not be written by the pair
  // fetched now.
  assign head_entry = entry[head];
  assign head_bank = head_entry[ENTRY_BITS-1 -: 4];

  assign bank_busy = (near_read_valid && near_read_bank == head_bank)
                  || (far_read_valid && far_read_bank == head_bank)
                  || (fetch_valid && fetch_bank == head_bank);

  assign issue = (count != 4'd0) && !bank_busy;

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= 3'd0;
      head <= 3'd0;
      count <= 4'd0;
    end else begin
      if (pair_valid) begin
        tail <= tail + 3'd1;
      end
      if (issue) begin
        head <= head + 3'd1;
      end
      count <= count + {3'd0, pair_valid} - {3'd0, issue};
    end
  end

  // fetch stage
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_select <= 16'd0;
    end else begin
      fetch_valid <= issue;
      fetch_select <= {16{issue}} & (16'd1 << head_bank);
    end
  end

  clock_gate u_fetch_gate (
    .clk     (clk),
    .en      (issue || rst),
    .test_en (test_en),
    .gclk    (fetch_gclk)
  );

  always_ff @(posedge fetch_gclk) begin
    {fetch_bank, fetch_addr, fetch_slot_en, fetch_high, fetch_low} <= head_entry;
  end

  // merge stage
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
      merge_select <= 16'd0;
    end else begin
      merge_valid <= fetch_valid;
      merge_select <= fetch_select;
    end
  end

  clock_gate u_merge_gate (
    .clk     (clk),
    .en      (fetch_valid || rst),
    .test_en (test_en),
    .gclk    (merge_gclk)
  );

  // a slot takes the high sample when an enabled slot lies below it
  always_ff @(posedge merge_gclk) begin
    merge_addr <= fetch_addr;
    merge_slot_en <= fetch_slot_en;
    merge_data[SW-1:0] <= fetch_low;
    merge_data[2*SW-1:SW] <= fetch_slot_en[0] ? fetch_high : fetch_low;
    merge_data[3*SW-1:2*SW] <= (fetch_slot_en[0] || fetch_slot_en[1]) ? fetch_high : fetch_low;
    merge_data[4*SW-1:3*SW] <= fetch_high;
  end

  // status
  assign queue_occupancy = count;
  assign queue_empty = (count == 4'd0) && !fetch_valid && !merge_valid;

  // overflow
  assert property (@(posedge clk) disable iff (rst) !(pair_valid && count == 4'(DEPTH)));

endmodule
