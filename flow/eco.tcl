source $::env(PLATFORM_DIR)/platform.tcl
source [file dirname [info script]]/checks.tcl
source $::env(PNR_HOOKS)
set start [clock seconds]

# DESIGN
define_corners slow typical fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach corner {slow typical fast} kit_corner {SS TT FF} {
    foreach liberty_file $liberty($kit_corner) { read_liberty -corner $corner $liberty_file }
}
read_db $::env(PNR_DIR)/5_route.odb
source $rc_tcl
set block [ord::get_db_block]

# PARASITICS
# The extraction rules hold a single model, so one extraction is read for
# all three corners.
proc read_extracted_wires {spef} {
    global rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    foreach corner {slow typical fast} { read_spef -corner $corner $spef }
}
read_extracted_wires $::env(PNR_DIR)/5_eco_before.spef

# CONSTRAINTS
# As in routing, the SDC is read once with ideal clocks and again once the
# timer has seen the tree, here with the extracted wires in place.
read_sdc_checked $::env(SDC)
worst_slack -max
set ::clock_tree_built 1
read_sdc_checked $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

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

# Each cell by master, location and orientation, and each net by its pins.
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }
set pins_before [dict create]
foreach net [$block getNets] { dict set pins_before [$net getName] [net_pins $net] }

# REPAIR
# Hold is repaired to 12 ps, so that sign-off keeps 10 ps at FF. Routing
# repairs to 12 ps on its estimate, and sign-off then read six scan hops
# between 8.6 and 10 ps at FF, 1.6 ps below this stage's extraction of the
# same layout.
set hold_margin 12.0
set design_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set setup_faults [expr {[worst_slack -max] < 0}]
set hold_faults [expr {[worst_slack -min] < $hold_margin}]

source $route_tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_repair_policy
if {$design_faults || $setup_faults || $hold_faults} {
    global_route -start_incremental
    if {$design_faults} { repair_design }

    # One call can leave aside a few ends that miss by far more than the
    # rest, so setup repair is run again while it gains.
    for {set round 0} {$round < 3 && [worst_slack -max] < 0} {incr round} {
        set worst [worst_slack -max]
        repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
        if {[worst_slack -max] <= $worst} break
    }
    # Only ends under the margin are padded. A repair that also kept slack
    # in hand at ends that met put 1,485 buffers on 62 failing ends where 76
    # serve.
    if {[worst_slack -min] < $hold_margin} { repair_hold_failing $hold_margin }
    report_figures repaired

    # Only new and resized cells may move, so every other one is locked
    # for the legalization.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [dict get $cells_before $name] eq [cell_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# CHANGES
# A cell swapped for another of the same outline and pins, such as a
# threshold voltage swap, keeps its wires.
proc footprint {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [$mterm getName] [$box getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    return $shapes
}
set db [ord::get_db]
set inserted 0
set resized 0
set swapped 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $cells_before $name]} {
        incr inserted
    } elseif {[dict get $cells_before $name] eq [cell_state $inst]} {
        continue
    } elseif {[lindex [dict get $cells_before $name] 0] ne [$master getName]} {
        incr resized
        set old_state [dict get $cells_before $name]
        set old_master [$db findMaster [lindex $old_state 0]]
        if {[lrange $old_state 1 end] eq [lrange [cell_state $inst] 1 end]
            && [footprint $old_master] eq [footprint $master]} {
            incr swapped
            continue
        }
    } else {
        incr moved
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
set removed [expr {[dict size $cells_before] + $inserted - [llength [$block getInsts]]}]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set changed [expr {$inserted + $resized + $moved + $removed}]

set drc_report $::env(PNR_DIR)/5_eco_drc.rpt
file delete $drc_report
set markers 0
if {!$changed} {
    if {$design_faults || $setup_faults || $hold_faults} {
        puts "eco: the repair changed no cell"
    } else {
        puts "eco: nothing to repair"
    }

    # The copies get the present time, since make compares it with the
    # stage's stamp.
    foreach suffix {odb def} {
        set copy $::env(PNR_DIR)/5_eco.$suffix
        file copy -force $::env(PNR_DIR)/5_route.$suffix $copy
        file mtime $copy [clock seconds]
    }
} else {
    # INCREMENTAL ROUTE
    # The wires of every touched net are taken out, so that the router
    # draws them afresh from the new guides.
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set congestion_report $::env(PNR_DIR)/5_eco_congestion.rpt
    file delete $congestion_report
    global_route -end_incremental -congestion_report_file $congestion_report
    detailed_route -output_drc $drc_report -verbose 1
    if {[file exists $drc_report]} {
        set file [open $drc_report]
        set markers [regexp -all -line {^\s*violation type:} [read $file]]
        close $file
    }
    puts "detailed route: $markers DRC markers"

    write_db $::env(PNR_DIR)/5_eco.odb
    write_def $::env(PNR_DIR)/5_eco.def

    # REPORTS
    read_extracted_wires $::env(PNR_DIR)/5_eco_after.spef
    read_sdc_checked $::env(SDC)
    set_propagated_clock [all_clocks]
    report_figures after
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
}
puts [format "eco: %d cells inserted, %d resized (%d in place), %d moved, %d removed, %d nets rerouted, %d s" \
    $inserted $resized $swapped $moved $removed [expr {$changed ? [dict size $touched] : 0}] \
    [expr {[clock seconds] - $start}]]
if {$markers} {
    error "$markers DRC markers after detailed routing, listed in $drc_report"
}
