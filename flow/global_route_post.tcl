# Runs after the global route stage's repairs, before the database is
# written. The clock distribution nets (root, lines, regions, branches of
# core_clk) are routed again with M6 and M7 as their only routing layers;
# their pins are reached by via stacks from the pins' own layers. Only these
# nets are routed, so the router sees the layers' blockages but not the other
# nets' guides; M6 and M7 carry about 10% and 1% of their resources before
# this step. The guides of every other net stay as they are.

set block [ord::get_db_block]
set distribution {}
foreach net [$block getNets] {
  if {[regexp {^core_clk_(root|line|region|branch)} [$net getName]]} {
    lappend distribution [$net getName]
  }
}
if {[llength $distribution] == 0} {
  utl::error FLW 950 "no clock distribution net found to route on M6 and M7"
}

# Guides below M6 whose centre lies more than 2 um from every pin of its net,
# counted before and after, so that the log shows what the step changed.
proc distribution_guides_away {names} {
  set block [ord::get_db_block]
  set away 0
  set nets 0
  foreach name $names {
    set net [$block findNet $name]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox]
    }
    set found 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] in {M6 M7}} {
        continue
      }
      set box [$guide getBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set nearest inf
      foreach pin $pins {
        set dx [expr {max(0, max([$pin xMin] - $x, $x - [$pin xMax]))}]
        set dy [expr {max(0, max([$pin yMin] - $y, $y - [$pin yMax]))}]
        set nearest [expr {min($nearest, $dx + $dy)}]
      }
      if {$nearest > 2.0 * [$block getDbUnitsPerMicron]} {
        incr away
        set found 1
      }
    }
    incr nets $found
  }
  return [list $away $nets]
}

lassign [distribution_guides_away $distribution] away nets
puts "clock distribution: [llength $distribution] nets, $away guides below M6 away from pins on $nets nets before routing them again"

set_routing_layers -signal M6-M7 -clock M6-M7
set_nets_to_route $distribution
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_distribution.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7

lassign [distribution_guides_away $distribution] away nets
puts "clock distribution: $away guides below M6 away from pins on $nets nets after routing them again"
if {$away > 0} {
  utl::error FLW 951 "clock distribution nets still have $away guides below M6 away from their pins"
}

# The guide file that the stage wrote before this hook is written again.
write_guides $::env(RESULTS_DIR)/route.guide
