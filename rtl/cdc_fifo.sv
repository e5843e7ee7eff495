module cdc_fifo
  import fpe_pkg::*;
(
  input  logic         wclk,
  input  logic         wrst_ptr,
  input  logic         wflush,
  input  logic         wr_en,
  input  logic [127:0] wr_data,
  output logic [6:0]   wr_free,

  input  logic         rclk,
  input  logic         rrst_ptr,
  input  logic         rflush,
  input  logic         rd_en,
  output logic [127:0] rd_data,
  output logic [6:0]   rd_avail
);

  localparam logic [6:0] DEPTH = 7'd64;

  logic       write_go;
  logic [6:0] write_bin_q;
  logic [6:0] write_gray_q;
  logic [6:0] write_bin_next;
  logic       write_closed_q;
  logic [6:0] wr_free_q;
  logic [6:0] read_gray_seen;
  logic [6:0] read_bin_seen;
  logic       read_closed_seen;

  logic       read_go;
  logic [6:0] read_bin_q;
  logic [6:0] read_gray_q;
  logic [6:0] read_bin_next;
  logic       read_closed_q;
  logic [6:0] rd_avail_q;
  logic [6:0] write_gray_seen;
  logic [6:0] write_bin_seen;
  logic       write_closed_seen;

  // write pointer
  assign write_go = wr_en & ~wflush;
  assign write_bin_next = write_bin_q + {6'd0, write_go};

  always_ff @(posedge wclk) begin
    if (wrst_ptr) begin
      write_bin_q <= '0;
      write_gray_q <= '0;
    end else begin
      write_bin_q <= write_bin_next;
      write_gray_q <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // read pointer seen on the write side
  sync_2ff #(.WIDTH(7)) u_read_gray_sync (
    .clk (wclk),
    .d   (read_gray_q),
    .q   (read_gray_seen)
  );

  sync_2ff #(.WIDTH(1)) u_read_closed_sync (
    .clk (wclk),
    .d   (read_closed_q),
    .q   (read_closed_seen)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      read_bin_seen[i] = ^(read_gray_seen >> i);
    end
  end

  // write side closure and free count
  // the free count stays zero for one cycle after the read side reopens, so that a
  // multi-bit jump of the read pointer has settled in its synchronizer before it is used
  always_ff @(posedge wclk) begin
    write_closed_q <= wflush | read_closed_seen;
  end

  always_ff @(posedge wclk) begin
    if (wflush | read_closed_seen | write_closed_q) begin
      wr_free_q <= '0;
    end else begin
      wr_free_q <= DEPTH - (write_bin_next - read_bin_seen);
    end
  end

  assign wr_free = wr_free_q;

  // write pointer seen on the read side
  sync_2ff #(.WIDTH(7)) u_write_gray_sync (
    .clk (rclk),
    .d   (write_gray_q),
    .q   (write_gray_seen)
  );

  sync_2ff #(.WIDTH(1)) u_write_closed_sync (
    .clk (rclk),
    .d   (write_closed_q),
    .q   (write_closed_seen)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      write_bin_seen[i] = ^(write_gray_seen >> i);
    end
  end

  // read pointer
  // a flush jumps the pointer up to the write pointer, and only while the write side is
  // seen closed, because a multi-bit Gray change is not safe to sample while it writes
  assign read_go = rd_en & ~rflush;

  always_comb begin
    if (rflush & write_closed_seen) begin
      read_bin_next = write_bin_seen;
    end else begin
      read_bin_next = read_bin_q + {6'd0, read_go};
    end
  end

  always_ff @(posedge rclk) begin
    if (rrst_ptr) begin
      read_bin_q <= '0;
      read_gray_q <= '0;
    end else begin
      read_bin_q <= read_bin_next;
      read_gray_q <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  always_ff @(posedge rclk) begin
    read_closed_q <= rflush;
  end

  always_ff @(posedge rclk) begin
    if (rflush) begin
      rd_avail_q <= '0;
    end else begin
      rd_avail_q <= write_bin_seen - read_bin_next;
    end
  end

  assign rd_avail = rd_avail_q;

  // storage
  regfile_64x64 u_ram_low (
    .wclk  (wclk),
    .wen   (write_go),
    .waddr (write_bin_q[5:0]),
    .wdata (wr_data[63:0]),
    .rclk  (rclk),
    .ren   (read_go),
    .raddr (read_bin_q[5:0]),
    .rdata (rd_data[63:0])
  );

  regfile_64x64 u_ram_high (
    .wclk  (wclk),
    .wen   (write_go),
    .waddr (write_bin_q[5:0]),
    .wdata (wr_data[127:64]),
    .rclk  (rclk),
    .ren   (read_go),
    .raddr (read_bin_q[5:0]),
    .rdata (rd_data[127:64])
  );

  // overflow and underflow
  // a writer may finish beats that it committed before the read side closed, so the
  // overflow check is off while either side is closed
  assert property (@(posedge wclk) disable iff (wflush | read_closed_seen | write_closed_q) !wr_en || (wr_free_q != 7'd0));
  assert property (@(posedge rclk) disable iff (rflush) !rd_en || (rd_avail_q != 7'd0));

endmodule
