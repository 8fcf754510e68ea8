source $::env(REPO_DIR)/flow/qle_stats/pins.tcl
source $::env(REPO_DIR)/flow/scan_swap.tcl
