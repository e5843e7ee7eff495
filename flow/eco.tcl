source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

source [file join [file dirname [info script]] eco_swaps.tcl]

# parasitics of the routed wires, extracted in a session of their own
# (flow/eco_extract.tcl), since a database that has been extracted must not
# be written
read_parasitics $::env(RESULTS_DIR)/5_4_eco_before.spef

# Port budgets count from the mean clock arrival, so the constraints are read
# again on the extracted clock tree, as sign-off reads them.
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]

lassign [report_slack] setup hold

# Hold at FF is brought to 5 ps on the extracted layout, since flat timing
# at the top reads hold inside a block 4 to 6 ps worse than the block alone.
# The swaps (flow/eco_swaps.tcl) keep the setup slack through a swapped cell
# at 10 ps or more at every corner and never below the worst setup slack
# before the stage. They are made again after this stage's routing, on that
# routing's parasitics (flow/eco_hold.tcl), so that hold is judged on the
# last route.
set hold_target 5.0
set setup_guard [expr {min(10.0, $setup)}]
set swaps [threshold_swaps $hold_target $setup_guard]
lassign [report_slack] setup hold

# Endpoints that still miss get delay cells in front of their pin, which
# needs incremental routing. The resizer's own hold repair judges new nets
# by its estimates and stopped after two buffers here, with the extracted
# slack still at -25 ps.
set target 0.0
set delay_cell HB1xp67_ASAP7_75t_R
set step 12.0
set endpoints {}
foreach path_end [hold_ends $target] {
  set iterm [sta::sta_to_db_pin [$path_end pin]]
  if {$iterm eq "NULL"} {
    utl::warn FLW 941 "hold endpoint [get_full_name [$path_end pin]] is a port and is left to the port budget"
    continue
  }
  lappend endpoints [list [$path_end pin] $iterm [ps [$path_end slack]]]
}

# Clock distribution nets whose wire below M6 runs farther than the
# pin-access reach from every pin of its net, as flow/eco_clock_nets.py
# listed them on the routed database before this stage. The global route
# stage keeps their guides on M6 and M7 apart from pin access; the detailed
# router took some of them off their guides onto M4 and M5 (release 1.0: 7.5
# um on 10 nets, 3.3 um of it an M5 run on one branch net). Their wires are
# destroyed and routed again on the guides that the database still holds.
set clock_list $::env(RESULTS_DIR)/5_4_eco_clock_nets.txt
if {![file readable $clock_list]} {
  utl::error FLW 960 "the list of clock distribution nets to route again, $clock_list, was not written"
}
set clock_nets {}
set stream [open $clock_list]
foreach line [split [read $stream] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 2 || [$block findNet [lindex $line 0]] eq "NULL"} {
    utl::error FLW 961 "unparsed line in $clock_list: $line"
  }
  lappend clock_nets [lindex $line 0]
}
close $stream
puts "eco: [llength $clock_nets] clock distribution nets with wire below M6 away from their pins: $clock_nets"
# Routing them again runs the detailed router one iteration at a time
# (route_incremental below). With the router's own schedule, every window of
# the die was ripped up and routed again in each iteration (about 39 min and
# 39 GB at 8 threads on the release layout, 150 and then 131 violations, a
# DRT-1231 stop and 240 after it), and the trial was stopped (run record
# "ECO stage"). Set route_clock_nets to 0 to leave the nets as routed; the
# own checks then report them.
# The routing stays off: on the layout of run record "Clock repairs routed"
# it left 188 violations after six repair iterations (75 min), and the route
# on the same guides cannot leave the M6 rows that data wires fill, where the
# detailed router took the layer beneath. It last ran at 525f87f.
set route_clock_nets 0
if {!$route_clock_nets && [llength $clock_nets]} {
  puts "eco: the clock distribution nets are not routed again (route_clock_nets is 0)"
  set clock_nets {}
}

if {$setup >= 0 && [llength $endpoints] == 0 && [llength $clock_nets] == 0} {
  puts "eco: nothing to route"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}
if {$setup < 0} {
  utl::warn FLW 940 [format "setup misses by %.1f ps, which this stage does not repair" $setup]
}

