source $::env(PLATFORM_DIR)/platform.tcl
source [file dirname [info script]]/checks.tcl
source $::env(PNR_HOOKS)

# DESIGN
define_corners slow typical fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach corner {slow typical fast} kit_corner {SS TT FF} {
    foreach liberty_file $liberty($kit_corner) { read_liberty -corner $corner $liberty_file }
}
read_db $::env(PNR_DIR)/4_cts.odb
source $rc_tcl

# The timer prints its library warnings when it first times the design, so
# that is done once with ideal clocks before the port budgets are taken from
# the tree.
read_sdc_checked $::env(SDC)
worst_slack -max
set ::clock_tree_built 1
read_sdc_checked $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

proc report_timing_summary {stage} {
    foreach corner {slow typical fast} {
        puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
}

# LAYERS
# Signals use M2 to M7. Clock nets above the last buffer level, the trunk
# among them, keep to M6 and M7.
source $route_tcl
set_routing_layers -signal M2-M7 -clock M6-M7

# GLOBAL ROUTE
# Without -allow_congestion the router stops the stage if any gcell edge is
# over its full capacity. Edges over the capacity that the layer adjustment
# leaves are listed in the congestion report and counted here.
proc congested_edges {report} {
    if {![file exists $report]} { return 0 }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
set congestion_report $::env(PNR_DIR)/5_route_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report
puts "global route: overflow 0, [congested_edges $congestion_report] gcell edges over the adjusted capacity"
estimate_parasitics -global_routing
report_timing_summary "global route"

# REPAIR ON GLOBAL ROUTES
# Hold is repaired to 12 ps. With 5 ps, every one of the 223 ends under
# 10 ps at FF in sign-off was a scan input between neighbouring flops of a
# chain, at +6.0 ps, where a hold buffer on the shift path costs nothing in
# functional timing. No functional end was under 10 ps.
# Setup and hold are repaired apart. Given together, the repair sized every
# cell for slack and area as soon as hold ends failed, and 21,000 threshold
# swaps on paths that met took the deep paths down to the worst slack. Setup
# repair here changes only the cells of failing paths.
set_repair_policy
repair_design
repair_setup_failing
repair_timing -hold -hold_margin 12
global_route -start_incremental
detailed_placement
set congestion_report $::env(PNR_DIR)/5_route_congestion_repair.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
puts "global route after repair: overflow 0, [congested_edges $congestion_report] gcell edges over the adjusted capacity"
estimate_parasitics -global_routing
report_timing_summary "global route, repaired"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Detailed routing starts only on timing that is nearly met, since the
# estimate after global routing is within a few picoseconds of extraction.
set setup_floor -20.0
set hold_floor -5.0
set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
if {$setup_worst < $setup_floor || $hold_worst < $hold_floor} {
    write_db $::env(PNR_DIR)/5_global_route.odb
    error [format "timing after global routing: setup %.1f ps, hold %.1f ps" $setup_worst $hold_worst]
}

# ANTENNAS
# The technology LEF of the kit has no antenna rules, which is checked here
# rather than assumed.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} { incr antenna_rules }
}
if {$antenna_rules} {
    error "antenna rules found on $antenna_rules layers: add a repair step with the kit's diode"
}
puts "antenna rules: none in the technology LEF"

# DETAILED ROUTE
set drc_report $::env(PNR_DIR)/5_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set markers 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "detailed route: $markers DRC markers"

# The DEF is written ahead of extraction, which drops the router's patches.
write_db $::env(PNR_DIR)/5_route.odb
write_def $::env(PNR_DIR)/5_route.def

# REPORTS
extract_routed_parasitics $rcx_rules
report_timing_summary "routed"
foreach corner {slow typical fast} {
    puts "CLOCK TREE AT $corner"
    report_clock_latency -scenes $corner
}
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
if {$markers} {
    error "$markers DRC markers after detailed routing, listed in $drc_report"
}
