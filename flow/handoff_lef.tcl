read_db $::env(HANDOFF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# The block has nothing but its supply straps above the top signal layer, and
# they are pins already. The obstructions on those layers are removed, so that
# the top can run its own straps between them.
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set supply_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    lappend supply_layers [$layer getName]
  }
}

set input [open $::env(HANDOFF_LEF)]
set lines [split [read -nonewline $input] "\n"]
close $input
set kept {}
set in_obstruction 0
set skipping 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set skipping 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skipping [expr {$layer in $supply_layers}]
  }
  if {!$skipping} {
    lappend kept $line
  }
}

set output [open $::env(HANDOFF_LEF) w]
puts $output [join $kept "\n"]
close $output
