# Timer helpers that the layout scripts share
# The place-and-route tool hands what it extracts straight to its timer, so no SPEF round trip is needed.
proc extract_for_timer {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# Mean clock arrival at the registers of one clock, at the loaded corner or at the named one
proc register_arrival {clock args} {
    return [mean_clock_arrival $clock {*}$args]
}
