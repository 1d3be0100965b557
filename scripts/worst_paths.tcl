source $::env(PLATFORM_DIR)/platform.tcl

set def_file $::env(PATHS_DEF)
set spef_file $::env(PATHS_SPEF)
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set out_dir $::env(PATHS_OUT)
set sides [split $::env(PATHS_SIDES) ,]
set sdc_file constraints/rdc_$mode.sdc

proc fail_now {message} {
    puts "FAIL: $message"
    exit 1
}

foreach file [list $def_file $spef_file $sdc_file] {
    if {![file readable $file]} { fail_now "$file cannot be read" }
}
if {![info exists liberty($corner)]} { fail_now "corner $corner has no Liberty list" }

# LIBERTY
source [file join [file dirname [info script]] open_gate_views.tcl]
if {[catch {read_liberty_open_gates $liberty($corner) $out_dir/liberty} message]} { fail_now $message }

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $def_file
read_spef $spef_file

# CONSTRAINTS
# The port budgets are taken from the tree, so the arrivals are read with
# the clocks propagated and the parasitics loaded. A load set after that is
# timed wrongly until the parasitics are read again.
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef_file
report_units

# REGISTER GROUPS
proc lib_cell {instance} { get_property $instance ref_name }
proc pin_of {instance name} { get_pins -quiet -of_objects $instance -filter "lib_pin_name == $name" }

set macros [get_cells -filter "ref_name == fakeram_256x128" *]
set registers {}
foreach instance [all_registers -cells] {
    if {[get_property $instance is_macro]} continue
    lappend registers $instance
}
foreach key {falling_sram tentative_acs final_acs fir lms timing_loop tentative final retry regs other} {
    set group($key) {}
}
foreach instance $registers {
    set name [get_full_name $instance]
    if {[regexp {^u_retry_buffer\.u_sram_\d+\.} $name] && [string match SDFL* [lib_cell $instance]]} {
        set key falling_sram
    } elseif {[regexp {^u_tentative_vd\.(metric_q|survivor_q)} $name]} {
        set key tentative_acs
    } elseif {[regexp {^u_final_vd\.g_acs.*\.u_acs\.} $name]} {
        set key final_acs
    } elseif {[regexp {^u_(fir|lms|timing_loop|regs)\.} $name -> unit]} {
        set key $unit
    } elseif {[regexp {^u_(tentative|final)_vd\.} $name -> unit]} {
        set key $unit
    } elseif {[regexp {^u_retry_buffer\.} $name]} {
        set key retry
    } else {
        set key other
    }
    lappend group($key) $instance
}
foreach key [lsort [array names group]] {
    puts [format "group %-14s %5d registers" $key [llength $group($key)]]
}

# Data pins take every timing check but the scan input, which has a class
# of its own.
proc data_pins {instances} {
    set pins {}
    foreach instance $instances {
        foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] in {SI CLK}} continue
            lappend pins $pin
        }
    }
    return $pins
}
proc scan_pins {instances} {
    set pins {}
    foreach instance $instances { lappend pins {*}[pin_of $instance SI] }
    return $pins
}
proc clocked_by_core {instances} {
    set keep {}
    foreach instance $instances {
        if {!$::on_reg([get_full_name $instance])} { lappend keep $instance }
    }
    return $keep
}
proc clocked_by {clock instances} {
    set clocked [all_registers -cells -clock $clock]
    set keep {}
    foreach instance $clocked { set member([get_full_name $instance]) 1 }
    foreach instance $instances {
        if {[info exists member([get_full_name $instance])]} { lappend keep $instance }
    }
    return $keep
}

# The register clock is generated from the core clock, so every register is
# reached by core_clk and the core group is what reg_clk does not reach.
set reg_registers {}
if {[llength [get_clocks -quiet reg_clk]]} { set reg_registers [clocked_by reg_clk $registers] }
set core_registers {}
foreach instance $registers { set on_reg([get_full_name $instance]) 0 }
foreach instance $reg_registers { set on_reg([get_full_name $instance]) 1 }
foreach instance $registers {
    if {!$on_reg([get_full_name $instance])} { lappend core_registers $instance }
}
set gate_enables {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    lappend gate_enables {*}[pin_of $gate ENA] {*}[pin_of $gate SE]
}
set macro_inputs {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} { lappend macro_inputs $pin }
    }
}

