source $::env(PLATFORM_DIR)/platform.tcl
source [file dirname [info script]]/checks.tcl
source $::env(PNR_HOOKS)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach liberty_file $liberty(SS) { read_liberty $liberty_file }
read_db $::env(PNR_DIR)/3_pdn.odb
read_sdc_checked $::env(SDC)
source $rc_tcl
source $route_tcl

# Repair may only add cells that the synthesis could use, and no scan or
# clock-gate cells of its own.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# SIZING
# Repairs keep the threshold voltage that synthesis gave each cell. Free to
# change it, the repair here sized every cell for slack and area together and
# swapped 33,000 of them to a slower flavour on paths that met, which took the
# SLVT share from 20% to 5% and the add-compare-select recursions from 115 to
# 32 ps at 1.076 ns by the placement's estimate. The outline is frozen and the
# core has room, so area is also priced low against period.
set_repair_policy

set density 0.60

# GLOBAL PLACEMENT
# Timing-driven placement weights nets but leaves the netlist to the repair
# below, which then starts from the cells that synthesis chose.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $density

# SCAN CHAINS
# Chains are stitched by location once the flops have their places, so their
# wires stay short; the scan paths only run in shift mode at 10 ns.
source [file dirname [info script]]/scan_stitch.tcl
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# LEGALIZATION
detailed_placement

# CHECKS
# Placement legality covers the macros, and the constraint and supply checks
# see the repair buffers and the stitched chains.
check_placement -verbose
check_constraints
check_power_grid -net VDD
check_power_grid -net VSS
check_supply_pins [ord::get_db_block]

# TIMING REPAIR
# The add-compare-select loops of both detectors lose 100 to 130 ps to the
# placed wires, so the worst paths are sized and buffered here, before the
# clock tree, from the placement's wire estimate.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max

write_db $::env(PNR_DIR)/3_place.odb
write_def $::env(PNR_DIR)/3_place.def
