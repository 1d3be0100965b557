source $::env(PLATFORM_DIR)/platform.tcl
source [file dirname [info script]]/checks.tcl

# One corner is loaded a session. With several, the timer gives the fast
# model the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach liberty_file $liberty($corner) { read_liberty $liberty_file }
read_db $::env(HANDOFF_ODB)

# PARASITICS
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The SDC has no driving cells on the inputs, since the model would count
# the driver's delay into every arc from an input, the clock port included.
# It is read once with ideal clocks, so that the library warnings of the
# first timing come before the port budgets are taken from the tree.
read_sdc_checked $::env(HANDOFF_SDC)
worst_slack -max
set ::clock_tree_built 1
read_sdc_checked $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
check_constraints

# TIMING MODEL
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(HANDOFF_LIBERTY)
