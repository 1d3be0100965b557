# REPAIR POLICY
# laypnr's repair keeps each cell's threshold voltage with -keep_sizing_vt,
# and -area_per_period 20 prices area low against period. Both are its own
# options of set_opt_config.
proc set_repair_policy {} {
    set_opt_config -keep_sizing_vt 1 -area_per_period 20
}

# FAILING PATHS ONLY
# -few_cells limits setup repair to the cells of failing paths, and
# -hold_missed_only limits hold repair to the ends under the margin.
# Neither option is OpenROAD's.
proc repair_setup_failing {} {
    repair_timing -setup -few_cells
}

proc repair_hold_failing {margin} {
    repair_timing -hold -hold_missed_only -hold_margin $margin
}

# ROUTED PARASITICS
# -for_timing is laypnr's own: it extracts for the timer only, without
# writing the wires' parasitics into the database.
proc extract_routed_parasitics {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}
