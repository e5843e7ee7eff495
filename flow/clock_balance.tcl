# Every register and macro clock pin hangs on one leaf cell (a clock gate or a
# pad buffer). Each leaf cell is sized so that its sinks arrive nearest the
# median of all leaves at the slow corner, with the slew at its sinks kept
# under a bound that holds the typical-corner limit of 60 ps (slews at SS
# run about 1.5 times those at TT).
set block [ord::get_db_block]
set slew_bound 85.0
set families [dict create \
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} \
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f}]

proc leaf_state {inst} {
  set arrivals {}
  set slews {}
  foreach iterm [[[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend arrivals [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list $mean [tcl::mathfunc::max {*}$slews]]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

foreach clock {core_clk stream_clk} {
  set leaves {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ${clock}_pad* $name] || ($clock eq "core_clk" && [string match ICG* $master])} {
      lappend leaves $inst
    }
  }
  set before {}
  foreach leaf $leaves {
    lappend before [lindex [leaf_state $leaf] 0]
  }
  set target [median $before]

  set after {}
  set resized 0
  foreach leaf $leaves {
    set original [[$leaf getMaster] getName]
    regexp {^([A-Z]+)(x[0-9a-z]+)_ASAP7_75t_(\w+)$} $original -> family size vt
    set cell [get_cells [$leaf getName]]
    set best ""
    foreach size [dict get $families $family] {
      set master ${size}_ASAP7_75t_$vt
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      lassign [leaf_state $leaf] mean slew
      set score [expr {abs($mean - $target) + ($slew > $slew_bound ? 1000.0 + $slew : 0.0)}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $master $mean]
      }
    }
    replace_cell $cell [lindex [get_lib_cells */[lindex $best 1]] 0]
    lappend after [lindex [leaf_state $leaf] 0]
    if {[lindex $best 1] ne $original} {
      incr resized
    }
  }
  puts [format "clock balance %s: %d leaves, %d resized, target %.1f ps, leaf means %.1f to %.1f ps before, %.1f to %.1f ps after" \
    $clock [llength $leaves] $resized $target \
    [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
}
