source $::env(PLATFORM_DIR)/platform.tcl
source [file dirname [info script]]/checks.tcl

# One corner is loaded a session. With several, the timer gives the fast
# model the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach liberty_file $liberty($corner) { read_liberty $liberty_file }
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# TIMER SETTINGS
# A file of the place-and-route program's own timer settings, when the
# tools' make include names one, brings the model's delay calculation to
# that of sign-off's timer.
if {[info exists ::env(HANDOFF_TIMER_SETTINGS)] && $::env(HANDOFF_TIMER_SETTINGS) ne ""} {
    source $::env(HANDOFF_TIMER_SETTINGS)
}

# CONSTRAINTS
# The stand-alone functional SDC of this corner without driving cells, since
# the model would count the driver's delay into every arc from an input, the
# clock port included.
read_sdc_checked $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
check_constraints

# TIMING MODEL
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(TOP) $::env(HANDOFF_LIBERTY)
