source $::env(REPO_DIR)/flow/qle_lane/pins.tcl
source $::env(REPO_DIR)/flow/scan_swap.tcl
