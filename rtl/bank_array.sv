module bank_array
  import fpe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_en,

  input  logic                      rd_req,
  input  logic [3:0]                rd_bank,
  input  logic [7:0]                rd_addr,
  input  logic [1:0]                rd_slot,
  output logic                      rd_valid,
  output logic [2*SAMPLE_WIDTH-1:0] rd_data,

  input  logic                      pair_valid,
  input  logic [3:0]                pair_bank,
  input  logic [7:0]                pair_addr,
  input  logic [3:0]                pair_slot_en,
  input  logic [127:0]              pair_data,

  output logic                      queue_empty,
  output logic [3:0]                queue_occupancy
);

  localparam int SW = 2 * SAMPLE_WIDTH;
  localparam int BANKS = 16;

  logic        request_valid;
  logic [3:0]  request_bank;
  logic [7:0]  request_addr;
  logic [1:0]  request_slot;

  logic [BANKS-1:0] read_select;
  logic [7:0]       read_addr;
  logic [1:0]       read_slot;
  logic             read_valid;

  logic [BANKS-1:0] output_select;
  logic [1:0]       output_slot;
  logic             output_valid;

  logic [BANKS-1:0] fetch_select;
  logic [7:0]       fetch_addr;
  logic [BANKS-1:0] merge_select;
  logic [7:0]       merge_addr;
  logic [3:0]       merge_slot_en;
  logic [127:0]     merge_data;

  logic [SW-1:0] bank_sample [BANKS];
  logic [SW-1:0] hub_sample;
  logic          data_gclk;

  // request stage
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= rd_req;
    end
  end

  always_ff @(posedge clk) begin
    request_bank <= rd_bank;
    request_addr <= rd_addr;
    request_slot <= rd_slot;
  end

  // macro read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_select <= '0;
    end else begin
      read_valid <= request_valid;
      read_select <= {BANKS{request_valid}} & (BANKS'(1) << request_bank);
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= request_addr;
    read_slot <= request_slot;
  end

  // select stage
  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      output_select <= '0;
    end else begin
      output_valid <= read_valid;
      output_select <= read_select;
    end
  end

  always_ff @(posedge clk) begin
    output_slot <= read_slot;
  end

  // pair write engine
  // The request stage gives the reads of the next macro cycle and the ports those of the cycle
  // after, which is what the issue decision needs one cycle before the fetch.
  bank_write_queue u_queue (
    .clk             (clk),
    .rst             (rst),
    .test_en         (test_en),
    .pair_valid      (pair_valid),
    .pair_bank       (pair_bank),
    .pair_addr       (pair_addr),
    .pair_slot_en    (pair_slot_en),
    .pair_data       (pair_data),
    .near_read_valid (request_valid),
    .near_read_bank  (request_bank),
    .far_read_valid  (rd_req),
    .far_read_bank   (rd_bank),
    .fetch_select    (fetch_select),
    .fetch_addr      (fetch_addr),
    .merge_select    (merge_select),
    .merge_addr      (merge_addr),
    .merge_slot_en   (merge_slot_en),
    .merge_data      (merge_data),
    .queue_empty     (queue_empty),
    .queue_occupancy (queue_occupancy)
  );

  // banks
  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    logic         macro_ce;
    logic         macro_we;
    logic [7:0]   macro_addr;
    logic [127:0] macro_wdata;
    logic [127:0] macro_rdata;

    bank_slice u_slice (
      .read_enable   (read_select[i]),
      .read_addr     (read_addr),
      .fetch_enable  (fetch_select[i]),
      .fetch_addr    (fetch_addr),
      .merge_enable  (merge_select[i]),
      .merge_addr    (merge_addr),
      .merge_slot_en (merge_slot_en),
      .merge_data    (merge_data),
      .output_enable (output_select[i]),
      .output_slot   (output_slot),
      .macro_rdata   (macro_rdata),
      .macro_ce      (macro_ce),
      .macro_we      (macro_we),
      .macro_addr    (macro_addr),
      .macro_wdata   (macro_wdata),
      .sample        (bank_sample[i])
    );

    bank_256x128 u_bank (
      .clk   (clk),
      .ce    (macro_ce),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata (macro_wdata),
      .rdata (macro_rdata)
    );
  end

  // hub select
  always_comb begin
    hub_sample = '0;
    for (int i = 0; i < BANKS; i++) begin
      hub_sample = hub_sample | bank_sample[i];
    end
  end

  // read register
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= output_valid;
    end
  end

  clock_gate u_data_gate (
    .clk     (clk),
    .en      (output_valid || rst),
    .test_en (test_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    rd_data <= hub_sample;
  end

  // one access per bank and cycle
  assert property (@(posedge clk) disable iff (rst)
    ((read_select & fetch_select) | (read_select & merge_select) | (fetch_select & merge_select)) == '0);

endmodule
