source $::env(PLATFORM_DIR)/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach liberty_file $liberty(SS) { read_liberty $liberty_file }
read_db $::env(NETLIST_ODB)

# Taps and end caps have no function and stay out of the netlist.
write_verilog -remove_cells [list $tap_cell] $::env(NETLIST_VERILOG)
