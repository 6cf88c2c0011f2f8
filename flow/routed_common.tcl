# Parasitics and scan input hold for the stages after detailed routing

# Routed parasitics
# Extracted straight into a session with two corners, the wires reached
# neither corner's timing in full (hold read -47 ps where it is -4). The
# SPEF is written and read back for each corner instead.
proc extract_routed_parasitics {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

# Scan input hold
# The functional constraints leave the scan inputs' hold untimed, while
# shift mode times it from the mean clock arrival, where the short path to
# each chain's first flop missed by up to 80 ps. Repair sees those paths as
# shift mode does.
proc time_scan_input_hold {} {
    unset_path_exceptions -hold -from [get_ports scan_in*]
    set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_in*]
}
