# Liberty views against the block's own port timing, one corner per session
source flow/settings.tcl

foreach name {VIEWS_SESSION VIEWS_CORNER VIEWS_WORK} {
    if {![info exists ::env($name)]} {
        puts "check_views_liberty: $name is not set"
        exit 2
    }
}
set session $::env(VIEWS_SESSION)
set corner $::env(VIEWS_CORNER)
set work $::env(VIEWS_WORK)
if {$session ni {block model} || $corner ni {ss ff}} {
    puts "check_views_liberty: session $session at corner $corner is not one of block or model at ss or ff"
    exit 2
}
file mkdir $work
set block_slacks $work/block_$corner.txt

# Budgets from the mean clock arrival (interface, Port timing)
set budgets {
    antenna_*    clk      423
    descriptor_* clk      470
    layer_*      clk      376
    ring_in_*    ring_clk 5000
    ring_out_*   ring_clk 5000
}
set unbudgeted {rst_n ring_rst_n scan_en scan_in* scan_out*}

# Largest difference between model and block (hand-off timing checks,
# Tolerance)
set tolerance_ps 5.0

proc budget_of {name} {
    foreach {pattern clock budget} $::budgets {
        if {[string match $pattern $name]} {
            return [list $clock $budget]
        }
    }
    return ""
}

# Worst setup and hold slack of each budgeted port, "-" where no path is
# timed
proc port_slacks {ports} {
    set rows {}
    foreach port $ports {
        set name [get_full_name $port]
        if {[budget_of $name] eq ""} continue
        set direction [get_property $port direction]
        set row [list $name $direction]
        foreach delay {max min} {
            set ends [expr {$direction eq "input" ? [find_timing_paths -from $port -path_delay $delay] \
                : [find_timing_paths -to $port -path_delay $delay]}]
            lappend row [expr {[llength $ends] ? [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]] : "-"}]
        }
        lappend rows $row
    }
    return $rows
}

if {$session eq "block"} {
    # Block session
    # The routed layout with its SPEF and the constraints as signed off,
    # read again after the tree so that the budgets follow the mean arrival.
    source flow/common.tcl
    foreach name {VIEWS_DB VIEWS_SPEF} {
        if {![info exists ::env($name)] || ![file readable $::env($name)]} {
            puts "check_views_liberty: $name is not set or cannot be read"
            exit 2
        }
    }
    set_thread_count 2
    source $platform_dir/liberty_suppressions.tcl
    foreach flavour {LVT RVT SLVT} {
        foreach library [expr {$corner eq "ss" ? [slow_libraries $flavour] : [fast_libraries $flavour]}] {
            read_liberty $library
        }
    }
    foreach library $macro_libs {
        read_liberty $library
    }
    if {[catch {read_db $::env(VIEWS_DB)} message]} {
        puts "check_views_liberty: cannot read $::env(VIEWS_DB): $message"
        exit 2
    }
    read_spef $::env(VIEWS_SPEF)
    set ::clock_tree_built 1
    if {[catch {read_constraints} message]} {
        puts "check_views_liberty: $message"
        exit 2
    }
    set_propagated_clock [all_clocks]

    set file [open $block_slacks.new w]
    puts $file "# [file normalize $::env(VIEWS_DB)] at $corner"
    foreach clock {clk ring_clk} {
        puts $file "mean $clock [mean_clock_arrival $clock]"
    }
    foreach row [port_slacks [get_ports *]] {
        puts $file $row
    }
    close $file
    file rename -force $block_slacks.new $block_slacks
    puts "check_views_liberty: block slacks at $corner written to $block_slacks"
    exit 0
}

# Model session
set liberty [expr {[info exists ::env(VIEWS_LIB)] ? $::env(VIEWS_LIB) : "$::env(VIEWS_DIR)/${design}_$corner.lib"}]
set driver_liberty [lindex [expr {$corner eq "ss" ? [slow_libraries RVT] : [fast_libraries RVT]}] 0]
foreach file [list $liberty $driver_liberty $block_slacks] {
    if {![file readable $file]} {
        puts "check_views_liberty: $file does not exist"
        exit 2
    }
}
if {[catch {
    read_liberty $driver_liberty
    read_liberty $liberty
} message]} {
    puts "check_views_liberty: cannot read $liberty: $message"
    exit 2
}
set cell [get_lib_cells */$design]
if {[llength $cell] != 1} {
    puts "check_views_liberty: $liberty has no cell $design"
    exit 2
}

