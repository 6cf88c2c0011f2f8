# Cells and nets that the ECO should change, from the two synthesized
# netlists alone: the gates that die in the start netlist once the changed
# inputs are cut off, the gates of the patched cones, and the nets between
source flow/settings.tcl
source flow/common.tcl
source flow/eco_common.tcl

set start_netlist $::env(ECO_START_NETLIST)
set changes_file $::env(ECO_CHANGES)
set cones_file $::env(ECO_CONES)
set derivation_file $::env(ECO_DERIVATION)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_libraries
read_verilog $start_netlist
link_design $design
set block [ord::get_db_block]
source $cones_file

# Gates that die in the start netlist
set channel [open $changes_file]
set pins {}
foreach change [split [string trim [read $channel]] \n] {
    lassign $change kind name pin
    set instance [find_instance $block $name]
    if {$instance eq "NULL"} {
        error "changed input $name/$pin is not in the start netlist"
    }
    lappend pins [$instance findITerm $pin]
}
close $channel
set dead [dead_cone $pins]

# Nets
# A dead gate's output net goes with it. Its input nets that stay lose a
# load, and the cones' boundary nets gain one, so both are routed again.
set removed_nets [dict create]
set kept_nets [dict create]
dict for {name instance} $dead {
    foreach term [$instance getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
        if {[$term isOutputSignal]} {
            dict set removed_nets [$net getName] 1
        } else {
            dict set kept_nets [$net getName] $net
        }
    }
}
foreach name [dict keys $removed_nets] {
    dict unset kept_nets $name
}
set boundary_nets [dict create]
dict for {net input} $eco_inputs {
    lassign $input kind instance pin
    if {$kind eq "port"} {
        dict set boundary_nets port:$instance 1
    } else {
        dict set boundary_nets $instance/$pin 1
    }
}
# A net is named by its driving pin where that is a flop or macro, which
# keeps its name in both netlists.
set changed_nets $boundary_nets
dict for {name net} $kept_nets {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [is_cone_boundary [$driver getInst]]} {
        dict set changed_nets [[$driver getInst] getName]/[[$driver getMTerm] getName] 1
    } elseif {$driver eq "NULL"} {
        dict set changed_nets port:[[lindex [$net getBTerms] 0] getName] 1
    } else {
        dict set changed_nets $name 1
    }
}
set new_nets [dict size $eco_gates]
set rerouted [expr {$new_nets + [dict size $changed_nets]}]

set masters [dict create]
dict for {name instance} $dead {
    dict incr masters [[$instance getMaster] getName]
}
set channel [open $derivation_file w]
puts $channel "changed inputs [llength $pins]"
puts $channel "cells added [dict size $eco_gates]"
puts $channel "cells removed [dict size $dead]"
puts $channel "nets added $new_nets"
puts $channel "nets removed [dict size $removed_nets]"
puts $channel "nets with new loads [dict size $boundary_nets]"
puts $channel "nets with loads removed [dict size $kept_nets]"
puts $channel "nets kept and changed [dict size $changed_nets]"
puts $channel "nets rerouted $rerouted"
dict for {master count} $masters {
    puts $channel "removed $count $master"
}
close $channel
puts "derivation: [dict size $eco_gates] cells added, [dict size $dead] removed, $rerouted nets rerouted"
