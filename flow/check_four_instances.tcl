# Four instances on the register ring, timed at chip level from the views
source flow/settings.tcl

foreach name {VIEWS_DIR VIEWS_CORNER CHIP_DIR} {
    if {![info exists ::env($name)]} {
        puts "check_four_instances: $name is not set"
        exit 2
    }
}
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set chip_dir $::env(CHIP_DIR)
if {$corner ni {ss ff}} {
    puts "check_four_instances: corner $corner is neither ss nor ff"
    exit 2
}
set lef $views_dir/$design.lef
set liberty $views_dir/${design}_$corner.lib
set repeater BUFx4_ASAP7_75t_R
set repeater_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
set repeater_liberty [lindex [expr {$corner eq "ss" ? [slow_libraries RVT] : [fast_libraries RVT]}] 0]
foreach file [list $tech_lef $lef $liberty $repeater_lef $repeater_liberty $platform_dir/setRC.tcl] {
    if {![file readable $file]} {
        puts "check_four_instances: $file does not exist"
        exit 2
    }
}
file mkdir $chip_dir

# Floorplan
# The instances stand in a row with their south edges aligned, a channel of
# CHIP_SPACING um between neighbours and a margin of 20 um around the row.
set spacing [expr {[info exists ::env(CHIP_SPACING)] ? $::env(CHIP_SPACING) : 20.0}]
set margin 20.0
set instances {ulbf0 ulbf1 ulbf2 ulbf3}

# CHIP_LATE_RING_CLK ("instance ps") delays ring_clk at one instance's pin.
set late_ring_clk [expr {[info exists ::env(CHIP_LATE_RING_CLK)] ? $::env(CHIP_LATE_RING_CLK) : ""}]

# Budgets from the mean clock arrival (interface, Port timing)
set compute_period 941
set ring_period 10000
set budgets {
    antenna_*              clk      423
    descriptor_*           clk      470
    layer_*                clk      376
    {ring_in_* ring_out_*} ring_clk 5000
}
set slew_limit_ps 320

# Views and the repeater cell
if {[catch {
    read_lef $tech_lef
    read_lef $repeater_lef
    read_lef $lef
    read_liberty $repeater_liberty
    read_liberty $liberty
} message]} {
    puts "check_four_instances: cannot read the views: $message"
    exit 2
}
set cell [get_lib_cells ${design}_$corner/$design]
if {$cell eq ""} {
    puts "check_four_instances: $liberty has no cell $design"
    exit 2
}

