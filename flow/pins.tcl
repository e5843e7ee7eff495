set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [expr {[$die yMax] / $micron}]
set core_left [expr {[$core xMin] / $micron}]
set core_right [expr {[$core xMax] / $micron}]

proc port_names {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

# Edge pins keep clear of the macros that stand against that edge, whose
# obstructions cover M1 to M4.
set west_clear [expr {[$die yMax] / $micron}]
set east_clear 0.0
set south_clear [expr {[$die xMax] / $micron}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] / $micron <= $core_left + 0.01} {
    set west_clear [expr {min($west_clear, [$box yMin] / $micron)}]
  }
  if {[$box xMax] / $micron >= $core_right - 0.01} {
    set east_clear [expr {max($east_clear, [$box yMax] / $micron)}]
  }
  if {[$box yMin] == [$core yMin]} {
    set south_clear [expr {min($south_clear, [$box xMin] / $micron)}]
  }
}

# core clock and reset at the southwest corner
set pin_x [expr {$core_left + 1.0}]
foreach name {core_clk core_rst_n} {
  place_pin -pin_name $name -layer M5 -location [list $pin_x 0] -pin_size {0.024 0.48} -force_to_die_boundary
  set pin_x [expr {$pin_x + 1.0}]
}

# input stream, flags and stream clock on the west edge, below the input FIFO
set west [port_names $block {in_valid in_data* in_ready flag_done flag_error stream_clk stream_rst_n}]
set_io_pin_constraint -pin_names $west -region [format "left:%.2f-%.2f" 1.0 [expr {$west_clear - 1.0}]]

# output stream on the east edge, above the output FIFO
set east [port_names $block {out_valid out_data* out_ready}]
set_io_pin_constraint -pin_names $east -region [format "right:%.2f-%.2f" [expr {$east_clear + 1.0}] [expr {$die_top - 1.0}]]

# scan on the south edge, west of the bank row
set south [port_names $block {scan_en scan_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.2f-%.2f" [expr {$pin_x + 1.0}] [expr {$south_clear - 1.0}]]
