# Delay of each input's driving cell into the bare pin, for views.tcl

# Libraries, and ports with their driving cell and pin capacitance
foreach library $::env(VIEWS_DRIVE_LIBRARIES) {
    read_liberty $library
}
set ports {}
set file [open $::env(VIEWS_DRIVE)]
while {[gets $file line] >= 0} {
    lappend ports [split $line \t]
}
close $file

# One feedthrough per port, loaded with the pin's capacitance
set netlist $::env(VIEWS_DRIVE_DELAYS).v
set file [open $netlist w]
set names {}
set body {}
for {set index 0} {$index < [llength $ports]} {incr index} {
    lappend names in$index out$index
    lappend body "  input in$index;" "  output out$index;" "  assign out$index = in$index;"
}
puts $file "module drive ([join $names {, }]);"
puts $file [join $body \n]
puts $file "endmodule"
close $file
read_verilog $netlist
link_design drive

# Delays
create_clock -name drive -period 1000
set_input_delay 0 -clock drive [all_inputs]
set file [open $::env(VIEWS_DRIVE_DELAYS) w]
set index 0
foreach port $ports {
    lassign $port name cell pin capacitance
    set_driving_cell -lib_cell $cell -pin $pin [get_ports in$index]
    set_load $capacitance [get_ports out$index]
    incr index
}

# Arrivals are read after a full update, since reading them first crashes sta
sta::find_timing_cmd 1
set index 0
foreach port $ports {
    set output [sta::get_port_pin [get_ports out$index]]
    puts $file [join [list [lindex $port 0] [get_property $output arrival_max_rise] [get_property $output arrival_max_fall]] \t]
    incr index
}
close $file
