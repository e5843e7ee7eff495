module chirp_prefix_adder
  import fpe_pkg::*;
#(
  parameter int WIDTH = PHASE_WIDTH
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // kogge-stone carry network
  logic [LEVELS:0][WIDTH-1:0] generate_term;
  logic [LEVELS:0][WIDTH-1:0] propagate_term;

  assign generate_term[0] = a & b;
  assign propagate_term[0] = a ^ b;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (position >= SPAN) begin : g_merge
        assign generate_term[level+1][position] = generate_term[level][position] | (propagate_term[level][position] & generate_term[level][position-SPAN]);
        assign propagate_term[level+1][position] = propagate_term[level][position] & propagate_term[level][position-SPAN];
      end else begin : g_keep
        assign generate_term[level+1][position] = generate_term[level][position];
        assign propagate_term[level+1][position] = propagate_term[level][position];
      end
    end
  end

  // sum modulo 2^WIDTH, carry out dropped
  assign sum = propagate_term[0] ^ {generate_term[LEVELS][WIDTH-2:0], 1'b0};

endmodule
