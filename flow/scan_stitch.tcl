set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]

# clock domain of a flop, through the clock gates and leaf buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# the flop that a synchronizer's first stage feeds, directly or through
# an inverter or buffer
proc second_stage {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  foreach iterm [[lindex $nets 0] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(INV|BUF|HB)} [$master getName]] && [$iterm isInputSignal]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend found [$iterm getInst]
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 930 "synchronizer [$flop getName] feeds [llength $found] flops"
  }
  return [lindex $found 0]
}

# scan flops by domain, a synchronizer's two stages as one unit
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set partners [dict create]
foreach inst $flops {
  if {[regexp {\.stage1_q} [$inst getName]]} {
    dict set partners [$inst getName] [second_stage $inst]
  }
}
set second_stages [dict create]
dict for {name partner} $partners {
  dict set second_stages [$partner getName] $name
}

set units [dict create core {} west {} east {}]
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $second_stages $name]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $partners $name]} {
    lappend members [dict get $partners $name]
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  if {$root eq "core_clk"} {
    set domain core
  } elseif {$root eq "stream_clk"} {
    set domain [expr {$x < $die_middle ? "west" : "east"}]
  } else {
    utl::error FLW 931 "scan flop $name has no clock from a port"
  }
  dict lappend units $domain [list $x $y $members [[[$inst findITerm CLK] getNet] getName]]
}

# Units are ordered along horizontal stripes, alternately east and west,
# so that each link is short.
proc snake {units stripe} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {int($y / $stripe)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Registers on one clock leaf follow each other, so that most links have
# no clock skew and need no hold delay. Leaves are taken in stripe order of
# their centres.
proc leaf_order {units stripe} {
  set leaves [dict create]
  foreach unit $units {
    dict lappend leaves [lindex $unit 3] $unit
  }
  set centres {}
  dict for {leaf members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach unit $members {
      set sum_x [expr {$sum_x + [lindex $unit 0]}]
      set sum_y [expr {$sum_y + [lindex $unit 1]}]
    }
    lappend centres [list [expr {int($sum_x / [llength $members])}] [expr {int($sum_y / [llength $members])}] $leaf]
  }
  set ordered {}
  foreach centre [snake $centres [expr {2 * $stripe}]] {
    set members [snake [dict get $leaves [lindex $centre 2]] $stripe]
    lappend ordered {*}$members
  }
  return $ordered
}

set stripe [expr {int(10.8 * $micron)}]
set core_units [leaf_order [dict get $units core] $stripe]
set core_flops 0
foreach unit $core_units {
  incr core_flops [llength [lindex $unit 2]]
}

# core chains of equal length, cut at unit boundaries
set chains {}
set chain {}
set placed 0
foreach unit $core_units {
  lappend chain $unit
  incr placed [llength [lindex $unit 2]]
  if {[llength $chains] < 15 && $placed * 16 >= ([llength $chains] + 1) * $core_flops} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain
lappend chains [leaf_order [dict get $units west] $stripe]
lappend chains [leaf_order [dict get $units east] $stripe]

# The links between the south-edge scan ports and the chain ends run up to
# the far side of the die, so they get repeaters at a fixed spacing.
proc repeaters {net from to name} {
  set block [ord::get_db_block]
  set spacing [expr {60.0 * [$block getDbUnitsPerMicron]}]
  lassign $from from_x from_y
  lassign $to to_x to_y
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {int($length / $spacing)}]
  for {set step 1} {$step <= $count} {incr step} {
    set share [expr {double($step) / ($count + 1)}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] ${name}_$step]
    $buffer setLocation [expr {int($from_x + $share * ($to_x - $from_x))}] [expr {int($from_y + $share * ($to_y - $from_y))}]
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block ${name}_net$step]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    set net $next
  }
  return $net
}

proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# stitching
set report {}
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  set first [lindex [lindex $chain 0] 2 0]
  set previous [repeaters $previous [port_location $scan_in] [$first getLocation] "scan_in${index}_repeater"]
  set count 0
  foreach unit $chain {
    foreach flop [lindex $unit 2] {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
        [$flop findITerm QN] connect $previous
      }
      incr count
    }
  }

  # scan_out was tied low until now
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  set last [lindex [lindex $chain end] 2 end]
  $scan_out connect [repeaters $previous [$last getLocation] [port_location $scan_out] "scan_out${index}_repeater"]
  lappend report [list $index $count [[lindex [lindex $chain 0] 2 0] getName] [[lindex [lindex $chain end] 2 end] getName]]
  incr index
}

# every scan flop is on exactly one chain
set on_chains 0
foreach line $report {
  incr on_chains [lindex $line 1]
}
if {$on_chains != [llength $flops]} {
  utl::error FLW 933 "$on_chains flops on chains, [llength $flops] scan flops"
}
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm SE] getNet]} {
    utl::error FLW 934 "scan flop [$inst getName] is left off the chains"
  }
}

set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file "chain length first last"
foreach line $report {
  puts $file $line
}
puts $file "off the chains:"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    puts $file "[$inst getName] $master"
  }
}
close $file
puts "scan: [llength $chains] chains, [llength $flops] flops, lengths [lmap line $report {lindex $line 1}]"
