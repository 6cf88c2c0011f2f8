# Detailed route of the nets that an ECO edit changed: ECO_ROUTE_SOURCE is
# the edited database with their global routes, ECO_ROUTE_NETS lists them,
# and ECO_ROUTE_TARGET is the routed database (names in the build folder).
#
# Every net that the ECO left alone keeps its wires, so the router works in
# its incremental mode: its first passes route only the nets without wires
# and treat all other wiring as fixed, and the later passes repair markers
# where they are, ripping up the neighbours of each marker only.
#
# The router stops with DRT-1231 where a kept wire joins a pin away from
# every access point of the pin and a routing window holds the joint but
# none of the access points. The start layout has such joints: the first
# was on the SE pin of transform.merge.delay_line.stages[331], whose wire
# ends on the pin's M2 shape on a window's edge, 1 um from its access
# points. That net's wires are then destroyed as well, and the stage exits
# with status 3 so that make runs it again in a new session: a second
# detailed_route in the session of a failed one starts from the failed
# one's state (it reported 18,256 markers after its first pass in the
# first saturation run).
source flow/settings.tcl
source flow/common.tcl
source flow/eco_common.tcl
set_thread_count $threads

set source_name $::env(ECO_ROUTE_SOURCE)
set target_name $::env(ECO_ROUTE_TARGET)
read_db $build_dir/$source_name.odb
set block [ord::get_db_block]

# Wiring before the route, so that the nets that the router touches can be
# counted afterwards
proc wiring {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    return [wire_signature $wire]
}
set before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [wiring $net]
}

# Nets freed after DRT-1231 in earlier rounds of this run, and the nets of
# ECO_ROUTE_KNOWN (optional): the nets that earlier runs of the same ECO on
# the same start layout freed, which this run then frees before its first
# round. Its lines are net names; lines that start with # are comments.
set freed_file $build_dir/${target_name}_freed.txt
set freed {}
if {[info exists ::env(ECO_ROUTE_KNOWN)] && $::env(ECO_ROUTE_KNOWN) ne ""} {
    set channel [open $::env(ECO_ROUTE_KNOWN)]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set net [$block findNet $line]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            error "known DRT-1231 net $line is not a signal net of the database"
        }
        if {$line ni $freed} {
            lappend freed $line
        }
    }
    close $channel
}
if {[file exists $freed_file]} {
    set channel [open $freed_file]
    foreach name [split [string trim [read $channel]] \n] {
        if {$name ni $freed} {
            lappend freed $name
        }
    }
    close $channel
}
foreach name $freed {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "freed net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "ECO route: wires of $name destroyed (DRT-1231 on it in this or an earlier run)"
}

# Detailed route
set round [expr {[info exists ::env(ECO_ROUTE_ROUND)] ? $::env(ECO_ROUTE_ROUND) : 1}]
set log $report_dir/${target_name}_route_$round.log
set drc_report $report_dir/${target_name}_drc.rpt
set route [list detailed_route -droute_end_iter $route_iterations -output_drc $drc_report -verbose 1]
if {[catch {tee -file $log $route} message]} {
    set channel [open $log]
    set matches [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {![llength $matches]} {
        error "ECO detailed route: $message"
    }
    set channel [open $freed_file a]
    foreach {line pin_name} $matches {
        set slash [string last / $pin_name]
        set instance [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$instance eq "NULL"} {
            error "ECO detailed route: no instance for $pin_name"
        }
        set net [[$instance findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
        if {[$net getSigType] eq "CLOCK" || [$net getName] in $freed} {
            error "ECO detailed route: no access point at $pin_name on net [$net getName]"
        }
        lappend freed [$net getName]
        puts $channel [$net getName]
        puts "ECO route: no access point at $pin_name, net [$net getName] freed for the next round"
    }
    close $channel
    exit 3
}
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "ECO route markers: $violations"

# Nets that the router touched
set changed_names [dict create]
set channel [open $::env(ECO_ROUTE_NETS)]
foreach name [split [string trim [read $channel]] \n] {
    dict set changed_names $name 1
}
close $channel
set others 0
set channel [open $report_dir/${target_name}_rerouted.txt w]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $changed_names $name] || $name in $freed || ![dict exists $before $name]} continue
    if {[wiring $net] ne [dict get $before $name]} {
        puts $channel $name
        incr others
    }
}
close $channel
puts "ECO route: [dict size $changed_names] changed nets and [llength $freed] freed nets routed, $others other nets rerouted"

check_placement -verbose
require_legal_macros
require_supplies
write_db $build_dir/$target_name.odb
