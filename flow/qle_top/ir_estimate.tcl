# Static IR drop of the top's grid at the typical corner, fed at the bumps
# Each partition's power is given in PARTITION_POWER (watts by master): an assumed figure at the
# floorplan, and later the power of its whole sign-off run. The top's own cells take their Liberty power
# at the default activity, a few mW in all.
#
# A drop analysis draws a block's whole current into its supply pins near its centre line, which shows
# the grid under a load that no partition has. So in this session each partition is cut into tiles of
# 10.8 um square, each with the pieces of the partition's M6 supply pins that it covers and its share of
# the power. Nothing is written back.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $::env(VIEW_DIR)/qle_lane_typical.lib
read_liberty $::env(VIEW_DIR)/qle_stats_typical.lib

read_db $::env(PLACED_DB)
read_sdc $::env(REPO_DIR)/constraints/qle_top.func.sdc
source $::env(REPO_DIR)/flow/qle_top/layer_rc.tcl

# Sheet resistance of each metal (ohm a square) and resistance of each cut (ohm), as the sign-off's drop
# analysis takes them for this kit. The platform has none for M8 and M9, and the value that timing
# takes there (layer_rc.tcl) is fifty times too low for the grid.
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                      M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round(10.8 * $dbu)}]

set partition_power [dict create {*}$::env(PARTITION_POWER)]

# Tiles, written as a LEF of blocks whose only pins are their pieces of the partition's M6 supply pins
set lef [open $::env(IR_DIR)/tiles.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS"
set tiles {}
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![dict exists $partition_power [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] origin_x origin_y
    set columns [expr {max(1, [$box getDX] / $tile)}]
    set rows [expr {max(1, [$box getDY] / $tile)}]
    set power [expr {[dict get $partition_power [$master getName]] / ($columns * $rows)}]
    lappend partitions $inst

    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x0 [expr {$column * $tile}]
            set y0 [expr {$row * $tile}]
            set x1 [expr {$column == $columns - 1 ? [$box getDX] : $x0 + $tile}]
            set y1 [expr {$row == $rows - 1 ? [$box getDY] : $y0 + $tile}]
            set pins {}
            foreach net_name {VDD VSS} {
                set rects {}
                foreach mpin [[$master findMTerm $net_name] getMPins] {
                    foreach pin_box [$mpin getGeometry] {
                        set left [expr {max([$pin_box xMin], $x0)}]
                        set right [expr {min([$pin_box xMax], $x1)}]
                        set low [expr {max([$pin_box yMin], $y0)}]
                        set high [expr {min([$pin_box yMax], $y1)}]
                        if {$left < $right && $low < $high} {
                            lappend rects [format "      RECT %.4f %.4f %.4f %.4f ;" [expr {($left - $x0) / double($dbu)}] \
                                [expr {($low - $y0) / double($dbu)}] [expr {($right - $x0) / double($dbu)}] \
                                [expr {($high - $y0) / double($dbu)}]]
                        }
                    }
                }
                if {[llength $rects]} {
                    set use [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
                    lappend pins "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n[join $rects "\n"]\n    END\n  END $net_name"
                }
            }
            if {[llength $pins] < 2} {
                continue
            }
            set tile_name [$inst getName]_tile_${column}_$row
            puts $lef "MACRO $tile_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE [expr {($x1 - $x0) / double($dbu)}] BY [expr {($y1 - $y0) / double($dbu)}] ;"
            puts $lef "[join $pins "\n"]\nEND $tile_name"
            lappend tiles [list $tile_name [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] $power]
        }
    }
}
puts $lef "END LIBRARY"
close $lef
read_lef $::env(IR_DIR)/tiles.lef

foreach inst $partitions {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    odb::dbInst_destroy $inst
}
foreach entry $tiles {
    lassign $entry tile_name x y
    set tile_inst [odb::dbInst_create $block [$db findMaster $tile_name] $tile_name]
    $tile_inst setLocation $x $y
    $tile_inst setPlacementStatus FIRM
}
global_connect
foreach entry $tiles {
    set_pdnsim_inst_power -inst [lindex $entry 0] -power [lindex $entry 3]
}
puts [format "Partition power: %.1f mW a lane, %.1f mW statistics, in %d tiles" \
    [expr {[dict get $partition_power qle_lane] * 1e3}] [expr {[dict get $partition_power qle_stats] * 1e3}] [llength $tiles]]
report_power

# One source of the pad's size at each bump
set supply 0.7
set bumps [open $::env(BUMPS)]
set sources [dict create VDD {} VSS {}]
foreach line [split [read $bumps] "\n"] {
    if {[llength $line] == 3} {
        lassign $line net_name x y
        dict lappend sources $net_name [format "%.3f, %.3f, 16, %s" $x $y [expr {$net_name eq "VDD" ? $supply : 0.0}]]
    }
}
close $bumps

foreach net_name {VDD VSS} {
    set source_file $::env(IR_DIR)/$net_name.vsrc
    set handle [open $source_file w]
    puts $handle [join [dict get $sources $net_name] "\n"]
    close $handle
    analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $::env(IR_DIR)/$net_name.voltage.csv
}

# Verdict against this level's share of the drop
set worst 0.0
foreach net_name {VDD VSS} {
    set handle [open $::env(IR_DIR)/$net_name.voltage.csv]
    gets $handle
    while {[gets $handle line] >= 0} {
        set volts [lindex [split $line ","] end]
        set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set worst_net $net_name
        }
    }
    close $handle
}
set percent [expr {100.0 * $worst / $supply}]
if {$percent > $::env(DROP_LIMIT)} {
    puts [format "CHECK FAIL ir qle_top: %.2f%% on %s, over %s%%" $percent $worst_net $::env(DROP_LIMIT)]
    exit 1
}
puts [format "CHECK PASS ir qle_top: %.2f%% on %s, at most %s%%" $percent $worst_net $::env(DROP_LIMIT)]
