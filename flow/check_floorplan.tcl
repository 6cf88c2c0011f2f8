# Holds the placed design to its floorplan and scan targets
set settings_file [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
set failures {}

proc fail {message} {
    lappend ::failures $message
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

if {[catch {source $settings_file} message]} {
    puts "check_floorplan: cannot read $settings_file: $message"
    exit 2
}
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_place.odb"}]
if {[catch {read_db $database} message]} {
    puts "check_floorplan: cannot read $database: $message"
    exit 2
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]

# Outline
# The die is the outline that the chip places, so its ratio is held, and it
# must be the frozen one.
if {abs($start_utilization - 0.54) > 0.005} {
    fail "settings: start_utilization is $start_utilization, not 0.54"
}
if {abs($aspect_ratio - 1.25) > 1e-6} {
    fail "settings: aspect_ratio is $aspect_ratio, not 1.25"
}
if {$die_width != 209.574 || $die_height != 167.670} {
    fail "settings: the die is $die_width x $die_height um, not the frozen 209.574 x 167.670 um"
}
set die_x [microns [expr {[$die xMax] - [$die xMin]}]]
set die_y [microns [expr {[$die yMax] - [$die yMin]}]]
if {[$die xMin] != 0 || [$die yMin] != 0 || round($die_width * $dbu) != [$die xMax] || round($die_height * $dbu) != [$die yMax]} {
    fail [format "outline: die is %.3f x %.3f um, the frozen die is %.3f x %.3f um" $die_x $die_y $die_width $die_height]
}
set ratio [expr {$die_x / $die_y}]
if {abs($ratio / 1.25 - 1) > 0.0005} {
    fail [format "outline: die is %.3f x %.3f um, ratio %.5f, not 1.25 within 0.05%%" $die_x $die_y $ratio]
}
set margin [microns [expr {[$core xMin] - [$die xMin]}]]
foreach side [list [expr {[$core yMin] - [$die yMin]}] [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]] {
    if {abs([microns $side] - $margin) > 1e-6 || abs($margin - $core_margin) > 1e-6} {
        fail [format "outline: core margins differ from %.3f um" $core_margin]
        break
    }
}
set cell_area [odb::dbDoubleProperty_find $block start_cell_area]
set macro_area [odb::dbDoubleProperty_find $block start_macro_area]
if {$cell_area eq "NULL" || $macro_area eq "NULL"} {
    fail "outline: the database does not record the synthesized cell area"
} else {
    set utilization [expr {100.0 * ([$cell_area getValue] + [$macro_area getValue]) / ($core_width * $core_height)}]
    if {abs($utilization - 54.0) > 0.1} {
        fail [format "outline: starting utilization is %.2f%%, not 54%% within 0.1 point" $utilization]
    }
}

# Macros by master and name
proc find_one {master pattern} {
    set found {}
    foreach instance [[ord::get_db_block] getInsts] {
        if {[[$instance getMaster] getName] eq $master && [string match $pattern [$instance getName]]} {
            lappend found $instance
        }
    }
    if {[llength $found] != 1} {
        fail "macros: $pattern matches [llength $found] instances of $master"
        return ""
    }
    return [lindex $found 0]
}

# Flush means within one M4 track, since the band is set down to its tracks.
set tolerance [expr {round(0.048 * $dbu)}]
set band {
    {*input_window*ram_a0*  R180}
    {*input_window*ram_a1*  MX}
    {*input_window*ram_b0*  R180}
    {*input_window*ram_b1*  MX}
    {*output_reorder*ram_0* R180}
    {*output_reorder*ram_1* MX}
    {*output_reorder*ram_2* R180}
    {*output_reorder*ram_3* MX}
}
set previous ""
set index 0
foreach entry $band {
    lassign $entry pattern orientation
    set macro [find_one fakeram_256x128 $pattern]
    if {$macro eq ""} {
        set previous ""
        incr index
        continue
    }
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getOrient] ne $orientation} {
        fail "macros: $name is [$macro getOrient], not $orientation"
    }
    if {abs([$box yMax] - [$core yMax]) > $tolerance} {
        fail "macros: $name is not flush with the north core edge ([microns [expr {[$core yMax] - [$box yMax]}]] um below)"
    }
    if {$index == 0 && abs([$box xMin] - [$core xMin]) > $tolerance} {
        fail "macros: $name is not flush with the west core edge"
    }
    if {$index == [llength $band] - 1 && abs([$box xMax] - [$core xMax]) > $tolerance} {
        fail "macros: $name is not flush with the east core edge"
    }
    if {$previous ne ""} {
        set gap [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
        if {$gap < 0} {
            fail "macros: $name is not east of [$previous getName]"
        } elseif {$index % 2 == 1 && $gap < 14.0} {
            fail "macros: channel between [$previous getName] and $name is $gap um, under 14 um"
        }
    }
    set previous $macro
    incr index
}

set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach pattern {*descriptor_fifo*ram_low* *descriptor_fifo*ram_high*} {
    set macro [find_one fakeregfile_64x64 $pattern]
    if {$macro eq ""} continue
    set box [$macro getBBox]
    if {[$box xMax] > $core_middle_x || [$box yMax] > $core_middle_y} {
        fail "macros: [$macro getName] is not in the south-west quarter of the core"
    }
    if {[$macro getOrient] ni {R180 MY}} {
        fail "macros: [$macro getName] is [$macro getOrient], so its pins face west, away from the logic"
    }
}

# Keep-outs
set rows [$block getRows]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set name [$macro getName]
    set box [$macro getBBox]
    set halo [$macro getHalo]
    if {$halo eq "NULL" || [$halo xMin] <= 0 || [$halo yMin] <= 0 || [$halo xMax] <= 0 || [$halo yMax] <= 0} {
        fail "keep-out: $name has no halo"
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] &&
            [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax]} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "keep-out: no placement blockage covers $name"
    }
    foreach row $rows {
        set area [$row getBBox]
        if {[$area xMin] < [$box xMax] && [$box xMin] < [$area xMax] && [$area yMin] < [$box yMax] && [$box yMin] < [$area yMax]} {
            fail "keep-out: row [$row getName] runs under $name"
            break
        }
    }
}

