source $::env(PLATFORM_DIR)/platform.tcl
source [file dirname [info script]]/checks.tcl
set start [clock seconds]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# DESIGN
define_corners slow typical fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach corner {slow typical fast} kit_corner {SS TT FF} {
    foreach liberty_file $liberty($kit_corner) { read_liberty -corner $corner $liberty_file }
}
read_db $::env(ECO_START_ODB)
source $rc_tcl
set db [ord::get_db]
set block [ord::get_db_block]

# PARASITICS
# One extraction serves all three corners, as in the release ECO.
proc read_extracted_wires {spef} {
    global rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    foreach corner {slow typical fast} { read_spef -corner $corner $spef }
}
read_extracted_wires $eco_dir/eco1_before.spef

# CONSTRAINTS
read_sdc_checked $::env(SDC)
worst_slack -max
set ::clock_tree_built 1
read_sdc_checked $::env(SDC)
set_propagated_clock [all_clocks]

proc report_figures {stage} {
    foreach corner {slow typical fast} {
        puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    puts [format "%s: %d slew, %d capacitance and %d fanout violations" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
}
report_figures before

# QUERIES
proc find_cell {name} {
    global block
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { error "cell $name not found" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc sinks_of {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    return $sinks
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {inst x y} {
    lassign [centre $inst] cx cy
    expr {abs($cx - $x) + abs($cy - $y)}
}

# An input is taken behind the buffers that carry it alone from its port,
# and an output ahead of the buffer that drives its port.
proc port_signal {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "port $name not found" }
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT"} {
        set driver [driver_of $net]
        while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
            set net [pin_net [$driver getInst] A]
            set driver [driver_of $net]
        }
        return $net
    }
    while 1 {
        set sinks [sinks_of $net]
        if {[llength $sinks] != 1 || ![is_buffer [[lindex $sinks 0] getInst]]} break
        set net [output_net [[lindex $sinks 0] getInst]]
    }
    return $net
}

# Every copy of a net through buffers and inverters, each with its polarity.
proc signal_copies {root} {
    set copies [list [list $root 0]]
    set queue $copies
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        foreach iterm [sinks_of $net] {
            set inst [$iterm getInst]
            if {![is_repeater $inst]} continue
            set out [output_net $inst]
            if {$out eq "NULL"} continue
            set flip [expr {[string match INV* [[$inst getMaster] getName]] ? !$inverted : $inverted}]
            lappend copies [list $out $flip]
            lappend queue [list $out $flip]
        }
    }
    return $copies
}

proc net_distance {net x y} {
    set best inf
    foreach iterm [$net getITerms] {
        set best [expr {min($best, [distance [$iterm getInst] $x $y])}]
    }
    return $best
}

proc nearest_copy {root inverted near} {
    lassign [centre $near] x y
    set best NULL
    set best_distance inf
    foreach item [signal_copies $root] {
        lassign $item net polarity
        if {$polarity != $inverted} continue
        set d [net_distance $net $x $y]
        if {$d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq "NULL"} { error "no copy of [$root getName] with polarity $inverted" }
    return $best
}

# Chains are traced from each scan_in port through buffers and inverters.
proc chain_lengths {} {
    global block
    set lengths {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set count 0
        while 1 {
            set frontier [list $net]
            set next NULL
            for {set depth 0} {$depth < 16 && $next eq "NULL" && [llength $frontier]} {incr depth} {
                set following {}
                foreach current $frontier {
                    foreach iterm [sinks_of $current] {
                        set inst [$iterm getInst]
                        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                            set next $inst
                        } elseif {[is_repeater $inst]} {
                            lappend following [output_net $inst]
                        }
                    }
                }
                set frontier $following
            }
            if {$next eq "NULL"} break
            incr count
            set net [pin_net $next QN]
        }
        lappend lengths $count
    }
    return $lengths
}

# EXISTING REGISTERS
set toggle [find_cell {u_regs.status_clear_toggle$_DFFE_PP_}]
set mask0 [find_cell {u_regs.status_clear_mask[0]$_DFFE_PP_}]
set mask1 [find_cell {u_regs.status_clear_mask[1]$_DFFE_PP_}]
set read_data4 [find_cell {u_regs.axi_rdata[4]$_DFFE_PP_}]
set clear_seen [find_cell {u_retry_buffer.clear_seen_q$_DFF_P_}]
set refused [find_cell {u_retry_buffer.refused$_DFFE_PP_}]
set replaying [find_cell {u_retry_buffer.replaying$_DFFE_PP_}]
set live19 [find_cell {u_final_vd.live[19]$_SDFF_PP0_}]
set replay19 [find_cell {u_final_vd.replay[19]$_SDFF_PP0_}]
set replay20 [find_cell {u_final_vd.replay[20]$_SDFF_PP0_}]
set core_reset6 [find_cell {u_clock_reset.core_rst_n[6]$_DFF_P_}]
set stream_reset [find_cell {u_clock_reset.stream_rst_n$_DFF_P_}]
set register_reset [find_cell {u_clock_reset.reg_rst_n$_DFF_P_}]

# SNAPSHOT
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}
proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set box [$wire getBBox]
    list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set chains_before [chain_lengths]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
