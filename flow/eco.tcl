source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# parasitics of the routed wires
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}
extract 5_4_eco_before

# Port budgets count from the mean clock arrival, so the constraints are read
# again on the extracted clock tree, as sign-off reads them.
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]

proc report_slack {} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "eco: setup %.1f ps, hold %.1f ps" $setup $hold]
  return [list $setup $hold]
}
lassign [report_slack] setup hold

# Hold endpoints that miss on the extracted layout get delay cells in front
# of their pin. The resizer's own hold repair judges new nets by its
# estimates and stopped after two buffers here, with the extracted slack
# still at -25 ps.
set target 0.0
set delay_cell HB1xp67_ASAP7_75t_R
set step 12.0
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -slack_max $target -group_path_count 10000 -endpoint_path_count 1] {
  set iterm [sta::sta_to_db_pin [$path_end pin]]
  if {$iterm eq "NULL"} {
    utl::warn FLW 941 "hold endpoint [get_full_name [$path_end pin]] is a port and is left to the port budget"
    continue
  }
  lappend endpoints [list [$path_end pin] $iterm [expr {[$path_end slack] * 1e12}]]
}
if {$setup >= 0 && [llength $endpoints] == 0} {
  puts "eco: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}
if {$setup < 0} {
  utl::warn FLW 940 [format "setup misses by %.1f ps, which this stage does not repair" $setup]
}

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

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
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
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
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

# An incremental route can stop on a pin without an access point on a net
# that was not touched (DRT-1231). Such nets lose their wires as well, and
# the route runs again.
proc route_once {} {
  return [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 0} message]
}
for {set attempt 1} {[set failed [route_once]]} {incr attempt} {
  set released 0
  foreach {- inst term} [regexp -all -inline {access point for (\S+)/([^/\s(]+)} $::errorInfo] {
    set iterm [[$block findInst $inst] findITerm $term]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  puts "eco: detailed routing stopped on attempt $attempt, $released more nets released"
  if {$released == 0 || $attempt == 3} {
    error "eco: detailed routing failed: [lindex [split $::errorInfo \n] 0]"
  }
}
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 0
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract 5_4_eco_after
report_slack
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
