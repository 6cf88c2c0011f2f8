# Routed ECO database from the patched DEF with the changed nets' routing
source flow/settings.tcl
source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/eco_routed.def
check_placement -verbose
require_legal_macros
require_supplies
write_db $build_dir/eco_routed.odb
