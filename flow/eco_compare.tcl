# Registers, macro and clock gate inputs, and output ports whose next value
# changed between two netlists of the same frozen synthesis
yosys -import
source flow/settings.tcl

set start_netlist $::env(ECO_START_NETLIST)
set patched_netlist $::env(ECO_PATCHED_NETLIST)
set changes_file $::env(ECO_CHANGES)

# Cells as logic
# Flops keep their instance names in both netlists, and their state is
# named IQN after the cell's Liberty. Every other wire is hidden, so that
# equal gate and net numbers in the two netlists are not taken for the same
# signal and the only cut points are the flop states and the ports.
read_liberty -ignore_miss_func $build_dir/merged_${synth_flavour}_SS.lib
read_verilog flow/eco_compare_models.v
yosys proc -noopt

read_verilog $start_netlist
yosys rename $design gold
read_verilog $patched_netlist
yosys rename $design gate
flatten gold gate
foreach module {gold gate} {
    yosys rename -hide $module/w:* $module/x:* %d $module/w:*.IQN* %d $module/w:*.rd_out %d $module/w:*.rdata_out %d
}

# Every state and output, each proved from the states one cycle before
tee -q -o $report_dir/eco_compare_states.txt select -count gold/w:*.IQN*
equiv_make gold gate compare
hierarchy -top compare
equiv_simple
tee -o $report_dir/eco_compare_status.txt equiv_status

# Changed inputs
# A flop's IQN names its D pin, a model register IQN_PIN the pin PIN of a
# macro or clock gate, and any other wire an output port.
set channel [open $report_dir/eco_compare_status.txt]
set status [read $channel]
close $channel
if {![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $status -> proven unproven]} {
    error "no equivalence status in the comparison"
}
set changes {}
foreach line [split $status \n] {
    if {![regexp {^\s*Unproven \$equiv \S+ (\S+)_gold(\s*\[\d+\])? } $line -> wire bit]} continue
    set wire [string trimleft $wire \\]
    set bit [string trim $bit]
    if {[regexp {^(.*)\.IQNN$} $wire]} continue
    if {[regexp {^(.*)\.IQN$} $wire -> instance]} {
        lappend changes [list pin $instance D]
    } elseif {[regexp {^(.*)\.IQN_(\w+)$} $wire -> instance pin]} {
        lappend changes [list pin $instance $pin$bit]
    } elseif {[regexp {^[A-Za-z_][\w]*$} $wire]} {
        lappend changes [list port $wire$bit]
    } else {
        error "unread comparison line: $line"
    }
}
if {$unproven > 0 && ![llength $changes]} {
    error "$unproven signals differ, and none of them was read"
}
if {![llength $changes]} {
    error "the two netlists have the same function, so there is nothing to patch"
}

set channel [open $changes_file w]
foreach change [lsort -unique $changes] {
    puts $channel $change
}
close $channel
puts "changed inputs: [llength [lsort -unique $changes]] of $proven proven and $unproven unproven signals"
