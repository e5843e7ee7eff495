# constraints of the functional mode, held to the netlist
utl::teeStringBegin
read_sdc $::env(FPE_SDC_FILE)
set messages [utl::teeStringEnd]
if {[regexp {not found|no valid objects} $messages]} {
  utl::error FLW 920 "a constraint in $::env(FPE_SDC_FILE) matches nothing"
}

# The functional constraints hold scan_en at 0. The flow leaves it free, so
# that its buffer tree is built and the shift paths get hold repair, and
# bounds it by the shift mode's 10 ns period less its 4 ns input budget,
# against which sign-off times it.
unset_case_analysis [get_ports scan_en]
set_max_delay 6000 -from [get_ports scan_en]

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
if {[regexp {unconstrained endpoints|unclocked|combinational loops|generated clocks} $messages]} {
  utl::error FLW 921 "the constraints leave endpoints or registers untimed"
}
