module bank_slice
  import fpe_pkg::*;
(
  input  logic                      read_enable,
  input  logic [7:0]                read_addr,
  input  logic                      fetch_enable,
  input  logic [7:0]                fetch_addr,
  input  logic                      merge_enable,
  input  logic [7:0]                merge_addr,
  input  logic [3:0]                merge_slot_en,
  input  logic [127:0]              merge_data,
  input  logic                      output_enable,
  input  logic [1:0]                output_slot,
  input  logic [127:0]              macro_rdata,
  output logic                      macro_ce,
  output logic                      macro_we,
  output logic [7:0]                macro_addr,
  output logic [127:0]              macro_wdata,
  output logic [2*SAMPLE_WIDTH-1:0] sample
);

  localparam int SW = 2 * SAMPLE_WIDTH;

  logic [2*SW-1:0] pair;
  logic [SW-1:0]   selected;

  // macro controls
  assign macro_ce = read_enable | fetch_enable | merge_enable;
  assign macro_we = merge_enable;

  assign macro_addr = ({8{read_enable}} & read_addr)
                    | ({8{fetch_enable}} & fetch_addr)
                    | ({8{merge_enable}} & merge_addr);

  // write merge
  for (genvar s = 0; s < 4; s++) begin : g_slot
    assign macro_wdata[SW*s +: SW] = merge_slot_en[s] ? merge_data[SW*s +: SW] : macro_rdata[SW*s +: SW];
  end

  // pair and sample select
  assign pair = output_slot[1] ? macro_rdata[4*SW-1:2*SW] : macro_rdata[2*SW-1:0];
  assign selected = output_slot[0] ? pair[2*SW-1:SW] : pair[SW-1:0];
  assign sample = {SW{output_enable}} & selected;

endmodule
