module stream_tx
  import fpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         core_rst_seen,

  output logic         fifo_rd_en,
  input  logic [127:0] fifo_rd_data,
  input  logic [6:0]   fifo_rd_avail,

  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready
);

  localparam logic [127:0] ABORTED_TRAILER = 128'h2;

  logic         out_valid_q;
  logic [127:0] out_data_q;
  logic         pending_q;
  logic [127:0] buffer_q [2];
  logic         write_slot_q;
  logic         read_slot_q;
  logic [1:0]   count_q;
  logic         expect_header_q;
  logic [15:0]  load_left_q;
  logic         out_header_q;
  logic         in_packet_q;
  logic [15:0]  port_left_q;
  logic         fill_q;

  logic         blocked;
  logic         transfer;
  logic         load;
  logic         fifo_beat;
  logic [127:0] fifo_word;
  logic [15:0]  fifo_length;
  logic [127:0] fill_word;
  logic         next_valid;
  logic [127:0] next_word;
  logic         consume;

  // port
  assign blocked = rst | core_rst_seen;
  assign out_valid = out_valid_q & ~blocked;
  assign out_data = out_data_q;
  assign transfer = out_valid & out_ready;
  assign load = ~out_valid_q | transfer;

  // next beat, from the fifo or generated after an abort
  assign fifo_beat = (count_q != 2'd0) | pending_q;
  assign fifo_word = (count_q != 2'd0) ? buffer_q[read_slot_q] : fifo_rd_data;
  assign fifo_length = fifo_word[111:96];
  assign fill_word = (load_left_q == 16'd1) ? ABORTED_TRAILER : '0;
  assign next_valid = fill_q | fifo_beat;
  assign next_word = fill_q ? fill_word : fifo_word;
  assign consume = load & ~fill_q & fifo_beat;

  // fifo read, at most two beats held or in flight
  assign fifo_rd_en = ~blocked & (fifo_rd_avail != 7'd0) & ({1'b0, count_q} + {2'd0, pending_q} < 3'd2);

  // output register
  always_ff @(posedge clk) begin
    if (load) begin
      out_data_q <= next_word;
    end
  end

  // read data lands in the buffer every time, and a beat taken straight from the
  // fifo leaves it in the same cycle
  always_ff @(posedge clk) begin
    if (pending_q) begin
      buffer_q[write_slot_q] <= fifo_rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (blocked) begin
      out_valid_q <= 1'b0;
      pending_q <= 1'b0;
      write_slot_q <= 1'b0;
      read_slot_q <= 1'b0;
      count_q <= '0;
    end else begin
      pending_q <= fifo_rd_en;
      if (pending_q) begin
        write_slot_q <= ~write_slot_q;
      end
      if (consume) begin
        read_slot_q <= ~read_slot_q;
      end
      count_q <= count_q + {1'b0, pending_q} - {1'b0, consume};
      if (load) begin
        out_valid_q <= next_valid;
      end
    end
  end

  // packet framing at the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      expect_header_q <= 1'b1;
      out_header_q <= 1'b0;
      load_left_q <= '0;
      fill_q <= 1'b0;
    end else if (core_rst_seen) begin
      expect_header_q <= 1'b1;
      out_header_q <= 1'b0;
      load_left_q <= port_left_q;
      fill_q <= in_packet_q;
    end else if (fill_q) begin
      if (load) begin
        out_header_q <= 1'b0;
        load_left_q <= load_left_q - 16'd1;
        fill_q <= load_left_q != 16'd1;
      end
    end else if (consume) begin
      if (expect_header_q) begin
        out_header_q <= 1'b1;
        load_left_q <= fifo_length;
        expect_header_q <= fifo_length == 16'd0;
      end else begin
        out_header_q <= 1'b0;
        load_left_q <= load_left_q - 16'd1;
        expect_header_q <= load_left_q == 16'd1;
      end
    end
  end

  // packet framing at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet_q <= 1'b0;
      port_left_q <= '0;
    end else if (transfer) begin
      if (out_header_q) begin
        in_packet_q <= out_data_q[111:96] != 16'd0;
        port_left_q <= out_data_q[111:96];
      end else if (in_packet_q) begin
        in_packet_q <= port_left_q != 16'd1;
        port_left_q <= port_left_q - 16'd1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (blocked) count_q != 2'd3);

endmodule
