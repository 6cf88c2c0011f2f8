# Detailed route of the nets that the ECO changed, with every other routed
# net held as a special net. The router otherwise rips up and reroutes the
# neighbours of each new cell, 22,819 nets in the first saturation run.
#
# A held wire can leave a new cell's pin without access, and the router
# then ends with shorts beside it. Each held net in such a marker is taken
# back into the route, and the stage runs again in a new session, up to
# four rounds (flow/eco_saturation.mk).
source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

set route_nets $build_dir/eco_route_nets.txt
exec $::env(PYTHON_EXE) flow/eco_route_def.py hold $build_dir/eco_placed.def $route_nets $build_dir/eco_held.def >@ stdout

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/eco_held.def
set block [ord::get_db_block]

# Global route of the nets left regular
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/eco_route_congestion.rpt -verbose

# Detailed route
# Eight passes, since the markers beside held wires stayed from the fourth
# pass to the twentieth in the first try, while each later pass took longer.
detailed_route -droute_end_iter 8 -output_drc $report_dir/eco_drc.rpt -verbose 1
set channel [open $report_dir/eco_drc.rpt]
set report [read $channel]
close $channel
set violations [regexp -all -line {^\s*violation type:} $report]
puts "ECO route markers: $violations"

if {$violations} {
    set released [dict create]
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
        foreach source $sources {
            regsub {^net:} $source {} name
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set released $name 1
            }
        }
    }
    if {![dict size $released]} {
        error "the ECO route ends with $violations markers and no held net in them"
    }
    set channel [open $route_nets a]
    puts $channel [join [dict keys $released] \n]
    close $channel
    puts "ECO route: [dict size $released] held nets released, route again"
    exit 3
}
write_def $build_dir/eco_held_routed.def

exec $::env(PYTHON_EXE) flow/eco_route_def.py splice $build_dir/eco_placed.def $build_dir/eco_held_routed.def \
    $route_nets $build_dir/eco_routed.def >@ stdout
