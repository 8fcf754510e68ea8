# Port window trade after routing
# Where an input port meets a long and a short path at one flop, as ing_valid does at ing_ready, hold
# repair puts its buffers at that flop, on the long path too, and each buffer costs that path about
# twice as much at SS as it gives at FF. An endpoint reached from an input port that stays under the
# routed setup margin, while its hold has room, gets the LVT hold buffers on its worst setup path
# changed to their SLVT twins, one at a time from the endpoint back. A buffer keeps its SLVT cell only
# if setup gains and hold at every pin it drives keeps the floor below. A twin has the same footprint
# and pins, so no wire changes.
# Only the input ports that a level names in PORT_WINDOW_PORTS take part: those whose window the level
# takes from the top's measured delivery. Hold keeps the level's routed hold margin: the routed repair
# times both corners in one session, and there a port's hold at FF read 6 to 10 ps better than in a
# session of the fast corner alone, as the routed timing and sign-off time it.
set pw_hold_floor 0.0
if {[info exists ::env(ROUTED_HOLD_SLACK_MARGIN)]} {
    set pw_hold_floor $::env(ROUTED_HOLD_SLACK_MARGIN)
}
set pw_ports {}
if {[info exists ::env(PORT_WINDOW_PORTS)]} {
    set pw_ports $::env(PORT_WINDOW_PORTS)
}
set pw_setup_margin 0.0
if {[info exists ::env(ROUTED_SETUP_SLACK_MARGIN)]} {
    set pw_setup_margin $::env(ROUTED_SETUP_SLACK_MARGIN)
}

proc pw_hold_buffers {path} {
    set found {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || ![string match hold* [$inst getName]]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(HB|BUF)\w*_ASAP7_75t_L$} $master]} {
            set found [linsert $found 0 $inst]
        }
    }
    return $found
}

proc pw_output_hold {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set slack [get_property [get_pins [$iterm getName]] slack_min]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set pw_paths {}
if {[llength $pw_ports]} {
    foreach path [find_timing_paths -from [get_ports $pw_ports] -path_delay max -group_path_count 100 \
                      -sort_by_slack -slack_max $pw_setup_margin] {
        if {[llength [pw_hold_buffers $path]]} {
            lappend pw_paths $path
        }
    }
}
puts "Port window: [llength $pw_paths] endpoints from $pw_ports under $pw_setup_margin ps of setup, with hold buffers"
if {[llength $pw_paths]} {
    # The routed repair leaves its working parasitics; judge on a fresh extraction.
    if {[info commands extract_for_timer] eq ""} {
        source $::env(TIMER_TCL)
    }
    extract_for_timer $::env(PLATFORM_DIR)/rcx_patterns.rules
}
foreach path $pw_paths {
    set end_pin [get_property $path endpoint]
    set end_name [get_full_name $end_pin]
    set before [get_property $end_pin slack_max]
    foreach inst [pw_hold_buffers $path] {
        set setup [get_property $end_pin slack_max]
        if {$setup >= $pw_setup_margin} {
            break
        }
        set master [[$inst getMaster] getName]
        set twin [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]
        replace_cell [$inst getName] $twin
        set hold [pw_output_hold $inst]
        set gained [get_property $end_pin slack_max]
        if {$hold < $pw_hold_floor || $gained <= $setup} {
            replace_cell [$inst getName] $master
            puts [format "Port window: %s kept %s (setup %.1f, hold %.1f with %s)" $end_name $master $gained $hold $twin]
        } else {
            puts [format "Port window: %s %s to %s, setup %.1f to %.1f, hold %.1f" $end_name [$inst getName] $twin $setup $gained $hold]
        }
    }
    puts [format "Port window: %s setup %.1f to %.1f, hold %.1f" $end_name $before [get_property $end_pin slack_max] [get_property [get_pins $end_name] slack_min]]
}
