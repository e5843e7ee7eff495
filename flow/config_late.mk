# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CTS_ARGS = -repair_clock_nets -clk_nets {stream_clk} \
                  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  -root_buf BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Hold is repaired to 10 ps over the estimated wires. What the extracted
# layout still misses is repaired in the ECO stage.
export HOLD_SLACK_MARGIN = 10

# The stage reports are replaced by the project's own and by sign-off.
export SKIP_REPORT_METRICS = 1

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
