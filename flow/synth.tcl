yosys -import
source flow/settings.tcl

# Cells and macros as black boxes
set library $build_dir/merged_${synth_flavour}_SS.lib
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/merge_liberty.py $library {*}[slow_libraries $synth_flavour]
read_liberty -lib $library
foreach macro_library $macro_libs {
    read_liberty -lib $macro_library
}
# The RTL names the RVT clock gate
read_liberty -lib [lindex [slow_libraries RVT] end]

# Design
foreach file $::env(DESIGN_FILES) {
    read_verilog -defer $file
}
# LANES on make's command line builds another lane count of the same RTL.
if {[info exists ::env(LANES)]} {
    hierarchy -check -top $design -chparam LANES $::env(LANES)
} else {
    hierarchy -check -top $design
}

# Generic synthesis, flat
synth -top $design -flatten -noabc -run :fine
select -assert-none {t:$dlatch} {t:$adlatch} {t:$dlatchsr} {t:$_DLATCH*}
synth -top $design -flatten -noabc -run fine:check

# Register names
# Flops take the name of the register bit they hold, so that the scan and
# equivalence steps find them by the RTL's names.
splitnets
yosys rename -wire {t:$_*DFF*}

# Flops
set dont_use_arguments {}
foreach pattern $dont_use_cells {
    lappend dont_use_arguments -dont_use $pattern
}
dfflibmap -liberty $library {*}$dont_use_arguments
opt

# Logic
setundef -zero
set constraint_file [file normalize $build_dir/abc.constr]
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_[string index $synth_flavour 0]"
puts $channel "set_load 3.898"
close $channel

# One mapping pass rather than abc_speed.script. Each of its five rounds
# strashes the area-recovered mapping of the round before, so the prefix
# trees of the wide adds ended up as chains of about 22 cells.
set abc_script [file normalize $build_dir/abc.script]
set channel [open $abc_script w]
puts $channel [join {"&get -n" &st &dch &nf &put "buffer -c" topo "stime -c" "upsize -c" "dnsize -c"} \n]
close $channel
abc -script $abc_script -liberty $library {*}$dont_use_arguments \
    -constr $constraint_file -D $clock_period_ps
splitnets
opt_clean -purge

# Constants and pass-through ports
# Every port on a tie net gets its own buffer, so that the scan stitch can
# take over the scan_out ports without touching other constant nets.
set flavour_tag [string map {VT ""} $synth_flavour]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$flavour_tag H -locell TIELOx1_ASAP7_75t_$flavour_tag L
insbuf -buf BUFx2_ASAP7_75t_$flavour_tag A Y
opt_clean -purge

# Structure checks
select -assert-none {t:$_*DFF*} {t:$_DLATCH*} {t:$dff} {t:$dlatch}
select -assert-none t:DFF* t:$scan_flop_pattern %d
select -assert-none t:ICG* %x:+\[SE\] t:ICG* %d w:scan_en %d
check -assert -mapped

# Reports and netlist
set liberty_arguments [list -liberty $library -liberty [lindex [slow_libraries RVT] end]]
foreach macro_library $macro_libs {
    lappend liberty_arguments -liberty $macro_library
}
tee -o $report_dir/synth_stat.txt stat {*}$liberty_arguments
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
