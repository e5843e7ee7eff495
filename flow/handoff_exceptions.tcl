source $::env(PLATFORM_TCL)
read_db $::env(HANDOFF_ODB)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
set block [ord::get_db_block]

# mode constraints, resolved by the timer
set constraints $::env(HANDOFF_SDC)
utl::teeStringBegin
read_sdc $constraints
set messages [utl::teeStringEnd]
if {[regexp {not found|no valid objects} $messages]} {
  utl::error FLW 960 "a constraint in $constraints matches nothing"
}
set written $::env(HANDOFF_WORK)/[file rootname [file tail $constraints]]_exceptions_read.sdc
write_sdc -no_timestamp $written

# The written constraints are evaluated in a safe interpreter in which every
# object query returns a handle and every other command is recorded.
set parser [interp create -safe]
set collections [dict create]
set commands {}

proc collect {kind names} {
  global collections
  set handle "@[dict size $collections]"
  dict set collections $handle [list $kind $names]
  return $handle
}

proc record {args} {
  global commands
  lappend commands $args
  return ""
}

foreach kind {ports pins cells nets clocks lib_cells} {
  interp alias $parser get_$kind {} collect $kind
}
interp alias $parser unknown {} record
set input [open $written]
$parser eval [read $input]
close $input
interp delete $parser

proc objects_of {word} {
  global collections
  set found {}
  foreach handle $word {
    if {![dict exists $collections $handle]} {
      return {}
    }
    lassign [dict get $collections $handle] kind names
    foreach name $names {
      lappend found [list $kind $name]
    }
  }
  return $found
}

# A name goes out as the timer writes it, and must find exactly one object
# in the database, so that the same lookup inside an instance can be counted.
proc leaf_pin {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    utl::error FLW 961 "pin $name matches [llength $pins] pins"
  }
  return [get_full_name $pins]
}

proc leaf_cell {name} {
  set cells [get_cells -quiet $name]
  if {[llength $cells] != 1} {
    utl::error FLW 962 "cell $name matches [llength $cells] cells"
  }
  return [get_full_name $cells]
}

# Inside an instance a port of the block is a hierarchical pin, and
# get_ports finds the ports of the top instead. A port is therefore named by
# the leaf pins that its net drives inside the block.
proc port_loads {name} {
  global block
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getIoType] ne "INPUT"} {
    utl::error FLW 963 "port $name is not an input of the block"
  }
  set loads {}
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [leaf_pin [string map {\\ {}} [$iterm getName]]]
    }
  }
  if {$loads eq {}} {
    utl::error FLW 964 "port $name drives no pin inside the block"
  }
  return [lsort $loads]
}

proc query {kind names} {
  foreach name $names {
    if {[regexp {[\s{}\\*?]} $name]} {
      utl::error FLW 965 "object name $name cannot be written in a list"
    }
  }
  return "\[get_$kind {[join $names]}\]"
}

# Pins and cells keep their place in a path. Input ports become the first
# -through point, or the pins that take a case value.
proc translate {command} {
  set arguments [lassign $command name]
  set options {}
  set starts {}
  set throughs {}
  set ends {}
  set positional {}
  set ports {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word -> edge place]} {
      incr index
      set objects [objects_of [lindex $arguments $index]]
    } elseif {[objects_of $word] ne {}} {
      set edge ""
      set place positional
      set objects [objects_of $word]
    } else {
      lappend options $word
      continue
    }
    set kinds [lsort -unique [lmap object $objects {lindex $object 0}]]
    set names [lmap object $objects {lindex $object 1}]
    if {[llength $kinds] != 1} {
      utl::error FLW 966 "$name mixes [join $kinds { and }] in one list"
    }
    switch -- $kinds {
      pins {
        set text [query pins [lmap pin $names {leaf_pin $pin}]]
      }
      cells {
        set text [query cells [lmap cell $names {leaf_cell $cell}]]
      }
      ports {
        if {$place eq "to" || ($place eq "positional" && $name ne "set_case_analysis") || $ports ne {}} {
          utl::error FLW 967 "$name on ports [join $names] has no form inside an instance"
        }
        set ports [lsort $names]
        set text [query pins [concat {*}[lmap port $ports {port_loads $port}]]]
      }
      default {
        utl::error FLW 968 "$name on $kinds [join $names] has no form inside an instance"
      }
    }
    switch -- $place {
      from {
        if {$kinds eq "ports"} {
          set throughs [linsert $throughs 0 "-${edge}through $text"]
        } else {
          lappend starts "-${edge}from $text"
        }
      }
      through { lappend throughs "-${edge}through $text" }
      to { lappend ends "-${edge}to $text" }
      positional { lappend positional $text }
    }
  }
  if {$ports ne {} && $starts ne {}} {
    utl::error FLW 969 "$name starts both at ports and at inner objects"
  }
  return [list [join [concat $name $options $starts $throughs $ends $positional]] $ports]
}

# Exceptions are translated. Any other command on inner objects, apart from
# the derates, would be lost to the top, so it stops the run.
set exception_commands {set_case_analysis set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing}
set lines {}
set count 0
foreach command $commands {
  set name [lindex $command 0]
  if {$name in $exception_commands} {
    lassign [translate $command] text ports
    set counts {}
    foreach {- kind names} [regexp -all -inline {\[get_(pins|cells) \{([^\}]*)\}\]} $text] {
      lappend counts "[llength $names] [expr {[llength $names] == 1 ? [string trimright $kind s] : $kind}]"
    }
    set label [join $counts " and "]
    if {$ports ne {}} {
      set label "[join $ports { and }], [join $counts { and }] that [expr {[llength $ports] > 1 ? "their nets drive" : "its net drives"}]"
    }
    lappend lines "" "# $label"
    lappend lines $text
    incr count
    continue
  }
  foreach word $command {
    foreach object [objects_of $word] {
      if {[lindex $object 0] in {pins cells nets} && $name ne "set_timing_derate"} {
        utl::error FLW 970 "$name on [lindex $object 0] is not handed off"
      }
    }
  }
}
if {$count == 0} {
  utl::error FLW 971 "$constraints has no exception to hand off"
}

set source [file join [file tail [file dirname $constraints]] [file tail $constraints]]
set output [open $::env(HANDOFF_EXCEPTIONS) w]
puts $output "# generated by flow/handoff_exceptions.tcl from $source"
puts $output "set_units -time ps"
puts $output "
# Read inside an instance of fpe: current_instance INSTANCE, this file, then
# current_instance alone. Where names are not resolved below the current
# instance (OpenROAD), prefix every name in braces with INSTANCE/ and read the
# file at the top. Names are leaf pins of the flat netlist, and the block's
# ports are given by the pins that their nets drive inside it. Each list must
# find as many objects as its comment gives.
# The reasons stand in $source."
puts $output [join $lines "\n"]
close $output
puts "wrote $count exceptions to $::env(HANDOFF_EXCEPTIONS)"