set wires_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
    dict set wires_before [$net getName] [wire_shape $net]
}

# Setup and hold of each data pin at the slow and fast corners, in ps.
proc end_slacks {pin_name} {
    set pin [sta::find_pin $pin_name]
    set figures {}
    foreach corner {slow fast} {
        foreach check {max min} {
            set ends [find_timing_paths -to $pin -path_delay $check -corner $corner]
            lappend figures [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : "-"}]
        }
    }
    return $figures
}
proc pin_name {inst pin} { format %s/%s [$inst getName] $pin }

# The new flops go next to these registers, so the data pins of the flops
# around them are timed ahead of the change.
set slacks_before [dict create]
set anchors [list $mask1 $toggle $clear_seen $refused $replaying $live19 $replay19 $replay20 $stream_reset]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set near 0
    foreach anchor $anchors {
        lassign [centre $anchor] x y
        if {[distance $inst $x $y] < 15000} { set near 1 }
    }
    if {!$near && $inst ne $read_data4} continue
    foreach pin {D SI} {
        dict set slacks_before [pin_name $inst $pin] [end_slacks [pin_name $inst $pin]]
    }
}
puts "timed [dict size $slacks_before] data pins ahead of the change"

# ROUTING SESSION
source $route_tcl
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -start_incremental

# NEW CELLS
set new_cells {}
proc add_cell {name master connections} {
    global block db new_cells
    set library_cell [$db findMaster $master]
    if {$library_cell eq "NULL"} { error "cell $master not found" }
    set inst [odb::dbInst_create $block $library_cell $name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    lappend new_cells $inst
    return $inst
}

proc gate {name master inputs} {
    global block
    set net [odb::dbNet_create $block $name]
    add_cell ${name}_gate $master [concat $inputs [list Y $net]]
    return $net
}

proc scan_flop {name output} {
    global block
    set inst [add_cell [string map {[ \\[ ] \\]} $name] SDFHx1_ASAP7_75t_L {}]
    [$inst findITerm QN] connect [odb::dbNet_create $block $output]
    return $inst
}

# A patch gate goes ahead of the buffers that carry the next state alone to
# the D pin, so that they still drive the long wires.
proc patch_next_state {flop name master inputs} {
    global block
    set load [$flop findITerm D]
    while 1 {
        set driver [driver_of [$load getNet]]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [llength [sinks_of [$load getNet]]] != 1} break
        set load [[$driver getInst] findITerm A]
    }
    set old [$load getNet]
    set net [odb::dbNet_create $block $name]
    $load disconnect
    $load connect $net
    add_cell ${name}_gate $master [concat [list A $old] $inputs [list Y $net]]
}

set mask2 [scan_flop {u_regs.status_clear_mask[2]$_DFFE_PP_} eco1_status_clear_mask2_n]
set cut [scan_flop {u_retry_buffer.cut$_DFFE_PP_} eco1_cut_n]
set open_count {}
for {set bit 0} {$bit < 3} {incr bit} {
    lappend open_count [scan_flop "u_retry_buffer.replays_open_q\[$bit\]\$_DFF_P_" eco1_replays_open${bit}_n]
}
set open_n [lmap flop $open_count { pin_net $flop QN }]

# STATUS WRITE
# A write to STATUS with bit 4 alone set among bits 4:2 is a clear only under
# the new decode. Then bits 3:2 are 0, so toggle and mask[1:0] are patched
# with that one term rather than rebuilt.
set register_reset_high [nearest_copy [pin_net $register_reset QN] 1 $mask1]
set data2 [port_signal {axi_wdata[2]}]
set data3 [port_signal {axi_wdata[3]}]
set data4 [port_signal {axi_wdata[4]}]