# Mean clock arrival from the model
# The model carries the earliest and latest clock tree path of each clock,
# not the mean that the budgets count from, so the midpoint of the two
# rising values stands in for it.
set liberty_text [read [open $liberty]]
proc clock_tree_midpoint {clock} {
    foreach side {min max} {
        set pattern [format {pin\("%s"\) \{(?:(?!pin\().)*?timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $clock $side]
        if {![regexp $pattern $::liberty_text -> $side]} {
            puts "check_four_instances: the model has no $side clock tree path for $clock"
            exit 2
        }
    }
    return [expr {($min + $max) / 2.0}]
}
set mean_arrival [dict create clk [clock_tree_midpoint clk] ring_clk [clock_tree_midpoint ring_clk]]

# Block ports
# The model lists VDD and VSS as inputs; they stay unconnected here.
set block_ports {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    set name [get_name $port]
    if {$name in {VDD VSS}} continue
    set width [expr {[$port is_bus] ? [llength [get_lib_pins ${design}_$corner/$design/$name\[*\]]] : 0}]
    lappend block_ports [list $name [get_property $port direction] $width]
}
$iterator finish
set ring_signals {}
foreach entry $block_ports {
    lassign $entry name direction width
    if {[string match ring_in_* $name]} {
        lappend ring_signals [list [string range $name 8 end] $width]
    }
}

proc bus_range {width} {
    return [expr {$width ? "\[[expr {$width - 1}]:0\]" : ""}]
}

proc bits {name width} {
    if {!$width} {
        return [list $name]
    }
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Chip netlist
# ulbf0 takes the ring from chip inputs, hop k carries ring_out of instance
# k-1 through one repeater per bit to ring_in of instance k, and ulbf3's
# ring_out leaves on chip outputs. Every other block port is a chip port of
# its own, named after its instance, the clock pins included: the ends of
# the chip's clock spine.
set chip_ports {}
set declarations {}
set bodies {}
foreach signal $ring_signals {
    lassign $signal suffix width
    lappend chip_ports ring_in_$suffix ring_out_$suffix
    lappend declarations "  input [bus_range $width] ring_in_$suffix;" "  output [bus_range $width] ring_out_$suffix;"
    foreach hop {1 2 3} {
        lappend declarations "  wire [bus_range $width] hop${hop}_${suffix}_out;" "  wire [bus_range $width] hop${hop}_${suffix}_in;"
        foreach bit [bits $suffix $width] net_bit [bits "" $width] {
            set name hop${hop}_repeater_[string map {[ _ ] {}} $bit]
            lappend bodies "  $repeater $name (.A(hop${hop}_${suffix}_out$net_bit), .Y(hop${hop}_${suffix}_in$net_bit));"
        }
    }
}
foreach instance $instances {
    set index [string index $instance end]
    set connections {}
    foreach entry $block_ports {
        lassign $entry name direction width
        if {[string match ring_in_* $name]} {
            set net [expr {$index == 0 ? $name : "hop${index}_[string range $name 8 end]_in"}]
        } elseif {[string match ring_out_* $name]} {
            set net [expr {$index == 3 ? $name : "hop[expr {$index + 1}]_[string range $name 9 end]_out"}]
        } else {
            set net ${instance}_$name
            lappend chip_ports $net
            lappend declarations "  $direction [bus_range $width] $net;"
        }
        lappend connections ".$name\($net\)"
    }
    lappend bodies "  $design $instance ([join $connections {, }]);"
}
set chip_verilog $chip_dir/amalthea_chip.v
set file [open $chip_verilog w]
puts $file "// Written by flow/check_four_instances.tcl"
puts $file "module amalthea_chip ([join $chip_ports {, }]);"
puts $file [join $declarations \n]
puts $file [join $bodies \n]
puts $file "endmodule"
close $file
read_verilog $chip_verilog
link_design amalthea_chip

# Instances in a row
set block [ord::get_db_block]
set units [$block getDefUnits]
set master [[ord::get_db] findMaster $design]
set block_width [expr {[$master getWidth] / double($units)}]
set block_height [expr {[$master getHeight] / double($units)}]
set die_width [expr {2 * $margin + 4 * $block_width + 3 * $spacing}]
set die_height [expr {2 * $margin + $block_height}]
$block setDieArea [odb::new_Rect 0 0 [expr {round($die_width * $units)}] [expr {round($die_height * $units)}]]
proc place_at {name x y} {
    set placed [[ord::get_db_block] findInst $name]
    $placed setOrient R0
    $placed setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
    $placed setPlacementStatus FIRM
}
foreach instance $instances {
    place_at $instance [expr {$margin + [string index $instance end] * ($block_width + $spacing)}] $margin
}

proc pin_centre {name} {
    set box [[[ord::get_db_block] findITerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

# Repeaters halfway along each hop, 5 um south of the row
foreach hop {1 2 3} {
    foreach signal $ring_signals {
        lassign $signal suffix width
        foreach bit [bits $suffix $width] {
            lassign [pin_centre ulbf[expr {$hop - 1}]/ring_out_$bit] x0
            lassign [pin_centre ulbf$hop/ring_in_$bit] x1
            place_at hop${hop}_repeater_[string map {[ _ ] {}} $bit] [expr {($x0 + $x1) / 2.0}] [expr {$margin - 5.0}]
        }
    }
}

# Chip pins on the block pins
# Each chip port sits on the pin it drives or takes, so its wire is empty
# and the block's budget applies at the block pin.
set pin_layer [[ord::get_db_tech] findLayer M4]
foreach terminal [$block getBTerms] {
    set pins [[$terminal getNet] getITerms]
    if {![llength $pins]} {
        puts "check_four_instances: chip port [$terminal getName] reaches no pin"
        exit 2
    }
    set box [[lindex $pins 0] getBBox]
    set pin [odb::dbBPin_create $terminal]
    odb::dbBox_create $pin $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus PLACED
}

# Chip constraints
set sdc $chip_dir/amalthea_chip_$corner.sdc
set file [open $sdc w]
puts $file "# Written by flow/check_four_instances.tcl for the $corner model"
puts $file "\n# Clocks"
puts $file "# Each clock starts at once at the four clock pins, so the chip's spine is"
puts $file "# taken as balanced."
puts $file "create_clock -name clk -period $compute_period \[get_ports {[lmap instance $instances {string cat $instance _clk}]}\]"
puts $file "create_clock -name ring_clk -period $ring_period \[get_ports {[lmap instance $instances {string cat $instance _ring_clk}]}\]"
puts $file "set_clock_uncertainty -setup 28 \[all_clocks\]"
puts $file "set_clock_uncertainty -hold 8 \[all_clocks\]"
foreach {side factor} {early 0.95 late 1.05} {
    puts $file "set_timing_derate -$side -cell_delay $factor"
    puts $file "set_timing_derate -$side -net_delay $factor"
}
puts $file "set_load 5 \[all_outputs\]"

# The clocks are propagated, because with ideal clocks the timer moves
# setup and hold by the model's clock tree paths but leaves clock-to-output
# alone.
puts $file "set_propagated_clock \[all_clocks\]"
if {$late_ring_clk ne ""} {
    puts $file "set_clock_latency -source [lindex $late_ring_clk 1] \[get_ports [lindex $late_ring_clk 0]_ring_clk\]"
}

# Budgets at each block pin
# A neighbour is clocked at the block's mean arrival after the block's clock
# pin, derated as the block's timer derates its reference register: late for
# setup and early for hold.
proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc port_delays {file ports clock reference budget} {
    set mean [dict get $::mean_arrival $clock]
    set common "-clock $clock -reference_pin \[get_pins $reference\]"
    foreach {command direction max min} [list \
            set_input_delay input [expr {$budget + 1.05 * $mean}] [expr {0.95 * $mean}] \
            set_output_delay output [expr {$budget - 1.05 * $mean}] [expr {-0.95 * $mean}]] {
        set names [lmap port [lsearch -all -inline -index 1 $ports $direction] {lindex $port 0}]
        if {[llength $names]} {
            puts $file [format "%s %s -max %.1f \[get_ports {%s}\]" $command $common $max $names]
            puts $file [format "%s %s -min %.1f \[get_ports {%s}\]" $command $common $min $names]
        }
    }
}

foreach instance $instances {
    puts $file "\n# $instance"
    puts $file "set_case_analysis 0 \[get_ports ${instance}_scan_en\]"
    foreach {patterns clock budget} $budgets {
        set ports {}
        foreach entry $block_ports {
            lassign $entry name direction width
            if {![matches $patterns $name]} continue
            if {[string match ring_* $name]} {
                if {$direction eq "input" ? $instance ne "ulbf0" : $instance ne "ulbf3"} continue
                set port $name
            } else {
                set port ${instance}_$name
            }
            lappend ports [list [expr {$width ? "$port\[*\]" : $port}] $direction]
        }
        port_delays $file $ports $clock $instance/$clock $budget
    }

    # Scan and resets are bounded to one compute period, as in the block.
    set bounded "${instance}_scan_in\[*\] ${instance}_rst_n ${instance}_ring_rst_n"
    puts $file "set_input_delay -clock clk 0 \[get_ports {${instance}_scan_in\[*\] ${instance}_rst_n}\]"
    puts $file "set_input_delay -clock ring_clk 0 \[get_ports ${instance}_ring_rst_n\]"
    puts $file "set_output_delay -clock clk 0 \[get_ports ${instance}_scan_out\[*\]\]"
    puts $file "set_max_delay $compute_period -ignore_clock_latency -from \[get_ports {$bounded}\]"
    puts $file "set_max_delay $compute_period -ignore_clock_latency -to \[get_ports ${instance}_scan_out\[*\]\]"
    puts $file "set_false_path -hold -from \[get_ports {$bounded}\]"
    puts $file "set_false_path -hold -to \[get_ports ${instance}_scan_out\[*\]\]"
}
close $file
tee -quiet -variable messages [list read_sdc $sdc]
puts -nonewline $messages
if {[regexp {STA-\d+} $messages]} {
    puts "check_four_instances: $sdc names objects that do not exist"
    exit 2
}

# Wires
# A hop leaves the south edge and runs below it to the next instance, so it
# is estimated on M4 from the LEF pin positions, with the kit's layer RC.
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer M4
estimate_parasitics -placement

# Timing by hop and by instance
proc worst_slack {delay args} {
    set ends [find_timing_paths -path_delay $delay {*}$args]
    if {![llength $ends]} {
        return ""
    }
    return [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
}

sta::find_timing
set failures {}
set rows {}
foreach hop {0 1 2 3 4} {
    set from [expr {$hop == 0 ? "ring_in" : "ulbf[expr {$hop - 1}]"}]
    set to [expr {$hop == 4 ? "ring_out" : "ulbf$hop"}]
    set length ""
    set slew ""
    if {$hop == 0} {
        set ends [list -from [get_ports ring_in_*] -to [get_pins ulbf0/ring_in_*]]
    } elseif {$hop == 4} {
        set ends [list -from [get_pins ulbf3/ring_out_*] -to [get_ports ring_out_*]]
    } else {
        set ends [list -from [get_pins $from/ring_out_*] -to [get_pins $to/ring_in_*]]
        set length 0
        set slew 0
        foreach signal $ring_signals {
            lassign $signal suffix width
            foreach bit [bits $suffix $width] {
                set middle hop${hop}_repeater_[string map {[ _ ] {}} $bit]
                lassign [pin_centre $from/ring_out_$bit] x0 y0
                lassign [pin_centre $middle/A] x1 y1
                lassign [pin_centre $to/ring_in_$bit] x2 y2
                set length [expr {max($length, abs($x1 - $x0) + abs($y1 - $y0) + abs($x2 - $x1) + abs($y2 - $y1))}]
                foreach pin [list $middle/A $to/ring_in_$bit] {
                    set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
                }
            }
        }
        if {$slew > $slew_limit_ps} {
            lappend failures [format "%s -> %s: slew %.1f ps over the kit's %d ps" $from $to $slew $slew_limit_ps]
        }
    }
    lappend rows [list "$from -> $to" [worst_slack max {*}$ends] [worst_slack min {*}$ends] $length $slew]
}
foreach instance $instances {
    set patterns [list ${instance}_antenna_* ${instance}_descriptor_* ${instance}_layer_*]
    set inputs [get_ports -filter "direction == input" $patterns]
    set outputs [get_ports -filter "direction == output" $patterns]
    foreach delay {max min} {
        set values {}
        foreach group [list [list -from $inputs] [list -to $outputs]] {
            set value [worst_slack $delay {*}$group]
            if {$value ne ""} {
                lappend values $value
            }
        }
        set $delay [expr {[llength $values] == 2 ? [tcl::mathfunc::min {*}$values] : ""}]
    }
    lappend rows [list "$instance stream ports" $max $min "" ""]
}

# Table and verdict
proc column {value} {
    return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}
puts "\ncheck_four_instances: $views_dir at [string toupper $corner], channel $spacing um"
puts [format "mean arrival after the pin from the model: clk %.1f ps, ring_clk %.1f ps" \
    [dict get $mean_arrival clk] [dict get $mean_arrival ring_clk]]
if {$late_ring_clk ne ""} {
    puts "ring_clk reaches [lindex $late_ring_clk 0] [lindex $late_ring_clk 1] ps after the other instances"
}
puts [format "%-22s %10s %10s %9s %9s" path "setup ps" "hold ps" "wire um" "slew ps"]
foreach row $rows {
    lassign $row path setup hold length slew
    puts [format "%-22s %10s %10s %9s %9s" $path [column $setup] [column $hold] [column $length] [column $slew]]
    if {$setup eq "" || $hold eq ""} {
        lappend failures "$path: no timed path"
        continue
    }
    if {$setup < 0} {
        lappend failures [format "%s: setup slack %.1f ps" $path $setup]
    }
    if {$hold < 0} {
        lappend failures [format "%s: hold slack %.1f ps" $path $hold]
    }
}
foreach {delay check} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    puts [format "worst %s slack over the chip %.1f ps" $check $worst]
    if {$worst < 0} {
        lappend failures [format "%s slack %.1f ps over the chip" $check $worst]
    }
}
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "check_four_instances: [llength $failures] failures at [string toupper $corner]"
    exit 1
}
puts "check_four_instances: the four instances meet setup and hold at [string toupper $corner]"
exit 0
