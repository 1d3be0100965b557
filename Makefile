SHELL = bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
TOP ?= rdc
DESIGN_JSON ?= design.json

# SPEED GRADE
# GRADE names the sign-off configuration of a speed grade. It selects the
# core clock period in the constraints and a build folder of its own. The
# default layout is built for 1.076 ns and is signed off under both grades;
# GRADE=rdc builds a layout timed at 1.111 ns alone.
GRADE ?= rdc_929
BUILD ?= build/$(GRADE)
FLOW_HOME ?= /opt/orfs/flow

PLATFORM_DIR = $(BUILD)/platform/asap7_7m
SYNTH_DIR = $(BUILD)/synth
PNR_DIR = $(BUILD)/pnr
LOG_DIR = $(BUILD)/logs
STAMP_DIR = $(BUILD)/stamps
SDC = constraints/rdc_flow.sdc
SDC_FILES = $(SDC) constraints/rdc_timing.sdc
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
PLACED_NETLIST = $(PNR_DIR)/3_place.v

# The ECO of release 1.2 works in a folder of its own (FUNCTIONAL ECO 1).
ECO1_DIR = $(BUILD)/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_DESIGN_JSON = $(ECO1_SRC)/design.json
ECO1_SYNTH_DIR = $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST = $(ECO1_SYNTH_DIR)/$(TOP).v
ECO1_PNR_DIR = $(ECO1_DIR)/pnr
ECO1_PATCHES = eco/rtl.patch eco/tb.patch
ECO1_RTL_FILES = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_OWN_DIR = $(ECO1_DIR)/own_checks
ECO1_NETLIST = $(ECO1_OWN_DIR)/6_final.v

read_design = $(if $(wildcard $(DESIGN_JSON)),$(shell jq -r '$(1)' $(DESIGN_JSON)),$(error $(DESIGN_JSON) not found))
RTL_FILES = $(call read_design,.files[])
RTL_INCLUDES = $(call read_design,(.inc // [])[])

export TOP THREADS FLOW_HOME PLATFORM_DIR PNR_DIR SDC SYNTH_NETLIST DESIGN_JSON
export RDC_GRADE = $(GRADE)
export TMPDIR = /tmp

include tools/tools.mk

.PHONY: all stack synth floorplan scan pdn place netlist cts route eco fill gds clean ci bench early check-floorplan check-floorplan-fault check-gds check-gds-fault picture signoff FORCE
all: place

stack: $(PLATFORM_DIR)/platform.tcl
synth: $(SYNTH_NETLIST)
floorplan: $(PNR_DIR)/2_floorplan.odb
scan: $(PNR_DIR)/2_scan.odb
pdn: $(PNR_DIR)/3_pdn.odb
place: $(PNR_DIR)/3_place.odb
netlist: $(PLACED_NETLIST)
cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_route.odb
eco: $(PNR_DIR)/5_eco.odb
fill: $(PNR_DIR)/6_final.odb
gds: $(PNR_DIR)/6_final.gds

# CONTENT STAMPS
# Each stage has a checksum of its inputs. The stamp file is rewritten only
# when that checksum changes, so a stage reruns on new content, not on new
# dates.
STACK_INPUTS = flow/stack.py
SYNTH_INPUTS = $(SYNTH_SCRIPT) tools/tools.mk $(SDC_FILES) $(DESIGN_JSON) $(RTL_FILES) $(PLATFORM_DIR)/lib/SS.list
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/checks.tcl $(SDC_FILES) $(SYNTH_NETLIST) $(PLATFORM_DIR)/platform.tcl
SCAN_INPUTS = flow/scan_swap.tcl $(PNR_DIR)/2_floorplan.odb
PDN_INPUTS = flow/pdn.tcl flow/checks.tcl $(PNR_DIR)/2_scan.odb
PLACE_INPUTS = flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl $(SDC_FILES) $(PNR_DIR)/3_pdn.odb
CTS_INPUTS = flow/cts.tcl flow/checks.tcl $(SDC_FILES) $(PNR_DIR)/3_place.odb
ROUTE_INPUTS = flow/route.tcl flow/checks.tcl $(SDC_FILES) $(PNR_DIR)/4_cts.odb
ECO_INPUTS = flow/eco.tcl flow/checks.tcl $(SDC_FILES) $(PNR_DIR)/5_route.odb
FILL_INPUTS = flow/fill.tcl flow/checks.tcl $(PNR_DIR)/5_eco.odb
GDS_INPUTS = flow/gds.py $(PNR_DIR)/6_final.def $(PLATFORM_DIR)/asap7.lyt

define content_stamp
	@mkdir -p $(STAMP_DIR)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMP_DIR)/stack.sum: FORCE
	$(call content_stamp,$(STACK_INPUTS),$(FLOW_HOME))
$(STAMP_DIR)/synth.sum: $(PLATFORM_DIR)/platform.tcl FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(TOP) $(GRADE) $(RTL_INCLUDES))
$(STAMP_DIR)/floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(TOP) $(GRADE))
$(STAMP_DIR)/scan.sum: $(PNR_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$(SCAN_INPUTS))
$(STAMP_DIR)/pdn.sum: $(PNR_DIR)/2_scan.odb FORCE
	$(call content_stamp,$(PDN_INPUTS))
$(STAMP_DIR)/place.sum: $(PNR_DIR)/3_pdn.odb FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(GRADE))
$(STAMP_DIR)/cts.sum: $(PNR_DIR)/3_place.odb FORCE
	$(call content_stamp,$(CTS_INPUTS),$(GRADE))
$(STAMP_DIR)/route.sum: $(PNR_DIR)/4_cts.odb FORCE
	$(call content_stamp,$(ROUTE_INPUTS),$(GRADE))
$(STAMP_DIR)/eco.sum: $(PNR_DIR)/5_route.odb FORCE
	$(call content_stamp,$(ECO_INPUTS),$(GRADE))
$(STAMP_DIR)/fill.sum: $(PNR_DIR)/5_eco.odb FORCE
	$(call content_stamp,$(FILL_INPUTS))
$(STAMP_DIR)/gds.sum: $(PNR_DIR)/6_final.odb FORCE
	$(call content_stamp,$(GDS_INPUTS),$(FLOW_HOME) $(TOP))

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

$(PNR_DIR)/4_cts.odb: $(STAMP_DIR)/cts.sum
	$(pnr_command) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/4_cts.log

$(PNR_DIR)/5_route.odb: $(STAMP_DIR)/route.sum
	$(pnr_command) flow/route.tcl 2>&1 | tee $(LOG_DIR)/5_route.log