# Pins by edge
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach terminal [$block getBTerms] {
    set name [$terminal getName]
    if {[$terminal getSigType] in {POWER GROUND}} continue
    set box [$terminal getBBox]
    if {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    } else {
        set edge none
    }
    set low [expr {[$box yMax] <= $die_middle}]
    if {[regexp {^(antenna|descriptor)_} $name]} {
        if {$edge ne "west" || !$low} {
            fail "pins: $name is on the $edge edge, not the south half of the west edge"
        }
    } elseif {[regexp {^layer_} $name]} {
        if {$edge ne "east" || !$low} {
            fail "pins: $name is on the $edge edge, not the south half of the east edge"
        }
    } elseif {$name eq "clk"} {
        set corner_distance [microns [expr {max([$box xMin] - [$die xMin], [$box yMin] - [$die yMin])}]]
        if {$edge ni {south west} || $corner_distance > 10.0} {
            fail "pins: clk is $corner_distance um from the south-west corner"
        }
    } elseif {$edge ne "south"} {
        fail "pins: $name is on the $edge edge, not the south edge"
    }
}

# Scan chains
# Each chain is traced from scan_in[i] through scan inputs and outputs; repair
# buffers and inverters on the way are followed.
proc next_stops {net} {
    set stops {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach terminal [$current getBTerms] {
            if {[$terminal getIoType] eq "OUTPUT" && [string match scan_out* [$terminal getName]]} {
                lappend stops [list port [$terminal getName]]
            }
        }
        foreach pin [$current getITerms] {
            if {![$pin isInputSignal]} continue
            set instance [$pin getInst]
            set master [[$instance getMaster] getName]
            set pin_name [[$pin getMTerm] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$instance getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[string match SDFH* $master] && $pin_name eq "SI"} {
                lappend stops [list flop $instance]
            } elseif {[string match DLL* $master] && $pin_name eq "D"} {
                lappend stops [list latch $instance]
            }
        }
    }
    return $stops
}

