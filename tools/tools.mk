# SYNTHESIS
SYNTH_TOOL ?= gatesyn
SYNTH_SCRIPT = tools/synth.tcl
# $(call synth_in,DIR): synthesis that writes its stages and hints under DIR
synth_in = SYNTH_STAGES=$(1)/stages SYNTH_HINTS=$(1)/hints $(SYNTH_TOOL) $(SYNTH_SCRIPT)
synth_command = $(call synth_in,$(SYNTH_DIR))

# PLACE AND ROUTE
PNR_TOOL ?= laypnr
pnr_command = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# The layout stages take the repair and extraction options that are laypnr's
# own from this file.
export PNR_HOOKS = tools/pnr_hooks.tcl

# Timer settings that bring laypnr's timing models to sign-off's timer
handoff_timer_settings = tools/handoff_timer.tcl

include tools/eqcheck.mk
