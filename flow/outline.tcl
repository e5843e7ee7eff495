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

# The outline is frozen at RTL freeze, so a later synthesis moves no edge,
# pin or strap. The starting utilization is only reported against it.
set ::env(DIE_AREA) "0 0 328.860 219.240"
set ::env(CORE_AREA) "2.160 2.160 326.700 217.080"
set core_width 324.54
set core_height 214.92

# die that the starting utilization alone would give, at ratio R and margin m:
# (R H - 2m)(H - 2m) = core area
set ratio $::env(FPE_DIE_RATIO)
set margin $::env(CORE_MARGIN)
set linear [expr {2.0 * $margin * ($ratio + 1)}]
set constant [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {($linear + sqrt($linear * $linear - 4.0 * $ratio * $constant)) / (2.0 * $ratio)}]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um at %.2f%% start utilization" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "outline: %.0f%% alone would give a die of %.3f x %.3f um" \
  $::env(FPE_START_UTILIZATION) [expr {$ratio * $die_height}] $die_height]
puts "outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
