set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set leaf_size 32
set trunk_step [expr {int(90 * $micron)}]

proc place_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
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

# Sinks are split in two along the longer side of their box until each
# group holds at most the leaf size.
proc leaf_groups {points size} {
  set count [llength $points]
  if {$count <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set parts [expr {($count + $size - 1) / $size}]
  set first [expr {int(round(double($count) * ($parts / 2) / $parts))}]
  set sorted [lsort -real -index $axis $points]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$first - 1}]] $size] \
                 [leaf_groups [lrange $sorted $first end] $size]]
}

# Each ungated group and each macro clock pin hangs on a pad buffer, which
# stands in for a clock gate's delay so that every sink has one cell between
# the tree and its pin. The pads are sized after the tree is built.
proc hang_on_pad {root pins name} {
  set points {}
  foreach pin $pins {
    lappend points [pin_location $pin]
  }
  lassign [center $points] x y
  set pad [place_cell BUFx4f_ASAP7_75t_L $name $x $y]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_clk]
  $net setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  [$pad findITerm A] connect $root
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

# core trunk, north from the corner port and then east to the bank hub
set port_net [[$block findBTerm core_clk] getNet]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set start_y [$port_box yMax]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks $inst
  }
}
set hub_x [expr {([tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] xMin}]] + [tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] xMax}]]) / 2}]
set hub_y [expr {([tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] yMin}]] + [tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] yMax}]]) / 2}]
set core_sinks [clock_sinks $port_net]

# The first trunk buffer stands at the port, so that the port's driver sees
# no long wire.
set path_length [expr {($hub_y - $start_y) + ($hub_x - $start_x)}]
set stages [expr {max(1, int(ceil(double($path_length) / $trunk_step))) + 1}]
set driver_net $port_net
for {set stage 1} {$stage <= $stages} {incr stage} {
  set along [expr {double($path_length) * ($stage - 1) / ($stages - 1)}]
  if {$along <= $hub_y - $start_y} {
    set x $start_x
    set y [expr {$start_y + $along}]
  } else {
    set x [expr {$start_x + $along - ($hub_y - $start_y)}]
    set y $hub_y
  }
  set name [expr {$stage == $stages ? "core_clk_root_buf" : "core_clk_trunk_buf$stage"}]
  set buffer [place_cell BUFx16f_ASAP7_75t_L $name $x $y]
  set net [odb::dbNet_create $block [expr {$stage == $stages ? "core_clk_root" : "core_clk_trunk$stage"}]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  set driver_net $net
}
set core_root $driver_net

# core sinks: clock gates, macro pins and ungated registers
set gates {}
set macro_pins {}
set ungated {}
foreach iterm $core_sinks {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend macro_pins $iterm
  } else {
    lappend ungated $iterm
  }
}

# Gates are cloned so that each drives one leaf group near its registers.
set clones 0
foreach gate $gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  set points {}
  foreach sink [clock_sinks $gate_net] {
    lappend points [concat [pin_location $sink] [list $sink]]
  }
  set groups [leaf_groups $points $leaf_size]
  set index 0
  foreach group $groups {
    lassign [center $group] x y
    set master [expr {[llength $group] > 16 ? "ICGx4_ASAP7_75t_L" : "ICGx2_ASAP7_75t_L"}]
    if {$index == 0} {
      $gate swapMaster [$db findMaster $master]
      $gate setLocation [expr {int($x)}] [expr {int($y)}]
      set target $gate
    } else {
      set target [place_cell $master "[$gate getName]_clone$index" $x $y]
      foreach pin {ENA SE} {
        [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gate_net getName]_clone$index"]
      $net setSigType CLOCK
      [$target findITerm GCLK] connect $net
      foreach point $group {
        set sink [lindex $point 2]
        $sink disconnect
        $sink connect $net
      }
      incr clones
    }
    [$target findITerm CLK] disconnect
    [$target findITerm CLK] connect $core_root
    incr index
  }
}

set pads 0
# A flat name with a hierarchy separator is not found again in a SPEF, so
# the macro's name is flattened into the pad's.
proc pad_name {prefix pin} {
  set macro [regsub -all {[^A-Za-z0-9]+} [[$pin getInst] getName] _]
  return "${prefix}_[string trim $macro _]_[[$pin getMTerm] getName]"
}

foreach pin $macro_pins {
  hang_on_pad $core_root [list $pin] [pad_name core_clk_pad $pin]
  incr pads
}
set points {}
foreach sink $ungated {
  lappend points [concat [pin_location $sink] [list $sink]]
}
foreach group [leaf_groups $points $leaf_size] {
  hang_on_pad $core_root [lmap point $group {lindex $point 2}] "core_clk_pad$pads"
  incr pads
}
puts "clock: core trunk of $stages buffers to ([expr {$hub_x / $micron}], [expr {$hub_y / $micron}]), [llength $gates] gates with $clones clones, $pads pads"

# stream clock, islands apart, with no trunk
set stream_net [[$block findBTerm stream_clk] getNet]
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set island_points [dict create west {} east {}]
set stream_pads 0
foreach sink [clock_sinks $stream_net] {
  set location [pin_location $sink]
  if {[[[$sink getInst] getMaster] isBlock]} {
    hang_on_pad $stream_net [list $sink] [pad_name stream_clk_pad $sink]
    incr stream_pads
    continue
  }
  set island [expr {[lindex $location 0] < $die_middle ? "west" : "east"}]
  dict lappend island_points $island [concat $location [list $sink]]
}
dict for {island points} $island_points {
  foreach group [leaf_groups $points $leaf_size] {
    hang_on_pad $stream_net [lmap point $group {lindex $point 2}] "stream_clk_pad$stream_pads"
    incr stream_pads
  }
}
puts "clock: $stream_pads stream pads"
