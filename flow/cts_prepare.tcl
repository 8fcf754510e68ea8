# Clock tree preparation
# Clock wires are routed on M5 and up, so estimate them with M5's resistance: the platform's
# figure for clock wires is about 2.7 times M5's and would inflate the insertion delay.
set_wire_rc -clock -layer M5

# SRAM clock pins leave the clock net while the tree is built. Left on it, the tree builder puts
# them on a macro tree of their own that is clocked well ahead of the registers; cts_finish.tcl
# hangs them on the register tree instead.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach port_name $::env(CLOCK_PORTS) {
    set clock_net [[$block findBTerm $port_name] getNet]
    foreach iterm [$clock_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $port_name]
            $iterm disconnect
        }
    }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the clock nets"
