source $::env(PLATFORM_DIR)/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach liberty_file $liberty($::env(HANDOFF_CORNER)) { read_liberty $liberty_file }
read_db $::env(HANDOFF_ODB)

# PARASITICS
# The kit has one set of extraction rules, so every corner's file comes from
# the same tables.
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(HANDOFF_SPEF)