# The database with the swaps alone, which the flow passes on if the
# routing below fails (flow.mk), so that a failed route keeps the hold repair.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_swapped.odb

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[llength $endpoints] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
if {[llength $endpoints]} {
  global_route -start_incremental
}

set inserted 0
foreach endpoint $endpoints {
  lassign $endpoint pin iterm slack
  lassign [$iterm getAvgXY] found x y
  set count [expr {max(1, int(ceil(($target - $slack) / $step)))}]
  for {set index 0} {$index < $count} {incr index} {
    incr inserted
    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
      -buffer_name eco_hold$inserted -net_name eco_hold_net$inserted
  }
}
puts "eco: [llength $endpoints] hold endpoints under $target ps, $inserted delay cells"
if {$inserted} {
  global_connect
  detailed_placement
}
if {[llength $endpoints]} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Wires of every net whose pins changed or moved are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
if {[llength $endpoints]} {
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
}
# The clock distribution nets lose their wires only now, so that their
# guides stay those of the global route stage.
foreach name $clock_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $clock_nets] clock distribution nets routed again on their guides"

# The router runs one iteration at a time through its single-step interface
# (detailed_route -single_step_dr, drt::step_dr, drt::step_end). Its own
# schedule starts with an iteration in rip-up mode 1, which rips up and routes
# again every net in each window; this stage's first iteration is in mode 3,
# which routes only the nets without a complete route, and the next ones are
# in mode 0, which rip up only the nets at a violation. Every iteration keeps
# to the guides (last argument 1), so that the clock distribution nets stay on
# their M6 and M7 guides. On a small trial design with three nets' wires
# destroyed, mode 3 changed those nets alone (mode 1 changed 244 of 441) and
# one iteration in mode 0 cleared the four violations it left.
# Arguments of drt::step_dr: window size in global routing cells, window
# offset, maze iterations, costs of a violation, a marker and a fixed shape,
# marker decay, rip-up mode, follow guides.
set route_repair_offsets {-2 -5 -1 -3 -4 -6}
proc route_incremental {} {
  detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  drt::step_dr 7 0 3 8 32 8 0.95 3 1
  puts "eco: incremental iteration, [detailed_route_num_drvs] violations"
  foreach offset $::route_repair_offsets {
    if {[detailed_route_num_drvs] == 0} {
      break
    }
    drt::step_dr 7 $offset 8 8 32 8 0.95 0 1
    puts "eco: repair iteration at offset $offset, [detailed_route_num_drvs] violations"
  }
  set violations [detailed_route_num_drvs]
  drt::step_end
  if {$violations > 0} {
    error "eco: $violations routing violations left after [llength $::route_repair_offsets] repair iterations"
  }
}

# An incremental route can stop on a pin without an access point on a net
# that was not touched (DRT-1231). Such nets lose their wires as well, and
# the route runs again.
proc route_once {} {
  utl::teeStringBegin
  set failed [catch route_incremental message]
  set ::route_log [utl::teeStringEnd]
  return $failed
}
# The error names the pin only in the log:
#   [ERROR DRT-1231] Pin u_a/g\[1\].q$_DFF_P_/D does not have access point
# The log gives the instance's name as the database keeps it (here with
# escaped brackets); the name without escapes is tried as well.
proc pins_without_access {text} {
  set pins {}
  foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return $pins
}
proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\[ [ \\] ]} $name]]
  }
  return $inst
}
for {set attempt 1} {[set failed [route_once]]} {incr attempt} {
  set released 0
  set pins [pins_without_access $::route_log]
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [find_instance [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 962 "eco: instance of $pin not found"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  puts "eco: detailed routing stopped on attempt $attempt at [llength $pins] pins without access points, $released more nets released"
  if {$released == 0 || $attempt == 3} {
    error "eco: detailed routing failed: [lindex [split $::errorInfo \n] 0]"
  }
}
if {[repair_antennas]} {
  route_incremental
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# the repaired layout's slack, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
read_parasitics $::env(RESULTS_DIR)/5_4_eco_after.spef
report_slack
