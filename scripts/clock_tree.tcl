source $::env(PLATFORM_DIR)/platform.tcl

set def_file $::env(CLOCK_DEF)
set corner $::env(CLOCK_CORNER)
set spef_dir [expr {[info exists ::env(CLOCK_SPEF_DIR)] ? $::env(CLOCK_SPEF_DIR) : ""}]
set sdc_file constraints/rdc_func.sdc
set failures {}

# TARGETS (ps)
set insertion_limit(core_clk) 350
set insertion_limit(reg_clk) 420
set skew_limit 80

proc fail_now {message} {
    puts "FAIL: $message"
    puts "CLOCK TREE CHECK FAIL"
    exit 1
}

foreach file [list $def_file $sdc_file] {
    if {![file readable $file]} {
        fail_now "$file cannot be read"
    }
}
if {![info exists liberty($corner)]} {
    fail_now "corner $corner has no Liberty list"
}

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach liberty_file $liberty($corner) { read_liberty $liberty_file }
read_def $def_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_tcl
set block [ord::get_db_block]

# CLOCK NETWORK
# The network is walked from the clk port through every cell that passes the
# clock on. Registers and macros end it, clock gates pass it on.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    fail_now "the design has no clk port net"
}
set pending [list [$clock_port getNet]]
set visited [dict create]
set repeaters 0
set gates 0
set largest_fanout 0
set sink_count 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} continue
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|DHL|DLL)} $master] || [[$inst getMaster] isBlock]} {
            incr sink_count
            continue
        }
        if {[regexp {^ICG} $master]} {
            incr gates
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            incr repeaters
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    set largest_fanout [expr {max($largest_fanout, $loads)}]
}
puts [format "clock network: %d nets, %d buffers and inverters, %d clock gates, %d register and macro pins, largest fanout %d" \
    [dict size $visited] $repeaters $gates $sink_count $largest_fanout]
set tree_built [expr {$repeaters > 0}]
if {!$tree_built} {
    lappend failures "the clock tree is not built: no buffer or inverter drives clk to the registers"
}

# PARASITICS
# The sign-off extraction is used when it belongs to this layout. A routed
# layout without it is extracted here, and an unrouted one is estimated from
# placement.
set spef_file ""
if {$spef_dir ne ""} {
    foreach candidate [glob -nocomplain -directory $spef_dir *.spef] {
        if {[string equal -nocase [file rootname [file tail $candidate]] $corner]} {
            set spef_file $candidate
        }
    }
}
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef_file ne "" && [file mtime $spef_file] >= [file mtime $def_file]} {
    read_spef $spef_file
    puts "parasitics: sign-off extraction $spef_file"
} elseif {$routed} {
    # The timer sees the extraction only once it is read back as SPEF.
    set work_dir [expr {[info exists ::env(CLOCK_WORK_DIR)] ? $::env(CLOCK_WORK_DIR) : "/tmp"}]
    set extracted [file join $work_dir clock_tree_[pid]_$corner.spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $extracted
    read_spef $extracted
    file delete $extracted
    puts "parasitics: extracted from the routed wires with the platform's rules"
} else {
    estimate_parasitics -placement
    puts "parasitics: estimated from placement (the layout has no routed wires)"
}

# SINKS
# Every edge-triggered register and latch is a sink, and so is the clock pin
# of every SRAM, whose Liberty model is a register. Clock gates are part of
# the tree. A register behind the divider gate is also reached by core_clk
# through the gate, and counts for reg_clk alone.
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
if {$macro_count != 8} {
    lappend failures "$macro_count SRAM macros found, expected 8"
}

# LATENCY
# Insertion delay is the late arrival of the register's active clock edge at
# its clock pin, less the time of that edge at the source.
# Generated clocks get their waveform only once it is asked for.
sta::update_generated_clks
set all_latencies {}
set assigned [dict create]
foreach clock_name {reg_clk core_clk} {
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        lappend failures "clock $clock_name is not defined by $sdc_file"
        continue
    }
    # The waveform comes in seconds, the arrivals in the SDC's unit.
    if {!([$clock period] > 0)} {
        lappend failures "clock $clock_name has no period"
        continue
    }
    set unit_scale [expr {[get_property $clock period] / [$clock period]}]
    if {abs($unit_scale * 1e-12 - 1.0) > 1e-3} {
        lappend failures "the time unit is not ps"
        continue
    }
    lassign [lmap time [$clock waveform] {expr {$time * $unit_scale}}] rise_time fall_time
    set latencies {}
    set macro_latencies {}
    foreach edge {rise fall} edge_time [list $rise_time $fall_time] {
        foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
            set name [get_full_name $pin]
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match ICG* $master] || [dict exists $assigned $name]} continue
            dict set assigned $name $clock_name
            set arrival [get_property $pin arrival_max_$edge]
            if {![string is double -strict $arrival] || !(abs($arrival) < 1e20)} {
                lappend failures "no $clock_name arrival at $name"
                continue
            }
            set latency [expr {$arrival - $edge_time}]
            lappend latencies $latency
            if {$master eq "fakeram_256x128"} {
                lappend macro_latencies $latency
            }
        }
    }
    if {![llength $latencies]} {
        lappend failures "clock $clock_name reaches no register"
        continue
    }
    set minimum [tcl::mathfunc::min {*}$latencies]
    set maximum [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]
    puts [format "%s %s: %d sinks (%d SRAM), insertion min %.1f max %.1f mean %.1f ps, skew %.1f ps" \
        $corner $clock_name [llength $latencies] [llength $macro_latencies] $minimum $maximum $mean [expr {$maximum - $minimum}]]
    if {[llength $macro_latencies]} {
        puts [format "%s %s: SRAM clock pins min %.1f max %.1f ps" $corner $clock_name \
            [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies]]
    }
    if {$maximum > $insertion_limit($clock_name)} {
        lappend failures [format "%s %s insertion %.1f ps exceeds %d ps" $corner $clock_name $maximum $insertion_limit($clock_name)]
    }
    set sram_count($clock_name) [llength $macro_latencies]
    lappend all_latencies {*}$latencies
}
set sram_sinks [expr {[info exists sram_count(core_clk)] ? $sram_count(core_clk) : 0}]
if {$sram_sinks != $macro_count} {
    lappend failures "$sram_sinks SRAM clock pins carry core_clk, of $macro_count macros"
}

# SKEW
# Both clocks rise on the same core edges, so the skew spans every register
# of both and the SRAM clock pins.
if {[llength $all_latencies]} {
    set skew [expr {[tcl::mathfunc::max {*}$all_latencies] - [tcl::mathfunc::min {*}$all_latencies]}]
    puts [format "%s skew over %d sinks: %.1f ps (limit %d)" $corner [llength $all_latencies] $skew $skew_limit]
    if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.1f ps exceeds %d ps" $corner $skew $skew_limit]
    }
}

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    puts "CLOCK TREE CHECK FAIL"
    exit 1
}
puts "CLOCK TREE CHECK PASS"
