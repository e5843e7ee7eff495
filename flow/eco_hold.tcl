# The ECO stage's last step: hold judged on the last route. The stage's
# routing (the distribution nets routed again, delay cells) moves clock and
# data wires after its threshold-voltage swaps, and took back hold that the
# swaps had given (run record "Frozen outline": 5.10 ps after the swaps,
# 4.86 ps after the route). The stage's routed database is read here with
# the parasitics that the stage extracted after writing it, and the swaps
# run again. They change no wire, so nothing is routed after them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] eco_swaps.tcl]

set spef $::env(RESULTS_DIR)/5_4_eco_after.spef
if {![file exists $spef]} {
  puts "eco hold: the ECO stage routed nothing after its swaps, so they were judged on the last route"
  exit
}
read_parasitics $spef
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]

lassign [report_slack] setup hold
set hold_target 5.0
set setup_guard [expr {min(10.0, $setup)}]
set swaps [threshold_swaps $hold_target $setup_guard]
lassign [report_slack] setup hold
if {$swaps > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
puts [format "eco hold: %d threshold-voltage swaps after the last route, setup %.1f ps, hold %.2f ps" $swaps $setup $hold]
