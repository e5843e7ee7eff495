set netlist $::env(HANDOFF_NETLIST)
set exceptions $::env(HANDOFF_EXCEPTIONS)
set work $::env(HANDOFF_CHECK_WORK)
set expect_failure [expr {[info exists ::env(HANDOFF_EXPECT_FAILURE)] && $::env(HANDOFF_EXPECT_FAILURE)}]
set failures 0
set reached 0

proc check {passed text} {
  global failures
  if {$passed} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# An altered copy must fail on its objects, after the netlist and the file
# have been read cleanly.
proc finish {} {
  global failures expect_failure exceptions reached
  if {$expect_failure} {
    if {!$reached} {
      puts "FAIL  the check of the altered copy $exceptions stopped before its objects were counted"
      exit 1
    }
    if {$failures == 0} {
      puts "FAIL  the altered copy $exceptions passed the check"
      exit 1
    }
    puts "pass  the altered copy $exceptions fails the check ($failures failures)"
    exit 0
  }
  if {$failures > 0} {
    puts "FAIL  $failures failures in $exceptions"
    exit 1
  }
  puts "pass  $exceptions"
  exit 0
}

proc quiet {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result]
  set messages [string trim [sta::redirect_string_end]]
  if {$failed} {
    append messages "\n" $result
  }
  return [string trim $messages]
}

foreach path [list $netlist $exceptions] {
  if {![file isfile $path]} {
    check 0 "$path exists"
    finish
  }
}

# ports of the block, from the netlist's header
set input [open $netlist]
set header ""
while {[gets $input line] >= 0} {
  if {[regexp {^\s*(wire|endmodule)\y} $line] || [regexp {^\s*[A-Za-z_\\]\S*\s+\S+\s*\($} $line]} {
    break
  }
  append header $line "\n"
}
close $input
set ports {}
foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $header] {
  lappend ports [list $direction $range $name]
}
check [expr {[regexp {^\s*module\s+fpe\s*\(} $header] && [llength $ports] > 0}] \
  "$netlist has the module fpe with [llength $ports] port declarations"
if {$failures > 0} {
  finish
}

# A top with two instances: inputs shared, outputs apart.
set instances {u_fpe_a u_fpe_b}
set top_ports {}
set declarations {}
foreach port $ports {
  lassign $port direction range name
  if {$direction eq "input"} {
    lappend top_ports $name
    lappend declarations "  input $range $name;"
  } else {
    foreach instance $instances {
      lappend top_ports ${instance}_$name
      lappend declarations "  $direction $range ${instance}_$name;"
    }
  }
}
file mkdir $work
set top_file $work/fpe_pair.v
set output [open $top_file w]
puts $output "module fpe_pair ([join $top_ports {, }]);"
puts $output [join $declarations "\n"]
foreach instance $instances {
  set connections {}
  foreach port $ports {
    lassign $port direction range name
    lappend connections ".$name\([expr {$direction eq "input" ? $name : "${instance}_$name"}]\)"
  }
  puts $output "  fpe $instance ([join $connections {, }]);"
}
puts $output "endmodule"
close $output

suppress_msg 1212
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
set messages [quiet {
  read_verilog $netlist
  read_verilog $top_file
  link_design fpe_pair
}]
check [expr {$messages eq ""}] "the top of two instances links without a message"
if {$failures > 0} {
  puts [string range $messages 0 2000]
  finish
}

# clocks and reset inputs of the top
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name stream_clk -period 2500 [get_ports stream_clk]
set_input_delay 0 -clock core_clk [get_ports {core_rst_n stream_rst_n}]

# exceptions as written
set input [open $exceptions]
set text [read $input]
close $input
set commands {}
set queries {}
set comment ""
set command ""
foreach line [split $text "\n"] {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  set command [string trim $command]
  if {$command eq "" || [string index $command 0] eq "#"} {
    set comment $command
    set command ""
    continue
  }
  set name [lindex [split $command] 0]
  if {$name eq "set_units"} {
    set command ""
    continue
  }
  set number [expr {[llength $commands] + 1}]
  set found [regexp -all -inline {\[get_(pins|cells) \{([^\}]*)\}\]} $command]
  set stated [regexp -all -inline {(\d+) (pin|cell)s?\y} $comment]
  set known [expr {$name in {set_case_analysis set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing}}]
  check [expr {$known && $found ne {}}] "exception $number ($name) names pins or cells"
  check [expr {[llength $stated] == [llength $found]}] "exception $number has a count above it for each list"
  set list {}
  foreach {- kind names} $found {- count -} $stated {
    lappend list [list $kind $names $count]
  }
  lappend commands $command
  lappend queries $list
  set comment ""
  set command ""
}
check [expr {[string trim $command] eq ""}] "the file ends with a complete command"
check [expr {[llength $commands] > 0}] "$exceptions holds [llength $commands] exceptions"
if {$failures > 0} {
  finish
}

proc prefixed {command instance} {
  set result ""
  set start 0
  while {[regexp -indices -start $start {\[get_(?:pins|cells) \{([^\}]*)\}\]} $command whole names]} {
    lassign $names first last
    append result [string range $command $start [expr {$first - 1}]]
    append result [join [lmap name [string range $command $first $last] {string cat $instance/ $name}]]
    set start [expr {$last + 1}]
  }
  return [append result [string range $command $start end]]
}