proc address_bus {port} {
    lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} { port_signal "$port\[$bit\]" }
}

# Bits 11:2 of the address equal 2, the STATUS word.
proc status_address {prefix bits} {
    set zero_low [gate ${prefix}_zero_low NOR3x1_ASAP7_75t_R [list A [lindex $bits 2] B [lindex $bits 4] C [lindex $bits 5]]]
    set zero_mid [gate ${prefix}_zero_mid NOR3x1_ASAP7_75t_R [list A [lindex $bits 6] B [lindex $bits 7] C [lindex $bits 8]]]
    set zero_high [gate ${prefix}_zero_high NOR3x1_ASAP7_75t_R [list A [lindex $bits 9] B [lindex $bits 10] C [lindex $bits 11]]]
    gate ${prefix}_status_address AND4x1_ASAP7_75t_R [list A [lindex $bits 3] B $zero_low C $zero_mid D $zero_high]
}

set write_ready [port_signal axi_awready]
set write_hit [status_address eco1_write [address_bus axi_awaddr]]
set write_fire [gate eco1_write_fire_low_byte AND4x1_ASAP7_75t_R \
    [list A $write_ready B [port_signal axi_awvalid] C [port_signal axi_wvalid] D [port_signal {axi_wstrb[0]}]]]
set status_write [gate eco1_status_write AND2x2_ASAP7_75t_R [list A $write_hit B $write_fire]]
set low_bits_clear [gate eco1_clear_low_bits_zero NOR2x1_ASAP7_75t_R [list A $data2 B $data3]]
set extra_clear [gate eco1_clear_extra AND4x1_ASAP7_75t_R \
    [list A $status_write B $data4 C $low_bits_clear D $register_reset_high]]
set extra_clear_n [gate eco1_clear_extra_n INVx1_ASAP7_75t_R [list A $extra_clear]]

patch_next_state $toggle eco1_status_clear_toggle_next XOR2x2_ASAP7_75t_L [list B $extra_clear]
patch_next_state $mask0 eco1_status_clear_mask0_next AND2x2_ASAP7_75t_R [list B $extra_clear_n]
patch_next_state $mask1 eco1_status_clear_mask1_next AND2x2_ASAP7_75t_R [list B $extra_clear_n]

set clear_bits [gate eco1_clear_bits_any OR3x1_ASAP7_75t_R [list A $data2 B $data3 C $data4]]
set clear_write [gate eco1_clear_write AND2x2_ASAP7_75t_R [list A $status_write B $clear_bits]]
set mask2_keep [gate eco1_status_clear_mask2_keep NOR2x1_ASAP7_75t_R \
    [list A $clear_write B [pin_net $mask2 QN]]]
set mask2_next [gate eco1_status_clear_mask2_next AO32x1_ASAP7_75t_R \
    [list A1 $status_write A2 $data4 A3 $register_reset_high B1 $register_reset_high B2 $mask2_keep]]
[$mask2 findITerm D] connect $mask2_next

# STATUS READ
set read_hit [status_address eco1_read [address_bus axi_araddr]]
set cut_high [gate eco1_cut_q INVx1_ASAP7_75t_R [list A [pin_net $cut QN]]]
set read_cut [gate eco1_read_cut AND4x1_ASAP7_75t_R \
    [list A $read_hit B [port_signal axi_arready] C [port_signal axi_arvalid] D $cut_high]]
patch_next_state $read_data4 eco1_read_data4_next OR2x2_ASAP7_75t_R [list B $read_cut]

# REPLAYS IN FLIGHT
# The D pin of REPLAYING holds the accept term wherever the flop is low.
set core_reset_low [nearest_copy [pin_net $core_reset6 QN] 0 $replaying]
set accept [gate eco1_replay_accept AND2x2_ASAP7_75t_R \
    [list A [pin_net $replaying QN] B [pin_net $replaying D]]]
set last_pair [gate eco1_replay_last_pair NOR2x1_ASAP7_75t_R \
    [list A [nearest_copy [pin_net $stream_reset QN] 0 $replay20] B [pin_net $replay20 QN]]]
set last [gate eco1_replay_last AND3x2_ASAP7_75t_R \
    [list A $last_pair B [pin_net $live19 QN] C [pin_net $replay19 QN]]]

