# Clock nets are routed on M4 to M7, so M5 stands for them in place of the
# platform's clock estimate, which is nearly three times as resistive.
set_wire_rc -clock -layer M5

# The chains are stitched once every register has its clock leaf, so that
# registers of one leaf follow each other.
source [file join [file dirname [info script]] clock_prep.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

estimate_parasitics -placement
repair_design
global_connect
