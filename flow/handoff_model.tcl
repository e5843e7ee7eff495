source $::env(PLATFORM_TCL)
read_db $::env(HANDOFF_ODB)

# Only this corner's libraries are loaded, because with several corners in
# one session write_timing_model gives every view the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
set libraries [dict create \
  slow $::env(SLOW_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  fast $::env(FAST_LIB_FILES)]
foreach library [dict get $libraries $corner] {
  read_liberty $library
}

# The driving cell of the clock ports would be counted into every arc of the
# model, so the functional constraints are read without set_driving_cell.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(HANDOFF_PARASITICS) eq "placement"} {
  estimate_parasitics -placement -spef_file $::env(HANDOFF_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(HANDOFF_SPEF)
  read_spef $::env(HANDOFF_SPEF)
}

set name [expr {[info exists ::env(HANDOFF_LIBRARY)] ? $::env(HANDOFF_LIBRARY) : "fpe_$corner"}]
write_timing_model -library_name $name $::env(HANDOFF_LIB)