set step [gate eco1_open_step XOR2x2_ASAP7_75t_L [list A $accept B $last]]
set carry0 [gate eco1_open_carry0 XOR2x2_ASAP7_75t_L [list A [lindex $open_n 0] B $accept]]
set carry1 [gate eco1_open_carry1 XOR2x2_ASAP7_75t_L [list A [lindex $open_n 1] B $accept]]
set flip1 [gate eco1_open_flip1 AND2x2_ASAP7_75t_R [list A $step B $carry0]]
set flip2 [gate eco1_open_flip2 AND3x1_ASAP7_75t_R [list A $step B $carry0 C $carry1]]
foreach bit {0 1 2} flip [list $step $flip1 $flip2] {
    set held [gate eco1_open_hold$bit XOR2x2_ASAP7_75t_L [list A [lindex $open_n $bit] B $flip]]
    set next [gate eco1_open_next$bit NOR2x1_ASAP7_75t_R [list A $core_reset_low B $held]]
    [[lindex $open_count $bit] findITerm D] connect $next
}

# CUT
set register_reset_core [nearest_copy [pin_net $register_reset QN] 1 $refused]
set in_flight [gate eco1_replay_in_flight NAND3x1_ASAP7_75t_R \
    [list A [lindex $open_n 0] B [lindex $open_n 1] C [lindex $open_n 2]]]
set clear_idle [gate eco1_clear_idle XNOR2x2_ASAP7_75t_L \
    [list A [pin_net $toggle QN] B [pin_net $clear_seen QN]]]
set cut_clear [gate eco1_cut_clear NOR2x1_ASAP7_75t_R [list A $clear_idle B [pin_net $mask2 QN]]]
set cut_keep [gate eco1_cut_keep NOR2x1_ASAP7_75t_R [list A [pin_net $cut QN] B $cut_clear]]
set cut_next [gate eco1_cut_next AO32x1_ASAP7_75t_R \
    [list A1 $core_reset_low A2 $in_flight A3 $register_reset_core B1 $register_reset_core B2 $cut_keep]]
[$cut findITerm D] connect $cut_next
puts "eco: [llength $new_cells] cells built, register reset from [$register_reset_high getName] and\
    [$register_reset_core getName], core reset from [$core_reset_low getName], awready from\
    [$write_ready getName], the D pin of REPLAYING on [[pin_net $replaying D] getName]"

# PLACEMENT
# Each cell goes to the median of the pins that it connects, taken over a
# few rounds since new cells pull on each other. It then takes the nearest
# free sites of a row, where only fillers stand.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set rows [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
set taken [dict create]
set fillers [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set filler [string equal [[$inst getMaster] getType] CORE_SPACER]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        if {$filler} {
            dict lappend fillers $y [list [$box xMin] [$box xMax] $inst]
        } else {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}

proc median {values} {
    set values [lsort -real $values]
    set middle [expr {[llength $values] / 2}]
    if {[llength $values] % 2} { return [lindex $values $middle] }
    expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2}
}

proc targets {cells anchors} {
    set placed [dict create]
    dict for {inst anchor} $anchors { dict set placed $inst [centre $anchor] }
    foreach round {0 1 2 3 4 5} {
        foreach inst $cells {
            if {[dict exists $anchors $inst]} continue
            set estimate [expr {[dict exists $placed $inst] ? [dict get $placed $inst] : ""}]
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                set points {}
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} continue
                    if {[lsearch -exact $cells $other_inst] >= 0} {
                        if {[dict exists $placed $other_inst]} { lappend points [dict get $placed $other_inst] }
                    } else {
                        lappend points [centre $other_inst]
                    }
                }
                if {![llength $points]} continue
                # An existing net is reached at its nearest pin.
                if {$estimate ne "" && [llength $points] > 1} {
                    lassign $estimate ex ey
                    set best [lindex $points 0]
                    foreach point $points {
                        lassign $point px py
                        lassign $best bx by
                        if {abs($px - $ex) + abs($py - $ey) < abs($bx - $ex) + abs($by - $ey)} { set best $point }
                    }
                    set points [list $best]
                }
                foreach point $points {
                    lappend xs [lindex $point 0]
                    lappend ys [lindex $point 1]
                }
            }
            if {[llength $xs]} { dict set placed $inst [list [median $xs] [median $ys]] }
        }
    }
    return $placed
}

