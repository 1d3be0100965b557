source $::env(PLATFORM_DIR)/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(HANDOFF_DEF)

# PARASITICS
# OpenRCX on the routed DEF with the stack's seven-level rules, which is the
# extraction that sign-off times, so the chip reads the block's signed-off
# parasitics. The kit's ten-level rules must not be used here: against the
# seven-level technology they take the wrong table for a wire between two
# levels. There is one set of rules, so every corner's file is the same.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
