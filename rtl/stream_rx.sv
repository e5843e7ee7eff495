module stream_rx
  import fpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         core_rst_seen,
  input  logic         grant,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,

  output logic         fifo_wr_en,
  output logic [127:0] fifo_wr_data,
  input  logic [6:0]   fifo_wr_free
);

  logic         valid_q;
  logic [127:0] data_q;
  logic         took_q;
  logic         ready_q;
  logic         open_q;
  logic         header_q;
  logic         keep_q;
  logic         discard_q;
  logic         frame_q;
  logic         armed_q;
  logic [16:0]  remaining_q;

  logic         blocked;
  logic         accepted;
  logic [7:0]   header_type;
  logic [15:0]  header_length;
  logic         is_frame;
  logic         is_config;
  logic         admit;
  logic         start;
  logic         abandon;
  logic [16:0]  left;
  logic         more;
  logic         room;
  logic         kept;
  logic         ready_next;

  // port registers
  always_ff @(posedge clk) begin
    valid_q <= in_valid;
    data_q <= in_data;
    took_q <= in_ready;
  end

  assign blocked = rst | core_rst_seen;
  assign in_ready = ready_q & ~blocked;
  assign accepted = valid_q & took_q;

  // header waiting at a packet boundary
  assign header_type = data_q[127:120];
  assign header_length = data_q[111:96];
  assign is_frame = (header_type == TYPE_FRAME) && (header_length == FRAME_BEATS);
  assign is_config = (header_type == TYPE_CONFIG) && (header_length == CONFIG_BEATS);
  assign admit = ~is_frame | (grant & armed_q);
  assign start = ~open_q & valid_q & admit & (fifo_wr_free != 7'd0) & ~core_rst_seen;

  // packet in progress
  // the beat that may be taken at the coming edge is not known yet, so in_ready is
  // raised only when one more beat would still belong to the packet and fit the FIFO
  assign abandon = core_rst_seen & header_q & ~accepted;
  assign left = remaining_q - {16'd0, accepted};
  assign more = left > {16'd0, in_ready};
  assign room = fifo_wr_free > ({6'd0, accepted} + {6'd0, in_ready});
  assign kept = keep_q & ~discard_q;
  assign ready_next = start | (open_q & ~abandon & more & (room | ~kept));

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      open_q <= 1'b0;
      header_q <= 1'b0;
      keep_q <= 1'b0;
      discard_q <= 1'b0;
      frame_q <= 1'b0;
      remaining_q <= '0;
    end else begin
      ready_q <= ready_next;
      if (start) begin
        open_q <= 1'b1;
        header_q <= 1'b1;
        keep_q <= is_frame | is_config;
        discard_q <= 1'b0;
        frame_q <= is_frame;
        remaining_q <= {1'b0, header_length} + 17'd1;
      end else if (abandon) begin
        open_q <= 1'b0;
        header_q <= 1'b0;
      end else if (open_q) begin
        open_q <= left != 17'd0;
        remaining_q <= left;
        if (accepted) begin
          header_q <= 1'b0;
        end
        if (core_rst_seen) begin
          discard_q <= 1'b1;
        end
      end
    end
  end

  // admission, one frame per grant opening
  always_ff @(posedge clk) begin
    if (blocked) begin
      armed_q <= 1'b1;
    end else if (header_q & accepted & frame_q) begin
      armed_q <= 1'b0;
    end else if (~grant) begin
      armed_q <= 1'b1;
    end
  end

  // input fifo write, one cycle after the port
  assign fifo_wr_en = accepted & (header_q | kept) & ~blocked;
  assign fifo_wr_data = data_q;

endmodule
