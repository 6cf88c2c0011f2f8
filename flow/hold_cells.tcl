# Hold delay cells by the class of endpoint they serve
source flow/settings.tcl
source flow/common.tcl
source flow/late_common.tcl
source flow/routed_common.tcl

if {![info exists ::env(CHECK_DB)]} {
    puts "hold_cells: CHECK_DB is not set"
    exit 2
}
set database $::env(CHECK_DB)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set chains_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "[file dirname $database]/scan_chains.tsv"}]
set baseline [expr {[info exists ::env(CHECK_SRAM_BASELINE)] ? $::env(CHECK_SRAM_BASELINE) : ""}]
set run_dir [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build/checks/[file rootname [file tail $database]]"}]
foreach file [concat [list $database $chains_file] $spef $baseline] {
    if {![file exists $file]} {
        puts "hold_cells: $file does not exist"
        exit 2
    }
}
file mkdir $run_dir
set report [open $run_dir/hold_cells.txt w]

proc say {line} {
    puts $line
    puts $::report $line
}

set failures {}
proc fail {message} {
    lappend ::failures $message
    say "FAIL $message"
}

proc finish {} {
    if {[llength $::failures]} {
        say "hold_cells: [llength $::failures] failures in $::database"
        close $::report
        exit 1
    }
    say "hold_cells: every delay cell of $::database is classified"
    close $::report
    exit 0
}

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Nearest rank of a sorted list
proc percentile {values fraction} {
    set rank [expr {max(0, int(ceil($fraction * [llength $values])) - 1)}]
    return [lindex $values $rank]
}

proc lookup {dictionary key default} {
    return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set_thread_count 4
source $platform_dir/liberty_suppressions.tcl
read_corner_libraries
if {[catch {read_db $database} message]} {
    puts "hold_cells: cannot read $database: $message"
    exit 2
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains of repeaters
proc is_repeater {instance} {
    return [regexp {^(BUF|INV|HB)} [[$instance getMaster] getName]]
}

proc input_net {instance} {
    foreach pin [$instance getITerms] {
        if {[$pin isInputSignal]} {
            return [$pin getNet]
        }
    }
    return NULL
}

# The driver behind a pin's net, through repeaters: {port name}, {pin iterm}
# or empty when the net is floating.
proc start_of_net {net} {
    for {set depth 0} {$depth < 200} {incr depth} {
        if {$net eq "NULL"} {
            return {}
        }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [list port [$term getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set instance [$driver getInst]
        if {![is_repeater $instance]} {
            return [list pin $driver]
        }
        set net [input_net $instance]
    }
    return {}
}

proc pin_name {pin} {
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# Endpoint kinds
proc endpoint_kind {pin} {
    set instance [$pin getInst]
    set master [$instance getMaster]
    set master_name [$master getName]
    set terminal [[$pin getMTerm] getName]
    if {[$master isBlock]} {
        return [expr {$master_name in {fakeram_256x128 fakeregfile_64x64} ? "sram $master_name" : "macro $master_name"}]
    }
    if {$terminal eq "SI" && [string match SDFH* $master_name]} {
        return "scan input"
    }
    if {[string match ICG* $master_name]} {
        return "clock gate $terminal"
    }
    if {[$master isSequential]} {
        return "register $terminal"
    }
    return "logic input"
}

# Loads served through repeaters, as {name kind}
proc endpoints_of {instance} {
    set found [dict create]
    set pending {}
    foreach pin [$instance getITerms] {
        if {[$pin isOutputSignal]} {
            lappend pending [$pin getNet]
        }
    }
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "OUTPUT"} {
                dict set found "port [$term getName]" "output port"
            }
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set sink [$pin getInst]
            if {![is_repeater $sink]} {
                dict set found [pin_name $pin] [endpoint_kind $pin]
                continue
            }
            foreach output [$sink getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

# First match wins.
set classes {scan {sram fakeram_256x128} {sram fakeregfile_64x64} {input port} {output port} {register to register}}
proc endpoint_class {kind start} {
    if {$kind eq "scan input" || ([lindex $start 0] eq "port" && [string match scan_in* [lindex $start 1]])} {
        return scan
    }
    if {[string match "sram *" $kind]} {
        return $kind
    }
    if {[lindex $start 0] eq "port"} {
        return "input port"
    }
    if {$kind eq "output port"} {
        return "output port"
    }
    return "register to register"
}

# Delay cells
set hb_instances 0
set outside {}
set endpoint_kinds [dict create]
set cell_counts [dict create]
set cell_area [dict create]
set shared [dict create]
set scan_links [dict create]
set port_links [dict create]
foreach instance [$block getInsts] {
    set master_name [[$instance getMaster] getName]
    if {![string match HB* $master_name]} continue
    incr hb_instances
    if {$master_name ni $hold_cells} {
        dict incr outside $master_name
        continue
    }
    set name [$instance getName]
    set start [start_of_net [input_net $instance]]
    if {![llength $start]} {
        fail "$name ($master_name) has no driver behind its input"
        continue
    }
    set served [endpoints_of $instance]
    if {![dict size $served]} {
        fail "$name ($master_name) drives no endpoint"
        continue
    }
    set matched {}
    dict for {endpoint kind} $served {
        if {[string match "macro *" $kind]} {
            fail "$name serves $endpoint of an unknown macro ([lindex $kind 1])"
            continue
        }
        set class [endpoint_class $kind $start]
        dict set endpoint_kinds $class $endpoint $kind
        if {$class ni $matched} {
            lappend matched $class
        }
        if {$kind eq "scan input" && [lindex $start 0] eq "pin"} {
            dict lappend scan_links [list [[[lindex $start 1] getInst] getName] [lindex [split $endpoint /] 0]] $name
        } elseif {$kind eq "scan input"} {
            dict set port_links $endpoint 1
        }
    }
    if {![llength $matched]} continue
    set matched [lmap class $classes {expr {$class in $matched ? $class : [continue]}}]
    set class [lindex $matched 0]
    if {[llength $matched] > 1} {
        dict incr shared [join $matched " + "]
    }
    set master [$instance getMaster]
    dict incr cell_counts $class
    dict set cell_area $class [expr {[lookup $cell_area $class 0.0] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Class table
say "hold_cells: $database"
say "hold cell masters: [join $hold_cells {, }]"
say ""
say [format "%-32s %11s %10s %10s" class "delay cells" "area um2" endpoints]
set total_cells 0
set total_area 0.0
set total_endpoints 0
foreach class $classes {
    set count [lookup $cell_counts $class 0]
    set area [lookup $cell_area $class 0.0]
    set endpoints [expr {[dict exists $endpoint_kinds $class] ? [dict size [dict get $endpoint_kinds $class]] : 0}]
    say [format "%-32s %11d %10.2f %10d" $class $count $area $endpoints]
    incr total_cells $count
    set total_area [expr {$total_area + $area}]
    incr total_endpoints $endpoints
}
say [format "%-32s %11d %10.2f %10d" total $total_cells $total_area $total_endpoints]
say ""
say "Endpoints are counted once, under their own class. A delay cell counts under the first class among its endpoints."
say "shared delay cells: [tcl::mathop::+ 0 {*}[dict values $shared]]"
dict for {combination count} $shared {
    say [format "  %5d  %s" $count $combination]
}

# Kinds of endpoint behind the register and port classes
foreach class {{register to register} {input port} {output port}} {
    if {![dict exists $endpoint_kinds $class]} continue
    set kinds [dict create]
    foreach kind [dict values [dict get $endpoint_kinds $class]] {
        dict incr kinds $kind
    }
    say "$class endpoints: [join [lmap {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {format "%d %s" $count $kind}] {, }]"
}

if {$total_cells != $hb_instances} {
    dict for {master_name count} $outside {
        say "  $count HB* cells of $master_name, which hold_cells does not name"
    }
    fail "$total_cells delay cells classified, against $hb_instances HB* instances"
}
if {[llength $failures]} {
    finish
}

# Timing
# A routed database is timed only with its extraction, since estimates on
# routed nets would give figures that look right and are not.
read_propagated_constraints
time_scan_input_hold
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set routed 0
set guided 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
    }
    if {[llength [$net getGuides]]} {
        set guided 1
    }
}
if {$spef ne ""} {
    read_routed_parasitics $spef
    set parasitics "extracted, $spef"
} elseif {$routed} {
    say "hold_cells: $database is routed, give its SPEF in CHECK_SPEF"
    close $report
    exit 2
} elseif {$guided} {
    estimate_parasitics -global_routing
    set parasitics "global route, from the guides saved in the database"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
say ""
say "Parasitics: $parasitics"

# Clock arrivals
# Arrivals are midway between early and late, as in the flow's clock report.
set arrivals [dict create]
set means [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
    set times [dict create]
    dict for {pin by_corner} $pins {
        set instance [[sta::sta_to_db_pin $pin] getInst]
        set entry [list clock $clock leaf [[[sta::sta_to_db_pin $pin] getNet] getName]]
        dict for {corner seconds} $by_corner {
            lappend entry $corner [ps $seconds]
            dict lappend times $corner [ps $seconds]
        }
        dict set arrivals [$instance getName] $entry
    }
    dict for {corner values} $times {
        dict set means $clock $corner [mean $values]
    }
}

proc skew_summary {title values} {
    set sorted [lsort -real $values]
    say [format "%-38s %6d links  min %6.1f  p5 %6.1f  median %6.1f  mean %6.1f  p95 %6.1f  max %6.1f ps" $title \
        [llength $values] [lindex $sorted 0] [percentile $sorted 0.05] [percentile $sorted 0.5] [mean $values] \
        [percentile $sorted 0.95] [lindex $sorted end]]
}

proc histogram {values} {
    set bins [dict create]
    foreach value $values {
        dict incr bins [expr {int(floor($value / 10.0)) * 10}]
    }
    return [join [lmap low [lsort -integer [dict keys $bins]] {
        format "%d..%d: %d" $low [expr {$low + 10}] [dict get $bins $low]
    }] ",  "]
}

# Scan links with delay cells
say ""
say "Scan links with delay cells (capture minus launch clock arrival)"
set link_skews [dict create ss {} ff {}]
set same_leaf 0
set other_leaf 0
set cross_clock 0
set cells_per_link {}
dict for {link names} $scan_links {
    lassign $link launch capture
    lappend cells_per_link [llength $names]
    if {![dict exists $arrivals $launch] || ![dict exists $arrivals $capture]} {
        fail "no clock arrival at $launch or $capture"
        continue
    }
    set from [dict get $arrivals $launch]
    set to [dict get $arrivals $capture]
    if {[dict get $from clock] ne [dict get $to clock]} {
        incr cross_clock
        continue
    }
    if {[dict get $from leaf] eq [dict get $to leaf]} {
        incr same_leaf
    } else {
        incr other_leaf
    }
    foreach corner $corners {
        dict lappend link_skews $corner [expr {[dict get $to $corner] - [dict get $from $corner]}]
    }
}
say "links from a flop: [dict size $scan_links], from a scan_in port: [dict size $port_links], across clocks: $cross_clock"
say "launch and capture on the same leaf net: $same_leaf, on different leaf nets: $other_leaf"
if {[llength $cells_per_link]} {
    say [format "delay cells per link: mean %.2f, most %d" [mean $cells_per_link] [tcl::mathfunc::max {*}$cells_per_link]]
}
foreach corner {ff ss} {
    if {[llength [dict get $link_skews $corner]]} {
        skew_summary "skew at [string toupper $corner]" [dict get $link_skews $corner]
        say "  [histogram [dict get $link_skews $corner]]"
    }
}

# Whole chains
set chains [dict create]
set channel [open $chains_file]
while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain position name
    dict set chains $chain $position $name
}
close $channel
say ""
say "Scan chains from [file tail $chains_file], links between consecutive members (FF arrivals)"
set columns {links {other leaf} {launch later} {capture later} delayed}
say [format "%5s %6s %11s %13s %14s %8s" chain {*}$columns]
set totals [dict create]
set skews [dict create]
set order_errors 0
foreach chain [lsort -integer [dict keys $chains]] {
    set members [lmap position [lsort -integer [dict keys [dict get $chains $chain]]] {dict get $chains $chain $position}]
    set row [dict create]
    foreach column $columns {
        dict set row $column 0
    }
    for {set index 1} {$index < [llength $members]} {incr index} {
        set launch [lindex $members [expr {$index - 1}]]
        set capture [lindex $members $index]
        set instance [$block findInst $capture]
        set scan_pin [expr {$instance eq "NULL" ? "NULL" : [$instance findITerm SI]}]
        if {$scan_pin eq "NULL" && $instance ne "NULL"} {
            set scan_pin [$instance findITerm D]
        }
        set start [expr {$scan_pin eq "NULL" ? {} : [start_of_net [$scan_pin getNet]]}]
        if {[lindex $start 0] ne "pin" || [[[lindex $start 1] getInst] getName] ne $launch} {
            incr order_errors
            if {$order_errors <= 5} {
                fail "chain $chain: $capture does not take its scan input from $launch"
            }
            continue
        }
        if {![dict exists $arrivals $launch] || ![dict exists $arrivals $capture]} {
            fail "chain $chain: no clock arrival at $launch or $capture"
            continue
        }
        set from [dict get $arrivals $launch]
        set to [dict get $arrivals $capture]
        set leaf [expr {[dict get $from leaf] eq [dict get $to leaf] ? "same leaf" : "other leaf"}]
        set delayed [expr {[dict exists $scan_links [list $launch $capture]] ? "with delay cells" : "without delay cells"}]
        dict incr row links
        if {$leaf eq "other leaf"} {
            dict incr row {other leaf}
        }
        if {$delayed eq "with delay cells"} {
            dict incr row delayed
        }
        if {[dict get $from clock] ne [dict get $to clock]} continue
        set skew [expr {[dict get $to ff] - [dict get $from ff]}]
        dict lappend skews "$leaf, $delayed" $skew
        if {$skew < -10.0} {
            dict incr row {launch later}
        } elseif {$skew > 10.0} {
            dict incr row {capture later}
        }
    }
    say [format "%5s %6d %11d %13d %14d %8d" $chain {*}[dict values $row]]
    dict for {column count} $row {
        dict incr totals $column $count
    }
}
say [format "%5s %6d %11d %13d %14d %8d" all {*}[dict values $totals]]
say "launch later, capture later: by more than 10 ps; delayed: the link carries delay cells"
say "skew at FF by kind of link, capture minus launch:"
foreach kind [lsort [dict keys $skews]] {
    skew_summary "  $kind" [dict get $skews $kind]
}
if {$order_errors} {
    fail "$order_errors chain links in [file tail $chains_file] are not in the database"
}

# SRAM inputs
set data_pins {}
set clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"]] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin lib_pin_name] in $sram_clock_pins} {
        lappend clock_pins $pin
    } else {
        lappend data_pins $pin
    }
}

# Early clock arrival at the register that launches a path, at FF
proc launch_arrival {path_end} {
    set path [$path_end path]
    set pins [$path pins]
    set clock_pin [lindex $pins [expr {[lsearch -exact $pins [[$path start_path] pin]] + 1}]]
    set vertex [lindex [$clock_pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    set found {}
    if {$edge ne ""} {
        dict for {key seconds} [::clock_arrival::edges $vertex $edge min] {
            if {[lindex $key 1] eq "ff"} {
                lappend found $seconds
            }
        }
    }
    if {![llength $found]} {
        fail "no clock arrival at [get_full_name $clock_pin], which launches a path to [get_full_name [$path_end pin]]"
        return 0.0
    }
    return [tcl::mathfunc::min {*}$found]
}

set slacks [dict create]
set paths [dict create]
foreach path_end [find_timing_paths -path_delay min -scenes ff -to $data_pins -group_path_count [llength $data_pins] \
        -endpoint_path_count 1] {
    set name [get_full_name [$path_end pin]]
    if {![dict exists $slacks $name]} {
        dict set slacks $name [ps [$path_end slack]]
        dict set paths $name [list [ps [launch_arrival $path_end]] [ps [$path_end target_clk_delay]] \
            [ps [$path_end data_arrival_time]] [ps [$path_end data_required_time]]]
    }
}
say ""
say "SRAM inputs, hold slack at FF"
set table [open $run_dir/sram_hold.tsv w]
set groups [dict create]
set tied [dict create]
foreach pin $data_pins {
    set name [get_full_name $pin]
    set db_pin [sta::sta_to_db_pin $pin]
    set master [[[$db_pin getInst] getMaster] getName]
    if {![dict exists $slacks $name]} {
        set start [start_of_net [$db_pin getNet]]
        if {[lindex $start 0] eq "pin" && [string match TIE* [[[[lindex $start 1] getInst] getMaster] getName]]} {
            dict incr tied "$master [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]"
        } else {
            fail "$name has no hold check at FF"
        }
        continue
    }
    set slack [dict get $slacks $name]
    puts $table [join [concat [list $master $name] [lmap value [concat $slack [dict get $paths $name]] {format %.2f $value}]] \t]
    dict lappend groups [list $master [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]] $slack
}
close $table
say [format "%-18s %-10s %5s %9s %9s %9s" macro pins count "worst ps" "p5 ps" "mean ps"]
dict for {group values} $groups {
    set sorted [lsort -real $values]
    say [format "%-18s %-10s %5d %9.1f %9.1f %9.1f" {*}$group [llength $values] [lindex $sorted 0] \
        [percentile $sorted 0.05] [mean $values]]
}
set sorted [lsort -real [dict values $slacks]]
dict for {group count} $tied {
    say "tied to a constant, so not timed: $count pins $group"
}
say [format "all %d pins: worst %.1f ps, p1 %.1f, p5 %.1f, median %.1f" [llength $sorted] [lindex $sorted 0] \
    [percentile $sorted 0.01] [percentile $sorted 0.05] [percentile $sorted 0.5]]

# Loss against an earlier stage
# The loss splits into the capture clock's lateness against the launch
# clock, the data path and the rest (hold time and clock reconvergence).
# The worst path to a pin may start at another flop in each stage.
if {$baseline ne ""} {
    set losses {}
    set channel [open $baseline]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] master name before launch capture arrival required
        if {![dict exists $slacks $name]} continue
        lassign [dict get $paths $name] launch_now capture_now arrival_now required_now
        set skew [expr {($capture_now - $launch_now) - ($capture - $launch)}]
        set data [expr {($arrival - $launch) - ($arrival_now - $launch_now)}]
        set loss [expr {$before - [dict get $slacks $name]}]
        lappend losses [list $loss $master $name $before [dict get $slacks $name] $skew $data [expr {$loss - $skew - $data}]]
    }
    close $channel
    if {![llength $losses]} {
        fail "$baseline has no pin in common with $database"
    } else {
        set values [lsort -real [lmap entry $losses {lindex $entry 0}]]
        say ""
        say "Hold slack lost at FF since [file tail [file dirname $baseline]] ($baseline), [llength $losses] pins"
        say [format "worst %.1f ps, p99 %.1f, p95 %.1f, mean %.1f, median %.1f, pins losing more than 5 ps %d" \
            [lindex $values end] [percentile $values 0.99] [percentile $values 0.95] [mean $values] \
            [percentile $values 0.5] [llength [lmap value $values {expr {$value > 5.0 ? 1 : [continue]}}]]]
        say [format "mean loss from the clocks %.1f ps, from the data path %.1f ps, from the rest %.1f ps" \
            [mean [lmap entry $losses {lindex $entry 5}]] [mean [lmap entry $losses {lindex $entry 6}]] \
            [mean [lmap entry $losses {lindex $entry 7}]]]
        set by_group [dict create]
        foreach entry $losses {
            set name [lindex $entry 2]
            dict lappend by_group [list [lindex $entry 1] [lindex [split $name /] 0] [regsub {\[\d+\]$} [lindex [split $name /] end] {}]] \
                [lrange $entry 5 7] [lindex $entry 0]
        }
        say [format "%-18s %-28s %-9s %5s %9s %9s %9s %9s" macro instance pins count "worst ps" "mean ps" "clocks" "data"]
        foreach group [lsort [dict keys $by_group]] {
            set group_losses {}
            set clocks {}
            set data {}
            foreach {parts loss} [dict get $by_group $group] {
                lappend group_losses $loss
                lappend clocks [lindex $parts 0]
                lappend data [lindex $parts 1]
            }
            say [format "%-18s %-28s %-9s %5d %9.1f %9.1f %9.1f %9.1f" {*}$group [llength $group_losses] \
                [tcl::mathfunc::max {*}$group_losses] [mean $group_losses] [mean $clocks] [mean $data]]
        }
        say "largest losses (slack before and after, loss from the clocks and the data path):"
        foreach entry [lrange [lsort -real -decreasing -index 0 $losses] 0 9] {
            lassign $entry loss master name before now skew data
            say [format "  %6.1f ps  %-18s %-36s %6.1f -> %6.1f  clocks %5.1f  data %5.1f" $loss $master $name $before $now $skew $data]
        }
    }
}

# SRAM clock pins against the registers
say ""
say "SRAM clock pins against the mean register arrival of clk"
say [format "%-36s %-30s %8s %8s %8s %8s" pin "leaf net" "SS ps" "-mean" "FF ps" "-mean"]
foreach pin $clock_pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {![dict exists $times clk]} {
        fail "clk does not reach [get_full_name $pin]"
        continue
    }
    set ss [ps [dict get $times clk ss]]
    set ff [ps [dict get $times clk ff]]
    say [format "%-36s %-30s %8.1f %+8.1f %8.1f %+8.1f" [get_full_name $pin] [$net getName] \
        $ss [expr {$ss - [dict get $means clk ss]}] $ff [expr {$ff - [dict get $means clk ff]}]]
}
say [format "mean register arrival of clk: SS %.1f ps, FF %.1f ps" [dict get $means clk ss] [dict get $means clk ff]]

finish
