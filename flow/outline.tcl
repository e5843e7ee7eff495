set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# starting area, cells of the synthesized netlist and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$::env(FPE_START_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} { break }
}
set site_width [expr {[$site getWidth] / $micron}]
set row_height [expr {[$site getHeight] / $micron}]

# die height H from (ratio H - 2 margin)(H - 2 margin) = core area
set ratio $::env(FPE_DIE_RATIO)
set margin $::env(CORE_MARGIN)
set linear [expr {2.0 * $margin * ($ratio + 1)}]
set constant [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {($linear + sqrt($linear * $linear - 4.0 * $ratio * $constant)) / (2.0 * $ratio)}]

# whole rows, and a die height of an even number of units so that the width is exact
set rows [expr {round(($die_height - 2.0 * $margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_units [expr {round(($core_height + 2.0 * $margin) * $micron)}]
set die_units [expr {$die_units + $die_units % 2}]
set die_height [expr {$die_units / $micron}]
set die_width [expr {$die_units * $ratio / $micron}]
set sites [expr {int(($die_width - 2.0 * $margin) / $site_width)}]
set core_width [expr {$sites * $site_width}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.1f x %.1f um at %.1f%% start utilization" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts "outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
