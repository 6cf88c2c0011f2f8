# Timing, slew and capacitance repair of the routed functional ECO, on its
# extracted parasitics
source flow/settings.tcl
source flow/common.tcl
source flow/late_common.tcl
source flow/routed_common.tcl
set_thread_count $threads

set source_name $::env(ECO_REPAIR_SOURCE)
file delete $build_dir/eco_repaired.odb $build_dir/eco.odb
read_corner_libraries
read_db $build_dir/$source_name.odb
read_propagated_constraints
time_scan_input_hold
remove_fillers

# Parasitics
# The finish stage's SPEF of the routed ECO, since extraction here would
# drop the router's patches.
read_routed_parasitics $build_dir/$source_name.spef
report_corner_timing $report_dir/eco_repair_start.txt "ECO routed, extracted parasitics"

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

global_connect

# As in the release's own ECO, repair_design has no parasitics source here
# (EST-0027), and repair_timing estimates each net that it changes from the
# incremental global route.
repair_design
set hold_margin_ps $eco_hold_margin_ps
repair_setup_and_hold

# This report, set against the extracted one of the finish stage, shows
# what the global-route estimate of the changed nets missed.
report_corner_timing $report_dir/eco_repair_end.txt "ECO repaired, routed parasitics and global-route estimates on changed nets"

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
# The tree is final from the tree stage on, so a clock net changed here is
# named in the log.
set clock_nets 0
dict for {name net} $touched {
    if {[$net getSigType] eq "CLOCK"} {
        puts "clock net changed in the ECO: $name"
        incr clock_nets
    }
}
puts "ECO clock nets changed: $clock_nets"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_repair_congestion.rpt
global_connect
puts "ECO repair nets to route again: [dict size $touched]"

# The changed nets are routed in detail by flow/eco_route.tcl, and only
# when the repair changed something.
check_placement -verbose
require_legal_macros
require_supplies
if {[dict size $touched]} {
    set channel [open $report_dir/eco_repair_changed_nets.txt w]
    puts $channel [join [dict keys $touched] \n]
    close $channel
    file delete $build_dir/eco_freed.txt
    write_db $build_dir/eco_repaired.odb
} else {
    write_db $build_dir/eco.odb
}
