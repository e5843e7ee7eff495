module addr_gen
  import fpe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      rd_start,
  input  logic [1:0]                rd_kind,
  input  logic                      rd_line_go,
  output logic                      rd_req,
  output logic [3:0]                rd_bank,
  output logic [7:0]                rd_addr,
  output logic [1:0]                rd_slot,

  input  logic                      wr_start,
  input  logic                      wr_dir,
  input  logic                      st_valid,
  input  logic [2*SAMPLE_WIDTH-1:0] st_data,
  output logic                      pair_valid,
  output logic [3:0]                pair_bank,
  output logic [7:0]                pair_addr,
  output logic [3:0]                pair_slot_en,
  output logic [127:0]              pair_data
);

  localparam int SW = 2 * SAMPLE_WIDTH;

  // rd_kind codes, 0 is the drain and 3 is pass 4
  localparam logic [1:0] KIND_PASS2 = 2'd1;
  localparam logic [1:0] KIND_PASS3 = 2'd2;

  localparam logic DIR_ROW = 1'b0;
  localparam logic DIR_COLUMN = 1'b1;

  logic       read_by_column;
  logic [6:0] read_line;
  logic [6:0] read_position;

  logic       kind_by_column;
  logic       by_column;
  logic [6:0] line_index;
  logic       read_issue;
  logic [6:0] read_row;
  logic [6:0] read_column;

  logic        store_by_column;
  logic [13:0] store_count;
  logic [SW-1:0] even_sample;

  logic        store_by_column_now;
  logic [13:0] count_now;
  logic [6:0]  store_line;
  logic [5:0]  frequency;
  logic        pair_ready;

  // Bits [5:4] of the word are folded into bank[3:2]. The four pairs of a line that share
  // k[3:0] then go to four banks, which keeps the pair queue short when the drain waits.
  function automatic logic [3:0] word_bank(input logic [5:0] a, input logic [5:0] b);
    return a[3:0] ^ b[3:0] ^ {a[5:4] ^ b[5:4], 2'b00};
  endfunction

  // read line and position
  assign kind_by_column = (rd_kind == KIND_PASS2) || (rd_kind == KIND_PASS3);
  assign by_column = rd_start ? kind_by_column : read_by_column;
  assign line_index = rd_start ? 7'd0 : read_line;
  assign read_issue = rd_line_go || (read_position != 7'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_by_column <= DIR_ROW;
      read_line <= 7'd0;
      read_position <= 7'd0;
    end else begin
      read_by_column <= by_column;
      if (read_issue) begin
        read_position <= read_position + 7'd1;
      end
      if (read_issue && read_position == 7'd127) begin
        read_line <= line_index + 7'd1;
      end else begin
        read_line <= line_index;
      end
    end
  end

  // read address
  assign read_row = by_column ? read_position : line_index;
  assign read_column = by_column ? line_index : read_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req <= 1'b0;
    end else begin
      rd_req <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    rd_bank <= word_bank(read_row[5:0], read_column[5:0]);
    rd_addr <= {read_row[5:0], read_column[5:4]};
    rd_slot <= {read_row[6], read_column[6]};
  end

  // store count
  assign store_by_column_now = wr_start ? wr_dir : store_by_column;
  assign count_now = wr_start ? 14'd0 : store_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_by_column <= DIR_ROW;
      store_count <= 14'd0;
    end else begin
      store_by_column <= store_by_column_now;
      if (st_valid) begin
        store_count <= count_now + 14'd1;
      end else begin
        store_count <= count_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (st_valid && !count_now[0]) begin
      even_sample <= st_data;
    end
  end

  // pair of positions 2m and 2m+1, frequencies k and k+64 with k = bitrev7(2m)
  assign store_line = count_now[13:7];
  assign frequency = {count_now[1], count_now[2], count_now[3], count_now[4], count_now[5], count_now[6]};
  assign pair_ready = st_valid && count_now[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= pair_ready;
    end
  end

  always_ff @(posedge clk) begin
    pair_bank <= word_bank(store_line[5:0], frequency);
    if (store_by_column_now == DIR_COLUMN) begin
      pair_addr <= {frequency, store_line[5:4]};
      pair_slot_en <= store_line[6] ? 4'b1010 : 4'b0101;
      pair_data <= {st_data, st_data, even_sample, even_sample};
    end else begin
      pair_addr <= {store_line[5:0], frequency[5:4]};
      pair_slot_en <= store_line[6] ? 4'b1100 : 4'b0011;
      pair_data <= {st_data, even_sample, st_data, even_sample};
    end
  end

  // line starts only between lines
  assert property (@(posedge clk) disable iff (rst) !((rd_line_go || rd_start) && read_position != 7'd0));

endmodule
