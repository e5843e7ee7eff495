set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# sizes of the core tree, derived in the design plan's clock section
set leaf_size 20
set leaf_span [expr {25 * $micron}]
set branch_size 8
set branch_span [expr {40 * $micron}]
set region_size 8
set region_span [expr {100 * $micron}]
set repeater_step [expr {110 * $micron}]
set line_spread [expr {1.5 * $micron}]
set line_buffer BUFx16f_ASAP7_75t_SL
set region_buffer BUFx16f_ASAP7_75t_SL
set branch_buffer BUFx12f_ASAP7_75t_SL

proc place_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc center {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# the member nearest the center, which lies on a legal site
proc medoid {points} {
  lassign [center $points] x y
  set best ""
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $point 0] [lindex $point 1]]
    }
  }
  return [lrange $best 1 2]
}

# Points are split in two along the longer side of their box until each
# group holds at most size points and spans at most span on either side.
proc clusters {points size span} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1 || ($count <= $size && $width <= $span && $height <= $span)} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set first [expr {max(1, int(round(double($count) * ($parts / 2) / $parts)))}]
  set sorted [lsort -real -index $axis $points]
  return [concat [clusters [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
                 [clusters [lrange $sorted $first end] $size $span]]
}

# Each ungated group and each macro clock pin hangs on a pad buffer, which
# stands in for a clock gate's delay so that every sink has one cell between
# the tree and its pin. The pads are sized after the tree is built.
proc hang_on_pad {pins name} {
  set points {}
  foreach pin $pins {
    lappend points [pin_location $pin]
  }
  lassign [center $points] x y
  set pad [place_cell BUFx4f_ASAP7_75t_L $name $x $y]
  set net [clock_net ${name}_clk]
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  [$pad findITerm Y] connect $net
  return $pad
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# A flat name with a hierarchy separator is not found again in a SPEF, so
# the macro's name is flattened into the pad's. No net takes the name of an
# instance, which Verilog readers refuse and SPEF readers take for a pin.
proc pad_name {prefix pin} {
  set macro [regsub -all {[^A-Za-z0-9]+} [[$pin getInst] getName] _]
  return "${prefix}_[string trim $macro _]_[[$pin getMTerm] getName]"
}

# core sinks: clock gates, macro pins and ungated registers
set port_net [[$block findBTerm core_clk] getNet]
set gates {}
set macro_pins {}
set ungated {}
foreach iterm [clock_sinks $port_net] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend macro_pins $iterm
  } else {
    lappend ungated $iterm
  }
}

# leaf cells: every input is left open until the distribution is built
set leaf_inputs {}

