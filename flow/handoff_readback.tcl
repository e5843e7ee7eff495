# The netlist and its parasitics are read as a top would read them, without
# the database, so that a name the database resolves but a reader cannot
# shows up here.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design fpe
read_spef $::env(HANDOFF_SPEF)

# every net with wires must carry parasitics
set report [report_parasitic_annotation -report_unannotated]
puts $report
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
  puts "readback: FAIL, no annotation count"
  exit 1
}
set nets [llength [get_nets *]]
set cells [llength [get_cells *]]
puts "readback: $cells cells, $nets nets, $unannotated unannotated drivers"
puts "readback: [expr {$unannotated == 0 ? "PASS" : "FAIL"}]"