# PORT GROUPS
proc ports {patterns} {
    set found {}
    foreach pattern $patterns { lappend found {*}[get_ports -quiet $pattern] }
    return $found
}
set adc_in [ports {adc_* rst_n reg_clk_phase}]
set axi_in [ports {axi_aresetn axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_out [ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set scan_in [ports {scan_in*}]
set test_in [ports {scan_en test_mode}]

# CLASSES
# Each class is one search, from its starts to its ends. A scan input is an
# end only in the scan classes.
set all_data [data_pins $registers]
set classes {}
proc class {name from to} { lappend ::classes [list $name $from $to] }

class scan_in_to_sram_flops $scan_in [scan_pins $group(falling_sram)]
set other_registers {}
foreach key [array names group] {
    if {$key ne "falling_sram"} { lappend other_registers {*}$group($key) }
}
class scan_in_other $scan_in [concat $all_data [scan_pins $other_registers]]
class test_pins $test_in [concat $all_data [scan_pins $registers] $macro_inputs]
class scan_out $registers [ports {scan_out*}]
class scan_shift $registers [scan_pins $registers]
class tentative_acs [concat $registers $macros] [data_pins $group(tentative_acs)]
class final_acs [concat $registers $macros] [data_pins $group(final_acs)]
class adc_in $adc_in [concat $all_data $macro_inputs]
class phy_out [concat $registers $macros] [ports {phy_*}]
class ldpc_out [concat $registers $macros] [ports {ldpc_*}]
class axi_in $axi_in [concat $all_data $macro_inputs]
class axi_out [concat $registers $macros] $axi_out
class sram_read $macros [concat $all_data [ports {phy_* ldpc_* axi_*}]]
class sram_input $registers $macro_inputs
# Shift mode has no register clock, and the register block shifts on core_clk.
if {[llength $reg_registers]} {
    class reg_to_core $reg_registers [concat [data_pins $core_registers] $macro_inputs]
    class core_to_reg $core_registers [data_pins $reg_registers]
}
foreach key {fir lms timing_loop tentative final retry falling_sram other} {
    class reg_$key $core_registers [data_pins [clocked_by_core $group($key)]]
}
if {[llength $reg_registers]} {
    class reg_regs $reg_registers [data_pins $reg_registers]
} else {
    class reg_regs $core_registers [data_pins $group(regs)]
}
class gate_enables $registers $gate_enables

# PATH FIGURES
# From the data path: logic levels (buffers and inverters not counted), cell
# and wire delay and the cells. From the report: launch and capture clock
# latency, reconvergence credit, the library check and any port budget.
proc numbers_and_text {line} {
    set numbers {}
    set words [regexp -all -inline {\S+} $line]
    set at 0
    foreach word $words {
        if {![string is double -strict $word]} break
        lappend numbers $word
        incr at
    }
    if {[lindex $words $at] in {^ v}} { incr at }
    list $numbers [join [lrange $words $at end] " "]
}

proc literal {text} { regsub -all {[][$\\.*+?(){}^|]} $text {\\&} }

proc path_figures {end} {
    set cell_delay 0.0
    set wire_delay 0.0
    set depth 0
    set cells {}
    set previous ""
    set last_cell ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$time - $previous_time}]
            if {![$pin is_top_level_port] && ![$previous is_top_level_port]
                && [get_full_name [$pin instance]] eq [get_full_name [$previous instance]]} {
                set cell_delay [expr {$cell_delay + $step}]
                # A full adder's carry and sum are two arcs of one cell.
                set instance [get_full_name [$pin instance]]
                if {$instance ne $last_cell} {
                    set master [get_property [$pin instance] ref_name]
                    lappend cells $master
                    if {![regexp {^(BUF|HB|INV)} $master]} { incr depth }
                    set last_cell $instance
                }
            } else {
                set wire_delay [expr {$wire_delay + $step}]
            }
        }
        set previous $pin
        set previous_time $time
    }

    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set start_instance [expr {[string first / $start] < 0 ? "" : [file dirname $start]}]
    set end_instance [expr {[string first / $finish] < 0 ? "" : [file dirname $finish]}]
    sta::redirect_string_begin
    sta::report_path_ends [list $end]
    set text [sta::redirect_string_end]
    set figure(launch) ""
    set figure(capture) ""
    set figure(crpr) 0
    set figure(check) ""
    set figure(budget) ""
    set section launch
    foreach line [split $text \n] {
        lassign [numbers_and_text $line] numbers description
        if {[llength $numbers] < 1} continue
        set value [lindex $numbers end]
        set delay [lindex $numbers end-1]
        if {[regexp {^clock \S+ \((rise|fall) edge\)$} $description]} {
            set edge($section) $value
        } elseif {$description eq "data arrival time"} {
            set section capture
        } elseif {$section eq "launch" && $start_instance ne "" && [regexp "^[literal $start_instance]/(CLK|clk) " $description]} {
            set figure(launch) [format %.2f [expr {$value - $edge(launch)}]]
        } elseif {$section eq "capture" && $end_instance ne "" && [regexp "^[literal $end_instance]/(CLK|clk) " $description]} {
            set figure(capture) [format %.2f [expr {$value - $edge(capture)}]]
        } elseif {$description eq "clock reconvergence pessimism"} {
            set figure(crpr) $delay
        } elseif {[regexp {^library (setup|hold) time$} $description]} {
            set figure(check) $delay
        } elseif {[regexp {^(input|output) external delay$} $description]} {
            set figure(budget) $delay
        }
    }
    list $depth [format %.2f $cell_delay] [format %.2f $wire_delay] $figure(launch) $figure(capture) \
        $figure(crpr) $figure(check) $figure(budget) [join $cells ,] $text
}

