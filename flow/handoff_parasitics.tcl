source $::env(PLATFORM_DIR)/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(HANDOFF_DEF)

# PARASITICS
# OpenRCX on the routed DEF with the kit's own extraction rules, which is the
# extraction that sign-off times, so the chip reads the block's signed-off
# parasitics. The stack's cut rules gave about 4% more capacitance on the same
# wires. The kit has one set of rules, so every corner's file is the same.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