# objects of every exception, inside the instance against the file
proc count_objects {instance method} {
  global commands queries
  set index 1
  foreach command $commands list $queries {
    foreach query $list {
      lassign $query kind names count
      if {$method eq "prefix"} {
        set names [lmap name $names {string cat $instance/ $name}]
      } else {
        quiet {current_instance $instance}
      }
      set messages [quiet {set objects [get_$kind $names]}]
      if {$method ne "prefix"} {
        quiet {current_instance}
      }
      check [expr {$messages eq "" && [llength $objects] == [llength $names] && [llength $names] == $count}] \
        "$instance, exception $index ([lindex [split $command] 0]), $kind: $count written, [llength $names] named, [llength $objects] found"
      if {$messages ne ""} {
        puts [string range $messages 0 2000]
      }
    }
    incr index
  }
}

# path types to each -to pin and through each -through pin of one instance
proc path_types {instance} {
  global commands queries
  set result [dict create]
  foreach command $commands list $queries {
    set arguments [split $command]
    set name [lindex $arguments 0]
    if {$name ni {set_max_delay set_false_path}} {
      continue
    }
    set place [expr {"-to" in $arguments ? "to" : "through"}]
    foreach target [lindex $list 0 1] {
      set pins [get_pins -quiet $instance/$target]
      set key "$place $target"
      if {[dict exists $result $key]} {
        continue
      }
      if {$pins eq {}} {
        dict set result $key {missing 0}
        continue
      }
      # The timer frees the path ends of one search at the next.
      set longest [find_timing_paths -$place $pins -path_delay max -group_path_count 1]
      set kinds [lsort -unique [lmap end $longest {
        expr {[$end is_path_delay] ? "max_delay" : ([$end is_check] ? "check" : "other")}
      }]]
      set shortest [find_timing_paths -$place $pins -path_delay min -group_path_count 1]
      set type [expr {$kinds eq {} ? "none" : [join $kinds +]}]
      dict set result $key [list $type [llength $shortest]]
    }
  }
  return $result
}

# logic values on the case pins, as counts of held, free and other pins
proc case_values {instance} {
  global commands queries
  set held 0
  set free 0
  set other 0
  foreach command $commands list $queries {
    set value [lindex [split $command] 1]
    if {[lindex [split $command] 0] ne "set_case_analysis"} {
      continue
    }
    foreach pin [lindex $list 0 1] {
      switch -- [sta::pin_sim_logic_value [get_pins -quiet $instance/$pin]] \
        $value { incr held } \
        X { incr free } \
        default { incr other }
    }
  }
  return [list $held $free $other]
}

proc summary {types} {
  set counts [dict create]
  dict for {key value} $types {
    lassign $value type holds
    dict incr counts "[lindex $key 0] $type[expr {$holds ? ", hold path" : ""}]"
  }
  return [join [lmap {key count} $counts {string cat $count " " $key}] ", "]
}

proc effect {instance before after} {
  set bounded 0
  set unmatched 0
  set wrong 0
  dict for {key value} $after {
    lassign $value type holds
    set before_type [lindex [dict get $before $key] 0]
    if {$type eq "none"} {
      incr unmatched
    } elseif {$type eq "max_delay" && $holds == 0 && [string match *check* $before_type]} {
      incr bounded
    } else {
      puts "  [lindex $key 0] [lindex $key 1]: $before_type before, $type after, $holds hold paths"
      incr wrong
    }
  }
  check [expr {$bounded > 0 && $wrong == 0}] \
    "$instance: $bounded targets timed as checks before and bounded by max delay without hold after, $wrong otherwise, $unmatched without a path"
}

set reads {u_fpe_a current_instance u_fpe_b prefix}
set reached 1
foreach {instance method} $reads {
  count_objects $instance $method
}

# before the exceptions
foreach instance $instances {
  set before($instance) [path_types $instance]
  puts "$instance before: [summary $before($instance)]"
  lassign [case_values $instance] held free other
  check [expr {$held + $other == 0}] "$instance: $free case pins free before the exceptions"
}

# Read inside the first instance by current_instance and into the second by
# prefixed names, and check each before the other is read.
set remaining $instances
foreach {instance method} $reads {
  if {$method eq "prefix"} {
    set copy $work/[file rootname [file tail $exceptions]]_$instance.sdc
    set output [open $copy w]
    puts $output "set_units -time ps"
    foreach command $commands {
      puts $output [prefixed $command $instance]
    }
    close $output
    set messages [quiet {read_sdc $copy}]
  } else {
    quiet {current_instance $instance}
    set messages [quiet {read_sdc $exceptions}]
    quiet {current_instance}
  }
  check [expr {$messages eq ""}] "$instance reads $exceptions by $method without a message"
  if {$messages ne ""} {
    puts [string range $messages 0 2000]
  }
  set remaining [lrange $remaining 1 end]

  set after [path_types $instance]
  puts "$instance after: [summary $after]"
  effect $instance $before($instance) $after
  lassign [case_values $instance] held free other
  check [expr {$free + $other == 0}] "$instance: $held case pins hold their value, $free free, $other opposite"
  foreach waiting $remaining {
    check [expr {[path_types $waiting] eq $before($waiting)}] "$waiting is unchanged by the exceptions of $instance"
    lassign [case_values $waiting] held free other
    check [expr {$held + $other == 0}] "$waiting: $free case pins still free"
  }
}

finish
