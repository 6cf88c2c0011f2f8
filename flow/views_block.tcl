# Facts of the block and its floorplan rules, for the view checks
source flow/settings.tcl

foreach name {VIEWS_DB VIEWS_BLOCK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "views_block: $name is not set"
        exit 2
    }
}
if {[catch {read_db $::env(VIEWS_DB)} message]} {
    puts "views_block: cannot read $::env(VIEWS_DB): $message"
    exit 2
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    return [format %.4f [expr {double($value) / $::dbu}]]
}

# Expected outline
# VIEWS_EXPECT_DIE replaces the frozen die of the settings, so that a layout
# of another size can be checked in a demonstration.
if {[info exists ::env(VIEWS_EXPECT_DIE)] && $::env(VIEWS_EXPECT_DIE) ne ""} {
    lassign $::env(VIEWS_EXPECT_DIE) die_width die_height
    puts "views_block: expected die $die_width x $die_height um from VIEWS_EXPECT_DIE, not the settings"
}
if {![string is double -strict $die_width] || ![string is double -strict $die_height]} {
    puts "views_block: the expected die is '$die_width' x '$die_height'"
    exit 2
}
set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]

set channel [open $::env(VIEWS_BLOCK) w]
puts $channel "design $design"
puts $channel "die_expected $die_width $die_height"
set die [$block getDieArea]
puts $channel "die_block [microns [expr {[$die xMax] - [$die xMin]}]] [microns [expr {[$die yMax] - [$die yMin]}]]"
puts $channel "layer_map $layer_map"

# Pin regions of the floorplan
set die_middle [expr {$die_height / 2 - 1.0}]
set die_quarter [expr {$die_height / 4}]
set regions [list \
    $west_low_pins [list west $pin_layer_horizontal $core_margin $die_quarter] \
    $west_high_pins [list west $pin_layer_horizontal $die_quarter $die_middle] \
    $east_pins [list east $pin_layer_horizontal $core_margin $die_middle] \
    $south_pins [list south $pin_layer_vertical [expr {$core_left + 2 * $clock_pin_offset}] [expr {$core_right - $core_margin}]]]

# The clock pin sits on the M5 track nearest the core's corner plus the offset.
set m5_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_vertical]] getGridX]
set clock_pin_x [expr {round(($core_left + $clock_pin_offset) * $dbu)}]
set nearest [lindex $m5_grid 0]
foreach track $m5_grid {
    if {abs($track - $clock_pin_x) < abs($nearest - $clock_pin_x)} {
        set nearest $track
    }
}

# Ports
foreach terminal [$block getBTerms] {
    set name [$terminal getName]
    set type [$terminal getSigType]

    # The terminals of the clock ports say SIGNAL, and the views mark them
    # as clocks from their nets.
    set net [$terminal getNet]
    if {$type eq "SIGNAL" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set type CLOCK
    }
    if {$type in {POWER GROUND}} {
        puts $channel "port $name [$terminal getIoType] $type"
        continue
    }
    if {$name eq "clk"} {
        set place [list south $pin_layer_vertical [microns $nearest] [microns $nearest]]
    } else {
        set place {}
        foreach {patterns region} $regions {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lappend place {*}$region
                    break
                }
            }
        }
        if {[llength $place] != 4} {
            puts "views_block: the floorplan gives $name [expr {[llength $place] / 4}] pin regions"
            exit 2
        }
    }
    puts $channel "port $name [$terminal getIoType] $type $place"
}

# Bump sites
# As in the power grid script, one rail has its bumps from half a pitch in
# x and y, the other from a whole pitch, with the rail under each array
# given by the M9 strap pattern.
set half_length [expr {$bump_pad_length / 2}]
foreach start {0.5 1.0} {
    for {set x [expr {$start * $bump_pitch}]} {$x < $core_right} {set x [expr {$x + $bump_pitch}]} {
        set phase [expr {fmod($x - $bump_pitch / 2, $m9_strap_pitch) / $m9_strap_pitch}]
        set rail [expr {abs($phase) < 1e-6 ? "VDD" : (abs($phase - 0.5) < 1e-6 ? "VSS" : "")}]
        if {$rail eq ""} {
            puts "views_block: no M9 strap lies under the bump column at x = $x"
            exit 2
        }
        for {set y [expr {$start * $bump_pitch}]} {$y + $half_length < $core_top} {set y [expr {$y + $bump_pitch}]} {
            puts $channel "bump $rail $x $y $bump_pad_length"
        }
    }
}

# Masters, their counts and signal pins
proc pin_list {names} {
    return [expr {[llength $names] ? [join $names ,] : "-"}]
}
set counts [dict create]
foreach instance [$block getInsts] {
    dict incr counts [[$instance getMaster] getName]
}
dict for {name count} $counts {
    set master [[ord::get_db] findMaster $name]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        set kind physical
    } elseif {[$master isBlock]} {
        set kind macro
    } elseif {[$master isSequential] && [regexp {^(DFF|SDF)} $name]} {
        set kind flop
    } elseif {[$master isSequential]} {
        set kind latch_or_gate
    } else {
        set kind logic
    }
    set outputs {}
    set others {}
    foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] in {POWER GROUND}} continue
        if {[$terminal getIoType] eq "OUTPUT"} {
            lappend outputs [$terminal getName]
        } else {
            lappend others [$terminal getName]
        }
    }
    puts $channel "master $name $count $kind [pin_list $outputs] [pin_list $others]"
}
close $channel
puts "views_block: wrote $::env(VIEWS_BLOCK) from $::env(VIEWS_DB)"
