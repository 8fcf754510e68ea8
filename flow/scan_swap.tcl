# Scan flop swap
# Every flop becomes its scan twin of the same size and threshold (DFFHQN to SDFH, DFFLQN to SDFL), under
# its own name, so that registers still pair by name with the RTL. The cells are replaced rather than
# swapped in place, because the scan twin has two more pins. Scan enable goes to scan_en; until the chains
# are stitched after global placement, each scan input reads the flop's own output.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(L|SL|R)$} $master_name -> edge size vt]} {
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_${vt}]
    if {$scan_master eq "NULL"} {
        error "no scan twin of $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    if {![dict exists $nets QN]} {
        dict set nets QN [odb::dbNet_create $block ${name}_scan_out]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}

foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
puts "Scan swap: $swapped flops now scan flops"
