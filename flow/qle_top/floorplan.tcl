source $::env(REPO_DIR)/flow/scan_swap.tcl