# The ECO stage repairs what the extracted wires show, or passes the routed
# layout on unchanged. Fill writes 6_final, which sign-off reads.
$(PNR_DIR)/5_eco.odb: $(STAMP_DIR)/eco.sum
	$(pnr_command) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/5_eco.log

$(PNR_DIR)/6_final.odb: $(STAMP_DIR)/fill.sum
	$(pnr_command) flow/fill.tcl 2>&1 | tee $(LOG_DIR)/6_fill.log

# The fill stage writes the DEF beside the database.
$(PNR_DIR)/6_final.def: $(PNR_DIR)/6_final.odb ;

$(PNR_DIR)/6_final.gds: $(STAMP_DIR)/gds.sum
	klayout -zz -r flow/gds.py -rd def_file=$(PNR_DIR)/6_final.def -rd gds_file=$@ -rd top=$(TOP) \
	    2>&1 | tee $(LOG_DIR)/6_gds.log

# PLACED NETLIST
# The netlist of the placed and stitched design, for the equivalence check.
$(PLACED_NETLIST): $(PNR_DIR)/3_place.odb flow/write_netlist.tcl
	NETLIST_ODB=$< NETLIST_VERILOG=$@ $(pnr_command) flow/write_netlist.tcl 2>&1 | tee $(LOG_DIR)/3_netlist.log

# CHECKS
SIGNOFF_CONFIG = signoff/$(GRADE).toml
# A layout timed at 1.111 ns alone is a variant of the rdc configuration,
# whose figures are recorded under rdc-alone.
SIGNOFF_LAYOUT = -D layout=$(BUILD) $(if $(filter rdc,$(GRADE)),-D variant=-alone)
SIGNOFF_DIR = $(BUILD)/signoff
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
ROUTE_SETTINGS = $(PLATFORM_DIR)/route_layers.tcl

# Sign-off reads the platform's extraction rules for every check, so the
# platform is derived first.
bench: | $(PLATFORM_DIR)/platform.tcl
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_LAYOUT) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_DIR)/function

early: $(PNR_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_LAYOUT) --early $(PNR_DIR)/3_place.def --out $(SIGNOFF_DIR)/early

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

# GDS LAYERS
# The GDS must hold no shape on M8, M9, V7 or V8. A copy with one M8
# rectangle (80/0 in the platform's layer map) must fail the same check.
GDS_LAYER_CHECK = python3 scripts/check_gds_layers.py --technology $(PLATFORM_DIR)/asap7.lyt
GDS_FAULT = $(BUILD)/faults/6_final_m8.gds
check-gds: $(PNR_DIR)/6_final.gds
	$(GDS_LAYER_CHECK) $<

check-gds-fault: $(PNR_DIR)/6_final.gds
	@mkdir -p $(dir $(GDS_FAULT))
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    layout.top_cell().shapes(layout.layer(80, 0)).insert(db.DBox(10, 10, 12, 12)); layout.write(sys.argv[2])' \
	    $< $(GDS_FAULT)
	@if $(GDS_LAYER_CHECK) $(GDS_FAULT); then \
	    echo "the check passed a GDS with an M8 shape"; exit 1; \
	else echo "the check failed on the M8 shape, as it must"; fi

# PICTURE
# The committed pictures of the layout come from here.
picture: $(PNR_DIR)/3_place.odb $(PNR_DIR)/6_final.odb
	PICTURE_DEF=$(PNR_DIR)/3_place.def PICTURE_PNG=$(PNR_DIR)/3_place.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl
	cp $(PNR_DIR)/3_place.png doc/images/layout_placed.png
	PICTURE_DEF=$(PNR_DIR)/6_final.def PICTURE_PNG=$(PNR_DIR)/6_final.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl
	cp $(PNR_DIR)/6_final.png doc/images/layout_routed.png

ci: bench eco1-bench place netlist equivalence early check-floorplan check-floorplan-fault

# SIGN-OFF
# Every result from the RTL to the GDS, then the whole sign-off run of each
# configuration in SIGNOFF_CONFIGS on this build's layout, and the project's
# own checks with their bad-input runs, the equivalence of the placed netlist
# and its two bad-input runs. The ECO of release 1.2 follows on the release
# database, with the sign-off run of each configuration in ECO1_CONFIGS, the
# own checks on its layout and its equivalence with the patched RTL. Each
# part runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_FLAGS takes --record when the figures are to be renewed in
# runs/signoff.csv, or --release. A layout built for 1.076 ns meets 1.111 ns
# as well, so it is signed off under both grades.
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS ?= $(if $(filter rdc_929,$(GRADE)),rdc_929 rdc,$(GRADE))
signoff: gds eco1-gds eco1-synth eco1-src
	@mkdir -p $(LOG_DIR)
	@failed=""; \
	for config in $(SIGNOFF_CONFIGS) $(ECO1_CONFIGS); do \
	    signoff run signoff/$$config.toml $(SIGNOFF_LAYOUT) --out $(SIGNOFF_DIR)/full_$$config $(SIGNOFF_FLAGS) 2>&1 \
	        | tee $(LOG_DIR)/signoff_$$config.log || failed="$$failed signoff:$$config"; \
	done; \
	$(MAKE) -k own-checks own-faults check-gds check-gds-fault equivalence equivalence-fault equivalence-x-fault 2>&1 | tee $(LOG_DIR)/own_checks.log || failed="$$failed own-checks"; \
	$(MAKE) -k eco1-checks eco1-equivalence 2>&1 | tee $(LOG_DIR)/eco1_checks.log || failed="$$failed eco1-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

clean:
	rm -rf $(PLATFORM_DIR) $(SYNTH_DIR) $(PNR_DIR) $(LOG_DIR) $(STAMP_DIR) $(ECO1_DIR)

# FUNCTIONAL ECO 1
# Release 1.2 adds STATUS.CUT as an ECO on the routed database of release
# 1.1. The release's RTL, bench and scripts stay as they are, so the stages
# above still rebuild its database. The RTL and bench changes are patches in
# eco/, applied to a copy under the build folder, which the ECO's synthesis,
# bench, mutants, coverage, equivalence and sign-off read. flow/eco1.tcl makes
# the change on the release's 6_final.odb.
ECO1_CONFIGS ?= $(addsuffix _eco1,$(SIGNOFF_CONFIGS))
ECO1_SRC_INPUTS = $(ECO1_PATCHES) $(DESIGN_JSON) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv)
ECO1_SYNTH_INPUTS = $(SYNTH_SCRIPT) tools/tools.mk $(SDC_FILES) $(ECO1_DESIGN_JSON) $(PLATFORM_DIR)/lib/SS.list
ECO1_LAYOUT_INPUTS = flow/eco1.tcl flow/checks.tcl $(SDC_FILES) $(PNR_DIR)/6_final.odb
ECO1_GDS_INPUTS = flow/gds.py $(ECO1_PNR_DIR)/6_final.def $(PLATFORM_DIR)/asap7.lyt

