source flow/settings.tcl
source flow/common.tcl
source flow/late_common.tcl
set_thread_count $threads

set corner $::env(VIEWS_CORNER)
if {$corner ni $corners} {
    error "VIEWS_CORNER is $corner, not one of $corners"
}
set views_dir $build_dir/views
file mkdir $views_dir

# Libraries of one corner
# Each corner's model is written in a session of its own. With both corners
# loaded, the fast model gets the slow clock-to-output, which hides hold
# misses at the top. The fakeram models are typical only, so the SRAM timing
# in both models is typical.
foreach flavour {LVT RVT SLVT} {
    foreach library [expr {$corner eq "ss" ? [slow_libraries $flavour] : [fast_libraries $flavour]}] {
        read_liberty $library
    }
}
foreach library $macro_libs {
    read_liberty $library
}
read_db $::env(VIEWS_DB)

# Parasitics
if {$::env(VIEWS_SPEF) ne ""} {
    read_spef $::env(VIEWS_SPEF)
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}

# Functional constraints without port drive and load
# write_timing_model counts a port's driving cell into every arc from that
# port, so the clock port's buffer would lengthen each clock-to-output arc,
# by 13 ps at SS on the clock-tree database. With a SPEF read, it also adds
# the constraints' output load to each output's table, another 15 ps there.
# Both commands are ignored in this session only, and the top times its own
# drivers and loads.
proc set_driving_cell {args} {}
proc set_load {args} {}
read_propagated_constraints

# Timing model
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib

# Abstract and netlist, once
# The abstract keeps the outlines of the obstructions, closed over gaps of up
# to ten pitches, since covering each used layer whole would also cover the
# pins on M4 and M5. The clock ports are marked as clocks on the way out,
# since the layout's terminals say SIGNAL.
if {$corner eq "ss"} {
    set block [ord::get_db_block]
    foreach clock {clk ring_clk} {
        [$block findBTerm $clock] setSigType CLOCK
    }
    write_abstract_lef $views_dir/$design.lef
    write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $views_dir/$design.v
}
