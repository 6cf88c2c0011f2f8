# Scan chains of the final layout for test insertion, traced through its nets
source flow/settings.tcl

foreach name {VIEWS_DB VIEWS_CHAINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "scan_description: $name is not set"
        exit 2
    }
}
set output [expr {[info exists ::env(VIEWS_SCAN)] ? $::env(VIEWS_SCAN) : "$build_dir/views/${design}_scan.txt"}]
file delete $output
if {[catch {read_db $::env(VIEWS_DB)} message]} {
    puts "scan_description: cannot read $::env(VIEWS_DB): $message"
    exit 2
}
set block [ord::get_db_block]

set problems {}
proc problem {text} {
    lappend ::problems $text
}

# Tracing
# A scan or clock pin is followed back through buffers and delay cells, and
# clock pins also through clock gates, to the pin or port that drives it.
proc driver_of {net {through_gates 0}} {
    for {set step 0} {$step < 1000} {incr step} {
        if {$net eq "NULL"} {
            return {open}
        }
        foreach terminal [$net getBTerms] {
            if {[$terminal getIoType] eq "INPUT"} {
                return [list port [$terminal getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {open}
        }
        set instance [$driver getInst]
        set master [[$instance getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[regexp {^(BUF|HB)} $master] && $pin eq "Y"} {
            set net [[$instance findITerm A] getNet]
        } elseif {$through_gates && [string match ICG* $master] && $pin eq "GCLK"} {
            set net [[$instance findITerm CLK] getNet]
        } else {
            return [list pin [$instance getName] $pin]
        }
    }
    return {loop}
}

proc clock_of {instance} {
    set source [driver_of [[$instance findITerm CLK] getNet] 1]
    if {[lindex $source 0] ne "port"} {
        problem "the clock of [$instance getName] comes from $source, not from a port"
        return ?
    }
    return [lindex $source 1]
}

# Scan cells
set flops {}
set lockups {}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
        lappend flops $instance
    } elseif {[$master getName] eq $lockup_cell} {
        lappend lockups $instance
    }
}

# Every scan input names the cell output or port that feeds it. The flops
# pass SI to QN and the lockup latches D to Q.
set next [dict create]
proc link {source sink} {
    switch [lindex $source 0] {
        port {
            set key [lindex $source 1]
        }
        pin {
            lassign $source kind name pin
            set master [[[ord::get_db_block] findInst $name] getMaster]
            if {!(([$master findMTerm SI] ne "NULL" && $pin eq "QN") || ([$master getName] eq $::lockup_cell && $pin eq "Q"))} {
                problem "$sink is driven by $name/$pin ([$master getName]), which is no scan output"
                return
            }
            set key $name
        }
        default {
            problem "$sink is $source"
            return
        }
    }
    dict lappend ::next $key $sink
}
foreach flop $flops {
    link [driver_of [[$flop findITerm SI] getNet]] [list flop [$flop getName]]
    set enable [driver_of [[$flop findITerm SE] getNet]]
    if {$enable ne {port scan_en}} {
        problem "SE of [$flop getName] comes from $enable, not from scan_en"
    }
}
foreach lockup $lockups {
    link [driver_of [[$lockup findITerm D] getNet]] [list lockup [$lockup getName]]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set terminal [$block findBTerm scan_out\[$chain\]]
    if {$terminal eq "NULL"} {
        problem "there is no port scan_out\[$chain\]"
        continue
    }
    link [driver_of [$terminal getNet]] [list port scan_out\[$chain\]]
}

# Chains from scan_in to scan_out
set chains [dict create]
set seen [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set key scan_in\[$chain\]
    set cells {}
    while 1 {
        set sinks [expr {[dict exists $next $key] ? [dict get $next $key] : {}}]
        if {[llength $sinks] != 1} {
            problem "chain $chain: $key feeds [llength $sinks] scan inputs ([lrange $sinks 0 3])"
            break
        }
        lassign [lindex $sinks 0] kind name
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$chain\]"} {
                problem "chain $chain from scan_in\[$chain\] ends at $name"
            }
            break
        }
        if {[dict exists $seen $name]} {
            problem "chain $chain: $name is reached twice"
            break
        }
        dict set seen $name $chain
        lappend cells [list $kind $name]
        set key $name
    }
    dict set chains $chain $cells
}
foreach instance [concat $flops $lockups] {
    if {![dict exists $seen [$instance getName]]} {
        problem "[$instance getName] is in no chain from a scan_in port"
    }
}

