source flow/settings.tcl
source flow/common.tcl
source flow/late_common.tcl
set_thread_count $threads

read_corner_libraries
read_db $build_dir/7_cts.odb
read_propagated_constraints
time_scan_input_hold

# Parasitics and layers
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
# Overflow stops the stage, after the congestion report has been written.
set congestion_report $report_dir/congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose

# Repair on global route parasitics
# Each repair moves cells, and only the nets that legalization touched are
# routed again. Detailed routing took 7 to 12 ps of hold slack, worst at the
# SRAM write data, and added 16 ps of data slew over the global route's
# estimate, so the repairs here leave margins for that. The SRAM inputs'
# larger hold uncertainty holds for the repair alone.
estimate_parasitics -global_routing
report_corner_timing $report_dir/global_route_start.txt "Global route, before repair"
restrict_repair_cells
repair_design -slew_margin $route_slew_margin_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# OpenSTA applies a pin's clock uncertainty where the pin is a check's
# clock pin, so it is set on the SRAM clock pins, and covers every check at
# the SRAM inputs.
set sram_clocks {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"]] {
    if {[get_property $pin lib_pin_name] in $sram_clock_pins} {
        lappend sram_clocks [get_full_name $pin]
    }
}
puts "SRAM clock pins with more hold margin: [llength $sram_clocks]"
set_clock_uncertainty -hold $route_sram_hold_uncertainty_ps [get_pins $sram_clocks]
estimate_parasitics -global_routing
repair_setup_and_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
global_connect
unset_clock_uncertainty -hold [get_pins $sram_clocks]

# Antennas
# The kit's technology LEF has no antenna rules, so this is expected to find
# nothing. It stays in the flow to catch a changed LEF.
check_antennas -report_file $report_dir/antenna.txt

# Checks and reports
check_placement -verbose
require_legal_macros
require_supplies
estimate_parasitics -global_routing
report_corner_timing $report_dir/global_route_timing.txt "Global route, repaired, global route parasitics"

write_db $build_dir/8_global_route.odb
