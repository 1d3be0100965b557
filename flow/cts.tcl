source $::env(PLATFORM_DIR)/platform.tcl
source [file dirname [info script]]/checks.tcl
source $::env(PNR_HOOKS)

# DESIGN
# Setup is repaired at the slow corner and hold at the fast one, and the
# typical corner is loaded for the clock slew limit.
define_corners slow typical fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach corner {slow typical fast} kit_corner {SS TT FF} {
    foreach liberty_file $liberty($kit_corner) { read_liberty -corner $corner $liberty_file }
}
read_db $::env(PNR_DIR)/3_place.odb
read_sdc_checked $::env(SDC)
source $rc_tcl
source $route_tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]

# PORT BUFFERS
# Every switching port gets a buffer of its own, so the drive and load at
# the pin do not depend on the logic behind it.
buffer_ports -inputs -outputs

# Timing repair removes buffers that it judges needless, and at one outline it
# took the buffer of axi_araddr[3], which sign-off then failed. Each port's own
# buffer is therefore held.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[string match "BUF*" [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# CLOCK WIRES
# Clock nets above the last buffer level are routed on M6 and M7, as in the
# routing stage, and the last level's wires are priced as M5 rather than with
# the platform's mean clock wire, which is nearly three times as resistive.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# Left on the clock net, the SRAMs would get a tree of their own that is not
# balanced with the registers. Their pins are taken off the net here and
# joined to the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set pin [$inst findITerm clk]
    lappend srams [list $inst [$pin getNet]]
    $pin disconnect
}
puts "[llength $srams] SRAM clock pins taken off the clock net"

# TRUNK
# A root buffer at the clk pin drives a trunk east along the middle of the
# south strip, with taps about every 50 um. In each column of the core one
# tap takes the registers and another the clock gates, whose registers come
# a gate and a tree later. The divider gate of reg_clk, with its deeper tree,
# has a tap of its own.
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ux [$core xMax]
set core_ly [$core yMin]
set sram_bottom [$core yMax]
foreach entry $srams {
    set sram_bottom [expr {min($sram_bottom, [[[lindex $entry 0] getBBox] yMin])}]
}
set trunk_y [expr {($core_ly + $sram_bottom) / 2}]

# The trunk runs between two M6 supply straps, so it can stay on one M6
# track the whole way instead of stepping around a strap.
set m6 [$tech findLayer M6]
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $m6} {
                lappend straps [list [$wire yMin] [$wire yMax]]
            }
        }
    }
}
set below $core_ly
foreach strap $straps {
    lassign $strap low high
    if {$low < $trunk_y && $high > $below} { set below $high }
}
set above $sram_bottom
foreach strap $straps {
    lassign $strap low high
    if {$low >= $below && $low < $above} { set above $low }
}
set trunk_y [expr {($below + $above) / 2}]

set tap_pitch 50.0
set column_count [expr {max(1, int(round([ord::dbu_to_microns [expr {$core_ux - $core_lx}]] / $tap_pitch)))}]
set column_width [expr {($core_ux - $core_lx) / double($column_count)}]

set clock_net [[$block findBTerm clk] getNet]
set root_master [$db findMaster BUFx24_ASAP7_75t_SL]
set tap_master [$db findMaster BUFx16f_ASAP7_75t_SL]

set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [odb::dbInst_create $block $root_master clock_root]
$root setLocation [expr {$core_lx + [ord::microns_to_dbu 1.0]}] [$clock_pin_box yMin]
$root setPlacementStatus PLACED
set trunk_net [odb::dbNet_create $block clock_trunk]
$trunk_net setSigType CLOCK

set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
}
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $trunk_net

