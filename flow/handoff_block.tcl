source $::env(PLATFORM_DIR)/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach liberty_file $liberty(TT) { read_liberty $liberty_file }
read_db $::env(HANDOFF_ODB)

# ABSTRACT
# Every layer that the block uses is blocked over the whole outline, so the
# top routes across the block only on layers above M7.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# NETLIST
# Taps and fillers have no function and stay out of the netlist.
set physical_cells [list $tap_cell]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} { lappend physical_cells [$master getName] }
    }
}
write_verilog -remove_cells $physical_cells $::env(HANDOFF_VERILOG)
