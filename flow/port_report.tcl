# worst setup and hold slack at the ports, one corner a session
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set inputs [lsearch -all -inline -not [get_ports -filter "direction==input"] [get_ports {core_clk stream_clk}]]
set report [open $::env(PORT_REPORT) w]
puts $report "corner $::env(PORT_CORNER)"
foreach {kind from to} [list inputs $inputs {} outputs {} [get_ports -filter "direction==output"]] {
  foreach delay {max min} {
    set arguments [list -path_delay $delay -group_path_count 1]
    if {$from ne ""} {
      lappend arguments -from $from
    } else {
      lappend arguments -to $to
    }
    set ends [find_timing_paths {*}$arguments]
    if {![llength $ends]} {
      puts $report "$kind $delay none"
      continue
    }
    set worst [lindex $ends 0]
    puts $report [format "%s %s %.1f %s" $kind $delay [expr {1e12 * [$worst slack]}] [get_full_name [$worst pin]]]
  }
}
puts $report "complete"
close $report
