# Pictures of the placed top, with and without the power grid
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef} {
    read_lef $platform/lef/$lef
}
read_lef $::env(VIEW_DIR)/qle_lane.lef
read_lef $::env(VIEW_DIR)/qle_stats.lef
read_def $::env(PLACED_DEF)

save_image -width 2000 -display_option {Nets/Signal false} [file rootname $::env(PICTURE)]_grid.png

# The grid's wires and its M9 pins are dropped from this session only, so that the cells and regions show.
foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
save_image -width 2000 $::env(PICTURE)
