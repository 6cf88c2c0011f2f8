source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

# Libraries and netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints
require_constrained

# Starting utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
odb::dbDoubleProperty_create $block start_cell_area $cell_area
odb::dbDoubleProperty_create $block start_macro_area $macro_area

# Outline
set site_master [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
foreach {size step} [list $core_width $site_width $core_height $row_height] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        error "core size $size um is off the $step um grid"
    }
}
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macro pins on M4 tracks
# The macros' pins sit on the M4 pitch. A macro turned R180 or MX with its
# bottom at y has its pins this far (in database units) above a track.
set m4_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_first [lindex $m4_grid 0]
set m4_pitch [expr {[lindex $m4_grid 1] - $m4_first}]
proc track_residue {master y} {
    foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ne "SIGNAL"} continue
        set shape [lindex [[lindex [$terminal getMPins] 0] getGeometry] 0]
        set centre [expr {$y + [$master getHeight] - ([$shape yMin] + [$shape yMax]) / 2}]
        return [expr {(($centre - $::m4_first) % $::m4_pitch + $::m4_pitch) % $::m4_pitch}]
    }
}

# North band
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set band_lef [[ord::get_db] findMaster $band_master]
set macro_width [expr {double([$band_lef getWidth]) / $dbu}]
set macro_height [expr {double([$band_lef getHeight]) / $dbu}]
set band_count [llength $band_macros]
set channel_width [expr {floor(($core_width - $band_count * $macro_width) / ($band_count / 2) / $site_width) * $site_width}]
if {$channel_width < $channel_min_width} {
    error "the north band needs [expr {$band_count * $macro_width + $band_count / 2 * $channel_min_width}] um, the core is $core_width um wide"
}
# The band sits less than one M4 pitch below the core's top edge, so that its
# pins are on track.
set band_bottom_dbu [expr {[$core yMax] - [$band_lef getHeight]}]
set band_bottom_dbu [expr {$band_bottom_dbu - [track_residue $band_lef $band_bottom_dbu]}]
set band_bottom [expr {double($band_bottom_dbu) / $dbu}]

# Input halves A and B from the west edge, the output pairs from the east
# edge, with a channel inside each facing pair and backs abutting.
set half [expr {$band_count / 2}]
set macro_x {}
set x $core_left
for {set i 0} {$i < $half} {incr i} {
    lappend macro_x $x
    set x [expr {$x + $macro_width + ($i % 2 == 0 ? $channel_width : 0)}]
}
set east_x {}
set x $core_right
for {set i [expr {$band_count - 1}]} {$i >= $half} {incr i -1} {
    set x [expr {$x - $macro_width}]
    set east_x [linsert $east_x 0 $x]
    set x [expr {$x - ($i % 2 == 1 ? $channel_width : 0)}]
}
lappend macro_x {*}$east_x

proc find_macro {master pattern} {
    set found [lmap instance [[ord::get_db_block] getInsts] {
        if {[[$instance getMaster] getName] ne $master || ![string match $pattern [$instance getName]]} continue
        set instance
    }]
    if {[llength $found] != 1} {
        error "$pattern matches [llength $found] instances of $master, not one"
    }
    return [lindex $found 0]
}

foreach entry $band_macros x $macro_x {
    lassign $entry pattern orientation
    set macro [find_macro $band_master $pattern]
    place_macro -macro_name [$macro getName] -location [list $x $band_bottom] -orientation $orientation -exact
}

# Register files
set corner_lef [[ord::get_db] findMaster $corner_master]
set y [expr {round(($core_bottom + $corner_macro_offset) * $dbu)}]
foreach entry $corner_macros {
    lassign $entry pattern orientation
    set macro [find_macro $corner_master $pattern]
    set residue [track_residue $corner_lef $y]
    if {$residue} {
        set y [expr {$y + $m4_pitch - $residue}]
    }
    place_macro -macro_name [$macro getName] -location [list $core_left [expr {double($y) / $dbu}]] -orientation $orientation -exact
    set y [expr {$y + [$corner_lef getHeight]}]
}

# Keep-outs
set halo [expr {round($macro_halo * $dbu)}]
foreach macro [macro_instances] {
    $macro setPlacementStatus FIRM
    odb::dbBox_create $macro $halo $halo $halo $halo
    set box [$macro getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
require_legal_macros

# Channels between facing pin edges
# Global placement keeps out of the channels except at their south end,
# where the address, control and hold cells of each SRAM belong; later
# repair and legalization may still use the whole channel.
for {set pair 0} {$pair < $band_count / 2} {incr pair} {
    set left [expr {round(([lindex $macro_x [expr {2 * $pair}]] + $macro_width + $macro_halo) * $dbu)}]
    set right [expr {round(([lindex $macro_x [expr {2 * $pair + 1}]] - $macro_halo) * $dbu)}]
    set bottom [expr {round(($band_bottom + $channel_open_depth) * $dbu)}]
    set blockage [odb::dbBlockage_create $block $left $bottom $right [$core yMax]]
    $blockage setSoft
}

# Rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Pins
# Stream pins stay 1 um clear of the west and east edges' midpoints, so that
# no pin straddles the south half's limit.
proc port_names {patterns} {
    return [lmap port [get_ports $patterns] {get_full_name $port}]
}
set die_middle [expr {$die_height / 2 - 1.0}]
set die_quarter [expr {$die_height / 4}]
# The clk pin's centre goes on an M5 track. Off the track by 12 nm, the
# router found no access to it (DRT-0255).
set m5_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_vertical]] getGridX]
set clock_pin_x [expr {round(($core_left + $clock_pin_offset) * $dbu)}]
set nearest [lindex $m5_grid 0]
foreach track $m5_grid {
    if {abs($track - $clock_pin_x) < abs($nearest - $clock_pin_x)} {
        set nearest $track
    }
}
place_pin -pin_name clk -layer $pin_layer_vertical -pin_size {0.024 0.084} \
    -location [list [expr {double($nearest) / $dbu}] 0.042]
set_io_pin_constraint -pin_names [port_names $west_low_pins] -region left:$core_margin-$die_quarter
set_io_pin_constraint -pin_names [port_names $west_high_pins] -region left:$die_quarter-$die_middle
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:$core_margin-$die_middle
set_io_pin_constraint -pin_names [port_names $south_pins] \
    -region bottom:[expr {$core_left + 2 * $clock_pin_offset}]-[expr {$core_right - $core_margin}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Report and checkpoint
set report [open $report_dir/floorplan.txt w]
puts $report [format "cells at synthesis %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts $report [format "core %.3f x %.3f um (%.4f:1), die %.3f x %.3f um" $core_width $core_height \
    [expr {$core_width / $core_height}] $die_width $die_height]
puts $report [format "die %.4f:1, %.1f um2" [expr {$die_width / $die_height}] [expr {$die_width * $die_height}]]
puts $report [format "starting utilization %.2f%%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "channels %.3f um, band bottom %.3f um" $channel_width $band_bottom]
foreach macro [macro_instances] {
    set box [$macro getBBox]
    puts $report [format "%-32s %-5s %8.3f %8.3f %8.3f %8.3f" [$macro getName] [$macro getOrient] \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
}
close $report
write_db $build_dir/2_floorplan.odb
