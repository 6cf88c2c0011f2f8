source flow/settings.tcl
source flow/common.tcl
source flow/late_common.tcl
set_thread_count $threads

set mode $::env(VIEWS_MODE)
set views_dir $build_dir/views
file mkdir $views_dir

# Libraries and layout
read_corner_libraries
read_db $::env(VIEWS_DB)

# Parasitics
if {$::env(VIEWS_SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(VIEWS_SPEF)
    }
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}

# Constraints after the tree
# The sources pick the port budgets' reference register from the layout with
# the sign-off tool's script, which a chip team does not have, so the timer
# writes each mode out with that register named and the clocks propagated.
# Both corners are loaded so that the register is the one nearest the mean
# arrival at both. Each mode has a session of its own, since a port's input
# delay with a reference pin cannot be set again.
set ::clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $views_dir/${design}_$mode.sdc