proc location {pin} {
    if {[$pin is_top_level_port]} {
        set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    } else {
        set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    }
    format "%.1f,%.1f" [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc side_name {side} { expr {$side eq "max" ? "setup" : "hold"} }

set summary [open $out_dir/classes_${mode}_${corner}.tsv w]
puts $summary [join {mode corner check class slack_ps start end start_clock end_clock levels cell_ps wire_ps
    launch_ps capture_ps crpr_ps check_ps budget_ps start_at end_at cells} \t]
set report [open $out_dir/paths_${mode}_${corner}.rpt w]
set options {-fields {slew cap fanout} -digits 2}
sta::parse_report_path_options report_checks options full_clock_expanded 0

foreach side $sides {
    set worst [worst_slack -$side]
    puts [format "%s %s %s: worst slack %.2f ps" $mode $corner [side_name $side] $worst]
    puts $summary [join [list $mode $corner [side_name $side] all [format %.2f $worst]] \t]
    foreach entry $classes {
        lassign $entry name from to
        if {![llength $from] || ![llength $to]} { fail_now "class $name has nothing to search" }
        set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            puts $summary [join [list $mode $corner [side_name $side] $name none] \t]
            continue
        }
        set end [lindex $ends 0]
        lassign [path_figures $end] levels cell_delay wire_delay launch capture crpr check budget cells text
        set start_clock [get_property $end startpoint_clock]
        set end_clock [get_property $end endpoint_clock]
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        puts $summary [join [list $mode $corner [side_name $side] $name [format %.2f [get_property $end slack]] \
            $start $finish [expr {$start_clock eq "" ? "" : [get_full_name $start_clock]}] \
            [expr {$end_clock eq "" ? "" : [get_full_name $end_clock]}] \
            $levels $cell_delay $wire_delay $launch $capture $crpr $check $budget \
            [location [get_property $end startpoint]] [location [get_property $end endpoint]] $cells] \t]
        flush $summary
        puts $report "CLASS $name, [side_name $side], $mode, $corner"
        puts $report $text
    }
}
close $summary
close $report
puts "WORST PATHS DONE"
