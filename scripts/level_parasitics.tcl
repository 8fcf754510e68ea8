# Netlist and parasitics of one level's layout, for the flat timing sessions
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# Liberty of the cells, and of the partitions where the level holds them, so that every pin has its load
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib*]] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
foreach lib [split [string trim $::env(BLOCK_VIEWS)]] {
    read_liberty $lib
}

read_db $::env(LEVEL_DB)

# Taps, fill and decaps have no timing view and stay out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] ne "BLOCK" && [get_lib_cells -quiet */[$master getName]] eq ""} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# A routed level is extracted. The top is timed from its placement until it is routed, with the
# wire estimate that its flow repaired against.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
source $::env(LAYER_RC)
if {$routed} {
    define_process_corner -ext_model_index 0 X
    source $::env(TIMER_TCL)
    extract_for_timer $platform/rcx_patterns.rules
    write_spef $::env(SPEF)
    set kind extracted
} else {
    estimate_parasitics -placement -spef_file $::env(SPEF)
    set kind estimated
}
set file [open [file rootname $::env(SPEF)].parasitics w]
puts $file "$kind $::env(LEVEL_DB)"
close $file
puts "parasitics $kind"
