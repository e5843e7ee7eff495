# Threshold-voltage swaps for hold, shared by the ECO stage (flow/eco.tcl)
# and its last step after the stage's routing (flow/eco_hold.tcl). The
# procedures read the timing of the session that sources this file.

# Parasitics are read for each corner by name. Read once without a corner in
# a session with both corners, the fast corner's delays differ from those of
# a session with the fast corner alone, as sign-off reads it: on the second
# clean rebuild this stage read 4.84 ps of hold at FF where sign-off read
# 1.8 ps (runs/eco_stage.rst).
proc read_parasitics {file} {
  if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $file
    }
  } else {
    read_spef $file
  }
}

# The worst slack of the search itself: sta::worst_slack_cmd kept a stale
# -1366 ps after a cell was swapped and swapped back, while every path
# group's worst path was met.
proc worst {side {where ""}} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[$path_end slack] * 1e12 < $worst} {
      set worst [expr {[$path_end slack] * 1e12}]
      if {$where ne ""} {
        upvar 1 $where endpoint
        set endpoint [get_full_name [$path_end pin]]
      }
    }
  }
  return $worst
}
proc report_slack {} {
  set setup [worst max setup_end]
  set hold [worst min hold_end]
  puts [format "eco: setup %.1f ps at %s, hold %.2f ps at %s" $setup $setup_end $hold $hold_end]
  return [list $setup $hold]
}
proc ps {seconds} { expr {$seconds * 1e12} }
# the hold endpoints under a target in ps; the command takes the library's
# time unit
proc hold_ends {target} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max [sta::time_sta_ui [expr {$target * 1e-12}]] \
      -group_path_count 10000 -endpoint_path_count 1] {
    lappend ends $path_end
  }
  return $ends
}
# the instances of a hold path from its endpoint back to the launching
# register, which is included; the path lists its pins from the endpoint
# back, and the clock network behind the register is left alone
proc data_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst ni $cells} {
      lappend cells $inst
    }
    if {[get_property $pin is_register_clock]} {
      break
    }
  }
  return $cells
}
proc slower {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master - base flavour]} {
    switch $flavour {
      SL { return ${base}L }
      L { return ${base}R }
    }
  }
  return ""
}
proc setup_through {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [ps [sta::time_ui_sta [get_property $pin slack_max]]]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
# pin properties are in the library's time unit
proc pin_hold {pin} { ps [sta::time_ui_sta [get_property $pin slack_min]] }

# Cells of the data paths of the endpoints under the hold target, the
# launching register included, move to a slower threshold voltage (SLVT to
# LVT to RVT). The flavours of a cell share their layout apart from the
# implant layers, so the wires stay as they are and nothing is routed
# again. A swap stands only if the endpoint's hold slack grows, and the
# setup slack through the cell and the worst setup slack stay at the guard
# or above. Returns the number of swaps.
proc threshold_swaps {hold_target setup_guard} {
  set swaps 0
  set swapped {}
  set paths {}
  foreach path_end [hold_ends $hold_target] {
    lappend paths [list [$path_end pin] [data_cells $path_end]]
  }
  foreach path $paths {
    lassign $path endpoint cells
    set progress 1
    while {[pin_hold $endpoint] < $hold_target && $progress} {
      set progress 0
      foreach inst $cells {
        set master [get_name [$inst cell]]
        set next [slower $master]
        if {$next eq "" || [pin_hold $endpoint] >= $hold_target} {
          continue
        }
        set before [pin_hold $endpoint]
        replace_cell $inst $next
        set through [setup_through $inst]
        set worst [worst max]
        set after [pin_hold $endpoint]
        if {$through < $setup_guard || $worst < $setup_guard || $after <= $before} {
          replace_cell $inst $master
          puts [format "eco: %s kept as %s: as %s, setup through it %.1f ps, worst setup %.1f ps, hold %.1f ps from %.1f ps" \
            [get_full_name $inst] $master $next $through $worst $after $before]
          continue
        }
        incr swaps
        set progress 1
        puts [format "eco: %s %s to %s, hold %.1f ps, setup through it %.1f ps, worst setup %.1f ps" \
          [get_full_name $inst] $master $next [pin_hold $endpoint] [setup_through $inst] [worst max]]
        lappend swapped "[get_full_name $inst] $master $next"
      }
    }
    puts [format "eco: %s hold %.1f ps after threshold-voltage swaps" [get_full_name $endpoint] [pin_hold $endpoint]]
  }
  foreach line $swapped {
    puts "eco: swapped $line"
  }
  puts "eco: $swaps threshold-voltage swaps"
  return $swaps
}
