# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final
# report. Sign-off's kit value of 0.4 ohm a square at the minimum width is used for both.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2

# The stock report feeds each rail over all of its pins, which are every M8 and M9 strap.
# Sign-off feeds it over the pins on their highest layer only, so the wrapper below turns
# the lower pins into plain wires before the analysis. 6_final.odb is written before it
# and keeps its pins.
rename ::analyze_power_grid ::stock_analyze_power_grid

proc ::analyze_power_grid {args} {
  set block [ord::get_db_block]
  set net_name [dict get $args -net]
  set net [$block findNet $net_name]

  set top_level 0
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  if {$top_level == 0} {
    error "$net_name has no pin to feed the drop analysis"
  }

  set wire [odb::dbSWire_create $net ROUTED]
  set feeds {}
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$layer getRoutingLevel] == $top_level} {
          lappend feeds $layer $rect
        } else {
          odb::dbSBox_create $wire $layer {*}$rect STRIPE
        }
      }
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach {layer rect} $feeds {
    odb::dbBox_create $pin $layer {*}$rect
  }
  $pin setPlacementStatus FIRM
  puts "drop analysis of $net_name fed over [expr {[llength $feeds] / 2}] pin shapes on [[lindex $feeds 0] getName]"

  stock_analyze_power_grid {*}$args -voltage_file $::env(REPORTS_DIR)/${net_name}_voltage.csv
}
