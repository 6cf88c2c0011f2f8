source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_db $build_dir/8_global_route.odb

# Detailed route
# The guides come with the database from global routing.
detailed_route -droute_end_iter $route_iterations -output_drc $report_dir/route_drc.rpt -verbose 1

# Router markers
# Markers left here do not stop the flow, since sign-off's routing check
# runs the checker again and fails on any of them.
set channel [open $report_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "detailed route markers: $violations"

write_db $build_dir/9_route.odb
