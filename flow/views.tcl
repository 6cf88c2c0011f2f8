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
set libraries {}
foreach flavour {LVT RVT SLVT} {
    lappend libraries {*}[expr {$corner eq "ss" ? [slow_libraries $flavour] : [fast_libraries $flavour]}]
}
foreach library [concat $libraries $macro_libs] {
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

# Functional constraints without output load
# With a SPEF read, write_timing_model adds the constraints' output load to
# each output's table, 15 ps at SS on the clock-tree database, so set_load is
# ignored in this session and the top times its own loads. The driving cells
# stay, since the first stages inside depend on their slew, and each is
# noted for the drive delays below.
set driving_cells [dict create]
rename set_driving_cell apply_driving_cell
proc set_driving_cell {args} {
    if {[llength $args] != 5 || [lindex $args 0] ne "-lib_cell" || [lindex $args 2] ne "-pin"} {
        error "views: cannot follow set_driving_cell $args"
    }
    foreach port [lindex $args 4] {
        dict set ::driving_cells [get_full_name $port] [list [lindex $args 1] [lindex $args 3]]
    }
    apply_driving_cell {*}$args
}
proc set_load {args} {}
read_propagated_constraints

# Nominal model
# write_timing_model sets the constraints' derates aside and counts each
# input's driving cell into its arcs. The model keeps its arcs and table
# axes, and views_liberty.py puts in the figures measured below.
set work_dir $build_dir/objects/views
file mkdir $work_dir
set nominal_model $work_dir/${design}_${corner}_nominal.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $nominal_model

# Block figures from each port's source
source flow/views_ports.tcl
set block [ord::get_db_block]
set figures_file $work_dir/${design}_${corner}_figures.tsv
set figures [open $figures_file w]
puts $figures [join [list source [file normalize $::env(VIEWS_DB)] \
    [expr {$::env(VIEWS_SPEF) eq "" ? "estimated" : [file normalize $::env(VIEWS_SPEF)]}] $corner] \t]
foreach clock {clk ring_clk} {
    set reference [lindex [at_mean_arrival $clock] 3]
    puts $figures [join [list clock $clock [mean_clock_arrival $clock] \
        [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]] \t]
}
foreach terminal [$block getBTerms] {
    if {[$terminal getSigType] in {POWER GROUND}} {
        puts $figures [join [list supply [$terminal getName] [$terminal getSigType]] \t]
    }
}
proc port_net {port} {
    return [get_nets [[[$::block findBTerm [get_full_name $port]] getNet] getName]]
}
proc capacitance {net} {
    return [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]
}
foreach port [all_outputs] {
    set net [port_net $port]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        error "views: [get_full_name $port] has [llength $drivers] drivers"
    }
    set driver [[lindex $drivers 0] liberty_port]
    puts $figures [join [list driver [get_full_name $port] [get_name [$driver cell]] [get_name $driver] \
        [capacitance $net]] \t]
}

# Port timing with the derates, then without, which must give
# write_timing_model's own arcs back
set derated [port_timing]
unset_timing_derate
set nominal [port_timing]
foreach derated_row $derated nominal_row $nominal {
    if {[lrange $derated_row 0 4] ne [lrange $nominal_row 0 4]} {
        error "views: the block has other port paths without the derates"
    }
    puts $figures [join [list {*}[lrange $derated_row 0 4] [lindex $nominal_row 5] [lindex $derated_row 5]] \t]
}

# Drive delays as the top sees them
# The figures count from each port's source, before its driving cell. The
# top computes that cell's delay into the pin's capacitance alone, and the
# block into its net, so the top's own figure is measured in a session of
# its own and views_liberty.py takes it out of every arc.
set drive_file $work_dir/${design}_${corner}_drive.tsv
set file [open $drive_file w]
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![dict exists $driving_cells $name]} {
        error "views: input $name has no driving cell"
    }
    puts $file [join [list $name {*}[dict get $driving_cells $name] [capacitance [port_net $port]]] \t]
}
close $file
set ::env(VIEWS_DRIVE) $drive_file
set ::env(VIEWS_DRIVE_DELAYS) $work_dir/${design}_${corner}_drive_delays.tsv
set ::env(VIEWS_DRIVE_LIBRARIES) $libraries
file delete $::env(VIEWS_DRIVE_DELAYS)
exec sta -no_init -no_splash -exit flow/views_drive.tcl > $work_dir/${design}_${corner}_drive.log 2>@1
set file [open $::env(VIEWS_DRIVE_DELAYS)]
while {[gets $file line] >= 0} {
    puts $figures [join [list drive {*}[split $line \t]] \t]
}
close $file
close $figures

# Liberty view
exec $::env(PYTHON_EXE) flow/views_liberty.py --model $nominal_model --figures $figures_file \
    --constraints constraints/func.sdc --corner $corner --output $views_dir/${design}_$corner.lib \
    {*}$libraries >@ stdout 2>@ stderr

# Abstract and netlist, once
# The abstract keeps the outlines of the obstructions, closed over gaps of up
# to ten pitches, since covering each used layer whole would also cover the
# pins on M4 and M5. The clock ports are marked as clocks on the way out,
# since the layout's terminals say SIGNAL.
if {$corner eq "ss"} {
    foreach clock {clk ring_clk} {
        [$block findBTerm $clock] setSigType CLOCK
    }
    write_abstract_lef $views_dir/$design.lef
    write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $views_dir/$design.v
}
