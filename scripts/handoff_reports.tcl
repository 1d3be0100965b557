set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set macros $::env(REPORT_MACROS)

proc file_lines {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    return $lines
}

# DESIGN
source [file join [file dirname [info script]] open_gate_views.tcl]
read_liberty_open_gates [file_lines $::env(REPORT_LIBERTY)] $::env(REPORT_WORK)
read_verilog $::env(REPORT_NETLIST)
link_design $::env(TOP)
read_spef $::env(REPORT_SPEF)
read_sdc $::env(REPORT_SDC)
sta::update_generated_clks

set out [open $::env(REPORT_FILE) w]
proc section {title} {
    puts $::out "\n[string repeat = 78]\n$title\n[string repeat = 78]"
}
proc capture {command} {
    sta::redirect_string_begin
    set failed [catch { uplevel #0 $command } message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    puts $::out [string trimright $text]
}

puts $out "$::env(TOP), mode $mode, corner $corner"
puts $out "netlist $::env(REPORT_NETLIST)"
puts $out "parasitics $::env(REPORT_SPEF)"
puts $out "constraints $::env(REPORT_SDC)"

# SUMMARY
set interfaces {
    adc     from {adc_* rst_n reg_clk_phase}
    phy     to   {phy_*}
    ldpc    to   {ldpc_*}
    axi     from {axi_*}
    axi     to   {axi_*}
    scan    from {scan_*}
    scan    to   {scan_*}
}
proc worst {args} {
    set slack ""
    foreach end [find_timing_paths {*}$args -group_path_count 1] {
        if {$slack eq "" || [$end slack] < $slack} { set slack [$end slack] }
    }
    return [expr {$slack eq "" ? "-" : [format %.1f [expr {$slack * 1e12}]]}]
}
section "WORST SLACK (ps)"
puts $out [format "%-24s %10s %10s" "" setup hold]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    puts $out [format "%-24s %10s %10s" "clock $clock" [worst -path_delay max -to [get_clocks $clock]] \
        [worst -path_delay min -to [get_clocks $clock]]]
}
foreach {name side patterns} $interfaces {
    set direction [expr {$side eq "from" ? "input" : "output"}]
    set ports [get_ports -quiet $patterns -filter "direction == $direction"]
    puts $out [format "%-24s %10s %10s" "$name ${direction}s ([llength $ports])" \
        [worst -$side $ports -path_delay max] [worst -$side $ports -path_delay min]]
}

# CLOCK LATENCY
# Latency is the arrival of a sink's active edge less that edge's time at
# the clock pin, early and late. Sinks are the registers and the SRAM clock
# pins. Skew is the spread of late latency over all sinks of a clock.
section "CLOCK LATENCY AND SKEW (ps)"
set sram_pins [dict create]
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ni $macros} continue
    foreach pin [get_pins -of_objects $cell] {
        foreach clock [get_property $pin clocks] {
            if {[get_property $pin direction] eq "input"} { dict lappend sram_pins [get_name $clock] $pin }
        }
    }
}
set assigned [dict create]
foreach clock [lsort -decreasing [lmap clock [all_clocks] { get_name $clock }]] {
    set object [get_clocks $clock]
    lassign [$object waveform] rise fall
    set late_all {}
    set early_all {}
    set unclocked {}
    foreach edge {rise fall} time [list $rise $fall] {
        set time [expr {$time * 1e12}]
        foreach pin [all_registers -clock_pins -${edge}_clock $object] {
            set name [get_full_name $pin]
            if {[dict exists $assigned $name]} continue
            if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            dict set assigned $name $clock
            set late [get_property $pin arrival_max_$edge]
            set early [get_property $pin arrival_min_$edge]
            if {!(abs($late) < 1e20 && abs($early) < 1e20)} {
                lappend unclocked $name
                continue
            }
            lappend late_all [expr {$late - $time}]
            lappend early_all [expr {$early - $time}]
        }
    }
    if {![llength $late_all]} {
        puts $out "$clock: no register"
        continue
    }
    set registers [llength $late_all]
    set mean [expr {[tcl::mathop::+ {*}$late_all] / $registers}]
    set register_line [format "%s: %d registers, latency early min %.1f, late min %.1f mean %.1f max %.1f" \
        $clock $registers [tcl::mathfunc::min {*}$early_all] [tcl::mathfunc::min {*}$late_all] $mean [tcl::mathfunc::max {*}$late_all]]
    set sram_lines {}
    if {[dict exists $sram_pins $clock]} {
        foreach pin [dict get $sram_pins $clock] {
            set late [expr {[get_property $pin arrival_max_rise] - $rise * 1e12}]
            set early [expr {[get_property $pin arrival_min_rise] - $rise * 1e12}]
            lappend late_all $late
            lappend sram_lines [format "  %-40s %8.1f %8.1f" [get_full_name $pin] $early $late]
        }
    }
    puts $out $register_line
    if {[llength $unclocked]} {
        puts $out "$clock: [llength $unclocked] registers with no arrival, such as [lindex $unclocked 0]"
    }
    puts $out [format "%s: skew %.1f over %d registers and %d SRAM clock pins" $clock \
        [expr {[tcl::mathfunc::max {*}$late_all] - [tcl::mathfunc::min {*}$late_all]}] $registers [llength $sram_lines]]
    if {[llength $sram_lines]} {
        puts $out [format "  %-40s %8s %8s" "SRAM clock pin" early late]
        puts $out [join $sram_lines \n]
    }
}
capture {report_clock_latency -include_internal_latency -digits 1}

# SLEW, CAPACITANCE AND FANOUT
# The limits are Liberty's, since the SDC sets none. No Liberty file of the
# kit sets a fanout limit, so the largest fanouts are listed instead.
section "SLEW, CAPACITANCE AND FANOUT"
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violations [string trim [sta::redirect_string_end]]
puts $out [expr {$violations eq "" ? "limit violations: none" : $violations}]
capture {report_check_types -max_slew -max_capacitance -digits 1}
set fanouts {}
foreach net [get_nets *] {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    lappend fanouts [list $loads [get_full_name $net]]
}
set fanouts [lsort -integer -decreasing -index 0 $fanouts]
set count(1) 0; set count(8) 0; set count(32) 0; set count(more) 0
foreach entry $fanouts {
    set loads [lindex $entry 0]
    if {$loads <= 1} { incr count(1) } elseif {$loads <= 8} { incr count(8) } elseif {$loads <= 32} { incr count(32) } else { incr count(more) }
}
puts $out "nets by fanout: $count(1) with 0 or 1, $count(8) with 2 to 8, $count(32) with 9 to 32, $count(more) above 32"
puts $out "largest fanouts:"
foreach entry [lrange $fanouts 0 4] { puts $out [format "  %6d  %s" {*}$entry] }

# PATHS
section "WORST SETUP AND HOLD PATH OF EACH CLOCK"
capture {report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
capture {report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
foreach {name side patterns} $interfaces {
    set direction [expr {$side eq "from" ? "input" : "output"}]
    set ports [get_ports -quiet $patterns -filter "direction == $direction"]
    section "WORST SETUP AND HOLD PATH, $name ${direction}s"
    capture [list report_checks -$side $ports -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1]
    capture [list report_checks -$side $ports -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1]
}
close $out
puts "wrote $::env(REPORT_FILE)"
