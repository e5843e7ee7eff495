# Runs after the global route stage's repairs, before the database is
# written. The clock distribution nets (root, lines, regions, branches of
# core_clk) are routed again with M6 and M7 as their only routing layers;
# their pins are reached by via stacks from the pins' own layers. Only these
# nets are routed, so the router sees the layers' blockages but not the other
# nets' guides; M6 and M7 carry about 10% and 1% of their resources before
# this step. Cells whose M6 row or M7 column the supply straps leave with
# under two free tracks get no capacity on that layer for this route (see
# strap_blocked_runs below). The guides of every other net stay as they are.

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

# Global routing cells whose M6 row or M7 column a pair of supply straps
# leaves with under two free tracks count as open to the global router as
# long as one track is left, but the detailed router cannot use that track
# for a run along the cell, and it took the layer beneath instead (runs of
# up to 4.4 um on M4 and M5 in run record "Frozen outline"). For this route
# such cells are covered by routing obstructions on that layer, so the
# distribution nets pass them on the other layer; the obstructions are
# removed before the database is written. (A region adjustment of the global
# router left its resources unchanged in a trial.) A track is taken where a strap lies within the
# layer's spacing of a minimum-width wire on it, anywhere along the cell.
proc strap_blocked_runs {layer_name open_cells} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block getGCellGrid]
  set along [expr {$horizontal ? [$grid getGridX] : [$grid getGridY]}]
  set across [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set die [$block getDieArea]
  lappend along [expr {$horizontal ? [$die xMax] : [$die yMax]}]
  lappend across [expr {$horizontal ? [$die yMax] : [$die xMax]}]
  set tracks [$block findTrackGrid $layer]
  set positions [expr {$horizontal ? [$tracks getGridY] : [$tracks getGridX]}]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  # taken(track) lists the spans along the track that a strap covers
  array set taken {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
          continue
        }
        if {$horizontal} {
          set low [expr {[$wire yMin] - $reach}]; set high [expr {[$wire yMax] + $reach}]
          set span [list [$wire xMin] [$wire xMax]]
        } else {
          set low [expr {[$wire xMin] - $reach}]; set high [expr {[$wire xMax] + $reach}]
          set span [list [$wire yMin] [$wire yMax]]
        }
        set first [lsearch -integer -sorted -bisect $positions $low]
        for {set t [expr {max(0, $first)}]} {$t < [llength $positions]} {incr t} {
          set position [lindex $positions $t]
          if {$position >= $high} {
            break
          }
          if {$position > $low} {
            lappend taken($t) $span
          }
        }
      }
    }
  }
  # free(cell across, cell along): tracks of the row or column in the cell
  # that no strap takes
  set runs {}
  set cells 0
  for {set row 0} {$row < [llength $across] - 1} {incr row} {
    set low [lindex $across $row]
    set high [lindex $across [expr {$row + 1}]]
    set members {}
    for {set t [expr {max(0, [lsearch -integer -sorted -bisect $positions $low])}]} {$t < [llength $positions]} {incr t} {
      set position [lindex $positions $t]
      if {$position >= $high} {
        break
      }
      if {$position >= $low} {
        lappend members $t
      }
    }
    if {![llength $members]} {
      continue
    }
    set any 0
    foreach t $members {
      if {[info exists taken($t)]} {
        set any 1
      }
    }
    if {!$any} {
      continue
    }
    set start -1
    for {set cell 0} {$cell < [llength $along] - 1} {incr cell} {
      set from [lindex $along $cell]
      set to [lindex $along [expr {$cell + 1}]]
      set free 0
      foreach t $members {
        set open 1
        if {[info exists taken($t)]} {
          foreach span $taken($t) {
            if {[lindex $span 0] < $to && [lindex $span 1] > $from} {
              set open 0
              break
            }
          }
        }
        incr free $open
      }
      set shut [expr {$free < 2 && ![dict exists $open_cells "$row $cell"]}]
      if {$shut} {
        incr cells
        if {$start < 0} {
          set start $cell
        }
      }
      if {$start >= 0 && (!$shut || $cell == [llength $along] - 2)} {
        set end [expr {$shut ? $cell : $cell - 1}]
        lappend runs [list $row $start $end $low $high [lindex $along $start] [lindex $along [expr {$end + 1}]]]
        set start -1
      }
    }
  }
  return [list $runs $cells]
}

# The cell of each pin of a distribution net and its neighbours stay open,
# so that every pin can reach M6 and M7 (a pin under crossing straps would
# otherwise have no way out of its cell); the run along the row there is
# pin access, which the rule allows within 2 um of the pin.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set open_rows [dict create]
set open_columns [dict create]
foreach name $distribution {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    set column [lsearch -integer -sorted -bisect $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]]
    set row [lsearch -integer -sorted -bisect $grid_y [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach step {-1 0 1} {
      dict set open_rows "$row [expr {$column + $step}]" 1
      dict set open_columns "$column [expr {$row + $step}]" 1
    }
  }
}
set tech [[ord::get_db] getTech]
set obstructions {}
set blocked_cells [dict create]
foreach layer_name {M6 M7} {
  lassign [strap_blocked_runs $layer_name [expr {$layer_name eq "M6" ? $open_rows : $open_columns}]] runs cells
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  foreach run $runs {
    lassign $run row start end low high from to
    if {$horizontal} {
      lappend obstructions [odb::dbObstruction_create $block $layer $from $low $to $high]
    } else {
      lappend obstructions [odb::dbObstruction_create $block $layer $low $from $high $to]
    }
  }
  dict set blocked_cells $layer_name $runs
  puts "clock distribution: $layer_name has $cells global routing cells in [llength $runs] runs that the supply straps leave with under two free tracks, closed for this route"
  if {$cells == 0} {
    utl::error FLW 953 "no $layer_name global routing cell was found under the supply straps"
  }
}

# Guides of the distribution nets that run along a closed row or column
# through at least two of its cells, counted before and after the route.
proc guides_along_closed {names runs_by_layer} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    foreach guide [[$block findNet $name] getGuides] {
      set layer_name [[$guide getLayer] getName]
      if {![dict exists $runs_by_layer $layer_name]} {
        continue
      }
      set box [$guide getBox]
      set horizontal [expr {$layer_name eq "M6"}]
      set mid [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      set lo [expr {$horizontal ? [$box xMin] : [$box yMin]}]
      set hi [expr {$horizontal ? [$box xMax] : [$box yMax]}]
      foreach run [dict get $runs_by_layer $layer_name] {
        lassign $run row start end low high from to
        if {$mid < $low || $mid >= $high} {
          continue
        }
        # at least two cells of the run inside the guide
        if {min($hi, $to) - max($lo, $from) > ($high - $low) * 1.5} {
          incr count
          break
        }
      }
    }
  }
  return $count
}
puts "clock distribution: [guides_along_closed $distribution $blocked_cells] guides along closed rows and columns before routing them again"

set_routing_layers -signal M6-M7 -clock M6-M7
set_nets_to_route $distribution
global_route -congestion_iterations 30 -verbose -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_distribution.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

lassign [distribution_guides_away $distribution] away nets
puts "clock distribution: $away guides below M6 away from pins on $nets nets after routing them again"
puts "clock distribution: [guides_along_closed $distribution $blocked_cells] guides along closed rows and columns after routing them again"
if {$away > 0} {
  utl::error FLW 951 "clock distribution nets still have $away guides below M6 away from their pins"
}

# The guide file that the stage wrote before this hook is written again.
write_guides $::env(RESULTS_DIR)/route.guide
