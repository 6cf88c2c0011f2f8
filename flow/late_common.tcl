# Corners, timing and streaming shared by the stages after placement

proc read_corner_libraries {} {
    define_corners {*}$::corners
    foreach flavour {LVT RVT SLVT} {
        foreach library [slow_libraries $flavour] {
            read_liberty -corner ss $library
        }
        foreach library [fast_libraries $flavour] {
            read_liberty -corner ff $library
        }
    }
    foreach corner $::corners {
        foreach library $::macro_libs {
            read_liberty -corner $corner $library
        }
    }
}

# Timing after the tree
# The port budgets follow the tree's mean arrival, so the constraints are read
# again once it is built.
proc read_propagated_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}

# Scan input hold
# The functional constraints leave the scan inputs' hold untimed, while
# shift mode times it from the mean clock arrival, where the short path to
# each chain's first flop missed by up to 80 ps after routing. Every repair
# after the tree sees those paths as shift mode does.
proc time_scan_input_hold {} {
    unset_path_exceptions -hold -from [get_ports scan_in*]
    set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_in*]
}

proc report_corner_timing {file title} {
    tee -file $file -quiet [list puts $title]
    tee -file $file -append -quiet { report_worst_slack -max -digits 1 }
    tee -file $file -append -quiet { report_tns -max -digits 1 }
    tee -file $file -append -quiet { report_worst_slack -min -digits 1 }
    tee -file $file -append -quiet { report_tns -min -digits 1 }
    foreach corner $::corners {
        tee -file $file -append -quiet [list puts "\nCorner $corner, worst slack by group"]
        tee -file $file -append -quiet [list report_checks -scenes $corner -path_delay max -format slack_only -digits 1]
        tee -file $file -append -quiet [list report_checks -scenes $corner -path_delay min -format slack_only -digits 1]
    }
    tee -file $file -append -quiet { report_clock_arrivals }
    tee -file $file -append -quiet { report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 }
    tee -file $file -append -quiet { report_checks -path_delay min -group_path_count 3 -digits 1 }
    tee -file $file -append -quiet { report_check_types -max_slew -max_capacitance -max_fanout -violators }
}

# Insertion and skew over register and SRAM clock pins, by clock and corner
proc report_clock_arrivals {} {
    set failures 0
    set latencies [::clock_arrival::latencies]

    # The SRAM clock pins are no register clock pins to the timer.
    foreach macro [macro_instances] {
        foreach pin_name $::sram_clock_pins {
            set pin [get_pins -quiet [$macro getName]/$pin_name]
            if {![llength $pin]} continue
            dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
                dict set latencies $clock $pin $corners
            }
        }
    }

    dict for {clock pins} $latencies {
        set times {}
        dict for {pin corners} $pins {
            dict for {corner seconds} $corners {
                dict lappend times $corner [sta::time_sta_ui $seconds]
            }
        }
        dict for {corner values} $times {
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts [format "%-9s %-3s sinks %5d  insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
                $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
            if {$clock eq "clk" && ($high > $::max_insertion_ps || $high - $low > $::max_skew_ps)} {
                incr failures
            }
        }
    }
    if {$failures} {
        puts "clock tree over the insertion or skew limit at $failures corners"
    }
}

proc stream_gds {name} {
    set image [expr {$name eq "final" ? "$::report_dir/route.png" : ""}]
    exec klayout -b -rd design=$::design -rd def_file=$::build_dir/$name.def -rd gds_file=$::build_dir/$name.gds \
        -rd platform_lyt=$::layer_map -rd runtime_lyt=$::build_dir/objects/$name.lyt \
        -rd lefs=[join [concat [list $::tech_lef] $::cell_lefs $::macro_lefs]] -rd cell_gds=[join $::cell_gds] \
        -rd allow_empty=$::gds_allow_empty -rd image=$image -r flow/stream_gds.py >@ stdout 2>@ stderr
}

# Setup, then hold
# Setup repair may use SLVT. Hold repair gets the kit's delay cells and no
# plain buffer, since it otherwise strings BUFx2 cells (about 25 ps each at
# SS) and runs out of its buffer budget. Paths short of setup slack are left
# to the next stage rather than broken for setup.
proc repair_setup_and_hold {} {
    restrict_repair_cells
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    foreach pattern $::dont_use_cells {
        set_dont_use [get_lib_cells $pattern]
    }
    repair_timing -setup -setup_margin $::setup_margin_ps -repair_tns 100
    set_dont_use [get_lib_cells BUF*]
    unset_dont_use [get_lib_cells $::hold_cells]
    repair_timing -hold -hold_margin $::hold_margin_ps -max_buffer_percent $::hold_buffer_percent
    unset_dont_use [get_lib_cells BUF*]
    restrict_repair_cells
}