# Mean clock arrival from the model
# The model carries the earliest and latest clock tree path of each clock,
# not the mean that the budgets count from, so the midpoint of the two
# rising values stands in for it.
set liberty_text [read [open $liberty]]
proc clock_tree_midpoint {clock} {
    foreach side {min max} {
        set pattern [format {pin\("%s"\) \{(?:(?!pin\().)*?timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $clock $side]
        if {![regexp $pattern $::liberty_text -> $side]} {
            puts "check_views_liberty: the model has no $side clock tree path for $clock"
            exit 2
        }
    }
    return [expr {($min + $max) / 2.0}]
}
# A model that states the mean arrival is read as it says. The midpoint
# missed final's mean by 5.2 ps at SS, where the earliest sink is a register
# file clock pin at 230.4 ps and the spread around the mean is uneven.
proc stated_mean {clock} {
    set pattern [format {pin\("%s"\) \{(?:(?!pin\().)*?mean_clock_arrival : ([-0-9.]+);} $clock]
    if {[regexp $pattern $::liberty_text -> value]} {
        puts [format "mean arrival of %s from the model: %s ps after the pin" $clock $value]
        return $value
    }
    return [clock_tree_midpoint $clock]
}
set model_mean [dict create clk [stated_mean clk] ring_clk [stated_mean ring_clk]]

# Budget reference from the model
# A model that states the late and early arrival of the register that
# sign-off counts the budgets from is read as it says. Without them, the
# mean derated as the block's timer derates a clock path stands in.
proc budget_reference {clock} {
    set found {}
    foreach side {late early} {
        set pattern [format {pin\("%s"\) \{(?:(?!pin\().)*?budget_reference_%s : ([-0-9.]+);} $clock $side]
        if {[regexp $pattern $::liberty_text -> value]} {
            lappend found $value
        }
    }
    if {[llength $found] == 2} {
        puts [format "budget reference of %s from the model: late %s ps, early %s ps after the pin" $clock {*}$found]
        return $found
    }
    if {[llength $found] == 1} {
        puts "check_views_liberty: the model states one budget reference of $clock, not both"
        exit 2
    }
    set mean [dict get $::model_mean $clock]
    return [list [expr {1.05 * $mean}] [expr {0.95 * $mean}]]
}
set model_reference [dict create clk [budget_reference clk] ring_clk [budget_reference ring_clk]]

# Wrapper around the model
set names {}
set declarations {}
set connections {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    set name [get_name $port]
    if {$name in {VDD VSS}} continue
    set range [expr {[$port is_bus] ? [regsub {^[^\[]*} [$port bus_name] {}] : ""}]
    lappend names $name
    lappend declarations "  [get_property $port direction] $range $name;"
    lappend connections ".$name\($name\)"
}
$iterator finish
set wrapper $work/wrapper_$corner.v
set file [open $wrapper w]
puts $file "// Written by flow/check_views_liberty.tcl"
puts $file "module wrapper ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  $design block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design wrapper

# Constraints of the block
# These follow constraints/func.sdc. The budgets count from the model's clock
# pin plus the budget reference: late for setup and early for hold.
create_clock -name clk -period 941 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_propagated_clock [all_clocks]
foreach port [get_ports *] {
    set budget [budget_of [get_full_name $port]]
    if {$budget eq ""} continue
    lassign $budget clock value
    lassign [dict get $model_reference $clock] late early
    set reference [list -clock $clock -reference_pin [get_pins block/$clock]]
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$reference -max [expr {$value + $late}] $port
        set_input_delay {*}$reference -min $early $port
    } else {
        set_output_delay {*}$reference -max [expr {$value - $late}] $port
        set_output_delay {*}$reference -min [expr {-$early}] $port
    }
}

# Block slacks
set block_mean [dict create]
set block [dict create]
set source ""
set file [open $block_slacks]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} {
        set source [lindex $line 1]
        continue
    }
    if {[lindex $line 0] eq "mean"} {
        dict set block_mean [lindex $line 1] [lindex $line 2]
    } else {
        dict set block [lindex $line 0] [lrange $line 2 3]
    }
}
close $file
if {[info exists ::env(VIEWS_DB)] && [file normalize $::env(VIEWS_DB)] ne $source} {
    puts "check_views_liberty: $block_slacks holds the timing of $source, not of $::env(VIEWS_DB)"
    exit 2
}
foreach clock {clk ring_clk} {
    if {![dict exists $block_mean $clock]} {
        puts "check_views_liberty: $block_slacks has no mean arrival of $clock"
        exit 2
    }
}

# Budgets and comparison by port
set failures {}
set groups [dict create]
set model_rows [port_slacks [get_ports *]]
if {[llength $model_rows] != [dict size $block]} {
    lappend failures "the model has [llength $model_rows] budgeted ports and the block [dict size $block]"
}
foreach row $model_rows {
    lassign $row name direction setup hold
    lassign [budget_of $name] clock budget
    if {![dict exists $block $name]} {
        lappend failures "$name is in the model only"
        continue
    }
    set period [expr {$clock eq "clk" ? 941 : 10000}]
    set group [regsub {\[\d+\]$} $name {}]
    foreach check {setup hold} model [list $setup $hold] other [dict get $block $name] {
        set key [list $group $check]
        if {$model eq "-" || $other eq "-"} {
            if {$model ne $other} {
                lappend failures "$name has a $check path in the [expr {$model eq "-" ? "block only" : "model only"}]"
            } else {
                dict lappend groups $key [list $name - - 0.0]
            }
            continue
        }
        set difference [expr {$model - $other}]
        dict lappend groups $key [list $name $model $other $difference]
        if {$model < 0} {
            set arc [expr {$direction eq "input" ? "the $check arc" : "clock-to-output"}]
            set delay [expr {$check eq "setup" ? "the $budget ps budget does not fit in $period ps" : "a delay of 0 is not met"}]
            lappend failures [format "%s: %s slack %.1f ps in the model, %s with %s" $name $check $model $arc $delay]
        }
    }
}

# Table and verdict
proc column {value} {
    return [expr {$value eq "-" ? "-" : [format %.1f $value]}]
}
puts "\ncheck_views_liberty: $liberty at [string toupper $corner] against the block, tolerance $tolerance_ps ps"
puts [format "%-22s %-6s %6s %10s %10s %11s  %s" "port group" check ports "model ps" "block ps" "difference" "largest at"]
foreach clock {clk ring_clk} {
    set pin [get_pins block/$clock]
    set model [expr {[dict get $model_mean $clock] + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    set other [dict get $block_mean $clock]
    puts [format "%-22s %-6s %6s %10.1f %10.1f %11.1f" "$clock mean arrival" - - $model $other [expr {$model - $other}]]
    if {abs($model - $other) > $tolerance_ps} {
        lappend failures [format "%s: mean arrival %.1f ps in the model and %.1f ps in the block" \
            $clock $model $other]
    }
}
dict for {key entries} $groups {
    lassign $key group check
    set timed [lsearch -all -inline -not -index 1 $entries -]
    if {![llength $timed]} {
        puts [format "%-22s %-6s %6d %10s %10s %11s" $group $check [llength $entries] - - -]
        continue
    }
    set model [tcl::mathfunc::min {*}[lmap entry $timed {lindex $entry 1}]]
    set other [tcl::mathfunc::min {*}[lmap entry $timed {lindex $entry 2}]]
    set largest [lindex $timed 0]
    foreach entry $timed {
        if {abs([lindex $entry 3]) > abs([lindex $largest 3])} {
            set largest $entry
        }
    }
    puts [format "%-22s %-6s %6d %10.1f %10.1f %11.1f  %s" $group $check [llength $entries] $model $other \
        [lindex $largest 3] [lindex $largest 0]]
    set apart [llength [lmap entry $timed {expr {abs([lindex $entry 3]) > $tolerance_ps ? 1 : [continue]}}]]
    if {$apart} {
        lappend failures [format "%s %s: %d of %d ports differ from the block by more than %.0f ps, by %.1f ps at %s" \
            $group $check $apart [llength $timed] $tolerance_ps [lindex $largest 3] [lindex $largest 0]]
    }
}
set untimed {}
dict for {key entries} $groups {
    if {[lindex $key 1] ne "setup"} continue
    foreach entry [lsearch -all -inline -index 1 $entries -] {
        lappend untimed [lindex $entry 0]
    }
}
if {[llength $untimed]} {
    puts "no path in the model or the block: [join $untimed]"
}
puts "not compared, since they have no budget in func: $unbudgeted"
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "check_views_liberty: [llength $failures] failures at [string toupper $corner]"
    exit 1
}
puts "check_views_liberty: the model meets every budget and agrees with the block at [string toupper $corner]"
exit 0
