# The netlist and its parasitics are read as a top would read them, without
# the database, so that a name the database resolves but a reader cannot
# shows up here. Messages after the marker line count as failures.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
puts "readback: libraries read"
read_verilog $::env(HANDOFF_NETLIST)
link_design fpe
read_spef $::env(HANDOFF_SPEF)

# Every driver of a net with a load must carry parasitics. Unused macro
# outputs and the tree's dummy loads drive nothing and have no wire.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
puts $report
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found} $report -> unannotated listing]} {
  puts "readback: FAIL, no annotation count"
  exit 1
}
set loaded 0
set unloaded 0
foreach name [split [string trim $listing] "\n"] {
  set pin [get_pins -quiet [string trim $name]]
  if {$pin eq ""} {
    puts "readback: FAIL, unannotated driver [string trim $name] not found"
    incr loaded
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net eq "" || $net eq "NULL" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
  if {[llength $loads] > 0} {
    puts "readback: driver without parasitics [get_full_name $pin]"
    incr loaded
  } else {
    incr unloaded
  }
}
puts "readback: [llength [get_cells *]] cells, [llength [get_nets *]] nets, $unannotated drivers without parasitics, $unloaded of them driving no load"
puts "readback: [expr {$loaded == 0 && $unannotated == $loaded + $unloaded ? "PASS" : "FAIL"}]"
