source flow/settings.tcl
source flow/common.tcl
source flow/late_common.tcl
source flow/routed_common.tcl
set_thread_count $threads

read_corner_libraries
read_db $build_dir/final.odb
read_propagated_constraints
time_scan_input_hold
remove_fillers

# Parasitics
# Extraction drops the router's patches, which the ECO's detailed route then
# found as 627,657 markers in its first pass. The finish stage's SPEF of the
# same database is read instead.
read_routed_parasitics $build_dir/final.spef
report_corner_timing $report_dir/eco_start.txt "ECO start, routed parasitics"

# Layers
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Cells before the edits
set block [ord::get_db_block]
set before [dict create]
foreach instance [$block getInsts] {
    dict set before [$instance getName] [list [[$instance getMaster] getName] {*}[$instance getLocation] [$instance getOrient]]
}

# Repairs
global_route -start_incremental
restrict_repair_cells

# Port buffers
# buffer_ports at placement leaves out inputs that case analysis holds,
# such as scan_en, and every switching port needs a buffer before logic.
# Hold repair has put delay cells behind many ports, which count as buffers.
set dbu [$block getDbUnitsPerMicron]
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} continue
    set net [$term getNet]
    set masters [lmap pin [$net getITerms] {[[$pin getInst] getMaster] getName}]
    if {![llength [lsearch -all -inline -not -regexp $masters {^(BUF|HB)}]]} continue
    set box [$term getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name [$term getName]_port_buffer \
        -net_name [$term getName]_port_net -location [list $x $y]
    puts "port buffer on [$term getName]"
}

# Slow clock leaves
# The leaves that carry the register files' clock pins, which the tree stage
# hangs on the nearest leaf, gave up to 64 ps of clock slew at typical,
# against 60. The SRAM clock pins of a slow leaf move to a copy of the leaf
# buffer beside them, fed from the same net, so that the registers keep the
# leaf as it was built. A slow leaf without SRAM pins gives its farther half
# of the sinks to the copy instead. Moving the farther half of every slow
# leaf put the SRAM pins and some port registers on the copy, whose clock
# then reached them with 78 ps of slew at typical.
set leaf_slews [dict create]
foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || ![string match clknet_leaf* [$net getName]]} continue
    set slew [get_property $pin slew_max]
    if {![dict exists $leaf_slews [$net getName]] || $slew > [dict get $leaf_slews [$net getName]]} {
        dict set leaf_slews [$net getName] $slew
    }
}
set split_nets {}
dict for {name slowest} $leaf_slews {
    if {$slowest <= $clock_leaf_slew_ps} continue
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set sinks [lsearch -all -inline -not -exact [$net getITerms] $driver]

    lassign [$driver getAvgXY] found driver_x driver_y
    set ranked {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $sink $x $y]
    }
    set far {}
    foreach entry $ranked {
        if {[[[[lindex $entry 1] getInst] getMaster] isBlock]} {
            lappend far $entry
        }
    }
    if {![llength $far]} {
        set far [lrange [lsort -integer -decreasing -index 0 $ranked] 0 [expr {[llength $ranked] / 2 - 1}]]
    }
    set x_sum 0
    set y_sum 0
    foreach entry $far {
        incr x_sum [lindex $entry 2]
        incr y_sum [lindex $entry 3]
    }
    set leaf [$driver getInst]
    set copy [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_split]
    $copy setLocation [expr {$x_sum / [llength $far]}] [expr {$y_sum / [llength $far]}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach entry $far {
        set sink [lindex $entry 1]
        $sink disconnect
        $sink connect $copy_net
    }
    lappend split_nets $net
    puts [format "clock leaf %s split, %d of %d sinks moved, slowest sink %.1f ps" [$net getName] \
        [llength $far] [llength $sinks] $slowest]
}
global_connect

repair_design
repair_setup_and_hold

# Only new and resized cells move in legalization. The untouched ones are
# locked around it and set back to placed after.
set locked {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {![dict exists $before $name] || [$instance getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] eq [[$instance getMaster] getName]} {
        $instance setPlacementStatus LOCKED
        lappend locked $instance
    }
}
detailed_placement
foreach instance $locked {
    $instance setPlacementStatus PLACED
}

# Wires of every net whose pins changed or moved
set touched [dict create]
foreach instance [$block getInsts] {
    set name [$instance getName]
    set now [list [[$instance getMaster] getName] {*}[$instance getLocation] [$instance getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach pin [$instance getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        puts "removed in the ECO: $name"
    }
}
foreach net $split_nets {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
global_connect
puts "ECO nets to route again: [dict size $touched]"

# Detailed route of the changed nets
# The router runs only when the ECO changed something. Markers left here do
# not stop the flow, since sign-off's routing check fails on any of them.
if {[dict size $touched]} {
    detailed_route -droute_end_iter $route_iterations -output_drc $report_dir/eco_drc.rpt -verbose 1
    set channel [open $report_dir/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    puts "ECO route markers: $violations"
}

check_placement -verbose
require_legal_macros
require_supplies
write_db $build_dir/eco.odb
