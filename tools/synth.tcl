# gatesyn tools/synth.tcl LEVEL OUT_DIR THREADS SDC [blackbox:MODULE[=LIB]]... SOURCES...
lassign $argv level out threads sdc
set words [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out

# Libraries, slow corner
# LVT comes first because it sets the units and the flops; SLVT is allowed where timing needs it.
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# Partitions that stand as hardened blocks
set blackboxes {}
set sources {}
foreach word $words {
    if {[regexp {^blackbox:([^=]+)(?:=(.*))?$} $word -> module view]} {
        lappend blackboxes $module
        if {$view ne ""} {
            read_liberty $view
        }
    } else {
        lappend sources $word
    }
}

# SRAM macros, read last
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# Cells
# DFFHQx4 has no scan twin, nor has the asynchronous-reset flop, so neither may be used. Clock gates
# come only from the RTL's own ICGx1 instances; the rest are the platform's cells that crowd the routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4_* DFFLQx4_* DFFASRHQN*}
set_thread_count $threads

# A higher price on the leakiest twin of a cell keeps SLVT to the paths that need it, well under the
# cap of 28% of the cells at each level.
set_layout_estimate -figures {leak_price 0.15}

# Registers
# Keep every register of the RTL, equal and constant ones too, so that sign-off pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module $blackboxes {
    read_rtl -blackbox $module
}
read_rtl -top $level {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# An always-enabled clock gate would otherwise be dropped; every gate, the cell inside the clock gate
# wrapper, stays as the RTL has it.
set clock_gates [get_cells -hierarchical *u_cell]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Port budgets count from the mean clock arrival at the registers, as sign-off reads them. A zero
# network latency keeps synthesis from adding its estimate of the clock tree to the port paths.
foreach clock [all_clocks] {
    set_clock_latency 0 $clock
}

synthesize -effort high -stages $out/stages -removed $out/removed.txt

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$level.v