.PHONY: eco1 eco1-src eco1-synth eco1-gds
eco1: $(ECO1_PNR_DIR)/6_final.gds
eco1-src: $(ECO1_DESIGN_JSON)
eco1-synth: $(ECO1_SYNTH_NETLIST)
eco1-gds: $(ECO1_PNR_DIR)/6_final.gds

$(STAMP_DIR)/eco1_src.sum: FORCE
	$(call content_stamp,$(ECO1_SRC_INPUTS))
$(STAMP_DIR)/eco1_synth.sum: $(ECO1_DESIGN_JSON) $(PLATFORM_DIR)/platform.tcl FORCE
	$(call content_stamp,$(ECO1_SYNTH_INPUTS) $(ECO1_RTL_FILES),$(TOP) $(GRADE))
$(STAMP_DIR)/eco1_layout.sum: $(PNR_DIR)/6_final.odb FORCE
	$(call content_stamp,$(ECO1_LAYOUT_INPUTS),$(GRADE))
$(STAMP_DIR)/eco1_gds.sum: $(ECO1_PNR_DIR)/6_final.odb FORCE
	$(call content_stamp,$(ECO1_GDS_INPUTS),$(FLOW_HOME) $(TOP))

# The copy holds the whole rtl/ and tb/ with both patches applied, and a
# design description that names the copy's files and bench.
$(ECO1_DESIGN_JSON): $(STAMP_DIR)/eco1_src.sum
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	patch -p1 -d $(ECO1_SRC) < eco/rtl.patch
	patch -p1 -d $(ECO1_SRC) < eco/tb.patch
	jq --arg src $(ECO1_SRC) '.files |= map($$src + "/" + .) | .bench.files |= map($$src + "/" + .)' $(DESIGN_JSON) > $@.new
	mv $@.new $@

# The patched inputs are given in the recipe, not as target variables, which
# would reach the release's stages through the prerequisites.
$(ECO1_SYNTH_NETLIST): $(STAMP_DIR)/eco1_synth.sum
	@mkdir -p $(ECO1_SYNTH_DIR)/reports $(LOG_DIR)
	SYNTH_NETLIST=$@ RTL_FILES="$(ECO1_RTL_FILES)" RTL_INCLUDES="" SYNTH_REPORTS=$(ECO1_SYNTH_DIR)/reports \
	    $(call synth_in,$(ECO1_SYNTH_DIR)) 2>&1 | tee $(LOG_DIR)/8_eco1_synth.log

# The layout stage reads only the release's final database; the patched RTL
# reaches it through the functions that the script builds, which the
# equivalence check holds to the patched RTL.
$(ECO1_PNR_DIR)/6_final.odb: $(STAMP_DIR)/eco1_layout.sum
	@mkdir -p $(ECO1_PNR_DIR) $(LOG_DIR)
	ECO_START_ODB=$(PNR_DIR)/6_final.odb ECO_DIR=$(ECO1_PNR_DIR) $(pnr_command) flow/eco1.tcl 2>&1 | tee $(LOG_DIR)/8_eco1.log

$(ECO1_PNR_DIR)/6_final.def: $(ECO1_PNR_DIR)/6_final.odb ;

$(ECO1_PNR_DIR)/6_final.gds: $(STAMP_DIR)/eco1_gds.sum
	klayout -zz -r flow/gds.py -rd def_file=$(ECO1_PNR_DIR)/6_final.def -rd gds_file=$@ -rd top=$(TOP) \
	    2>&1 | tee $(LOG_DIR)/8_eco1_gds.log

# CHECKS OF THE ECO
# The project's own checks run on the ECO layout and the patched RTL, and
# the equivalence check proves the ECO's final netlist equal to the patched
# RTL. The bad-input runs of the own checks stay on the release layout, and
# so does the LMS reset proof, since the ECO leaves that unit as it was.
ECO1_OWN_CHECKS = $(filter-out lms-reset-proof,$(OWN_CHECKS))
.PHONY: eco1-bench eco1-checks
eco1-bench: $(ECO1_DESIGN_JSON) | $(PLATFORM_DIR)/platform.tcl
	signoff run signoff/$(firstword $(ECO1_CONFIGS)).toml $(SIGNOFF_LAYOUT) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_DIR)/eco1_function

eco1-checks: $(ECO1_PNR_DIR)/6_final.gds $(ECO1_DESIGN_JSON)
	@status=0; $(GDS_LAYER_CHECK) $(ECO1_PNR_DIR)/6_final.gds || status=1; \
	$(MAKE) -k final-netlist $(ECO1_OWN_CHECKS) PNR_DIR=$(ECO1_PNR_DIR) OWN_DIR=$(ECO1_OWN_DIR) DESIGN_JSON=$(ECO1_DESIGN_JSON) || status=1; \
	exit $$status

# The netlist of the ECO's final database, for the equivalence check.
$(ECO1_NETLIST): $(ECO1_PNR_DIR)/6_final.odb flow/write_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_ODB=$< NETLIST_VERILOG=$@ $(pnr_command) flow/write_netlist.tcl 2>&1 | tee $(dir $@)eco1_netlist.log

# OWN CHECKS
# Figures that sign-off does not measure. Each check has a run on a bad input
# that must fail; `make -k own-checks` runs every check past a failure.
include tools/simulate.mk

