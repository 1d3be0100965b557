set corner $::env(SLACK_CORNER)

proc file_lines {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    return $lines
}

# DESIGN
# The platform's LEFs are read only for the project's own SDC, whose port
# budget procedure finds the SRAMs among the LEF macros, as in sign-off.
if {[info exists ::env(SLACK_PLATFORM)]} {
    source $::env(SLACK_PLATFORM)
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
}
source [file join [file dirname [info script]] open_gate_views.tcl]
read_liberty_open_gates [file_lines $::env(SLACK_LIBERTY)] $::env(SLACK_WORK)
read_verilog $::env(SLACK_NETLIST)
link_design $::env(TOP)
read_spef $::env(SLACK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

proc slack_ps {ends} {
    set worst ""
    foreach end $ends {
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { return none }
    return [format %.4f $worst]
}

# CLOCKS
foreach check {setup hold} delay {max min} {
    set worst [dict create]
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1] {
        set clock [get_name [get_property $end endpoint_clock]]
        dict lappend worst $clock $end
    }
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set ends [expr {[dict exists $worst $clock] ? [dict get $worst $clock] : {}}]
        puts "SLACK $corner $check clock $clock [slack_ps $ends]"
    }
}

# INTERFACES
set interfaces {
    adc     from {adc_* rst_n reg_clk_phase}
    phy     to   {phy_*}
    ldpc    to   {ldpc_*}
    axi_in  from {axi_*}
    axi_out to   {axi_*}
    scan_in from {scan_*}
    scan_out to  {scan_*}
}
foreach {name side patterns} $interfaces {
    set direction [expr {$side eq "from" ? "input" : "output"}]
    set ports [get_ports -quiet $patterns -filter "direction == $direction"]
    if {![llength $ports]} { error "interface $name has no $direction port" }
    foreach check {setup hold} delay {max min} {
        set ends [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1]
        puts "SLACK $corner $check ports $name [slack_ps $ends]"
    }
}
puts "SLACKS COMPLETE"
