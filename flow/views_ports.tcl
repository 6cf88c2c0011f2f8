# Port timing of the block as write_timing_model measures it

# Worst margin of every input port to each clock, and the latest and
# earliest clock-to-output of every output port, one row each:
#   input PORT CLOCK setup|hold rise|fall PS
#   output PORT CLOCK late|early rise|fall PS
# The margins follow write_timing_model: the data delay from the port's
# source, before its driving cell, less the capture clock's latency plus the
# library check for setup, and the other way round for hold, the larger over
# all endpoints. Clock-to-output counts from the launching edge.
proc port_timing {} {
    set clock_pins {}
    foreach clock [all_clocks] {
        lappend clock_pins {*}[get_full_name [get_property $clock sources]]
    }
    set ports [lmap port [get_ports *] {expr {[get_full_name $port] in $clock_pins ? [continue] : $port}}]

    # Outputs from the full search, before any filtered one
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set rows {}
    foreach port $ports {
        if {[get_property $port direction] ne "output"} continue
        foreach transition {rise fall} {
            foreach side {max min} {
                lappend rows {*}[output_arrivals $port [get_full_name $port] $transition $side]
            }
        }
    }
    foreach port $ports {
        if {[get_property $port direction] ne "input"} continue
        foreach transition {rise fall} {
            foreach side {max min} {
                lappend rows {*}[input_margins $port [get_full_name $port] $transition $side]
            }
        }
    }
    return $rows
}

proc data_delay {end} {
    set points [get_property $end points]
    return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

proc input_margins {port name transition side} {
    set worst [dict create]
    set ends [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
        if {[$end is_output_delay]} continue
        set clock [$end target_clk]
        if {$clock eq "NULL"} continue
        set clock [get_name $clock]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set check [sta::time_sta_ui [$end margin]]
        set delay [data_delay $end]
        set margin [expr {$side eq "max" ? $delay - $latency + $check : $latency - $delay + $check}]
        if {![dict exists $worst $clock] || $margin > [dict get $worst $clock]} {
            dict set worst $clock $margin
        }
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    return [lmap {clock margin} $worst {list input $name $clock $check $transition $margin}]
}

# The paths at the port itself, as write_timing_model takes them, since
# hold is false to some outputs and find_timing_paths would not see them.
# The clock comes from the path's tag, as in the sign-off's own script.
proc output_arrivals {port name transition side} {
    set extreme [dict create]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) clk_src } [$path tag] -> clock mark]} {
            $paths finish
            error "views: cannot read the clock of a path to $name from its tag '[$path tag]'"
        }
        set edge [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        set arrival [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
        if {![dict exists $extreme $clock] || ($side eq "max") == ($arrival > [dict get $extreme $clock])} {
            dict set extreme $clock $arrival
        }
    }
    $paths finish
    set edge [expr {$side eq "max" ? "late" : "early"}]
    return [lmap {clock arrival} $extreme {list output $name $clock $edge $transition $arrival}]
}
