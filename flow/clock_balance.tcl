set block [ord::get_db_block]

proc driven_cells {inst} {
  set cells {}
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

proc input_arrival {inst} {
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  return [get_property [get_pins [$inst getName]/$input] arrival_max_rise]
}

# {mean arrival, worst slew} over the sinks of a leaf cell
proc leaf_state {inst} {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set arrivals {}
  set slews {}
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend arrivals [get_property $pin arrival_max_rise]
    lappend slews [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list $mean [tcl::mathfunc::max {*}$slews]]
}

# Region lines differ in length by up to 300 um, so the regions that the
# root reaches early get delay buffers ahead of their region buffer, until
# their latest leaf input is within a step of the latest of all. The buffers
# are SLVT like the lines, so that the regions track each other over the
# corners.
set regions {}
foreach inst [$block getInsts] {
  if {[regexp {^core_clk_region\d+$} [$inst getName]]} {
    lappend regions $inst
  }
}
proc region_latest {region} {
  set latest 0.0
  foreach branch [driven_cells $region] {
    foreach leaf [driven_cells $branch] {
      set latest [expr {max($latest, [input_arrival $leaf])}]
    }
  }
  return $latest
}
set latest {}
foreach region $regions {
  dict set latest [$region getName] [region_latest $region]
}
set target [tcl::mathfunc::max {*}[dict values $latest]]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc delay_region {region count} {
  set name [$region getName]
  lassign [$region getLocation] x y
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  for {set step 0} {$step < $count} {incr step} {
    set index [llength [get_cells -quiet ${name}_delay*]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins [get_pins $name/A] \
      -location [list [expr {$x / $micron}] [expr {$y / $micron + 0.3 * ($index + 1)}]] \
      -buffer_name ${name}_delay$index -net_name ${name}_delay$index
    set delayed [[$region findITerm A] getNet]
    $delayed setSigType CLOCK
  }
}

# One delay buffer is timed on the earliest region and the rest are inserted
# from that step. A later buffer adds less than the first, so the regions are
# timed again and topped up once.
set earliest [lindex [lsort -real -stride 2 -index 1 $latest] 0]
set first [$block findInst $earliest]
delay_region $first 1
estimate_parasitics -placement
set step [expr {[region_latest $first] - [dict get $latest $earliest]}]
dict set latest $earliest [region_latest $first]
set delays 1
foreach pass {1 2} {
  foreach region $regions {
    set count [expr {min(10, int(round(($target - [dict get $latest [$region getName]]) / $step)))}]
    if {$count > 0} {
      delay_region $region $count
      incr delays $count
    }
  }
  estimate_parasitics -placement
  foreach region $regions {
    dict set latest [$region getName] [region_latest $region]
  }
}
# The new nets take the rule of the net they split. They are short, and the
# global router cannot place the rule where their pins share a cell.
foreach net [$block getNets] {
  if {[regexp {^core_clk_region\d+_delay\d+} [$net getName]]} {
    $net setNonDefaultRule NULL
  }
}
puts [format "clock balance regions: delay step %.1f ps" $step]
puts [format "clock balance regions: %d regions, %d delay buffers, latest leaf input %.1f ps, earliest region %.1f ps" \
  [llength $regions] $delays $target [tcl::mathfunc::min {*}[dict values $latest]]]

# Delay buffers ahead of a leaf cell's clock input; the new nets are no
# distribution nets (their names do not match the distribution's), and they
# carry no rule.
proc delay_leaf {leaf count} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set input [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]
  regexp {_ASAP7_75t_(\w+)$} [[$leaf getMaster] getName] -> vt
  lassign [$leaf getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set index [incr ::leaf_delay_index]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$vt -load_pins [get_pins [$leaf getName]/$input] \
      -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
      -buffer_name clock_leaf_delay$index -net_name clock_leaf_delay_net$index
    set net [[$leaf findITerm $input] getNet]
    $net setSigType CLOCK
    $net setNonDefaultRule NULL
  }
}
set ::leaf_delay_index 0

# Every register and macro clock pin hangs on one leaf cell (a clock gate or
# a pad buffer). Leaf nets are routed on M2 and M3, so the smallest size that
# keeps their slew under the bound is found with M3's resistance. Among the
# sizes from there up, each leaf then takes the one whose sinks arrive
# nearest the common target at the slow corner, with the tree's own estimate.
set slew_bound 65.0
set families [dict create \
  ICG {ICGx2 ICGx3 ICGx4 ICGx5} \
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f}]

