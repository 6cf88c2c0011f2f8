source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_db $build_dir/3_scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M8 and M9 carry only power. The supply pins are added afterwards at the
# bump sites, so the grid itself gets no pins.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The logic in the south band draws about 4.6 W/mm2 at OpenSTA's default
# activity. With straps at 5.4 um on M5 to M7, 12.5 um on M8 and one M9 strap
# a bump the static drop was 10.6%; this grid gave 2.2% on the same placement.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m7_strap_pitch / 2 - 0.544}] -pitch $m7_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.5 -pitch 5.0 -offset 2.0 -extend_to_boundary

# M9 straps, VDD at x = 25 um plus multiples of 10 and VSS halfway between,
# so that a strap of the right rail lies under every bump. 2 um is the
# layer's widest wire. pdngen measures the offset to the strap's centre line.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_left [expr {double([$core xMin]) / $dbu}]
set strap_width 2.0
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$m9_strap_pitch / 2 - $strap_width}] \
    -pitch $m9_strap_pitch -offset [expr {$bump_pitch / 2 - $core_left}] -starts_with POWER -extend_to_boundary

# Vias
# The cut pitches keep pdngen's via arrays within the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM pins
# The macros' supply rails are horizontal M4 shapes. The core's M5 straps
# run across them, and this grid drops the vias.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_connect -grid macros -layers {M4 M5}

# The straps reach the die edge, where pdngen would add supply pins. The
# block is fed at its bumps only, so those pins are left out.
pdngen -dont_add_pins

# Supply pins at the bump sites
# Each rail has a bump every 50 um in x and y, and the two rails' arrays are
# offset by 25 um in both. A pin covers the strap under its bump for 16 um,
# so sign-off feeds the grid at these points only.
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set straps {}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
            lappend straps [list $net_name [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
        }
    }
}
set half_length [expr {round($bump_pad_length * $dbu / 2)}]
set pads [dict create VDD 0 VSS 0]
foreach start {0.5 1.0} {
    set rail ""
    for {set x [expr {$start * $bump_pitch}]} {$x * $dbu < [$core xMax]} {set x [expr {$x + $bump_pitch}]} {
        for {set y [expr {$start * $bump_pitch}]} {round($y * $dbu) + $half_length < [$core yMax]} {set y [expr {$y + $bump_pitch}]} {
            set bump_x [expr {round($x * $dbu)}]
            set bump_y [expr {round($y * $dbu)}]
            set found 0
            foreach strap $straps {
                lassign $strap net_name x0 x1 y0 y1
                if {$bump_x < $x0 || $bump_x > $x1 || $bump_y - $half_length < $y0 || $bump_y + $half_length > $y1} continue
                if {$rail ne "" && $rail ne $net_name} {
                    error "the bump array from $start pitch mixes $rail and $net_name straps"
                }
                set rail $net_name
                set terminal [$block findBTerm $net_name]
                if {$terminal eq "NULL"} {
                    set terminal [odb::dbBTerm_create [$block findNet $net_name] $net_name]
                    $terminal setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
                    $terminal setIoType INOUT
                }
                set pin [odb::dbBPin_create $terminal]
                odb::dbBox_create $pin $m9 $x0 [expr {$bump_y - $half_length}] $x1 [expr {$bump_y + $half_length}]
                $pin setPlacementStatus FIRM
                dict incr pads $net_name
                set found 1
                break
            }
            if {!$found} {
                error "no M9 strap under the bump site at $x $y"
            }
        }
    }
}
dict for {net_name count} $pads {
    puts "$net_name bump pins: $count"
    if {$count == 0} {
        error "$net_name has no bump pin"
    }
}

# Checks and checkpoint
require_supplies
check_power_grid -net VDD
check_power_grid -net VSS
require_legal_macros
write_db $build_dir/4_pdn.odb
