# EQUIVALENCE
# eqcheck proves the placed and stitched netlist equal to the RTL, guided by
# the stages and hints of the same synthesis run.
EQCHECK_DIR = $(BUILD)/eqcheck
EQCHECK_BUDGET_S ?= 1800
eqcheck_command = SYNTH_HINTS=$(SYNTH_DIR)/hints EQCHECK_BUDGET_S=$(EQCHECK_BUDGET_S) tools/eqcheck.sh

.PHONY: equivalence equivalence-fault
equivalence: $(PLACED_NETLIST)
	$(eqcheck_command) $(PLACED_NETLIST) $(EQCHECK_DIR)/placed

# BAD INPUT
# A copy of the placed netlist with its first XOR2x2_ASAP7_75t_R turned into
# the XNOR of the same pins. The target passes only if eqcheck finds the
# difference (exit 1); no answer (exit 2) or a refused job fails it.
EQCHECK_FAULT_NETLIST = $(EQCHECK_DIR)/fault/3_place_xnor.v
equivalence-fault: $(PLACED_NETLIST)
	@mkdir -p $(dir $(EQCHECK_FAULT_NETLIST))
	sed -E '0,/^ XOR2x2_ASAP7_75t_R /s// XNOR2x2_ASAP7_75t_R /' $(PLACED_NETLIST) > $(EQCHECK_FAULT_NETLIST)
	@if cmp -s $(PLACED_NETLIST) $(EQCHECK_FAULT_NETLIST); then echo "no gate was swapped"; exit 1; fi
	@diff $(PLACED_NETLIST) $(EQCHECK_FAULT_NETLIST) || true
	@status=0; $(eqcheck_command) $(EQCHECK_FAULT_NETLIST) $(EQCHECK_DIR)/fault/run || status=$$?; \
	    if [ $$status -eq 1 ]; then echo "swapped gate found: eqcheck exit 1"; \
	    else echo "swapped gate not found: eqcheck exit $$status"; exit 1; fi
