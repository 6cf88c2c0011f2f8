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
        odb::dbStringProperty_create $macro clock_root_$pin_name [[$pin getNet] getName]
        $pin disconnect
    }
}
puts "SRAM clock pins taken off: [llength $sram_pins]"

# Clock tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets

proc loads {net} {
    set pins {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend pins $pin
        }
    }
    return $pins
}
proc is_buffer {pin} {
    return [string match BUF* [[[$pin getInst] getMaster] getName]]
}
# Scan chains in clock tree order
# The placement order put 2,984 of route-3's links between flops on
# different clock leaves, each of which then needed a hold delay cell for
# the skew and derate below the leaves' common buffer. The chains are cut
# again from the flops sorted by their path in the tree, and stitched anew.
proc tree_path {net} {
    set path {}
    while 1 {
        lappend path [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set instance [$driver getInst]
        set input [$instance findITerm A]
        if {$input eq "NULL"} {
            set input [$instance findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return [join [lreverse $path] " "]
}
set ring_flops [dict create]
foreach cell [all_registers -clock ring_clk -edge_triggered -cells] {
    dict set ring_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set flop_file $build_dir/scan_flops_cts.tsv
set channel [open $flop_file w]
foreach instance [$block getInsts] {
    if {![string match SDFH* [[$instance getMaster] getName]]} continue
    set box [$instance getBBox]
    set domain [expr {[dict exists $ring_flops [$instance getName]] ? "ring" : "compute"}]
    puts $channel [join [list flop [$instance getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $domain [tree_path [[$instance findITerm CLK] getNet]]] \t]
}
foreach terminal [$block getBTerms] {
    if {![string match scan_* [$terminal getName]]} continue
    set box [$terminal getBBox]
    puts $channel [join [list port [$terminal getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]] \t]
}
close $channel
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set summary [exec $python flow/scan_order.py $flop_file $scan_chains $build_dir/scan_chains.tsv]
set report [open $report_dir/scan_chains_cts.txt w]
puts $report $summary
close $report
puts $summary

# Chain ends
# A chain starts on the net behind scan_in's port buffer and ends on the
# input of the buffers that drive scan_out.
set heads [dict create]
set tails [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    while {[llength [loads $net]] == 1 && [is_buffer [lindex [loads $net] 0]]} {
        set net [[[[lindex [loads $net] 0] getInst] findITerm Y] getNet]
    }
    dict set heads $chain $net

    set buffer [[[[$block findBTerm scan_out\[$chain\]] getNet] getFirstOutput] getInst]
    while 1 {
        set net [[$buffer findITerm A] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer $driver] || [llength [loads $net]] != 1} break
        set buffer [$driver getInst]
    }
    dict set tails $chain [$buffer findITerm A]
}

# Stitching
set lockup [$block findInst scan_lockup]
set previous [dict create]
set channel [open $build_dir/scan_chains.tsv]
while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain position name
    if {$position == 0} {
        dict set previous $chain [dict get $heads $chain]
    }
    set instance [$block findInst $name]
    if {$instance eq "NULL"} {
        error "scan chain $chain names $name, which does not exist"
    }
    set input [$instance findITerm [expr {$instance eq $lockup ? "D" : "SI"}]]
    $input disconnect
    $input connect [dict get $previous $chain]
    set output [$instance findITerm [expr {$instance eq $lockup ? "Q" : "QN"}]]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block ${name}_scan]
    }
    dict set previous $chain [$output getNet]
}
close $channel
dict for {chain tail} $tails {
    $tail disconnect
    $tail connect [dict get $previous $chain]
}

# Buffers left without a load
# They go through remove_buffers, which keeps the parasitics consistent;
# destroying them in the database left a stale parasitic network behind
# (EST-0104). An empty list would make it remove every buffer.
set removed 0
while 1 {
    set dead {}
    foreach instance [$block getInsts] {
        if {![string match BUF* [[$instance getMaster] getName]]} continue
        set net [[$instance findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [loads $net]] || [llength [$net getBTerms]])} continue
        lappend dead [$instance getName]
    }
    if {![llength $dead]} break
    remove_buffers {*}$dead
    foreach name $dead {
        if {[$block findInst $name] ne "NULL"} {
            error "remove_buffers left $name in place"
        }
    }
    incr removed [llength $dead]
}
puts "buffers removed after stitching: $removed"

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
# The worst-path lookup does not start a search of its own.
proc late_arrival {pin} {
    sta::find_timing
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        error "no clock reaches [get_full_name $pin]"
    }
    return [expr {1e12 * [$path arrival]}]
}

# Late branches
# The tree builder pads the branches to the gated registers with delay
# buffers to balance them against the register tree, and on this floorplan
# the latest gated registers came out at 353 ps, over the 350 ps limit, with
# the skew at 88 ps. The delay buffer nearest above the latest register is
# taken out until the latest register is inside the target.
set_propagated_clock [all_clocks]
set root_pin [get_pins clock_pin_buffer*/A]
proc latest_register {} {
    estimate_parasitics -placement
    set latest ""
    foreach pin [all_registers -clock clk -clock_pins] {
        set arrival [late_arrival $pin]
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival $pin]
        }
    }
    return $latest
}
set trimmed 0
while 1 {
    lassign [latest_register] arrival pin
    set insertion [expr {$arrival - [late_arrival $::root_pin]}]
    puts [format "latest register on clk: %s, %.1f ps after the clock pin at SS" [get_full_name $pin] $insertion]
    if {$insertion <= $clock_insertion_target_ps} break
    set net [[sta::sta_to_db_pin $pin] getNet]
    set delay_buffer ""
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set instance [$driver getInst]
        if {[string match delaybuf_* [$instance getName]]} {
            set delay_buffer [$instance getName]
            break
        }
        set input [$instance findITerm A]
        if {$input eq "NULL"} {
            set input [$instance findITerm CLK]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    if {$delay_buffer eq ""} {
        puts "no delay buffer above [get_full_name $pin]"
        break
    }
    remove_buffers $delay_buffer
    if {[$block findInst $delay_buffer] ne "NULL"} {
        error "remove_buffers left $delay_buffer in place"
    }
    puts "delay buffer $delay_buffer taken out"
    incr trimmed
}
puts "delay buffers taken out: $trimmed"

write_db $build_dir/7_cts_tree.odb