OWN_DIR = $(BUILD)/own_checks
FAULT_DIR = $(OWN_DIR)/faults
FINAL_DEF ?= $(PNR_DIR)/6_final.def
CLOCK_DEF ?= $(FINAL_DEF)
CLOCK_CORNERS = SS TT FF
LOOP_NETLIST ?= $(FINAL_DEF)
FINAL_NETLIST = $(OWN_DIR)/6_final.v
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_DIR = $(OWN_DIR)/scan
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_7m.lef
SRAM_MODEL = tb/models/fakeram_256x128.sv
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(CELL_MODEL_DIR)/empty.v $(addprefix $(CELL_MODEL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
    OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
OPENROAD ?= openroad

OWN_CHECKS = clock-tree slvt-share grid-share loop-latency utilization xcheck scan-shift lms-reset-proof
OWN_FAULTS = $(addsuffix -fault,$(OWN_CHECKS)) unpack-slot-fault
.PHONY: own-checks own-faults final-netlist $(OWN_CHECKS) $(OWN_FAULTS)
own-checks: final-netlist $(OWN_CHECKS)
own-faults: final-netlist $(OWN_FAULTS)

# The routed netlist, written from the final database for the shift bench.
final-netlist:
	@mkdir -p $(OWN_DIR)
	NETLIST_ODB=$(PNR_DIR)/6_final.odb NETLIST_VERILOG=$(FINAL_NETLIST) $(pnr_command) flow/write_netlist.tcl \
	    2>&1 | tee $(OWN_DIR)/final_netlist.log

# $(call clock_tree,DEF,CORNER)
# The parasitics of a sign-off run are used when that run's copy of the
# layout is the same file as the DEF under check. The newest such run is
# taken, since an older one may have been extracted with other rules.
clock_tree = spef_dir=""; for spef in $$(ls -t $(SIGNOFF_DIR)/*/parasitics/$(2).spef 2>/dev/null); do \
        run=$$(dirname $$(dirname $$spef)); \
        if [ -f $$run/layout/final.def ] && cmp -s $$run/layout/final.def $(1); then spef_dir=$$run/parasitics; break; fi; \
    done; \
    CLOCK_DEF=$(1) CLOCK_CORNER=$(2) CLOCK_SPEF_DIR=$$spef_dir CLOCK_WORK_DIR=$(OWN_DIR) \
    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/clock_tree.tcl

# $(call expect_failure,COMMAND,LOG,PATTERN): the command must fail and
# print the pattern.
define expect_failure
	@status=0; $(1) > $(2) 2>&1 || status=$$?; grep -E '^(FAIL|Error|ERROR)|CHECK|SHIFT' $(2); \
	if [ $$status -ne 0 ] && grep -q -e '$(3)' $(2); then echo "failed on the bad input, as it must (exit $$status)"; \
	else echo "FAIL: the check did not fail as expected on the bad input (exit $$status)"; exit 1; fi
endef

clock-tree:
	@mkdir -p $(OWN_DIR)
	@status=0; for corner in $(CLOCK_CORNERS); do \
	    log=$(OWN_DIR)/clock_tree_$$corner.log; \
	    $(call clock_tree,$(CLOCK_DEF),$$corner) > $$log 2>&1 || status=1; \
	    grep -E "^(clock network|parasitics|$$corner |FAIL|Error)" $$log; \
	    grep -q "CLOCK TREE CHECK PASS" $$log || { echo "FAIL: clock tree check at $$corner, see $$log"; status=1; }; \
	done; exit $$status

slvt-share:
	python3 scripts/slvt_share.py $(FINAL_DEF)

grid-share:
	python3 scripts/grid_share.py $(FINAL_DEF) --tech-lef $(TECH_LEF)

loop-latency:
	python3 scripts/loop_latency.py $(LOOP_NETLIST)

utilization:
	python3 scripts/utilization.py $(FINAL_DEF)

xcheck:
	@mkdir -p $(OWN_DIR)
	$(call simulate,$(RTL_FILES) $(SRAM_MODEL) tb/xcheck_tb.sv,$(CELL_MODELS),xcheck_tb) 2>&1 | tee $(OWN_DIR)/xcheck.log

scan-shift:
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --out $(SCAN_DIR)
	$(call simulate_netlist,$(SCAN_DIR)/netlist.v $(SRAM_MODEL) tb/scan_shift_tb.sv,$(CELL_MODELS),scan_shift_tb,$(SCAN_DIR)) \
	    2>&1 | tee $(SCAN_DIR)/shift.log

# BAD INPUTS
# The placed layout has ideal clocks, so the clock check must find no tree.
clock-tree-fault:
	@mkdir -p $(FAULT_DIR)
	$(call expect_failure,$(call clock_tree,$(PNR_DIR)/3_place.def,TT),$(FAULT_DIR)/clock_tree.log,the clock tree is not built)

# Every logic cell moved to SLVT.
slvt-share-fault:
	@mkdir -p $(FAULT_DIR)
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ { /TAPCELL|FILLER|DECAP/! s/_ASAP7_75t_(R|L) /_ASAP7_75t_SL / }' \
	    $(FINAL_DEF) > $(FAULT_DIR)/all_slvt.def
	@if cmp -s $(FINAL_DEF) $(FAULT_DIR)/all_slvt.def; then echo "FAIL: no cell was changed"; exit 1; fi
	$(call expect_failure,python3 scripts/slvt_share.py $(FAULT_DIR)/all_slvt.def,$(FAULT_DIR)/slvt_share.log,FAIL: SLVT share)

# The 0.544 um M7 straps widened to 1.088 um.
grid-share-fault:
	@mkdir -p $(FAULT_DIR)
	sed -E '/^SPECIALNETS/,/^END SPECIALNETS/ s/ M7 544 / M7 1088 /' $(FINAL_DEF) > $(FAULT_DIR)/wide_m7.def
	@if cmp -s $(FINAL_DEF) $(FAULT_DIR)/wide_m7.def; then echo "FAIL: no strap was changed"; exit 1; fi
	$(call expect_failure,python3 scripts/grid_share.py $(FAULT_DIR)/wide_m7.def --tech-lef $(TECH_LEF),$(FAULT_DIR)/grid_share.log,FAIL: M7)

# The data pins of the phase accumulator cut off, so no ADC input reaches
# phy_phase.
loop-latency-fault:
	@mkdir -p $(FAULT_DIR)
	sed -E '/^NETS/,/^END NETS/ s/ \( u_timing_loop\.phase_q[^ ]* D \)//g' $(LOOP_NETLIST) > $(FAULT_DIR)/cut_phase.def
	@if cmp -s $(LOOP_NETLIST) $(FAULT_DIR)/cut_phase.def; then echo "FAIL: no pin was cut"; exit 1; fi
	$(call expect_failure,python3 scripts/loop_latency.py $(FAULT_DIR)/cut_phase.def,$(FAULT_DIR)/loop_latency.log,FAIL: no path from the ADC inputs)

# The rows of the north half deleted, which halves the core.
utilization-fault:
	@mkdir -p $(FAULT_DIR)
	awk 'NR == FNR { if ($$1 == "ROW" && $$5 > top) top = $$5; next } !($$1 == "ROW" && $$5 > top / 2)' \
	    $(FINAL_DEF) $(FINAL_DEF) > $(FAULT_DIR)/half_rows.def
	@if cmp -s $(FINAL_DEF) $(FAULT_DIR)/half_rows.def; then echo "FAIL: no row was changed"; exit 1; fi
	$(call expect_failure,python3 scripts/utilization.py $(FAULT_DIR)/half_rows.def,$(FAULT_DIR)/utilization.log,FAIL: utilization)

# A copy of the register block whose write response flag is left out of the
# register reset.
XCHECK_FAULT_RTL = $(FAULT_DIR)/rdc_regs.sv
xcheck-fault:
	@mkdir -p $(FAULT_DIR)
	sed "/awready_q <= 1'b0;/{n;/bvalid_q <= 1'b0;/d}" rtl/rdc_regs.sv > $(XCHECK_FAULT_RTL)
	@if cmp -s rtl/rdc_regs.sv $(XCHECK_FAULT_RTL); then echo "FAIL: no reset was removed"; exit 1; fi
	@diff rtl/rdc_regs.sv $(XCHECK_FAULT_RTL) || true
	$(call expect_failure,$(call simulate,$(subst rtl/rdc_regs.sv,$(XCHECK_FAULT_RTL),$(RTL_FILES)) $(SRAM_MODEL) tb/xcheck_tb.sv,$(CELL_MODELS),xcheck_tb),$(FAULT_DIR)/xcheck.log,axi_bvalid is unknown)

# The bench's check on the retry buffer's unpack slot, on a copy whose slot
# steps from 19 to 21 in place of 0. The partial-sector run must stop on it.
UNPACK_FAULT_RTL = $(FAULT_DIR)/unpack/rdc_retry_buffer.sv
unpack-slot-fault:
	@mkdir -p $(dir $(UNPACK_FAULT_RTL))
	sed "/if (unpack_slot_q == 5'd19) begin/{n;s/unpack_slot_q <= 5'd0;/unpack_slot_q <= 5'd21;/}" \
	    rtl/rdc_retry_buffer.sv > $(UNPACK_FAULT_RTL)
	@if cmp -s rtl/rdc_retry_buffer.sv $(UNPACK_FAULT_RTL); then echo "FAIL: no slot step was changed"; exit 1; fi
	@diff rtl/rdc_retry_buffer.sv $(UNPACK_FAULT_RTL) || true
	$(call expect_failure,$(call simulate,$(subst rtl/rdc_retry_buffer.sv,$(UNPACK_FAULT_RTL),$(RTL_FILES)) $(SRAM_MODEL) tb/rdc_tb.sv,$(CELL_MODELS),rdc_tb) +test=partial,$(FAULT_DIR)/unpack_slot.log,unpack slot [0-9]* passed 20)

# The first scan input pin in the netlist tied low, against the chains of the
# intact netlist.
SCAN_FAULT_DIR = $(FAULT_DIR)/scan
scan-shift-fault:
	@mkdir -p $(SCAN_FAULT_DIR)
	sed -E "0,/\.SI\([^)]*\)/s//.SI(1'b0)/" $(SCAN_NETLIST) > $(SCAN_FAULT_DIR)/cut_si.v
	@if cmp -s $(SCAN_NETLIST) $(SCAN_FAULT_DIR)/cut_si.v; then echo "FAIL: no scan input was cut"; exit 1; fi
	@diff $(SCAN_NETLIST) $(SCAN_FAULT_DIR)/cut_si.v || true
	python3 scripts/scan_chains.py $(SCAN_FAULT_DIR)/cut_si.v --expect-from $(SCAN_NETLIST) --out $(SCAN_FAULT_DIR)
	$(call expect_failure,$(call simulate_netlist,$(SCAN_FAULT_DIR)/netlist.v $(SRAM_MODEL) tb/scan_shift_tb.sv,$(CELL_MODELS),scan_shift_tb,$(SCAN_FAULT_DIR)),$(FAULT_DIR)/scan_shift.log,SCAN SHIFT FAIL)

# LMS RESET PROOF
# The LMS unit against a copy whose input-sign entry 36 keeps its value
# through rst_n, from the power-up reset over all inputs. Entry 0 kept instead
# reaches the first tap update after a short reset, so that copy must give a
# counterexample.
.PHONY: lms-reset-proof lms-reset-proof-fault
lms-reset-proof:
	python3 scripts/lms_reset_proof.py --entry 36 --out $(OWN_DIR)/lms_reset

lms-reset-proof-fault:
	@mkdir -p $(FAULT_DIR)
	$(call expect_failure,python3 scripts/lms_reset_proof.py --entry 0 --out $(FAULT_DIR)/lms_reset,$(FAULT_DIR)/lms_reset.log,PROOF FAIL: counterexample)

# HAND-OFF VIEWS
# The views that chip integration takes, written from the final layout into
# $(HANDOFF_DIR). GDS, LEF, netlist, SPEF and the stack script belong to the
# layout. The SDCs, timing models and reports are written for each grade that
# the layout is signed off under, in a folder named after the grade.
# HANDOFF_FROM names another folder holding a copy of 6_final.odb,
# 6_final.def and 6_final.gds. Release 1.2 is the ECO database, whose LEF
# must equal the one written from the release 1.1 database.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_FROM ?= $(ECO1_PNR_DIR)
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_GRADES ?= $(SIGNOFF_CONFIGS)
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_MACROS = fakeram_256x128
HANDOFF_ODB = $(HANDOFF_FROM)/6_final.odb
HANDOFF_NETLIST = $(HANDOFF_DIR)/$(TOP).v
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_CASES = $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))
# $(call grade_views,GRADE)
grade_views = $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/$(1)/$(TOP)_$(case).sdc $(HANDOFF_DIR)/$(1)/reports/$(TOP)_$(case).rpt) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(TOP)_$(corner).lib)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v) $(HANDOFF_SPEFS) \
    $(HANDOFF_DIR)/stack/stack.py $(HANDOFF_DIR)/stack/README.rst \
    $(foreach grade,$(HANDOFF_GRADES),$(call grade_views,$(grade)))
FUNC_SDC = constraints/rdc_func.sdc
SHIFT_SDC = constraints/rdc_shift.sdc
TIMING_SDC = constraints/rdc_timing.sdc
PROJECT_SDC_func = $(FUNC_SDC)
PROJECT_SDC_shift = $(SHIFT_SDC)
# Sequential views without the clock gate's condition, as sign-off reads them.
GATE_VIEWS = scripts/open_gate_views.tcl
STA ?= sta
# A file of the place-and-route program's own timer settings for the timing
# models, named by the tools' make include.
HANDOFF_TIMER_SETTINGS ?= $(handoff_timer_settings)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@status=0; for view in $^; do \
	    if [ -s $$view ]; then ls -l $$view; else echo "FAIL: $$view is missing or empty"; status=1; fi; \
	done; exit $$status

$(HANDOFF_VIEWS): THREADS = 4

# The copy must pass the removed-layer check, or it is deleted.
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_FROM)/6_final.gds | $(PLATFORM_DIR)/platform.tcl
	@mkdir -p $(dir $@)
	cp $< $@
	$(GDS_LAYER_CHECK) $@

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_NETLIST) &: $(HANDOFF_ODB) flow/handoff_block.tcl flow/handoff_lef.py | $(PLATFORM_DIR)/platform.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK) $(LOG_DIR)
	HANDOFF_ODB=$< HANDOFF_PINS=$(HANDOFF_WORK)/$(TOP)_pins.txt HANDOFF_VERILOG=$(HANDOFF_NETLIST) \
	    $(pnr_command) flow/handoff_block.tcl 2>&1 | tee $(LOG_DIR)/7_handoff_block.log
	python3 flow/handoff_lef.py $(HANDOFF_WORK)/$(TOP)_pins.txt --tech-lef $(TECH_LEF) --top $(TOP) \
	    --out $(HANDOFF_DIR)/$(TOP).lef | tee $(HANDOFF_WORK)/$(TOP)_lef.txt

# LEF AGAINST RELEASE 1.1
# The LEF of the release 1.1 database is written the same way, and the two
# files must be equal byte for byte. A copy of the 1.1 LEF with the first pin
# rectangle moved by one manufacturing grid step must fail the same compare.
HANDOFF_LEF_BEFORE = $(HANDOFF_WORK)/release_1.1/$(TOP).lef
$(HANDOFF_LEF_BEFORE): $(PNR_DIR)/6_final.odb flow/handoff_block.tcl flow/handoff_lef.py | $(PLATFORM_DIR)/platform.tcl
	@mkdir -p $(dir $@) $(LOG_DIR)
	HANDOFF_ODB=$< HANDOFF_PINS=$(dir $@)$(TOP)_pins.txt HANDOFF_VERILOG=$(dir $@)$(TOP).v \
	    $(pnr_command) flow/handoff_block.tcl 2>&1 | tee $(LOG_DIR)/7_handoff_block_1.1.log
	python3 flow/handoff_lef.py $(dir $@)$(TOP)_pins.txt --tech-lef $(TECH_LEF) --top $(TOP) --out $@

.PHONY: check-handoff-lef check-handoff-lef-fault
check-handoff-lef: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LEF_BEFORE)
	@if cmp $(HANDOFF_LEF_BEFORE) $(HANDOFF_DIR)/$(TOP).lef; then echo "LEF equal to release 1.1"; \
	else diff $(HANDOFF_LEF_BEFORE) $(HANDOFF_DIR)/$(TOP).lef | head -20; echo "FAIL: the LEF differs from release 1.1"; exit 1; fi

check-handoff-lef-fault: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LEF_BEFORE)
	@mkdir -p $(HANDOFF_WORK)/release_1.1/faults
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    changed = re.sub(r"(RECT\s+)(-?[\d.]+)", lambda found: found[1] + format(float(found[2]) + 0.001, ".3f"), text, count=1); \
	    open(sys.argv[2], "w").write(changed)' $(HANDOFF_LEF_BEFORE) $(HANDOFF_WORK)/release_1.1/faults/$(TOP).lef
	@if cmp -s $(HANDOFF_LEF_BEFORE) $(HANDOFF_WORK)/release_1.1/faults/$(TOP).lef; then echo "FAIL: no rectangle was moved"; exit 1; fi
	@if cmp -s $(HANDOFF_WORK)/release_1.1/faults/$(TOP).lef $(HANDOFF_DIR)/$(TOP).lef; then \
	    echo "FAIL: the compare passed a moved pin"; exit 1; \
	else echo "the compare failed on the moved pin, as it must"; fi

# The router's own extraction gave 8% more capacitance than the open
# extractor with the same rules, so the parasitics come from the open
# extractor, with the seven-level rules that sign-off reads.
HANDOFF_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_FROM)/6_final.def flow/handoff_parasitics.tcl | $(PLATFORM_DIR)/platform.tcl
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	HANDOFF_DEF=$< HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_SPEF=$@ \
	    $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/handoff_parasitics.tcl 2>&1 | tee $(LOG_DIR)/7_handoff_spef_$*.log

# STACK
$(HANDOFF_DIR)/stack/stack.py: flow/stack.py
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/stack/README.rst: flow/handoff_stack.rst
	@mkdir -p $(dir $@)
	cp $< $@

# STAND-ALONE SDC
# One file a grade, mode and corner: the project's SDC at the grade's period,
# with its sources written in place and each port budget's reference pin
# written out as sign-off's timer picks it at that corner.
# $(call standalone_sdc,PROJECT_SDC,CORNER,GRADE)
standalone_sdc = RDC_GRADE=$(3) HANDOFF_CORNER=$(2) HANDOFF_VERILOG=$(HANDOFF_NETLIST) \
    HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$(2).spef HANDOFF_SOURCE_SDC=$(1) HANDOFF_SDC=$@ HANDOFF_WORK=$(HANDOFF_WORK)/$(3) \
    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/handoff_sdc.tcl \
    2>&1 | tee $(LOG_DIR)/7_handoff_$(3)_$(notdir $(basename $@)).log

# HAND-OFF CHECKS
# Each stand-alone SDC must give the worst setup and hold slack of every
# clock and port interface that the project's SDC gives at the same grade, on
# the hand-off netlist and parasitics, to 0.001 ps. The project's SDC is read
# in openroad with the LEFs, as sign-off reads it, and the stand-alone SDC in
# sta with the netlist, the parasitics and the Liberty alone, both with the
# clock gate's condition taken out of the sequential views. A copy of
# the functional SDC at SS whose scan_in budget is 10 ps longer must fail.
#
# The timing model of each corner is checked against the flat timing of the
# hand-off netlist and parasitics: with every port delay at 0, a port's slack
# in a wrapper around the model must equal its slack in the flat netlist, at
# the SDC's conditions (ideal input slew, 5 fF on outputs), and again with
# the slew that the PHY's clock driver gives at clk (integration notes,
# section "Timing models"). Slacks at 40 ps of input slew, clock included,
# are shown but not judged. A copy of the SS model whose setup arc of
# adc_read_gate is 20 ps longer must fail.
SDC_TOLERANCE = 0.001
# Points: data input slew (ps), output load (fF), clk slew (ps).
MODEL_POINTS = 0 5 0 40 0 40
MODEL_POINT = 0ps/5fF
MODEL_TOLERANCE = 1.5
CLOCK_SLEW_SS = 26
CLOCK_SLEW_TT = 17
CLOCK_SLEW_FF = 13
# $(call sdc_slacks,PROGRAM,SDC,CORNER,EXTRA)
sdc_slacks = TOP=$(TOP) SLACK_CORNER=$(3) SLACK_LIBERTY=$(PLATFORM_DIR)/lib/$(3).list SLACK_NETLIST=$(HANDOFF_NETLIST) SLACK_WORK=$(HANDOFF_WORK) \
    SLACK_SPEF=$(HANDOFF_DIR)/$(TOP)_$(3).spef SLACK_SDC=$(2) $(4) \
    $(1) -no_init -no_splash -threads $(THREADS) -exit scripts/sdc_slacks.tcl
# $(call port_slacks,DESIGN,CORNER,MODEL,TABLE,GRADE)
port_slacks = TOP=$(TOP) PORT_DESIGN=$(1) PORT_CORNER=$(2) PORT_MODEL=$(3) PORT_TABLE=$(4) \
    PORT_LIBERTY=$(PLATFORM_DIR)/lib/$(2).list PORT_NETLIST=$(HANDOFF_NETLIST) PORT_SPEF=$(HANDOFF_DIR)/$(TOP)_$(2).spef \
    PORT_SDC=$(HANDOFF_WORK)/$(5)/$(TOP)_func_$(2)_model.sdc PORT_WORK=$(HANDOFF_WORK)/$(5)/checks PORT_MACROS="$(HANDOFF_MACROS)" \
    PORT_POINTS="$(MODEL_POINTS) 0 5 $(CLOCK_SLEW_$(2))" $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/port_slacks.tcl

# GRADE RULES
# $(call handoff_grade,GRADE) gives the rules of one grade's views and checks.
define handoff_grade
$(HANDOFF_DIR)/$(1)/$(TOP)_func_%.sdc: $(HANDOFF_NETLIST) $(HANDOFF_DIR)/$(TOP)_%.spef $(FUNC_SDC) $(TIMING_SDC) flow/handoff_sdc.tcl $(GATE_VIEWS)
	@mkdir -p $$(dir $$@) $(HANDOFF_WORK)/$(1) $(LOG_DIR)
	$$(call standalone_sdc,$(FUNC_SDC),$$*,$(1))

$(HANDOFF_DIR)/$(1)/$(TOP)_shift_%.sdc: $(HANDOFF_NETLIST) $(HANDOFF_DIR)/$(TOP)_%.spef $(SHIFT_SDC) $(TIMING_SDC) flow/handoff_sdc.tcl $(GATE_VIEWS)
	@mkdir -p $$(dir $$@) $(HANDOFF_WORK)/$(1) $(LOG_DIR)
	$$(call standalone_sdc,$(SHIFT_SDC),$$*,$(1))

# Each corner's model is written from that corner's functional SDC without
# driving cells on the inputs.
$(HANDOFF_WORK)/$(1)/$(TOP)_func_%_model.sdc: $(HANDOFF_DIR)/$(1)/$(TOP)_func_%.sdc
	@mkdir -p $$(dir $$@)
	sed '/^\s*set_driving_cell/d' $$< > $$@

$(HANDOFF_DIR)/$(1)/$(TOP)_%.lib: $(HANDOFF_ODB) $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_WORK)/$(1)/$(TOP)_func_%_model.sdc \
        flow/handoff_timing.tcl flow/checks.tcl | $(PLATFORM_DIR)/platform.tcl
	@mkdir -p $(HANDOFF_DIR)/$(1) $(LOG_DIR)
	HANDOFF_ODB=$$< HANDOFF_CORNER=$$* HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$$*.spef \
	    HANDOFF_SDC=$(HANDOFF_WORK)/$(1)/$(TOP)_func_$$*_model.sdc HANDOFF_LIBERTY=$$@ HANDOFF_LIBRARY=$(1)_$$* \
	    HANDOFF_TIMER_SETTINGS=$(HANDOFF_TIMER_SETTINGS) \
	    $$(pnr_command) flow/handoff_timing.tcl 2>&1 | tee $(LOG_DIR)/7_handoff_$(1)_$$*.log

# Timing of the hand-off netlist and parasitics under each stand-alone SDC,
# in a session of the open timer that has nothing else.
$(HANDOFF_DIR)/$(1)/reports/$(TOP)_%.rpt: $(HANDOFF_DIR)/$(1)/$(TOP)_%.sdc $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) scripts/handoff_reports.tcl $(GATE_VIEWS)
	@mkdir -p $$(dir $$@) $(LOG_DIR)
	corner=$$(lastword $$(subst _, ,$$*)); \
	REPORT_MODE=$$(firstword $$(subst _, ,$$*)) REPORT_CORNER=$$$$corner REPORT_MACROS="$(HANDOFF_MACROS)" \
	    REPORT_LIBERTY=$(PLATFORM_DIR)/lib/$$$$corner.list REPORT_NETLIST=$(HANDOFF_NETLIST) \
	    REPORT_SPEF=$(HANDOFF_DIR)/$(TOP)_$$$$corner.spef REPORT_SDC=$$< REPORT_FILE=$$@ \
	    REPORT_WORK=$(HANDOFF_WORK)/$(1)/liberty_$$* \
	    $(STA) -no_init -no_splash -threads $$(THREADS) -exit scripts/handoff_reports.tcl \
	    2>&1 | tee $(LOG_DIR)/7_report_$(1)_$$*.log

$(HANDOFF_WORK)/$(1)/checks/project_%.slacks: $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) $(FUNC_SDC) $(SHIFT_SDC) $(TIMING_SDC) scripts/sdc_slacks.tcl $(GATE_VIEWS)
	@mkdir -p $$(dir $$@)
	RDC_GRADE=$(1) $$(call sdc_slacks,$(OPENROAD),$$(PROJECT_SDC_$$(firstword $$(subst _, ,$$*))),$$(lastword $$(subst _, ,$$*)),SLACK_PLATFORM=$(PLATFORM_DIR)/platform.tcl) > $$@.log 2>&1
	mv $$@.log $$@

$(HANDOFF_WORK)/$(1)/checks/handoff_%.slacks: $(HANDOFF_DIR)/$(1)/$(TOP)_%.sdc $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) scripts/sdc_slacks.tcl $(GATE_VIEWS)
	@mkdir -p $$(dir $$@)
	$$(call sdc_slacks,$(STA),$$<,$$(lastword $$(subst _, ,$$*))) > $$@.log 2>&1
	mv $$@.log $$@

$(addprefix check-handoff-sdc-$(1)-,$(HANDOFF_CASES)): check-handoff-sdc-$(1)-%: $(HANDOFF_WORK)/$(1)/checks/project_%.slacks \
        $(HANDOFF_WORK)/$(1)/checks/handoff_%.slacks scripts/compare_slacks.py
	python3 scripts/compare_slacks.py $$(word 1,$$^) $$(word 2,$$^) --tolerance $(SDC_TOLERANCE) \
	    | tee $(HANDOFF_WORK)/$(1)/checks/sdc_$$*.txt

check-handoff-sdc-fault-$(1): $(HANDOFF_WORK)/$(1)/checks/project_func_SS.slacks $(HANDOFF_DIR)/$(1)/$(TOP)_func_SS.sdc
	@mkdir -p $(HANDOFF_WORK)/$(1)/checks/faults
	sed -E 's/^(set_input_delay .* -max )400 (\$$$$test_inputs)$$$$/\1410 \2/' $(HANDOFF_DIR)/$(1)/$(TOP)_func_SS.sdc \
	    > $(HANDOFF_WORK)/$(1)/checks/faults/$(TOP)_func_SS.sdc
	@if cmp -s $(HANDOFF_DIR)/$(1)/$(TOP)_func_SS.sdc $(HANDOFF_WORK)/$(1)/checks/faults/$(TOP)_func_SS.sdc; then \
	    echo "FAIL: no port delay was changed"; exit 1; fi
	@diff $(HANDOFF_DIR)/$(1)/$(TOP)_func_SS.sdc $(HANDOFF_WORK)/$(1)/checks/faults/$(TOP)_func_SS.sdc || true
	$$(call sdc_slacks,$(STA),$(HANDOFF_WORK)/$(1)/checks/faults/$(TOP)_func_SS.sdc,SS) > $(HANDOFF_WORK)/$(1)/checks/faults/func_SS.slacks 2>&1
	$$(call expect_failure,python3 scripts/compare_slacks.py $$< $(HANDOFF_WORK)/$(1)/checks/faults/func_SS.slacks --tolerance $(SDC_TOLERANCE),$(HANDOFF_WORK)/$(1)/checks/faults/sdc_func_SS.txt,FAIL: SS setup)

$(HANDOFF_WORK)/$(1)/checks/flat_%.ports: $(HANDOFF_NETLIST) $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_WORK)/$(1)/$(TOP)_func_%_model.sdc scripts/port_slacks.tcl
	@mkdir -p $$(dir $$@)
	$$(call port_slacks,flat,$$*,,$$@,$(1)) 2>&1 | tee $$@.log

$(HANDOFF_WORK)/$(1)/checks/model_%.ports: $(HANDOFF_DIR)/$(1)/$(TOP)_%.lib $(HANDOFF_NETLIST) $(HANDOFF_WORK)/$(1)/$(TOP)_func_%_model.sdc scripts/port_slacks.tcl
	@mkdir -p $$(dir $$@)
	$$(call port_slacks,model,$$*,$$<,$$@,$(1)) 2>&1 | tee $$@.log

$(addprefix check-handoff-lib-$(1)-,$(HANDOFF_CORNERS)): check-handoff-lib-$(1)-%: $(HANDOFF_WORK)/$(1)/checks/flat_%.ports \
        $(HANDOFF_WORK)/$(1)/checks/model_%.ports scripts/compare_port_slacks.py
	python3 scripts/compare_port_slacks.py $$(word 1,$$^) $$(word 2,$$^) --tolerance $(MODEL_TOLERANCE) \
	    --point $(MODEL_POINT) --point $(MODEL_POINT)/clk$$(CLOCK_SLEW_$$*)ps \
	    | tee $(HANDOFF_WORK)/$(1)/checks/lib_$$*.txt

check-handoff-lib-fault-$(1): $(HANDOFF_WORK)/$(1)/checks/flat_SS.ports $(HANDOFF_DIR)/$(1)/$(TOP)_SS.lib
	@mkdir -p $(HANDOFF_WORK)/$(1)/checks/faults
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    changed = re.sub(r"(pin\(\"adc_read_gate\"\).*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\(\")(-?[\d.]+)", \
	        lambda found: found[1] + format(float(found[2]) + 20, ".2f"), text, count=1, flags=re.S); \
	    open(sys.argv[2], "w").write(changed)' $(HANDOFF_DIR)/$(1)/$(TOP)_SS.lib $(HANDOFF_WORK)/$(1)/checks/faults/$(TOP)_SS.lib
	@if cmp -s $(HANDOFF_DIR)/$(1)/$(TOP)_SS.lib $(HANDOFF_WORK)/$(1)/checks/faults/$(TOP)_SS.lib; then \
	    echo "FAIL: no arc was changed"; exit 1; fi
	@diff $(HANDOFF_DIR)/$(1)/$(TOP)_SS.lib $(HANDOFF_WORK)/$(1)/checks/faults/$(TOP)_SS.lib || true
	$$(call port_slacks,model,SS,$(HANDOFF_WORK)/$(1)/checks/faults/$(TOP)_SS.lib,$(HANDOFF_WORK)/$(1)/checks/faults/model_SS.ports,$(1)) \
	    > $(HANDOFF_WORK)/$(1)/checks/faults/model_SS.log 2>&1
	$$(call expect_failure,python3 scripts/compare_port_slacks.py $$< $(HANDOFF_WORK)/$(1)/checks/faults/model_SS.ports --tolerance $(MODEL_TOLERANCE) --point $(MODEL_POINT),$(HANDOFF_WORK)/$(1)/checks/faults/lib_SS.txt,adc_read_gate rise setup constraint)

# Models' SDCs and check results stay for later checks and for reading.
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/$(TOP)_func_$(corner)_model.sdc \
    $(HANDOFF_WORK)/$(1)/checks/flat_$(corner).ports $(HANDOFF_WORK)/$(1)/checks/model_$(corner).ports) \
    $(foreach case,$(HANDOFF_CASES),$(HANDOFF_WORK)/$(1)/checks/project_$(case).slacks $(HANDOFF_WORK)/$(1)/checks/handoff_$(case).slacks)
endef

$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_grade,$(grade))))

SDC_CHECKS = $(foreach grade,$(HANDOFF_GRADES),$(addprefix check-handoff-sdc-$(grade)-,$(HANDOFF_CASES)))
LIB_CHECKS = $(foreach grade,$(HANDOFF_GRADES),$(addprefix check-handoff-lib-$(grade)-,$(HANDOFF_CORNERS)))
.PHONY: handoff-checks check-handoff-sdc check-handoff-sdc-fault check-handoff-lib check-handoff-lib-fault $(SDC_CHECKS) $(LIB_CHECKS) \
    $(addprefix check-handoff-sdc-fault-,$(HANDOFF_GRADES)) $(addprefix check-handoff-lib-fault-,$(HANDOFF_GRADES))
check-handoff-sdc: $(SDC_CHECKS)
check-handoff-sdc-fault: $(addprefix check-handoff-sdc-fault-,$(HANDOFF_GRADES))
check-handoff-lib: $(LIB_CHECKS)
check-handoff-lib-fault: $(addprefix check-handoff-lib-fault-,$(HANDOFF_GRADES))
handoff-checks: check-handoff-sdc check-handoff-sdc-fault check-handoff-lib check-handoff-lib-fault check-handoff-lef check-handoff-lef-fault
