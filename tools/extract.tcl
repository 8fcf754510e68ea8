# Routed parasitics for the timer
# The place-and-route tool hands what it extracts straight to its timer, so no SPEF round trip is needed.
proc extract_for_timer {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}
