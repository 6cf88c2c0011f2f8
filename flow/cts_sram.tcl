source flow/settings.tcl
source flow/common.tcl
source flow/late_common.tcl
set_thread_count $threads

read_corner_libraries
read_db $build_dir/7_cts_tree.odb
read_constraints

# Parasitics and layers
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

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

# SRAM clock pins left off the tree
# The tree stage recorded the net that fed each pin before the tree.
set block [ord::get_db_block]
set sram_pins {}
foreach macro [macro_instances] {
    foreach pin_name $sram_clock_pins {
        set root [odb::dbStringProperty_find $macro clock_root_$pin_name]
        if {$root eq "NULL"} continue
        lappend sram_pins [list [$macro findITerm $pin_name] [$root getValue]]
    }
}
puts "SRAM clock pins to hang: [llength $sram_pins]"
set_propagated_clock [all_clocks]

# SRAM clock leaf buffers
# Each SRAM clock pin gets a leaf buffer of its own beside the pin, fed from
# a net of the register tree above the nearest register leaf. A leaf
# qualifies when only buffers lie between it and the net that fed the pin
# before the tree, so a gated branch is never taken. Of the nets from that
# leaf up to the root, the one that clocks the pin nearest the target at SS
# is kept: sram_clock_advance_ps before the registers' mean arrival, where
# the SRAM reads gain time and the write data need fewer hold delay cells,
# but inside the skew window.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrivals [lmap pin [all_registers -clock clk -clock_pins] {late_arrival $pin}]
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set register_latest [tcl::mathfunc::max {*}$register_arrivals]
set sram_target [expr {max($register_mean - $sram_clock_advance_ps, $register_latest - $max_skew_ps + $sram_clock_skew_guard_ps)}]
puts [format "registers on clk at SS: mean %.1f ps, latest %.1f ps; SRAM clock target %.1f ps" \
    $register_mean $register_latest $sram_target]

