# Flat view of the top: its own netlist with every partition's routed netlist, and each copy's parasitics
# One corner a session, as sign-off times them.
set platform $::env(FLOW_HOME)/platforms/asap7
set flat_dir $::env(FLAT_DIR)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set_thread_count $::env(THREADS)

# Libraries of the corner
# The SRAMs have a typical view only, which serves both corners.
set flavour [dict get {slow SS fast FF} $corner]
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${flavour}_nldm_2*.lib*]] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Netlists
set partitions {u_lane0 qle_lane u_lane1 qle_lane u_lane2 qle_lane u_lane3 qle_lane u_stats qle_stats}
read_verilog $flat_dir/qle_top.v
foreach level [lsort -unique [dict values $partitions]] {
    read_verilog $flat_dir/$level.v
}
link_design -hier qle_top

# Constraints of the top, with the clock trees built in every level
set ::clock_tree_built 1
set top_sdc $::env(REPO_DIR)/constraints/qle_top.$mode.sdc
if {[info exists ::env(FLAT_SDC)]} {
    set top_sdc $::env(FLAT_SDC)
}
read_sdc $top_sdc

# The partitions' SRAMs have a typical view only and take twice the cells' derate, as in the partitions'
# own constraints. The top's constraints cannot name them, because the top alone sees the partitions as
# blocks.
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Parasitics, the top's then each copy's
read_spef $flat_dir/qle_top.spef
dict for {instance level} $partitions {
    read_spef -path $instance $flat_dir/$level.spef
}

# Levels whose parasitics were estimated from a placement; their figures are no sign-off figures.
set estimated {}
foreach level [concat qle_top [lsort -unique [dict values $partitions]]] {
    set file [open $flat_dir/$level.parasitics]
    lassign [read $file] kind database
    close $file
    puts "level $level $kind from $database"
    if {$kind ne "extracted"} {
        lappend estimated $level
    }
}
