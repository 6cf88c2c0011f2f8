# Parasitics for the stages after detailed routing

# Routed parasitics
# Extracted straight into a session with two corners, the wires reached
# neither corner's timing in full (hold read -47 ps where it is -4). The
# SPEF is written and read back for each corner instead.
proc extract_routed_parasitics {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_routed_parasitics $spef
}

proc read_routed_parasitics {spef} {
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}
