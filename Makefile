SHELL = bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
TOP ?= rdc
DESIGN_JSON ?= design.json
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

PLATFORM_DIR = $(BUILD)/platform/asap7_7m
SYNTH_DIR = $(BUILD)/synth
PNR_DIR = $(BUILD)/pnr
LOG_DIR = $(BUILD)/logs
STAMP_DIR = $(BUILD)/stamps
SDC = constraints/rdc_flow.sdc
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
PLACED_NETLIST = $(PNR_DIR)/3_place.v

read_design = $(if $(wildcard $(DESIGN_JSON)),$(shell jq -r '$(1)' $(DESIGN_JSON)),$(error $(DESIGN_JSON) not found))
RTL_FILES = $(call read_design,.files[])
RTL_INCLUDES = $(call read_design,(.inc // [])[])

export TOP THREADS FLOW_HOME PLATFORM_DIR PNR_DIR SDC SYNTH_NETLIST DESIGN_JSON
export TMPDIR = /tmp

include tools/tools.mk

.PHONY: all stack synth floorplan scan pdn place netlist clean ci bench early check-floorplan check-floorplan-fault picture FORCE
all: place

stack: $(PLATFORM_DIR)/platform.tcl
synth: $(SYNTH_NETLIST)
floorplan: $(PNR_DIR)/2_floorplan.odb
scan: $(PNR_DIR)/2_scan.odb
pdn: $(PNR_DIR)/3_pdn.odb
place: $(PNR_DIR)/3_place.odb
netlist: $(PLACED_NETLIST)

# CONTENT STAMPS
# Each stage has a checksum of its inputs. The stamp file is rewritten only
# when that checksum changes, so a stage reruns on new content, not on new
# dates.
STACK_INPUTS = flow/stack.py
SYNTH_INPUTS = $(SYNTH_SCRIPT) tools/tools.mk $(SDC) $(DESIGN_JSON) $(RTL_FILES) $(PLATFORM_DIR)/lib/SS.list
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/checks.tcl $(SDC) $(SYNTH_NETLIST) $(PLATFORM_DIR)/platform.tcl
SCAN_INPUTS = flow/scan_swap.tcl $(PNR_DIR)/2_floorplan.odb
PDN_INPUTS = flow/pdn.tcl flow/checks.tcl $(PNR_DIR)/2_scan.odb
PLACE_INPUTS = flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl $(SDC) $(PNR_DIR)/3_pdn.odb

define content_stamp
	@mkdir -p $(STAMP_DIR)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMP_DIR)/stack.sum: FORCE
	$(call content_stamp,$(STACK_INPUTS),$(FLOW_HOME))
$(STAMP_DIR)/synth.sum: $(PLATFORM_DIR)/platform.tcl FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(TOP) $(RTL_INCLUDES))
$(STAMP_DIR)/floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(TOP))
$(STAMP_DIR)/scan.sum: $(PNR_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$(SCAN_INPUTS))
$(STAMP_DIR)/pdn.sum: $(PNR_DIR)/2_scan.odb FORCE
	$(call content_stamp,$(PDN_INPUTS))
$(STAMP_DIR)/place.sum: $(PNR_DIR)/3_pdn.odb FORCE
	$(call content_stamp,$(PLACE_INPUTS))

# STAGES
$(PLATFORM_DIR)/platform.tcl: $(STAMP_DIR)/stack.sum
	python3 flow/stack.py --kit $(FLOW_HOME)/platforms/asap7 --out $(PLATFORM_DIR)

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sum
	@mkdir -p $(SYNTH_DIR)/reports $(LOG_DIR)
	RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" SYNTH_REPORTS=$(SYNTH_DIR)/reports \
	    $(synth_command) 2>&1 | tee $(LOG_DIR)/1_synth.log

$(PNR_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sum
	@mkdir -p $(PNR_DIR) $(LOG_DIR)
	$(pnr_command) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log

$(PNR_DIR)/2_scan.odb: $(STAMP_DIR)/scan.sum
	$(pnr_command) flow/scan_swap.tcl 2>&1 | tee $(LOG_DIR)/2_scan.log

$(PNR_DIR)/3_pdn.odb: $(STAMP_DIR)/pdn.sum
	$(pnr_command) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/3_pdn.log

$(PNR_DIR)/3_place.odb: $(STAMP_DIR)/place.sum
	$(pnr_command) flow/place.tcl 2>&1 | tee $(LOG_DIR)/3_place.log

# PLACED NETLIST
# The netlist of the placed and stitched design, for the equivalence check.
$(PLACED_NETLIST): $(PNR_DIR)/3_place.odb flow/write_netlist.tcl
	NETLIST_ODB=$< NETLIST_VERILOG=$@ $(pnr_command) flow/write_netlist.tcl 2>&1 | tee $(LOG_DIR)/3_netlist.log

# CHECKS
SIGNOFF_CONFIG = signoff/rdc.toml
SIGNOFF_DIR = $(BUILD)/signoff
FUNCTION_CHECKS ?= lock,design,bench
ROUTE_SETTINGS = $(PLATFORM_DIR)/route_layers.tcl

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_DIR)/function

early: $(PNR_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/3_place.def --out $(SIGNOFF_DIR)/early

check-floorplan: $(PNR_DIR)/3_place.odb
	python3 scripts/check_floorplan.py $(PNR_DIR)/3_place.def --settings $(ROUTE_SETTINGS) --stitched

# The same check on a copy of the placed DEF with the first SRAM mirrored the
# wrong way must fail.
FLOORPLAN_FAULT_DEF = $(BUILD)/faults/3_place_wrong_orient.def
check-floorplan-fault: $(PNR_DIR)/3_place.odb
	@mkdir -p $(dir $(FLOORPLAN_FAULT_DEF))
	sed -E '0,/(fakeram_256x128 .* \) )S ;/s//\1FS ;/' $(PNR_DIR)/3_place.def > $(FLOORPLAN_FAULT_DEF)
	@if cmp -s $(PNR_DIR)/3_place.def $(FLOORPLAN_FAULT_DEF); then echo "no macro was changed"; exit 1; fi
	@if python3 scripts/check_floorplan.py $(FLOORPLAN_FAULT_DEF) --settings $(ROUTE_SETTINGS) --stitched; then \
	    echo "the check passed a wrong macro orientation"; exit 1; \
	else echo "the check failed on the wrong macro orientation, as it must"; fi

# PICTURE
# The committed picture of the layout comes from here.
picture: $(PNR_DIR)/3_place.odb
	PICTURE_DEF=$(PNR_DIR)/3_place.def PICTURE_PNG=$(PNR_DIR)/3_place.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl
	cp $(PNR_DIR)/3_place.png doc/images/layout_placed.png

ci: bench place netlist eqcheck early check-floorplan check-floorplan-fault

clean:
	rm -rf $(PLATFORM_DIR) $(SYNTH_DIR) $(PNR_DIR) $(LOG_DIR) $(STAMP_DIR)
