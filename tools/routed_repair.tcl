# Repair after detailed routing, on extracted parasitics (the flow's POST_DETAIL_ROUTE_TCL)
# The stages before routing repair hold on estimated wires, which read the clock tree up to 10 ps
# off. This pass times the routed wires, repairs what still misses the routed margin, and routes the
# change. It reroutes and extracts by itself, and takes back a round that makes things worse.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
# A level may ask for setup slack past zero (ROUTED_SETUP_SLACK_MARGIN, ps; 0 if unset).
set setup_margin 0
if {[info exists ::env(ROUTED_SETUP_SLACK_MARGIN)]} {
    set setup_margin $::env(ROUTED_SETUP_SLACK_MARGIN)
}
# At the high effort (LAYOUT_EFFORT) the repair takes its further rounds, routes a round for any gain,
# and at the end of a narrow miss moves the clocks of late registers and shortens late nets.
set effort_args {}
if {[info exists ::env(LAYOUT_EFFORT)] && $::env(LAYOUT_EFFORT) eq "high"} {
    set effort_args {-more_rounds -all_gains}
}
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_SLACK_MARGIN) -setup_margin $setup_margin \
    -extract_args [list -ext_model_file $rules] {*}$effort_args
source $::env(REPO_DIR)/flow/vt_recovery.tcl
source $::env(REPO_DIR)/flow/port_window.tcl
report_worst_slack -max
report_worst_slack -min
