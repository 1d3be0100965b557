source $::env(PLATFORM_DIR)/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach liberty_file $liberty(TT) { read_liberty $liberty_file }
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# PINS
# Every pin shape as placed, signal and supply, for the abstract LEF.
set file [open $::env(HANDOFF_PINS) w]
set die [$block getDieArea]
puts $file "units [$block getDefUnits]"
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $file [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
                [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
close $file

# NETLIST
# Taps and fillers have no function and stay out of the netlist.
set physical_cells [list $tap_cell]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} { lappend physical_cells [$master getName] }
    }
}
write_verilog -remove_cells $physical_cells $::env(HANDOFF_VERILOG)
