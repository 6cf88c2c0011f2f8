# SDC, SPEF and netlist views against the block's own timing, one mode per session
source flow/settings.tcl
source flow/late_common.tcl

foreach name {VIEWS_SESSION VIEWS_MODE VIEWS_WORK} {
    if {![info exists ::env($name)]} {
        puts "check_views_sdc: $name is not set"
        exit 2
    }
}
set session $::env(VIEWS_SESSION)
set mode $::env(VIEWS_MODE)
set work $::env(VIEWS_WORK)
if {$session ni {block view} || $mode ni {func shift}} {
    puts "check_views_sdc: session $session in mode $mode is not one of block or view in func or shift"
    exit 2
}
file mkdir $work
set block_figures $work/sdc_block_$mode.txt

# Largest difference between view and block
set tolerance_ps 0.5

proc require_file {name} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "check_views_sdc: $name is not set or cannot be read"
        exit 2
    }
    return $::env($name)
}

# Worst slack and total negative slack of setup and hold, and the endpoints
# that no constraint reaches, at each corner
proc timing_figures {} {
    set rows {}
    foreach corner $::corners {
        foreach delay {max min} {
            set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} {
                lappend rows [list $corner $delay - -]
                continue
            }
            set slacks [lmap path $paths {get_property $path slack}]
            set worst [tcl::mathfunc::min {*}$slacks]
            lappend rows [list $corner $delay [format %.2f $worst] [llength $paths]]
        }
    }
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set unconstrained [llength [lsearch -all -inline -not [split [string trim [sta::redirect_string_end]] \n] {*nconstrained*}]]
    lappend rows [list all unconstrained $unconstrained -]
    return $rows
}


if {$session eq "block"} {
    # Block session
    # The database with its SPEF and the constraints read as the views were
    # written from them.
    source flow/common.tcl
    set database [require_file VIEWS_DB]
    set spef [require_file VIEWS_SPEF]
    set_thread_count 2
    source $platform_dir/liberty_suppressions.tcl
    read_corner_libraries
    if {[catch {read_db $database} message]} {
        puts "check_views_sdc: cannot read $database: $message"
        exit 2
    }
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    source constraints/$mode.sdc
    set_propagated_clock [all_clocks]

    set file [open $block_figures.new w]
    puts $file "# [file normalize $database] in $mode"
    foreach row [timing_figures] {
        puts $file $row
    }
    close $file
    file rename -force $block_figures.new $block_figures
    puts "check_views_sdc: block figures in $mode written to $block_figures"
    exit 0
}

# View session
# Only the netlist, SDC and SPEF views and the kit's Liberty files, read by
# the timer alone.
set views_dir [require_file VIEWS_DIR]
set netlist [expr {[info exists ::env(VIEWS_NETLIST)] ? $::env(VIEWS_NETLIST) : "$views_dir/$design.v"}]
set constraints [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : "$views_dir/${design}_$mode.sdc"}]
set spef [expr {[info exists ::env(VIEWS_SPEF_VIEW)] ? $::env(VIEWS_SPEF_VIEW) : "$views_dir/$design.spef"}]
foreach file [list $netlist $constraints $spef $block_figures] {
    if {![file readable $file]} {
        puts "check_views_sdc: $file does not exist"
        exit 2
    }
}
read_corner_libraries
read_verilog $netlist
link_design $design

# Every command of the SDC view must find its objects.
sta::redirect_string_begin
set failed [catch {read_sdc $constraints} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed || [regexp {Warning|Error} $messages]} {
    puts "FAIL $mode: the SDC view did not read cleanly: $message"
    puts "check_views_sdc: 1 failures in $mode"
    exit 1
}
foreach corner $corners {
    read_spef -corner $corner $spef
}

# Every driver with a load must have its wires in the SPEF view. Unused
# register file outputs and input bits drive nothing and have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    puts "FAIL $mode: report_parasitic_annotation printed no count of unannotated drivers"
    puts $annotation
    puts "check_views_sdc: 1 failures in $mode"
    exit 1
}
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        puts "FAIL $mode: unannotated driver $name is not in the netlist"
        incr unannotated
        continue
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        puts "FAIL $mode: $name drives a load and has no wires in the SPEF view"
        incr unannotated
    }
}

set channel [open $block_figures]
set block {}
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    dict set block [lrange $line 0 1] [lrange $line 2 end]
}
close $channel

set failures 0
incr failures $unannotated
foreach row [timing_figures] {
    set key [lrange $row 0 1]
    set figures [lrange $row 2 end]
    if {![dict exists $block $key]} {
        puts "FAIL $mode [join $key]: not in the block's figures"
        incr failures
        continue
    }
    set expected [dict get $block $key]
    set slack [lindex $figures 0]
    set reference [lindex $expected 0]
    if {$slack eq "-" || $reference eq "-"} {
        if {$slack ne $reference} {
            puts "FAIL $mode [join $key]: $slack in the views and $reference in the block"
            incr failures
        }
    } elseif {[lindex $key 1] eq "unconstrained"} {
        if {$slack != $reference} {
            puts "FAIL $mode: $slack endpoints unconstrained in the views and $reference in the block"
            incr failures
        }
    } elseif {abs($slack - $reference) > $tolerance_ps} {
        puts "FAIL $mode [join $key]: worst slack $slack ps in the views and $reference ps in the block"
        incr failures
    }
    puts "$mode [join $key]: views [join $figures], block [join $expected]"
}
if {$failures} {
    puts "check_views_sdc: $failures failures in $mode"
    exit 1
}
puts "check_views_sdc: the netlist, SDC and SPEF views time $mode as the block does at [join $corners { and }]"
exit 0
