module scale_sum_ring
  import fpe_pkg::*;
#(
  parameter int DEPTH = LINE_SAMPLES,
  parameter int WIDTH = 23
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,
  input  logic             shift,
  input  logic             clear,
  input  logic [15:0]      mag,
  output logic [WIDTH-1:0] head
);

  logic             ring_clock;
  logic [DEPTH-1:0][WIDTH-1:0] sums;

  clock_gate u_gate (
    .clk     (clk),
    .en      (rst | shift),
    .test_en (test_en),
    .gclk    (ring_clock)
  );

  // the head sum takes the new value and moves to the tail, so no read mux is needed
  always_ff @(posedge ring_clock) begin
    for (int index = 0; index < DEPTH - 1; index++) begin
      sums[index] <= sums[index+1];
    end
    if (clear) begin
      sums[DEPTH-1] <= '0;
    end else begin
      sums[DEPTH-1] <= sums[0] + WIDTH'(mag);
    end
  end

  assign head = sums[0];

endmodule
