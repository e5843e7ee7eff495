read_db $::env(HANDOFF_ODB)

# taps, fillers, decaps and diodes
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      lappend physical_only [$master getName]
    }
  }
}

if {$::env(HANDOFF_SUPPLY)} {
  write_verilog -include_pwr_gnd -remove_cells $physical_only $::env(HANDOFF_NETLIST)
} else {
  write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST)
}
