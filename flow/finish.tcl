source flow/settings.tcl
source flow/common.tcl
source flow/late_common.tcl
source flow/routed_common.tcl
set_thread_count $threads

set source_db [expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "$build_dir/9_route.odb"}]
set final_name [expr {[info exists ::env(FINISH_NAME)] ? $::env(FINISH_NAME) : "final"}]
read_corner_libraries
read_db $source_db
read_propagated_constraints

# Filler
# Every row is filled, since the deck checks the wells across the gaps.
filler_placement $filler_cells
global_connect
check_placement -verbose
require_supplies

# Database and DEF
# Both are written before parasitics are extracted, which would drop the
# router's patches.
write_db $build_dir/$final_name.odb
write_def $build_dir/$final_name.def

# Reports
extract_routed_parasitics $build_dir/$final_name.spef
report_corner_timing $report_dir/${final_name}_timing.txt "Routed, extracted parasitics"
tee -file $report_dir/${final_name}_area.txt -quiet { report_design_area }
set counts [dict create]
foreach instance [[ord::get_db_block] getInsts] {
    dict incr counts [[$instance getMaster] getName]
}
set channel [open $report_dir/${final_name}_cells_raw.txt w]
dict for {master count} $counts {
    puts $channel "$count $master"
}
close $channel

# GDS
stream_gds $final_name
