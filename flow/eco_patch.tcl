# Functional ECO on the routed start layout: the gates of the changed cones
# are taken out, the patched cones are put in beside their loads and
# drivers, and their nets are routed globally. flow/eco_route.tcl routes
# them in detail.
source flow/settings.tcl
source flow/common.tcl
source flow/late_common.tcl
source flow/routed_common.tcl
source flow/eco_common.tcl
set_thread_count $threads

set start_dir $::env(ECO_START_DIR)
set eco_name $::env(ECO_NAME)
source $::env(ECO_CONES)

read_corner_libraries
read_db $start_dir/eco_final.odb
read_propagated_constraints
time_scan_input_hold
remove_fillers
read_routed_parasitics $start_dir/eco_final.spef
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
global_route -start_incremental

# Old cones
# Every gate, buffer and delay cell that serves only the changed pins goes.
set endpoint_pins {}
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin
    set instance [find_instance $block $name]
    if {$instance eq "NULL"} {
        error "changed register $name is not in the start database"
    }
    lappend endpoint_pins [$instance findITerm $pin]
}
set dead [dead_cone $endpoint_pins]

set touched [dict create]
foreach pin $endpoint_pins {
    $pin disconnect
}
set removed_masters [dict create]
dict for {name instance} $dead {
    dict incr removed_masters [[$instance getMaster] getName]
    foreach term [$instance getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
    puts "removed in the ECO: $name"
    odb::dbInst_destroy $instance
}
set nets_removed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr nets_removed
    }
}

# New cones
# Boundary signals come from the flops and macros of the same names. Every
# other net of a cone is new.
set nets [dict create]
dict for {net_name input} $eco_inputs {
    lassign $input kind name pin
    if {$kind eq "port"} {
        error "cone input from port $name is not handled by this ECO"
    }
    set instance [find_instance $block $name]
    if {$instance eq "NULL"} {
        error "cone input $name is not in the start database"
    }
    set net [[$instance findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "cone input $name/$pin has no net in the start database"
    }
    dict set nets $net_name $net
}
set index 0
set added [dict create]
dict for {gate_name gate} $eco_gates {
    lassign $gate master_name connections
    set master [[ord::get_db] findMaster $master_name]
    set instance [odb::dbInst_create $block $master ${eco_name}_cell_$index]
    incr index
    dict set added [$instance getName] $instance
    foreach connection $connections {
        lassign $connection pin net_name
        if {![dict exists $nets $net_name]} {
            dict set nets $net_name [odb::dbNet_create $block ${eco_name}_net_[dict size $nets]]
        }
        [$instance findITerm $pin] connect [dict get $nets $net_name]
    }
}
foreach endpoint $eco_endpoints pin $endpoint_pins {
    set net_name [lindex $endpoint 2]
    if {![dict exists $nets $net_name]} {
        error "changed register [lindex $endpoint 0] has no driver in the cones"
    }
    $pin connect [dict get $nets $net_name]
}
dict for {net_name net} $nets {
    dict set touched [$net getName] 1
}
global_connect

# Placement
# Each new cell starts at the mean of the cells on its nets, new ones
# included after the first pass, and the legalizer then moves only the new
# cells, since every start cell is locked.
proc pin_center {term} {
    set box [[$term getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set centers [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
    dict for {name instance} $added {
        set xs {}
        set ys {}
        foreach term [$instance getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name eq $name} continue
                if {[dict exists $added $other_name]} {
                    if {![dict exists $centers $other_name]} continue
                    lassign [dict get $centers $other_name] x y
                } else {
                    lassign [pin_center $other] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set centers $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
dict for {name instance} $added {
    if {![dict exists $centers $name]} {
        error "new cell $name has no placed neighbour"
    }
    lassign [dict get $centers $name] x y
    set master [$instance getMaster]
    $instance setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $instance setPlacementStatus PLACED
}

set locked {}
foreach instance [$block getInsts] {
    if {[dict exists $added [$instance getName]] || [$instance getPlacementStatus] ne "PLACED"} continue
    $instance setPlacementStatus LOCKED
    lappend locked $instance
}
detailed_placement
foreach instance $locked {
    $instance setPlacementStatus PLACED
}
set moved 0
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {![dict exists $before $name]} continue
    set now [list [[$instance getMaster] getName] {*}[$instance getLocation] [$instance getOrient]]
    if {[dict get $before $name] ne $now} {
        puts "start cell changed in the ECO: $name"
        incr moved
    }
}
if {$moved} {
    error "$moved start cells moved or changed in the ECO placement"
}

# Incremental global route of the changed nets
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
        error "the ECO changed clock net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
global_connect

set channel [open $report_dir/eco_changes.txt w]
puts $channel "cells added [dict size $added]"
puts $channel "cells removed [dict size $dead]"
puts $channel "nets removed $nets_removed"
puts $channel "nets routed again [dict size $touched]"
dict for {master count} $removed_masters {
    puts $channel "removed $count $master"
}
close $channel
puts "ECO: [dict size $added] cells added, [dict size $dead] removed, [dict size $touched] nets to route again"

# Estimate of the changed nets
# Every net is estimated from its global route, and the start layout's
# extracted parasitics are then read back for the nets that the ECO left
# alone, so only the changed nets carry the estimate.
set names_file $report_dir/eco_changed_nets.txt
set channel [open $names_file w]
puts $channel [join [dict keys $touched] \n]
close $channel
estimate_parasitics -global_routing
exec $::env(PYTHON_EXE) flow/spef_without.py $start_dir/eco_final.spef $names_file $build_dir/eco_unchanged.spef
read_routed_parasitics $build_dir/eco_unchanged.spef
report_corner_timing $report_dir/eco_estimate.txt "ECO placed, global-route estimate on changed nets"
set endpoints_file $report_dir/eco_estimate_endpoints.txt
tee -file $endpoints_file -quiet { puts "Changed registers, global-route estimate on changed nets" }
foreach pin $endpoint_pins {
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    foreach corner $corners {
        foreach delay {max min} {
            tee -file $endpoints_file -append -quiet [list puts "check $corner $delay"]
            tee -file $endpoints_file -append -quiet [list report_checks -to [get_pins $name] -scenes $corner -path_delay $delay -format end -digits 1]
        }
    }
}

check_placement -verbose
require_legal_macros
require_supplies
file delete $build_dir/eco_routed_freed.txt
write_db $build_dir/eco_placed.odb
