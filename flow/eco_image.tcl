# Picture of an ECO's layout: the die, the macros and the signal pins, every cell
# of the start layout in light grey and the cells that the ECO added in
# magenta (the shapes file of flow/place_image.py, whose kinds "halo" and
# "latch" give those two colours here). The ECO names its cells
# ${ECO_NAME}_cell_N (flow/eco_patch.tcl).
source flow/settings.tcl
source flow/common.tcl

set eco_name $::env(ECO_NAME)
read_db $build_dir/eco_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The same as flow/place.tcl's; that script is an input of release 1.0's
# frozen stages, so the procedure is not moved to a shared file.
proc box_microns {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}]
}
set shapes [open $report_dir/eco_shapes.txt w]
puts $shapes "die [box_microns [$block getDieArea]]"
puts $shapes "core [box_microns [$block getCoreArea]]"
set added 0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {[string match ${eco_name}_cell_* [$instance getName]]} {
        set kind latch
        incr added
    } elseif {[$master isBlock]} {
        set kind macro
    } else {
        set kind halo
    }
    puts $shapes "$kind [box_microns [$instance getBBox]]"
}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            puts $shapes "pin [box_microns $box]"
        }
    }
}
close $shapes
if {$added == 0} {
    error "eco_image: no cell named ${eco_name}_cell_* in $build_dir/eco_final.odb"
}
puts "eco_image: $added added cells drawn"
