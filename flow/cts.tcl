source flow/settings.tcl
source flow/common.tcl
source flow/late_common.tcl
set_thread_count $threads

read_corner_libraries
read_db $build_dir/6_place.odb
read_constraints

# Parasitics and layers
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM clock pins off the tree
# The tree builder would put every macro on a macro tree of its own, clocked
# well before the registers. The pins are taken off here and hung on leaves
# of the register tree once it is built.
set block [ord::get_db_block]
set sram_pins {}
foreach macro [macro_instances] {
    foreach pin_name $sram_clock_pins {
        set pin [$macro findITerm $pin_name]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        lappend sram_pins [list $pin [[$pin getNet] getName]]
        $pin disconnect
    }
}
puts "SRAM clock pins taken off: [llength $sram_pins]"

# Clock tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets

# SRAM clock pins onto register leaves
# A leaf qualifies when only buffers lie between it and the net that fed the
# pin before the tree, so a gated branch is never taken.
proc tree_root {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set instance [$driver getInst]
        if {![string match BUF* [[$instance getMaster] getName]]} {
            return $net
        }
        set net [[$instance findITerm A] getNet]
    }
}
set leaves {}
foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    dict set leaves [$net getName] [list $net [[tree_root $net] getName] $x $y]
}
foreach entry $sram_pins {
    lassign $entry pin root_name
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    dict for {name leaf} $leaves {
        lassign $leaf net leaf_root x y
        if {$leaf_root ne $root_name} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of $root_name for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    $pin connect $best
    puts [format "%s/%s on %s, %.1f um from its driver" [[$pin getInst] getName] [[$pin getMTerm] getName] \
        [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Clock pin buffer
# The tree's roots sit in the middle of the block, and the port's driving
# cell took 86 ps to reach them over the wire from the pin. A root buffer
# near the pin drives that wire instead. It stands in the gap between the
# first M5 straps east of the pin, since right above the pin it left the
# router no path to the pin (DRT-0255).
insert_buffer -buffer_cell $clock_root_buffer -net clk -buffer_name clock_pin_buffer -net_name clock_pin_net \
    -location [list $clock_buffer_site_x $clock_buffer_site_y]

repair_clock_nets
detailed_placement
global_connect

# Timing after the tree
read_propagated_constraints
time_scan_input_hold
estimate_parasitics -placement
report_corner_timing $report_dir/cts_tree.txt "Clock tree built, before repair, placement parasitics"

# Setup and hold repair at both corners
restrict_repair_cells
repair_design
repair_setup_and_hold

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
require_legal_macros
require_supplies

# Reports
estimate_parasitics -placement
report_corner_timing $report_dir/cts_timing.txt "Clock tree built and repaired, placement parasitics"
tee -file $report_dir/cts_area.txt -quiet { report_design_area }

write_db $build_dir/7_cts.odb