set leaves {}
set leaf_sinks {}
foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    dict lappend leaf_sinks [$net getName] $pin
    if {[dict exists $leaves [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    dict set leaves [$net getName] [list $net [[tree_root $net] getName] $x $y]
}

# Feeding net of each pin
# A net's arrival at the new buffer is taken as that at the tree buffer it
# feeds on the way to the leaf, and the new buffer's delay as the leaf
# buffer's, so the tree is timed once and not once for each net.
set feeds {}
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
    set leaf_buffer [[$best getFirstOutput] getInst]
    set leaf_arrival [tcl::mathfunc::max {*}[lmap sink [dict get $leaf_sinks [$best getName]] {late_arrival $sink}]]
    set leaf_delay [expr {$leaf_arrival - [late_arrival [get_pins [$leaf_buffer getName]/A]]}]
    set chosen ""
    set child $leaf_buffer
    set net [[$leaf_buffer findITerm A] getNet]
    while {$net ne "NULL" && [$net getName] ne $root_name} {
        set arrival [expr {[late_arrival [get_pins [$child getName]/A]] + $leaf_delay}]
        if {$chosen eq "" || abs($arrival - $sram_target) < abs($chosen_arrival - $sram_target)} {
            set chosen $net
            set chosen_arrival $arrival
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set child [$driver getInst]
        set net [[$child findITerm A] getNet]
    }
    if {$chosen eq ""} {
        error "no tree net above [$best getName] for [[$pin getInst] getName]"
    }
    lappend feeds [list $pin $chosen $chosen_arrival $leaf_arrival]
}

# Buffers outside the macros' halo, level with the pins
set leaf_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(($macro_halo + 0.5) * $dbu)}]
set index 0
foreach feed $feeds {
    lassign $feed pin net estimate leaf_arrival
    set macro [$pin getInst]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro_box [$macro getBBox]
    if {$pin_x - [$macro_box xMin] > [$macro_box xMax] - $pin_x} {
        set buffer_x [expr {[$macro_box xMax] + $gap}]
    } else {
        set buffer_x [expr {[$macro_box xMin] - $gap - [$leaf_master getWidth]}]
    }
    set buffer [odb::dbInst_create $block $leaf_master sram_clock_buffer_$index]
    $buffer setLocation $buffer_x [expr {$pin_y - [$leaf_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block sram_clock_net_$index]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $pin connect $buffer_net
    puts [format "%s/%s on sram_clock_buffer_%d from %s, about %.1f ps at SS (nearest leaf %.1f ps)" \
        [$macro getName] [[$pin getMTerm] getName] $index [$net getName] $estimate $leaf_arrival]
    incr index
}
global_connect

# The wire from the feeding net to the buffer makes a pin later than its
# estimate, by about 10 ps on the first runs. A pin still late by more than
# half a buffer stage moves one net up. The move is timed at once and kept
# only where it brings the pin nearer the target and keeps half the skew
# guard, because one net up can be two tree levels (60 ps in run final).
set parasitics_stale 1
proc sram_pin_arrival {pin} {
    if {$::parasitics_stale} {
        estimate_parasitics -placement
        set ::parasitics_stale 0
    }
    return [late_arrival [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]]
}
set earliest_allowed [expr {$register_latest - $max_skew_ps + $sram_clock_skew_guard_ps / 2.0}]
for {set pass 0} {$pass < 3} {incr pass} {
    set moved 0
    foreach feed $feeds {
        set pin [lindex $feed 0]
        set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
        set arrival [sram_pin_arrival $pin]
        puts [format "%s at %.1f ps at SS, target %.1f ps" $name $arrival $sram_target]
        set buffer [[[$pin getNet] getFirstOutput] getInst]
        set input [$buffer findITerm A]
        set lower [$input getNet]
        set driver [$lower getFirstOutput]
        if {$arrival - $sram_target < 8.0 || $driver eq "NULL" || ![is_buffer $driver]} continue
        set upper [[[$driver getInst] findITerm A] getNet]
        if {[$upper getName] eq [[tree_root $upper] getName]} continue
        $input disconnect
        $input connect $upper
        set parasitics_stale 1
        set moved_arrival [sram_pin_arrival $pin]
        if {$moved_arrival < $earliest_allowed || abs($moved_arrival - $sram_target) >= abs($arrival - $sram_target)} {
            $input disconnect
            $input connect $lower
            set parasitics_stale 1
            puts [format "%s stays on %s: on %s it would be at %.1f ps" \
                [$buffer getName] [$lower getName] [$upper getName] $moved_arrival]
            continue
        }
        puts [format "%s moves up to %s, now at %.1f ps" [$buffer getName] [$upper getName] $moved_arrival]
        incr moved
    }
    if {!$moved} break
}

# Every SRAM pin and register timed on the final tree
estimate_parasitics -placement
set register_arrivals [lmap pin [all_registers -clock clk -clock_pins] {late_arrival $pin}]
set sink_arrivals $register_arrivals
foreach feed $feeds {
    set pin [lindex $feed 0]
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    set arrival [late_arrival [get_pins $name]]
    puts [format "%-40s %6.1f ps at SS on %s" $name $arrival [[[[[[$pin getNet] getFirstOutput] getInst] findITerm A] getNet] getName]]
    lappend sink_arrivals $arrival
}
set sink_earliest [tcl::mathfunc::min {*}$sink_arrivals]
set sink_latest [tcl::mathfunc::max {*}$sink_arrivals]
puts [format "clk registers and SRAM pins at SS: %.1f to %.1f ps, skew %.1f ps" \
    $sink_earliest $sink_latest [expr {$sink_latest - $sink_earliest}]]
if {$sink_latest - $sink_earliest > $max_skew_ps} {
    error "clk skew over registers and SRAM pins is over $max_skew_ps ps after the SRAM leaf buffers"
}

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
