# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_balance.tcl]

# The reference pins of the port budgets are picked again on the balanced tree.
source [file join [file dirname [info script]] constraints.tcl]
estimate_parasitics -placement
report_clock_latency -clocks {core_clk stream_clk} -scenes slow

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