# The clock port behind a cell's clock pin, through clock gates, buffers
# and inverters
proc clock_root {instance} {
    set net [[$instance findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach terminal [$net getBTerms] {
            return [$terminal getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach pin [$cell getITerms] {
                if {[$pin isInputSignal]} {
                    set net [$pin getNet]
                }
            }
        } else {
            break
        }
    }
    return unknown
}

set scan_flops 0
foreach instance [$block getInsts] {
    if {[string match SDFH* [[$instance getMaster] getName]]} {
        incr scan_flops
    }
}
set lengths {}
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
    set terminal [$block findBTerm "scan_in\[$chain\]"]
    if {$terminal eq "NULL" || [$terminal getNet] eq "NULL"} {
        fail "scan: scan_in\[$chain\] is missing"
        continue
    }
    set net [$terminal getNet]
    set length 0
    set latches 0
    set last ""
    set ending ""
    set domain ""
    set latched 0
    while {$ending eq ""} {
        set stops [next_stops $net]
        if {[llength $stops] != 1} {
            set ending "a net with [llength $stops] scan successors after [expr {$last eq "" ? "scan_in\[$chain\]" : $last}]"
            break
        }
        lassign [lindex $stops 0] kind target
        switch $kind {
            port {
                set ending $target
            }
            flop {
                set name [$target getName]
                if {$last ne "" && [string match *first_stage* $last]} {
                    set expected [string range $last 0 [expr {[string last first_stage $last] - 1}]]second_stage
                    if {![string match $expected* $name]} {
                        fail "scan: synchronizer first stage $last is followed by $name"
                    }
                }
                set clock [clock_root $target]
                if {$domain ne "" && $clock ne $domain} {
                    if {$domain eq "ring_clk" && $clock eq "clk" && $latched} {
                        set latched 0
                    } else {
                        fail "scan: chain $chain passes from $domain to $clock at $name without a lockup latch"
                    }
                }
                set domain $clock
                set last $name
                incr length
                set net [[$target findITerm QN] getNet]
            }
            latch {
                incr latches
                if {[clock_root $target] ne $domain || $domain ne "ring_clk"} {
                    fail "scan: lockup latch [$target getName] in chain $chain is not clocked by the ring_clk flops before it"
                }
                set latched 1
                set net [[$target findITerm Q] getNet]
            }
        }
        if {$length > $scan_flops} {
            set ending "a loop"
        }
    }
    if {$ending ne "scan_out\[$chain\]"} {
        fail "scan: chain $chain from scan_in\[$chain\] ends at $ending"
    }
    if {[string match *first_stage* $last]} {
        fail "scan: chain $chain ends on synchronizer first stage $last"
    }
    lappend lengths $length
    incr chained $length
}
if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > 1} {
        fail "scan: chain lengths range from $shortest to $longest flops"
    }
}
if {$chained != $scan_flops} {
    fail "scan: the chains hold $chained of $scan_flops scan flops"
}

# Routing layers
set tech [ord::get_db_tech]
set m1 [[$tech findLayer M1] getRoutingLevel]
set m7 [[$tech findLayer M7] getRoutingLevel]
foreach {what minimum maximum} [list signals [$block getMinRoutingLayer] [$block getMaxRoutingLayer] \
        clocks [$block getMinLayerForClock] [$block getMaxLayerForClock]] {
    if {$minimum < $m1 || $maximum != $m7} {
        fail "routing: $what use routing levels $minimum to $maximum, not M1 up to M7"
    }
}
foreach {what range} [list signals $signal_layers clocks $clock_layers] {
    lassign [split $range -] low high
    if {$high ne "M7" || ![regexp {^M[1-7]$} $low]} {
        fail "settings: $what route on $range, not within M1 to M7 up to M7"
    }
}

# Verdict
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures in $database"
    exit 1
}
puts "check_floorplan: $database meets its floorplan and scan targets ([llength $lengths] chains of $shortest to $longest flops)"
exit 0
