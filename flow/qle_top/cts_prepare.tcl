# Clock tree preparation at the top
# Clock wires are estimated with M5's resistance, as in the partitions.
set_wire_rc -clock -layer M5

# The placement regions have done their work. They go now, because the tree builder's buffers and the
# later repair buffers join no group, and legalization would push them out of the crossbar's stretch.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# The partitions' clk pins leave the clock net while the tree is built, and the trunk feeds them
# afterwards (cts_finish.tcl). Left on it, they would be balanced by their models' longest clock path,
# not by the mean arrival at their registers.
set ::partition_clock_pins {}
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ::partition_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
puts "Clock tree: [llength $::partition_clock_pins] partition clock pins taken off clk"
