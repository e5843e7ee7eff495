# libraries and database
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# constraints
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The insertion and skew limits bound the tree itself, so the OCV derates of
# the constraints are removed. Every sink is then timed by its late arrival.
unset_timing_derate

# parasitics
set_thread_count 2
source $::env(PLATFORM_DIR)/setRC.tcl

# as the flow estimates clock wires before routing
set_wire_rc -clock -layer M5
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics "read_spef $::env(SPEF_FILE)"
} elseif {$routed} {
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set spef [file join [file dirname $::env(CLOCK_REPORT)] extracted.spef]
  write_spef $spef
  read_spef $spef
  set parasitics "extract_parasitics -ext_model_file $rules"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimate_parasitics -global_routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimate_parasitics -placement"
}
sta::find_timing

# sinks
set macro_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach lib_pin [get_lib_pins */[$master getName]/*] {
    if {[get_property $lib_pin is_clock]} {
      lappend macro_pins [get_pins [$inst getName]/[get_name $lib_pin]]
    }
  }
}
set macro_names [lmap pin $macro_pins { get_full_name $pin }]
set sinks $macro_pins
foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
  if {[get_full_name $pin] ni $macro_names} {
    lappend sinks $pin
  }
}

# The active edge is the launch or check edge of the sink's own arcs. A pin
# that passes the clock on (a clock gate) is part of the tree, not a sink.
proc active_edge {pin} {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "combinational" && [sta::is_clock [$edge to_pin]]} {
      set active tree
      break
    }
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# {clock picoseconds}: the latest arrival of the transition at the pin, from
# the edge of the clock at its source
proc arrivals {pin transition} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $source_edge])}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

# arrivals by clock
set unclocked {}
set figures {}
foreach pin $sinks {
  set edge [active_edge $pin]
  if {$edge eq "tree"} {
    continue
  }
  set name [get_full_name $pin]
  set times [expr {$edge eq "" ? {} : [arrivals $pin $edge]}]
  if {![dict size $times]} {
    lappend unclocked $name
    continue
  }
  set kind [expr {$name in $macro_names ? "macro_pins" : "flops"}]
  dict for {clock time} $times {
    dict incr figures $clock,$kind
    if {![dict exists $figures $clock,latest] || $time > [lindex [dict get $figures $clock,latest] 0]} {
      dict set figures $clock,latest [list $time $name]
    }
    if {![dict exists $figures $clock,earliest] || $time < [lindex [dict get $figures $clock,earliest] 0]} {
      dict set figures $clock,earliest [list $time $name]
    }
  }
}

# {worst slew, pin, pins over the limit} of the sinks of one clock
set slew_limit 60.0
set slews {}
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  foreach clock $clocks {
    set clock [get_name $clock]
    dict incr slews $clock,pins
    if {$slew > $slew_limit} {
      dict incr slews $clock,over
    }
    if {![dict exists $slews $clock,worst] || $slew > [lindex [dict get $slews $clock,worst] 0]} {
      dict set slews $clock,worst [list $slew [get_full_name $pin]]
    }
  }
}

# The path to the latest core sink is walked back cell by cell to the port,
# so that each segment's share of the insertion delay can be read.
proc arrival_at {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}
set segments {}
if {[dict exists $figures core_clk,latest]} {
  set name [lindex [dict get $figures core_clk,latest] 1]
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  while {$iterm ne "NULL"} {
    set load_arrival [arrival_at $iterm]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      lappend segments [list port [[$iterm getNet] getName] 0.0 $load_arrival]
      break
    }
    set inst [$driver getInst]
    set output_arrival [arrival_at $driver]
    set input [clock_input $inst]
    set input_arrival [expr {$input eq "NULL" ? 0.0 : [arrival_at $input]}]
    lappend segments [list [$inst getName] [[$inst getMaster] getName] $input_arrival $output_arrival $load_arrival]
    set iterm $input
  }
}

# slowest leaf cells by their latest sink
set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match core_clk_pad* [$inst getName]] && ![string match ICG* $master]} {
    continue
  }
  set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  set latest 0.0
  foreach sink [[$output getNet] getITerms] {
    if {![$sink isOutputSignal]} {
      set latest [expr {max($latest, [arrival_at $sink])}]
    }
  }
  lappend leaves [list [$inst getName] $master $latest]
}

# report
set report [open $::env(CLOCK_REPORT) w]
puts $report "database $::env(ODB_FILE)"
puts $report "corner $::env(CLOCK_CORNER)"
puts $report "parasitics $parasitics"
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  if {[dict exists $slews $clock,worst]} {
    lassign [dict get $slews $clock,worst] slew pin
    puts $report [format "slew %s worst %.1f %s over %d of %d" $clock $slew $pin \
      [expr {[dict exists $slews $clock,over] ? [dict get $slews $clock,over] : 0}] [dict get $slews $clock,pins]]
  }
}
foreach segment [lreverse $segments] {
  if {[lindex $segment 0] eq "port"} {
    puts $report [format "segment port %s wire to %.1f" [lindex $segment 1] [lindex $segment 3]]
  } else {
    lassign $segment inst master input_arrival output_arrival load_arrival
    puts $report [format "segment %s %s in %.1f out %.1f cell %.1f wire %.1f" $inst $master \
      $input_arrival $output_arrival [expr {$output_arrival - $input_arrival}] [expr {$load_arrival - $output_arrival}]]
  }
}
foreach leaf [lrange [lsort -real -decreasing -index 2 $leaves] 0 4] {
  puts $report [format "slowest_leaf %s %s %.1f" {*}$leaf]
}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set line "clock $clock"
  foreach kind {flops macro_pins} {
    append line " $kind [expr {[dict exists $figures $clock,$kind] ? [dict get $figures $clock,$kind] : 0}]"
  }
  foreach end {latest earliest} {
    if {[dict exists $figures $clock,$end]} {
      lassign [dict get $figures $clock,$end] time name
      append line " $end [format %.1f $time] $name"
    }
  }
  puts $report $line
}
puts $report "unclocked [llength $unclocked] [join [lrange $unclocked 0 2]]"
puts $report "complete"
close $report
