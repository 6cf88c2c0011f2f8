source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_db $build_dir/5_global_place.odb
read_libraries
read_constraints

# Parasitics and layers
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Tie cells
# Synthesis leaves one tie cell for each value, whose net reaches every
# constant pin (the register files' write masks among them); each load now
# gets a tie cell of its own beside it.
set flavour_tag [string map {VT ""} $synth_flavour]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_$flavour_tag/H]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_$flavour_tag/L]

# Port buffers
# Every switching port gets a buffer between it and the logic. The clocks
# and scan_en, which case analysis holds, are left out by buffer_ports;
# scan_en gets its buffer by hand, and the clocks get theirs in the tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set scan_en_box [[[ord::get_db_block] findBTerm scan_en] getBBox]
set scan_en_dbu [[ord::get_db_block] getDbUnitsPerMicron]
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_port_buffer -net_name scan_en_port_net \
    -location [list [expr {double([$scan_en_box xMin] + [$scan_en_box xMax]) / 2 / $scan_en_dbu}] \
                    [expr {double([$scan_en_box yMin] + [$scan_en_box yMax]) / 2 / $scan_en_dbu}]]

# Electrical repair
# scan_en is held low for timing, which hides its net from repair. It is
# freed for repair_design alone, so its tree to every SE pin gets buffered.
restrict_repair_cells
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup repair
# What is left after synthesis is one 19- to 21-bit carry-propagate add per
# DFT stage, mapped as a long carry chain. SLVT is allowed from here on, on
# the cells of the paths that repair picks.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin 5
global_connect

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
require_legal_macros
require_supplies
require_constrained

# Timing at the slow corner
# Clocks are still ideal here; the tree is built in a later stage.
estimate_parasitics -placement
set timing_report $report_dir/place_timing.txt
tee -file $timing_report -quiet { puts "Slow corner, ideal clocks, placement parasitics, functional mode" }
tee -file $timing_report -append -quiet { report_worst_slack -max -digits 1 }
tee -file $timing_report -append -quiet { report_tns -digits 1 }
tee -file $timing_report -append -quiet { report_worst_slack -min -digits 1 }
tee -file $timing_report -append -quiet { report_tns -min -digits 1 }
tee -file $timing_report -append -quiet { report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end }
tee -file $timing_report -append -quiet { report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 }
tee -file $timing_report -append -quiet { report_checks -path_delay min -group_path_count 2 -digits 1 }
tee -file $timing_report -append -quiet { report_check_types -max_slew -max_capacitance -max_fanout -violators }

# Static drop estimate
# The activity is OpenSTA's default, not a workload, so this only ranks the
# grid. The platform leaves M8 and M9 without resistance, which stops the
# analysis (PSM-0021); these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
tee -file $report_dir/place_ir.txt -quiet { analyze_power_grid -net VDD }
tee -file $report_dir/place_ir.txt -append -quiet { analyze_power_grid -net VSS }

# Area, cells and the shapes for the layout picture
tee -file $report_dir/place_area.txt -quiet { report_design_area }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc box_microns {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}]
}
set shapes [open $report_dir/place_shapes.txt w]
puts $shapes "die [box_microns [$block getDieArea]]"
puts $shapes "core [box_microns [$block getCoreArea]]"
foreach blockage [$block getBlockages] {
    puts $shapes "[expr {[$blockage isSoft] ? "soft" : "halo"}] [box_microns [$blockage getBBox]]"
}
set counts [dict create]
foreach instance [$block getInsts] {
    set master [[$instance getMaster] getName]
    dict incr counts $master
    switch -regexp -- $master {
        {^fake} { set kind macro }
        {^(SDF|DFF)} { set kind flop }
        {^DLL} { set kind latch }
        {^ICG} { set kind gate }
        {^TAPCELL} { set kind tap }
        {^(BUF|INV|HB)} { set kind buffer }
        default { set kind logic }
    }
    puts $shapes "$kind [box_microns [$instance getBBox]]"
}
foreach terminal [$block getBTerms] {
    set kind [expr {[$terminal getSigType] in {POWER GROUND} ? "bump" : "pin"}]
    foreach pin [$terminal getBPins] {
        foreach box [$pin getBoxes] {
            puts $shapes "$kind [box_microns $box]"
        }
    }
}
close $shapes
set channel [open $report_dir/place_cells_raw.txt w]
dict for {master count} $counts {
    puts $channel "$count $master"
}
close $channel

# Checkpoint
write_db $build_dir/6_place.odb