foreach clock {core_clk stream_clk} {
  set leaves {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ${clock}_pad* $name] || ($clock eq "core_clk" && [string match ICG* $master])} {
      lappend leaves $inst
    }
  }

  set_wire_rc -clock -layer M3
  estimate_parasitics -placement
  set smallest [dict create]
  set unmet 0
  foreach leaf $leaves {
    regexp {^([A-Z]+)(x[0-9a-z]+)_ASAP7_75t_(\w+)$} [[$leaf getMaster] getName] -> family size vt
    set cell [get_cells [$leaf getName]]
    set sizes [dict get $families $family]
    set chosen ""
    foreach size $sizes {
      replace_cell $cell [lindex [get_lib_cells */${size}_ASAP7_75t_$vt] 0]
      if {[lindex [leaf_state $leaf] 1] <= $slew_bound} {
        set chosen $size
        break
      }
    }
    if {$chosen eq ""} {
      set chosen [lindex $sizes end]
      incr unmet
    }
    dict set smallest [$leaf getName] [lrange $sizes [lsearch $sizes $chosen] end]
    replace_cell $cell [lindex [get_lib_cells */${chosen}_ASAP7_75t_$vt] 0]
  }

  # The target is the latest of the leaves' earliest arrivals, which is the
  # least insertion delay at which every leaf can meet it.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set before {}
  set fastest {}
  foreach leaf $leaves {
    regexp {^([A-Z]+)(x[0-9a-z]+)_ASAP7_75t_(\w+)$} [[$leaf getMaster] getName] -> family size vt
    lappend before [lindex [leaf_state $leaf] 0]
    set cell [get_cells [$leaf getName]]
    set best ""
    foreach size [dict get $smallest [$leaf getName]] {
      replace_cell $cell [lindex [get_lib_cells */${size}_ASAP7_75t_$vt] 0]
      set mean [lindex [leaf_state $leaf] 0]
      if {$best eq "" || $mean < $best} {
        set best $mean
      }
    }
    replace_cell $cell [lindex [get_lib_cells */[lindex [dict get $smallest [$leaf getName]] 0]_ASAP7_75t_$vt] 0]
    lappend fastest $best
  }
  set target [tcl::mathfunc::max {*}$fastest]

  set after {}
  foreach leaf $leaves {
    regexp {^([A-Z]+)(x[0-9a-z]+)_ASAP7_75t_(\w+)$} [[$leaf getMaster] getName] -> family size vt
    set cell [get_cells [$leaf getName]]
    set best ""
    foreach size [dict get $smallest [$leaf getName]] {
      replace_cell $cell [lindex [get_lib_cells */${size}_ASAP7_75t_$vt] 0]
      set mean [lindex [leaf_state $leaf] 0]
      if {$best eq "" || abs($mean - $target) < [lindex $best 0]} {
        set best [list [expr {abs($mean - $target)}] $size]
      }
    }
    replace_cell $cell [lindex [get_lib_cells */[lindex $best 1]_ASAP7_75t_$vt] 0]
    lappend after [lindex [leaf_state $leaf] 0]
  }

  # A leaf whose fastest size leaves it far from the target (a branch with
  # few loads near its region, say) cannot be slowed by sizing. Such a leaf
  # gets delay buffers ahead of its input, of the leaf's own threshold
  # voltage so that it tracks its leaf over the corners, until its sinks are
  # within the leaf tolerance of the target. The estimate on M5 reads leaves
  # 15 to 48 ps later than the routed layout, depending on their place (run
  # record "Frozen outline"), so the tolerance is a quarter of the skew bound
  # and the rest is left to that error.
  set leaf_tolerance 20.0
  set early {}
  foreach leaf $leaves {
    set mean [lindex [leaf_state $leaf] 0]
    if {$target - $mean > $leaf_tolerance} {
      lappend early [list $leaf $mean]
    }
  }
  set leaf_delays 0
  if {[llength $early]} {
    set earliest_leaf [lindex [lsort -real -index 1 $early] 0]
    lassign $earliest_leaf first first_mean
    # the sizes were changed since the last estimate
    estimate_parasitics -placement
    delay_leaf $first 1
    estimate_parasitics -placement
    set leaf_step [expr {[lindex [leaf_state $first] 0] - $first_mean}]
    if {$leaf_step < 5.0} {
      utl::error FLW 952 [format "clock balance %s: a leaf delay buffer adds only %.1f ps" $clock $leaf_step]
    }
    set leaf_delays 1
    # Every leaf is timed before any buffer of the pass is inserted, since
    # the estimate holds only for the netlist that it was made on.
    foreach pass {1 2} {
      set counts {}
      foreach item $early {
        set leaf [lindex $item 0]
        set gap [expr {$target - [lindex [leaf_state $leaf] 0]}]
        if {$gap > $leaf_tolerance} {
          lappend counts $leaf [expr {min(8, max(1, int(floor($gap / $leaf_step))))}]
        }
      }
      foreach {leaf count} $counts {
        delay_leaf $leaf $count
        incr leaf_delays $count
      }
      estimate_parasitics -placement
    }
    puts [format "clock balance %s: leaf delay step %.1f ps" $clock $leaf_step]
  }
  set final {}
  set still 0
  foreach leaf $leaves {
    set mean [lindex [leaf_state $leaf] 0]
    lappend final $mean
    if {$target - $mean > $leaf_tolerance} {
      incr still
    }
  }
  puts [format "clock balance %s: %d leaves more than %.0f ps before the target, %d delay buffers ahead of them, %d still early, leaf means %.1f to %.1f ps" \
    $clock [llength $early] $leaf_tolerance $leaf_delays $still \
    [tcl::mathfunc::min {*}$final] [tcl::mathfunc::max {*}$final]]

  puts "clock balance $clock: $unmet leaves over the slew bound at their largest size"
  puts [format "clock balance %s: %d leaves, target %.1f ps, leaf means %.1f to %.1f ps before, %.1f to %.1f ps after" \
    $clock [llength $leaves] $target \
    [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
}