# Gates are cloned so that each drives one leaf group near its registers.
set clones 0
foreach gate $gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  set points {}
  foreach sink [clock_sinks $gate_net] {
    lappend points [concat [pin_location $sink] [list $sink]]
  }
  set index 0
  foreach group [clusters $points $leaf_size $leaf_span] {
    lassign [center $group] x y
    set master [expr {[llength $group] > 12 ? "ICGx4_ASAP7_75t_L" : "ICGx2_ASAP7_75t_L"}]
    if {$index == 0} {
      $gate swapMaster [$db findMaster $master]
      $gate setLocation [expr {int($x)}] [expr {int($y)}]
      set target $gate
    } else {
      set target [place_cell $master "[$gate getName]_clone$index" $x $y]
      foreach pin {ENA SE} {
        [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [clock_net "[$gate_net getName]_clone$index"]
      [$target findITerm GCLK] connect $net
      foreach point $group {
        set sink [lindex $point 2]
        $sink disconnect
        $sink connect $net
      }
      incr clones
    }
    [$target findITerm CLK] disconnect
    lappend leaf_inputs [list $x $y [$target findITerm CLK]]
    incr index
  }
}

set pads 0
foreach pin $macro_pins {
  set pad [hang_on_pad [list $pin] [pad_name core_clk_pad $pin]]
  lassign [$pad getLocation] x y
  lappend leaf_inputs [list $x $y [$pad findITerm A]]
  incr pads
}
set points {}
foreach sink $ungated {
  lappend points [concat [pin_location $sink] [list $sink]]
}
foreach group [clusters $points $leaf_size $leaf_span] {
  set pad [hang_on_pad [lmap point $group {lindex $point 2}] "core_clk_pad$pads"]
  lassign [$pad getLocation] x y
  lappend leaf_inputs [list $x $y [$pad findITerm A]]
  incr pads
}

# branch buffers, each at the leaf cell nearest the middle of its group
set branch_inputs {}
set branches 0
foreach group [clusters $leaf_inputs $branch_size $branch_span] {
  lassign [medoid $group] x y
  set buffer [place_cell $branch_buffer core_clk_branch$branches $x $y]
  set net [clock_net core_clk_branch${branches}_net]
  [$buffer findITerm Y] connect $net
  foreach point $group {
    [lindex $point 2] connect $net
  }
  lappend branch_inputs [list $x $y [$buffer findITerm A]]
  incr branches
}

# region buffers
set regions {}
set index 0
foreach group [clusters $branch_inputs $region_size $region_span] {
  lassign [medoid $group] x y
  set buffer [place_cell $region_buffer core_clk_region$index $x $y]
  set net [clock_net core_clk_region${index}_net]
  [$buffer findITerm Y] connect $net
  foreach point $group {
    [lindex $point 2] connect $net
  }
  lappend regions [list $x $y [$buffer findITerm A]]
  incr index
}

# The root buffer stands at the port, so that the port's driver sees no
# long wire.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set start_y [$port_box yMax]
set root [place_cell $line_buffer core_clk_root_buf $start_x $start_y]
set root_net [clock_net core_clk_root]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net

# Repeaters cannot stand on a macro, so each one slides back along its
# line until it is clear of every macro and its halo.
set blocked {}
set halo [expr {int(1.5 * $micron)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc on_macro {x y} {
  foreach box $::clock_blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set ::clock_blocked $blocked

# A line runs from the root up or down to the region's row and then east,
# so that no path to a region turns back on itself.
proc line_point {x0 y0 x1 y1 along} {
  set vertical [expr {abs($y1 - $y0)}]
  if {$along <= $vertical} {
    return [list $x0 [expr {$y0 + ($y1 >= $y0 ? $along : -$along)}]]
  }
  return [list [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * ($along - $vertical)}] $y1]
}

set repeaters 0
set longest 0.0
set index 0
foreach region $regions {
  lassign $region x y input

  # Each line starts with a buffer of its own beside the root and runs north
  # in a column of its own, and the root drives short stubs only. With every
  # line in one column, the global router could not fit their rule there and
  # did not converge.
  set column [expr {$start_x + $index * $line_spread}]
  set length [expr {abs($y - $start_y) + abs($x - $column)}]
  set longest [expr {max($longest, $length / $micron)}]
  set stages [expr {int(ceil(double($length) / $repeater_step))}]
  set buffer [place_cell $line_buffer core_clk_line${index}_buf0 $column [expr {$start_y + 0.3 * $micron}]]
  set driver [clock_net core_clk_line${index}_0]
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $driver
  incr repeaters
  for {set stage 1} {$stage < $stages} {incr stage} {
    set along [expr {double($length) * $stage / $stages}]
    lassign [line_point $column $start_y $x $y $along] px py
    while {[on_macro $px $py] && $along > 0} {
      set along [expr {$along - $micron}]
      lassign [line_point $column $start_y $x $y $along] px py
    }
    set buffer [place_cell $line_buffer core_clk_line${index}_buf$stage $px $py]
    set net [clock_net core_clk_line${index}_$stage]
    [$buffer findITerm A] connect $driver
    [$buffer findITerm Y] connect $net
    set driver $net
    incr repeaters
  }
  $input connect $driver
  incr index
}
puts [format "clock: core tree of %d leaf cells (%d gates with %d clones, %d pads), %d branches, %d regions, %d line repeaters, longest line %.0f um" \
  [llength $leaf_inputs] [llength $gates] $clones $pads $branches [llength $regions] $repeaters $longest]

# The root net, the lines and the region nets are routed at double spacing,
# which halves their coupling, and every distribution net is kept on M6 and
# M7 (global_route.tcl). Their width stays the layer's: the kit forbids M6 and
# M7 wires of an even multiple of the minimum width (M6.W.3, M7.W.3), and a
# jog in a double-width M6 wire broke RectOnly in detailed routing. The rule
# is built layer by layer up to M7, where create_ndr would add the layers
# above the routing range as well. Branch nets are short and carry no rule:
# the global router could not place the rule in some cells at their pins.
set rule [odb::dbTechNonDefaultRule_create $block trunk_rule]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [[$db getTech] findLayer $name]
  set layer_rule [odb::dbTechLayerRule_create $rule $layer]
  $layer_rule setWidth [$layer getWidth]
  $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
}
set ruled 0
foreach net [$block getNets] {
  if {[regexp {^core_clk_(root|line\d+_\d+|region\d+_net)$} [$net getName]]} {
    $net setNonDefaultRule $rule
    incr ruled
  }
}
puts "clock: $ruled core distribution nets under trunk_rule"

# stream clock, islands apart, built by the tree builder from the port
set stream_net [[$block findBTerm stream_clk] getNet]
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set island_points [dict create west {} east {}]
set stream_pads 0
foreach sink [clock_sinks $stream_net] {
  set location [pin_location $sink]
  if {[[[$sink getInst] getMaster] isBlock]} {
    set pad [hang_on_pad [list $sink] [pad_name stream_clk_pad $sink]]
    [$pad findITerm A] connect $stream_net
    incr stream_pads
    continue
  }
  set island [expr {[lindex $location 0] < $die_middle ? "west" : "east"}]
  dict lappend island_points $island [concat $location [list $sink]]
}
dict for {island points} $island_points {
  foreach group [clusters $points $leaf_size $leaf_span] {
    set pad [hang_on_pad [lmap point $group {lindex $point 2}] "stream_clk_pad$stream_pads"]
    [$pad findITerm A] connect $stream_net
    incr stream_pads
  }
}
puts "clock: $stream_pads stream pads"
