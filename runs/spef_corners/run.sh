#!/bin/sh
# Reads one SPEF into a session with the slow and the fast corner, once
# without a corner and once for each corner by name, and into a session with
# the fast corner alone, and prints the fast corner's hold check of r2/D in
# each. Run from this folder: sh run.sh
set -e
L=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
FAST="$L/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $L/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib"
SLOW="$L/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $L/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
tmp=$(mktemp -d)
common() {
  echo "read_verilog t.v"
  echo "sta::link_design t"
  echo "create_clock -period 1000 [get_ports clk]"
  echo "set_input_delay 0 -clock clk [get_ports d]"
}
{ echo "define_corners slow fast"
  for f in $SLOW; do echo "read_liberty -corner slow $f"; done
  for f in $FAST; do echo "read_liberty -corner fast $f"; done
  common
  echo "read_spef t.spef"
  echo "report_checks -path_delay min -to r2/D -corner fast -format end"
  echo exit; } > $tmp/once.tcl
{ echo "define_corners slow fast"
  for f in $SLOW; do echo "read_liberty -corner slow $f"; done
  for f in $FAST; do echo "read_liberty -corner fast $f"; done
  common
  echo "foreach corner {slow fast} { read_spef -corner \$corner t.spef }"
  echo "report_checks -path_delay min -to r2/D -corner fast -format end"
  echo exit; } > $tmp/each.tcl
{ for f in $FAST; do echo "read_liberty $f"; done
  common
  echo "read_spef t.spef"
  echo "report_checks -path_delay min -to r2/D -format end"
  echo exit; } > $tmp/alone.tcl
for run in once each alone; do
  printf '%s: ' $run
  sta -no_init -no_splash $tmp/$run.tcl 2>&1 | grep 'r2/D' || { echo "no hold check read"; exit 1; }
done
rm -rf $tmp