# Chain order of the flow
if {[catch {open $::env(VIEWS_CHAINS)} channel]} {
    puts "scan_description: cannot read $::env(VIEWS_CHAINS)"
    exit 2
}
set planned [dict create]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is digit -strict [lindex $fields 0]] || ![string is digit -strict [lindex $fields 1]]} {
        problem "$::env(VIEWS_CHAINS) line $number cannot be read: $line"
        continue
    }
    lassign $fields chain position name
    if {$position != [expr {[dict exists $planned $chain] ? [llength [dict get $planned $chain]] : 0}]} {
        problem "$::env(VIEWS_CHAINS) line $number: position $position of chain $chain is out of order"
    }
    dict lappend planned $chain $name
}
close $channel
if {[lsort -integer [dict keys $planned]] ne [lsort -integer [dict keys $chains]]} {
    problem "$::env(VIEWS_CHAINS) has chains [lsort -integer [dict keys $planned]], the layout [lsort -integer [dict keys $chains]]"
}
dict for {chain cells} $chains {
    set traced [lmap cell $cells {lindex $cell 1}]
    set listed [expr {[dict exists $planned $chain] ? [dict get $planned $chain] : {}}]
    if {$traced eq $listed} continue
    set position 0
    while {[lindex $traced $position] eq [lindex $listed $position]} {
        incr position
    }
    problem "chain $chain differs from $::env(VIEWS_CHAINS) at position $position:\
        traced [expr {[llength $traced] > $position ? [lindex $traced $position] : {its end}}],\
        listed [expr {[llength $listed] > $position ? [lindex $listed $position] : {its end}}]"
}

# Segments by clock
# A chain may change its clock only behind a lockup latch of the clock it leaves.
set clocks [dict create]
dict for {chain cells} $chains {
    set previous ""
    set after_lockup ""
    foreach cell $cells {
        lassign $cell kind name
        set clock [clock_of [$block findInst $name]]
        dict set clocks $name $clock
        if {$kind eq "lockup"} {
            if {$clock ne $previous} {
                problem "chain $chain: lockup $name is clocked by $clock, the flops before it by $previous"
            }
            set after_lockup $clock
            continue
        }
        if {$previous ne "" && $clock ne $previous && $after_lockup ne $previous} {
            problem "chain $chain: $name changes the clock from $previous to $clock without a lockup latch"
        }
        set previous $clock
        set after_lockup ""
    }
}

if {[llength $problems]} {
    foreach text [lrange $problems 0 49] {
        puts "FAIL $text"
    }
    if {[llength $problems] > 50} {
        puts "FAIL and [expr {[llength $problems] - 50}] more"
    }
    puts "scan_description: [llength $problems] [expr {[llength $problems] == 1 ? "problem" : "problems"}], no description written"
    exit 1
}

# Description
# Names are written as in the Verilog netlist, without the database's escapes.
proc netlist_name {name} {
    return [string map {\\\[ \[ \\\] \]} $name]
}
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel "# $design scan chains, generated by flow/scan_description.tcl from [file tail $::env(VIEWS_DB)]"
puts $channel "# Each chain lists its cells from scan_in to scan_out, which is the order of shifting."
puts $channel "# Lines: design NAME, scan_enable PORT VALUE, chains COUNT, then for each chain: chain INDEX,"
puts $channel "# scan_in PORT, scan_out PORT, length FLOPS, and in chain order segment CLOCK FLOPS,"
puts $channel "# flop INSTANCE MASTER and lockup INSTANCE MASTER CLOCK, closed by end."
puts $channel "# Flops shift on the rising edge from SI to QN, so each one inverts the scan data."
puts $channel "# A lockup latch passes D to Q while its clock is low. Instance names are those of $design.v."
puts $channel "design $design"
puts $channel "scan_enable scan_en 1"
puts $channel "chains $scan_chains"
set total 0
dict for {chain cells} $chains {
    set flop_count [llength [lsearch -all -index 0 $cells flop]]
    incr total $flop_count
    puts $channel ""
    puts $channel "chain $chain"
    puts $channel "scan_in scan_in\[$chain\]"
    puts $channel "scan_out scan_out\[$chain\]"
    puts $channel "length $flop_count"
    set segment ""
    set index 0
    foreach cell $cells {
        lassign $cell kind name
        set instance [$block findInst $name]
        set clock [dict get $clocks $name]
        if {$kind eq "lockup"} {
            puts $channel "lockup [netlist_name $name] [[$instance getMaster] getName] $clock"
            set segment ""
            incr index
            continue
        }
        if {$clock ne $segment} {
            set length 0
            foreach later [lrange $cells $index end] {
                if {[lindex $later 0] ne "flop" || [dict get $clocks [lindex $later 1]] ne $clock} break
                incr length
            }
            puts $channel "segment $clock $length"
            set segment $clock
        }
        puts $channel "flop [netlist_name $name] [[$instance getMaster] getName]"
        incr index
    }
    puts $channel "end"
}
close $channel
puts "scan_description: $total flops and [llength $lockups] lockup latches in $scan_chains chains, the same as $::env(VIEWS_CHAINS)"
puts "scan_description: wrote $output"
