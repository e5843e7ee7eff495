source [file join [file dirname [info script]] scan_replace.tcl]

# The swap deleted the flops that the exceptions named, so the constraints
# are read again from their source.
source [file join [file dirname [info script]] constraints.tcl]

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $micron}]
set core_bottom [expr {[$core yMin] / $micron}]
set core_right [expr {[$core xMax] / $micron}]
set core_top [expr {[$core yMax] / $micron}]

# macros by role
set banks {}
set delay_line {}
set input_fifo {}
set output_fifo {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  switch -glob -- "[$master getName] $name" {
    "fakeram_256x128 *u_bank*" { lappend banks $name }
    "fakeregfile_64x64 *u_fft*" { lappend delay_line $name }
    "fakeregfile_64x64 *u_in_fifo*" { lappend input_fifo $name }
    "fakeregfile_64x64 *u_out_fifo*" { lappend output_fifo $name }
    default { utl::error FLW 910 "macro $name has no place in the floorplan" }
  }
  dict set width $name [expr {[$master getWidth] / $micron}]
  dict set height $name [expr {[$master getHeight] / $micron}]
}
if {[llength $banks] != 16 || [llength $delay_line] != 1 || [llength $input_fifo] != 2 || [llength $output_fifo] != 2} {
  utl::error FLW 911 "found [llength $banks] banks, [llength $delay_line] delay line, [llength $input_fifo] + [llength $output_fifo] FIFO macros"
}
set banks [lsort -dictionary $banks]
set input_fifo [lsort -dictionary $input_fifo]
set output_fifo [lsort -dictionary $output_fifo]
set bank_width [dict get $width [lindex $banks 0]]
set bank_height [dict get $height [lindex $banks 0]]
set file_width [dict get $width [lindex $input_fifo 0]]
set file_height [dict get $height [lindex $input_fifo 0]]

# Channel rows must keep 14 um after the row halos on both sides, or tapcell
# leaves them without taps.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $micron}]
set halo $::env(MACRO_ROWS_HALO_X)
set channel [expr {ceil((14.0 + 2.0 * $halo) / $site_width) * $site_width}]

# bank rows, four facing pairs each, east strip for the output FIFO
set row_width [expr {8 * $bank_width + 4 * $channel}]
set row_right [expr {$core_right - $file_width - $channel}]
set row_left [expr {$row_right - $row_width}]
set band [expr {$core_top - $core_bottom - 2 * $bank_height}]
if {$row_left - $core_left < $file_width + $channel || $band < 2 * $channel} {
  utl::error FLW 912 [format "core %.1f x %.1f um is too small for the bank rows" \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
}

# place_macro moves a macro up onto the M4 track of its pins, so the north
# row is asked for one track lower to stay inside the core, and stacked
# register files start from the top of the one below.
set track [expr {[[[[ord::get_db] getTech] findLayer M4] getPitch] / $micron}]
set south_y $core_bottom
set north_y [expr {$core_top - $bank_height - $track}]
for {set pair 0} {$pair < 4} {incr pair} {
  set left_x [expr {$row_left + $pair * (2 * $bank_width + $channel)}]
  set right_x [expr {$left_x + $bank_width + $channel}]
  place_macro -macro_name [lindex $banks [expr {2 * $pair}]] -location [list $left_x $south_y] -orientation MY
  place_macro -macro_name [lindex $banks [expr {2 * $pair + 1}]] -location [list $right_x $south_y] -orientation R0
  place_macro -macro_name [lindex $banks [expr {8 + 2 * $pair}]] -location [list $left_x $north_y] -orientation R180
  place_macro -macro_name [lindex $banks [expr {9 + 2 * $pair}]] -location [list $right_x $north_y] -orientation MX
}

# input FIFO and delay line on the west edge, output FIFO in the southeast
set y [expr {($core_bottom + $core_top) / 2.0 - $file_height}]
foreach name [concat $input_fifo $delay_line] {
  place_macro -macro_name $name -location [list $core_left $y] -orientation MY
  set y [expr {[[[$block findInst $name] getBBox] yMax] / $micron}]
}
set y $core_bottom
foreach name $output_fifo {
  place_macro -macro_name $name -location [list [expr {$core_right - $file_width}] $y] -orientation R0
  set y [expr {[[[$block findInst $name] getBBox] yMax] / $micron}]
}

foreach name [concat $banks $delay_line $input_fifo $output_fifo] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Each channel takes both banks' 267 pins. A partial blockage keeps its
# select and merge cells sparse enough for the pins to be reached.
foreach first {0 2 4 6 8 10 12 14} {
  set left [[$block findInst [lindex $banks $first]] getBBox]
  set right [[$block findInst [lindex $banks [expr {$first + 1}]]] getBBox]
  create_blockage -region [list [expr {[$left xMax] / $micron}] [expr {[$left yMin] / $micron}] \
    [expr {[$right xMin] / $micron}] [expr {[$right yMax] / $micron}]] -max_density $::env(FPE_CHANNEL_DENSITY)
}

puts [format "floorplan: channels %.2f um, bank rows %.2f to %.2f um, band %.2f um" $channel $row_left $row_right $band]
