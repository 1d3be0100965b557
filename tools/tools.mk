# SYNTHESIS
SYNTH_TOOL ?= gatesyn
SYNTH_SCRIPT = tools/synth.tcl
synth_command = SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_HINTS=$(SYNTH_DIR)/hints $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR_TOOL ?= laypnr
pnr_command = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# The layout stages take the repair and extraction options that are laypnr's
# own from this file.
export PNR_HOOKS = tools/pnr_hooks.tcl

# Timer settings that bring laypnr's timing models to sign-off's timer
handoff_timer_settings = tools/handoff_timer.tcl

include tools/eqcheck.mk
