source $::env(PLATFORM_DIR)/platform.tcl
source [file dirname [info script]]/checks.tcl

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_db $::env(PNR_DIR)/5_eco.odb

set block [ord::get_db_block]
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

# FILL
# Only plain fillers go into the gaps. Taps stay where the floorplan put
# them.
filler_placement {FILLER*}
global_connect
check_placement -verbose
check_supply_pins $block

write_db $::env(PNR_DIR)/6_final.odb
write_def $::env(PNR_DIR)/6_final.def
