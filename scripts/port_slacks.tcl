set corner $::env(PORT_CORNER)
set design $::env(PORT_DESIGN)

proc file_lines {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return [split [string trim [string map [list "\\\n" " "] $text]] \n]
}

# DESIGN
# The flat design is the routed netlist with its parasitics. The model design
# is a wrapper whose one instance is the block's Liberty model, with nothing
# else between the ports, as a top would see the block.
if {$design eq "flat"} {
    foreach liberty_file [file_lines $::env(PORT_LIBERTY)] { read_liberty $liberty_file }
    read_verilog $::env(PORT_NETLIST)
    link_design $::env(TOP)
    read_spef $::env(PORT_SPEF)
} elseif {$design eq "model"} {
    read_liberty $::env(PORT_MODEL)
    set header {}
    foreach line [file_lines $::env(PORT_NETLIST)] {
        if {[regexp {^\s*(wire|[A-Za-z_\\]\S*\s+\S+\s*\()} $line] && [llength $header]} break
        lappend header $line
    }
    set text [join $header \n]
    if {![regexp "module $::env(TOP)\\s*\\((\[^)\]*)\\)" $text -> names]} {
        error "no module $::env(TOP) in $::env(PORT_NETLIST)"
    }
    set names [lmap name [split $names ,] { string trim $name }]
    set wrapper [file join $::env(PORT_WORK) $::env(TOP)_wrapper.v]
    set file [open $wrapper w]
    puts $file "module $::env(TOP)_wrapper ([join $names {, }]);"
    foreach {all direction range name} [regexp -all -inline -line {^\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+)\s*;} $text] {
        puts $file "  $direction $range $name;"
    }
    puts $file "  $::env(TOP) block ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design $::env(TOP)_wrapper
} else {
    error "PORT_DESIGN must be flat or model"
}

# CONSTRAINTS
# The model's SDC without its port budgets. Outside the flat design only the
# clocks on ports, their uncertainty and the global derates apply, since the
# model holds the rest, with the numeric variables that they use (the period
# and the half-cycle loss).
set constraints [file join $::env(PORT_WORK) port_constraints_${design}_$corner.sdc]
set file [open $constraints w]
foreach line [file_lines $::env(PORT_SDC)] {
    if {[regexp {^\s*set_(input|output)_delay\M} $line]} continue
    if {$design eq "model" && ![regexp {^\s*(create_clock\M.*get_ports|set_clock_uncertainty\M|set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+[\d.]+\s*$|set\s+\w+\s+([\d.]+|\[expr\s[^\]]*\])\s*$)} $line]} continue
    puts $file $line
}
close $file
read_sdc $constraints
set_propagated_clock [all_clocks]

set master {}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} {
            lappend master $clock
            lappend clock_ports [get_full_name $source]
        }
    }
}
if {[llength $master] != 1} { error "expected one clock on a port, found [llength $master]" }
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend data_inputs $port }
}
set_input_delay 0 -clock $master $data_inputs
set_output_delay 0 -clock $master [all_outputs]

proc touches_macro {end} {
    if {$::design ne "flat"} { return 0 }
    foreach point [get_property $end points] {
        set pin [$point pin]
        if {[get_property $pin is_port]} continue
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(PORT_MACROS)} { return 1 }
    }
    return 0
}

# PORT SLACKS
# With every port delay at 0 and the same clock, a difference in slack at an
# input is the difference in its setup or hold constraint, and at an output
# the difference in its clock-to-output delay.
set out [open $::env(PORT_TABLE) w]
puts $out [join {point port side data_edge check slack_ps macro path_end} \t]
# A point is a slew at the data inputs, a load on the outputs and a slew at
# the clock port. Its name leaves out the clock slew where it equals the
# data slew.
foreach {slew load clock_slew} $::env(PORT_POINTS) {
    set point "${slew}ps/${load}fF"
    if {$clock_slew != $slew} { append point "/clk${clock_slew}ps" }
    set_input_transition $slew $data_inputs
    set_input_transition $clock_slew [get_ports $clock_ports]
    set_load $load [all_outputs]
    # Once the flat design has been timed, the timer keeps the clock tree's
    # arrivals after a new slew at clk and the parasitics reduced with the
    # first output load, so the parasitics are read again for every point.
    if {$design eq "flat"} { read_spef $::env(PORT_SPEF) }
    foreach side {from to} ports [list $data_inputs [all_outputs]] {
        foreach port $ports {
            foreach data {rise fall} {
                foreach check {setup hold} delay {max min} {
                    set worst ""
                    foreach end [find_timing_paths -${data}_$side $port -path_delay $delay -group_path_count 1] {
                        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
                    }
                    if {$worst eq ""} continue
                    set slack [format %.3f [expr {[$worst slack] * 1e12}]]
                    set path_end [get_full_name [expr {$side eq "from" ? [$worst pin] : [[lindex [get_property $worst points] 0] pin]}]]
                    puts $out [join [list $point [get_full_name $port] $side $data $check $slack [touches_macro $worst] $path_end] \t]
                }
            }
        }
    }
    puts "$design slacks at $corner, $slew ps slew, $load fF load and $clock_slew ps at the clock"
}
puts $out "complete"
close $out