set fillers_removed {}
# A site of fill is kept on both sides where the rows allow, so that the
# pins of the neighbours keep their ways in.
proc free_spot {width x y margin} {
    global rows taken site_width row_height
    set best {}
    set best_cost inf
    foreach row_y [dict keys $rows] {
        set dy [expr {abs($row_y + $row_height / 2 - $y)}]
        if {$dy > 40 * $row_height || $dy >= $best_cost} continue
        set blocked {}
        foreach interval [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
            lassign $interval busy_start busy_end
            lappend blocked [list [expr {$busy_start - $margin}] [expr {$busy_end + $margin}]]
        }
        set blocked [lsort -integer -index 0 $blocked]
        foreach segment [dict get $rows $row_y] {
            lassign $segment row_x0 row_x1 orient
            set free_start $row_x0
            foreach interval [concat $blocked [list [list $row_x1 $row_x1]]] {
                lassign $interval busy_start busy_end
                set gap_end [expr {min($busy_start, $row_x1)}]
                if {$gap_end - $free_start >= $width} {
                    set want [expr {$x - $width / 2}]
                    set want [expr {$row_x0 + round(double($want - $row_x0) / $site_width) * $site_width}]
                    set cell_x [expr {max($free_start, min($want, $gap_end - $width))}]
                    set cost [expr {abs($cell_x + $width / 2 - $x) + $dy}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $cell_x $row_y $orient]
                    }
                }
                set free_start [expr {max($free_start, $busy_end)}]
                if {$free_start >= $row_x1} break
            }
        }
    }
    return $best
}

proc place_near {inst x y} {
    global fillers fillers_removed taken site_width
    set width [[$inst getMaster] getWidth]
    set best [free_spot $width $x $y $site_width]
    if {![llength $best]} { set best [free_spot $width $x $y 0] }
    if {![llength $best]} { error "no free sites near [$inst getName]" }
    lassign $best cell_x row_y orient
    set cell_end [expr {$cell_x + $width}]
    set kept {}
    foreach filler [expr {[dict exists $fillers $row_y] ? [dict get $fillers $row_y] : {}}] {
        lassign $filler filler_start filler_end filler_inst
        if {$filler_start < $cell_end && $filler_end > $cell_x} {
            lappend fillers_removed [list [$filler_inst getName] [[$filler_inst getMaster] getName]]
            odb::dbInst_destroy $filler_inst
        } else {
            lappend kept $filler
        }
    }
    dict set fillers $row_y $kept
    dict lappend taken $row_y [list $cell_x $cell_end]
    $inst setOrient $orient
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus PLACED
    return [list $cell_x $row_y]
}

proc place_cells {cells {anchors {}}} {
    set goals [targets $cells $anchors]
    foreach inst $cells {
        lassign [dict get $goals $inst] x y
        lassign [place_near $inst $x $y] cell_x cell_y
        puts [format "placed %-42s %-22s at %8.3f %8.3f (goal %8.3f %8.3f)" [$inst getName] \
            [[$inst getMaster] getName] [expr {$cell_x / 1000.0}] [expr {$cell_y / 1000.0}] \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
}
# The counter sits beside REPLAYING, whose next state it reads, rather
# than halfway to the output registers.
set anchors [dict create]
foreach inst $new_cells {
    if {[regexp {^(eco1_open_|eco1_replay_accept|eco1_replay_in_flight|u_retry_buffer\.replays_open)} [$inst getName]]} {
        dict set anchors $inst $replaying
    }
}
place_cells $new_cells $anchors

# SCAN AND CLOCK
# Each new flop goes into a chain just ahead of its nearest rising-edge
# flop, which is never the first of its chain, so falling-edge flops still
# lead every chain. It takes that flop's scan enable net.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_cells $inst] < 0} {
        lappend scan_flops $inst
    }
}
set chain_neighbours [dict create]
foreach flop [concat [list $mask2 $cut] $open_count] {
    lassign [centre $flop] x y
    set neighbour NULL
    set best inf
    foreach other $scan_flops {
        set d [distance $other $x $y]
        if {$d < $best && ![llength [[pin_net $other SI] getBTerms]]} {
            set neighbour $other
            set best $d
        }
    }
    set scan_input [$neighbour findITerm SI]
    set previous [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect [pin_net $flop QN]
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect [pin_net $neighbour SE]
    dict set chain_neighbours $flop $neighbour
    puts [format "scan: %s ahead of %s (%.2f um)" [$flop getName] [$neighbour getName] [expr {$best / 1000.0}]]
}

[$mask2 findITerm CLK] connect [pin_net $mask1 CLK]
foreach flop [concat [list $cut] $open_count] {
    lassign [centre $flop] x y
    set source [expr {[distance $refused $x $y] <= [distance $replaying $x $y] ? $refused : $replaying}]
    [$flop findITerm CLK] connect [pin_net $source CLK]
    puts "clock: [$flop getName] on [[pin_net $source CLK] getName] of [$source getName]"
}

# LEGALIZATION
# Only the new cells may move, so every other cell is locked meanwhile.
proc legalize {movable} {
    global block
    set held {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $movable $inst] >= 0} continue
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
    set before [lmap inst $movable { $inst getLocation }]
    detailed_placement
    foreach item $held {
        lassign $item inst status
        $inst setPlacementStatus $status
    }
    set moved 0
    foreach inst $movable location $before {
        if {[$inst getLocation] ne $location} { incr moved }
    }
    puts "legalization: $moved of [llength $movable] new cells moved"
}
legalize $new_cells