# Taps are made as sinks need them, named by kind and column.
set taps {}
proc tap_net {name column} {
    global taps block tap_master trunk_net core_lx column_width trunk_y
    if {[dict exists $taps $name]} { return [[[dict get $taps $name] findITerm Y] getNet] }
    set inst [odb::dbInst_create $block $tap_master $name]
    $inst setLocation [expr {int($core_lx + ($column + 0.5) * $column_width)}] [expr {int($trunk_y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $trunk_net
    [$inst findITerm Y] connect $net
    dict set taps $name $inst
    return $net
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set divider_pins [get_property [get_clocks reg_clk] sources]
set divider [[[ord::get_db_block] findInst [get_name [get_property [lindex $divider_pins 0] instance]]] findITerm CLK]
set gate_pins {}
set tap_registers {}
foreach iterm $sinks {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set column [expr {min($column_count - 1, max(0, int(($x - $core_lx) / $column_width)))}]
    if {$iterm eq $divider} {
        set net [tap_net clock_tap_divider $column]
    } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set net [tap_net clock_tap_gates_$column $column]
    } else {
        set net [tap_net clock_tap_$column $column]
        dict lappend tap_registers clock_tap_$column [pin_name $iterm]
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { lappend gate_pins $iterm }
    $iterm disconnect
    $iterm connect $net
}
puts [format "trunk at y %.2f um, %d columns %.1f um wide, %d sinks" \
    [ord::dbu_to_microns [expr {int($trunk_y)}]] $column_count \
    [ord::dbu_to_microns [expr {int($column_width)}]] [llength $sinks]]
foreach name [lsort [dict keys $taps]] {
    puts "$name: [expr {[llength [[[[dict get $taps $name] findITerm Y] getNet] getITerms]] - 1}] sinks"
}
detailed_placement

# LOCAL TREES
# Each tap net gets a tree of its own, and so does the output of every clock
# gate. A gate of the smallest size driving its registers directly leaves
# their clock slew far over the limit.
set tree_nets [lmap name [dict keys $taps] { [[[dict get $taps $name] findITerm Y] getNet] getName }]
foreach iterm $gate_pins {
    lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set_dont_touch [get_nets clock_trunk]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
    -sink_clustering_size 20 -sink_clustering_max_diameter 40
unset_dont_touch [get_nets clock_trunk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
# The taps differ in the depth of their trees, so the faster taps get delay
# buffers between the trunk and the tap until the mean arrival at their
# registers meets that of the slowest tap.
proc arrival {name} {
    set value [get_property [get_pins [string map {[ \\[ ] \\]} $name]] arrival_max_rise]
    if {$value eq ""} { error "no clock arrival at $name" }
    return $value
}
proc mean_arrival {names} {
    set total 0.0
    foreach name $names { set total [expr {$total + [arrival $name]}] }
    return [expr {$total / [llength $names]}]
}
proc registers_behind {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
            lappend found {*}[registers_behind [[$inst findITerm $output] getNet]]
        } elseif {[string match SDF* $master] || [[$inst getMaster] isBlock]} {
            lappend found [pin_name $iterm]
        }
    }
    return $found
}
foreach name [dict keys $taps] {
    if {![dict exists $tap_registers $name]} {
        dict set tap_registers $name [registers_behind [[[dict get $taps $name] findITerm Y] getNet]]
    }
}

set tap_means {}
foreach name [dict keys $taps] {
    dict set tap_means $name [mean_arrival [dict get $tap_registers $name]]
}
set target [tcl::mathfunc::max {*}[dict values $tap_means]]
set delay_master [$db findMaster BUFx4_ASAP7_75t_SL]
foreach name [lsort [dict keys $taps]] {
    set inst [dict get $taps $name]
    for {set count 0} {$count < 8} {incr count} {
        set mean [dict get $tap_means $name]
        if {$target - $mean < 2.0} break
        set delay [odb::dbInst_create $block $delay_master "${name}_delay_$count"]
        $delay setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
        $delay setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_delay_${count}_out"]
        $net setSigType CLOCK
        set input [$inst findITerm A]
        set upstream [$input getNet]
        $input disconnect
        [$delay findITerm A] connect $upstream
        [$delay findITerm Y] connect $net
        $input connect $net
        estimate_parasitics -placement
        set later [mean_arrival [dict get $tap_registers $name]]

        # A buffer that overshoots by more than the gap it closed is taken out.
        if {$later - $target > $target - $mean} {
            $input disconnect
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $net
            $input connect $upstream
            estimate_parasitics -placement
            break
        }
        dict set tap_means $name $later
    }
    puts [format "%s: %d delay buffers, mean register arrival %.1f ps (target %.1f)" \
        $name $count [dict get $tap_means $name] $target]
}

# SRAM BRANCHES
# Each SRAM clock pin gets a buffer of the last level's size beside the
# last-level buffer nearest to it. The buffer then moves to the tree net,
# among those driven within reach and those above its first net, whose
# sinks' mean arrival plus the buffer's delay comes nearest the target.
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc tree_nets_below {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend found {*}[tree_nets_below [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc sink_arrival {net skip} {
    set names {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $skip} { lappend names [pin_name $iterm] }
    }
    if {![llength $names]} { return "" }
    return [mean_arrival $names]
}
set tree_net_list {}
foreach name [dict keys $taps] {
    if {[string match clock_tap_gates_* $name] || $name eq "clock_tap_divider"} continue
    lappend tree_net_list {*}[tree_nets_below [[[dict get $taps $name] findITerm Y] getNet]]
}
set leaves {}
foreach net $tree_net_list {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves [[driver_of $net] getInst]
            break
        }
    }
}
set hang_reach 25.0
foreach entry $srams {
    set sram [lindex $entry 0]
    set pin [$sram findITerm clk]
    lassign [centre [$pin getBBox]] pin_x pin_y
    set nearest ""
    set best 1e30
    foreach leaf $leaves {
        lassign [centre [$leaf getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    $pin connect [[$nearest findITerm A] getNet]
    insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins [list [pin_name $pin]] \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns [expr {$pin_y - 2000}]]] \
        -buffer_name sram_clock_buffer -net_name sram_clock
    set buffer [[driver_of [$pin getNet]] getInst]
    set start [$buffer findITerm A]
    estimate_parasitics -placement

    set behind [expr {[arrival [pin_name $pin]] - [arrival [pin_name $start]]}]
    set wanted [expr {$target - $behind}]
    set limit [ord::microns_to_dbu $hang_reach]
    set candidates {}
    foreach net $tree_net_list {
        set driver_box [[[driver_of $net] getInst] getBBox]
        if {abs([$driver_box xMin] - $pin_x) + abs([$driver_box yMin] - $pin_y) <= $limit} { lappend candidates $net }
    }
    set net [$start getNet]
    while {1} {
        lappend candidates $net
        set inst [[driver_of $net] getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [string match clock_tap* [$inst getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    set chosen [$start getNet]
    set best_gap 1e30
    foreach net [lsort -unique $candidates] {
        set at [sink_arrival $net $start]
        if {$at ne "" && abs($at - $wanted) < $best_gap} {
            set chosen $net
            set best_gap [expr {abs($at - $wanted)}]
        }
    }
    if {$chosen ne [$start getNet]} {
        $start disconnect
        $start connect $chosen
    }
    estimate_parasitics -placement
    puts "[$sram getName]/clk: buffer on [$chosen getName]"
}
detailed_placement
estimate_parasitics -placement

# SCAN CHAIN HEADS
# A chain's first flop takes scan_in in the functional mode too, against the
# 400 ps input budget from the mean register arrival. Where that flop captures
# on the falling edge it has half a cycle less the 17.4 ps loss of a turned
# phase, and with its early capture edge under derates the setup came to
# 8 ps at SS. A head whose latest falling edge stands less than 35 ps after
# the mean register arrival gets one SLVT buffer in front of its clock pin,
# which adds about 17 ps. Heads later than that get none, since the port
# registers must stay within 5% of the period of their mean (53.8 ps at
# 1.076 ns), and a standard-threshold buffer of 28 ps took three heads to
# 61 ps. The head's other paths gain from the later edge: the launch into
# the SRAM has half a cycle of hold, and the next scan hop more.
proc scan_head {block port} {
    set net [[$block findBTerm $port] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { set next [[$inst findITerm Y] getNet] }
        }
        if {$next eq ""} break
        set net $next
    }
    error "no scan flop found behind $port"
}
proc fall_latency {name} {
    set half [expr {[get_property [get_clocks core_clk] period] / 2.0}]
    expr {[get_property [get_pins [string map {[ \\[ ] \\]} $name]] arrival_max_fall] - $half}
}
set register_mean [mean_arrival [concat {*}[dict values $tap_registers]]]
set head_buffer BUFx2_ASAP7_75t_SL
set head_reach 35.0
foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} continue
    set head [scan_head $block [$bterm getName]]
    if {![string match SDFL* [[$head getMaster] getName]]} continue
    set clock_pin [pin_name [$head findITerm CLK]]
    set before [fall_latency $clock_pin]
    if {$before - $register_mean >= $head_reach} {
        puts [format "%s: head %s, latest falling edge %.1f ps, no buffer (mean %.1f ps)" \
            [$bterm getName] [$head getName] $before $register_mean]
        continue
    }
    insert_buffer -buffer_cell $head_buffer -load_pins [list $clock_pin] \
        -buffer_name scan_head_clock_buffer -net_name scan_head_clock
    estimate_parasitics -placement
    puts [format "%s: head %s, latest falling edge %.1f ps, %.1f ps behind its buffer (mean %.1f ps)" \
        [$bterm getName] [$head getName] $before [fall_latency $clock_pin] $register_mean]
}
detailed_placement
estimate_parasitics -placement

# GATED GROUPS
# The gates' taps are balanced as a whole, and behind them the groups of the
# single gates spread from 45 ps before the mean register arrival to 30 ps
# after it at SS, which nearly filled the 80 ps skew target alone. A group
# whose mean arrival stands more than 10 ps before the mean of all registers
# gets a delay buffer in front of its gate's clock pin, up to three.
set register_mean [mean_arrival [concat {*}[dict values $tap_registers]]]
set gate_delays 0
foreach iterm $gate_pins {
    if {$iterm eq $divider} continue
    set registers [registers_behind [[[$iterm getInst] findITerm GCLK] getNet]]
    if {![llength $registers]} continue
    for {set count 0} {$count < 3} {incr count} {
        if {$register_mean - [mean_arrival $registers] < 10.0} break
        insert_buffer -buffer_cell [$delay_master getName] -load_pins [list [pin_name $iterm]] \
            -buffer_name gate_delay_buffer -net_name gate_delay
        estimate_parasitics -placement
        incr gate_delays
    }
}
puts [format "gated groups: %d delay buffers, mean register arrival %.1f ps" $gate_delays $register_mean]
detailed_placement
estimate_parasitics -placement

proc report_spread {label names} {
    set arrivals [lmap name $names { arrival $name }]
    puts [format "clock arrival, %-24s %5d pins: %.1f to %.1f ps, mean %.1f ps" $label [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
set all_pins {}
foreach name [lsort [dict keys $taps]] {
    report_spread $name [dict get $tap_registers $name]
    lappend all_pins {*}[dict get $tap_registers $name]
}
set sram_pins [lmap entry $srams { pin_name [[lindex $entry 0] findITerm clk] }]
report_spread "SRAM" $sram_pins
report_spread "all" [concat $all_pins $sram_pins]

# TRUNK RULE
# The trunk is wide on M6 and M7 to keep its delay low across the core. The
# spacing table asks 0.072 um beside wires wider than 0.032 um, a little over
# twice the default spacing of these layers.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
assign_ndr -ndr clock_trunk -net clock_trunk
set_dont_touch [get_cells {clock_root clock_tap_*}]
set_dont_touch [get_nets clock_trunk]

# PORT BUDGETS
# The port delays count from the mean arrival of the tree, so the SDC is read
# again now that the tree stands.
set ::clock_tree_built 1
read_sdc_checked $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_tree {} {
    foreach corner {slow typical fast} {
        puts "CLOCK TREE AT $corner"
        report_clock_latency -scenes $corner
        report_clock_skew -scenes $corner
    }
    foreach corner {slow typical fast} {
        puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
}
report_tree

# TIMING REPAIR
# Setup and hold apart, and threshold voltages kept, for the reasons given
# in the routing and placement stages.
set_repair_policy
repair_setup_failing
repair_timing -hold -hold_margin 5
detailed_placement

# CHECKS
check_placement -verbose
check_constraints
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins $block

# REPORTS
estimate_parasitics -placement
report_tree
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(PNR_DIR)/4_cts.odb
write_def $::env(PNR_DIR)/4_cts.def