# INCREMENTAL ROUTE
# Only the nets whose pins changed lose their wires.
set pins_reference $pins_before
set nets_rerouted [dict create]
set drc_report $eco_dir/eco1_drc.rpt
proc route_changes {} {
    global block pins_reference nets_rerouted drc_report eco_dir
    set touched {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $pins_reference $name] && [dict get $pins_reference $name] eq [net_pins $net]} continue
        lappend touched $net
        if {![dict exists $nets_rerouted $name]} {
            dict set nets_rerouted $name [expr {[dict exists $pins_reference $name] ? "pins changed" : "new"}]
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "route: [llength $touched] nets to route"
    set congestion_report $eco_dir/eco1_congestion.rpt
    file delete $congestion_report
    global_route -end_incremental -congestion_report_file $congestion_report
    file delete $drc_report
    detailed_route -output_drc $drc_report -verbose 1
    set markers 0
    if {[file exists $drc_report]} {
        set file [open $drc_report]
        set markers [regexp -all -line {^\s*violation type:} [read $file]]
        close $file
    }
    puts "detailed route: $markers DRC markers"
    set pins_reference [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} { dict set pins_reference [$net getName] [net_pins $net] }
    }
    return $markers
}
set markers [route_changes]
read_extracted_wires $eco_dir/eco1_routed.spef

# TOUCHED ENDS
# The data pins of the new flops, of the patched flops and of every flop on
# a rerouted net.
proc touched_ends {} {
    global new_cells nets_rerouted block toggle mask0 mask1 read_data4
    set ends {}
    foreach inst [concat $new_cells [list $toggle $mask0 $mask1 $read_data4]] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend ends [pin_name $inst D] [pin_name $inst SI]
        }
    }
    foreach name [dict keys $nets_rerouted] {
        foreach iterm [[$block findNet $name] getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* [[$inst getMaster] getName]] && $pin in {D SI}} {
                lappend ends [pin_name $inst $pin]
            }
        }
    }
    lsort -unique $ends
}

# HOLD
# Ends under 12 ps of hold at either corner get a delay cell at the pin,
# the margin that the flow repairs to.
set hold_margin 12.0
set hold_cells {}
for {set round 0} {$round < 3} {incr round} {
    set short {}
    foreach end [touched_ends] {
        lassign [end_slacks $end] slow_setup slow_hold fast_setup fast_hold
        set worst [expr {min($slow_hold eq "-" ? inf : $slow_hold, $fast_hold eq "-" ? inf : $fast_hold)}]
        if {$worst < $hold_margin} { lappend short [list $end $worst] }
    }
    if {![llength $short]} break
    global_route -start_incremental
    set added {}
    foreach item $short {
        lassign $item end worst
        set missing [expr {$hold_margin - $worst}]
        set delay_cell [expr {$missing < 10 ? "HB1xp67" : $missing < 16 ? "HB2xp67" : $missing < 23 ? "HB3xp67" : "HB4xp67"}]
        set known [lmap inst [$block getInsts] { $inst getName }]
        set held [lmap inst [$block getInsts] { list $inst [$inst getPlacementStatus] }]
        foreach item $held { [lindex $item 0] setPlacementStatus LOCKED }
        insert_buffer -buffer_cell ${delay_cell}_ASAP7_75t_R -load_pins [sta::find_pin $end] \
            -buffer_name eco1_hold -net_name eco1_hold_net
        foreach item $held { [lindex $item 0] setPlacementStatus [lindex $item 1] }
        foreach inst [$block getInsts] {
            if {[string match eco1_hold* [$inst getName]] && [lsearch -exact $known [$inst getName]] < 0} {
                lappend added $inst
                lappend new_cells $inst
                puts [format "hold: %s at %.1f ps gets %s" $end $worst [$inst getName]]
            }
        }
    }
    lappend hold_cells {*}$added
    place_cells $added
    legalize $added
    set markers [route_changes]
    read_extracted_wires $eco_dir/eco1_routed.spef
}
read_sdc_checked $::env(SDC)
set_propagated_clock [all_clocks]
report_figures after

# FILL
set fill_start [llength [$block getInsts]]
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
filler_placement -prefix eco1_FILLER_ {FILLER*}
global_connect
check_placement -verbose
check_supply_pins $block

write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def

# REPORTS
set cells_added [dict create]
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        dict incr cells_added [[$inst getMaster] getName]
    } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
        lappend moved $name
    }
}
set file [open $eco_dir/eco1_cells_added.rpt w]
set total 0
foreach master [lsort [dict keys $cells_added]] {
    puts $file [format "%-28s %6d" $master [dict get $cells_added $master]]
    incr total [dict get $cells_added $master]
}
puts $file [format "%-28s %6d" total $total]
close $file

set file [open $eco_dir/eco1_fillers_removed.rpt w]
foreach item $fillers_removed { puts $file [join $item " "] }
close $file

set rerouted_elsewhere {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $nets_rerouted $name] || ![dict exists $wires_before $name]} continue
    if {[dict get $wires_before $name] ne [wire_shape $net]} { lappend rerouted_elsewhere $name }
}
set file [open $eco_dir/eco1_nets_rerouted.rpt w]
foreach name [lsort [dict keys $nets_rerouted]] { puts $file "$name [dict get $nets_rerouted $name]" }
foreach name [lsort $rerouted_elsewhere] { puts $file "$name wires moved by the router" }
close $file

set file [open $eco_dir/eco1_scan_chains.rpt w]
foreach chain {0 1 2 3 4 5 6 7} before $chains_before after [chain_lengths] {
    puts $file "chain $chain: $before flops before, $after after"
}
dict for {flop neighbour} $chain_neighbours { puts $file "[$flop getName] ahead of [$neighbour getName]" }
close $file

set file [open $eco_dir/eco1_timing.rpt w]
puts $file [format "%-58s %-31s   %s" "" "before (ps)" "after (ps)"]
puts $file [format "%-58s %7s %7s %7s %7s   %7s %7s %7s %7s" "data pin" \
    "SS max" "SS min" "FF max" "FF min" "SS max" "SS min" "FF max" "FF min"]
foreach end [touched_ends] {
    set before [expr {[dict exists $slacks_before $end] ? [dict get $slacks_before $end] : {- - - -}}]
    set after [end_slacks $end]
    puts $file [format "%-58s %7s %7s %7s %7s   %7s %7s %7s %7s" $end \
        {*}[lmap value $before { expr {$value eq "-" ? "-" : [format %.1f $value]} }] \
        {*}[lmap value $after { expr {$value eq "-" ? "-" : [format %.1f $value]} }]]
}
close $file

set file [open $eco_dir/eco1_summary.rpt w]
puts $file "cells added: $total ([llength $hold_cells] hold cells, [expr {[llength [$block getInsts]] - $fill_start}] refill fillers)"
puts $file "fillers removed: [llength $fillers_removed]"
puts $file "existing cells moved or resized: [llength $moved]"
puts $file "nets rerouted: [dict size $nets_rerouted], other nets with moved wires: [llength $rerouted_elsewhere]"
puts $file "router DRC markers: $markers"
close $file
puts [format "eco1: %d cells added, %d fillers removed, %d nets rerouted, %d other nets moved, %d DRC markers, %d s" \
    $total [llength $fillers_removed] [dict size $nets_rerouted] [llength $rerouted_elsewhere] $markers \
    [expr {[clock seconds] - $start}]]
if {[llength $moved]} { error "existing cells moved or resized: [join [lrange $moved 0 9] {, }]" }
if {$markers} { error "$markers DRC markers after detailed routing, listed in $drc_report" }
